.. ======================================================================
.. link_cluster_grt_12.rst    Top rebuilt to the global route
.. ======================================================================

======================================================================
Run link_cluster_grt_12: New Tree and Port Buffers at the Global Route
======================================================================

1 Changes
=========

The top was rebuilt from synthesis to its global route against the views
of link_port_route_5, with these changes to the flow (commits 7538377,
3f56cc4, 20ae6e2, a8210a2 and 77ece77):

- the clock tree of link_cluster_cts_study in the flow: SLVT clock
  buffers, BUFx16f on the trunk and the partition branch, trunk buffers
  150 um apart from a buffer at the clock port, a buffer beside each
  partition pin, a double-spacing rule on trunk and branch nets, and a
  trunk buffer ending the central delay chain;
- the ``ring_clk`` delay chain on SLVT BUFx4, whose SS-to-FF scaling
  (0.60) is nearer that of the SLVT ``link_clk`` tree (0.70) than RVT
  BUFx4 (0.52);
- a BUFx2 at each of the 4,136 line ports, fixed in a strip of rows 2.16 um
  wide between the core edge and each partition column, on a net that
  starts with the port's name. The strips are paid for by the spine
  (``SOUTH_PIN_FILL`` 0.67 to 0.69, 180 to 175 um), so the die shrinks from
  633.384 to 632.704 um in width (368,139 um2);
- placement and global-route repair keep 20% of the slew and load limits
  in hand.

A first pass (link_cluster_grt_11) built the same tree on an earlier
placement timed with the partition's placed views, before the line strips.
Its hold figures are not comparable: the placed views carry the line
inputs' hold requirement without the partition's hold buffers, and the
tree stage spent 6,912 hold buffers without reaching them (-31.2 ps left
at ``u_port0/line_rx_data[73]``, TNS -53.8 ns).

2 Results
=========

The following table gives the top's own clock report on global-route
estimates at SS, with FF where marked. link_cluster_grt_10 is the global
route before the ECO of link_cluster_route_5.

================================  ==================  ===============  ===============
Figure                            link_cluster_grt_10 grt_11 (trial)   grt_12
================================  ==================  ===============  ===============
Mean insertion SS / FF (ps)       901.7 / 516.8       611.6 / 427.3    608.0 / 423.7
Partitions less top mean SS / FF                      -23.7 / -7.8     +7.2 / +27.6
Boundary skew, largest (ps)       118.1               58.4             47.1
Port registers off mean, SS       +21.8               -31.1 / +23.8    -36.5 / +15.2
Setup WNS / TNS (ps)              -65.9 / -15,099     -30.1 / -49.8    -12.0 / -12.0
Hold WNS SS / FF (ps)             .. / -34.9          -21.3 / -36.8    +17.2 / +1.2
Overflow                          0                                    0
Cells / cell area (um2)                                                51,202 / 7,869.3
================================  ==================  ===============  ===============

At the global route only one endpoint misses setup, ``u_port3/port_rst_n``
(-8.4 ps after the stage's repair), the reset leaf that the ECO launches
early. The tree stage placed 7,449 hold buffers, most on the switch inputs
into the south flops, whose hold counts from the mean arrival through a
reference pin and so loses 5% of the insertion on each side. The
partition pins are reached at 362.5 to 363.7 ps at SS, and the view's
236.8 ps of insertion puts the partitions' registers 12.6 ps after the
top's at SS and 28.0 ps after them at FF, because the central chain is
sized at SS alone. The ring chain took 28 buffers and left gaps of
-38.0 ps at SS and +24.3 ps at FF to the bridge's ``link_clk`` registers,
against -81.9 and +79.5 ps with RVT BUFx4 in the trial.

The global route used 14.4% of the resources, with no overflow and
1,743,716 um of wire. Placement ended at 67% utilization of the rows.

3 ECO on the global route
=========================

The ECO stage (link_cluster_eco_4) ran on this global route. Its shift
session started from -166.8 ps at SS and -93.3 ps at FF (9,668 endpoints,
worst the ``ring_rst_n`` and ``link_rst_n`` synchronizers' first stages,
each fed straight from its pin). The resizer's hold repair brought the
total from -1,552 to -82.8 ps within its first 70 iterations, then stayed
at -63.0 ps on ``u_link_reset_sync.u_sync.stage1`` for about 7,000 more
buffers until its buffer limit::

    70 |  0 |   93 | 0 | +0.0% | -62.992 |  -82.779 | u_link_reset_sync.u_sync.stage1$_DFF_P_/D
  7120 |  0 | 6894 | 0 | +0.2% | -62.992 |  -82.779 | u_link_reset_sync.u_sync.stage1$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.
  [INFO FLW-1143] Shift hold round 4: 1 endpoints under 10 ps, worst -0.9 ps, one delay cell each

Four delay cells at the pin then closed it. The repair works to a margin
of 25 ps, so some of those buffers may serve endpoints between 0 and
25 ps, which the table's total does not show; how many was not read.
Legalizing with the old cells locked failed (DPL-0017), and the fallback
moved 21,107 cells. The functional session then needed 4 hold buffers.
The following table gives the ECO's own figures on global-route
parasitics.

================================  ==============  ==============
Figure                            grt_12          After the ECO
================================  ==============  ==============
Setup WNS, func SS (ps)           -12.0           +15.8
Hold WNS, func SS / FF (ps)       +17.2 / +1.2    +23.9 / +13.1
Hold WNS, shift SS / FF (ps)      -166.8 / -93.3  +27.0 / +10.2
Cells / cell area (um2)           51,202 / 7,869  58,373 / 8,392
Mean insertion SS / FF (ps)       608.0 / 423.7   609.0 / 424.7
Boundary skew, largest (ps)       47.1            47.1
================================  ==============  ==============

4 Buffers at inputs with several loads
======================================

A second build (link_cluster_grt_13 and link_cluster_eco_5, flow commit
62e2232) gave each of the 60 inputs that meet more than one cell after
global placement (resets, ``test_mode``, ``scan_en``, ring and switch
valid and frame bits) a BUFx4 at the core edge below its pin. The
global-route database of link_cluster_grt_12 had shown 13 such ports. The
shift repair stalled again on ``u_link_reset_sync.u_sync.stage1``, now
behind its port buffer, at -22.0 ps for about 7,100 buffers until its
limit, and two rounds of delay cells closed it. A pin fed straight from a
port is therefore not the cause of the stall, which was not found
(section 5 later showed that there was no stall). The
fallback legalization moved 19,450 cells.

=================================  ==============  ==============
Figure                             grt_13          eco_5
=================================  ==============  ==============
Setup WNS / TNS, func SS (ps)      -17.2 / -22.6   +10.3 / 0.0
Hold WNS, func SS / FF (ps)        +14.5 / -1.8    +30.2 / +12.9
Hold WNS, shift SS / FF (ps)                       +28.6 / +12.5
Mean insertion SS / FF (ps)        611.6 / 426.6   611.2 / 426.1
Boundary skew, largest (ps)        40.8            40.3
Port registers off mean, SS (ps)   -32.4 / +16.7   -31.6 / +17.3
Cells / cell area (um2)            50,924 / 7,783  58,063 / 8,303
Overflow                           0
=================================  ==============  ==============

The ECO's own closing line read +5.7 ps of setup at SS before its clock
report read +10.3 ps, both on global-route parasitics. A query of the ECO's
database found every one of the 8,520 signal ports meeting a single buffer
or delay cell. The switch inputs count there through their hold cells,
and how the sign-off's electrical check judges them is seen only on a
routed top.

5 Where the shift repair's buffers went
=======================================

The resizer's table names only the worst endpoint, so sections 3 and 4
read the 7,000 buffers after its 70th iteration as spent on
``u_link_reset_sync.u_sync.stage1``. ``make buffer-roots`` (a study query,
``scripts/buffer_roots.tcl``) later listed the buffers and delay cells of
eco_5's database that grt_13's lacks, by the driver at the head of each
one's chain::

    new buffers  7139
    drivers      7104
    drivers with the most new buffers:
           4  port link_rst_n
           4  u_reset_pipeline.stage_rst_n\[2\]$_DFF_P_/QN
           3  port scan_in[11]
           3  port ring_rst_n

The first stage of the synchronizer sits behind four of them (two hold
buffers and two delay cells of the rounds after the limit). The others
stand one or two to a driver over 7,104 drivers, mostly switch inputs and
south registers: the repair raised endpoints that met hold but lay under
its 25 ps margin, which the table's slack and total (both against zero)
do not show. There was no stall on one endpoint. Whether sign-off needs
that margin in shift mode is judged only on a routed top.

6 Open
======

The boundary skew of 40.3 ps is over the 30 ps target, and the switch
inputs' hold buffers remain (7,580 at the tree of grt_13). The shift
repair's 7,139 buffers serve a 25 ps margin whose need is not yet shown
on a routed top. Detailed route, extraction and sign-off
were not run on either build. The double-spacing rule and the M4 line
wires beside the strips' via stacks (1,086 of 2,072 meet one on their
track) are unchecked by the router.
