# ======================================================================
# die_size.tcl    Die from partition outline, channels and spine
# ======================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set port  [[ord::get_db] findMaster link_port]
set partition_w [ord::dbu_to_microns [$port getWidth]]
set partition_h [ord::dbu_to_microns [$port getHeight]]

# ----------------------------------------------------------------------
# Spine width from the south-edge pins
# ----------------------------------------------------------------------

# Every port but the line links leaves the south edge. The pins use the
# vertical layers M5 and M7, and SOUTH_PIN_FILL of their tracks, so that
# close to one track in three stays free for supply straps and the vias
# that drop each M7 pin to its flop.
set south_pins 0
foreach bterm [$block getBTerms] {
    if {![string match line* [$bterm getName]]} { incr south_pins }
}
set tracks_per_um 0.0
foreach name {M5 M7} {
    set tracks_per_um [expr {$tracks_per_um + 1000.0 / [[$tech findLayer $name] getPitch]}]
}
set spine_w [expr {$south_pins / ($tracks_per_um * $::env(SOUTH_PIN_FILL))}]
set spine_w [expr {ceil($spine_w)}]

# ----------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------

# Columns of four partitions, LINE_STRIP inside the core's west and east
# edges. The core's margin and the strip of rows, where the line links'
# port buffers stand, lie between the die edge and the partitions. The
# partitions stand EDGE_STRIP from the north and south edges, with core
# rows below and above them.
set margin  $::env(LINE_MARGIN)
set strip   $::env(LINE_STRIP)
set channel $::env(PARTITION_CHANNEL)
set die_w   [expr {2 * $partition_w + $spine_w + 2 * ($margin + $strip)}]
set die_h   [expr {4 * $partition_h + 3 * $channel + 2 * $::env(EDGE_STRIP)}]
set die_h   [expr {ceil(($die_h - 2 * $margin) / 0.27 - 1e-6) * 0.27 + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_w - $margin}] [expr {$die_h - $margin}]]

puts [format "Die size: partition %.3f x %.3f um, %d south pins, %.2f tracks/um" \
    $partition_w $partition_h $south_pins $tracks_per_um]
puts [format "Die size: spine %.3f um, line strips %.3f um, die %.3f x %.3f um" $spine_w $strip $die_w $die_h]
