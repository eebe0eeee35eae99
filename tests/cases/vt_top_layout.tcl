# ======================================================================
# vt_top_layout.tcl    Small top layouts for the level check
# ======================================================================

# Writes three databases of eight partition blocks and a few cells to
# CASE_DIR for scripts/check_vt.tcl at the top's settings. good.odb has
# 10 um channels, a signal wire on M7 and supply straps on M8 and M9,
# and must pass. wide_channel.odb moves the upper west partition up to
# leave a 14 um channel, and signal_m8.odb routes the signal wire on M8;
# each must fail.
#   make check-vt-cases

set platform [file join $::env(FLOW_HOME) platforms asap7 lef]
set out_dir  $::env(CASE_DIR)
file mkdir $out_dir

proc build {file channel signal_layer} {
    set db [odb::dbDatabase_create]
    odb::read_lef $db [lindex [glob [file join $::platform asap7_tech_*.lef]] 0]
    foreach flavour {R SL} {
        odb::read_lef $db [lindex [glob [file join $::platform asap7sc7p5t_28_${flavour}_*.lef]] 0]
    }
    set tech   [$db getTech]
    set chip   [odb::dbChip_create $db $tech]
    set block  [odb::dbBlock_create $chip link_cluster]
    set micron [$block getDbUnitsPerMicron]
    set outline [odb::new_Rect 0 0 [expr {500 * $micron}] [expr {600 * $micron}]]
    $block setDieArea  $outline
    $block setCoreArea $outline

    # Partition blocks
    set library [odb::dbLib_create $db partitions $tech]
    set master  [odb::dbMaster_create $library link_port]
    $master setWidth  [expr {224 * $micron}]
    $master setHeight [expr {131 * $micron}]
    $master setType BLOCK
    $master setFrozen
    for {set number 0} {$number < 8} {incr number} {
        set row  [expr {$number < 4 ? $number : 7 - $number}]
        set x    [expr {$number < 4 ? 2 : 274}]
        set y    [expr {14 + $row * (131 + 10)}]
        if {$number == 3} { set y [expr {$y + $channel - 10}] }
        set inst [odb::dbInst_create $block $master u_port$number]
        $inst setLocation [expr {$x * $micron}] [expr {$y * $micron}]
        $inst setPlacementStatus LOCKED
    }

    # Spine cells
    set names {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}
    set index 0
    foreach name $names {
        set inst [odb::dbInst_create $block [$db findMaster $name] u_cell$index]
        $inst setLocation [expr {(240 + 5 * $index) * $micron}] [expr {300 * $micron}]
        $inst setPlacementStatus PLACED
        incr index
    }

    # One routed signal net
    set net  [odb::dbNet_create $block spine_data]
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer $signal_layer] ROUTED
    $encoder addPoint [expr {240 * $micron}] [expr {300 * $micron}]
    $encoder addPoint [expr {260 * $micron}] [expr {300 * $micron}]
    $encoder end

    # Supply straps
    foreach {name type layer} {VDD POWER M8 VSS GROUND M9} {
        set supply [odb::dbNet_create $block $name]
        $supply setSpecial
        $supply setSigType $type
        set swire [odb::dbSWire_create $supply ROUTED]
        odb::dbSBox_create $swire [$tech findLayer $layer] 0 [expr {100 * $micron}] \
            [expr {500 * $micron}] [expr {102 * $micron}] STRIPE
    }

    odb::write_db $db $file
    puts "written $file"
}

build [file join $out_dir good.odb]         10 M7
build [file join $out_dir wide_channel.odb] 14 M7
build [file join $out_dir signal_m8.odb]    10 M8
