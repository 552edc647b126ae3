# Every register of the RTL keeps its own flip-flop and its name
#
# Yosys merges flip-flops that load the same value under the same clock
# (opt_merge), keeping one of their names. The weights units hold many such
# groups: bits of square0_d, square2_d and square3_d, of extra_a_d and
# fold_a_d, and of linear0_d and linear2_d (runs/tree-1.rst). Sign-off's
# rtl check must then pair each merged register of the RTL with the survivor,
# and on release 1.1's metal-only top it did so in one run and not in the
# next: 23 registers of the RTL "have no partner" and 63 downstream registers
# "differ" (runs/release-1.1.rst). With the mark, no two registers merge, so
# every register of the RTL has a flip-flop of its own name in the netlist.
# A register that can hold only one value is still replaced by that
# constant (opt_dff does not read the mark); 70 bits at the top.
# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) after the design
# is read and before any optimisation.
setattr -set keep 1 {t:$*dff*}
