# ======================================================================
# abstract_bloated.tcl    Partition LEF with M6 covered whole
# ======================================================================

# The cover that write_abstract_lef gives by itself, over every reserved
# M6 track, which check_abstract.tcl must refuse
read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(BLOATED_LEF)
