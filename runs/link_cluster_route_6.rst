.. ======================================================================
.. link_cluster_route_6.rst    Detailed route of the current top flow
.. ======================================================================

======================================================================
Run link_cluster_route_6: Detailed Route of the Current Top Flow
======================================================================

1 Scope
=======

The top of the current flow (commit 62e2232: the c1 clock tree, a
buffer at every port, the partition link_port_route_5 built to the
rebalanced budgets) was routed from the ECO on its global route
(link_cluster_eco_5, ``runs/link_cluster_grt_12.rst``). The stages up to
that ECO found their inputs unchanged and were kept. The detailed route
ran as the top-route stage of ``make rebuild-link_cluster`` on 8
threads, and the final stage read its database directly
(``TOP_ROUTE_ECO=0``, commit 75991d3), without the routed ECO. The
final layout was then judged in two parts of the sign-off
(link_cluster_signoff_6, section 4). This record holds the figures of
that layout; the routed ECO that follows it is section 5.

2 Detailed route
================

The flow's detailed route ended clean after eight iterations, in 1 h 16
min, at a peak of 37.9 GB (``5_2_route.log``). Violations after each
iteration, against link_cluster_route_5:

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6    7    8    9    10   11   12   13
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
route_6    18,493  3,167  2,417  198  20   2    2    0
route_5    20,048  5,027  4,021  898  335  141  133  66   31   9    9    4    1    0
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The antenna check after the route found no net or pin violation. Wire
length 1,669,350 um (M3 737,247, M5 522,136, M4 179,464, M2 115,579, M7
64,152, M6 50,768), 557,988 vias.

3 Final stage
=============

The final stage (``make final-link_cluster``, 35 minutes) wrote
``6_final.odb`` and the GDS with the partition merged. The project's
clock report (``6_final.clock.rpt``) reads the extracted layout; the
following table sets it beside the ECO's estimates on the global route.

=====================================  ===============  ===============
Figure                                 eco_5 (est.)     route_6
=====================================  ===============  ===============
Setup WNS, func SS (ps)                +10.3            +2.0
Hold WNS, func SS / FF (ps)            +30.2 / +12.9    +42.5 / -7.5
``link_clk`` mean insertion SS / FF    611.2 / 426.1    526.5 / 362.0
``ring_clk`` mean insertion SS / FF    667.4 / 425.0    662.0 / 421.7
Partition pins, SS (ps)                                 294.2 to 309.6
Boundary skew, largest (ps)            40.3             47.5
Port registers off mean, SS (ps)       -31.6 / +17.3    -20.4 / +21.8
Cells / cell area (um2)                58,063 / 8,303   58,063 / 8,303
=====================================  ===============  ===============

The extracted tree is 85 ps shorter at SS than the global route's
estimate. The largest boundary skew is ``u_port2``'s, whose pins are
reached 47.4 ps later than the top registers that feed them. The only
hold miss is at FF from the early reset stage
``u_reset_pipeline.stage_rst_n[2]``, whose clock is taken early on
purpose, into ``u_station_tx_b1.ready_out``. The flow's final report
counts 138 pins over the 320 ps slew limit at SS, worst 396.8 ps at
``place18961/A``.

4 Sign-off, in parts (link_cluster_signoff_6)
=============================================

``signoff run signoff/link_cluster.toml`` (sign-off 1.6d) judged the
final layout in two parts started together, each with its own output
folder: the timing, layout and logic checks (``--only slack,clocks,
electrical,sdc,constrained,exceptions,corners,parasitics,routing,
antenna,placement,macros,grid,size,structure,crossings,equiv,frozen,
levels,goals,rebuilt,faults``, 5 cores) and ``--only power,ir`` (2
cores). The first part was stopped 25 minutes in, during its routing
check, so that the routed ECO's detailed route could have the memory
(section 5): routing, clocks, sdc, constrained, exceptions, levels,
goals and faults gave no verdict. DRC, LVS, gate-level simulation, the
RTL checks and the project's own checks were not run on this layout.

=============  =======  ==========================================================
Check          Result   Figure
=============  =======  ==========================================================
size           pass     2 items
structure      pass     6 items
equiv          pass     6 items
crossings      pass     6 items
placement      pass     4 items
parasitics     pass     3 items
corners        pass     11 items
grid           pass     7 items
macros         pass     7 items
antenna        n.a.     the kit has no antenna rules
slack          fail     setup met in both modes at every corner (worst +2.6 ps
                        func SS); func hold -7.5 ps FF on one endpoint; shift hold
                        -29.0 ps SS (41 endpoints), -27.3 ps TT (45), -27.8 ps FF
                        (83), in and out of the ring bridge
electrical     fail     slew 137 pins over at SS (worst 396.8 ps at
                        ``place18961/A``), 6 at TT, 1 at FF; port buffers pass
power          pass     1,115.2 mW
ir             open     38.8% VDD at ``u_port1``, 39.9% VSS at ``u_port4``
=============  =======  ==========================================================

Two pending rows had nothing left to cover: setup, and the port buffers
(every signal port meets a single buffer or delay cell). The ``ir`` row
reads as on link_cluster_route_5 (39.0% and 35.0%): sign-off 1.6d still
gives each of the partition's 47 M6 pin rectangles one terminal at its
middle.

5 Routed ECO
============

The routed ECO stage (``make eco-route-link_cluster``, 8 threads) ran on
this layout with the extraction of its own session. Its edits, in its
own timing at SS and FF:

- 3 hold cells taken off the paths of three input ports short of 5 ps of
  setup, and 1,806 of the hold cells of single fanout in front of 2,650
  D pins that functional hold does not need: setup from -1.9 to +23.8 ps
  at SS;
- slew repair at a 10% margin: 333 buffers in 326 nets, 29 cells
  resized;
- the ring chain cut from 27 to 24 delay buffers, after which its own
  timing read shift hold into and out of the ring registers at 14.6 ps;
- hold repair: 3 buffers, then func hold +42.5 ps SS and +5.5 ps FF;
  shift hold +29.2 ps SS and -4.1 ps FF (4 endpoints), and after a
  shift repair of 12 buffers +39.5 ps SS and +5.0 ps FF;
- 365 cells new, resized or moved, and 2,464 nets to route again.

Its first detailed route was killed by the kernel for lack of memory
(21.2 GB resident) while the sign-off parts of section 4 ran beside it.
The stage was started again alone and repeated every figure above. Its
detailed session routes the top globally afresh and then runs the
detailed route on the database that still holds the old wires. That
route stopped once on DRT-1231 (``u_south1.u_tx.beat_data_out[174]``'s
SE pin), cleared that cell's four wires and started again, and then
stalled:

=========  ======  ======  ======  ======  ======  =============
Iteration  0       1       2       3       4       5 to 16
=========  ======  ======  ======  ======  ======  =============
markers    28,827  12,510  12,398  11,876  11,873  11,873 each
=========  ======  ======  ======  ======  ======  =============

The 11,873 markers (5,893 shorts, 3,297 end-of-line keep-outs, 1,182
spacing, 675 end-of-line spacing, 659 cut spacing, 167 cut shorts) lie
mostly on M3 in the spine. A query of the 300 first signal nets that they
name found 294 with the same wire, by length and count, as in route_6:
the router left the old wires of nets that the ECO did not touch in
place, while the fresh global route had given them new guides. The stage
nevertheless passed, since ``detailed_route`` returns normally whatever
count it ends with, and wrote ``routed_eco.odb``; that database was
taken out of the build and its stamp removed.

Two changes followed (commits 5493d89 and the next):

- a router-count guard (``flow/scripts/router_count.tcl``): the routed
  ECO stops with FLW-1189 unless the router's last report exists and
  holds no marker, and the top's route stage checks its own report the
  same way. ``make check-router-count-guard`` passes an empty report and
  fails on three markers of this run's report and on a missing report;
  with the guard's count disabled it fails;
- the detailed session destroys every signal net's wire after its fresh
  global route (62,701 wires), so that the route starts from the guides
  alone, as the flow's own route did.

The detailed session alone was then run again by hand on the stage's
saved ECO database (``5_6_eco_shift.odb``) with the second change; its
outcome is in section 6.

6 Routed ECO, second detailed route
===================================

The detailed session of the routed ECO (``eco_route_detail.tcl`` with
the change of section 5, run by hand through the flow's ``run`` target
on 8 threads from ``5_6_eco_shift.odb``) destroyed 62,701 signal wires
after its fresh global route and routed clean in about 1 h 11 min for the
session:

=========  ======  =====  =====  ===  ===  ===
Iteration  0       1      2      3    4    5
=========  ======  =====  =====  ===  ===  ===
markers    17,154  2,270  1,381  114  7    0
=========  ======  =====  =====  ===  ===  ===

No DRT-1231 stop occurred. The guard logged ``[INFO FLW-1191] routed
ECO: the detailed route ended with 0 violations``; the antenna check
found no net or pin violation, and every signal net with two or more pins
has a wire. Wire length 1,664,028 um, 541,955 vias. The database was
copied to ``routed_eco.odb`` as the stage does, but the stage itself was
not run again after its script changed, so it has no stamp: ``make
rebuild-link_cluster`` runs the whole stage again (about 1 h 25 min)
before the final stage. The final stage, extraction and sign-off of this
database were not run in this session.

7 Open
======

- The final stage and sign-off of the routed ECO's layout, from a run of
  the whole stage.
- DRC, LVS, routing and clock checks, gate-level simulation and the
  project's own checks on a layout of the current flow.
- Boundary skew 47.5 ps against the 30 ps target; mean insertion 526.5 ps
  against about 300 ps.
- The ``ir`` row: one terminal per partition pin rectangle.
