.. ======================================================================
.. specification.rst    Ischitella-LL link-layer cluster specification
.. ======================================================================

====================================================
Ischitella-LL Link-Layer Cluster: Specification
====================================================

1 Design
========

Ischitella-LL is the link layer of eight 200G ports of a 64-port switch.
The cluster ``link_cluster`` holds eight copies of one hardened partition,
``link_port`` (``u_port0`` to ``u_port7``), in two columns of four around a
vertical spine. The left column is placed in R0 and the right column in MY,
so every partition has its line side on the cluster's outer edge and its
switch side facing the spine. The spine holds the switch-link stations, the
registered south-edge boundary, the reset roots and the bridge of the
register ring.

Each partition carries one port at one 256-bit beat per cycle each way on
``link_clk`` (1.0625 GHz, period 0.941 ns). A flit is 16 beats (512 bytes):
15 payload slots of 32 bytes and a trailer. The link layer sends a flit every
16 cycles while the line accepts beats, so the datapath capacity is 937.5
payload slots per 1000 cycles.

The sizing parameter ``LANES`` is 8. It may be set from 6 to 8 (section 4.4).
Lane fields are 3 bits wide at every lane count.

2 Clocks, resets and modes
==========================

The following table lists the clocks.

============  ==========  ============  ===================================
Clock         Frequency   Period        Use
============  ==========  ============  ===================================
``link_clk``  1.0625 GHz  0.941 ns      every partition, stations, south
                                        boundary, inner ring, link half of
                                        the bridge
``ring_clk``  200 MHz     5.0 ns        outer register ring, ring half of
                                        the bridge (top only)
``scan_clk``  100 MHz     10.0 ns       shift mode, applied at ``link_clk``
                                        and ``ring_clk``
============  ==========  ============  ===================================

``link_clk`` and ``ring_clk`` are asynchronous to each other.

Both top resets are asynchronous and active low. Each is synchronized once in
its own clock domain by ``reset_sync`` (two stages) and is distributed as a
registered synchronous reset. No register in the design has an asynchronous
reset.

================  ==========================================================
Reset             Reach
================  ==========================================================
``link_rst_n``    partitions (through ``port_rst_n``), stations, south
                  boundary, inner ring, link half of the bridge
``ring_rst_n``    ring half of the bridge
================  ==========================================================

The synchronized link reset feeds one three-stage reset pipeline, which is
shared by the whole link domain. Its final register drives ``port_rst_n`` of
every partition, the stations, the south boundary, the spine register of the
inner ring and the link half of the bridge. The fan-out from that register is
a buffer tree built at placement, so every destination leaves reset in the
same cycle.

Reset timing on ``link_clk``: if ``link_rst_n`` is sampled high at edge t for
the first time, the synchronized link reset is released after edge t+1, and
every output of the reset pipeline is released after edge t+4. Assertion takes
the same number of cycles. A partition raises ``sw_tx_ready`` and
``line_tx_valid`` at the first edge that samples ``port_rst_n`` high.

Each top reset must stay low for at least 3 cycles of its own clock, and both
clocks must run during every reset.

The modes are ``func`` and ``shift``. In ``shift`` both clock pins carry
``scan_clk``, ``scan_en`` and ``test_mode`` are high, clock gates are enabled
through their test pin, and the reset synchronizers are bypassed. The
three-stage reset pipeline is not bypassed, so ``port_rst_n`` follows the
link reset pin by three cycles in both modes. ``test_mode`` is low in
``func``.

3 Ports
=======

3.1 Top ports
-------------

Ports repeat for every port number k from 0 to 7 with the prefixes ``sw<k>_``
and ``line<k>_``. Directions are seen from the cluster.

=========================  =====  =====  =====================================
Port                       Dir    Width  Function
=========================  =====  =====  =====================================
``sw<k>_tx_valid``         in     1      switch beat towards the line
``sw<k>_tx_lane``          in     3      its lane
``sw<k>_tx_data``          in     256    its slot
``sw<k>_tx_ready``         out    1      partition k out of reset (level)
``sw<k>_tx_credit_valid``  out    1      one staging credit returned
``sw<k>_tx_credit_lane``   out    3      its lane
``sw<k>_rx_valid``         out    1      beat towards the switch
``sw<k>_rx_lane``          out    3      its lane
``sw<k>_rx_data``          out    256    its slot
``sw<k>_rx_ready``         in     1      switch receiver out of reset (level)
``sw<k>_rx_credit_valid``  in     1      one switch buffer credit granted
``sw<k>_rx_credit_lane``   in     3      its lane
``line<k>_tx_valid``       out    1      beat towards the FEC sublayer
``line<k>_tx_start``       out    1      first beat of a flit
``line<k>_tx_data``        out    256    beat
``line<k>_tx_ready``       in     1      FEC sublayer takes the beat
``line<k>_rx_valid``       in     1      beat from the FEC sublayer
``line<k>_rx_start``       in     1      first beat of a flit
``line<k>_rx_data``        in     256    beat
``ring_in_valid``          in     1      outer ring frame valid
``ring_in_frame``          in     56     outer ring frame
``ring_out_valid``         out    1      outer ring frame valid
``ring_out_frame``         out    56     outer ring frame
``link_clk``               in     1      link clock
``ring_clk``               in     1      ring clock
``link_rst_n``             in     1      link domain reset
``ring_rst_n``             in     1      ring domain reset
``scan_en``                in     1      scan shift enable
``test_mode``              in     1      test mode
``scan_in``                in     12     chains 0-3 left column, 4-7 right
                                         column, 8-11 top
``scan_out``               out    12     same
=========================  =====  =====  =====================================

This gives 530 switch-side wires a port and 4,240 at the south edge.

3.2 Partition ports
-------------------

``link_port`` has the top's per-port ports without the number, and the
following.

=========================  =====  =====  =====================================
Port                       Dir    Width  Function
=========================  =====  =====  =====================================
``link_clk``               in     1      link clock
``port_rst_n``             in     1      synchronous reset, active low
``ring_up_in_valid``       in     1      up path in (south edge)
``ring_up_in_frame``       in     56
``ring_up_out_valid``      out    1      up path out (north edge)
``ring_up_out_frame``      out    56
``ring_down_in_valid``     in     1      down path in (north edge)
``ring_down_in_frame``     in     56
``ring_down_out_valid``    out    1      down path out (south edge)
``ring_down_out_frame``    out    56
``scan_en``                in     1
``test_mode``              in     1
``scan_in``                in     4      four chains
``scan_out``               out    4
=========================  =====  =====  =====================================

In the RTL ``scan_out`` is driven low. Chains are stitched in the flow.

3.3 Transfers on the switch links
---------------------------------

On both switch links a beat is transferred in every cycle in which valid is
high. There is no back-pressure. Ready is a level that says the receiving
side is out of reset, and credits guarantee room for every beat.

The switch link of a port is up while both ``sw_tx_ready`` (driven by the
partition) and ``sw_rx_ready`` (driven by the switch) are high. The rules
below hold on both sides, with each ready seen where it is sampled.

* A beat or credit that arrives while its receiver is in reset, or while
  the receiving side sees the switch link down, is discarded.
* A fall of either ready restarts the credits of both directions. Each side
  forgets the credits it holds.
* A receiver grants its free entries afresh, one credit a cycle, only once
  both ready signals are high again. No credit is sent while the sender sees
  the link down.

The partition therefore returns ``16 - occupancy`` staging credits for each
lane after each restart of the switch link, and one credit for every staging
entry freed after that. The occupancy is taken in the first cycle in which
the partition sees both ready signals high, after that cycle's staging write
and read. While the partition sees ``sw_rx_ready`` low it ignores credit
grants and drains nothing to the switch, apart from the beats already read
from the pool when it saw the fall (section 5.6).

Credits returned on ``sw_tx_credit_*`` are one per cycle at most, lowest lane
first among lanes that are owed credits. A credit chosen in the last cycle in
which the partition sees the link up can appear on ``sw_tx_credit_*`` in the
first cycle in which it sees the link down. A switch that has already
restarted drops it under the first rule above.

The switch lowers ``sw_rx_ready`` when either its receiving or its sending
side of the link is reset. Once lowered, ``sw_rx_ready`` must stay low for at
least 16 cycles. The partition's port flop shows the fall four cycles after
the switch drives it, and the drain then still sends up to two beats that it
had already read from the pool, so beats reach the top up to nine cycles
after the fall. A shorter pulse would let such beats, or credits sent
before the partition saw the fall, reach a switch that has already restarted.
The 16-cycle minimum covers them with margin. The cycle timing is given in
Ischitella-LL Link-Layer Cluster: Interface, section 4.2.

A beat on ``sw_tx_*`` whose lane is ``LANES`` or higher is discarded and
earns no credit.

4 Partition
===========

4.1 Units
---------

=====================  =====================================================
Unit                   Function
=====================  =====================================================
``tx_scheduler``       lane for every payload slot in one cycle
``tx_ingress``         port flops of ``sw_tx_*``, staging writes, staging
                       credits
``tx_staging``         8 lanes x 16 beats x 256 bits, one circular queue a
                       lane, in one ``queue_ram``
``tx_flit_builder``    flit assembly, trailer, CRC, line output
``crc32_256``          CRC-32 over 256 bits a cycle (one copy each way)
``tx_replay``          32-flit window in one ``replay_ram``, retire, replay
``rx_checker``         port flops of ``line_rx_*``, CRC and sequence checks,
                       link state, acknowledge and NAK requests, far credits
``rx_pool``            128 slots in one ``queue_ram``, free map, lane lists
``rx_drain``           lane arbiter towards ``sw_rx_*``, relayed credit counts
``ring_node``          registers on the up path, feedthrough on the down path
=====================  =====================================================

4.2 Memories
------------

=================  =======================  =====  ===========================
Wrapper            Macro                    Count  Organization
=================  =======================  =====  ===========================
``replay_ram``     ``fakeram_256x128``      4      512 x 256, 2 deep x 2 wide,
                                                   single port
``queue_ram``      ``fakeregfile_128x64``   4      128 x 256, 4 wide, one read
                                                   and one write port
=================  =======================  =====  ===========================

Each partition has one ``replay_ram`` and two ``queue_ram`` (staging and
pool). Both macros give read data 218 ps after the clock edge and have only a
typical timing view, so they are derated by 10%, and every figure that depends
on them is an estimate.

``queue_ram`` returns, one cycle after a read, the data of the entry as it was
before any write in the same cycle. The design never reads and writes one
entry in one cycle (Ischitella-LL Link-Layer Cluster: Interface, section 8).

The replay address is {sequence[4:0], beat[3:0]}. Beats 0 to 14 hold the
payload slots. Beat 15 holds the kept trailer fields: slot map in bits 59:0
and sequence number in bits 67:60.

4.3 Flit format
---------------

A flit is 16 beats. ``line_tx_start`` marks beat 0. Beats 0 to 14 are the
payload slots 0 to 14, beat 15 is the trailer. An empty slot carries zero.

The trailer has the following fields (at 8 lanes 218 of 256 bits are used).

=============  ========  ====================================================
Bits           Field     Meaning
=============  ========  ====================================================
1:0            kind      0 idle, 1 data, 2 init, 3 reserved (rejected)
2              init_rx   in an init flit, the sender has received an init
                         flit since its last reset or restart; else 0
3              reserved  0
63:4           slot map  slot i at bits 4i+7:4i+4 as {valid, lane[2:0]}
71:64          seq       sequence number of a data flit; 0 otherwise
80:72          ack       bit 80 valid, bits 79:72 the sender's expected
                         number: every data flit before it has been received
89:81          nak       bit 89 NAK flag, bits 88:81 number wanted
185:90         credits   lane L at bits 90+12L+11:90+12L, cumulative count
223:186        reserved  0
255:224        crc       CRC-32
=============  ========  ====================================================

Only data flits have valid slots, and only data flits are numbered and kept
in the replay window. Idle and init flits have an all-zero slot map and seq.
An init flit carries no acknowledge, NAK or credits (those fields are zero).

The acknowledge valid bit (bit 80) is set in data and idle flits whose
trailer is built while the link is up, and is clear in init flits. A data or
idle flit whose trailer is built after a restart (section 5.5) carries it
clear. This is harmless, because a received acknowledge whose valid bit is
clear is not taken. Reserved bits are sent as 0 and ignored on receipt. Lane
fields of ``LANES`` or above in the slot map of a good trailer are not
checked, and a conforming sender never sends one (section 5.8).

CRC-32 uses the polynomial 0x04C11DB7, starts at 0xFFFFFFFF at beat 0, is fed
bit 255 of each beat first, from beat 0 to beat 15, with the CRC field read as
zero, and is placed without reflection or final inversion.

Sequence numbers are 8 bits. Number a is newer than b when (a - b) mod 256 is
between 1 and 127. Credit counts are 12 bits, and count a is newer than b when
(a - b) mod 4096 is between 1 and 2047.

4.4 Lane count
--------------

Staging keeps 16 beats a lane in one ``queue_ram`` of 128 entries, so
``LANES`` can be 6, 7 or 8. Above 8 staging would need more memories than the
12 a partition has. The trailer takes 4 + 60 + 8 + 9 + 9 + 96 + 32 = 218 bits
at 8 lanes. Credit fields of absent lanes are zero.

5 Link protocol
===============

5.1 Transmitter
---------------

A flit starts every 16 beats. The line transfers a beat in a cycle in which
``line_tx_valid`` and ``line_tx_ready`` are high. ``line_tx_valid`` is high in
every cycle outside reset, so flits follow each other without gaps, and
``line_tx_ready`` alone paces them.

At the start of each flit the transmitter chooses, in this order:

#. an init flit, while the link is down;
#. a replayed flit, while a replay is in progress;
#. a data flit, when a lane has a staged beat and a far credit, and the
   replay window holds fewer than 32 flits;
#. an idle flit.

A data flit takes a new sequence number (the first after a link start is 0).
For each of its 15 slots the scheduler picks, in one cycle, the lowest lane
number that has a staged beat and a far credit, takes one of each, and reads
that lane's oldest staged beat. A slot with no such lane is empty. Lane 0 has
the highest priority, so a beat of an urgent lane preempts another lane's
packet at any slot.

Every data flit is written into the replay window as it is sent. The trailer
of every flit carries the transmitter's current acknowledge (the local
receiver's expected number), the relayed credit counts, and a NAK when the
local receiver has requested one that has not been sent. A requested NAK goes
into exactly one trailer. A trailer is built, and takes these fields, in the
cycle in which its beat 15 is in the last stage of the issue pipeline. That
is 3 cycles before its first cycle on ``line_tx_data`` while
``line_tx_ready`` stays high, and earlier when the line holds ready low.

Flits are issued beat by beat up to 8 beats ahead of the line, and the choice
above is made when beat 0 is issued. A beat written to staging therefore
reaches the line at least 8 cycles after its port flop holds it, later by
any wait for its slot and by the cycles in which ``line_tx_ready`` is low.

5.2 Far credits
---------------

Link credits are the far switch's own. Each partition counts the grants its
switch returns on ``sw_rx_credit_*`` and relays the cumulative count of every
lane in every data and idle trailer (section 5.6). The transmitter keeps, for
every lane, the newest count received and the number of slots it has sent on
that lane since the link started. Replayed slots are not counted as sent.
It sends a slot on a lane only while the difference is between 1 and 2047. A
received count is taken only when it is newer than the one held, and it is
used by the scheduler from the cycle after the receiver takes it.

5.3 Acknowledge, NAK and replay
-------------------------------

The window holds the flits from the oldest unacknowledged number up to the
next number. It holds 32 flits at most.

* An acknowledge with number a retires every flit before a, when a lies from
  the oldest unacknowledged number to the next number. An acknowledge equal
  to the next number retires the whole window. Otherwise it is ignored.
* A NAK for number n starts a replay from n when n lies in the window after
  the acknowledge of the same trailer has been applied, that is from the
  oldest unacknowledged number to one below the next number, and n is not the
  number that the latest replay started from while that flit is still in the
  window. Otherwise it is ignored.
* A replay sends flit n and every younger flit in the window again, in
  order, and then continues with new flits. A NAK that starts a replay
  during another replay takes effect at the next flit boundary.
* The timeout runs while the window is not empty, from the latest send of
  the oldest unacknowledged flit. When it reaches ``REPLAY_TIMEOUT`` cycles, a
  replay starts from the oldest unacknowledged flit.

Acknowledges and NAKs are applied one cycle after the receiver takes them
from a trailer.

The timeout counts cycles from the cycle in which beat 0 of a send is
issued, which can be up to 8 beats ahead of the line. The count is held at
65,535 cycles. The timeout takes effect one cycle after the count reaches
``REPLAY_TIMEOUT``, and its replay starts at the next flit boundary. Values of
``REPLAY_TIMEOUT`` below 16 are not supported. A timeout wins over a NAK in
the same cycle and over a replay started by a NAK that is still running, and
replays from the oldest unacknowledged flit. A replay started by a timeout is
the latest replay for the NAK rule above. The number that a replay started
from is the one that its NAK or timeout named, from the cycle in which that
NAK or timeout is applied, also before the replay's first send and after an
acknowledge moves the replay.

An acknowledge that retires the flit at the replay position moves the replay
to the new oldest flit one cycle later. A retired flit whose send starts in
that cycle is still sent, so at most one duplicate results, and the far
receiver frees it.

A replayed flit keeps its payload beats, slot map and sequence number. Its
kind, acknowledge, NAK, credit fields and CRC are built afresh.

A replayed flit that is corrupted again on the line is recovered only by the
timeout. The NAK that the far receiver requests for it asks for the number
that the latest replay started from, and is ignored while that flit is in the
window.

5.4 Receiver
------------

The receiver writes every payload beat into a free pool slot as it arrives.
At the trailer it checks the CRC and the kind.

A flit with good CRC, taken while the link is up:

* data flit with the expected number: its valid slots are linked onto their
  lane lists in slot order, its empty slots are freed, and the expected number
  advances by one;
* data flit ahead of the expected number (newer): all slots are freed, and a
  NAK for the expected number is requested;
* data flit behind (a duplicate, any of the 128 numbers below the expected
  one), or idle flit: all slots are freed, and no NAK is requested;
* in every case above, the acknowledge, NAK and credit fields are taken.

A flit with bad CRC, or a kind of 3, has all its slots freed and requests a
NAK for the expected number while the link is up. Its fields are not taken.
Such a flit counts in ``RX_ERRORS`` in every link state, but not during a
quiet time (section 5.5).

A flit that finds no free pool slot for one of its beats is rejected in the
same way as a flit with bad CRC, and requests a NAK while the link is up, but
it does not count in ``RX_ERRORS``. The occupancy bound of section 5.7 keeps
this from happening while the drain runs.

The verdict on a flit is registered 3 cycles after its trailer is on
``line_rx_data``, 2 cycles after the port flop holds it, and a trailer built
from that cycle on carries the new acknowledge and any NAK that the flit
requests. The valid slots of an accepted flit are then linked one a cycle.

Only one NAK is outstanding at a time. A requested NAK is sent in the next
data or idle trailer that is built, and is then outstanding for exactly ``REPLAY_TIMEOUT``
cycles, or until a data flit is accepted. Meanwhile no further NAK is
requested. When the expected flit is accepted after the NAK was requested and
before it was sent, the NAK is still sent but does not become outstanding.
The far transmitter ignores it when the acknowledge in the same trailer
already retires that flit, and otherwise replays once from it.

A flit whose ``line_rx_start`` comes before its beat 15 is abandoned. Its
slots are freed, it requests no NAK and it does not count in ``RX_ERRORS``.
The beat with start begins a new flit. A beat without start where beat 0 is
expected is discarded.

5.5 Initialization and restart
------------------------------

After reset and after every restart, the link is down. The port sends init
flits, with ``init_rx`` set once it has received an init flit since the
reset or restart. While the link is down the receiver takes nothing but init
flits with good CRC, and during a quiet time it takes no flit at all.

* Receiving an init flit with good CRC sets ``init_rx``, sets the expected
  number to 0 and sets the far credit counts and the transmitter's sent
  counts to zero.
* The link goes up when an init flit with ``init_rx`` set arrives, or, once
  ``init_rx`` is set, when a good data or idle flit arrives. That data or idle
  flit is then handled as in section 5.4.
* A port that is up and receives a good init flit with ``init_rx`` clear has
  seen the far end restart. It restarts itself with ``init_rx`` already set,
  since the triggering flit counts.
* An init flit with ``init_rx`` set that arrives while the link is up is
  ignored.
* A fall of ``sw_rx_ready`` restarts the link with ``init_rx`` clear, also
  while the link is down (section 5.6).

A reset, and a restart with ``init_rx`` clear, start a quiet time of
``REPLAY_TIMEOUT`` cycles, counted from the cycle after the last cycle of the
reset or from the cycle after the restart. A flit whose trailer is taken
during the quiet time has all its slots freed as if the link were down. None
of its fields is taken, an init flit included. It requests no NAK and does
not count in ``RX_ERRORS``. The transmitter sends init flits meanwhile.

The quiet time is needed because a port that has lost its state cannot tell
an init flit with ``init_rx`` set that the far end sent before the reset from
a new one. Taking an old one brings the link up against a far end that is
about to restart on the port's own init flit, and the two ends can then lose a
slot silently and use credits that the switch granted before it regranted
them. The quiet time must outlast every flit that the far end sends before it
takes the port's first init flit, so ``REPLAY_TIMEOUT`` must exceed the
channel round trip by at least 64 cycles. The pipelines of the two ports add
up to about 31 cycles to the round trip when the line is paced, so 64 keeps a
margin of about 33 cycles. The reset value of 1024 covers the 510-cycle round
trip of in-rack copper. A restart caused by the far end's init
flit starts no quiet time, because every flit of the far end's earlier life
precedes that init flit in the channel.

A restart empties the replay window, sets the next sequence number and the
expected number to 0, clears the NAK state, sets the far credit counts and the
sent counts to zero, and sets each lane's relayed count as section 5.6 states.
The link is down from the cycle of the restart itself. Every restart counts
once in ``RESTARTS``, and a reset does not count.

At a restart seen from the far end only the slots of the init flit that
caused it are freed. A flit landing behind that init flit gets its own verdict
under the rules for a link that is down. Slots already linked onto lane lists
are still drained. At a fall of ``sw_rx_ready`` the whole pool is discarded,
including the flit that is landing.

The flit that is being issued when a restart occurs is completed. Because
issue runs up to 8 beats ahead of the line, one more data or idle flit can
follow it on the line before the first init flit. A restart in the cycle in
which a flit starts gives an init flit.

Data lost by a restart is at most the 32 flits of the replay window and the
flits in the channel, and at a fall of ``sw_rx_ready`` also the pool and the
flit that is landing.

5.6 Relayed credits
-------------------

For every lane the partition keeps the relayed count R (12 bits, sent in every
data and idle trailer) and the accepted count A (slots linked onto that lane
since the link started).

* Each grant on ``sw_rx_credit_*`` for lane L adds one to R[L].
* Each slot linked onto lane L adds one to A[L].
* At every link restart R[L] becomes R[L] - A[L] and A[L] becomes 0, so
  that the far transmitter starts from the credits that are still free in
  the switch. A grant taken in the cycle of the restart is added after it,
  which gives R[L] - A[L] + 1.
* When ``sw_rx_ready`` falls, the partition discards the pool's slots (lists
  and the flit landing), sets R and A to zero, and restarts the link with
  ``init_rx`` clear, so that the far end drops its old credits. R and A are
  then already zero when the restart applies R - A.

5.7 Drain
---------

Each cycle the drain sends the head slot of the lowest-numbered lane whose
list is not empty on ``sw_rx_*`` and frees that slot. It never waits on
credits, because every slot in the pool already has room in the switch. The
pool holds only flits that are landing or draining, so its occupancy stays at
or below 64 slots while the drain runs.

Each lane list keeps its slots in the order in which they were linked. When
the drain takes the only slot of a lane in the cycle in which a slot is
linked onto that lane, the linked slot becomes the head of the list.

With ``CONTROL`` bit 0 set the drain waits, so the far port must send no data
flits while the loopback is set. Slots that it sent before the write stay in
the pool and drain once the bit is cleared. A slot read from the pool never
meets a looped-back beat at ``sw_rx_*``, because the loopback starts only after
the drain's last read has left (section 6.4).

5.8 Known limitations
---------------------

The design has the following known limitations. Each needs a condition that
does not arise in normal operation with a conforming switch and far end.

* After an acknowledge, the timeout age of the new oldest flit is taken as the
  16-bit difference between the current cycle and the cycle of that flit's
  latest send. If that send lies 65,536 or more cycles back, the difference
  wraps, the age reads too low by a multiple of 65,536 and the timeout comes
  late. This can happen only while ``line_tx_ready`` is held low for that
  long.
* A lane field of ``LANES`` or above in the slot map of an accepted flit is
  linked onto no lane list. Its pool slot is neither drained nor freed until
  the next fall of ``sw_rx_ready`` discards the pool. Such a field can occur
  only when ``LANES`` is 6 or 7, and a conforming sender never sends one.

6 Registers
===========

6.1 Ring frames
---------------

Frames are 56 bits, with a separate valid.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
55:54      kind       0 read request, 1 write request, 2 response, 3 error
                      response
53         tag        echoed from request to response
52:50      cluster    on the outer ring, clusters still to pass before the
                      target; on the inner ring, 0
49:47      port       on the outer ring, the port number; on the inner ring,
                      nodes still to pass on the up path
46:40      address    register address
39:32      reserved   0
31:0       data       write data, or read data in a response
=========  =========  =======================================================

6.2 Outer ring and bridge
-------------------------

Each cluster registers the outer ring once on ``ring_clk``. A request whose
cluster field is not 0 passes with the field decremented. A response passes
unchanged. A request whose cluster field is 0 is for this cluster.

The bridge holds one access at a time. A request for this cluster that
arrives while the bridge is idle and open is taken, and its ring slot leaves
empty. A request that arrives while the bridge holds an access, or before the
bridge is open after a ring reset, leaves in its own slot as an error response.
The response of a taken access leaves in the first empty slot after it has
returned from the link half and the handshake between the halves has returned
to idle. The bridge is busy until that response has left.

Every response that leaves on the outer ring carries the tag, port and
address of its request, a cluster field of 0 and reserved bits of 0. A read
response carries the register's value, a write response the written data, and
an error response data 0.

The ring half and the link half exchange each access by a four-phase
request and acknowledge handshake with two-stage synchronizers. After a ring
reset the ring half is closed. It opens only after a flush handshake with the
link half, which the link half answers once it is idle and has discarded any
earlier response. Any response that arrives before the flush response is
dropped.

The link half sends the access onto the inner ring with the port field set to
the node's position on the up path (port k < 4 at position k, port k >= 4 at
position 11 - k) and its own tag. It answers with an error when no response
with its tag returns within 64 ``link_clk`` cycles, counted from the cycle in
which it sends the access onto the inner ring. It holds its acknowledge high
for at least 32 ``link_clk`` cycles.

After a reset of the link half alone, the link half never serves a request
that was already high when it left reset, since it may have served it before
the reset. If that request is still high 32 ``link_clk`` cycles later, the link
half answers it with an error (or as a flush) without using the inner ring.
Whether a write answered this way took effect before the reset is not
specified. The 32-cycle windows assume that ``link_clk`` runs at least about
2.5 times as fast as ``ring_clk``.

While the outer ring has empty slots, every taken access is answered within a
bounded time, and the bridge opens within a bounded time after a ring reset
ends. The bounds are given in Ischitella-LL Link-Layer Cluster: Interface,
sections 6.2 and 7.2.

6.3 Inner ring
--------------

Frames enter at ``u_port0``'s up path, climb the left column, turn at
``u_port3``, return on the down path, cross the spine at the south through
one register, climb the right column from ``u_port7`` to ``u_port4``, return
and end at the bridge. Every node registers the up path twice (at the input
and after the register access) and the down path once, so an access takes
26 ``link_clk`` cycles round the inner ring.

On the up path a node serves a request whose port field is 0 and passes a
request with the field decremented. It turns a read into a response with the
register's value, and a write into a response with the written data. An access
to an address that is not listed, or a write to a read-only register, gives an
error response and changes nothing. A node keeps the tag, port field, address,
reserved bits and data of the request in every response, apart from the read
value. Responses pass unchanged. A node in reset passes no frame.

6.4 Register map
----------------

Every partition has the registers of the following table, at the same
addresses.

=======  ==================  ====  ======  ===================================
Address  Name                Type  Reset   Contents
=======  ==================  ====  ======  ===================================
0x00     ``CONTROL``         rw    0       bit 0 switch-side loopback
0x01     ``REPLAY_TIMEOUT``  rw    1024    bits 15:0 cycles
0x02     ``LINK_STATUS``     ro    0       bit 0 link up, bit 1 init_rx, bit 2
                                           replay in progress, bits 13:8
                                           flits in the window, bits 23:16
                                           next sequence number
0x03     ``RX_STATUS``       ro    0       bits 7:0 expected number, bit 8 NAK
                                           outstanding, bits 23:16 pool slots
                                           in use
0x04     ``TX_FLITS``        rw    0       new data flits sent
0x05     ``TX_REPLAYED``     rw    0       flits replayed
0x06     ``RX_FLITS``        rw    0       data flits accepted
0x07     ``RX_ERRORS``       rw    0       flits with bad CRC or kind 3
0x08     ``NAKS_SENT``       rw    0       trailers built with a NAK
0x09     ``RESTARTS``        rw    0       link restarts
0x0A     ``SCRATCH``         rw    0       32 bits with no function
=======  ==================  ====  ======  ===================================

Bits of ``CONTROL`` and ``REPLAY_TIMEOUT`` that are not listed read as 0 and
ignore writes.

Counters are 32 bits and wrap. A write to a counter in the cycle in which it
counts sets the written value, and that cycle's count is lost. ``TX_FLITS``
and ``TX_REPLAYED`` count a flit when its beat 0 is issued, about 8 cycles
before it reaches the line. ``NAKS_SENT`` counts every trailer built with the
NAK flag, including a NAK that does not become outstanding. ``RX_ERRORS``
counts as section 5.4 states and ``RESTARTS`` as section 5.5 states.

With ``CONTROL`` bit 0 set, each beat that the partition's ``sw_tx`` port
flops take is sent on ``sw_rx_*`` in the next cycle instead of being staged,
its staging credit is returned, and the drain waits. The loopback starts in
the third cycle in which the bit is set. Beats taken in the first two cycles
are staged and sent on the line as usual, and the drain asks the pool for no
slot after the first cycle, so its last slot leaves on ``sw_rx_*`` one cycle
ahead of the first looped-back beat. Clearing the bit ends the loopback in the
same cycle, and the drain's first slot leaves three cycles after the last
looped-back beat. The cycles at the pins are given in Ischitella-LL Link-Layer
Cluster: Interface, section 6.4.

7 Switch-side latency
=====================

Every switch link has two stations in each direction between the partition's
port flop and the south-edge flop.

===========================  ======================================
Transmit (switch to link)    Edge after which the beat is held
===========================  ======================================
south-edge input flop        0
station A                    1
station B                    2
partition port flop          3
===========================  ======================================

Receive is the mirror: partition output flop 0, station B 1, station A 2,
south-edge output flop 3. Both directions are three cycles on every port.
Ready and credit signals pass through the same stages. With the loopback set,
a beat on ``sw<k>_tx_*`` before edge 0 is seen on ``sw<k>_rx_*`` after edge 7:
three cycles in, one in the partition, three out.

8 Floorplan and clocking
========================

8.1 Partition floorplan
-----------------------

``link_port`` is a rectangle of 220.1 x 126.6 um (core) at 52% starting
utilization. Utilization is standard-cell plus macro area over core area. The
plan's estimate of about 25,000 cells and 200 x 115 um is corrected here by the
first synthesis at 8 lanes, which gave 46,773 cells (7,450 flops). Most of the
excess is independent of the lane count: the two 256-bit CRC trees, the pool's
free map and slot records, the flit builder's issue pipeline and output buffer,
and the 32 send stamps of the replay window. At 6 lanes the same synthesis
gives 44,329 cells, still 1.8 times the estimate, so ``LANES`` stays at 8. The
core size is computed by the flow from the synthesized area, with flops counted
at their scan-flop area.

The following table gives the area that sets the size (flow run
link_port_place_3).

======================  ======  ==========  ==============================
Content                 Count   Area (um²)  Basis
======================  ======  ==========  ==============================
standard cells          46,773  6,840       first synthesis, scan flops
``fakeram_256x128``     4       5,620       16.72 x 84.0 um
``fakeregfile_128x64``  8       2,250       8.36 x 33.6 um
total                           14,710
core                            27,870      220.1 x 126.6 um, 52.8% placed
======================  ======  ==========  ==============================

The floorplan is described in R0, as placed in the left column. The line edge
is west and the spine edge east. The transmit path runs from the spine edge to
the line edge in the upper half, and the receive path runs back in the lower
half.

Both memory types have all their signal pins on the west edge in R0, on M4,
and block M1 to M4 only, so routes on M5 and M6 can pass over them. The
following table gives the placement of the memories.

===========  =====  ===========  =============================================
Memory       Count  Orientation  Placement
===========  =====  ===========  =============================================
replay       4      R0 and MY    band near the line edge, centred vertically,
                                 in two back-to-back pairs
staging      4      R0           upper half, near the spine edge
pool         4      R0           lower half, near the spine edge
===========  =====  ===========  =============================================

In a replay pair the pin-free edges of the two macros meet, and each macro
faces the logic on its own side of the pair. The band is 84 um tall and leaves
about 15 um above and below it. The receive path crosses the band on M5 and M6.
The staging and pool memories face the interior of the partition, and each
set of four stands in a row with room for pin access in front of every macro.

The following table gives the pins. Each bus is in bit order from south to
north.

==============================  =======================  ======
Pins                            Edge                     Layers
==============================  =======================  ======
``line_tx_*``                   west, upper half         M4, M6
``line_rx_*``                   west, lower half         M4, M6
``sw_tx_*``                     east, upper half         M4, M6
``sw_rx_*``                     east, lower half         M4, M6
``link_clk``                    east, middle             M6
``port_rst_n``, test ports      east, middle             M4
``ring_up_in_*``                south, near spine edge   M5
``ring_down_out_*``             south, near spine edge   M5
``ring_up_out_*``               north, near spine edge   M5
``ring_down_in_*``              north, near spine edge   M5
supply                          M6 straps                M6
==============================  =======================  ======

Each half of an east or west edge offers about 1,800 tracks on M4 and the
free two thirds of M6 for about 265 pins. Routing uses M2 to M6. The partition
leaves every third M6 track free for routes of the top, and its own power
straps stay on M6 and below.

In the right column the partition is placed in MY. Its line edge is then east
and its spine edge west. The south-to-north order of every bus and the north
and south sides of the ring pins are kept, so the ring chain of each column
lines up through the channels.

8.2 Cluster floorplan
---------------------

``link_cluster`` is 633.4 x 581.9 um (flow run link_cluster_route_3). Its
width is two partition outlines of 224.5 um, a spine of 180 um and two core
margins of 2.16 um, and its height four partition outlines of 131.0 um, three
channels of 9.98 um and a strip of 14 um under the bottom row and over the top
row. The strip carries the ring where it crosses the spine (118 bits between
the south edges of ``u_port0`` and ``u_port7``, and between the north edges of
``u_port3`` and ``u_port4``) and the bridge's links to ``u_port0`` and
``u_port7``. The plan's 580 x 500 um grew with the partition. The spine width
of 180 um is set by the south-edge pins (section 8.3): 4,384 pins on two of
every three M5 and M7 tracks. The bus plan confirms it.

Ports 0 to 3 form the left column from south to north, and ports 4 to 7 the
right column from north to south. The following table gives the placement,
with the lower-left corner of each partition outline in um.

=============  ======  ===========  ================
Instance       Column  Orientation  Corner
=============  ======  ===========  ================
``u_port0``    left    R0           (2.16, 14.02)
``u_port1``    left    R0           (2.16, 154.94)
``u_port2``    left    R0           (2.16, 295.87)
``u_port3``    left    R0           (2.16, 436.99)
``u_port4``    right   MY           (406.64, 436.99)
``u_port5``    right   MY           (406.64, 295.87)
``u_port6``    right   MY           (406.64, 154.94)
``u_port7``    right   MY           (406.64, 14.02)
=============  ======  ===========  ================

The channels between partitions are 9.98 um.

The line ports leave the die at the outer edge of each partition, ports 0 to 3
on the west edge and ports 4 to 7 on the east edge, at the heights of the
partition pins. The switch links leave the south edge of the spine in port
order, port 0 at the west. Because the right column is numbered from north to
south, the buses of the two columns nest without crossing, and the far pair
(port 3 and port 4) takes the middle of the edge. The clock, reset, ring and
test pins sit in the middle of the spine's south edge, between port 3 and
port 4.

The spine holds the south boundary along its south edge, the bridge of the
register ring and the reset synchronizers near the south, and the stations of
each bus along its route.

8.3 South-edge pin budget
-------------------------

The following table counts the pins of the south edge.

======================  =====
Pins                    Count
======================  =====
switch links, 8 x 530   4,240
outer ring, 2 x 57      114
clocks and resets       4
scan and test           26
total                   4,384
======================  =====

Pins on the south edge use the vertical layers M5 (pitch 48 nm) and M7 (pitch
64 nm), which give 20.8 + 15.6 = 36.5 tracks a micron. The switch links alone
would fill every track of about 120 um (4,240 / 36.5 = 116 um). The 180 um
spine offers about 6,560 tracks, so the 4,384 pins use 67% of them, and each
port gets 22.5 um (about 820 tracks) for its 530 pins.

Within the group of one port the pins stand in the order of the partition pins
that they reach, so that no bus crosses another on its way north and into its
partition. The group of a left-column port reads from west to east in the
south-to-north order of its partition pins. The group of a right-column port
reads from east to west, which reverses the bit order of the mirrored column at
the south edge.

8.4 Stations and bus routes
---------------------------

Each switch link has its south-boundary flops at the south edge and two
stations (``link_station``) along its route in the spine. The following table
gives the route from each port's group at the south edge to the middle of its
partition's spine edge, and the length that one cycle must cover with the
stations at one third and two thirds of the route.

==========  ====  ===============  ===============
Ports       Row   Route (um)       Per cycle (um)
==========  ====  ===============  ===============
0 and 7     0     75               25
1 and 6     1     220              75
2 and 5     2     370              125
3 and 4     3     520              175
==========  ====  ===============  ===============

The route is the height of the partition middle (62.5 + 125 x row um) plus the
run from the port's group to the spine edge (about 11, 34, 56 and 79 um). Buses
run north on M5 and M7 and turn onto M4 and M6 at the partition pins. No bus is
fed through a partition. Three banks of about 530 registers a port (the south
boundary and two stations) give about 12,700 registers in the spine. Their
data registers are clock-gated by valid. The bus plan lists for each port its
stations, layers, repeaters and feedthroughs.

8.5 Clocking
------------

``link_clk`` enters at the middle of the spine's south edge. A trunk runs north
to the middle of the spine and branches from there to the south boundary, the
stations, the bridge and the partitions' clock pins, which sit at the middle of
each partition's spine edge. Each partition pin is reached earlier than the
top's registers by that partition's own insertion delay, which its abstract
carries, so that registers on both sides of a boundary are clocked together.

The following table gives the targets of the link clock at SS.

=======================================  ===================================
Item                                     Target
=======================================  ===================================
insertion delay at the top's registers   about 300 ps
flat skew across a boundary              30 ps
port registers of each level             within 5% of the period (47 ps) of
                                         that level's mean arrival
=======================================  ===================================

The mean arrival of a level is the reference from which its port budgets are
measured. The longest branch, to ``u_port3`` and ``u_port4``, is about 520 um.

``ring_clk`` has a small tree of its own in the ring half of the bridge at the
south of the spine. It has no timing relation to ``link_clk``, and the only
crossings are the handshake of the bridge and the reset synchronizers, each
through ``synchronizer``. In ``func`` the ring ports count from the mean
arrival of the ``ring_clk`` registers and the crossings from no clock latency,
so the length of the ``ring_clk`` tree does not enter any functional path.

In ``shift`` both clock pins carry ``scan_clk`` on the same trees. Every
register of the top is a scan flop whose SE pin is held at 1, so it captures
SI, and the value on its D pin is never taken. The paths that shift uses are
the chain hops from QN to SI, ``scan_in`` to the first flop of each chain and
the last flop to ``scan_out``. The kit's scan flop has a hold check on D that
no condition disables, so the timer also checks the functional D paths in
``shift``. These are left timed, with no exception, because the chain of
delay buffers at the ``ring_clk`` port closes both kinds. The ring registers
receive ``ring_in_*`` and ``scan_in[11]``, whose budgets count from the mean
arrival of all registers, and the answer of the bridge's ``link_clk`` half,
and they drive ``ring_out_*``, ``scan_out[11]`` and the request of the
``link_clk`` half. The chain places them near the ``link_clk`` registers'
mean.

The chain's length is set twice. The clock-tree stage sizes it on placement
estimates, and the routed ECO stage cuts it again on the extracted layout. It
times every hold path into and out of the ring registers under the shift
constraints with one to eight of the chain's last buffers removed, and keeps
the cut with the best worst slack over SS and FF. On link_cluster_route_5 the
extracted ``link_clk`` tree came 118.6 ps faster at SS than its estimate, which
left the ring registers 199 ps after the ``link_clk`` mean at SS (58 ps at FF)
and shift hold 80.9 ps short. The routed ECO's trial on that layout
(link_cluster_eco_3) cut three of the 26 buffers, and the worst shift hold
into or out of the ring registers then read 21.2 ps in the ECO's own
timing. That trial's detailed route has not been run to the end. A buffer is worth about
35 ps at SS and 17 ps at FF, against the ``link_clk`` tree's ratio of 0.57, so
no single length centres the ring registers at both corners.

The last register of the shared reset pipeline, which drives ``port_rst_n`` of
every partition, is meant to be the one register of the top clocked apart from
the rest. The top's ECO stage on the global route (``TOP_ECO=1`` in the
release), ahead of the detailed route, hangs it, through a buffer of its own, from
the net of its own clock path that brings it closest to 180 ps ahead of its
leaf, and then repairs the hold of its outputs, which reach the stations
within a few tens of microns. It drives no top-level port, so the rule for
port registers does not apply to it.

The tree builder takes each clock gate as one sink and balances the registers
behind it against the free ones only coarsely. Each register bank of the spine
(the south boundary's and the stations') is therefore balanced as a whole: its
free registers (valid, lane, ready and credit) get a branch of their own from
the gate's clock input, and every bank is delayed to the latest bank's mean
by delay buffers ahead of its gate and that branch. The hold cells of the
switch inputs stand inside the fence of the bank whose register they feed.

A switch input needs hold delay at all because its budget counts from the
``link_clk`` mean with a minimum delay of 0, while its south-edge register is
clocked near that mean. At FF the 5% derates on about 450 ps of insertion,
early on the reference and late on the capturing register, and the 8 ps of
uncertainty ask for about 55 ps on the input. An HB2xp67 cell gives about
35 ps at FF and 70 to 95 ps at SS, so each cell costs more than twice its FF
value in setup at SS. The cells were sized on the global route's tree, whose
SS insertion the extraction found 119 ps shorter, and partly by the shift
session's 25 ps margin, which put four cells on some inputs. The routed ECO
stage takes cells off where hold at both corners keeps 10 ps without them.
The cure at the cause is the shorter tree of the table above.

Every register is in a scan chain. Each partition has four chains. The top
joins chain i of the four partitions in a column into one chain, which gives
chains 0 to 3 for the left column (``u_port0`` to ``u_port3``) and 4 to 7 for
the right (``scan_in[7:4]`` enters ``u_port7`` and ``scan_out[7:4]`` leaves
``u_port4``), and puts its own registers into chains 8 to 11, with the
``ring_clk`` registers alone in chain 11. During shift the three reset pins
are held low.

ASAP7's scan flop has only an inverted output, so every link of a chain
inverts. Patterns are loaded and unloaded with the lengths and inversions of
the following table, which the stitch reports of the flow give flop by flop.

=============  ================  ============================================
Chains         Length (flops)    ``scan_out`` against the bit shifted in
=============  ================  ============================================
partition 0-3  1,867 each        inverted
top 0-7        7,468 each        not inverted
top 8          4,292             not inverted
top 9 and 10   4,291 each        inverted
top 11         146               not inverted
=============  ================  ============================================

9 Power
=======

The partition grid has M1 and M2 rails and straps on M5 (vertical) and M6
(horizontal). Its supply pins are the M6 straps. The M5 straps cross the
memories and tap their M4 supply pins; each register file has strap pairs
about every 2 um over it, added on the routed partition. The top grid is a
mesh on M7, M8 and M9, fed from bump sites given as sources. M9 straps of
1.6 um run under the bumps, which stand on a 45 um grid for each net (VDD
shifted by 22.5 um in both directions against VSS). M8 straps of 1.8 um stand
every 12 um, and M7 straps every 21.6 um for each net. M7 reaches the
partitions' M6 pins through vias, and the grid feeds the spine's own rails
and straps, which follow the partition pattern.

The sign-off drop check of the top gives each partition's current to one node
at the partition's centre. The project's own check of the top grid
(``make check-top-drop``) spreads each partition's current over its M6 to M7
via arrays and the spine's current over the rest, and holds the top's share
below.

Static drops of the two levels add, so the 3% limit is shared out as in the
following table (millivolts at the nominal 0.7 V).

=================  ======  =========
Level              Share   Drop (mV)
=================  ======  =========
``link_port``      1.0%    7
``link_cluster``   2.0%    14
both               3.0%    21
=================  ======  =========

Memory power is taken as 5 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeregfile_128x64``, which is 4 x 5 + 8 x 3 = 44 mW a partition and 352 mW
in the cluster. These are estimates. The power of the logic comes from the
activity of the workload run.

10 Timing targets
=================

The following table gives the targets of both levels.

==================================  =========================================
Item                                Target
==================================  =========================================
setup                               SS, 0.63 V, 100 C, 5% OCV, 30 ps
                                    uncertainty
hold                                SS and FF, 8 ps uncertainty
memories                            typical view only, derated by 10%
``link_clk``, ``ring_clk``          0.941 ns and 5.0 ns in ``func``
``scan_clk``                        10.0 ns (100 MHz) in ``shift``
line ports                          380 ps input and output delay
switch ports                        470 ps input and output delay
ring ports                          2.5 ns input and output delay
every port in ``shift``             3.0 ns
loads                               4 fF (line and ring), 10 fF (switch)
driver of inputs                    ``BUFx4_ASAP7_75t_R``
SLVT cells                          at most 25% of the cells of each level
==================================  =========================================

Port delays apply at the top. Inside the cluster a switch port path has
941 - 470 - 30 = 441 ps, a line port path 531 ps and a ring port path 2,470 ps.
Synthesis maps to RVT cells first, and faster cells are used only where timing
needs them.

11 Port budgets of the partition
================================

Every port of ``link_port`` except the clock is registered on one side of the
boundary and registered again in the neighbouring partition or in the spine,
so each boundary hop is one ``link_clk`` cycle. The cluster's own port delays
(380 ps on the line side, 470 ps on the switch side, 2.5 ns on the ring) are
the starting point, and the partition's budgets are derived from them so that
a hop closes when each level meets its own budget.

Budgets at both levels count from the mean clock arrival at the level's own
registers. The partition's clock pin is fed early by the partition's insertion
delay, so the two means coincide to within the 30 ps flat skew allowed across
a boundary, and that skew is kept out of every hop. Once the 30 ps of setup
uncertainty and the 30 ps of skew are taken out, a hop has
941 - 30 - 30 = 881 ps to share between the partition and what lies outside
it. The partition's budget is the part that lies outside, plus the skew.

The estimates below are taken from the SS Liberty (0.63 V, 100 C, RVT) with
the 5% derate and without parasitics. They are used only to check that each
side's share is realistic.

=====================================  ========================
Element at SS                          Delay
=====================================  ========================
Flip-flop clock to output              about 75 ps
Flip-flop setup                        about 30 ps
``BUFx4`` into 12 um of M4 and 4 fF    about 60 ps
Repeated wire on M5 (``BUFx8``)        about 75 ps per 100 um
=====================================  ========================

11.1 Registered ports
---------------------

A port whose register sits at the pin, with no logic between, keeps 291 ps
inside the partition. That holds the clock-to-output or setup time, the port
buffer and up to about 50 um of wire from the register to the pin, with about
100 ps to spare. The other 590 ps belong to the top, and the budget is
590 + 30 = 620 ps. The switch links (``sw_*``), the ring outputs and
``scan_out`` are registered this way.

On the switch links the top's 590 ps cover the station's clock-to-output and
about 680 um of repeated wire into the partition, or about 740 um and the
station's setup out of it. The longest switch route, from ports 3 and 4 to the
south edge, is about 520 um in all, so the first station can stand anywhere
along it.

11.2 Line ports
---------------

The line pins face the cluster edge across a channel of at most 12 um. The
top adds one port buffer and that wire (about 60 ps) to the 380 ps outside
the cluster, so the budget is 380 + 60 + 30 = 470 ps. The partition keeps
441 ps, against 531 ps for a register at the cluster's own line pins. This
also covers ``line_tx_ready``, which reaches the flit builder's control logic.

11.3 Ring, reset and scan inputs
--------------------------------

The ring node decodes a frame between its input pins and its register, so the
ring inputs get the larger share. On a hop between two partitions the sending
side keeps 291 ps and the channel is allowed 60 ps, which leaves
881 - 291 - 60 = 530 ps for the receiving side. Its budget would be
941 - 30 - 530 = 381 ps, and it is set to 390 ps, which leaves 521 ps inside.
The hops that face the spine (the bridge into ``u_port0``, the spine register
between the columns, and ``u_port7`` back to the bridge) then give the top
360 ps in and 590 ps out, enough for about 370 um and 740 um of repeated wire.

``port_rst_n`` of every partition comes from the one final register of the
shared reset pipeline in the spine (section 2), through a buffer tree built at
placement. It takes the same 390 ps, which leaves 521 ps for the reset tree
inside the partition. The 360 ps outside must cover the clock-to-output of
the shared register and the branch of its buffer tree to the partition pin,
which is about 380 um of repeated wire. On the top's global route
(link_cluster_grt_8) the register stood in the spine's south half and its
branch to ``u_port3``'s pin took about 490 ps at SS, 161 ps over. The top's
ECO stage therefore clocks that register early (section 8.5), since its
outputs have setup to spare elsewhere, and repairs their hold in the same
step. ``scan_in`` and ``scan_out`` chain
from partition to partition in the same way as the ring and take the ring's
budgets in functional mode. At the top, the ``scan_in`` and ``scan_out`` ports
carry nothing in functional mode; their wires there are bounded by the 3.0 ns
that every port has in ``shift``, since the chain ends of ``u_port3`` and
``u_port4`` lie about 500 um from the south edge.

In ``shift`` the top's inputs, ``link_rst_n``, ``ring_rst_n`` and ``scan_in``
included, are data against the mean clock arrival with a minimum delay of 0,
and the bridge's crossings are paths within ``scan_clk``. The implementation
constraints waive hold on all of these, because in ``func`` the resets are
asynchronous, ``scan_in`` is idle and the crossings are synchronized. The
top's ECO stage therefore repairs hold once more with the shift constraints
loaded, before its functional repair, and leaves the line pins out of that
repair, since their nets carry no top cell. In that repair ``test_mode`` is
held at 1 on its loads other than the clock gates' test enables, which stay
free: a clock gate whose test enable is held at 1 passes no rising edge in
the flow's timer, which left the registers behind the gates untimed there
while sign-off times them (``scan_in`` into gated south flops missed hold by
67.4 ps in link_cluster_signoff_4).

11.4 Budgets
------------

The following table gives the budgets written into the partition's sign-off
configuration. Every input is driven by ``BUFx4_ASAP7_75t_R``, and every
minimum delay is 0, so hold is met with no help from outside.

====================================  =========  =======  =======  ========
Ports                                 Direction  Budget   Inside   Load
====================================  =========  =======  =======  ========
``sw_*``                              both       620 ps   291 ps   10 fF
``line_*``                            both       470 ps   441 ps   4 fF
``ring_up_in_*``,                     input      390 ps   521 ps
``ring_down_in_*``, ``scan_in``
``ring_up_out_*``,                    output     620 ps   291 ps   4 fF
``ring_down_out_*``, ``scan_out``
``port_rst_n``                        input      390 ps   521 ps
every port in ``shift``               both       5.1 ns   4.87 ns  as above
====================================  =========  =======  =======  ========

In ``shift`` a hop between two partitions must close in one 10 ns cycle of
``scan_clk``. With the same skew and channel allowances as above, the input
and output budgets together must reach 9970 + 30 + 60 = 10060 ps, and each
must cover the top's 3.0 ns and up to 1 ns of wiring across the cluster.
Both are met with 5.1 ns on each side.

``scan_en`` and ``test_mode`` are constants in both modes and need no budget.
The implementation flow times them on ``link_clk`` with no outside delay,
which is far tighter than the shift budget.

These are the first budgets. They are rebalanced once from flat timing across
both levels (section 11.5).

The line inputs run from the top's ports to the partition's pins with no top
cell between, so their hold at the top is the partition's alone. At the top
they are timed against the top's mean clock arrival, which at FF came 29 ps
ahead of the partition's registers (link_cluster_eco_1), and sign-off read
-10.2 ps there (flat timing -42.3 ps on link_cluster_route_4). The
partition's implementation constraints therefore repair the line inputs'
hold against a minimum delay of -45 ps; its sign-off keeps the budget of 0.
``line_tx_ready`` enables every register of the transmit output, and that
hold repair delays its whole fan-out tree: link_port_signoff_4 read -0.7 ps
of setup from it at SS. The implementation constraints therefore time it
against a maximum delay of 480 ps, 10 ps over its budget; sign-off keeps
470 ps.

11.5 Rebalanced budgets
-----------------------

Flat timing of link_cluster_route_5 with eight copies of link_port_route_4
(link_cluster_flat_2) splits the slack of every boundary pin at the
partition's budget. The partition's side runs from the pin to its register,
or for an output from its register to the pin, including the output buffer's
delay into the top's net. The top's side is the rest. A budget is moved only
where one side is short and the other has room, and the top's own port delays
(section 10) stay as they are. Setup is compared at SS, and hold at SS and FF.

Budgets are moved towards the partition where the top's side is short, because
the sign-off of the partition is the only check that holds either level to
them. The top is signed off against the partition's views, which the port
delays do not change (a slow view of link_port_route_4 written from the
rebalanced constraints is identical to the first). Where only the partition's
side is short, link_port_signoff_5 meets the budget and the flat slack of the
group is at least 112 ps. A looser budget there would only let a rebuild spend
the room of the top, and those budgets are kept. Each move covers the
shortfall of the top, rounded up to 10 ps (5 ps on the line outputs), unless
the room of the partition limits it.

The following table gives the functional budgets before and after, with the
flat slack of each side against the first budget. A budget is the maximum
port delay for setup and the minimum for hold. Each slack is the worst of the
eight copies at the corner shown, and the copy is named where the figure moved
a budget. All values are in ps.

==================  ========  =====  ==========  ====================  =========
Ports               Check     First  Rebalanced  Top side              Partition
==================  ========  =====  ==========  ====================  =========
``line_rx_*``       setup SS  470    500         -26.0 (``u_port3``)   8.5
``line_rx_*``       hold SS   0      -70         -68.2 (``u_port6``)   133.1
\                   hold FF                      -65.2 (``u_port6``)   53.2
``line_tx_ready``   setup SS  470    480         -21.4 (``u_port3``)   17.2
``line_tx_ready``   hold SS   0      -45         -66.2 (``u_port6``)   110.2
\                   hold FF                      -64.0 (``u_port6``)   54.1
``line_*`` outputs  setup SS  470    470         31.3                  -2.9
``line_*`` outputs  hold SS   0      -5          -1.3 (``u_port3``)    44.9
\                   hold FF                      9.0                   14.3
``sw_*`` inputs     setup SS  620    620         133.7                 -1.9
``sw_*`` inputs     hold FF   0      0           5.3                   19.6
``sw_*`` outputs    setup SS  620    620         255.7                 -22.5
``sw_*`` outputs    hold SS   0      -10         -36.7 (``u_port7``)   58.6
\                   hold FF                      -0.5 (``u_port2``)    13.7
``ring_up_in_*``    setup SS  390    570         -175.1 (``u_port7``)  236.2
``ring_down_in_*``  setup SS  390    390         22.5                  300.3
ring inputs         hold FF   0      0           5.4                   21.6
ring outputs        setup SS  620    620         82.4                  -94.1
ring outputs        hold FF   0      0           11.3                  23.4
``scan_in``         setup SS  390    390         95.2                  314.0
``scan_out``        setup SS  620    620         389.4                 -23.7
``port_rst_n``      setup SS  390    390         43.9                  20.5
==================  ========  =====  ==========  ====================  =========

The line inputs reach the partition pins with no top cell between, and the
top's side follows the clock arrival at each copy. The mean arrival at the
registers of ``u_port3`` and ``u_port2`` is 54.2 ps and 47.6 ps ahead of the
top registers at SS, and that of ``u_port6`` 36.5 ps behind them at FF,
against the 30 ps of section 8.5. One partition serves all eight copies, and
the budget of ``line_rx_*`` must take both extremes. Each of these pins has
its own path to a port register of the receive checker, which can trade hold
delay for setup. The pins closest on setup have hold to spare
(``line_rx_data[79]``, 8.5 ps of setup at SS and 106.0 ps of hold at FF), and
those closest on hold have setup to spare (``line_rx_data[248]``, 53.2 ps and
133.3 ps). Both moves therefore fit the receive path once its hold delay is
placed pin by pin.

``line_tx_ready`` enables every register of the transmit output through one
fan-out tree, and the top's side of this pin is short on both checks, on
different copies. Its move is held to the partition's room and takes the
implementation flow's former margins (480 ps and -45 ps) into sign-off. The
rest of the shortfall stays with the top (11.4 ps of setup at SS on
``u_port3`` and 19.0 ps of hold at FF on ``u_port6``). The flat misses of this
pin (-0.5 ps and -9.9 ps) can therefore be closed only at the top.

The up inputs of the ring come from the bridge at ``u_port0`` and from the
spine register between the columns at ``u_port7``. The top's side of these
hops is 156.3 ps and 175.1 ps short of the first budget. Their budget rises by
180 ps, which leaves the partition 56.2 ps on the figures above. The down
inputs keep 390 ps.

The switch outputs are short of hold on the spine's side by 36.7 ps at SS.
The partition has only 13.7 ps to give at FF, and they move by 10 ps. The top
keeps the rest at SS, where the flat hold of these ports passes by 75.0 ps.
The line outputs hold 5 ps past the clock for the 1.3 ps that the top lacks
at SS.

In ``shift`` both levels run on the functional tree, and flat timing shows the
same hold shortfalls (the line inputs of ``u_port6`` 64.2 ps at FF, the switch
outputs 36.7 ps at SS). The shift constraints therefore take the hold budgets
above for the line and switch ports. The setup budget of 5.1 ns stays, with at
least 1383.6 ps on the top's side.

With these budgets the implementation constraints carry no margins of their
own. The margins of section 11.4 are taken into sign-off for
``line_tx_ready`` and replaced by the new hold budget of ``line_rx_*``.
link_port_route_4 was built to the first budgets and met the rebalanced
ones except on ``line_rx_*`` (-26.5 ps of setup at SS and -11.0 ps of hold
at FF there). The partition's constraints of record carry the rebalanced
budgets since link_port_route_5, which meets them in every mode and corner
(link_port_signoff_6, worst setup +2.8 ps and hold +7.4 ps). Its hold
repair at the tree placed 2,338 buffers, against 554 for the first
budgets, most of them on the line inputs.


12 Derived sizes and margins
============================

12.1 Replay window
------------------

The 480 ns channel round trip of in-rack copper through both FEC sublayers is
510 cycles. A flit is retired when its acknowledge returns, which takes the
flit itself (16 cycles), the round trip (510), the wait for the next trailer of
the return direction (up to 16) and about 7 cycles of checking at both ends, or
about 549 cycles. The following table gives the resulting margins.

=========================================  ==============  ===================
Quantity                                   Value           Derivation
=========================================  ==============  ===================
window coverage at full datapath rate      512 cycles      32 x 16
retire time at 480 ns                      549 cycles      16 + 510 + 16 + 7
rate at 480 ns                             93%             512 / 549
longest round trip at full rate            about 470       512 - 16 - 16 - 7
                                           cycles
cycles a flit at the 200G line rate        about 21        16 / 0.75
window coverage at the line rate           about 680       32 x 21.3
                                           cycles
retire time at the line rate               about 560       21 + 510 + 21 + 7
                                           cycles
=========================================  ==============  ===================

A 200G line takes 200 of the 256 bits a cycle (212.5 Gb/s at 1.0625 GHz), so
the FEC sublayer holds ``line_tx_ready`` low about a quarter of the time. At the
line rate the window therefore covers the copper round trip with about 120
cycles to spare, while at full datapath rate it limits the rate to 93%. The
reset value of ``REPLAY_TIMEOUT`` (1024 cycles) lies above the retire time, so
no replay starts without an error.

Sequence numbers leave 127 numbers of newer range against a window of 32, and
credit counts leave 2047 against about 480 credits a lane.

12.2 Credits and buffers
------------------------

The staging credit loop is 12 cycles: three stages in, the port flop and
staging write, the scheduler's pick, the read that frees the entry, the owed
count, the credit register, three stages out and the switch's response. With
16 beats a lane, one lane can run at one beat a cycle with 4 beats to spare.

The link credit loop spans the far switch's buffer. A lane at full rate sends
15 slots every 16 cycles, so a 510-cycle loop needs 510 x 15 / 16, or about 480
credits a lane, in the switch's own buffer.

The pool holds the flit that is landing (at most 15 slots) and the slots that
wait to drain. The drain frees one slot a cycle, 16 in the time that 15 land,
so about 30 slots and those in the drain pipeline are in use at most. The bound
of 64 slots (section 5.7) doubles this, and half of the 128 slots stay free.

12.3 Trailer and wires
----------------------

The following table gives the trailer fields at 8 lanes.

=========================  ====
Field                      Bits
=========================  ====
kind, init_rx, reserved    4
slot map, 15 x 4           60
seq                        8
ack                        9
nak                        9
credits, 8 x 12            96
crc                        32
used                       218
reserved                   38
=========================  ====

The following table gives the switch-side wires of one port.

===============  ========================  =====
Interface        Signals                   Bits
===============  ========================  =====
transmit, in     valid, lane, data         260
transmit, out    ready, credit             5
receive, out     valid, lane, data         260
receive, in      ready, credit             5
one port                                   530
eight ports                                4,240
===============  ========================  =====

13 Resets of one clock domain
=============================

Each top reset may be asserted alone while the other clock domain and the
switch run. The rules below say what each keeps and loses, and a testbench
can check them. The cycle timing at the ports is given in Ischitella-LL
Link-Layer Cluster: Interface, section 7, and the minimum reset pulse in
section 2.

13.1 Link reset
---------------

``link_rst_n`` resets every partition, the stations, the south boundary, the
inner ring and the link half of the bridge.

* Every beat held in the cluster is lost: staging, replay windows, pools,
  stations and the flit on each line.
* No beat sent by a switch before the reset is delivered after it. Flits from
  before the reset that are still in a channel are dropped by the receiver,
  which takes no flit during its quiet time and only init flits after it
  until its link is up (section 5.5).
* ``CONTROL`` and ``REPLAY_TIMEOUT`` return to their reset values, and every
  counter returns to 0.
* After the reset every partition returns 16 staging credits for each lane,
  and every far end starts its relayed counts from zero.
* The ring domain runs on. An access that the bridge holds is answered exactly
  once. It is answered with an error when its request is still raised to the
  link half as that half leaves reset (section 6.2), and with its result when
  the answer had already crossed to the ring half.

13.2 Ring reset
---------------

``ring_rst_n`` resets the ring half of the bridge, including the register of
the outer ring.

* The link domain is not disturbed. No beat is lost, and registers and
  counters keep their values.
* Frames on the outer ring that reach the cluster during the reset are lost.
* An access that the bridge holds and has not answered when the reset takes
  effect gets no response. Whether it was performed is not specified.
* After the reset no response to an access taken before it leaves the cluster.
  Requests for the cluster are answered with an error until the bridge has
  completed its flush and opens.

13.3 Switch reset
-----------------

A reset of the switch core on either side of a port's link lowers
``sw<k>_rx_ready``.

* The pool of port k is discarded, including the flit that is landing, and its
  relayed counts restart from zero.
* Port k restarts its link with ``init_rx`` clear, so the far port restarts
  too. The far port's replay window and the flits in the channel towards
  port k are lost.
* Beats staged in port k are kept and sent once the link is up again, except
  those in flits that were in port k's replay window.
* The partition returns 16 - occupancy staging credits for each lane once it
  sees both ready signals high again.
* Every other port and the ring run on undisturbed.

In every case, beats of a lane are delivered in order, once and unchanged.
Beats are lost only at a reset or restart, and only from the places that the
rules above name.

14 Verification
===============

The self-checking testbench of ``link_cluster`` is written from this
specification, independently of the RTL. It loops the
line side of each port to a partner port through a channel model with delay,
FEC pacing of ``line_tx_ready`` and error injection. It drives the eight switch
ports with a switch model that grants credits as it drains, and it checks the
order and data of every lane and the reset rules of section 13. An assertion
holds the pool occupancy of every partition within 64 slots.

The following table lists the runs, each selected by ``+test=NAME``.

==================  ===========================================================
Run                 Content and check
==================  ===========================================================
``workload``        all lanes of all ports at a 256-cycle round trip with
                    ``line_tx_ready`` high. Prints
                    ``FIGURE slots_per_kcycle N``, the payload slots delivered
                    per 1000 cycles on the slowest port and direction, which
                    must be 937.5, one flit every 16 cycles. Its activity gives
                    the power figures.
``one_lane``        one lane alone at full rate, lane k on port k and then
                    lane k+4 on port k. The first window of 4,096 cycles must
                    give 937.5; the second, of 2,048 cycles, allows one flit
                    less.
``paced``           ``line_tx_ready`` paced at the 200G rate over a 510-cycle
                    round trip. The window must never stall the transmitter.
``crc_error``       one corrupted data flit on line 0 in full traffic at a
                    256-cycle round trip. Its first payload slot must reach
                    the switch on ``sw1_rx_*`` within 512 cycles (two round
                    trips) of the cycle in which its trailer left on
                    ``line0_tx_*``, and at most 64 cycles later than the
                    reference model predicts. The run prints this as
                    ``FIGURE crc_recovery_cycles N``. Ports 1 and 3 must then
                    deliver at full rate, at least 945 slots in the next
                    1,024 cycles. A data flit that loses
                    its trailer must draw exactly one NAK and one replay, a
                    corrupted idle flit on lines 0, 3, 4 and 7 one NAK each,
                    and a NAK sent after the next flit was accepted must
                    still carry the number expected at the error.
``replay_errors``   repeated errors and lost acknowledges during long replays,
                    and the timeout path
``link_reset``      ``link_rst_n`` in mid-traffic while the channels hold
                    flits, then a switch beat and a ring access in the first
                    cycle after the reset ends
``ring_reset``      ``ring_rst_n`` during a ring access, then an access in the
                    first cycle after the reset ends
``switch_reset``    a switch reset on one port in mid-traffic, with the far end
                    running, and a short and a long reset
``latency``         switch-side loopback on every port through ``CONTROL``.
                    Every port must show the same delay of 7 cycles.
``latency_ports``   marker beats through the loopback, each bit timed from
                    the port flop to the south-edge flop. Every port and
                    direction must take the same number of cycles, at most
                    3 (``make latency-ports``, also on the final netlists;
                    not one of the sign-off's bench runs).
``registers``       reset value, access type and width of every register,
                    unlisted addresses, and a second access while the bridge
                    is busy. Every counter is preset with its upper bits set
                    before the counted traffic. Both resets are then held
                    and every model is cleared, and ``CONTROL`` bit 0 is set
                    and cleared 16 times each on ports 0 and 7 while the
                    partner's last burst drains and the port's own switch
                    sends a slot in every cycle. Every slot must reach a
                    switch exactly once, in order and unchanged, either
                    looped back in 7 cycles or over the line, and every
                    staging credit and switch entry must come back.
``holds``           long ``line_tx_ready`` holds, a staging lane filled to 16
                    beats across a switch reset (on port 3 with a different
                    count in each lane, every lane getting its 16 credits
                    back), repeated NAKs for one error
                    while a replay runs, and a bounded burst held in the pool
                    by the loopback (about 58 slots) and then released in
                    order
==================  ===========================================================

A ring write to a counter in the cycle in which it counts, and a
``LANES`` other than 8, are not exercised by any run yet.

Two Murphi models check the replay, ordering and initialization rules before
the RTL of the replay, checker and pool units is written. ``link_message``
models two ports exchanging flits over channels that lose and corrupt them,
with a reset or a switch reset at either end, and treats any message that a
state does not expect as an error. ``receive_pipeline`` models the receiver
and pool cycle by cycle, with all their tables and only the stalls and bypasses
stated in section 5. Both check ownership of every slot, data, order and
deadlock at the smallest size at which requests collide, and run by
``make model`` outside CI. Each counterexample becomes a testbench run.

To stay within five minutes each, the models leave out the following.
``link_message`` has one lane, a channel of one flit each way, data from port 0
only, a window of 2, and one reset of either kind. Its quiet time is abstract
(at least one round trip), so the 64-cycle margin of section 5.5 is not
checked there. ``receive_pipeline`` has a pool of 8 slots, flits of two payload
slots, two lanes, one reset of either kind, and allocates the lowest free slot.
With any free slot allocated it passes in about 5 minutes with one reset and
10 minutes with both, which ``make model`` does not run. Neither model has
credits in the pipeline or the looped beat path.

The models found three faults in earlier rules, each kept as a constant that
restores the old rule and fails. A freshly reset port took a stale init flit
and came up, and a slot was lost on a live link (fixed by the quiet time of
section 5.5, ``QUIET_TIME``). The drain and the link walk lost a list head when
the only slot of a lane was drained in the cycle a slot was linked onto it
(fixed by the head bypass of section 5.7, ``HEAD_BYPASS``, which the RTL
already had). Far data landing while the loopback held the drain overflowed the
pool (the far port must send no data flits while ``CONTROL`` bit 0 is set,
``FAR_DATA_IN_LOOPBACK``).

Mutants and coverage are part of every landing: the testbench must cover at
least 90% of the RTL's lines and branches, and no line or branch is excluded
by the project. A scan shift simulation covers every chain of both levels, and
a short four-state simulation checks that no control output is unknown after
reset.

14.1 RTL freeze
---------------

The RTL was frozen at the state of commit a1d04bb (``rtl/`` and ``macros/``),
which the first routed partition and top were built from. A later change to
the RTL needs a reason from a run report, a review finding or a failing test,
and the run record that gives the reason names the change. One change has
been made since, at 871666f: the loopback gate of section 6.4, for the
failing loopback case that the ``registers`` run now carries (run record
link_port_route_6).
