.. ======================================================================
.. link_port_route_4.rst    Partition rebuilt with the ECO's open-net
..                          check and a line_tx_ready setup margin
.. ======================================================================

======================================================================
Run link_port_route_4: Partition Rebuilt, ECO Open-Net Check
======================================================================

1 Scope
=======

The machine was replaced and the build folder was empty, so ``make
rebuild-link_port`` (8 threads) rebuilt the partition from the RTL.
Against link_port_route_3 (whose sign-off, link_port_signoff_4, failed on
the open net ``ring_down_in_frame[4]`` and -0.7 ps of setup from
``line_tx_ready``):

- the implementation constraints time ``line_tx_ready`` against a maximum
  delay of 480 ps, 10 ps over its budget (commit d1a7984); sign-off keeps
  470 ps;
- the ECO stage fails on any signal net left without a wire, after one
  more round of global and detailed route for such nets, and writes the
  database for inspection (``net_wires.tcl``); ``make check-wires`` makes
  the same check on a final layout;
- the ECO's detailed route, when it stops with DRT-1231 (a pin without an
  access point), destroys the wires on that pin's cell and routes again
  (commit 4401f1c).

2 Stages
========

Synthesis 2 minutes, floorplan 2, placement 27 (global placement 20),
clock tree 11 (554 hold buffers), global route 33, detailed route 51
(0 violations, 22.1 GB peak), all on 8 threads beside the top's trial
(link_cluster_grt_9) on 8 more.

======================  =========  =========  =========  ========
Stage                   Setup SS   Hold SS    Hold FF    Cells
======================  =========  =========  =========  ========
Clock tree (estimate)   -10.1      +19.8      +7.9       54,618
Global route (repair)   -1.0
ECO input (extracted)   -15.6      +22.6      +0.7
======================  =========  =========  =========  ========

At the tree the worst paths were line inputs into the receive checker's
port registers, e.g. ``line_rx_data[99]`` through ten hold buffers
(about 380 ps at SS) that the line-input hold margin of -45 ps asked for
at FF: the buffers are two and a half times slower at SS than at FF.

3 ECO stage
===========

The first try stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state): the stage took a pin off each net cleared under the
new supply shapes and put it back, to mark it for the incremental global
route, and that left the extracted parasitics inconsistent. That marking
was removed (commit b4a3002); cleared nets keep their guides and the
detailed route routes them from those, as a trial on a small routed
design showed.

The second try stopped in the detailed route's second iteration with
DRT-1231 on ``u_rx_pool.next_slot[72][2]/SE``, a pin of a net that the
ECO did not touch, the trap that the sign-off help describes. The stage
now clears the wires on such a pin's cell and routes again. The third try
(supply straps: 629 nets cleared under new shapes; 166 cells new or
resized, 381 nets to route again) met DRT-1231 on the same pin, cleared
5 wires on that cell and routed again in the same session. That second
route passed the point of the error, but stopped after its 64 iterations
with **320 violations** (109 shorts, 83 end-of-line keep-outs, 73 metal
spacing, 27 cut spacing, 11 end-of-line spacing, 2 cut shorts, 15
rechecks), 190 of them against VDD or VSS, in two clusters: the channel
between the two large receive-pool memories (x 40 to 60 um) and the
channels between the small memories on the east side (x 160 to 200 um),
where the stage adds its channel straps and rail-to-strap via stacks. The
first route of the same try had come down to 320 by its second
iteration as well before it stopped, and link_port_route_3's ECO route
ended with 0. Whether a second detailed route in the session after an
aborted one keeps a wrong state, or the new shapes leave these pins no
clean access, was not found in this session. The next try writes the
database after clearing the wires and routes in a fresh session.

Every signal net had a wire after the route (FLW-0991). The Vt swap then
changed 8 drivers, 1 slew miss left.

4 Final layout
==============

Flow's final report (extracted, 8 threads): setup +2.9 ps at SS, hold
+22.3 ps SS and +7.3 ps FF, 55,019 cells, 7,472.0 um2. Clock: insertion
333.7 ps mean at SS (300.6 to 355.7), 181.2 ps at FF; skew 55.1 ps SS,
36.6 ps FF; port registers within 32.3 ps (SS) and 18.8 ps (FF) of the
mean against 47 ps. Views written one corner a session from 6_final.
The picture ``link_port_route_4.png`` is of this final layout.

5 Open-net check
================

``make check-wires WIRES_ODB=build/link_port/routed.odb`` passed on this
run's detailed route (55,975 signal nets with two or more pins, none
without a wire); with ``WIRES_DAMAGE=1`` it destroyed the wire of
``_00000_`` and failed, naming the net, its 23 guides and its 4 pins.

6 Sign-off (link_port_signoff_5)
================================

``signoff run signoff/link_port.toml -j 12`` on the final layout, with
the partition's rows removed from ``signoff/pending`` ahead of it:
**SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt, levels,
goals and faults not applicable). Setup +2.9 ps and hold +7.3 ps in
every mode and corner, static drop 0.585% (4.1 mV) against 1%, power
131.4 mW, LVS and routing pass; the open net of link_port_signoff_4 is
gone and ``line_tx_ready`` no longer binds.

Its DRC ran the deck on 65 of the die's 322 windows (the command's
sample) and found nothing there. The ECO's detailed route ended with
320 violations of the router's own rules (section 3); the run did not
show whether any of them breaks the deck in a window it did not check,
so they stay listed as a weakness of this layout until the ECO routes
clean. The equivalence check rests 320 of 24,767 compare points on
20,000 random cycles (``u_rx_checker.check_residue[*]``), as the
command reports.

7 Router violations, read again
===============================

The 320 violations of section 3 were read again after the run, on the
stored databases, with no new route. The second route of the session
starts its 0th iteration "with 320 violations" before it has routed
anything, reads 641 after its 1st (every class doubled: 174 M3 shorts
against 87, 102 M3 spacings against 51) and falls back to the first
round's exact breakdown, with iterations 5 to 64 taking no time. The
router thus carried the first round's markers into the second call and
counted them with its own. The stored wires do not match the markers:
of the 190 markers against VDD or VSS, the named net touches the marked
box in ``eco.odb`` in 4 cases only, all at clock-buffer pins and vias
beside the M1/M2 rails that ``routed.odb`` already had. The marker on
``_19317_`` at x 55.62 um, y 63.97 to 64.55 um, for example, lies where
that net's M3 wire has already stopped at y 63.67 um and moved to
x 55.98 um.

The router's own checker (``drt::check_drc``) on the stored routes, in
18 tiles of 40 x 45 um over both memory channels, found no marker with
VDD or VSS on ``eco.odb``, and none within 50 nm of the 320. It reports
906 markers on ``eco.odb`` and 917 on ``routed.odb``, whose route had
ended with 0, 844 of them identical, so that count is what the tiled
check gives on any stored route here and was not read further. A check
of the whole die in one session was stopped above 15.6 GB.

The first round's markers came from the ECO's supply stacks: 158 of them
touch ``pdn_repair.tcl``'s rail-to-strap stacks, 1,020 of whose 1,145
stand on the four channel straps of ``macro_straps.tcl``, one every
0.54 um, with M3 pads 3 to 27 nm off the M3 track grid. The router moved
off them in its later iterations. The fix that follows is to end the
session after clearing the wires of a DRT-1231 pin and route in a new
one, so that no marker is carried over; it was not made or run here,
since it rebuilds the partition and the top after it. The cause of
DRT-1231 on that flop was not found; no new supply shape lies within
0.5 um of it.
