.. ======================================================================
.. bench_mutants_1.rst    Mutant runs of the testbench
.. ======================================================================

====================================
Run bench_mutants_1: Mutants
====================================

1 Result
========

The sign-off mutants check was run on the testbench with ``signoff run
--only mutants`` on the RTL of commit 8307150. The first run caught 22 of the
30 drawn mutants (bar 26) and 15 of the 20 in control logic (bar 14). The
survivors pointed at stimulus that the ten runs never produced: long
``line_tx_ready`` holds, a staging lane at all 16 beats, a NAK landing while
a replay runs, pool slots above about 19, and a lane list emptied by the
drain in the cycle a slot is linked onto it. A channel-monitor bug also let
a replay that jumped back to the acknowledged number pass.

The ``holds`` run and a longer part-filled phase in ``workload`` were added,
and the monitor was fixed. The design was not changed.

The following table gives both runs.

==============================  ==============  ==============
Figure                          before          after
==============================  ==============  ==============
All modules, caught of 30       22 (73.3%)      26 (86.7%)
Control logic, caught of 20     15 (75.0%)      18 (90.0%)
Bench runs, time together       5.0 s (10)      6.6 s (11)
==============================  ==============  ==============

2 Survivors left
================

The six survivors below change behaviour only where no stimulus within the
specification reaches.

* ``tx_replay.v:71``, the NAK state set at a restart. It starts a replay of
  an empty window that ends in the next cycle while the link is down. It
  shows only in ``LINK_STATUS`` bit 2 for one cycle.
* ``rx_pool.v:53`` (two mutants), the slot search skipping slots 19 to 21.
  It loses capacity without wrong data, which shows only with about 127 slots
  in use, far above the 64-slot bound.
* ``rx_pool.v:61`` (two mutants), the search above slot 64 or 112, reached
  only past the bound.
* ``rx_pool.v:96``, the landing overflow flag, which differs only when a beat
  finds no free slot.

Coverage was not run.
