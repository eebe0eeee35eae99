.. ======================================================================
.. link_port_synth_1.rst    First synthesis of link_port at eight lanes
.. ======================================================================

======================================
Run link_port_synth_1: First Synthesis
======================================

1 Result
========

The partition was synthesized from the full RTL at ``LANES`` = 8 with ``make
synth-link_port``, at the SS corner, RVT cells only, flops mapped without
DFFHQx4, no adder map, and ABC run once on the cell library (``-noabc``
skips Yosys's generic pass). It came out at almost twice the cell estimate
of the plan, so the planned core size is corrected from this run rather than
kept.

The netlist holds the following cells (Yosys ``stat``, SS Liberty).

=========================  ========  =============
Cells                      Count     Area (um2)
=========================  ========  =============
All cells                  46,471    13,727.0
Macros                     12        7,865.1
Flops (DFFHQNx1)           7,364     2,147.3
Buffers and inverters      7,889
Other logic cells          31,206
Standard cells             46,459    5,861.9
=========================  ========  =============

The estimate was about 25,000 cells. The flops alone are 7,364, and the
CRC, the 256-bit multiplexers of the flit builder and the pool's lane lists
give most of the logic (4,521 XNOR2 and 808 XOR2 cells).

2 Core size
===========

The core is sized by the flow from this netlist at 52% utilization, every
flop counted at the area of its SDFH scan twin, because the swap follows the
floorplan. The aspect ratio of the plan (115 / 200) is kept.

===============================  ==================  ==================
Figure                           Plan                This run
===============================  ==================  ==================
Standard-cell area (um2)         about 4,100 (1)     6,558.5 (scan)
Macro area (um2)                 7,865               7,865.1
Core (um)                        about 200 x 115     219.672 x 126.360
Starting utilization             52%                 52.0%
===============================  ==================  ==================

(1) Derived from the plan's 200 x 115 um at 52%, less the macros.

The tool's own lines::

    Core size: cells 6558.5 um2, macros 7865.1 um2, target 52%
    Core size: 219.672 x 126.360 um, utilization 52.0%
    [INFO FLW-0920] Scan swap: 7364 flops now SDFH

3 Open
======

The RTL changed twice during the first hour. The netlist above is the one
that the first placement used; an earlier synthesis of the same day had
46,878 cells. The die of the cluster grows with the partition (four
partitions of 223.99 x 130.68 um with margins per column), which the top's
floorplan must take up.
