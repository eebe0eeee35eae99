.. ======================================================================
.. link_cluster_place_1.rst    First top placement, legalisation failure
.. ======================================================================

===============================================
Run link_cluster_place_1: Legalisation Failure
===============================================

1 Cause
=======

The first placement of ``link_cluster`` ran on views of the partition's
floorplan, with each bank of the south boundary and the stations fenced
across the full width of its lane. Global placement and the resizer
passed, and detailed placement stopped on one buffer::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire33066
    [ERROR DPL-0036] Detailed placement failed.

``wire33066`` is one of a chain that ``repair_design`` put on a ring net
between the strip south of ``u_port0`` and the spine. It stood at
(215.65, 34.51) um, over ``u_port0``. The nearest free rows were the
spine's west edge, which the fence of port 0's station A covered from
edge to edge, and the strip south of the partition, 29.5 um away. Both
lay beyond the legaliser's reach of 100 rows (27 um). Repair buffers join
no fence, so a fence that fills its lane leaves them no room beside the
partitions or between the lanes.

2 Fix
=====

Every fence now leaves a channel of 2.16 um (``FENCE_CHANNEL``) at each
side of its lane, and is made taller to keep its density of 0.45.

==========================  ======================  ======================
Figure                      Before                  After
==========================  ======================  ======================
Fence width (lane 21.8 um)  21.8 um                 17.4 um
Fence height                22.1 um                 27.5 um
Cells not legalised         1                       0
Placement                   stops at 3_5            completes
==========================  ======================  ======================

3 Not checked
=============

This run used the partition's floorplan views. The next run used the
views of the placed partition, and its timing is the one reported in
the next record.
