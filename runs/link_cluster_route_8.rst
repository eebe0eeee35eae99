.. ======================================================================
.. link_cluster_route_8.rst    Slew repair on the top's final wires
.. ======================================================================

======================================================================
Run link_cluster_route_8: Slew Repair on the Top's Final Wires
======================================================================

1 Scope
=======

link_cluster_route_8 is the layout of link_cluster_route_7 with a new
stage between the routed ECO and the final stage (``top-slew``, flow
7e6f842). ``make rebuild-link_cluster`` found every earlier stage's
inputs unchanged and ran only ``top-slew`` and ``top-final``, on 8
threads. The partition is link_port_route_6, unchanged. The layout was
then signed off in one run (link_cluster_signoff_8), and the top's
hand-off views and bus plan were written from it.

2 Slew repair on the final wires
================================

The routed ECO repairs slew on its own extraction and then routes every
signal net again, so the sign-off of route_7 found 23 pins over the
320 ps limit at SS on wires that the repair never saw. The new stage
extracts the routed ECO's database in a session of its own and judges
slew on those wires. Its extraction is the sign-off's: the SS SPEF of
link_cluster_signoff_7 and the flow's own of the same database have the
same size (101,470,543 bytes, 65,067 nets), and OpenSTA gave the same slew
to 0.01 ps with either at all 810 pins of top cells over 260 ps.

The stage swaps the driver of each net within 3% of the limit
(``ECO_VT_SLEW_MARGIN``) to the next faster threshold voltage. A cell of
another threshold voltage has the same footprint and pins, so no cell
moves and no wire changes. A swap is kept only while the worst setup and
hold slack at both corners stay at least min(slack before, 0). The top's
libraries hold RVT and SLVT, so every swap went from RVT to SLVT. The
stage log (``5_7_slew.log``, 50 s) reads::

    [INFO FLW-1305] 23 pins over 320.00 ps, 31 over 310.4 ps at SS
    [INFO FLW-1310] 23 drivers swapped, 0 swaps refused for slack
    [INFO FLW-1311] Worst slack after, setup and hold at slow, fast: 5.2 38.9 211.0 0.1
    [INFO FLW-1312] over after: u_station_rx_b3.credit_lane_out[2]$_DFF_P_/D 321.1
    [INFO FLW-1306] 1 pins of top cells left over 320.00 ps at SS

The following table gives the worst pins before and after, read by
OpenSTA on the SS parasitics of each layout's sign-off run.

=================================================  ========  ========
Pin                                                route_7   route_8
=================================================  ========  ========
``u_station_rx_b3.credit_lane_out[2]$_DFF_P_/D``   352.3     321.2
``place20723/A``                                   350.8     253.3
``place15424/A``                                   348.1     252.6
``u_station_tx_b4.beat_data_out[234]$_DFF_P_/D``   326.7     297.4
pins over 320 ps at SS, func and shift             23        1
=================================================  ========  ========

The pin left over ends a net of 161 um, from ``place22252`` (BUFx3) at
y = 210 um to the register at y = 371 um, with 30.0 fF of wire. Its slew
is set by the wire: the driver's own output slew was 173 ps as RVT. A trial on
the same wires gave 306.3 ps with BUFx4 SLVT and 296.6 ps with BUFx5
SLVT, but both are wider than BUFx3, and a wider cell or a buffer on the
net needs placement and an incremental detailed route, which the stage
does not do. The pin stays open in ``signoff/pending``.

3 Final stage
=============

The final stage wrote the database and the merged GDS in 14 minutes. The
project's clock report equals route_7's, since no clock net changed:
setup +10.8 ps at SS, hold +38.9 ps at SS and +0.1 ps at FF, 56,500 cells
and 8,205.6 um2. ``make check-vt-link_cluster`` reads SLVT 3.22% of 56,500
cells (3.18% on route_7), utilization 67.3%, signals to M7, channels up to
10.092 um. The layout picture of route_7 (``runs/link_cluster_route.png``)
stands for route_8, since a change of threshold voltage does not show in
it, and none was drawn again.

4 Sign-off (link_cluster_signoff_8)
===================================

``signoff run signoff/link_cluster.toml -j 12 --record`` (sign-off 1.6d)
judged the final layout in one run of 60 minutes, DRC included. The
verdict was SIGNOFF FAIL, with 26 checks passed, DRC failed on a stale
pending row, and electrical and IR open. The following table gives the
checks that changed since link_cluster_signoff_7 or that carry a figure.

=============  =======  ==========================================================
Check          Result   Figure
=============  =======  ==========================================================
slack          pass     setup +10.4 ps func SS, hold +0.1 ps FF, 70,946 endpoints
goals          pass     ``bench_slots_per_kcycle`` 937.5 against at least 937.5
power          pass     1,116.8 mW, workload at TT (est.)
electrical     open     slew 1 pin over 320 ps at SS in both modes, 321.2 ps
ir             open     38.86% VDD at ``u_port1``, 39.91% VSS at ``u_port4``
drc            fail     all 756 sampled windows of 3,776 checked; no judged rule
                        broken, so the pending row (M5.AUX.3 in the partition's
                        strap ends, mended in link_port_route_5) had nothing left
                        to cover and failed as stale. 408,539 markers lie in 16
                        rules that stock blocks break too and are not judged
lvs, routing   pass     7 and 6 items
=============  =======  ==========================================================

The other checks (lock, size, structure, crossings, design, equiv, bench,
rtl, coverage, placement, gatesim, parasitics, corners, grid, mutants,
macros, exceptions, clocks, constrained, sdc, levels) passed as on
route_7. The stale DRC row is removed from ``signoff/pending``. Run again
alone on the same layout (``--only drc -j 10``, 48 minutes), the DRC
passed on the same 756 windows::

    PASS  drc          3 of 3 items passed, 2895 s
            note: the deck ran on 756 of the die's 3776 windows; --seed draws others

5 IR drop with overlapping pin pieces
=====================================

The IR row has one cause in the partition's abstract, where each supply
pin is 47 rectangles of 32 nm by 220.2 um and the check feeds each one at
its middle. Cutting the pins into abutting pieces cured that in
link_cluster_ir_try but made pdngen clip the top's V6 arrays. A study
rebuilt the top's grid from its floorplan database (written to DEF and
read back with each abstract, one thread per session) with pieces cut at
the midpoints between the partition's own V5 cuts, each extended past
its neighbours:

=======================  =========  =========  ==========  ==========
Abstract                 V6 cuts    V6 cuts    V6 cuts     V6 cuts
                         VDD, 0-3   VSS, 0-3   VDD, 4-7    VSS, 4-7
=======================  =========  =========  ==========  ==========
committed database       3,290      3,619      3,619       3,290
47 rectangles (control)  3,290      3,619      3,619       3,290
pieces, 1.2 um overlap   3,290      3,619      3,619       3,290
pieces, 3.0 um overlap   3,290      3,619      3,619       3,290
pieces, 4 um pitch       3,290      3,619      3,619       3,290
abutting pieces          3,289      3,594      3,619       3,290
=======================  =========  =========  ==========  ==========

With every overlapping form, the dump of all supply wires and vias was
byte-identical to the committed database's, with no stacked arrays. The
abutting pieces clipped 104 arrays from seven cuts to six, exactly at the
crossings where a piece end falls under an M7 strap.

The route_8 database was then written to DEF and read back with the
1.2 um overlap abstract (2,487 VDD and 2,449 VSS pieces), and
``signoff run ... --only power,ir -j 2`` judged it in a scratch clone:

=========================================  ============  ============
Worst drop                                 route_8       trial
=========================================  ============  ============
VDD, anywhere                              38.86%        4.12%
VSS, anywhere                              39.91%        4.68%
VDD, outside the edge columns              38.86%        1.29%
VSS, outside the edge columns              39.91%        1.28%
VDD, edge columns                          4.05%         4.12%
VSS, edge columns                          4.35%         4.68%
=========================================  ============  ============

The figures outside and inside the edge columns were read from the
check's node voltages. The trial's first attempt read 44.1 mW in all,
since the scratch clone lacked the partition's sign-off run; with it, the
power was 1,116.8 mW as above.

The trial uncovers a second cause. The line port buffers stand in columns
of about 2.2 um between the partitions and the core's west and east edges
(``u_port4`` to ``u_port7`` end at x = 628.44 um, the core at 630.61 um),
and their rails drop 4.05% VDD and 4.35% VSS on route_8. The drop stays
near 4% when the top's cells draw only 44 mW, so it lies in the supply
path of those columns and not in the mesh. The overlapping abstract and
a change of the grid at the edge columns need a full rebuild of the top,
which was not started.

A second study traced the edge columns' current. Each column's rails
reach the grid only through a thin M5 strip (0.12 um, about 3.9 ohm/um)
beside each partition, fed at its two ends, and the strip alone accounts
for about 18 of the 28 mV. pdngen does join the strip to the edge M7
strap through M6 pieces with V5 and V6 cuts, but ``post_pdn.tcl`` removes
every M6 piece and V5 outside the partition columns (FLW-1205, 194 pieces
and 314 cuts), so the V6 pads over the strip carry no current. Keeping
the pieces that lie clear of the partitions' line-pin heights (110 of
194, plus 188 V5 cuts) left the V6, V7 and V8 cuts over every partition
unchanged in the study's rebuild and kept every added shape at least
0.36 um from a partition outline. OpenROAD's ``analyze_power_grid`` on the
route_8 database with those shapes added, with 44 mW in the top's cells
alone, gave these drops:

==========  ===============  ===============
Net         route_8          shapes added
==========  ===============  ===============
VDD         29.8 mV (4.25%)  7.75 mV (1.11%)
VSS         31.7 mV (4.53%)  7.08 mV (1.01%)
==========  ===============  ===============

The worst node then lies on the spine, and the edge columns read about
4.4 mV. The change was not routed, and its effect on the top's M6 signal
wires, DRC and LVS is not known.

6 Flat timing
=============

``make flat-timing`` read both sign-off runs' netlists and parasitics
(link_cluster_signoff_8 and link_port_signoff_9, each copy of the
partition with its own parasitics), as link_cluster_flat_3::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   SS           -7.5       -354.0       26.9          0.0
    func   TT          148.5          0.0       16.3          0.0
    func   FF          214.3          0.0        0.1          0.0
    shift  SS         5959.4          0.0       26.9          0.0
    FAIL  flat-timing  func SS: setup WNS -7.5 ps

The figures equal those on route_7, as the swaps touched no path near the
worst. Setup at SS is still missed on the line inputs (``line_tx_ready``
-7.5 ps, ``line_rx_*`` -5.4 ps), where the top leaves -26.4 and -28.0 ps
of the partition's budget. ``make check-top-drop`` reads 1.34% VDD and
1.07% VSS, and 1.04% and 0.77% on the top's own cells. It models the top's
grid from M7 up and does not see the 4% in the edge columns that the
sign-off check finds (section 5).

7 Hand-off views and bus plan
=============================

``make views`` wrote 30 views of both levels from link_port_route_6 and
route_8 (``build/views/MANIFEST.txt``). Its first start stopped at the
top's sources, since the sign-off configuration also names the
partition's GDS under ``[[macro]]``, and the source list read both; the
list is now taken from the ``[files]`` table alone (1688fb5).
``make bus-plan`` traced 10,296 pins with the bit order holding and
rewrote ``doc/bus_plan.rst`` from route_8.
