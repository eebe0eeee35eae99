.. ======================================================================
.. link_cluster_place_2.rst    Placed top at SS, reset, ports and repair
.. ======================================================================

=============================================
Runs link_cluster_place_2 and 3: Placement
=============================================

1 Result
========

Both runs placed ``link_cluster`` with ``make place-link_cluster`` on the
views of the placed partition, with the functional constraints at the
slow and fast corners. The slack below is from ``make timing-link_cluster``,
which reads the placed database again with the slow corner alone,
placement parasitics and ideal clocks. Figures that rest on the
partition's views are estimates, because the partition is placed but has
no clock tree or wires, and its memories have only a typical view.

The views come from ``make abstract-link_port``, one session a corner,
from a copy of the partition's functional SDC in which the driving cell
leaves the clock out. The step stops when it cannot make that copy, as it
did once on an SDC without the driving cell (``FLW-1001``).

The second run missed setup by 171.6 ps. The third run, with the fixes
below, missed only where the partition overran its own budget, the top's
share of the worst such path being 4.3 ps. It met setup once the views
were written again from the partition's repaired placement.

============================  ============  ============  ===============
Figure (SS)                   place_2       place_3       place_3, new
                                                          views (1)
============================  ============  ============  ===============
Setup WNS (ps)                -171.6        -62.4         +1.1
Setup TNS (ps)                -1,732.4      -539.5        0.0
Hold WNS, ideal clocks (ps)   not read      -6.5          -6.5
Max slew violations           13,097        29            29
Port buffers                  8,500         0             0
Standard cells (2)            not read      38,838        38,838
SLVT cells                    not read      144 (0.4%)    144 (0.4%)
Design area (um2)             241,395       241,554       241,554
============================  ============  ============  ===============

(1) The same placed database, timed with views written from the
partition's second placement, whose own setup repair had run. The
partition's pins and outline did not change.

(2) Without the 12,521 tap and end cells and the eight partitions. Of the
38,838, 13,020 are flops, 12,954 the inverters on their QN outputs,
12,164 buffers and 48 clock gates.

2 Cause
=======

Three faults set the second run's figures.

* One register of the reset pipeline drives the reset of all eight
  partitions, and the placer had left it at (344.3, 201.2) um, 409 um
  from the reset pin of ``u_port3``. The resizer buffered the net for
  slew alone, and the path arrived 171.6 ps late.
* The stock port buffering put a BUFx2 on every port. On a line input it
  added 68 ps between the die edge and the partition pin, 2.16 um away.
  The rest of that path's miss was the partition's own: its setup at
  ``line_tx_ready`` was 590 ps against its budget of 441 ps.
* The functional SDC holds ``scan_en`` at 0, and the resizer leaves a
  constant net alone. ``scan_en`` reached all 13,028 of its pins
  unbuffered, with a computed slew of 131.75 ns on each SE pin.

The tool's own lines::

    u_port3/port_rst_n (link_port)        412.95  584.52 -171.57 (VIOLATED)
    u_port0/line_tx_ready (link_port)     320.96  482.00 -161.05 (VIOLATED)
    u_station_rx_b3.beat_data_out[112]$_DFF_P_/SE  320.00 131750.28 -131430.28 (VIOLATED)

3 Fix
=====

* The reset pipeline is fenced in the middle column of the spine, above
  the pins of the ring, clocks and test, halfway between the reset pins
  of rows 0 and 3. Its farthest loads are then about 300 um away in
  every direction.
* Ports are not buffered (``DONT_BUFFER_PORTS``). Line pins face their
  partition pins and switch pins their south-boundary flops.
* The case analysis on ``scan_en`` and ``test_mode`` is lifted for the
  resizer's step alone, so that both nets are buffered like any other.
* Setup is repaired at SS after detailed placement, and the cells are
  legalised again. The stock reach of the legaliser left a repair buffer
  over ``u_port0`` unplaced once more (``wire25908``, on a ring net), so
  the reach now spans the die.

4 Stages
========

The following table gives the worst setup slack of each stage of the
third run, in ps, with both sets of partition views.

=============================  ==============  ==============
Stage                          place_3         new views
=============================  ==============  ==============
Switch inputs to south         122.3           122.3
South to station A             368.2           368.2
Station A to station B         320.4           320.4
Station B to partitions        413.7           413.7
Partitions to station B        262.3           262.3
Station B to station A         392.4           392.4
Station A to south             378.0           378.0
South to switch outputs        220.9           220.9
Line inputs to partitions      -62.4           106.1
Partitions to line outputs     131.6           131.6
Partitions to partitions       132.5           160.9
Reset pipeline                 9.6             25.3
Ring into partitions           -27.8           1.1
Ring bridge                    1.7             1.7
=============================  ==============  ==============

The bus stages keep more than 120 ps, so the fences at one and two thirds
of each route serve. Of the third run's two misses, the line input left
3.3 ps between the port's external delay and the partition pin, and the
rest (the partition's setup of 590 ps against 441) was the partition's.
At ``u_port0/ring_up_in_valid`` the partition's setup was 544.5 ps
against its budget of 521 ps, and the top's own share of the miss was
4.3 ps.

Worst paths with the new views::

    u_port0/ring_up_in_frame[25] (link_port)  695.07  693.94    1.14 (MET)
    u_ring_bridge.answer_data[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  870.07  868.39    1.68 (MET)
    u_port0/ring_up_in_frame[8] (link_port)  709.97  707.98    1.99 (MET)

5 Open
======

* The top has 38,838 standard cells before the clock tree, against the
  limit of 38,000. The bus repeaters (8,188 from global placement and
  3,431 from the resizer) are most of the excess, and the clock tree and
  hold buffers will add more.
* 29 max-slew violations remain on the top's cells, the worst 732 ps at
  an input of the bridge, the others mostly on the ring nets into
  ``u_port0`` and ``u_port7`` and on the reset net of port 4. The
  partitions' pins carry no slew limit in their views, so a slew of
  1,381.8 ps at ``u_port0/ring_up_in_frame[25]`` is not counted.
* The top was not placed again on the new views, and the ring paths
  into ``u_port0`` keep only 1.1 ps.
* Not run: the clock tree, hold repair, routing, drop analysis of the
  grid, the early sign-off check, and the stitching of the top's chains
  8 to 11 (13,020 SI pins are open).
