.. ======================================================================
.. bench_mutants_3.rst    Mutant survivors of the port partition
.. ======================================================================

====================================
Run bench_mutants_3: Mutants
====================================

1 Result
========

The sign-off mutants check of the port partition (``signoff run
signoff/link_port.toml``, default draw) passed its bars but left seven
survivors. A mutant of the partition is in all eight ports of the bench at
once. Two survivors are answered by testbench changes in commit aeba8cf. The
other five are in the free-slot search and the landing overflow of the
receive pool, and no stimulus within the occupancy bound reaches them. The
sign-off function group was then run once on that commit with the default
draw (section 5). The design was not changed.

==============================  ==============  ==============
Figure                          before          after
==============================  ==============  ==============
All modules, caught of 30       26 (86.7%)      27 (90.0%)
Control logic, caught of 20     17 (85.0%)      18 (90.0%)
Line coverage                   100% (657)      100% (657)
Branch coverage                 99.7% (310)     99.7% (310)
Bench cycles, 12 runs together  144,534         145,671
==============================  ==============  ==============

Coverage is out of 657 lines and 311 branches, and the branch left is still
the ``else`` of ``tx_replay.v:160``. One mutant of each draw
(``tx_flit_builder.v:121``) was proved equivalent and is not counted. Only ``switch_reset`` grew,
from 9,337 to 10,474 cycles (0.8% of the bench). ``make bench`` passes all
twelve runs.

2 Survivors answered
====================

========  ============================  ==========================================
Survivor  Change                        Answer
========  ============================  ==========================================
105       bit 12 of ``RX_FLITS`` is     ``registers``: the eight switches stop a
          flipped at every count        flit apart, so lines 1, 3, 5 and 7 end on
                                        odd flit counts (94 to 119). The flip
                                        cancels after an even number of counts,
                                        and every line used to send 120 flits.
14        the NAK state is set, not     ``switch_reset``: port 4 restarts once,
          cleared, at a reset or        then again during each of 16 reads of
          restart, so a one-cycle       ``LINK_STATUS``, the fall of
          replay of the empty window    ``sw_rx_ready`` 8 to 23 cycles after the
          starts two cycles later       bridge took the read. With the link down
                                        each read must give 0. Port 4 must count
                                        17 restarts and port 5 one.
========  ============================  ==========================================

The replay of survivor 14 sends nothing, because the link is down, and shows
only in ``LINK_STATUS`` bit 2 for one cycle. The sweep puts that cycle under
one of the reads without reaching into the design. The falls of the sweep
follow the inner-ring table of Ischitella-LL Link-Layer Cluster: Interface,
section 6.3, and the restart table of section 4.2, with about seven cycles of
margin either side. The mutant is caught by the fall at 15 cycles.

3 Hand mutants
==============

Each survivor was applied by hand to a scratch copy of ``rtl/`` with the sed
scripts ``tests/cases/mutants_3_*.sed`` and switched on by a plusarg
(``+mutant_014`` and so on), in every port. One build carried all seven. With
no plusarg all twelve runs passed on it, and each mutant was run through all
twelve runs.

::

  registers     +mutant_105  port 2: RX_FLITS reads 4294962329, the bench counted 4294966425
  switch_reset  +mutant_014  port 4: LINK_STATUS read 0x00000004 with sw_rx_ready falling 15 cycles after the bridge took the read, expected 0 while the link is down

Every other run passed for these two. All twelve runs passed for each of
survivors 18, 22, 27, 99 and 109.

4 Survivors left
================

The search takes the lowest free slot, and the pool's occupancy stays at or
below 64 slots (Specification, section 5.7), which the pool's own assertion
holds in every run. The busiest run, ``holds``, keeps up to about 58 slots
(42 held by the loopback and a flit landing).

* Survivor 18 (``rx_pool.v:53``) inverts slot 19 in the search pair of slots
  18 and 19. The pair then shows a free slot only when slot 18 is free, so
  slot 19 is never handed out and the pool has 127 slots. A difference needs
  127 slots in use.
* Survivor 27 (``rx_pool.v:53``) hides the pair of slots 20 and 21 from the
  search, for a pool of 126 slots. A difference needs 126 slots in use.
* Survivor 99 (``rx_pool.v:61``) hides slots 70 and 71 in the same way. The
  search reaches them only with slots 0 to 69 in use.
* Survivor 22 (``rx_pool.v:61``) hides slots 116 to 119, reached only with
  slots 0 to 115 in use.
* Survivor 109 (``rx_pool.v:96``) toggles the landing overflow at each beat
  after the first. Every flit that closes has written 15 beats, an even
  number of toggles, so the flag ends right. It ends wrong only when a beat
  finds no free slot, which needs all 128 slots in use.

None of these is equivalent, but each needs more slots in use than the bound
allows, and a test that passed the bound would fail on the unmutated RTL.
They belong with survivor 90 of the top level and the pool survivors of
bench_mutants_1.

5 Sign-off run
==============

The sign-off function group (``signoff run signoff/link_port.toml --only
design,bench,coverage,mutants -j 4``) was run once on commit aeba8cf with the
default draw. All four checks passed; the run is partial, as ``--only``
makes it. Survivors 14 and 105 were caught with the same first mismatch as
the hand mutants, and the five pool survivors of section 4 are left.

::

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        15 of 15 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 170 s
  PASS  mutants      2 of 2 items passed, 341 s
  all     : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  control : 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  14   caught  test=switch_reset
  105  caught  test=registers

6 Not checked
=============

Gate-level simulation of the changed runs was not run. The table of runs in
the specification, section 14, does not yet describe the new content of
``registers`` and ``switch_reset``. The hand mutants act at the RTL and not on
the netlist that Yosys reads, so they show the intent of each check.
