# ======================================================================
# synth_rvt.tcl    Synthesis mapped to RVT cells only
# ======================================================================

# RVT and SLVT cells have the same area, so ABC's area recovery would
# leave SLVT wherever it happened to land. Mapping is held to RVT, and
# timing repair later swaps only the cells that need it.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl
