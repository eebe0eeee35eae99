.. ======================================================================
.. link_port_ir_1.rst    Static drop of the partition, strap trial
.. ======================================================================

======================================================================
Run link_port_ir_1: Static Drop of the Partition, Strap Trial
======================================================================

1 Scope
=======

The partition's full sign-off run (link_port_route_2) is open on static
drop alone: 2.08% (14.6 mV) on VDD and 2.20% (15.4 mV) on VSS against the
specification's 1%. This trial looks for the cause and tries a fix as part
of the ECO stage on the routed database. It ran in a work area of its own
on a copy of the routed partition, on 4 threads, and was not carried into
the signed-off partition.

2 Cause
=======

The worst points are the supply pins of the staging and pool register
files. The core straps on M5 stand 5.4 um apart, so each 8.36 um register
file has one VDD and VSS pair over it, and its M4 supply bars reach the
grid through 44 two-cut VIA45 and 12 single-cut VIA56. The macro grid's
2 um halo also cuts the core straps that pass beside each macro, and the
rails in the channels between register files are then fed from one end.

3 Trial
=======

``flow/scripts/macro_straps.tcl`` runs in the ECO stage ahead of the rail
via stacks. It refills the cut straps where they stay 0.5 um clear of
every macro (25 segments), adds a pair in the middle of each channel
between macros that has none near (6 pairs), and adds a pair every 42
tracks (2.016 um) over each staging and pool memory (32 pairs), each with
a VIA45 onto every M4 bar of its net and a VIA56 under each M6 strap. The
rail stacks of ``pdn_repair.tcl`` then follow on the new segments (1,145).

===========================================  ============  ============
Layout                                       VDD           VSS
===========================================  ============  ============
signed-off partition (sign-off's ``ir``)     2.08%         2.20%
straps over the memories only, 28-track      1.0009%       0.89%
pitch (``signoff --only ir``, scratch)
full trial after its ECO (sign-off's drop    0.63%         0.64%
scripts run by hand on the new database)
===========================================  ============  ============

The last row kept the instance powers of the signed-off partition, so the
ECO's 178 new or resized cells carry none. No ``signoff run --only ir`` was
run on the trial's final layout.

The ECO's detailed route ended with 0 violations after 9 iterations
(3,537, 2,912, 2,908, 1,374, and so on to 101, 33 and 0), and took 48
minutes against 19 for the signed-off ECO, with a 22.2 GB peak. The whole
stage took 58 minutes. Its timing after repair, with placement estimates
for the new nets, was setup +5.4 ps at SS and hold +25.3 ps at SS and
+10.0 ps at FF, as in the signed-off ECO. The partition's abstract of the
trial is identical to the signed-off one.

4 LVS short
===========

``signoff run --only lvs`` on the trial's GDS failed with one short, VDD to
``loop_data[160]``. That net's M5 wire at x = 172.764 um, y = 98.000 to
102.032 um lies on the track of a new VDD strap (x = 172.764 um, y = 95.04
to 128.64 um). The detailed route had rerouted part of the net and left
that piece, and reported no violation.

``flow/scripts/clear_under_supply.tcl`` now destroys the wire of every
signal net that a new supply shape overlaps or comes nearer to than its
layer's spacing (from the spacing table, 72 nm beside a 120 nm strap), so
that the router routes it again from its guides. It runs in both
``macro_straps.tcl`` and ``pdn_repair.tcl`` when ``ECO_MACRO_STRAPS`` is
set. On the trial's layout it finds ``loop_data[160]`` and no other net. On
the signed-off partition, against all 63,501 of its own supply shapes, it
finds none. On the ECO's input database with the new shapes it clears 590
nets (258 under the straps, 332 under the stacks). It has not been tried
through a full ECO with LVS, and it does not model end-of-line rules.

5 Outcome
=========

``ECO_MACRO_STRAPS`` stays 0 in ``flow/link_port/config.mk``, so the flow
still builds the signed-off partition, and the drop stays pending. The
next trial runs the whole ECO with the clearing, then LVS, DRC, routing and
``ir`` in one sign-off run. The extra route time (48 minutes, likely more
with 590 nets to route again) is the cost to weigh.
