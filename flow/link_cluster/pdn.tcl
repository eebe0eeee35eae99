# ======================================================================
# pdn.tcl    Top grid: M8/M9 mesh, M7 down to partitions and spine
# ======================================================================

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Spine, channels and mesh
# ----------------------------------------------------------------------

# Rails and M5 straps as in the partition. M6 straps are the stock
# width at twice the stock pitch, to leave M6 to the bus turns.
# M7 straps stand every 10.8 um a rail and reach the partitions' M6
# pins and the spine's M6 straps. The mesh on M8 and M9 runs under the
# bumps: VSS bumps on a 50 um grid from (13.86, 13.86), VDD bumps on the
# same grid shifted by 25 um in both directions, each over a crossing of
# its own rail's straps. pdngen lays VSS first and takes the offset to
# the strap's centre. M9 carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 11.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 11.7

# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which
# pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The partitions' supply pins are their M6 straps. The top's M7 straps
# cross them, and this grid only adds the vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells link_port \
    -orient {R0 MY}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
