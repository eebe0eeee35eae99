.. ======================================================================
.. link_cluster_grt_16.rst    Top rebuilt to its ECO on the new grid
.. ======================================================================

======================================================================
Run link_cluster_grt_16: Top to its ECO on the Mended Supply Grid
======================================================================

1 Scope
=======

The flow of 532863e changes two inputs of the top's grid, both aimed at
the open IR row (link_cluster_route_8, section 5):

- link_port's abstract gives each M6 supply strap as pieces cut at the
  midpoints between its V5 cuts, each reaching 1.2 um past its
  neighbours. The port-views stage wrote 2,487 VDD and 2,449 VSS pieces
  from link_port_route_6, the same as the study's LEF.
- The top's ``post_pdn.tcl`` keeps the M6 pieces and V5 cuts in the line
  strips, apart from those on a partition M6 line pin's height, so that
  each strip's M5 strap reaches the edge M7 strap.

The pieces change the partition's LEF, which every top stage reads, so
``make rebuild-link_port`` (port-views only) and
``make rebuild-link_cluster-eco`` ran the top from synthesis to its ECO
on the global route, on 8 threads, and the top-route stage followed (section 4).

2 Grid
======

The floorplan stage's log reads::

    [INFO FLW-1205] 84 M6 strap pieces on line pin heights and 126 V5 vias removed from the line strips, 110 pieces kept

The grid of the new floorplan database was dumped and compared with the
grid of link_cluster_route_7's floorplan, by supply net and partition.
The V6, V7 and V8 cuts over every partition are the same (for example
3,290 V6 cuts of VDD over each of ``u_port0`` to ``u_port3``), no cuts of
one net overlap, and each net has 188 V5 cuts more (VDD 4,474 against
4,286, VSS 4,640 against 4,452), all in the line strips.

3 Placement, tree and global route
==================================

The following table gives the stages' own figures at SS unless marked,
against the same stages of link_cluster_route_7.

================================  ===============  ===============
Figure                            grt_15           grt_16
================================  ===============  ===============
Setup WNS / TNS, before repair    -36.4 / -81.5    -36.4 / -102.2
Setup WNS / TNS, clock report     -38.2 / -58.0    -42.9 / -66.2
Hold WNS, func FF (ps)            -12.2            -15.4
Overflow                          0                0
Global route wire (um)                             1,726,931
================================  ===============  ===============

The ECO on the global route (link_cluster_eco_8) behaved as
link_cluster_eco_7 did. The shift session's hold repair stopped at its
buffer limit (RSZ-0060), three rounds of one delay cell closed the last
endpoints, and the fallback legalization moved 20,637 cells. The
functional session placed two hold cells. The following table gives its
own figures.

================================  ===============  ===============
Figure                            eco_7            eco_8
================================  ===============  ===============
Setup WNS, func SS (ps)           -2.6             -2.3
Hold WNS, func SS / FF (ps)       +39.3 / +11.5    +43.2 / +11.4
Hold WNS, shift SS / FF (ps)      +24.2 / +14.5    +23.8 / +14.6
Clock report setup WNS / TNS                       -0.7 / -1.9
Cells / cell area (um2)                            57,700 / 8,264.5
================================  ===============  ===============

The mended grid thus leaves timing where route_7's flow had it at the
same stage.

4 Detailed route
================

The top-route stage then ran with the signal layers set to M2 to M7 ahead
of the detailed route (b23010a). It ended clean after eight iterations,
in 1 h 12 min at a peak of 37.2 GB:

=========  ======  =====  =====  ===  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6    7
=========  ======  =====  =====  ===  ===  ===  ===  ===
route_9    19,793  3,439  2,461  343  147  99   12   0
route_7    19,659  3,290  2,435  253  153  59   0
=========  ======  =====  =====  ===  ===  ===  ===  ===

Wire length 1,662,024 um (M3 661,821, M5 506,814, M4 177,679, M7
159,669, M2 111,821, M6 44,217, M8 0), and the antenna check found no
violation. The route stage's own log of route_7 gives 117 um on M8, where
that run's record gave 177 um. The routed ECO started after it and was
stopped by hand in its first sessions, so that the session could end
between runs; it left no stamp.

5 Next
======

The routed ECO, slew stage and final stage follow from this routed
database with ``make rebuild-link_cluster``, and then a full sign-off. Its
IR check is the test of both grid changes.
