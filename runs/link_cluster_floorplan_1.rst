.. ======================================================================
.. link_cluster_floorplan_1.rst    First top floorplan and the scan swap
.. ======================================================================

==================================================
Run link_cluster_floorplan_1: Floorplan and Swap
==================================================

1 Cause
=======

The first floorplan of ``link_cluster`` swapped the top's flops for their
SDFH scan twins in the database, with the partition's swap script as the
post-floorplan step. The step itself passed, but the next one stopped
while reading the SDC that it had written::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 16996 STA-0562

The written SDC held the bridge's exceptions with nothing after ``-from``::

    set_max_delay -ignore_clock_latency\
        -from \
        -to [get_clocks {link_clk}] 940.9999

The functional SDC names the bridge's held request and answer registers
(``get_cells *u_ring_bridge?request_*`` and ``*answer_*``) in four
exceptions. The swap destroys every flop and creates its twin under the
same name, so the timer drops the destroyed instances from the
exceptions, and ``write_sdc`` prints the empty lists. The partition's SDC
names no instance, which is why the same script is safe there.

2 Fix
=====

The top swaps its flops in synthesis instead, before any SDC is read. The
top's synthesis script runs the stock script, changes every DFFHQN cell to
its SDFH twin (``chtype``), connects SE to ``scan_en`` and leaves SI open
until the chains are stitched. It fails when any other kind of register is
left. The floorplan then has no post-floorplan step.

==================================  ================  ================
Figure                              Before            After
==================================  ================  ================
Flops swapped                       13,020 (in odb)   13,020 (Yosys)
Exceptions with an empty ``-from``  4                 0
Floorplan                           stops at 2_2      completes
==================================  ================  ================

Synthesis log line::

    Scan twins: 13020 flops now SDFH

3 Floorplan
===========

The die is derived by the floorplan's first step from the partition's
LEF, the channels and the south-edge pins. Every port but the 4,136 line
pins leaves the south edge, 4,384 pins in all. M5 and M7 give 36.46 tracks
a micron, and the pins are planned on two tracks in three (a fill of
0.67), which gives a spine of 180 um. The third track is left for the M5
and M7 supply straps and for the vias that drop each M7 pin to its
south-boundary flop. With every track in use the pins would need 120 um.
After the straps, 6,171 tracks are free across the spine, and the pins
take 71% of them.

======================  ==================  ===========================
Item                    Value (um)          Basis
======================  ==================  ===========================
Partition               223.992 x 130.680   link_port LEF (placed)
Spine                   180.0               4,384 pins at 0.67 fill
Channel                 10.0                between partitions
North and south strip   5.0                 die edge to partition
Line margin             2.16                die edge to core
Die                     632.304 x 562.950   derived
======================  ==================  ===========================

The partitions are placed with ``place_macro``, which puts the pins of the
mirrored column on the top's tracks. A check of the floorplan found all
10,296 partition signal pins and all 4,136 line pins of the top on the
top's tracks, and 987 M6 to M7 via arrays over each partition's supply
pins.

4 Not checked
=============

The die is larger than the plan's 580 x 500 um because the partition grew
from 200 x 115 to 224 x 131 um after its first synthesis. The supply grid
was not analysed for drop, and no routing was attempted.
