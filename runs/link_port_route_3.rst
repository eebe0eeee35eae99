.. ======================================================================
.. link_port_route_3.rst    Partition rebuilt with a line-input hold margin
.. ======================================================================

======================================================================
Run link_port_route_3: Partition Rebuilt with a Line-Input Hold Margin
======================================================================

1 Scope
=======

The build folder of the earlier sessions was gone, so ``make
rebuild-link_port`` (8 threads, commit a6d2804) rebuilt the partition from
the RTL. The one change against link_port_signoff_3 is in the partition's
implementation constraints: line inputs repair hold against a minimum
delay of -45 ps, for the top's -10.2 ps hold miss at FF on 161 line inputs
(link_cluster_signoff_4). Its sign-off run is link_port_signoff_4.

2 Stages
========

From 09:30 to 13:17: synthesis 13 minutes, floorplan 2, placement 25,
clock tree 10 (2,509 hold buffers), global route 43, detailed route 73
(0 violations), ECO stage 50 (supply straps, 196 cells new or resized,
9 Vt swaps), final 7, views 4 (one session a corner). The flow's final
report: setup -0.4 ps at SS, hold +26.7 ps SS and +6.0 ps FF, 55,312
cells, 7,500.0 um2, port registers within 45.4 ps (SS) and 37.8 ps (FF)
of the mean against 47 ps.

3 Sign-off (link_port_signoff_4)
================================

``signoff run signoff/link_port.toml -j 6``: SIGNOFF FAIL, 24 checks
passed (drc, ir, power, clocks, sdc, gatesim, bench, mutants, rtl and the
rest); failed:

- routing, lvs, parasitics: ``ring_down_in_frame[4]`` is open. Its wire
  (M2 to M6, from the port pin to ``hold19202/A``) stands in the routed
  database and is gone from the ECO stage's database; the ECO route ended
  with 0 violations and did not restore it. The cause (most likely the
  stage's clearing of wires under new supply shapes) was not found in
  this session;
- slack: setup -0.7 ps at SS in func, ``line_tx_ready`` into
  ``u_tx_flit_builder.line_tx_data[118]``, 1 of 16,127 endpoints.

Each miss has a row in ``signoff/pending``. The top's rebuild runs on this
partition's views; link_port_signoff_3 (commit 83056ec) stays the last
partition layout that passed.
