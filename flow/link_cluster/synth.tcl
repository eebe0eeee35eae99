# ======================================================================
# synth.tcl    Top synthesis, RVT mapping, flops as scan twins
# ======================================================================

# Mapping is held to RVT, as in the partition
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl

# ----------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------

# The top's SDC names bridge registers in its exceptions. A swap in the
# database destroys those instances, and the exceptions come out of
# write_sdc with an empty -from. The flops are therefore swapped here,
# before any SDC is read: each DFFHQN becomes its SDFH twin with SE on
# scan_en and SI open until the chains are stitched.
foreach size {1 2 3} {
    chtype -map DFFHQNx${size}_ASAP7_75t_R SDFHx${size}_ASAP7_75t_R
}
yosys cd $::env(DESIGN_NAME)
set flops [split [string trim [tee -q -s result.string select -list t:SDFH*]] "\n"]
foreach flop $flops {
    connect -port [string range $flop [string length $::env(DESIGN_NAME)/] end] SE scan_en
}
yosys cd ..

set others [string trim [tee -q -s result.string select -list \
    t:DFF* t:DHL* t:DLL* t:ASYNC* t:SDFL*]]
if {$others ne ""} {
    error "Registers without a scan twin: $others"
}
puts "Scan twins: [llength $flops] flops now SDFH"

tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
