.. ======================================================================
.. integration.rst    Placing and timing link_cluster in the chip
.. ======================================================================

================================================
Ischitella-LL Link-Layer Cluster: Integration
================================================

1 Design
========

``link_cluster`` is delivered as one hard block of 632.8 x 582.9 um with one
supply pair (``VDD``, ``VSS``). It holds eight copies of the hardened
partition ``link_port`` in two columns around a spine. The line links leave
on the west edge (ports 0 to 3) and the east edge (ports 4 to 7), and every
other signal pin stands on the south edge.

The partition is signed off (SIGNOFF PASS in link_port_signoff_9 on
link_port_route_6, flow commit 7eaa2d2). The top is **not signed off**.
Its sign-off run, link_cluster_signoff_8, ended in SIGNOFF FAIL with one
slew pin and the static drop open, and these open items, the rows of
``signoff/pending``, are listed in section 9. Every top-level figure below
comes from the layout of link_cluster_route_8 (flow commit 7e6f842) or from
the runs on it, link_cluster_signoff_8 and link_cluster_flat_3, and the
tables name the run of each figure. This layout is that of
link_cluster_route_7 (RTL of 871666f, views of link_port_route_6) with 23
drivers swapped to SLVT to repair slew. No cell or wire was moved, so the
clock tree and the wires are those of link_cluster_route_7.

2 Clocks
========

In ``func`` the pin ``link_clk`` carries ``link_clk`` (941 ps) and the pin
``ring_clk`` carries ``ring_clk`` (5,000 ps). The two clocks are asynchronous,
and only the bounded crossings of the ring bridge are timed between them. In
``shift`` one ``scan_clk`` source (10,000 ps) must feed both pins, because
the bridge's ``ring_clk`` registers shift into ``link_clk`` registers.

Every port delay of section 3 counts from the mean clock arrival at the
block's registers, not from the clock pin. The chip's registers that face
the block must therefore be clocked later than the block's clock pin by the
mean insertion delay of the following table, with any difference charged to
the port budget.

============================  ==============  ======  ==============  ======================================
Mean insertion delay (ps)     SS              TT      FF              Run
============================  ==============  ======  ==============  ======================================
``link_clk``, top registers   508.7           409.3   355.5           route_8, flat_3
``ring_clk``, top registers   589.5           453.0   376.7           route_8, flat_3
``scan_clk``, top registers   509.6           409.8   355.8           flat_3
``link_clk``, partition pins  257.6 to 277.5  none    195.1 to 212.5  route_8
inside a partition            226.2           172.6   144.5           link_port_route_6, link_port_signoff_9
============================  ==============  ======  ==============  ======================================

Here route_8 is the project's clock report of link_cluster_route_8 on its
extracted final layout, which gives SS and FF, and flat_3 is
link_cluster_flat_3, which gives TT and every ``scan_clk`` figure. Inside a
partition, the clock report of link_port_route_6 gives SS and FF and
link_port_signoff_9 gives TT. A figure marked none was not reported. The
aim for the mean insertion delay was about 300 ps. It is missed because
each partition pin is reached 258 to 278 ps from the clock pin at SS, and
the top's registers are clocked one partition insertion later still, as the
partition's views give it (235.7 ps at SS), to match the partition's
registers.

The following table gives the spread of the clock at the registers that face
the ports and across each partition boundary.

====================================  ===============  ===============  ========
Figure (ps)                           SS               FF               Limit
====================================  ===============  ===============  ========
port registers off the mean           -12.9 / +52.0    -12.3 / +51.0    47
port registers beyond the limit       1 of 4,349       1 of 4,349
partition registers off the top mean  -56.0 to -34.6   -27.5 to -8.8
boundary skew, largest                64.9             44.3             30
``ring_clk`` skew                     6.5              4.7
====================================  ===============  ===============  ========

The partition offsets come from link_cluster_flat_3 and the other figures
from link_cluster_route_8. The largest boundary skew is at ``u_port0`` and
``u_port7``, the two partitions nearest the south edge. It leaves out the
last stage of the reset pipeline, which is clocked up to 176.5 ps early at
SS on purpose and drives no block port. No TT figures were reported for
this table.

3 Port budgets
==============

Every input is driven by ``BUFx4_ASAP7_75t_R`` in both modes, and every
minimum delay is 0. Setup is timed with 30 ps of uncertainty and hold with
8 ps, under a 5% derate on cells and wires. The following table gives the
budgets of ``func`` from ``constraints/link_cluster.func.sdc``.

===============  ========  =========  ==========  ====  ==========================================
Interface        Clock     Input max  Output max  Load  Ports
                           (ps)       (ps)        (fF)
===============  ========  =========  ==========  ====  ==========================================
switch inputs    link_clk  470                          ``sw<k>_tx_valid``, ``sw<k>_tx_lane``,
                                                        ``sw<k>_tx_data``, ``sw<k>_rx_ready``,
                                                        ``sw<k>_rx_credit_*``
switch outputs   link_clk             470         10    ``sw<k>_tx_ready``, ``sw<k>_tx_credit_*``,
                                                        ``sw<k>_rx_valid``, ``sw<k>_rx_lane``,
                                                        ``sw<k>_rx_data``
line inputs      link_clk  380                          ``line<k>_tx_ready``, ``line<k>_rx_*``
line outputs     link_clk             380         4     ``line<k>_tx_valid``,
                                                        ``line<k>_tx_start``, ``line<k>_tx_data``
ring inputs      ring_clk  2,500                        ``ring_in_*``
ring outputs     ring_clk             2,500       4     ``ring_out_*``
===============  ========  =========  ==========  ====  ==========================================

The remaining pins carry exceptions in ``func``. ``link_rst_n`` and
``ring_rst_n`` are asynchronous, and the wire from each pin to the first
stage of its synchronizer is bounded to 941 ps with no hold check.
``scan_in`` and ``scan_out`` carry nothing while ``scan_en`` is low, so their
wires are only bounded to 3,000 ps with no hold check, and ``scan_out`` is
loaded with 4 fF. ``scan_en`` and ``test_mode`` must be held low.

In ``shift`` (``constraints/link_cluster.shift.sdc``) every data input,
``link_rst_n``, ``ring_rst_n``, ``scan_in``, ``scan_en`` and ``test_mode``
included, has an input delay of 3,000 ps on ``scan_clk``. Every output has an
output delay of 3,000 ps, with the loads of ``func``.

Every signal port meets exactly one cell between its pin and the logic
(0 ports without one in link_cluster_signoff_8). Each of the 4,136 line
ports has a ``BUFx2`` in the strip between the core edge and its partition,
each switch input meets a hold buffer (``HB2xp67``) ahead of its
south-edge flop, and each switch output is driven by an ``INVx1``. The
budgets are timed with these cells at the pins, so the chip must present no
larger load than the table gives and drive no input more weakly than
``BUFx4``.

4 Resets
========

4.1 Reset pins
--------------

Both resets are asynchronous and active low. Each is synchronized by two
stages in its clock domain. The link reset then passes a three-stage
pipeline shared by the whole link domain, so every partition, station and the
south boundary leave reset in the same cycle. No register in the block has an
asynchronous reset. The following table gives what each pin reaches.

================  ============================================================
Pin               Reach
================  ============================================================
``link_rst_n``    every partition, the stations, the south boundary, the
                  inner ring and the link half of the ring bridge
``ring_rst_n``    the ring half of the ring bridge and the outer-ring register
================  ============================================================

Each reset must stay low for at least 3 cycles of its own clock, and both
clocks must run during every reset. The cycle timing below follows
Ischitella-LL Link-Layer Cluster: Interface, section 7, and the reset
structure is that of ``rtl/reset_sync.v`` and ``rtl/reset_pipeline.v``.

4.2 Start-up with the switch core
---------------------------------

The switch link of port k is up while both ``sw<k>_tx_ready`` (driven by the
block) and ``sw<k>_rx_ready`` (driven by the switch core) are high. The
following table gives the timing at the ports, where t is the first
``link_clk`` edge that samples ``link_rst_n`` high.

==============  ==========================================================
Cycle           Event
==============  ==========================================================
up to t + 3     switch beats and grants are discarded and earn no credit
t + 5           first init flit on ``line<k>_tx_*``
t + 8           ``sw<k>_tx_ready`` high
t + 13          first staging credit on ``sw<k>_tx_credit_*``, at the
                earliest
==============  ==========================================================

The block returns 16 staging credits for each lane, one a cycle and lane 0
first. The switch core must send no beat of a lane before it holds a credit
for that lane, and it grants its free entries on ``sw<k>_rx_credit_*``
only once it sees both ready signals high.

4.3 Switch core reset
---------------------

A reset of the switch core on either side of port k lowers ``sw<k>_rx_ready``,
which must then stay low for at least 16 cycles. A fall of either ready
restarts the credits of both directions, and each side forgets the credits
it holds. The block discards the pool of port k and restarts its line link,
which restarts the far port too. Beats staged in port k are kept, apart
from those already in its replay window. Beats and
credits that the block sent before it saw the fall reach the top up to nine
cycles after the switch core lowered the ready, and the switch core must
discard them. If the ready falls in cycle -1 and rises in cycle g - 1, the
first staging credit appears at the top in cycle g + 8 at the earliest, and
each lane gets 16 credits less its occupancy. Every other port and the ring
run on.

4.4 Link reset alone
--------------------

Let s be the first ``link_clk`` edge that samples ``link_rst_n`` low. From
cycle s + 5, ``sw<k>_tx_ready``, ``sw<k>_tx_credit_valid``,
``sw<k>_rx_valid`` and ``line<k>_tx_valid`` are low on every port. Every beat
held in the block is lost, the registers return to their reset values and
start-up follows section 4.2. The switch core sees ``sw<k>_tx_ready`` fall and
restarts its credits as in section 4.3. The ring domain runs on, and an access
held by the bridge is answered exactly once, with its result or with an
error.

4.5 Ring reset alone
--------------------

Let v and u be the first ``ring_clk`` edges that sample ``ring_rst_n`` low and
high again. ``ring_out_valid`` is low and frames on ``ring_in_*`` are lost in
cycles v + 2 to u + 1. The first frame taken is the one driven in cycle
u + 1, and the bridge answers requests for this cluster with an error until
it opens, at the latest in cycle u + 40. An access held when the reset took
effect gets no response. The link domain is not disturbed.

5 Scan
======

Every register is in a scan chain. ASAP7's scan flop has only an inverted
output, so every link of a chain inverts. The following table gives the
chains at the block's pins, from the stitch reports of link_port_route_6 and
of the top's clock-tree stage (``build/link_cluster/scan_chains.txt``),
which link_cluster_route_8 keeps from link_cluster_grt_14.

==============  ==========================  ========  ================================
Chains          Path                        Flops     ``scan_out`` against ``scan_in``
==============  ==========================  ========  ================================
0, 1            ``u_port0`` to ``u_port3``  7,472     not inverted
2, 3            ``u_port0`` to ``u_port3``  7,468     not inverted
4, 5            ``u_port7`` to ``u_port4``  7,472     not inverted
6, 7            ``u_port7`` to ``u_port4``  7,468     not inverted
8               top registers               4,292     not inverted
9, 10           top registers               4,291     inverted
11              ``ring_clk`` registers      146       not inverted
==============  ==========================  ========  ================================

Each partition has four chains. Chains 0 and 1 hold 1,868 flops and do not
invert, and chains 2 and 3 hold 1,867 flops and invert. Top chain i (0 to 3)
passes through chain i of the four partitions of the left column, and top
chain 4 + i through chain i of the right column. The block holds 72,780
scan flops in all.

The shift procedure is as follows.

#. Hold ``test_mode`` and ``scan_en`` high. Clock gates then open through
   their test pin, and the reset synchronizers are bypassed.
#. Hold ``link_rst_n`` and ``ring_rst_n`` low.
#. Apply ``scan_clk`` at a period of 10 ns to both ``link_clk`` and
   ``ring_clk`` from one source.
#. Shift 7,472 cycles to load or unload the longest chains.

Only ``func`` and ``shift`` are constrained. No capture mode has been timed,
and the three-stage reset pipeline is not bypassed in either mode. Shift hold
is met at every corner, with +0.1 ps at FF as the worst in
link_cluster_signoff_8.

6 Power
=======

The supply pins are the ``VDD`` and ``VSS`` straps on M9, which run under
the bumps. The bump sites of each net stand on a 45 um grid, and the ``VDD``
grid is shifted by 22.5 um in both directions against the ``VSS`` grid. The
mesh continues on M8 and M7, and M7 reaches the partitions' M6 supply pins
through vias. Section 7 gives the straps of every layer.

Static drops of the two levels add. The following table gives the share of
the 3% limit at the nominal 0.7 V and the measured drops.

================  ======  =========  ==================  ====================
Level             Share   Drop (mV)  Measured            Run
================  ======  =========  ==================  ====================
``link_port``     1.0%    7          0.864% VDD,         link_port_signoff_9
                                     0.779% VSS
``link_cluster``  2.0%    14         1.34% VDD,          link_cluster_route_8
                                     1.07% VSS
both              3.0%    21         2.20% VDD,          sum of the rows
                                     1.85% VSS
================  ======  =========  ==================  ====================

The top's figure is the project's check (``make check-top-drop``), which
spreads each partition's current over its via arrays. It reads 1.04% VDD
and 0.77% VSS on the top's own cells. The check models the top's grid from
M7 upwards, so it does not see the drop on the rails of the line port
buffers.

The sign-off drop check of the top feeds each partition's current into one
terminal at the middle of each of its 220 um supply pins, so the current
runs along the 32 nm strap from the nearest top columns. It reads 38.86%
VDD at ``u_port1`` and 39.91% VSS at ``u_port4`` in link_cluster_signoff_8,
which is an open row. The same layout was read again with an abstract whose
supply pins are cut into pieces that overlap by 1.2 um. It then reads 1.29%
VDD and 1.28% VSS everywhere except the columns of about 2.2 um between the
partitions and the core's west and east edges, which hold the line port
buffers. Their rails drop 4.05% VDD and 4.35% VSS on link_cluster_route_8
(4.12% and 4.68% with the cut pins), which is more than the top's share.
These figures come from Run link_cluster_route_8: Slew Repair on the Top's
Final Wires, section 5.

The block draws 1,116.8 mW in the workload at TT (link_cluster_signoff_8).

7 Physical
==========

The die is 632.812 x 582.930 um (link_cluster_route_8). The spine runs from
x = 228.91 um to x = 403.85 um. The following table gives the pins by edge.

=============  =====  ========  ==================================================
Edge           Pins   Layers    Content
=============  =====  ========  ==================================================
west           2,068  M4, M6    ``line0_*`` to ``line3_*``, each at the height of
                                its partition pin
east           2,068  M4, M6    ``line4_*`` to ``line7_*``, in the same way
south          4,384  M5, M7    switch links in port order from west to east,
                                with the outer ring, clocks, resets, scan and
                                test between the groups of ports 3 and 4
north          0
top surface    2      M9        ``VDD``, ``VSS``
=============  =====  ========  ==================================================

Signal pins are 0.3 um deep at the die edge. The south-edge pins fill 73% of
the free M5 and M7 tracks (Ischitella-LL Link-Layer Cluster: Bus Plan,
section 2.1).

Top signals are routed on M2 to M7 and clocks on M4 to M7. The partitions
route on M2 to M6 and leave every third M6 track to the top, so over a
partition the top routes on M7 and those tracks only. The partition's LEF
abstract covers M6 with one wire-width strip on each of the partition's own
tracks and leaves the reserved tracks open to the detailed router. The
global router does not use them, since it counts a gcell row closed on a
layer once any obstruction touches it. It also copies a block's
obstructions on the layer below its top routing layer onto that layer, so
the top's global route ends on M8 with all of M8's capacity held back,
which keeps M7 open over the partitions, and its detailed route stops at M7
(run link_cluster_route_7). On the final wires, which link_cluster_route_8
keeps from link_cluster_route_7, the top has only 21 to 48 um of M6 wire
inside each partition, all at its edges, so the reserved tracks are hardly
used. The following table
gives the use of each layer, with the grid's straps as set in
``flow/link_cluster/pdn.tcl`` and the signal wire of link_cluster_route_8.

=====  ============  ============  ========================  ==========
Layer  Top routes    Partition     Grid, width / pitch (um)  Wire (um)
                     routes
=====  ============  ============  ========================  ==========
M1     no            no            rails, 0.018 / 0.54
M2     yes           yes           rails, 0.018 / 0.54       110,733
M3     yes           yes                                     668,993
M4     yes           yes                                     174,680
M5     yes           yes           spine, 0.12 / 5.4         499,171
M6     yes           yes           spine, 0.288 / 10.8       46,166
M7     yes           no            0.544 / 21.6              158,553
M8     no            no            1.8 / 12.0                0
M9     no            no            1.6 / 45.0, supply pins
=====  ============  ============  ========================  ==========

The pitch is that of each net. No layer from M1 to M9 is left free over the
block, so chip-level routes must go round the outline. The project sets no
keep-out outside the outline. The line budgets assume that the FEC sublayer
abuts the west and east edges, and the switch budgets assume that the switch
core lies within one channel of the south edge.

8 Hand-off views
================

The hand-off views are written by ``make views`` into ``build/views``, 30
files in all, which ``MANIFEST.txt`` lists with the sha1 of each source. They
are taken from the final databases of link_cluster_route_8 and
link_port_route_6. The following table lists them, where both means
``link_port`` and ``link_cluster``.

=======================  ==========  ========================================
View                     Levels      Corners or modes
=======================  ==========  ========================================
GDS                      both
LEF abstract             both
Liberty                  both        SS, TT, FF
Verilog netlist, final   both        with and without supply pins
SPEF                     both        SS, TT, FF
SDC                      both        ``func``, ``shift``, each Liberty corner
=======================  ==========  ========================================

The three SPEF corners of a level are copies of one extraction, because
ASAP7 has one RC set.

Each Liberty corner is written in a separate session, because with several
corners loaded every view gets the slow clock-to-output, which hides hold.
The top's GDS contains the partition's GDS, in which ``fakeram_256x128`` and
``fakeregfile_128x64`` are empty cells, so layout checks do not cover the
inside of the memory footprints.

Both memory macros have only a typical view, which is read at every corner
and derated by 10%. The following figures rest on it and are estimates.

* The partition's internal timing at every corner (link_port_signoff_9) and
  flat timing through the partitions (link_cluster_flat_3).
* Memory power, taken as 5 mW for each ``fakeram_256x128`` and 3 mW for each
  ``fakeregfile_128x64``, which is 352 mW of the block's 1,116.8 mW.
* Both static-drop figures of section 6, which follow from that power.

9 Open items
============

The following table gives the open rows of ``signoff/pending`` for
``link_cluster`` with the figures of link_cluster_signoff_8, and the setup
miss of flat timing in link_cluster_flat_3, which is not a pending row.

===========================  ===================================================
Item                         State
===========================  ===================================================
slew                         1 pin over 320 ps at SS in both modes (321.2 ps at
                             the end of a 161 um net), none at TT or FF
static drop, sign-off        38.86% VDD, 39.91% VSS, one terminal a pin
                             rectangle, and 4.05% VDD, 4.35% VSS in the edge
                             columns of line port buffers (section 6)
reserved M6 tracks           closed to the top's global router, 21 to 48 um of
                             top M6 wire inside each partition, measured on
                             link_cluster_route_7 (section 7)
setup, ``func``, flat        -7.5 ps at SS (TNS -354 ps) on 39 line input pins
                             of ``u_port2`` to ``u_port5``, met at TT and FF
===========================  ===================================================

In link_cluster_signoff_8, setup and hold are met in both modes at every
corner, with +10.4 ps at SS and +0.1 ps at FF at worst. Every port meets a
buffer (section 3). The DRC found no judged rule broken in all 756 sampled
windows of the die's 3,776, and the 408,539 markers in 16 rules that stock
blocks break too are not judged. The run also failed on a DRC row of
``signoff/pending`` that had nothing left to cover, and that row has been
removed. LVS is clean (0 shorts, 0 of 65,090 nets open) and the gate-level
simulation passes 24 of 24.
