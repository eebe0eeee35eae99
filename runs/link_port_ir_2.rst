.. ======================================================================
.. link_port_ir_2.rst    Partition ECO with supply straps, carried
.. ======================================================================

======================================================================
Run link_port_ir_2: Partition ECO with Supply Straps, Carried
======================================================================

1 Scope
=======

The partition's last full sign-off run (link_port_route_2) was open on
static drop alone, 2.08% on VDD and 2.20% on VSS against 1%, at the
register files' supply pins. The trial link_port_ir_1 found the cause (one
M5 strap pair over each 8.36 um register file) and a fix, whose layout
shorted VDD to ``loop_data[160]``, since the detailed route left that
net's M5 wire on a new strap's track. This run takes the fix through the
whole ECO stage with the wire clearing of ``clear_under_supply.tcl``, adds
a Vt swap for the slew that the new routes left, and carries the result
into the partition (``ECO_MACRO_STRAPS = 1``). It starts from the routed
database of link_port_route_2, 4 threads, in a work area of its own whose
results were then copied into the partition's.

2 ECO stage
===========

The stage ran as before, with the straps ahead of the rail via stacks:

=============================================  ==========
Step                                           Count
=============================================  ==========
core strap segments restored beside macros     25 (315 VIA56)
strap pairs in channels between macros         6
strap pairs over the register files            32 (3,616 supply vias)
signal nets cleared under the new straps       258
rail-to-strap via stacks                       1,145
signal nets cleared under the via stacks       332
new or resized cells of the repair             178 (112 hold buffers)
nets routed again                              389 plus the 590 cleared
=============================================  ==========

The detailed route ended with 0 violations after five iterations (4,077,
208, 102, 4, 0), in 59 minutes at a peak of 22.0 GB. With placement
estimates for the new nets, setup was +5.4 ps at SS and hold +25.3 ps at
SS and +10.0 ps at FF.

3 Slew after the new routes
===========================

A sign-off run of the layout checks on this database (``--only`` every
check but the bench, coverage, mutants and RTL checks) passed 21 of 22:
drop 0.63% on VDD and 0.64% on VSS, LVS with 0 shorts and 0 opens, DRC
with 0 violations, router checks clean, slack +5.4 ps setup and +4.3 ps
hold, gate-level simulation 24 of 24, power 131.3 mW. It failed the slew
check on one pin: 328.1 ps at ``_51354_/B`` against 320, at SS in both
modes. The net is one that the ECO routed again, 67 um from its BUFx2
driver.

The ECO stage now ends with ``eco_swap.tcl``. It extracts the routed
database in a session of its own, then swaps the driver of every pin over
the library's 320 ps less the ECO's 10% slew margin to its SLVT twin,
which has the same footprint and pins, so no wire changes. Here 13 pins
were over 288 ps on the flow's extraction, 8 drivers were swapped (five
buffers, two OA211 and one AO21), and four output ports stayed between 288
and 320 ps. After the swap: setup +5.2 ps at SS, hold +25.4 ps at SS and
+4.3 ps at FF on the flow's extraction.

4 Views
=======

The views were written again from the new layout, one corner a session.
The LEF is identical to the one the top was built on; the clock-tree path
arc of the slow view moved from 357.215 to 357.196 ps.

5 Rebuild and sign-off
======================

The work area of this run was lost with its machine before the full
sign-off run finished, so the partition was rebuilt from the RTL with the
committed flow (``make rebuild-link_port``, 8 threads, with the flow of commit
4ceeee6 on). Every stage up to the detailed route repeated the figures of
link_port_route_2 (clock tree: TNS -0.59 ps, hold +7.70 ps; detailed
route 0 violations), and the ECO stage repeated this run's (detailed
route 4,077, 208, 102, 4 and 0 violations). Its Vt swap stopped with
STA-0100 on the first output port over the limit, since the timer takes
no port in ``get_nets -of_objects``; ``eco_swap.tcl`` now finds a port's
driver through the database, and its step was run again on the same
database (the stage was restamped, its inputs being the ones it ran
with). It swapped 12 drivers, the same 8 as above and the buffers of four
``line_tx_data`` ports, and left 3 pins between 288 and 320 ps. The
views were written from the final layout, one corner a session; the LEF
is identical to the earlier one.

6 Result
========

``signoff run signoff/link_port.toml -j 8 --record`` on the rebuilt
partition (run link_port_signoff_3, 36 minutes, flow commit 83056ec):

::

    SIGNOFF PASS link_port: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

=================  =====================================================
Check              Figure
=================  =====================================================
ir                 0.631% VDD, 0.638% VSS (limit 1%)
slack              setup +5.4 ps (func SS), hold +4.3 ps (func FF),
                   +25.5 ps at SS
lvs                0 shorts, 0 of 55,377 nets open
drc                0 violations on 65 of 322 windows; 36,602 markers in
                   14 stock rules not judged
power              131.3 mW at TT
clocks             clock slew 26.0 ps
=================  =====================================================

The two rows ``link_port:ir:drop/*`` left ``signoff/pending``, and the
partition has no open item.
