.. ======================================================================
.. link_cluster_signoff_2.rst    Remaining top checks on route_3
.. ======================================================================

======================================================================
Run link_cluster_signoff_2: Remaining Top Checks on link_cluster_route_3
======================================================================

1 Scope
=======

The top's first sign-off run (link_cluster_signoff_1) left out DRC, power
and drop, and its LVS was killed by the memory limit. These checks ran
here on the same layout, the detailed-routed top of link_cluster_route_3
with the partitions' GDS of link_port_route_2 merged, each with its own
output folder: ``--only drc``, ``--only power,ir`` and ``--only lvs``, the
last alone on the machine. The same section also gives the checks of the
first run that had not printed when its record was written. Flow commit
01a999c, sign-off 1.6d.

2 Results
=========

The following table gives every check of the top that has now run on
this layout.

=============  =======  ==========================================================
Check          Result   Figure
=============  =======  ==========================================================
drc            fail     13 rules broken (M4.AUX.3, M4.S.1, M4.S.2, M5.AUX.3, M5.S.2,
                        M6.AUX.3, M6.S.1, M6.S.2, M7.AUX.3, M7.S.2, V4.S.1-2-3,
                        V5.S.1-2-3 and one more), 306,545 markers in 19 rules that
                        stock blocks break too; 756 of 3,776 windows, 85 minutes
lvs            fail     91 shorts (one of them joins VDD and VSS); opens, ports and wells pass;
                        27 minutes, under the memory limit when run alone
power          pass     1,088.5 mW, each partition counted with 131.3 mW of its own run
ir             fail     59.3% on VDD and 52.2% on VSS, at the centre of each partition
                        (section 3)
clocks         fail     clock-pin slew 253.9 ps at TT against 60 on two pins
                        (``u_station_tx_a2.credit_lane_out[2]``); in shift, 110 of
                        4,352 port registers over 0.5 ns from the mean (the ring
                        bridge's ``ring_clk`` registers, 0.698 ns at SS)
sdc            pass     20 items
constrained    pass     19 items, 70,946 timed endpoints
exceptions     pass     18 exceptions, each with a reason, 290 endpoints
routing        open     2,111 router violations (pending)
levels         open     ``link_port`` was OPEN at the time
=============  =======  ==========================================================

Every DRC marker that sign-off judges lies where the detailed route ended
with violations: the spine's two south corners (x near 229 and 402 to
407 um, y under 15 um) and a spot in the north strip above ``u_port4``.
The LVS shorts are the router's 813 shorts seen from the layout. Both
follow from the unfinished detailed route and are not separate faults.

3 Static drop
=============

Sign-off's drop check reads 415 mV on VDD at (114.4, 361.0) um, the centre
of ``u_port2``, on M1, and the same at the centre of every partition. The
voltage file lists one node for each partition, at its centre on M1, and
the largest currents (39 mA) run along M8 towards those centres. The next
worst nodes are the rails of filler cells in the strip above ``u_port4``
(137 mV down), so each partition's 188 mA appears to reach its one node
through M1 rails outside the partition. The partition draws its current
over 470 V6 arrays (3,290 cuts) that join the top's M7 straps to its 47
M6 pins on each net, which the database holds. The item stays open with a
reason starting 'tool:'.

The project's own check (``make check-top-drop``, ``scripts/top_drop.py``)
stands in. It solves the M7, M8 and M9 straps of each net with the vias
between them, fed at the M9 pins, and draws each partition's current
evenly over its V6 arrays and the top cells' 38 mW over the rest. On this
layout it fails:

=======  ========  ========  ==================================
Net      Worst     at        Grid
=======  ========  ========  ==================================
VDD      16.56%    top cells M8 every 50 um, M9 every 50 um
VSS      8.39%     u_port7   same
=======  ========  ========  ==================================

That is a real fault of the grid, not of the check. Each M7 strap carries
its partition's current up to 25 um to the nearest M8 strap at 0.4 ohm a
square, and M8 as far again to M9, and the right-hand partitions' outer
M7 strap is 35 um from the last VDD strap on M9. The grid of ``pdn.tcl``
now has M8 every 12 um at 1.8 um and M9 every 45 um. On the floorplan of
that grid (run link_cluster_cts_5) the same check reads
1.26% on VDD and 1.01% on VSS.

4 What follows
==============

DRC, LVS and the router violations wait for a top whose detailed route
finishes. The drop item of sign-off stays pending as a fault of the check,
and the own check is part of ``make signoff``. Clock-pin slew at TT and
the ring bridge's shift skew are addressed in the next top run
(link_cluster_cts_4).
