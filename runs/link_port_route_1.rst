.. ======================================================================
.. link_port_route_1.rst    First routing pass of link_port
.. ======================================================================

=====================================
Run link_port_route_1: Routing Pass
=====================================

1 Global route
==============

The partition was routed globally with ``make grt-link_port`` from the
tree database of link_port_cts_1, on M2 to M6 with clocks on M4 to M6.
That database holds the netlist from before the RTL path fixes of
commit 8307150 (see link_port_cts_1).
M6 offers the router only two tracks in three, since the reserved tracks
are left out of the partition's track grid. The layer adjustments are set
in ``route_layers.tcl`` just before global routing, so the placement is
not affected by them. The placer had ended with 11.9% of its tiles over
the routing target, so more capacity is held back on the lower layers,
where pin access and the rails crowd the tracks, than on the upper ones:

======  ==========  =======================================
Layer   Adjustment  Reason
======  ==========  =======================================
M2      0.40        pin access, M1/M2 rails, most vias
M3      0.30        pin access on the vertical layer
M4      0.20        memory pins, line and switch pins
M5      0.15        clock trunk and ring pins
M6      0.10        one track in three already reserved
======  ==========  =======================================

The router's first pass overflowed below the east end of the replay
band (x = 73 to 91 um), on horizontal tracks shared with the replay
memories' data bits. Its extra iterations cleared
the overflow after 26 of 30, and the incremental routes after repair
stayed clean. The router's own lines::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              437431        205473           46.97%             0 /  0 /  0
    M3              680133        288767           42.46%             0 /  0 /  0
    M4              574733        212225           36.93%             0 /  0 /  0
    M5              717329        144071           20.08%             0 /  0 /  0
    M6              405947        125012           30.80%             0 /  0 /  0
    Total          2815573        975548           34.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 674943 um
    [INFO GRT-0303] Global routing runtime = 00:08:34

The repairs on global-route wires followed::

    [INFO RSZ-0034] Found 318 slew violations.
    [INFO RSZ-0038] Inserted 559 buffers in 317 nets.
    [INFO RSZ-0094] Found 2363 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 392 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 497 hold buffers.

ASAP7 has no antenna rules, so the antenna repair found nothing
(``ANT-0002 Found 0 net violations``) and the kit has no diode cell.

2 Timing at global route
========================

Setup repair on global-route wires ended at -96.4 ps (TNS -14.5 ns,
780 endpoints). After the incremental route that followed the repair, the
flow's report read -337.6 ps (TNS -42.3 ns, 914 endpoints) with 175 ps
of setup skew. The worst path is the line's ready input into the flit
builder's 256 output registers (``line_tx_ready`` to
``u_tx_flit_builder.line_tx_data[131]``). Two of its nets are long
repeated wires whose global routes gave slews of 653 ps and 383 ps and
217 ps and 128 ps of wire delay::

    652.71  217.07 1275.57 v _58231_/C (AND3x1_ASAP7_75t_SL)
    383.43  127.80 1505.61 v wire19980/A (BUFx12f_ASAP7_75t_SL)
                                -337.60   slack (VIOLATED)

This is the path that link_port_place_1 already named: the ready input
enables all 256 output registers eight levels behind a 470 ps budget,
and the enable must cross the partition on repeated wires. In the
current RTL (commit 8307150) the ready input only selects between two
prepared beats, so this path is expected to shorten once the partition
is built again from it.

3 Detailed route
================

Detailed routing (``make route-link_port``) ran on M2 to M6 from the
global routes, with the stock end of 64 iterations. The first iteration
took 18.8 minutes on four threads and 18 GB, and the second 22.7
minutes. The violations fell by a factor of seven in the second
iteration, so the route was converging, but at that pace the remaining
iterations, fill, the final report and the GDS could not finish within
the time set for this pass. The route was stopped after the second
iteration, 48 minutes in, and no routed database was written. The
router's own lines::

    [INFO DRT-0199]   Number of violations = 17286.
    [INFO DRT-0267] cpu time = 01:12:34, elapsed time = 00:18:47, memory = 18040.93 (MB), peak = 18505.79 (MB)
    [INFO DRT-0199]   Number of violations = 2352.
    [INFO DRT-0267] cpu time = 01:27:42, elapsed time = 00:22:42, memory = 18520.15 (MB), peak = 19867.20 (MB)

The following table gives the violations by kind after each iteration,
summed over the layers. Most lie on M2, where end-of-line keep-outs
dominate (4,584 of them after the first iteration, 750 after the
second).

==================  ==============  ==============
Kind                Iteration 0     Iteration 1
==================  ==============  ==============
End-of-line keep    5,822           1,044
Recheck             6,464           309
Short               2,127           246
Metal spacing       1,537           447
End of line         1,109           234
Cut spacing         227             71
Corner spacing      0               1
Total               17,286          2,352
==================  ==============  ==============

After the second iteration the wires measured 561,767 um, and no
violation was left on M6.

4 Results
=========

The following table gives the figures of each stage reached. Figures
of the tree come from ``make clock-report-link_port`` (functional
constraints, placed estimates), those of the global route from the
flow's own report on global-route wires (flow constraints).

============================  ==================  ==================
Figure                        Clock tree          Global route
============================  ==================  ==================
Setup WNS, SS (ps)            -1.7                -337.6
Setup TNS, SS (ps)            -2.2                -42,303.3
Hold WNS (ps)                 +5.1 (FF)           +8.4
Setup skew (ps)               79.3                174.8
Standard cells                54,535              60,878
Cell area (um2)               7,380.9             7,712.3
Utilization (cells, macros)   55.5%               56%
Global-route overflow         --                  0
Router violations             --                  2,352 (stopped)
============================  ==================  ==================

``link_port_route.png`` shows the globally routed placement: the
replay pairs at the line (west) edge, the register files at the spine
(east) edge, the cells, and the M5 and M6 straps. It has no signal wires,
since detailed routing was stopped.

5 Not checked
=============

* No routed database, fill, final report or GDS exists, so nothing after
  global route was measured: extracted timing, the M6 reservation on
  signal wires, antenna and DRC on the routed layout, and the memories'
  empty cells in the GDS (``GDS_ALLOW_EMPTY = fake.*``).
* Hold and skew at global route come from the flow's report only, and
  the jump from -96.4 ps after repair to -337.6 ps after the incremental
  route was not traced beyond the worst path.
* The router's 18 to 20 GB on four threads and 20 minutes an iteration
  were not reduced. Lower M2 use (a higher M2 adjustment, or a lower
  placement density) is the first thing to try, since most violations
  are M2 end-of-line keep-outs.
