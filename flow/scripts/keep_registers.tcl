# Every register of the RTL keeps its own flip-flop and its name
#
# Yosys merges flip-flops that load the same value under the same clock
# (opt_merge), keeping one of their names. The weights units hold many such
# pairs: bits of square0_d and square2_d, of extra_a_d and fold_a_d, the low
# bits of linear0_d, and the front end's second_q[8] and third_q[8]. Sign-off's
# rtl check must then pair each merged register of the RTL with the survivor,
# and on release 1.1's metal-only top it did so in one run and not in the
# next: 23 registers of the RTL "have no partner" and 63 downstream registers
# "differ" (runs/release-1.1.rst). With the mark, no two registers merge, so
# every register of the RTL has a flip-flop of its own name in the netlist.
# A register whose input is a constant is still replaced by that constant
# (opt_dff does not read the mark); there are eight such bits at the top.
# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) after the design
# is read and before any optimisation.
setattr -set keep 1 {t:$*dff*}
