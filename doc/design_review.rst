.. ======================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ======================================================================

================================================
Ischitella-LL Link-Layer Cluster: Design Review
================================================

1 Review of the plan
====================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Every fault below was shown with a
failing case, and the plan was then fixed. Sections named in the tables are
those of Ischitella-LL Link-Layer Cluster: Specification. Runs are testbench
runs selected by ``+test=NAME``, and ``link_message`` and ``receive_pipeline``
are the Murphi models.

The following table gives the faults of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One flit fails its CRC while 31 more are in flight. Each of them is
       out of sequence and asks for the same replay, and each replayed
       duplicate then asks for the next one, so the link settles at one flit
       a round trip (about 28 slots per 1000 cycles). An idle flit, being
       unnumbered, starts the same pattern without any error.
     - high
     - Idle flits carry a kind and never request a replay. Duplicates are
       freed silently, one NAK is outstanding at a time, a NAK for the number
       already being replayed is ignored, and the timeout runs from the
       latest send (sections 5.3 and 5.4).
     - ``link_message``, ``receive_pipeline``, ``crc_error``
   * - R2
     - With 12 link credits a lane held by the pool, one lane sends 12 slots
       a credit loop. That is 120 slots per 1000 cycles at a 100-cycle loop,
       and all lanes together reach only about 188 at the 510-cycle loop of
       in-rack copper, against 937.5.
     - high
     - Link credits are the far switch's grants, relayed in the trailer. The
       pool holds only flits that are landing or draining, and the switch
       buffer covers the loop (sections 5.2, 5.6 and 12.2).
     - ``workload``, ``one_lane``, ``receive_pipeline``, pool occupancy
       assertion
   * - R3
     - The switch lowers ``sw_rx_ready`` for two cycles, and the partition
       sees it three cycles later. Beats launched in between still reach the
       south edge and are neither transferred nor held.
     - high
     - Valid alone marks a transfer and credits bound it. Ready only says
       that the receiver is out of reset. Beats that reach a side in reset
       are discarded and credits restart (section 3.3).
     - ``link_reset``, ``switch_reset``, with every discarded beat counted
       by the scoreboard
   * - R4
     - A replayed flit carries the freed count of its first send. Read as a
       new base after later counts, it grants 11 credits for one slot, and a
       replayed NAK asks for flits that are already retired.
     - high
     - Every replay rebuilds the trailer and its CRC. Cumulative fields are
       taken only when newer, and acknowledges and NAKs outside the window
       are ignored (sections 4.3 and 5.3).
     - ``link_message``, ``replay_errors``
   * - R5
     - ``link_rst_n`` pulses while flits 246 to 5 are in the channel. Flit 0
       lands at a receiver that expects 0 and is delivered twice, and its
       counts are read against a zero base. With one end reset the two ends
       NAK each other for ever.
     - high
     - An init handshake with an ``init_rx`` bit. Nothing but init is taken
       until the link is up, and an init from a far end that was reset
       restarts the port (section 5.5).
     - ``link_message`` with one end reset, ``receive_pipeline``,
       ``link_reset``
   * - R6
     - A read is on the inner ring when ``ring_rst_n`` pulses. The next
       access takes the old response, and every later one is answered one
       behind. With ``link_rst_n`` alone the bridge can send into
       ``u_port0`` while it is still in reset and wait for ever.
     - medium
     - A one-bit tag on request and response, the link half released with
       the partitions, and an error answer after a timeout (section 6.2).
     - ``ring_reset``, ``link_reset``
   * - R7
     - A trunk of about 520 um to ``u_port3`` and a partition tree give 360
       to 480 ps of insertion delay. Port registers that sit apart from their
       level's mean arrival lose the difference from the 441 ps and 531 ps
       port windows, against a bar of 5% of the period.
     - medium
     - Partition clock pins are fed early by the partition's own insertion
       delay, with about 300 ps at the top's registers, 30 ps of flat skew
       across a boundary and port registers within 5% of the mean
       (section 8.5).
     - clock tree runs of both levels in the first full pass, flat timing
       across the hierarchy, sign-off clock checks
   * - R8
     - Twelve lanes need 192 staging beats against 128 entries, which means
       16 macros a partition and 4-bit lane fields.
     - medium
     - None within the memory plan, which fixes four staging memories.
       ``LANES`` is set from 6 to 8 (section 4.4), and a size that misses the
       estimate is corrected, not padded.
     - cell count of the first synthesis in the run records
   * - R9
     - At a 480 ns round trip a flit is retired about 549 cycles after it
       starts, while 32 flits cover 512 cycles, so at full datapath rate the
       window fills.
     - medium
     - The coverage is stated. Full rate holds to a round trip of about 470
       cycles, and at the line rate the window covers the 510-cycle loop
       (section 12.1).
     - ``paced``
   * - R10
     - 26.5625 GBd on four PAM4 lanes is 212.5 Gb/s, or 200 bits a cycle, so
       one beat a cycle exceeds the line and the FEC sublayer holds ready low
       about a quarter of the time.
     - medium
     - One beat a cycle is the datapath capacity and is measured with ready
       high. A paced run gives the line-rate figure beside it (section 14).
     - ``workload``, ``paced``
   * - R11
     - The transmit ingress row counted 265 inputs where its signals add up
       to 260.
     - low
     - Corrected to 260, which gives 530 wires a port (sections 3.1 and
       12.3).
     - pin count of the bus plan

2 Second reading
================

A second reading of the fixed plan found the faults of the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Only one end resets. The far end restarts with ``init_rx`` set, and
       the reset end goes up on its first init flit and from then on sends
       only data and idle flits. The far end waits for an init flit with the
       bit set that never comes, so the link stays down.
     - high
     - Once ``init_rx`` is set, a good data or idle flit also brings a port
       up (section 5.5).
     - ``switch_reset``
   * - R13
     - After the far end resets, the relayed count still includes grants that
       accepted slots have already used. The restarted far transmitter starts
       from zero and is given room that the switch does not have.
     - high
     - At a restart triggered by the far end, R becomes R - A and A becomes 0
       (section 5.6).
     - ``link_message``, ``switch_reset``
   * - R14
     - Credits are lost when the sending side of a switch link is reset while
       its receiver stays up, because nothing makes the receiver return them
       again. They are also lost when the cluster leaves reset before the
       switch, because grants sent in that time reach a side still in reset.
     - high
     - A fall of either ready restarts the credits of both directions, and
       credits are granted afresh only once both ready signals are high
       (section 3.3).
     - ``link_reset``, ``switch_reset``
   * - R15
     - A reset of the switch core empties its buffer, but the far transmitter
       still holds credits for that buffer and keeps sending into it.
     - high
     - On a fall of ``sw_rx_ready`` the partition discards its pool, sets R
       and A to zero and restarts its link with ``init_rx`` clear, so the far
       end drops its credits (section 5.6).
     - ``switch_reset``, ``receive_pipeline``
   * - R16
     - A second access that reaches the bridge while it holds one has no
       defined outcome. It can be lost or overwrite the first.
     - medium
     - The bridge holds one access, and any further request for the cluster
       is answered with an error in its own slot (section 6.2).
     - ``registers``
   * - R17
     - The one-bit tag repeats every second access, so after a ring reset a
       late response to an old access can carry the tag that a new access
       expects and be taken as its answer.
     - medium
     - After a ring reset the bridge opens only after a flush handshake with
       the link half, and drops every response before it (section 6.2).
     - ``ring_reset``

3 Protocol models
=================

The two Murphi models found the faults of the following table in the fixed
plan. Each earlier rule stays in its model behind a constant that restores it
and fails, and each fault has a testbench case. The plan was changed as the
table says.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A port resets while an init flit with ``init_rx`` set from the far
       end is still in the channel. The reset port takes it, comes up at
       once, and later takes a data flit that the far end sent before its own
       restart, so the far end's next new flit is dropped as a duplicate and
       a slot is lost on a live link.
     - high
     - After a reset, and after a restart with ``init_rx`` clear, a port
       takes no received flit for ``REPLAY_TIMEOUT`` cycles, which must
       exceed the channel round trip by 64 cycles (section 5.5).
     - ``link_message``, ``startup``, ``link_reset``, ``switch_reset``
   * - R19
     - The drain takes the only slot of a lane in the cycle in which the link
       walk adds a slot to that lane. The new head is read from a next
       pointer that was never written, and the added slot is orphaned.
     - high
     - The linked slot becomes the head in that cycle (section 5.7).
     - ``receive_pipeline``, ``startup``, ``holds``
   * - R20
     - Far data keeps landing while the loopback holds the drain, and the
       pool passes its bound and then overflows.
     - medium
     - The far port must send no data flits while ``CONTROL`` bit 0 is set
       (section 5.7). No design change.
     - ``receive_pipeline``
