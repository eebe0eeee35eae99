.. ======================================================================
.. link_port_signoff_1.rst    First full sign-off run of link_port
.. ======================================================================

=========================================
Run link_port_signoff_1: Full Sign-off
=========================================

1 Verdict
=========

``signoff run signoff/link_port.toml`` was run in full, with its output in
``build/signoff/link_port/``, after detailed routing had been stopped
(link_port_route_1). No ``6_final.odb`` or ``6_final.gds`` existed, so
every check that reads the final layout or netlist could not run and
counts as failed. The run took about five minutes. Its last line::

    SIGNOFF FAIL link_port (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, rebuilt, levels, goals, faults

2 Checks that ran
=================

The following table gives the checks that read only the RTL, the bench
and the synthesized netlist.

==========  ======  ==============================================
Check       Result  Figures
==========  ======  ==============================================
lock        pass
design      pass    14 of 14 items
bench       pass    15 of 15 items, 937.5 slots per 1000 cycles
coverage    pass    99.7% of lines, 99.4% of branches
mutants     pass    86.7% of all, 90.0% of control mutants
size        pass    46,459 synthesized cells (42,526 logic)
gatesim     fail    9 of 13 items
==========  ======  ==============================================

``gatesim`` fails on the synthesized netlist in three runs of the bench,
from every start (three seeds and all ones)::

    fail synth/test=link_reset: ... MISMATCH at 6214.835 ns (cycle 6604): no init flit to damage after the link reset
    fail synth/test=switch_reset: ... MISMATCH at 2604.218 ns (cycle 2767): port 2: link up 354 cycles after its switch reset, expected 448 to 576
    fail synth/test=startup: ... MISMATCH at 506.300 ns (cycle 538): port 1: link up at cycle 447, before port 0 restarted (restarts 0, RESTARTS read 0)

The netlist in the flow's build is older than the RTL. It lacks the ring
node's up-path input register (``u_ring_node.up_frame``) that commit
8307150 added, so it was synthesized before the path fixes of
link_port_place_3. The RTL has since also gained the receiver's quiet
time after a reset and the startup run (commit a1d04bb), and the three
failing runs are the ones about reset and startup. The
fourth failed item is the final netlist, which does not exist.

3 Checks that could not run
===========================

Each of the following stopped on the missing final database::

    error run: files.odb: there is no file build/link_port/results/asap7/link_port/base/6_final.odb

========================================  ==============================
Checks                                    Result
========================================  ==============================
equiv, rtl, structure, crossings          error, no final netlist
placement, macros, grid, routing          error, no final database
antenna, power, ir                        error, no final database
drc, lvs                                  error, no final database
corners (5 of 6 items passed)             error, no final database
parasitics, slack, clocks, electrical     error, no final database
sdc, constrained, exceptions              error, no final database
record                                    error, no row for link_port
========================================  ==============================

``record`` fails because ``runs/signoff.csv`` has no row for
``link_port``. A row is written with ``--record`` once a run is worth
recording, which this one is not.

4 Expected at the next run
==========================

From the stages that were reached, these checks are expected to fail
once a final layout exists, unless the next pass changes them:

* ``slack``: setup at global route was -337.6 ps on the line's ready
  input into the flit builder (link_port_route_1).
* ``clocks``: five port registers were 59.5 ps from the mean arrival at
  SS after the tree, beyond the 47 ps allowed (link_port_cts_1).
* ``routing``: the router had 2,352 violations when it was stopped.

5 Not checked
=============

The layout, timing and deck checks have not yet judged any layout of
this partition, so nothing is known of DRC, LVS, IR drop or extracted
timing. ``gatesim`` was not run on a netlist from the current RTL.
