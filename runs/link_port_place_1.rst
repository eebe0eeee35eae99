.. ======================================================================
.. link_port_place_1.rst    First placements of link_port
.. ======================================================================

==========================================
Runs link_port_place_1 and 2: Placement
==========================================

1 Result
========

The partition was placed with ``make place-link_port``: timing-driven and
routability-driven global placement, port buffering and design repair, and
detailed placement, with the flow constraints at the slow and fast corners
and the macros' typical view in both. The slack below comes from
``make report-link_port``, which reads the placed database again with the
functional constraints (scan inputs held low) and estimated wires.

The first placement missed setup by 241 ps. The floorplan's repair sees no
wires, and the placed wires brought back about 240 ps on the long paths. A
setup repair after detailed placement (``place_repair.tcl``) then closed
setup to within a picosecond, with SLVT on 1.6% of the cells.

The following table gives both runs.

============================  ===================  ===================
Figure                        place_1              place_2
============================  ===================  ===================
Setup WNS, SS (ps)            -241.0               -0.4
Setup TNS, SS (ps)            -55,162.6            -1.4
Hold WNS, FF, ideal (ps)      -5.8                 -5.8
Cells (no taps)               49,904               49,925
SLVT cells                    0.4%                 1.6%
Cell area (um2)               6,912.7              6,917.9
Utilization (cells, macros)   53.2%                53.3%
============================  ===================  ===================

The repair's own lines::

    [INFO RSZ-0094] Found 1087 endpoints with setup violations.
    [INFO RSZ-0051] Resized 662 instances: 98 up, 0 up match, 0 down, 564 VT
    [INFO RSZ-0045] Inserted 35 buffers, 3 to split loads.
    Took 170 seconds: repair_timing -repair_tns 100 -setup -verbose
    tns max -1.43
    wns max -0.42

A third run of the same settings, with the supply connection below added,
gave the same figures and passes the floorplan check.

2 Worst paths before repair
===========================

The slack is closed by sizing and Vt, not by structure, so the margin for
the clock tree and routing is thin. The worst path classes of the first
placement are deep logic in the RTL or ports used without a register. The
following table lists one path of each, with its cells (logic and buffers).

=============================================  ==============================================  =======  =====
Startpoint                                     Endpoint                                        Slack    Cells
=============================================  ==============================================  =======  =====
``u_rx_pool.count[5][1]``                      ``u_rx_pool.head[3][2]`` (56 endpoints)         -241.0   22
``line_tx_ready`` (input, 470 ps)              ``u_tx_flit_builder.line_tx_data[251]`` (180)   -176.5   9
``u_rx_pool.count[5][1]``                      ``u_rx_pool.free_map[30]`` (96)                 -134.4   18
``u_tx_replay.ack_number[1]``                  ``u_tx_replay.oldest_age[13]``                  -99.0    19
``u_rx_drain.ready_port``                      ``u_rx_drain.relay_count[34]``                  -64.0    21
``u_tx_flit_builder.merge_beat[122]``          ``u_tx_flit_builder.buffer[5][231]``            -63.8    15
``ring_up_in_valid`` (input, 390 ps)           ``u_ring_node.timeout_cycles[5]``               -48.7    12
=============================================  ==============================================  =======  =====

``line_tx_ready`` enables all 256 output flops of the flit builder through
eight levels after its 470 ps budget, and ``ring_up_in_valid`` reaches the
ring node's timeout register through twelve after 390 ps. Both want a
register behind the port. The pool's list heads and free map take about
20 levels from the lane counts. After the repair the worst path is the CRC
merge of the flit builder (``merge_beat[29]`` to ``buffer[2][247]``, -0.4 ps).

3 Supply connection
===================

The floorplan check failed on the repaired placement::

    place15906/VDD has no supply
    FAIL  supply connections           13764 supply pins open, VDD and VSS pins 1/1

Buffers added by placement and repair have no supply nets, because the stock
flow runs ``global_connect`` only in its final report. ``global_connect`` now
follows global placement and the placement repair, and the check passes on
both databases.

4 Not checked
=============

* Global routing was not run. The placer's final weighted congestion was
  1.17 with 11% of its tiles over capacity, which is a risk for routing.
* Hold is at ideal clocks and is left to the clock tree stage.
* Scan inputs are open (7,364 pins, ``RSZ-0095``) until the chains are
  stitched.
* The macro grid misses a few M4 to M5 vias where an M5 strap only clips a
  replay macro's edge (``PDN-0110`` at x = 78.19 um, 109 places). Static IR
  drop was not analyzed.
* Memory timing rests on the typical-only macro view with a 10% derate, so
  every slack through a macro is an estimate.

The placed layout is in ``link_port_place.png``: the replay pairs at the
line (west) edge with the receive path below them, the register files in
four columns at the spine (east) edge, and the M5 and M6 straps.
