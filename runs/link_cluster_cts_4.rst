.. ======================================================================
.. link_cluster_cts_4.rst    Top clock trials: bank balance, ring chain,
..                           grid, hold cells in fences
.. ======================================================================

======================================================================
Runs link_cluster_cts_4 to _6: Top Clock and Grid Trials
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
