.. ======================================================================
.. link_port_cts_1.rst    Scan chains and clock tree of link_port
.. ======================================================================

================================================
Run link_port_cts_1: Scan Chains and Clock Tree
================================================

1 Scan chains
=============

The chains are stitched with ``make cts-link_port`` on the detailed
placement (``3_place.odb``), ahead of the tree, by ``scan_stitch.tcl``.
The global placement is not touched, so ``make gp-link_port`` and
``make check-floorplan`` give the same result as before.

The database is older than the RTL. The flow's build holds the netlist
of link_port_place_2 (49,925 placed cells, and no ring node up-path
register ``u_ring_node.up_frame``), synthesized before the path fixes of
commit 8307150 that link_port_place_3 measured. Every figure below is of
that netlist, and the worst paths it shows (``u_rx_drain.relay_count``,
``line_tx_ready`` into the flit builder) are ones that the fixes rework.

The 7,364 scan flops are sorted by x into four columns of equal count,
west to east, and chain i takes column i. Each column is walked from
south to north in bands of 2.16 um, alternating direction, with the first
band running towards the ``scan_in`` pins. Each chain starts at
``scan_in[i]`` through a ``BUFx2`` port buffer and ends at ``scan_out[i]``
through another, which replaces the tie cell that drove the port in the
RTL. The partition has no synchronizer, so no chain end had to be moved.
The tool's own lines::

    [INFO FLW-0955] Scan chain 0: 1841 flops, 4610 um between flops, scan_out inverted
    [INFO FLW-0955] Scan chain 1: 1841 flops, 2920 um between flops, scan_out inverted
    [INFO FLW-0955] Scan chain 2: 1841 flops, 3169 um between flops, scan_out inverted
    [INFO FLW-0955] Scan chain 3: 1841 flops, 4021 um between flops, scan_out inverted
    [INFO FLW-0956] Scan stitch: 7364 flops in 4 chains, 0 chain ends moved off synchronizers

Note that ``SDFHx1`` has only ``QN``, so every link of a chain inverts.
Counting flops from 0 at ``scan_in``, flop k of a chain holds the bit
shifted in, inverted when k is odd, and a captured value in flop k reaches
``scan_out`` inverted when 1841 - k is odd. All four chains have 1,841
flops, so a bit shifted straight through reaches ``scan_out`` inverted.
Test patterns must load and unload with this parity. The order and parity
of every flop are written to ``reports/.../scan_chains.txt`` by the flow.

2 Clock tree
============

The tree is built from ``link_clk`` at the middle of the spine edge with
``BUFx12`` only and clock wires modelled on M5
(``set_wire_rc -clock -layer M5``). The 20 clock pins of the 12 memories
are taken off the clock net before the tree is built and hung on the
nearest leaf of the register tree after it. ``SKIP_CTS_REPAIR_TIMING`` is
set, and ``cts_repair.tcl`` then re-reads the flow constraints with the
tree built, so that the port delays count from the registers' mean
arrival, and repairs setup at SS and hold at SS and FF with a hold margin
of 10 ps, followed by detailed placement.

The tree builder's own lines::

    [INFO CTS-0018]     Created 749 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 6.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 6.
    [INFO CTS-0017]     Max level of the clock tree: 6.

The repair's own lines::

    [INFO RSZ-0094] Found 1807 endpoints with setup violations.
    [INFO RSZ-0051] Resized 692 instances: 123 up, 0 up match, 0 down, 569 VT
    [INFO RSZ-0046] Found 1396 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3213 hold buffers.
    Took 545 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

The worst hold misses, as the repair's progress lines show them, were
at input port registers (the input delays have a minimum of 0 from the
mean arrival, so registers clocked later than the mean miss hold) and at
the write data inputs of the replay and staging memories, with a few on
the scan links. The worst hold miss before repair was -52.7 ps.

3 Results
=========

The figures below come from ``make clock-report-link_port``, which reads
the database again with the functional constraints (scan inputs held low)
and placed wire estimates. The first column is the tree before repair
(the flow's snapshot ``4_1_pre_repair_hold_setup.odb``), with the memory
clocks still off the tree.

==================================  ================  ================
Figure                              Before repair     After repair
==================================  ================  ================
Setup WNS, SS (ps)                  -63.3             -1.7
Setup TNS, SS (ps)                  -41,272.3         -2.2
Hold WNS, SS (ps)                   -51.9             +18.9
Hold WNS, FF (ps)                   -33.0             +5.1
Cells (no taps)                     51,296            54,535
Cell area (um2)                     7,139.1           7,380.9
Clock tree cells                    1,367             1,367
==================================  ================  ================

The following table gives the clock figures after repair against the
plan's targets. Port registers are the registers behind each input and
at the start of the worst paths into each output (2,603 of them).

====================================  =========  =========  ======================
Figure                                SS         FF         Target
====================================  =========  =========  ======================
Mean insertion delay (ps)             360.7      198.8      about 300 at the top
Arrival at registers, min/max (ps)    341 / 421  188 / 246
Skew across registers (ps)            79.3       57.6       30 across a boundary
Port registers, largest offset (ps)   59.5       46.5       47 (5% of 941 ps)
Port registers beyond 47 ps           5          0          none
====================================  =========  =========  ======================

4 Findings
==========

* The partition's insertion delay (361 ps at SS) is larger than the 300 ps
  that the cluster plan gives the top's own registers. Since the top must
  reach each partition's clock pin earlier by that delay, the top's tree
  needs at least about 360 ps plus its trunk to the partition pin. Either
  the top's insertion target grows, or the partition tree is made
  shallower (larger sink clusters, fewer levels).
* Skew across the partition's registers is 79 ps at SS, and five port
  registers lie up to 59.5 ps from the mean, beyond the 47 ps allowed.
  sign-off's clock check will fail on them at SS. All five are line
  output registers (``u_tx_flit_builder.line_tx_data[230]``, ``[244]``,
  ``[247]``, ``[248]``, ``[251]``, at 408 to 420 ps) on leaves 107 to 109
  at the line edge, the far end of the tree from the spine-edge clock
  pin. Before repair, with the memories still off the tree, 25 line
  output registers on leaves 100 to 108 were already up to 412 ps. Two of
  the late leaves then took a replay memory's clock pin, which is 25 fF,
  several times a leaf's own registers, and became about 8 ps later
  still. The branch to the line output registers needs balancing, and
  each memory clock pin a leaf buffer of its own.
* Setup after the tree is within 2.2 ps of closure, and the remaining
  misses are paths from ``port_rst_n`` into the drain's counters.
* The 3,213 hold buffers added 1.5% of area. Hold at FF ends at +5.1 ps
  because legalization after the repair took back about 5 ps of the
  10 ps margin.

5 Not checked
=============

* The chains were not shifted in simulation, and no pattern was run
  through the stitched netlist. They were traced in the global-route
  database instead: each runs from ``scan_in[i]`` to ``scan_out[i]``
  through exactly 1,841 flops, with 36 to 167 hold and port buffers
  on the way. The stitch script refuses a database that is already
  stitched (``FLW-0951``), which was seen on that database.
* Shift-mode timing was not reported separately. The flow constraints
  leave ``scan_en`` free, so shift paths were repaired for hold on the
  functional tree.
