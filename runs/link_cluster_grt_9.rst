.. ======================================================================
.. link_cluster_grt_9.rst    Top trial with the current flow, to the
..                           global route and the ECO's shift session
.. ======================================================================

======================================================================
Run link_cluster_grt_9: Top Trial with the Current Flow
======================================================================

1 Scope
=======

The machine was replaced again and its build folder was empty, so the
top had no layout of the current flow (ECO on the global route, spine
strap ends cut in the floorplan, spaced clock pins, the shift session's
case analysis on the test-mode loads, not on the clock gates). While the
partition was rebuilt (link_port_route_4), the top ran from the RTL on
views of that partition's placed database (``make abstract-link_port
ABSTRACT_FROM=3_place``), to which ``view_latency.tcl`` adds the
partition's insertion from its clock report at the tree (360.0 ps SS,
198.4 ps FF). Then ``make rebuild-link_cluster-grt`` and ``make
eco-link_cluster``, 8 threads, flow commit f1e3640, beside the partition
run on 8 more. It is a trial, judged at the tree and the global route: a
release run places the top again on the partition's final views.

2 Results
=========

Figures from the top's own reports (placement estimates at the tree,
global-route parasitics after it).

=============================  ===============  ===============
Figure                         Clock tree       Global route
=============================  ===============  ===============
Setup WNS / TNS, SS (ps)       -13.8 / -69.5    -38.4 / -225.0
Hold WNS, SS / FF (ps)         -22.6 / -28.2    -35.3 / -56.5
Hold TNS, FF (ps)              -50,068          -28,667
Cells / area (um2)             47,555 / 7,551   47,592 / 7,559
Boundary skew, largest (ps)    101.0            182.9
Port registers off mean, SS    -58.3 / +18.1    -57.3 / +19.0
Overflow                                        903 (M3 459, M6 444)
=============================  ===============  ===============

Partition pins are reached at 486 ps SS and 292 ps FF, so the partitions'
registers come 38 ps (SS) and 14 ps (FF) before the top's mean after the
tree; the top's mean insertion stays about 846 ps at SS, against the
plan's 300 ps. The largest boundary skews are at ``u_port0`` and
``u_port7`` (182.9 and 175.1 ps), the spine's south-west and south-east
neighbours, as in link_cluster_cts_7 before the late-leaf fix.

The whole overflow is two nets, ``net6854`` (``u_port3/scan_out[1]`` to
the buffer ``place23392`` 137 um south of it) and ``net24210`` (between
two of the repair's wire buffers), each routed straight over a west
partition on gcells of no capacity along x = 156 um. Both are scan-chain
connections between partitions in a column. link_cluster_grt_8 had no
overflow; the cause was not found in this session.

3 ECO, shift session
====================

The shift session now holds ``test_mode`` at 1 on 14 loads and leaves the
48 clock gates free, so that the registers behind the gates are timed.
Before its repair it read shift hold -134.9 ps at SS and -139.2 ps at FF
on 11,715 endpoints (link_cluster_eco_1's session, which left the gated
registers untimed, repaired 188 cells). The repair inserted 6,111 hold
buffers, stuck at -95.0 ps on ``u_ring_bridge.u_request_sync.stage1``,
and the stage stopped with RSZ-0060 (maximum buffer count). The session
after it, and the detailed route, did not run.

4 What follows
==============

- The shift-mode hold of the gated registers is now seen, and it is far
  larger than the ungated registers' was: the gated branches and the
  ``ring_clk`` tree need balancing under ``scan_clk`` before the ECO, not
  thousands of hold buffers. The synchronizer stage at -95 ps needs a
  reason from its path before any repair.
- The two overflowing scan nets need their cause read from the layout
  (the pins of the column's chain ends and the placement of their
  buffers) before a detailed route.
- Boundary skew at ``u_port0`` and ``u_port7`` is back above 100 ps; the
  late-leaf rule of ``cts_repair.tcl`` must be checked against this tree.
- These views are of the placed partition; the next top run uses the
  final views of link_port_route_4.
