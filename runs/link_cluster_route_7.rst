.. ======================================================================
.. link_cluster_route_7.rst    Top rebuilt on the mended RTL and views
.. ======================================================================

======================================================================
Run link_cluster_route_7: Top on the Mended RTL and the New Abstract
======================================================================

1 Scope
=======

The top was rebuilt on the RTL of 871666f and the views of
link_port_route_6, whose abstract leaves the reserved M6 tracks open.
Synthesis, floorplan, placement and clock tree were kept from
link_cluster_grt_14 (``make rebuild-link_cluster`` found their inputs
unchanged). The global route and every later stage ran again, with the
global router's layers changed as section 2 describes. All stages ran on
8 threads as stages of ``make rebuild-link_cluster``.

2 Global router over the partitions
===================================

On link_cluster_grt_14 the top's M6 guides reached only 151 to 198 um into
each partition. A study on the top's clock-tree database (written to DEF
and read back with link_port's abstract or with a copy of it without M6
obstructions; global route on 2 threads with the flow's layer
adjustments) gave these track resources before the adjustments:

===============================================  ==========  ==========
Partition's M6 shapes as seen by the router       M6          M7
===============================================  ==========  ==========
none (bound)                                      6,018,145   9,506,778
the abstract's 1,368 strips (flow of grt_14)      3,404,173   3,368,592
one top obstruction over each partition           3,409,689   9,506,778
the 1,368 strips as top obstructions              3,414,417   9,506,778
684 obstructions, each over two strips            3,414,417   9,506,778
the abstract's strips, layers M2 to M8, M8 held   3,404,173   6,063,108
===============================================  ==========  ==========

Two causes follow from the table.

- M6. Every form of obstruction closed M6 over a partition as a whole
  cover does. The open third was not seen even when each obstruction over
  two strips of ``u_port0`` was cut into pieces of 0.54 um, about one
  gcell (284,544 obstructions, 5,690,639 resources with and without the
  cut). The global router thus counts a gcell row as blocked on a layer
  once obstructions touch it, and the reserved tracks cannot be given to
  it by the shape of the abstract. No remedy was found in this run. The
  item stays open in ``signoff/pending`` (m6-over-partitions).
- M7. With M7 as the top routing layer, the partition's M6 obstructions
  also closed M7 over the partitions and next to them, because the router
  copies a block's obstructions on the layer below its top layer onto that
  layer. The flow now makes M8 the global router's top layer with all of
  its capacity held back (``flow/link_cluster/route_over_partitions.tcl``,
  sourced after every ``PRE_GLOBAL_ROUTE_TCL`` of the top). No guide uses
  M8, and the detailed route keeps M7 as its top layer.

The same study, measured as guide length on each layer, gave:

=========================  ===============  ===============
Guides                     M2 to M7         M2 to M8 (held)
=========================  ===============  ===============
M3 (um)                    812,056          724,765
M7 (um)                    50,980           145,113
M7 over partitions (um)    31               381
M6 over partitions (um)    2,500            2,639
=========================  ===============  ===============

3 Global route and its ECO
==========================

The following table gives the stages' own figures on global-route
parasitics, at SS unless marked.

================================  ===============  ===============  ===============
Figure                            grt_14           grt_15           eco_7
================================  ===============  ===============  ===============
Global router's layers            M2 to M7         M2 to M8 (held)  M2 to M8 (held)
Setup WNS / TNS, before repair    -43.3 / -185.1   -36.4 / -81.5
Setup WNS / TNS, after repair                      -38.2 / -58.0    -2.6 / -18.9
Hold WNS, func SS / FF (ps)       -12.4            -12.2            +39.3 / +11.5
Hold WNS, shift SS / FF (ps)                                        +24.2 / +14.5
Overflow                          0                0
================================  ===============  ===============  ===============

The shift session behaved as in link_cluster_eco_5: the resizer's hold
repair placed 7,099 buffers up to its limit (RSZ-0060), three rounds of
one delay cell closed the last endpoint, and the fallback legalization
moved 20,694 cells (DPL-0017 with the old cells locked). The functional
session placed one hold buffer and left setup at -2.6 ps on estimates.

4 Detailed route
================

The flow's detailed route ended clean after six iterations, in 1 h 14 min
at a peak of 38.6 GB (``5_2_route.log``):

=========  ======  =====  =====  ===  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6    7
=========  ======  =====  =====  ===  ===  ===  ===  ===
route_7    19,659  3,290  2,435  253  153  59   0
route_6    18,493  3,167  2,417  198  20   2    2    0
=========  ======  =====  =====  ===  ===  ===  ===  ===

Wire length 1,660,323 um (M3 659,140, M5 507,274, M4 176,434, M7 160,897,
M2 110,933, M6 45,465), 565,662 vias, against 737,247 um on M3 and 64,152
on M7 in link_cluster_route_6. The antenna check found no violation.
This route also put 177 um of wire on M8, in 129 nets near the south
edge, since the detailed router takes the global route's layer range as
its own. The routed ECO below routes every signal net again on M2 to M7,
so the final layout holds no signal on M8; the flow's own route stage
still reads M8 as its top layer, which the next rebuild of the top has to
mend before it routes.

5 Routed ECO
============

The routed ECO stage (``make eco-route-link_cluster``, 8 threads) ran on
the extraction of its own session. Its edits, in its own timing:

- 1,433 hold cells of single fanout taken off D pins that functional hold
  does not need (of 3,142 such endpoints); two line inputs stayed 4.2 and
  4.5 ps short of 5 ps setup at SS and kept their hold cells;
- slew repair: 244 buffers in 245 nets, 22 cells resized (246 pins);
- the ring chain cut from 27 to 24 delay buffers;
- no hold repair was needed in either mode: func hold +37.5 ps SS and
  +9.9 ps FF, shift hold +30.4 ps SS and +8.9 ps FF, setup +4.2 ps SS;
- 266 cells new, resized or moved, 1,870 nets to route again.

Its first start stopped with DRT-0509 (``detailed_route`` no longer takes
``-bottom_routing_layer``), and the stage ran again with
``set_routing_layers`` ahead of the route. The detailed session destroyed
63,197 signal wires after its fresh global route and routed clean in
1 h 5 min at a peak of 38.3 GB:

=========  ======  =====  =====  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6
=========  ======  =====  =====  ===  ===  ===  ===
markers    18,946  2,725  2,045  252  88   1    0
=========  ======  =====  =====  ===  ===  ===  ===

Wire length 1,658,298 um (M3 668,993, M5 499,171, M4 174,680, M7 158,553,
M2 110,733, M6 46,166, M8 0), 553,838 vias; no antenna violation.

6 Final stage
=============

The final stage (``make final-link_cluster``) wrote ``6_final.odb`` and
the GDS with the partition merged. The project's clock report
(``6_final.clock.rpt``) reads the extracted layout:

=====================================  ===============  ===============
Figure                                 route_6          route_7
=====================================  ===============  ===============
Setup WNS, func SS (ps)                +2.0             +10.8
Hold WNS, func SS / FF (ps)            +42.5 / -7.5     +38.9 / +0.1
``link_clk`` mean insertion SS / FF    526.5 / 362.0    508.7 / 355.5
``ring_clk`` mean insertion SS / FF    662.0 / 421.7    589.5 / 376.7
Partition pins, SS (ps)                294.2 to 309.6   257.6 to 277.5
Boundary skew, largest (ps)            47.5             64.9
Port registers off mean, SS (ps)       -20.4 / +21.8    -12.9 / +52.0
Cells / cell area (um2)                58,063 / 8,303   56,500 / 8,206
=====================================  ===============  ===============

The largest boundary skew is at ``u_port0`` and ``u_port7``, the two
partitions nearest the south edge, whose inputs are reached up to 64.8 ps
before the top registers that feed them. One port register per corner
lies outside the 47 ps window (52.0 ps at SS). ``make check-vt`` on the
final database: SLVT 3.18% of 56,500 top cells, 67.3% utilization,
signals on M1 to M7 and supply alone on M8 and M9, widest channel
10.092 um. ``make m6-over-partitions`` on it: 153 to 258 um of top M6
guides and 21 to 48 um of top M6 wire inside each partition, all at its
edges.

7 Sign-off (link_cluster_signoff_7)
===================================

``signoff run signoff/link_cluster.toml`` (sign-off 1.6d) judged the final
layout in two parts started together, each with its own output folder:
every check but DRC (``--only``, 8 cores) and DRC alone (4 cores). The
table gives the verdicts.

=============  =======  ==========================================================
Check          Result   Figure
=============  =======  ==========================================================
lock, size     pass
structure      pass     6 items
design         pass     14 items
crossings      pass     6 items
equiv          pass     6 items
placement      pass     4 items
bench, rtl     pass     twelve runs; the ``registers`` run carries the loopback case
coverage       pass     3 items
gatesim        pass     24 items
mutants        pass
parasitics     pass     3 items
corners        pass     11 items
grid, macros   pass     7 and 7 items
power          pass     1,116.8 mW, workload at TT (est.)
lvs            pass
slack          fail     only on the pending hold row, which had nothing left to
                        cover and is removed: setup +10.4 ps func SS, hold +0.1 ps
                        FF and +38.9 ps SS in func, +0.1 ps FF and +27.3 ps SS in
                        shift, met at every corner. Run again alone after the
                        row's removal (``--only slack``), it passes
electrical     open     slew 23 pins over 320 ps at SS in both modes, worst
                        352.3 ps at ``u_station_rx_b3.credit_lane_out[2]$_DFF_P_/D``;
                        none at TT or FF
ir             open     38.86% VDD at ``u_port1``, 39.91% VSS at ``u_port4``
exceptions     pass     3 items
clocks         pass     13 items
constrained    pass     19 items
sdc            pass     21 items
routing        pass     6 items
levels, goals  pass     1 and 2 items
drc            no       the DRC part, on 4 cores, was stopped by hand after
               verdict  51 minutes, with 211 of its 756 windows written, so that
                        CI could have the machine; it gave no verdict
=============  =======  ==========================================================

The partition was signed off again at 0128a0a with the merged bench
(link_port_signoff_9, ``signoff run signoff/link_port.toml -j 4 --record``
beside the top's final stage): SIGNOFF PASS, 28 checks, with the same
figures as link_port_signoff_8 (setup +3.2 ps, hold +9.5 ps).

8 Flat timing
=============

``make flat-timing`` on the two sign-off runs' netlists and parasitics
(both levels flat, each copy of the partition with its own parasitics)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   SS           -7.5       -354.0       26.9          0.0
    func   TT          148.5          0.0       16.3          0.0
    func   FF          214.3          0.0        0.1          0.0
    shift  SS         5959.4          0.0       26.9          0.0
    FAIL  flat-timing  func SS: setup WNS -7.5 ps

Against link_cluster_flat_2 (func -16.7 ps setup SS and -11.9 ps hold FF,
shift -80.9 ps hold SS), only setup at SS is still missed, on the line
inputs (``line_tx_ready`` -7.5 ps, ``line_rx_*`` -5.4 ps), where the top
spends 26 to 28 ps more than its share of the budget. The partitions'
registers are clocked 35 to 56 ps before the top's at SS.
