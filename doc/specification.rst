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

Reset timing on ``link_clk``: if ``link_rst_n`` is sampled high at edge t for
the first time, the synchronized link reset is released after edge t+1, and
``port_rst_n`` of every partition and the reset of the bridge's link half are
released after edge t+4 (a two-stage synchronizer followed by a three-stage
reset pipeline of equal depth for every partition). The stations and the south
boundary are released together with the partitions. Assertion takes the same
number of cycles.

The modes are ``func`` and ``shift``. In ``shift`` both clock pins carry
``scan_clk``, ``scan_en`` and ``test_mode`` are high, clock gates are enabled
through their test pin, and the reset synchronizers are bypassed so that the
reset pins reach the registers directly. ``test_mode`` is low in ``func``.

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

* A beat that arrives while its receiver is in reset, or while the switch
  link is down, is discarded.
* A fall of either ready restarts the credits of both directions. Each side
  forgets the credits it holds.
* A receiver grants its free entries afresh, one credit a cycle, only once
  both ready signals are high again.

The partition therefore returns ``16 - occupancy`` staging credits for each
lane after each restart of the switch link, and one credit for every staging
entry freed after that. While ``sw_rx_ready`` is low the partition drains
nothing to the switch and ignores credit grants (section 5.6).

Credits returned on ``sw_tx_credit_*`` are one per cycle at most, lowest lane
first among lanes that are owed credits.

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
entry in one cycle (section 6).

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
into exactly one trailer.

5.2 Far credits
---------------

Link credits are the far switch's own. Each partition counts the grants its
switch returns on ``sw_rx_credit_*`` and relays the cumulative count of every
lane in every data and idle trailer (section 5.6). The transmitter keeps, for
every lane, the newest count received and the number of slots it has sent on
that lane since the link started. It sends a slot on a lane only while the
difference is between 1 and 2047. A received count is taken only when it is
newer than the one held.

5.3 Acknowledge, NAK and replay
-------------------------------

The window holds the flits from the oldest unacknowledged number up to the
next number. It holds 32 flits at most.

* An acknowledge with number a retires every flit before a, when a lies from
  the oldest unacknowledged number to the next number. Otherwise it is
  ignored.
* A NAK for number n starts a replay from n when n lies in the window after
  the acknowledge of the same trailer has been applied, and n is not the
  number that the latest replay started from while that flit is still in the
  window. Otherwise it is ignored.
* A replay sends flit n and every younger flit in the window again, in
  order, and then continues with new flits. A NAK that starts a replay
  during another replay takes effect at the next flit boundary.
* The timeout runs while the window is not empty, from the latest send of
  the oldest unacknowledged flit. When it reaches ``REPLAY_TIMEOUT`` cycles, a
  replay starts from the oldest unacknowledged flit.

A replayed flit keeps its payload beats, slot map and sequence number. Its
kind, acknowledge, NAK, credit fields and CRC are built afresh.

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
* data flit behind (a duplicate), or idle flit: all slots are freed, and no
  NAK is requested;
* in every case above, the acknowledge, NAK and credit fields are taken.

A flit with bad CRC, or a kind of 3, has all its slots freed and requests a
NAK for the expected number while the link is up. Its fields are not taken.

Only one NAK is outstanding at a time. A requested NAK is outstanding from the
trailer that carries it until the expected flit arrives or ``REPLAY_TIMEOUT``
cycles have passed. Meanwhile no further NAK is requested.

A flit whose ``line_rx_start`` comes before its beat 15 is abandoned: its
slots are freed as for a bad CRC, and the beat with start begins a new flit.

5.5 Initialization and restart
------------------------------

After reset and after every restart, the link is down. The port sends init
flits, with ``init_rx`` set once it has received an init flit since the
reset or restart. While the link is down the receiver takes nothing but init
flits with good CRC.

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

A restart empties the replay window, sets the next sequence number and the
expected number to 0, clears the NAK state, sets the far credit counts and the
sent counts to zero, frees the slots of the flit that is landing, and sets each
lane's relayed count as section 5.6 states. Slots already linked onto lane
lists are still drained. Data lost by a restart is at most the 32 flits of the
replay window and the flits in the channel.

5.6 Relayed credits
-------------------

For every lane the partition keeps the relayed count R (12 bits, sent in every
data and idle trailer) and the accepted count A (slots linked onto that lane
since the link started).

* Each grant on ``sw_rx_credit_*`` for lane L adds one to R[L].
* Each slot linked onto lane L adds one to A[L].
* At a link restart triggered by the far end, R[L] becomes R[L] - A[L] and
  A[L] becomes 0, so that the far transmitter starts from the credits that
  are still free in the switch.
* When ``sw_rx_ready`` falls, the partition discards the pool's slots (lists
  and the flit landing), sets R and A to zero, and restarts the link with
  ``init_rx`` clear, so that the far end drops its old credits.

5.7 Drain
---------

Each cycle the drain sends the head slot of the lowest-numbered lane whose
list is not empty on ``sw_rx_*`` and frees that slot. It never waits on
credits, because every slot in the pool already has room in the switch. The
pool holds only flits that are landing or draining, so its occupancy stays at
or below 64 slots.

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
bridge is open after a ring reset, leaves in its own slot as an error response
with its tag, port and address. The response of a taken access leaves in the
first empty slot after it returns from the link half.

The ring half and the link half exchange each access by a four-phase
request and acknowledge handshake with two-stage synchronizers. After a ring
reset the ring half is closed. It opens only after a flush handshake with the
link half, which the link half answers once it is idle and has discarded any
earlier response. Any response that arrives before the flush response is
dropped.

The link half sends the access onto the inner ring with the port field set to
the node's position on the up path (port k < 4 at position k, port k >= 4 at
position 11 - k) and its own tag. It answers with an error when no response
with its tag returns within 64 cycles.

6.3 Inner ring
--------------

Frames enter at ``u_port0``'s up path, climb the left column, turn at
``u_port3``, return on the down path, cross the spine at the south through
one register, climb the right column from ``u_port7`` to ``u_port4``, return
and end at the bridge. Every node registers both paths once.

On the up path a node serves a request whose port field is 0 and passes a
request with the field decremented. It turns a read into a response with the
register's value, and a write into a response with the written data. An access
to an address that is not listed, or a write to a read-only register, gives an
error response and changes nothing. Responses pass unchanged. A node in reset
passes no frame.

6.4 Register map
----------------

=======  =================  ====  ======  ====================================
Address  Name               Type  Reset   Contents
=======  =================  ====  ======  ====================================
0x00     ``CONTROL``        rw    0       bit 0 switch-side loopback
0x01     ``REPLAY_TIMEOUT`` rw    1024    bits 15:0 cycles
0x02     ``LINK_STATUS``    ro    -       bit 0 link up, bit 1 init_rx, bit 2
                                          replay in progress, bits 13:8 flits
                                          in the window, bits 23:16 next
                                          sequence number
0x03     ``RX_STATUS``      ro    -       bits 7:0 expected number, bit 8 NAK
                                          outstanding, bits 23:16 pool slots
                                          in use
0x04     ``TX_FLITS``       rw    0       new data flits sent
0x05     ``TX_REPLAYED``    rw    0       flits replayed
0x06     ``RX_FLITS``       rw    0       data flits accepted
0x07     ``RX_ERRORS``      rw    0       flits with bad CRC or kind
0x08     ``NAKS_SENT``      rw    0       trailers sent with a NAK
0x09     ``RESTARTS``       rw    0       link restarts
0x0A     ``SCRATCH``        rw    0       32 bits with no function
=======  =================  ====  ======  ====================================

Counters are 32 bits and wrap. A write to a counter in the cycle in which it
counts sets the written value, and that cycle's count is lost.

With ``CONTROL`` bit 0 set, each beat that the partition's ``sw_tx`` port
flops take is sent on ``sw_rx_*`` in the next cycle instead of being staged,
its staging credit is returned, and the drain waits.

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

(Derived sizes, floorplan and clock plan follow the architecture plan and are
completed with the first synthesis.)
