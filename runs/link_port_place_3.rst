.. ======================================================================
.. link_port_place_3.rst    Placement after the RTL path fixes
.. ======================================================================

=============================================
Run link_port_place_3: Placement after fixes
=============================================

1 Result
========

The partition was synthesized and placed again from a clean checkout of
commit 8307150, in which the pool's drain lookup, the drain's credit counts,
the replay window's acknowledge move, the line output select and the ring
node's input register were reworked to shorten the paths that missed by up
to 241 ps in link_port_place_1. Settings and scripts are those of
link_port_place_2.

Before the setup repair after detailed placement, 242 endpoints missed
(1,087 in link_port_place_2), and the worst miss was 77 ps instead of
241 ps. The repair then needed only Vt swaps on 74 cells::

    [INFO RSZ-0094] Found 242 endpoints with setup violations.
    [INFO RSZ-0051] Resized 74 instances: 0 up, 0 up match, 0 down, 74 VT

The following table compares the two runs.

============================  ===================  ===================
Figure                        place_2              place_3
============================  ===================  ===================
Synthesized cells             46,471               46,773
Worst miss before repair      -241.0 ps            -76.8 ps
Setup WNS, SS (ps)            -0.4                 +0.1
Setup TNS, SS (ps)            -1.4                 0.0
Hold WNS, FF, ideal (ps)      -5.8                 -6.3
Cells placed (no taps)        49,925               48,589
SLVT cells                    1.6%                 0.2%
Core (um)                     219.7 x 126.4        220.1 x 126.6
Utilization (cells, macros)   53.3%                52.8%
============================  ===================  ===================

The worst placed path after repair is the CRC merge into the flit
builder's output buffer (``merge_beat`` to ``buffer``, +0.1 ps), followed
by the reset into the pool's link walk (+1.5 ps).

2 Not checked
=============

The placer still ends with 11.9% of its tiles over the routing target
(GPL-0042), so congestion must be judged at global route in the next
milestone. Hold is reported with ideal clocks, and scan chains are not
stitched.
