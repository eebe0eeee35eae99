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
# pins and the spine's M6 straps. M9 runs under the bumps: VSS bumps on
# a 45 um grid from (13.86, 13.86), VDD bumps on the same grid shifted by
# 22.5 um in both directions. pdngen lays VSS first and takes the offset
# to the strap's centre. M9 carries the pins. At 45 um both nets have a
# strap within 25 um of the outermost M7 straps on either side of the
# 633 um die, which a 50 um pitch left to VSS alone.
#
# A partition draws about 190 mA over its 224 x 131 um. With M8 every
# 50 um, each M7 strap carried its share up to 25 um to the nearest M8
# strap at 0.4 ohm a square, and M8 as far again to M9. The project's
# drop check (top_drop.py) read 16.6% on VDD and 8.4% on VSS at the
# partition pins of link_cluster_route_3. M8 every 12 um at 1.8 um, near
# the 2 um that the deck allows, reads 1.26% and 1.01%. M7 keeps its
# straps, since the top routes its signals on M7 over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 4.2   -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 20.9  -pitch 45.0 -offset 11.7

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
