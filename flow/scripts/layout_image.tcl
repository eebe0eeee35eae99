# ======================================================================
# layout_image.tcl    Picture of a stage database through its DEF
# ======================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
set def_file $::env(OBJECTS_DIR)/[file rootname $::env(STAGE_DB)].def
write_def $def_file

exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_image.py] \
    $def_file $::env(IMAGE_FILE) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
puts "Picture written to $::env(IMAGE_FILE)"
