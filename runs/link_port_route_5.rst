.. ======================================================================
.. link_port_route_5.rst    Partition rebuilt to the rebalanced budgets
.. ======================================================================

======================================================================
Run link_port_route_5: Partition Rebuild and Sign-off
======================================================================

1 Changes
=========

The partition was rebuilt from the RTL (frozen at a1d04bb) with four
changes, flow commits 9a0e18a and 17fddcf:

- the port budgets as rebalanced from flat timing (specification, section
  11.5) in the implementation constraints, the functional and shift
  sign-off constraints and the sign-off configuration; the flow's private
  margins on the line inputs are gone;
- VIA56 cuts between the M6 supply straps and the M5 straps only where the
  cut's M5 enclosure (54 nm tall) lies inside the M5 strap. The last VSS
  cut at the top of each strap overhung its end by 11 nm, which the top's
  DRC read as M5.AUX.3 in every copy (link_cluster_drc_5);
- SLVT clock buffers (``BUFx12_ASAP7_75t_SL``) in place of RVT;
- the ECO's detailed route, which now restarts in a new session after
  DRT-1231 (link_port_eco_retry). It did not stop this time, so no restart
  was needed.

2 Stages
========

All stages ran on 8 threads, from 19:11 to 20:53 with the top's trial
beside them: synthesis 1 minute, floorplan 1, placement 11 (global
placement 8), clock tree 3 (2,338 hold buffers), global route 16,
detailed route 34 (21.9 GB peak), ECO 22, final 4. The router's counts
after each iteration:

=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==  =
Iteration  0       1      2      3    4    5    6    7    8    9    10  11
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==  =
Route      13,806  1,983  1,266  314  267  256  212  179  140  123  34  0
ECO        4,083   233    115    3    0
=========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ==  =

The hold repair at the tree inserted 2,338 buffers, against 554 in
link_port_route_4, most of them on the line inputs that now hold against
-70 ps. Setup at the tree read -79.6 ps on estimates, and the repair at
the global route met it. The ECO cleared 584 nets under its new supply
shapes and routed 295 nets of 125 new or resized cells.

The following table gives the flow's own figures. The flow's extraction
is used from the ECO on.

======================  =========  =========  =========  ========  ===========
Stage                   Setup SS   Hold SS    Hold FF    Cells     Insertion SS
======================  =========  =========  =========  ========  ===========
Clock tree (estimate)   -79.6      +25.2      +6.4       54,368    250.5
ECO input (extracted)   -17.1      +23.4      +5.5
Final                   +2.8       +23.3      +7.4       54,531    230.2
======================  =========  =========  =========  ========  ===========

Mean insertion is 230.2 ps at SS and 146.6 ps at FF (333.7 ps at SS in
link_port_route_4), with 38.5 ps of skew at SS.

3 Sign-off
==========

``signoff run signoff/link_port.toml -j 6`` (link_port_signoff_6) ended::

    PASS  slack        36 of 36 items passed, 377 s
    PASS  ir           2 of 2 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 1611 s
            note: the deck ran on 65 of the die's 322 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1754 s
    SIGNOFF PASS link_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================  ==================  ==================
Figure                    link_port_signoff_5 link_port_signoff_6
========================  ==================  ==================
Setup, worst (ps)         +2.9                +2.8
Hold, worst (ps)          +7.3                +7.4
Static drop VDD (%)       0.585               0.751 (est.)
Static drop VSS (%)                           0.602 (est.)
Cell area (um2)           7,472.0             7,422.8
Wire length (um)                              528,950
Power, workload TT (mW)                       133.9 (est.)
Router markers (ECO)      320                 0
========================  ==================  ==================

The drop rose by about a sixth of a point, since the clock buffers that
sit at its worst point (``clkbuf_6_19_0_link_clk``) are now SLVT. The
drop and power rest on the memories' typical-only views and count as
estimates.

4 Open
======

The sign-off's DRC samples a fifth of the windows. A query of the final
database, not part of the flow, found no VIA56 whose M5 enclosure leaves
its strap (0 of 2,475 VDD and 2,449 VSS cuts). On a copy with one cut
added 16 nm below a VSS strap's end it reported that cut. Four further draws of the DRC
(``--only drc --seed`` 2 to 5, 65 windows each) passed as well. How many
windows the five draws share was not read. The mutant check passed its bars with seven
survivors of its own draw (26 of 30 caught overall, 17 of 20 in control);
they are answered in bench_mutants_3.
