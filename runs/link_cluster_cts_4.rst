.. ======================================================================
.. link_cluster_cts_4.rst    Top clock trials: bank balance, ring chain,
..                           grid, hold cells in fences
.. ======================================================================

======================================================================
Runs link_cluster_cts_4 to _8: Top Clock and Grid Trials
======================================================================

1 Scope
=======

Sign-off of link_cluster_route_3 (link_cluster_signoff_1 and _2) failed
on the clock plan: 822 ps of insertion at SS, up to 136 ps of skew
across a partition boundary, 9,533 hold cells on the switch inputs that
crowded the spine's south corners, a ``ring_clk`` tree about 700 ps
shorter than ``link_clk``'s in shift, and a grid whose M8 straps stood
50 um apart. These trials ran the top from the same partition views
(link_port_route_2) in flow variants of their own (v4 to v6) on 8
threads, and were judged at the clock tree and the global route. Their
work areas were lost with the machine before they were recorded; the
figures below are the ones read from their logs at the time.

2 Trials
========

=====================  ==================================================
Run (variant)          Change and result
=====================  ==================================================
link_cluster_grt_4     Setup, slew and hold repair on the global route's
(v4a)                  parasitics. Overflow 0 before the hold repair,
                       which took about 2 s a cell and was stopped. Hold
                       stays with the clock tree stage since.
link_cluster_cts_4     Free-register branches in every station bank, bank
(v4b)                  balance by delay buffers ahead of each gate (two
                       passes), ``ring_clk`` delay chain at its port (24
                       BUFx4, gap to ``link_clk`` 761 to 6.5 ps). Skew
                       72.5 ps SS and 62.4 ps FF (161.7 and 114.5 before),
                       port registers -21 to +18 ps off the mean, boundary
                       skew 55.7 ps (111 before), ``ring_clk`` 896 ps.
link_cluster_cts_5     The grid of ``pdn.tcl`` now (M8 1.8 um every 12 um,
(v5)                   M9 under 45 um bumps), from the floorplan; the
                       placement came out identical to v3. 10,171 hold
                       cells, TNS -96,207 ps after the tree (v3: -69,324).
                       Own drop check on this floorplan: 1.26% VDD, 1.01%
                       VSS against 2%.
link_cluster_cts_6     v5's placement with each hold cell joined to the
(v6)                   fence of the register it feeds (9,861 joined).
                       After the tree: WNS -296.6 ps (``scan_out``, whose
                       bound in func is now 3 ns), TNS -3,405 ps, hold
                       +0.48 ps. Global route: 1,743 overflow before the
                       setup repair (24 horizontal, 19 vertical at worst);
                       the run ended with the machine before its repair
                       finished.
=====================  ==================================================

3 What follows
==============

All four changes are in the flow (bank balance, ring chain, grid, hold
cells in fences, repair of setup and slew at global route). The next run
(link_cluster_grt_7, section 4) repeats v6 from the RTL on this machine
and judges the overflow where it stands.

4 Run link_cluster_grt_7
========================

The machine was replaced between sessions and its build folder was lost,
so the top was built again from the RTL with the committed flow
(``make rebuild-link_cluster-grt``, 8 threads, flow commit 8324a5a),
while the partition was rebuilt
beside it. The partition's final views did not yet exist, so the top ran
on views of the placed partition, to which ``view_latency.tcl`` adds the
insertion of the partition's own clock report at the tree (360.6 ps SS,
198.5 ps FF; the routed partition's view has 357.2 ps SS). A first try
on views written from the partition's tree database was stopped: those
views carry 476.0 ps SS and 339.7 ps FF of insertion, 115 ps more than
the routed partition, and the top would have been balanced to them.

=========================  ========  ========  =========  ==========
Stage                      WNS (ps)  TNS (ps)  hold (ps)  overflow
=========================  ========  ========  =========  ==========
placement (link_cluster    -39.0     -58.2
_place_5)
clock tree (link_cluster   -117.1    -363.7    -27.8 FF
_cts_7)
global route (link         -168.7    -607.7    -28.8 FF   0
_cluster_grt_7)
=========================  ========  ========  =========  ==========

The global route has no overflow, against 1,614 in link_cluster_route_3.
Its first pass reported 230 overflowing edges, all over ``u_port3`` and
all on one net (``net6884``) that crosses the partition where it leaves
no vertical capacity; the extra iterations removed them, and the setup
repair's incremental route wrote no congestion report. The
hold cells stand in their banks' fences (8,114 joined). The worst setup
paths run from the reset pipeline's last register to ``port_rst_n`` of
``u_port3``, ``u_port4`` and ``u_port2`` (-168.7, -147.7 and -120.3 ps),
whose requirement comes from the placed partition's view. The hold
misses at FF are line inputs that go straight to a partition pin
(``line2_rx_data[79]``, -28.8 ps): their input delay counts from the
top's mean arrival, 504.6 ps at FF, and 5% of it on each side is lost,
which the partition's line budget does not allow for. The top leaves
``line*`` nets untouched, so these stay with the item
``link_cluster:slack:hold/*``.

The clock tree reached 884.8 ps of mean insertion at SS with 120.3 ps of
skew, and the boundary skew was 131.9 ps after the tree and 176.2 ps on
the global routes, at ``u_port0`` and ``u_port7``. The latest registers
(977 ps at SS at the tree) were ``spine_ring_frame`` registers at the
spine's south-west corner, whose two leaf buffers hang from a branch
230 um further north through two long-wire buffers. ``cts_repair.tcl``
now hangs any leaf more than 30 ps late from the nearest branch buffer
whose leaves are not late; tried on this tree, it moved those 2 of 23
leaves and removed one buffer, and the latest leaf came to 925.7 ps.

5 Run link_cluster_grt_8
========================

Once the partition was signed off (link_port_signoff_3), its views were
written from the final layout and ``make rebuild-link_cluster-grt`` took
the top again from the same placement through the tree and the global
route (8 threads, flow commit 8f8080e, which hangs late leaves anew). In
the flow, the leaf step moved 11 of 72 leaves and removed two long-wire
buffers (latest leaf 651.5 to 618.1 ps at SS, ahead of the trunk and the
delays), bank balance added 52 delay buffers, the ``ring_clk`` chain 24,
and 9,709 hold cells joined their banks' fences.

==============================  =========  ===========
Figure                          tree       global route
==============================  =========  ===========
setup WNS at SS (ps)            -104.4     -161.2
setup TNS at SS (ps)            -863.0     -727.5
hold WNS at SS / FF (ps)        -12.5 /    -40.4 /
                                -1.5       -36.2
hold TNS at FF (ps)             -5.1       -9,785.7
mean insertion SS / FF (ps)     884.5 /    910.3 /
                                504.4      523.4
skew SS (ps)                    78.8       85.3
boundary skew (ps)              56.3       94.5
port registers off the mean     -21.4 to   -29.1 to
at SS, at FF (ps, limit 47)     31.9;      36.4;
                                -13.0 to   -14.0 to
                                49.0       54.3
overflow                                   0
==============================  =========  ===========

The global route again has no overflow. The worst setup paths run from
the reset pipeline's last register to ``port_rst_n`` of ``u_port3``,
``u_port2``, ``u_port4`` and ``u_port5`` (-161.2, -123.2, -117.2 and
-51.6 ps), so they are not an artefact of the placed partition's view
(section 4): the reset tree to the far partitions is too slow for the
390 ps that the partition leaves outside. The worst hold paths at FF run
from ``u_port1`` into ``u_station_rx_b1`` (-36.2 ps): at FF the
partitions' registers come 28 to 31 ps after the top's mean, while at
SS they come 12 to 17 ps before it, so a boundary balanced at SS is
short of hold at FF, and the routes' parasitics widen the skew from 56
to 95 ps. Both are for the next session, ahead of the detailed route,
which was not started: with the partition's rebuild first, it could not
finish inside this session.

The picture ``runs/link_cluster_grt.png`` was written from this run's
global-route database by ``flow/scripts/layout_image.tcl`` (cells and
grid; global routes are not drawn).
