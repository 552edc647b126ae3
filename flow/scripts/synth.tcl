# Synthesis maps with LVT and RVT cells only. SLVT stays in the libraries for
# the repair steps, which swap it in where a path needs it, so that it stays
# under a quarter of the cells.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"
source $::env(SCRIPTS_DIR)/synth.tcl
