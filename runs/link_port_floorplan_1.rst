.. ======================================================================
.. link_port_floorplan_1.rst    Floorplan check on the first floorplan
.. ======================================================================

==============================================
Run link_port_floorplan_1: Floorplan and Check
==============================================

1 Cause
=======

The first floorplan of the real netlist was held to the floorplan and scan
targets with ``make check-floorplan CHECK_DB=2_floorplan.odb``. It failed on
two faults of the flow, both of which the run had otherwise hidden.

* The platform sets ``MAKE_TRACKS`` with a plain assignment after the
  design's configuration is read, so the partition's own track script was
  never sourced and all M6 tracks went to the partition.
* The pin script measured each port group from a start 100 um below its
  centre, so the group's span included that offset. Groups were shifted
  south, four pins landed on the south edge and the clock pin stood
  17.32 um below the middle of the spine edge.

The check's own lines::

    FAIL  pin side                     line_rx_valid on south M4, wanted west M4/M6
    FAIL  pin side                     sw_rx_ready on south M4, wanted east M4/M6
    FAIL  clock pin                    east edge, 17.32 um from the middle
    FAIL  M6 reserved tracks           2042 of 2042 M6 tracks to the partition, free phase -1
    check_floorplan: 6 failed

2 Fix
=====

``MAKE_TRACKS`` is now given on make's command line by the project's flow
targets, next to ``DONT_USE_CELLS``, which the platform overwrites in the
same way. The pin script measures a group from its first track. The
floorplan was rebuilt from the synthesized netlist.

The following table gives the check before and after the fix.

==========================  ==================  ==================
Item                        Before              After
==========================  ==================  ==================
M6 tracks to the partition  2042 of 2042        1362 of 2042
Pins on the wrong side      4                   0
Clock pin off the middle    17.32 um            0.02 um
Check                       6 failed            all passed
==========================  ==================  ==================

3 Bad input
===========

To see the check fail on a design that the flow builds without complaint,
the pin stage was run once more with the line and spine sides swapped
(``LINE_EDGE=east SPINE_EDGE=west``, flow variant ``bad_pins``). The check
failed on every line, switch and control pin and on the clock::

    FAIL  pin side                     line_rx_data[0] on east M4, wanted west M4/M6
    FAIL  pin side                     link_clk on west M6, wanted east M4/M6
    FAIL  clock pin                    west edge, 0.02 um from the middle
    check_floorplan: 1052 failed

4 Not checked
=============

Scan chains are not stitched yet, so the check only counts the open scan
inputs (7,364). The reservation of M6 is held on tracks, straps and pins; M6
signal wires can only be checked after routing.
