.. ======================================================================
.. interface.rst    Ports, registers and transfer timing of Ischitella-LL
.. ======================================================================

================================================
Ischitella-LL Link-Layer Cluster: Interface
================================================

1 Design
========

``link_cluster`` is seen from outside as eight ports and one register ring.
Each port has a switch link on the south edge and a line link on the west edge
(ports 0 to 3) or the east edge (ports 4 to 7). ``link_port`` is one such port
with its node of the inner register ring. Every port except the outer ring
runs on ``link_clk``. The outer ring runs on ``ring_clk``, which is
asynchronous to ``link_clk``.

Cycle n of a clock begins at its rising edge n. A register loaded at edge n
holds its new value during cycle n, and an input driven during cycle n is
sampled at edge n + 1. The tables below give signals by cycle. A lane, data or
frame output is undefined while its valid is low, and every valid output is
low in reset. ``line_tx_start`` has a meaning only while ``line_tx_valid`` is
high.

2 Top ports
===========

Ports repeat for every port number k from 0 to 7. Directions are seen from the
cluster. The following table lists every port of ``link_cluster``.

=========================  ===  =====  ========  ========  ==============================
Port                       Dir  Width  Clock     In reset  Function
=========================  ===  =====  ========  ========  ==============================
``sw<k>_tx_valid``         in   1      link      ignored   beat from the switch
``sw<k>_tx_lane``          in   3      link      ignored   its lane
``sw<k>_tx_data``          in   256    link      ignored   its slot
``sw<k>_tx_ready``         out  1      link      0         partition k out of reset
``sw<k>_tx_credit_valid``  out  1      link      0         one staging credit
``sw<k>_tx_credit_lane``   out  3      link      -         its lane
``sw<k>_rx_valid``         out  1      link      0         beat to the switch
``sw<k>_rx_lane``          out  3      link      -         its lane
``sw<k>_rx_data``          out  256    link      -         its slot
``sw<k>_rx_ready``         in   1      link      ignored   switch out of reset
``sw<k>_rx_credit_valid``  in   1      link      ignored   one grant of a switch entry
``sw<k>_rx_credit_lane``   in   3      link      ignored   its lane
``line<k>_tx_valid``       out  1      link      0         beat to the FEC sublayer
``line<k>_tx_start``       out  1      link      1         beat 0 of a flit
``line<k>_tx_data``        out  256    link      -         beat
``line<k>_tx_ready``       in   1      link      ignored   FEC sublayer takes the beat
``line<k>_rx_valid``       in   1      link      ignored   beat from the FEC sublayer
``line<k>_rx_start``       in   1      link      ignored   beat 0 of a flit
``line<k>_rx_data``        in   256    link      ignored   beat
``ring_in_valid``          in   1      ring      ignored   outer ring frame valid
``ring_in_frame``          in   56     ring      ignored   outer ring frame
``ring_out_valid``         out  1      ring      0         outer ring frame valid
``ring_out_frame``         out  56     ring      -         outer ring frame
``link_clk``               in   1      -         -         1.0625 GHz
``ring_clk``               in   1      -         -         200 MHz
``link_rst_n``             in   1      async     -         link domain reset, active low
``ring_rst_n``             in   1      async     -         ring domain reset, active low
``scan_en``                in   1      -         -         scan shift enable
``test_mode``              in   1      -         -         high in ``shift``
``scan_in``                in   12     scan      -         chains 0 to 11
``scan_out``               out  12     scan      -         chains 0 to 11
=========================  ===  =====  ========  ========  ==============================

Chains 0 to 3 pass through the left column, chains 4 to 7 through the right
column, and chains 8 to 11 hold the top's own registers. In ``func``,
``scan_en`` and ``test_mode`` are low.

3 Partition ports
=================

The following table lists every port of ``link_port``. All of them run on
``link_clk``.

=========================  ===  =====  ========  =====================================
Port                       Dir  Width  In reset  Function
=========================  ===  =====  ========  =====================================
``sw_tx_valid``            in   1      ignored   beat from station B
``sw_tx_lane``             in   3      ignored   its lane
``sw_tx_data``             in   256    ignored   its slot
``sw_tx_ready``            out  1      0         partition out of reset
``sw_tx_credit_valid``     out  1      0         one staging credit
``sw_tx_credit_lane``      out  3      -         its lane
``sw_rx_valid``            out  1      0         beat towards the switch
``sw_rx_lane``             out  3      -         its lane
``sw_rx_data``             out  256    -         its slot
``sw_rx_ready``            in   1      ignored   switch ready, three cycles late
``sw_rx_credit_valid``     in   1      ignored   one grant of a switch entry
``sw_rx_credit_lane``      in   3      ignored   its lane
``line_tx_valid``          out  1      0         beat to the FEC sublayer
``line_tx_start``          out  1      1         beat 0 of a flit
``line_tx_data``           out  256    -         beat
``line_tx_ready``          in   1      ignored   FEC sublayer takes the beat
``line_rx_valid``          in   1      ignored   beat from the FEC sublayer
``line_rx_start``          in   1      ignored   beat 0 of a flit
``line_rx_data``           in   256    ignored   beat
``ring_up_in_valid``       in   1      ignored   up path in, south edge
``ring_up_in_frame``       in   56     ignored
``ring_up_out_valid``      out  1      0         up path out, north edge
``ring_up_out_frame``      out  56     -
``ring_down_in_valid``     in   1      ignored   down path in, north edge
``ring_down_in_frame``     in   56     ignored
``ring_down_out_valid``    out  1      0         down path out, south edge
``ring_down_out_frame``    out  56     -
``link_clk``               in   1      -         link clock
``port_rst_n``             in   1      -         synchronous reset, active low
``scan_en``                in   1      -         scan shift enable
``test_mode``              in   1      -         high in ``shift``
``scan_in``                in   4      -         four chains
``scan_out``               out  4      -         four chains, driven low in the RTL
=========================  ===  =====  ========  =====================================

Every data and control port of ``link_port`` connects to one register in the
partition with nothing but buffers between. A value on an input in cycle n is
held by its port flop in cycle n + 1, and an output register loaded at edge n
drives its port in cycle n. The switch ports of partition k are three cycles
from the top's ``sw<k>_*`` ports in each direction, and its line ports are the
top's ``line<k>_*`` ports.

4 Switch links
==============

4.1 Beats and credits
---------------------

A beat is transferred in every cycle in which valid is high while the switch
link is up, and its receiver takes it without back-pressure. A sender sends a
beat of a lane only against a credit of that lane. Each cycle with
``credit_valid`` high carries one credit for ``credit_lane``. The partition
holds 16 staging entries a lane and returns at most one staging credit a cycle.
The switch may grant one entry a cycle.

The following table follows a beat of lane 2 from the switch into staging and
its credit back to the switch.

=============  ================  ================================================
Cycle          Place             Event
=============  ================  ================================================
-1             top               switch drives ``sw<k>_tx_valid`` 1, lane 2,
                                 data X
0              south boundary    input flop holds X
1              station A         holds X
2              station B         holds X, drives the partition pin
3              partition         port flop holds X
4              partition         X is written to staging
f >= 5         partition         X is read into a flit slot and its entry freed
f + 2          partition         ``sw_tx_credit_valid`` 1, lane 2
f + 5          top               ``sw<k>_tx_credit_valid`` 1, lane 2, in cycle 10
                                 at the earliest
f + 6          partition         X on ``line_tx_data`` while ``line_tx_ready``
                                 has been high, in cycle 11 at the earliest
=============  ================  ================================================

The switch can drive the next beat that this credit allows in cycle 11 at the
earliest, so the loop is 12 cycles, against 16 entries a lane.

The following table follows a beat of lane 5 from the pool to the switch and a
later grant back into the relayed count.

=============  ================  ================================================
Cycle          Place             Event
=============  ================  ================================================
0              partition         output flop drives ``sw_rx_valid`` 1, lane 5,
                                 data Y
1              station B         holds Y
2              station A         holds Y
3              top               ``sw<k>_rx_valid`` 1, lane 5, data Y, taken by
                                 the switch
c              top               switch drives ``sw<k>_rx_credit_valid`` 1,
                                 lane 5
c + 1 to c+3   spine             south boundary, station A, station B
c + 4          partition         port flop holds the grant
c + 5          partition         relayed count R[5] is one higher and goes into
                                 the next trailer that is built
=============  ================  ================================================

The cycle in which a trailer is built is given in Ischitella-LL Link-Layer
Cluster: Specification, section 5.1.

4.2 Ready and restart
---------------------

Each ready is a level that says its receiver is out of reset. A ready is
seen three cycles late on the other side, behind every beat and credit that
was sent before it changed. The switch link is up, as seen at one place, while
both ready signals are high there.

The switch keeps the rules of Ischitella-LL Link-Layer Cluster:
Specification, section 3.3, seen at the top ports. They include a minimum of
16 cycles for which ``sw<k>_rx_ready`` stays low. The partition sends credits
up to cycle 3 of the table below and beats up to cycle 5, and these reach the
top up to cycle 8. The 16-cycle minimum covers them with margin.

The partition keeps these rules.

* From the cycle after its port flop shows ``sw_rx_ready`` low, it drives no
  credit on ``sw_tx_credit_*`` and ignores grants. The drain reads nothing
  more from the pool, but the beats that it read up to that cycle still leave
  on ``sw_rx_*`` in the next two cycles.
* In the cycle after its port flop shows the ready low, it discards the
  pool, including the flit that is landing, sets R and A to zero and restarts
  its link with ``init_rx`` clear.
* Once it sees both ready signals high, it returns 16 - occupancy staging
  credits for each lane, one a cycle and lowest lane first, and after that one
  credit for every entry freed.

The following table shows a switch that lowers ``sw<k>_rx_ready`` in cycle -1
and raises it again in cycle g - 1, where g is at least 16.

=============  ================  ================================================
Cycle          Place             Event
=============  ================  ================================================
-1             top               ``sw<k>_rx_ready`` 0, switch forgets its staging
                                 credits and sends no beat
0 to 2         spine             the low ready passes the south boundary and the
                                 stations
3              partition         port flop shows the ready low, last slot read
                                 from the pool, last credit on
                                 ``sw_tx_credit_*``
4              partition         pool discarded, R and A zero, link restart,
                                 no credit, grants ignored
4 to 5         partition         last two beats on ``sw_rx_*``, read from the
                                 pool in cycles 2 and 3
6              partition         ``sw_rx_valid`` 0 from here
up to 6        top               last credits, discarded by the switch
up to 8        top               last beats, discarded by the switch
g - 1          top               ``sw<k>_rx_ready`` 1, switch may grant from this
                                 cycle
g + 3          partition         port flop shows the ready high, first grant
                                 counted
g + 5          partition         first staging credit (lane 0 first) at the
                                 partition pin, at the earliest
g + 8          top               first staging credit on ``sw<k>_tx_credit_*``
=============  ================  ================================================

The partition's own ``sw_tx_ready`` falls only in reset, when the stations
and the south boundary are reset with it (section 7.1).

5 Line links
============

5.1 Transmit
------------

``line_tx_valid`` is high in every cycle outside reset and 0 in reset. In
reset ``line_tx_start`` is 1, because the output register already holds beat 0
of the first init flit, but it has no meaning while ``line_tx_valid`` is 0. A
beat is transferred in a cycle in which ``line_tx_valid`` and
``line_tx_ready`` are both high.
Otherwise the beat and ``line_tx_start`` are held. ``line_tx_start`` marks
beat 0 of every flit, and flits follow each other without gaps. Beats 0 to 14
are the payload slots and beat 15 is the trailer.

The following table shows one flit while the FEC sublayer holds
``line_tx_ready`` low for two cycles.

=====  ==========  ==========  ===============  ===========
Cycle  ``ready``   ``start``   Beat             Transferred
=====  ==========  ==========  ===============  ===========
0      1           1           0                yes
1      1           0           1                yes
2      0           0           2                no
3      0           0           2                no
4      1           0           2                yes
5      1           0           3                yes
6-16   1           0           4 to 14          yes
17     1           0           15 (trailer)     yes
18     1           1           0 of next flit   yes
=====  ==========  ==========  ===============  ===========

5.2 Receive
-----------

The receiver has no ready. It takes a beat in every cycle in which
``line_rx_valid`` is high, and beats may come with gaps.

* A beat with ``line_rx_start`` is beat 0 of a flit. The next 15 beats taken
  are beats 1 to 15.
* A start before beat 15 abandons the flit in progress, and its slots are
  freed. It does not count in ``RX_ERRORS`` and requests no NAK. The next
  data flit then arrives out of sequence and requests the NAK. The beat with
  start begins a new flit.
* After reset, and after beat 15, a beat without start is discarded.

The trailer fields and the rules for taking them are given in
Ischitella-LL Link-Layer Cluster: Specification, section 4.3.

5.3 Fixed flits
---------------

The CRC of the flit format has the parameters of CRC-32/MPEG-2 (check value
0x0376E6E7 over the ASCII string 123456789). The following table gives
flits whose payload beats are all zero, with the low 32 bits of the trailer
and the CRC in trailer bits 255:224. A port sends the first flit after every
reset and restart with ``init_rx`` clear.

==========================  =================  ==============
Flit                        Trailer bits 31:0  CRC
==========================  =================  ==============
init, ``init_rx`` clear     0x00000002         0xE8D391DC
init, ``init_rx`` set       0x00000006         0xFBD7E700
all fields zero             0x00000000         0xE151AAB2
==========================  =================  ==============

6 Register ring
===============

6.1 Frames
----------

Frames are 56 bits with a separate valid. The following table gives the
fields.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
55:54      kind       0 read request, 1 write request, 2 response, 3 error
                      response
53         tag        echoed from request to response
52:50      cluster    on the outer ring, clusters still to pass before the
                      target. On the inner ring, 0.
49:47      port       on the outer ring, the port number. On the inner ring,
                      nodes still to pass on the up path.
46:40      address    register address
39:32      reserved   0
31:0       data       write data, or read data in a response
=========  =========  =======================================================

A response on the outer ring carries the tag, port and address of its request,
a cluster field of 0 and reserved bits of 0. A read response carries the
register's value, a write response the written data, and an error response
data 0.

6.2 Outer ring and bridge
-------------------------

Each cluster registers the outer ring once. A frame on ``ring_in_*`` in ring
cycle n leaves on ``ring_out_*`` in cycle n + 1, with these changes.

* A request whose cluster field is not 0 passes with the field decremented.
* A response passes unchanged.
* A request whose cluster field is 0 is taken when the bridge is idle and
  open, and its slot leaves empty. Otherwise it leaves in its own slot as an
  error response with its tag, port and address.
* The response of a taken access leaves in the first empty slot after it
  returns from the link half.

The bridge is busy from the cycle after it takes a request until its response
has left. The response leaves in the first empty slot after the handshake
between the halves has returned to idle, so a request in the next slot finds
the bridge idle. While the outer ring has empty slots, the response of a taken
access leaves within 20 ring cycles of the cycle in which the request was on
``ring_in``. An error after the 64-cycle timeout of the link half leaves within
26 ring cycles, and an access caught by a link reset is answered within 26 ring
cycles after ``link_rst_n`` rises. These bounds hold at the clocks of
Ischitella-LL Link-Layer Cluster: Specification, section 2, and include one
extra cycle for each synchronizer crossing.

The following table shows a read of ``TX_FLITS`` (address 0x04) of port 5
with tag 1, on ``ring_clk``. Cycles marked "about" depend on the phase of the
two clocks.

=============  ==============================================================
Ring cycle     Event
=============  ==============================================================
-1             ``ring_in``: kind 0, tag 1, cluster 0, port 5, address 0x04
0              bridge takes the request, ``ring_out_valid`` 0, request raised
               to the link half
about 1        link half sees the request after its two synchronizer stages
               and sends the access onto the inner ring
about 7        response back at the link half, 26 ``link_clk`` cycles later,
               acknowledge raised
about 8        ring half sees the acknowledge after its two synchronizer
               stages, takes the answer and lowers the request
about 14       link half lowers the acknowledge, at least 32 ``link_clk``
               cycles after raising it
about 15       ring half sees the acknowledge low, handshake back at idle
about 16       ``ring_out``: kind 2, tag 1, cluster 0, port 5, address 0x04,
               data the value of ``TX_FLITS``. A request in the next slot can
               be taken.
=============  ==============================================================

6.3 Inner ring and nodes
------------------------

The link half sends an access with the port field set to the node's position
on the up path (port k < 4 at position k, port k >= 4 at position 11 - k) and
its own tag. A node registers the up path twice, once at the input and once
after the register access, and the down path once. A frame on
``ring_up_in_*`` in cycle n leaves on ``ring_up_out_*`` in cycle n + 2, and a
frame on
``ring_down_in_*`` leaves on ``ring_down_out_*`` in cycle n + 1 unchanged.

On the up path a node serves a request whose port field is 0 and passes any
other request with the field decremented. It turns a read into a response with
the register's value and a write into a response with the written data. An
address that is not listed, or a write to a read-only register, gives an error
response and changes nothing. Responses pass unchanged. A node in reset takes
no frame and drives both valid outputs low.

The following table follows the access of section 6.2 on ``link_clk``, from
the cycle in which the link half drives it into ``u_port0``. Each place holds
the frame in the cycle given.

=====  ====================================  ===========
Cycle  Place                                 Port field
=====  ====================================  ===========
0      link half output                      6
2      ``u_port0`` up path                   5
4      ``u_port1`` up path                   4
6      ``u_port2`` up path                   3
8      ``u_port3`` up path                   2
9      ``u_port3`` down path                 2
10     ``u_port2`` down path                 2
11     ``u_port1`` down path                 2
12     ``u_port0`` down path                 2
13     spine register                        2
15     ``u_port7`` up path                   1
17     ``u_port6`` up path                   0
19     ``u_port5`` up path, served           0
21     ``u_port4`` up path                   0
22     ``u_port4`` down path                 0
23     ``u_port5`` down path                 0
24     ``u_port6`` down path                 0
25     ``u_port7`` down path                 0
26     link half takes the response          0
=====  ====================================  ===========

6.4 Registers
-------------

Every partition has the registers of the following table, at the same
addresses. Bits not listed read as 0 and ignore writes.

=======  ==================  ====  ======  ===================================
Address  Name                Type  Reset   Contents
=======  ==================  ====  ======  ===================================
0x00     ``CONTROL``         rw    0       bit 0 switch-side loopback
0x01     ``REPLAY_TIMEOUT``  rw    1024    bits 15:0 replay timeout in cycles
0x02     ``LINK_STATUS``     ro    0       link state, fields below
0x03     ``RX_STATUS``       ro    0       receiver state, fields below
0x04     ``TX_FLITS``        rw    0       data flits sent for the first time
0x05     ``TX_REPLAYED``     rw    0       flits sent again by a replay
0x06     ``RX_FLITS``        rw    0       data flits accepted with the
                                           expected number
0x07     ``RX_ERRORS``       rw    0       flits with bad CRC or kind 3, in
                                           any link state outside a quiet
                                           time
0x08     ``NAKS_SENT``       rw    0       trailers sent with the NAK flag
0x09     ``RESTARTS``        rw    0       link restarts, not counting resets
0x0A     ``SCRATCH``         rw    0       32 bits with no function
=======  ==================  ====  ======  ===================================

The following table gives the fields of the two status registers. All of them
are 0 after reset.

==================  =====  ==========================================
Register            Bits   Field
==================  =====  ==========================================
``LINK_STATUS``     0      link up
``LINK_STATUS``     1      ``init_rx``
``LINK_STATUS``     2      replay in progress
``LINK_STATUS``     13:8   flits in the window, 0 to 32
``LINK_STATUS``     23:16  next sequence number
``RX_STATUS``       7:0    expected number
``RX_STATUS``       8      NAK outstanding
``RX_STATUS``       23:16  pool slots in use, 0 to 128
==================  =====  ==========================================

The rules by which the counters count are given in Ischitella-LL Link-Layer
Cluster: Specification, section 6.4.

With ``CONTROL`` bit 0 set, a beat driven on ``sw<k>_tx_*`` in cycle -1
appears on ``sw<k>_rx_*`` in cycle 7 instead of being staged, and its staging
credit is returned. The drain waits meanwhile, so the far port must send no
data flits while the loopback is set. Slots that it sent before the write stay
in the pool and drain once the bit is cleared. The latency run keeps the
partner port's switch idle.

The following table gives the cycles in which a write to ``CONTROL`` bit 0
takes effect at the top's pins. Cycle 0 is the first cycle in which the new
value holds, which is the cycle given for the node's up path in the table of
section 6.3. Beats driven before the first looped-back beat are staged and sent
on the line as usual.

=====  =====  =========  =========================================================
Write  Cycle  Place      Event
=====  =====  =========  =========================================================
set    -3     top        switch drives the last beat that is staged
set    -2     top        switch drives the first beat that is looped back
set    0      partition  ``CONTROL`` bit 0 is 1, response leaves on
                         ``ring_up_out_*``
set    5      top        last slot that the drain read from the pool, if any, on
                         ``sw<k>_rx_*``
set    6      top        beat of cycle -2 on ``sw<k>_rx_*``
clear  -5     top        switch drives the last beat that is looped back
clear  -4     top        switch drives the first beat that is staged
clear  0      partition  ``CONTROL`` bit 0 is 0, response leaves on
                         ``ring_up_out_*``
clear  3      top        beat of cycle -5 on ``sw<k>_rx_*``
clear  6      top        first slot from the pool on ``sw<k>_rx_*``
=====  =====  =========  =========================================================

At the partition's pins, ``sw_tx_*`` sees each beat three cycles later and
``sw_rx_*`` three cycles earlier (section 4.1).

7 Resets at the ports
=====================

7.1 Link reset
--------------

Let s be the first ``link_clk`` edge that samples ``link_rst_n`` low and t the
first that samples it high again. The following table gives the timing at the
ports.

==================  ==========================================================
Cycle or edge       Event
==================  ==========================================================
cycles s+4 to t+3   ``port_rst_n`` and the other link resets low
edges s+5 to t+4    registers held in reset, and switch beats, grants and line
                    beats sampled at these edges discarded
cycle s + 5         ``sw<k>_tx_ready``, ``sw<k>_tx_credit_valid``,
                    ``sw<k>_rx_valid`` and ``line<k>_tx_valid`` low from here
cycle t + 4         first cycle in which a switch beat or grant is driven that
                    the south boundary takes
edge t + 5          first line beat taken
cycle t + 5         ``line<k>_tx_valid`` high with ``line<k>_tx_start`` on beat
                    0 of the first init flit (``init_rx`` clear), and the link
                    half out of reset
cycle t + 8         partition port flop first shows ``sw_rx_ready``, and
                    ``sw<k>_tx_ready`` high at the top
cycle t + 13        first staging credit at the top, at the earliest
t+4 to t+3+T        cycles of the quiet time, with T the value of
                    ``REPLAY_TIMEOUT``
edge t+4+T          first line beat whose flit can be taken, if it is the
                    trailer
==================  ==========================================================

A flit whose trailer is sampled up to edge t+3+T is freed unread. When both
ends of a line are reset together, each takes the other's init flit just
after its quiet time and then waits for the other's init flit with
``init_rx`` set. With T at its reset value and both lines taking every beat,
both ends are up at most T + D/2 + 39 cycles after edge t, with D the
channel round trip (half of it each way). Because init flits arrive every
16 cycles, this is T + D/2 + 23 cycles, or 16 more when D/2 mod 16 is 11
to 14. It is 1,175 cycles for a 256-cycle round trip and 1,302 cycles for a
510-cycle round trip.

A switch beat driven in the first cycles after ``link_rst_n`` rises, up to
cycle t + 3, is discarded, earns no credit and is never delivered. The switch
has no staging credits after the reset, so a switch that keeps the credit rules
sends its first beat only after it has seen the first credit in cycle t + 13.
The partition then returns 16 credits for each lane, lane 0 first.

The ring domain keeps running. A ring access in the first ring cycle after
``link_rst_n`` rises is taken if the bridge is idle, and is answered exactly
once. It is answered with an error, without using the inner ring, when its
request is already raised as the link half leaves reset in cycle t + 5, and is
served otherwise. Which of the two occurs depends on the phase of the clocks
and is free. An access that the bridge held from before the reset is answered
in the same way, and a new request that arrives while it is held is answered
with an error in its own slot. Accesses taken after the link half is idle
again are served normally.

7.2 Ring reset
--------------

Let v be the first ``ring_clk`` edge that samples ``ring_rst_n`` low and u the
first that samples it high again. The following table gives the timing at the
ring ports.

==================  ==========================================================
Cycle or edge       Event
==================  ==========================================================
edges v+2 to u+1    ring half held in reset, and frames on ``ring_in``
                    sampled at these edges lost
cycles v+2 to u+1   ``ring_out_valid`` low
cycle u + 1         first cycle in which a frame is driven that the cluster
                    takes
cycle u + 40        latest cycle in which the bridge opens, while
                    ``link_rst_n`` is high
==================  ==========================================================

The first frame taken after the reset passes if it is for another cluster, and
is answered in its own slot with an error if it is for this cluster, because
the bridge opens only after its flush handshake. Requests that arrive before
the bridge opens get the same error. The bound of u + 40 holds at the clocks
of Ischitella-LL Link-Layer Cluster: Specification, section 2. An access that the bridge held when the
reset took effect gets no response, and no response to it ever leaves the
cluster after the reset.

7.3 Switch reset
----------------

A switch reset is seen at the ports as a fall of ``sw<k>_rx_ready`` with the
timing of section 4.2. The first switch beat that the partition accepts after
it is one sent against the first staging credit of the restart, which appears
at the top in cycle g + 8 at the earliest. The restart in cycle 4 starts a
quiet time in cycles 5 to 4 + T, with T the value of ``REPLAY_TIMEOUT``, and
the link comes up again only after it.

8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write to a counter in the cycle in which it counts
     - The written value is set and that cycle's count is lost.
   * - Ring read of a counter or status register in the cycle in which it
       changes
     - Order free. The read returns the value from just before or just after
       the change.
   * - Ring write to ``REPLAY_TIMEOUT`` while a timeout, a quiet time or a
       NAK's outstanding time runs
     - Intervals that start after the write use the new value. Whether the
       running interval uses the old or the new value is free.
   * - Ring write to ``CONTROL`` bit 0 while beats arrive
     - Each beat is either looped back or staged, never both and never lost.
       The beats that the port flops take in the first two cycles in which
       the bit is set are staged, and the loopback starts with the beat
       taken in the third. The beat taken in the first cycle in which the
       bit is clear is staged. Section 6.4 gives the cycles at the pins.
   * - Acknowledge and NAK in one trailer
     - The acknowledge is applied first. The NAK is then judged against the
       window that remains, so a NAK for a flit that the same acknowledge
       retires is ignored.
   * - NAK that arrives during a replay
     - A NAK for the number that the latest replay started from is ignored
       while that flit is in the window. That number is the one that the
       replay's NAK or timeout named, from the cycle in which the NAK or
       timeout is applied, also before the replay's first send and after an
       acknowledge moves the replay. A NAK for another number in the window
       starts a new replay from it at the next flit boundary. A NAK outside
       the window is ignored.
   * - NAK and replay timeout in one cycle, or a timeout during a replay
       started by a NAK
     - The timeout wins and replays from the oldest flit in the window, which
       also resends the flit that the NAK asks for.
   * - Acknowledge that retires flits of a running replay
     - The replay moves to the new oldest flit one cycle later. A retired
       flit whose resend starts in that cycle is still sent, and the receiver
       frees it as a duplicate. No later retired flit is sent.
   * - NAK requested and the expected flit arrives before the NAK is sent
     - The NAK is still sent and counts in ``NAKS_SENT``, but it does not
       become outstanding. The far end ignores it when the acknowledge in the
       same trailer retires that flit.
   * - Pool slot freed and allocated in one cycle
     - A slot freed in a cycle is allocated from the next cycle on, never in
       the same cycle.
   * - Staging write and read of one entry in one cycle
     - Cannot occur. A beat can be read from the cycle after its write, and an
       entry is written again at the earliest 10 cycles after its read.
   * - Pool write and drain read of one slot in one cycle
     - Cannot occur, because a slot is freed in the cycle of its read and
       reallocated only later.
   * - New flit written and replayed flit read in the replay memory
     - Cannot occur. A flit start sends either a new flit or a replayed one.
   * - Grant on ``sw_rx_credit_*`` in the cycle of a restart seen from the
       far end
     - The grant is added after the restart, so R becomes R - A + 1.
   * - Grant on ``sw_rx_credit_*`` in the cycle of a trailer
     - Order free. A grant that misses the trailer is carried by the next
       one.
   * - Fall of ``sw_rx_ready`` and an init flit from the far end in one cycle
     - The fall wins. The link restarts with ``init_rx`` clear.
   * - Received trailer near the restart caused by a fall of
       ``sw_rx_ready``, in cycle 4 of the table of section 4.2
     - A trailer on ``line_rx_data`` up to cycle 1 has its acknowledge, NAK
       and credit fields taken, and a good data flit with the expected
       number counts in ``RX_FLITS``. The fields of a trailer in cycle 2 are
       not taken, and a trailer in cycle 3 gets no verdict. A bad flit counts
       in ``RX_ERRORS`` when its trailer comes up to cycle 2. The slots of
       all of them are discarded with the pool.
   * - Staging credits owed for several lanes and for a looped-back beat
     - One credit leaves a cycle, lowest lane first. The others wait.
   * - Ring write to ``CONTROL`` bit 0 while the drain sends slots
     - No slot and no switch entry is lost. The drain reads no slot from the
       pool after the first cycle in which the bit is set, and its last slot
       leaves on ``sw_rx_*`` one cycle ahead of the first looped-back beat.
       The slots left in the pool drain once the bit is cleared, the first
       of them three cycles after the last looped-back beat.
   * - Beat that arrives in the cycle a reset ends
     - Section 7.1. A switch beat driven up to cycle t + 3 is discarded.
       A ring access in the first cycle is answered once, with its result or
       an error.
   * - Second request for the cluster while the bridge is busy
     - The bridge keeps its access. The second request leaves in its own
       slot as an error response with its tag, port and address.
   * - Response ready to leave and a request for the cluster in the same
       slot
     - The request is answered with an error in its own slot, and the
       response waits for the next empty slot.
   * - Response ready to leave and a frame for another cluster in the same
       slot
     - The frame passes and the response waits for the next empty slot.
   * - Response that races a ring reset
     - A response that has not left on ``ring_out`` when the reset takes
       effect is dropped, and no response to an access taken before the reset
       leaves the cluster after it.
   * - Late inner-ring response after the link half has timed out
     - The link half has answered with an error and drops the late response
       by its tag.
