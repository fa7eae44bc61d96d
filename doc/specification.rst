Monoceros-MST specification
===========================

Monoceros-MST is the multistream transport (MST) stage of a DisplayPort OUT
tunnel adapter in a USB4 dock controller. It takes tunneled DisplayPort
packets from the router on a 128-bit valid/ready bus, sorts them into four
streams, buffers each stream in its own SRAMs, regenerates each stream's
clock ratio, and sends the streams as 64-slot multistream transport packets
(MTPs) on a four-lane symbol bus to the link layer. The block is hardened
once, flat, in ASAP7 at 1.0 GHz, and the dock controller places two copies
on one register ring.

Ports, registers and symbol formats are given in the interface
specification (Monoceros-MST interface). This document gives the function,
the pipeline cycle by cycle, the clocks and resets, the floorplan and the
main budgets. The cycle-accurate reference model in ``model/`` follows it.

Conventions
-----------

Edge *e* is the *e*-th rising edge of ``core_clk``. Cycle *e* is the
interval after edge *e*. A register "loaded at edge *e*" holds its new
value in cycle *e*. A transfer on a valid/ready port happens at the edge
that ends a cycle in which both are high. Times on the ring side count
``ring_clk`` edges in the same way. Bytes are numbered from bit 0, so byte
*i* of a 128-bit beat is ``ingress_data[8i+7:8i]``.

Units and data flow
-------------------

=====================  ========================  =====================================================
Unit                   Module                    Function
=====================  ========================  =====================================================
ingress parser         ``mst_ingress``           input FIFO, header decode, admission, byte realignment
reassembly (x4)        ``mst_stream``            video and secondary-data buffers, refill control
clock recovery (x4)    ``mst_clock_recovery``    Mvid loop, X.Y per MTP with fill correction
prefetch FIFOs (x4)    ``mst_prefetch_fifo``     video prefetch entries, secondary-data prefetch words
slot allocator         ``mst_slot_allocator``    slot tables, ACT, slot counter, slot decision
MTP framer             ``mst_framer``            FIFO read, symbol insertion, output queue
register ring node     ``mst_ring_node``         ring words, clock-domain handshake, register bus
wrappers               ``mst_sram_video``,       SRAM macros, ICG cells, two-flop synchronizers,
                       ``mst_sram_secondary``,   reset synchronizers
                       ``mst_clock_gate``,
                       ``mst_sync``,
                       ``mst_reset_sync``
=====================  ========================  =====================================================

Data flows west to east. The ingress writes a shared bus to all four
streams. Each stream reads its video buffer into its prefetch FIFO and its
secondary-data buffer into its secondary-data prefetch buffer. The slot
allocator and the framer drain the prefetch buffers to the lane bus. Only
refill data and entry returns cross the die, and both are registered at
each end.

Tunnel packets
--------------

Every packet starts with the four-byte tunnel header of the interface
specification (type, stream, length) in bytes 0 to 3 of its first beat.

A packet has ``ceil((4 + length) / 16)`` beats, and ``ingress_empty`` on
its last beat counts the unused bytes of that beat. The sender must keep
the length, ``ingress_eop`` and ``ingress_empty`` consistent. A packet
whose type is not 1 to 3, or whose length is 0 or above 252, is malformed.
It is dropped whole and counted in ``MALFORMED_COUNT``. A beat with
``ingress_sop`` high always starts a new packet, and a later beat with no
packet open is discarded without being counted.

The payload bytes of a beat are bytes 4 to 15 of a first beat and bytes 0
to 15 of a later beat, up to ``16 - ingress_empty`` on the last beat.

Ingress parser
--------------

Input FIFO
~~~~~~~~~~

Accepted beats enter a two-entry input FIFO whose entries are the port
registers. ``ingress_ready`` is a register. It is loaded with 1 at an edge
after which the ingress is out of reset and the FIFO holds at most one
beat, and with 0 otherwise (see Resets).

Stage P0: header and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser takes the head beat into stage P1 at every edge at which P1 is
free. P1 is busy only while it holds the first half of a secondary-data
beat (see below). The cycle that ends with the edge at which a beat enters
P1 is its P0 cycle, called *a* below. A first beat is decoded in P0. The
packet is admitted or dropped in P0, and the decision holds for all its
beats.

========================  =====================================================
Type                      Dropped whole and counted in ``DROP_COUNT`` of the stream when
========================  =====================================================
video                     the stream owns no slot in the active table, its flush is in
                          progress, or ``length`` exceeds ``2048 - occupancy``
secondary data            the stream owns no slot, its flush is in progress, or
                          ``ceil((4 + length) / 8)`` exceeds ``64 - secondary occupancy``
clock sync                never (a malformed packet is still dropped)
========================  =====================================================

Ownership, the flush and the occupancy are judged as they stand in cycle
*a*. ``occupancy`` is the stream's video buffer occupancy in bytes. It grows by ``length`` at the edge at which an admitted video
header enters P1 and shrinks by 16 at the edge after the stream's refill
read enable register is set (see Reassembly). The secondary occupancy is
kept in 64-bit words in the same way, growing by ``ceil((4 + length) / 8)``
and shrinking by one for each secondary refill read. A dropped or
malformed packet's beats pass P1 in one cycle each and are discarded, so
one stream never stalls another.

Stage P1: realignment and write bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a residual register of up to 15 bytes and its count
``r``. For an admitted video beat with ``n`` payload bytes in P1 in cycle
*a* + 1, the payload is rotated so that its first byte lands after the
residual bytes. If ``r + n >= 16`` the first 16 bytes form a video word,
which is loaded into the write bus register at edge *a* + 2, and the other
``r + n - 16`` bytes become the new residual. Otherwise all ``r + n`` bytes
stay as residual. Byte *j* of the stream's sequence is byte ``j mod 16``
of its video word. One 16-byte rotator serves all streams.

A secondary-data beat is written unaligned, eight bytes at a time,
including its tunnel header. Its bytes 0 to 7 are loaded into the
secondary write bus register at edge *a* + 2. If the beat holds more than
eight bytes of the packet, P1 stays busy for one more cycle and bytes 8 to
15 are loaded at edge *a* + 3. A secondary-data packet of ``length`` bytes
therefore takes ``ceil((4 + length) / 8)`` words, its first word holding
the tunnel header and payload bytes 0 to 3. Because P1 is busy every other
cycle, ``ingress_ready`` falls on alternate cycles while such a packet
streams in.

The first beat of a clock-sync packet passes its payload bytes 0 to 3 (the source's
stream-clock count ``S``, little endian) and the timestamp register's value
``T`` in cycle *a* to the stream's clock recovery, registered there at edge
*a* + 2. The timestamp register takes ``timestamp_value`` at every edge that
ends a cycle with ``timestamp_valid`` high.

Reassembly
----------

Each stream writes its video words into a ring buffer of 128 words of 128
bits, made of two ``fakeregfile_128x64`` macros (the low and high 64 bits),
and its secondary-data words into one ``fakeregfile_64x64`` of 64 words of
64 bits. A word on the write bus at edge *w* is loaded into the macro's
write registers at edge *w* + 1, which also advances the write pointer, and
is written by the macro at edge *w* + 2.

Refill control
~~~~~~~~~~~~~~

The stream holds one credit for each free prefetch FIFO entry
(``PREFETCH_DEPTH`` after reset) and one for each free secondary prefetch
word (four after reset). In any cycle *c* in which the stream holds a credit
and its video buffer holds a word (write pointer ahead of read pointer), it
issues a refill read. At edge *c* + 1 the read address and enable registers
are loaded, the read pointer advances and a credit is spent. The macro
captures the address at edge *c* + 2, its read data is registered next to
the macro at edge *c* + 3, and the prefetch FIFO writes it into its next
entry at edge *c* + 4. The entry counts as four available slots in cycle
*c* + 4.

Secondary refill reads work in the same way on the secondary buffer, but a
word becomes readable only once the last word of its packet has been loaded
into the write registers, so only whole packets reach the east end.

An entry goes back for refill only when the framer's FIFO-read stage has
captured its last four bytes, never at the slot decision, so a stalled read
can never see a refilled entry. The return is registered at the edge at
which the FIFO-read stage captures those bytes, and the stream can spend
the credit in the cycle after that edge. A video slot decided in cycle *d*
that empties an entry therefore lets a new entry arrive in cycle *d* + 6. A
secondary word returns in the same way when the slot that releases it is
captured.

Clock recovery
--------------

The timestamp bus gives the router's local time in periods of the link
symbol clock, which is also the rate at which the link layer takes slots.
The stream clock relates to it by ``Mvid / Nvid`` with ``Nvid = 32768``.

Measurement
~~~~~~~~~~~

A clock-sync event ``(S, T)`` registered at edge *E* is compared, at edge
*E* + 1, with the previous event of the stream: ``dS = S - S_last`` and
``dT = T - T_last`` modulo 2^32. The event then becomes the previous one.
If there was a previous event and ``dT`` is not zero, the pair ``(dS, dT)``
becomes the pending measurement, replacing any older pending one.

A divider loads the pending measurement at an edge at which it is idle,
and it is busy for the 17 edges that follow. At the 17th it has
``M = min(floor(dS * 32768 / dT), 65535)`` and updates Mvid:

- if Mvid has never been set since reset, ``Mvid = M``,
- otherwise ``Mvid = Mvid + floor((M - Mvid) / 4)``, with the difference
  signed.

A write to the ``MVID`` register sets Mvid and marks it as set. At an edge
at which both happen, the register write wins.

X.Y and the fill correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

X.Y is the number of data slots per MTP that the stream needs, in unsigned
fixed point with 6 integer and 12 fraction bits. One slot carries four bytes
and ``Mvid / 32768`` stream clocks carry ``bpp / 8`` bytes each, so

``xy_base = floor(Mvid * bpp / 4)``

in units of 2^-12 slots, where ``bpp`` is the stream's ``BPP`` register.

The link layer's clock and the router's time base differ by up to a few
hundred ppm, plus spread spectrum. X.Y from Mvid alone would then leave
the video buffer drifting until it drops packets or underflows. A first-order
correction from the stream's fill level ties the output rate to the input
rate:

``F = video bytes admitted - 4 * video slots sent``

counted from reset. A header counts at the edge after its admission edge
(the edge at which it enters P1), and a video slot counts at the edge after
its decision edge. Then

``xy = clamp(xy_base + 4 * (F - 1024), 0, 2^18 - 1)``.

A fill error of 1024 bytes changes X.Y by one slot per MTP, which covers a
0.5% rate error at any X.Y up to 63. The loop's time constant is 256 MTPs.
``F`` does not depend on ``PREFETCH_DEPTH``, so neither does the lane trace
while no packet is dropped for want of space. The admission check counts
only the macro buffer, which a deeper FIFO empties sooner.

Timing: in the first cycle *b* of MTP *m* (see Slot decision), clock
recovery samples Mvid, ``bpp`` and ``F`` as they are in that cycle. It
computes the new X.Y over three registered steps, so the result is held
from edge *b* + 3, and the slot allocator takes it at the boundary edge
that starts MTP *m* + 1. X.Y therefore changes only at an MTP
boundary, and no multicycle path is needed.

Slot decision
-------------

One slot is sent in each cycle in which the link layer is ready, 64 slots
make an MTP, and slot 0 is the MTP header. The allocator keeps the slot
counter ``slot``, the owner ``owner`` of that slot read from the active
table one cycle ahead, and for each stream *k*:

- ``acc[k]``, 18 bits, in units of 2^-12 slots,
- ``xy[k]`` and ``alloc[k]``, the number of slots 1 to 63 that *k* owns,
- ``avail[k]``, the video slots ready in its prefetch FIFO,
- ``words[k]``, the secondary words ready in its prefetch buffer, and its
  secondary-data state.

The output pipeline advances in cycles in which ``advance`` is high, where
``advance`` is ``lane_ready`` registered at the port (its value in the
previous cycle). In a cycle with ``advance`` high, the slot ``slot`` is
decided as follows, and the state is updated at the edge that ends the cycle.

1. ``slot == 0``: the MTP header.
2. ``owner`` not valid: an unowned slot.
3. owned by *k*: ``sum = acc[k] + xy[k]``. The slot is due when
   ``sum >= alloc[k] * 4096``, and ``acc[k]`` becomes ``sum - alloc[k] *
   4096`` if it is due and ``sum`` if not.

   a. due and ``avail[k] > 0``: a video slot, which takes the next four
      bytes of the FIFO.
   b. due and ``avail[k] == 0``: stuffing, and ``UNDERFLOW_COUNT`` of *k*
      grows by one.
   c. not due: the next secondary-data slot of *k* if one can be sent,
      otherwise stuffing.

Over an MTP the stream then sends X.Y video slots on average, spread
evenly. Secondary data goes only in owned slots that are not due for
video, so it never takes bandwidth that X.Y reserves. Software must
therefore allocate each stream at least X.Y plus its secondary-data rate in
slots, counting two framing slots per secondary-data packet.

Secondary-data slots
~~~~~~~~~~~~~~~~~~~~

A secondary-data packet of ``length`` bytes is sent as an SS slot, then
``ceil(length / 4)`` payload slots, then an SE slot. In a not-due slot:

- with no packet open and ``words[k] > 0``: SS. The length is read from
  the tunnel header in the first word, and the packet opens.
- with a packet open, payload bytes left, and ``words[k] > 0``: the next
  payload slot. The first payload slot carries bytes 4 to 7 of the first
  word, and later slots carry the low and then the high half of each later
  word. A slot that uses the high half of a word, or carries the last
  payload bytes, releases that word. Unused bytes of the last slot are 0.
- with a packet open and payload bytes left, but ``words[k] == 0``:
  stuffing.
- with a packet open and no payload bytes left: SE, and the packet closes.

The slot loop
~~~~~~~~~~~~~

The decision is a one-cycle loop, because consecutive slots often have the
same owner. All its state sits in ``mst_slot_allocator``, beside the four
prefetch FIFOs. ``avail[k]`` grows by four at the edge at which a refill
entry is written (*c* + 4 in Refill control), so the decision in cycle *c*
+ 4 is the first to see it.

MTP boundary
~~~~~~~~~~~~

The boundary edge of MTP *m* is the advancing edge at which ``slot`` wraps
from 63 to 0. The first cycle of MTP *m* is the cycle after it. ``xy[k]``
takes its new value at every boundary edge, and ``alloc[k]``, ``acc[k]``
and the active table change only at a boundary edge. The allocator holds
``xy[k]`` at most ``alloc[k] * 4096``: at each boundary edge it takes the
smaller of clock recovery's X.Y and ``alloc[k] * 4096``, with the
``alloc[k]`` that holds after the edge. A stream whose X.Y reaches its
allocation is then due in every owned slot, and ``acc[k]`` stays below
``alloc[k] * 4096``.

ACT and the slot table
----------------------

The slot table has 64 entries of a valid bit and a 2-bit stream, held twice
in flops: the active table and the pending table. Entry 0 is ignored,
because slot 0 is always the header. Ring writes go to the pending table
only.

A write to ``ACT`` arms a change and sets the change-pending bit in
``STATUS``. Each MTP header decided while the change is armed and fewer than
four ACT headers have been sent is an ACT header. At the boundary edge at
which the change is armed and four ACT headers have been sent, the active
table takes the pending table, ``alloc[k]`` is recounted from it, every
``acc[k]`` is cleared, and the change-pending bit clears. A change first
seen armed by the decision of slot 2 of MTP *n* therefore goes live with
slot 1 of MTP *n* + 5, 319 slots later, and one first seen by a header
goes live 257 slots later.

While a change is armed, a write to the pending table or to ``ACT`` is
refused with an error response and counted in ``REFUSED_COUNT``. The
active table therefore always equals the pending table as it stood when the
change was armed.

Flush
~~~~~

A stream that owns slots before a swap and none after it is flushed at the
swap. The rest of its current packet in the parser and its residual bytes
are discarded, its video and secondary buffers are emptied, refill data in
flight is discarded, its prefetch FIFO and secondary state are cleared and
its credits are restored. ``F`` of the stream is cleared too. Entry and
word returns of slots decided before the swap are discarded, because the
restored credits already count them. A secondary-data packet whose SS slot
has gone out is not closed. The flush signal is high in cycles *b* to *b* +
7 after swap edge *b*. The parser discards the open packet's beats from
cycle *b*, no refill read is issued in those cycles, and the stream's state
is cleared at edge *b* + 1. ``F`` as sampled in cycle *b* is still the old
value. A count of ``F`` at edge *b* + 1 is lost to the clear, so ``F`` is 0
after that edge. A secondary-data beat of more than eight bytes that is in
P1 in cycle *b* still keeps P1 busy for its second cycle, and this shows in
``ingress_ready``. Because the stream owns no slot from the swap on, its
packets are dropped during the flush anyway. When software gives the
stream slots again, which takes at least four MTPs of ACT, its first data
is the first byte of the first packet admitted after the swap.

Output pipeline and lane bus
----------------------------

A slot decided in cycle *t* passes four registers: the decision register
(edge *t* + 1), the FIFO-read register, which selects the four bytes from
the prefetch FIFO or secondary buffer (edge *t* + 2), the symbol register,
which forms the four symbols (edge *t* + 3), and the output queue. All
advance together with ``advance``.

The decision register holds two selects for the FIFO read of each stream
*k*:

==================================  ======================  ==========================================
Register                            Bits                    Value loaded at the decision
==================================  ======================  ==========================================
``decision_entry_select[k]``        ``PREFETCH_DEPTH``      bit *i* set when the slot is a video slot
                                                            of *k* and *k*'s read entry is *i*, else 0
``decision_slot_select[k]``         2                       the four-byte slot of *k*'s read entry
==================================  ======================  ==========================================

Each prefetch FIFO selects its entry with an AND-OR over its own one-hot
select, so a FIFO whose select is zero reads zero. For a video slot the
FIFO-read register therefore takes the OR of the four FIFOs' reads, and for
a secondary-data payload slot it takes the payload bytes from the owning
stream's secondary prefetch buffer. Every other kind loads zero. The
selects are kept per stream to keep the index decode and the stream
multiplexer off the path from the decision register to the FIFO-read
register.

The output queue holds up to two slots, the lane register that drives
``lane_valid`` and ``lane_data`` and one skid entry behind it. At an advancing edge
the symbol register's slot is pushed, and at every edge at which
``lane_valid`` and ``lane_ready`` are high the head is popped. A slot pushed
into an empty queue, or into a queue whose head is popped at the same edge,
appears on the lane bus in the cycle after the push. Without stalls, a slot
decided in cycle *t* is on the lane bus in cycle *t* + 4.

The unregistered ``lane_ready`` controls only the pop. The registered copy
stalls the earlier stages. A push without a pop needs ``lane_ready`` high in
the previous cycle and low in this one, so each stall adds at most one slot,
and the first cycle after a stall pops without a push. The queue therefore
holds one slot while the link layer takes one every cycle and two during a
stall, and it can't overflow. A slot stays on the lane bus
until it is taken, and the MTP keeps its 64 slots across a stall.

Register ring node
------------------

The ring is a daisy chain of 32-bit nodes on ``ring_clk``. A node takes a
request whose hop count is zero. It forwards a request with a non-zero hop
count after decrementing it, and a response after incrementing its hop
count (held at 15), so that the master addresses each copy of the block by
its position and learns the source of each response. Ring word formats are
in the interface specification.

Ring side
~~~~~~~~~

The node registers ``ring_in`` at every ``ring_clk`` edge and drives
``ring_out`` from a register, so a word leaves the node two ring cycles
after it arrives. For the word registered in ring cycle *n*:

======================================================  ===============================================
Word in cycle *n*                                        Word out in cycle *n* + 1
======================================================  ===============================================
request, hop 0, node free and core up                    empty, and the access is taken
request, hop 0, node busy or core not up                 response ``retry``, hop 0, address and data echoed
request, hop above 0                                     the request, hop count less one
response                                                 the response, hop count plus one (held at 15)
empty or idle word, response waiting                     the waiting response
empty or idle word, no response waiting                  the input word unchanged
reserved kind                                            the input word unchanged
======================================================  ===============================================

"Node free" means no access held, no response waiting and the synchronized
acknowledge low. A taken access is held in ring-side registers (operation,
address, data) and the request line rises at the same edge. When the
synchronized acknowledge is high, the node captures the core's result, drops
the request and holds the response until an empty slot passes. It takes the
next access only once the synchronized acknowledge has fallen and the
response has gone. If the synchronized core-up flag is low in a cycle in
which the synchronized acknowledge is high, the access is still withdrawn
with ``retry``. A request with a reserved operation takes the normal
handshake and is answered with ``error`` and the request's data.

Core side
~~~~~~~~~

The request passes a two-flop synchronizer into ``core_clk``. In a cycle
*i* in which the core side is idle, core-up is high, the synchronized request is high
and the synchronized ring-up state is high, the core side starts the access: at
edge *i* + 1 the register bus registers are loaded, at edge *i* + 2 the
addressed register is written or read and its unit registers the read data
and status, and at edge *i* + 3 the node captures the result and raises the
acknowledge. It drops the acknowledge at the edge after the synchronized
request is seen low.

The held operation, address and data are stable from the edge at which the
request rises until the acknowledge is seen, so they cross qualified by the
request synchronizer. The result crosses the same way, qualified by the
acknowledge synchronizer. To keep both stable while the other side may
still sample them, a ring reset clears the held access only once the
request is low, and a core reset clears the result only at an edge at which
the synchronized request is low.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously at the pins.
Each passes a two-flop reset synchronizer in its own domain and is then
registered once more in each unit, to keep its fanout local. A unit is in
reset in every cycle in which its registered reset is low, and the clock
must run during reset. If a pin is sampled low at edge *e*, the units are in
reset from cycle *e* + 2, and if it is sampled high at edge *e* and every
edge after it, they leave reset in cycle *e* + 2. The core-up and ring-up
flags are registers that are loaded with 0 at every edge that ends a cycle
in reset, so they are 0 from the second cycle in reset. The ring-up flag is
loaded with 1 at every edge out of reset. The core-up flag is loaded with 1
at the edge that ends the 40th consecutive cycle out of reset in which the
core side sees the synchronized request low, and stays 1 until the next
reset. The core side starts no access while core-up is 0. Core-up is
therefore low for more than three ring periods after any core reset, so the
ring side always sees it low and withdraws an access that it took on a stale
core-up sample. Every register except the flops of the synchronizers, the
reset synchronizers included, has a synchronous reset, because ASAP7's scan
flops have no asynchronous one. A synchronized flag therefore follows its
source through a reset of its own domain. Every clock gate's enable includes
its unit's reset, so gated registers are reset too.

Each reset pin must stay low for at least four cycles of its own clock. At
power-up both pins must stay low until both clocks have run four cycles, so
that neither side acts on the other's flags before they have been reset.

No port accepts a transfer while the logic behind it is in reset. The
registers that drive ``ingress_ready``, ``lane_valid`` and
``ring_out_valid`` take the reset state one edge earlier than the other
registers, from the reset synchronizer's output, so these outputs are low
in every cycle in which their unit is in reset and can rise in its first
cycle out of reset. The ring node neither forwards nor answers words during
a ring reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's reset state reaches the other through the core-up and
ring-up flags.

- A core reset alone clears every core register and counter. While the
  ring side sees core-up low, it answers every request for this node with
  ``retry``. An access that it holds when core-up falls is withdrawn: the
  request drops and the access is answered with ``retry``, so the master
  repeats it after the reset. If the core had already done the access, the
  reset has since cleared its effect, so the access is done once in either
  case.
- A ring reset alone clears the ring side and drops the request line. The
  core side takes no new access while it sees ring-up low. An access whose
  request reached the core before the reset may still be done, but its
  response is lost with the ring side's state, and the master, reset with
  the ring, does not repeat it. No access is done twice.

After a core reset, a request that arrives before the ring side sees
core-up high is answered with ``retry``. After a ring reset, a request is
taken at once, and the core side does it once it sees ring-up high.

Memories
--------

================================  =====  ======================================  =============  ============================
Macro                             Count  Use                                     Size (um)      Pins
================================  =====  ======================================  =============  ============================
``fakeregfile_128x64``            8      video buffer, low and high halves       8.36 x 33.60   west edge, M4
``fakeregfile_64x64``             4      secondary-data buffer                   8.36 x 28.00   west edge, M4
================================  =====  ======================================  =============  ============================

Both have separate read and write clocks, both tied to ``core_clk``, a
registered read (218 ps from clock to output) and 50 ps of setup and hold on
every input. Every macro input comes from a register placed next to the
macro, and read data is registered next to it. Write masks are tied high.
The design never reads a word in the cycle in which it is written. The
macros have only a typical Liberty view, so they are timed with a 10%
derate and every figure that rests on them is an estimate. ``sim/`` holds
the simulation model of each macro, because the kit's models have other
ports.

Power is estimated at 3 mW for each 128x64 and 2 mW for each 64x64 macro.
The kit's Liberty carries placeholder clock-pin energies (1.345 pJ an edge,
about 5.4 mW a macro at 1 GHz), so the flow and sign-off read a run-time
copy of each macro's Liberty with its internal power removed and its timing
unchanged, made by ``flow/strip_macro_power.py``.

Clocks, modes and crossings
---------------------------

=============  ==========  =========================  ==========================
Clock          Period      Domain                     Uncertainty (setup, hold)
=============  ==========  =========================  ==========================
``core_clk``   1.0 ns      everything but the ring    30 ps, 8 ps
                           side of the ring node
``ring_clk``   10.0 ns     ring side of the ring      300 ps, 8 ps
                           node
=============  ==========  =========================  ==========================

The clocks are asynchronous. The only crossings are the ring node's
request and acknowledge (two-flop synchronizers), the held access and
result qualified by them, the core-up and ring-up flags (two-flop
synchronizers), and the two reset synchronizers. The constraints bound each
crossing with ``set_max_delay -ignore_clock_latency`` and a false hold
path, never with clock groups.

The ``func`` mode has ``scan_en`` at 0 and both clocks at speed. The
``shift`` mode has ``scan_en`` at 1 and both clocks at 10.0 ns. Capture is
timed in ``func``.

Clock gating uses ``ICGx2_ASAP7_75t_R`` behind ``mst_clock_gate``, with
the test enable on ``scan_en``. The prefetch FIFO entries, the video write
registers, the configuration registers and the stream units of streams
that own no slot are gated.

Scan
~~~~

Every flop is in one of 16 chains. Chains 0 to 14 are on ``core_clk`` and
chain 15 on ``ring_clk``, so no chain mixes clocks and no lockup latch is
needed. No chain ends on a synchronizer's first stage. ASAP7's ``SDFH``
flops have only QN, so each stage inverts. The flow swaps flops for scan
flops after the floorplan and stitches the chains after global placement,
in columns from west to east. Within a column the flops of each clock
branch are kept together, so that a chain seldom passes between branches
whose clocks arrive apart. ``scan_out`` is tied low in the RTL until then.
The first and last flop of a chain are port registers of ``scan_in`` and
``scan_out``, so after the clock tree each chain's two end flops are
exchanged for the two flops of the same chain whose clock arrives nearest
the mean at the slow and fast corners. This holds them within the 30 ps
allowed at port registers.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a ``core_clk`` path has 1000 ps,
less 30 ps of setup uncertainty, about 45 ps of 5% data-path derate and
about 20 ps of clock derate on unshared tree branches. That leaves about
905 ps for clock to output, logic and setup, or about 830 ps of logic. Hold
is met at the fast corner with 8 ps of uncertainty. Paths through a macro
lose a further 10% of the macro's own delay.

Every port is registered next to its pin. An ingress input, with 400 ps of
input delay, has about 570 ps inside the block, and a lane output, with 550
ps of output delay, about 420 ps. Both count from the mean clock arrival at
the block's registers, and the port registers must sit within 30 ps of it.
The ring ports have 4.0 ns of input and output delay against a 10.0 ns
period. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output drives
3 fF, because the router's adapter path abuts the block on the west and the
link layer's FIFO sits at the die edge on the east.

The slot loop has the longest path by design: the owner's state, an 18-bit
add and compare, the FIFO check and the write-back of ``acc``, ``avail``
and the read pointer. It keeps at least 40 ps of setup slack after routing,
because the underflow-hysteresis ECO adds a flag flop per stream inside it.

Throughput
----------

The block decides one slot in every cycle in which the link layer was
ready, so it sends 1000 slots per 1000 ready cycles, against the 810 M
slots/s that HBR3 needs at 1.0 G slots/s. ``PREFETCH_DEPTH`` does not
change this. A video slot that empties an entry gets its next entry six
cycles later, and a stream that owns every slot uses an entry in four, so
four entries keep any stream fed. The planned depth is 8, and the legal
range 4 to 12.

Floorplan
---------

The outline is a rectangle at 1.6:1, wider east to west, sized for 52%
utilization (standard cells and macros over the core area) of the
synthesized netlist. It was fixed at RTL freeze, when the RTL of commit
``45dddae`` was frozen with ``PREFETCH_DEPTH`` 8:

===========  ==========================================================
Item         Value
===========  ==========================================================
core         174.690 x 109.350 um, 2.160 um inside the die on each side
die          179.010 x 113.670 um
utilization  51.9% (6,722 um2 of cells and 3,184 um2 of macros at synthesis)
===========  ==========================================================

A later RTL change needs a reason from a report, a review finding or a
failing test, and its lane-bus trace must equal the recorded one.

The twelve macros stand in two bands, flush with the north and south core
edges, streams 0 and 1 in the north band and streams 2 and 3 in the south,
stream 0 and 2 to the west. Each stream's two video macros are mirrored to
face one logic channel of at least 10 um, where the stream's context sits,
and its secondary-data macro faces a second channel. Only orientations that
keep the pin edge vertical are used (R0 and MX face west, MY and R180 face
east). The centre band carries the ingress write bus from west to east. The
prefetch FIFOs, the slot allocator and the framer fill the east end, so the
slot loop is local and the lane registers sit at the east edge, and the
ring node sits near the north edge. Soft placement blockages keep logic out
of the mouths of the macro channels.

============================  ======
Port group                    Edge
============================  ======
ingress, timestamp            west
``core_clk``, ``core_rst_n``  west
lane bus                      east
ring, ``ring_clk``,           north
``ring_rst_n``
scan                          south
============================  ======

Signals route on M2 to M7. One M7 track in three, evenly spaced, is blocked
over the whole block for the router-to-PHY buses that cross it. M8 and M9
carry only power. The grid runs from the M1 rails to M9 straps, and the
block is fed from its M9 pins. The static IR drop limit is 3% on each rail.

ECO readiness
-------------

The underflow-hysteresis ECO adds one flag flop per stream inside the slot
loop. The base design keeps room for it: the slot decision paths keep 40 ps
of setup slack after routing, and the ECO script finds its cells and nets
by query on the routed database. The slot allocator's region is placed at
the density of the rest of the block. The room for the flag flops is the
dense spare islands over the allocator (see Spare cells) and the free area
beside its slot state, which ``make eco-room`` measures.

Spare cells
~~~~~~~~~~~

The base carries islands of spare cells, so that a late fix can be made
in metal alone. Each island is a fixed mix of small gates with one tie-high
and one tie-low cell, whose outputs hold every gate input. The gates and
ties are ``dont_touch``. All spares are LVT, the flavor of the flops and
clock buffers.

=====================  ============  ============  ==========================================
Spare                  Plain island  Dense island   Used for
=====================  ============  ============  ==========================================
``INVx1``              2             4             polarity of a tapped net or of a result
``NAND2x1``            1             3             a clear or set term (two inputs)
``NOR2x1``             1             2             a term of two active-low signals
``AOI21x1``            1             2             a next state with a hold term
``OAI21x1``            1             3             merging a new term into a next state
``AOI22x1``            1             1             a two-way select, as a flag's set and hold
``XOR2x1``             1             1             a toggle or a compare
``BUFx2``              1             2             slew repair on a longer new net
``HB1xp67``            1             2             hold repair on a new short path
``SDFHx1``             0             3             a new register in the slot loop
``TIEHIx1``            1             1             inputs of unused gates
``TIELOx1``            1             1             inputs of unused gates and flops
=====================  ============  ============  ==========================================

The mix follows the two fixes that the block is most likely to need. A
counter's clear rule changes one next-state function, which is the old
one merged with a term of the clear, the event and the reset: an
``OAI21x1`` or ``AOI21x1`` with a ``NAND2x1`` or ``NOR2x1`` and
inverters for the polarities that the netlist lacks, four to six gates a
counter. A one-flop change in the slot loop, such as the hysteresis flag,
needs a flop, a select of its set and hold (``AOI22x1``), a gate on the
decision (``NAND2x1`` or ``OAI21x1``) and buffers or delay cells for the
flop's scan and hold paths.

Plain islands stand on a regular grid of 10 by 6 points over the core,
about 17.5 by 18.2 um apart, so that every register lies within 15 um,
centre to centre, of an island with one of each gate kind. A grid point
over a macro moves to the nearest free rows, which puts its island into a
macro channel, and is dropped when another island is nearer than half the
pitch. Dense islands sit where the registers of a group lie thickest, in
bins of half the plain pitch. Six of them, with the spare flops, are
placed after global placement without the pins, four over the slot
allocator and two over its counters. Over the slot allocator they are the
room that this section keeps free beside the slot state. Ties and spare
flops are placed then, with ``FIRM`` status, so the flops are stitched
into the 16 scan chains like every other flop and are built into the
``core_clk`` tree. Spare flops are not ``dont_touch``, because a
``dont_touch`` flop stops the tree builder. The gates follow after global
placement with the pins, because that stage removes buffers first and a
spare buffer has no load. Five more dense islands, without flops, are
placed then over the ingress counters and the ring node's register bus,
because those registers move between the two placements: in the first
base with spares, whose dense islands all came from the placement without
the pins, an ingress counter ended 14.6 um from the nearest complete
island.

The spares take about 1% of the standard-cell area, 75 to 100 um2, and at
most 1,000 cells, and the flow stops when the mix leaves that budget.
``make spare-check`` measures the largest register-to-island distance, the
spares by kind and island, and their area on the final database.

Underflow-hysteresis revision
-----------------------------

The ECO revision (``mst_eco``) keeps a stream that has underflowed on
stuffing until its prefetch FIFO holds four entries again. The change
waits for a monitor vendor's interoperability approval, so the base
revision ships without it and both revisions are delivered. Its RTL
is the base RTL with ``eco/underflow_hysteresis.patch`` applied, and every
other unit is unchanged.

Hold flag
~~~~~~~~~

Each stream *k* has one flag register, ``underflow_hold[k]``, in
``mst_slot_allocator``. Fill levels below are ``avail[k]``, the video slots
waiting in the prefetch FIFO, so one entry counts as 4 and four entries as
16. A stream is held in a cycle when its flag is set and ``avail[k]`` is
below 16.

In a cycle with ``advance`` high, a slot owned by *k* is decided as in the
base revision (see Slot decision), except for a due slot of a held stream:

=========  ====  ==================  ========================  ===================  ============================
Slot       Flag  ``avail[k]``        Sent                      ``UNDERFLOW_COUNT``  Flag after the edge
=========  ====  ==================  ========================  ===================  ============================
due        0     above 0             video                     unchanged            0
due        any   0                   stuffing                  grows by one         1
due        1     1 to 15             stuffing                  unchanged            1
due        1     16 or more          video                     unchanged            0
not due    any   any                 as in the base revision   unchanged            1 only if held in the cycle
=========  ====  ==================  ========================  ===================  ============================

The flag is loaded at every edge, whether or not ``advance`` is high and
whether or not *k* owns the slot. It is set after a cycle in which *k*
underflows (case 3b of Slot decision) and after a cycle in which *k* is
held, and it is cleared otherwise. It is therefore cleared at the edge that
ends the first cycle in which four entries wait.

The rest of the decision is unchanged. A held due slot is still due, so
``acc[k]`` is reduced as for any due slot, and secondary data still goes in
the slots that are not due. ``UNDERFLOW_COUNT`` counts only due slots sent
with an empty FIFO, and a held slot with entries waiting is not counted.
``F`` counts only the video slots sent, so a hold raises ``F`` and, through
the fill correction, the stream's X.Y from the next MTP on, as an underflow
does in the base revision.

While a stream is held it takes no video, so ``avail[k]`` only grows, one
entry at a time, and passes 4, 8 and 12 before it reaches 16. The decision
in cycle *t* sees ``avail[k]`` as it stands in cycle *t*, and an entry
written at the edge that ends cycle *t* counts from cycle *t* + 1 (see The
slot loop). This settles the two cases in which an entry arrives in the
cycle of a decision:

- An underflow in the cycle in which an entry arrives counts, and sets
  the flag. The arriving entry is the first of the four.
- A held due slot in the cycle in which the fourth entry arrives is
  stuffing. The first due slot from the next cycle on sends video.

Resets, flushes and table swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =========================================================
Event                                  Flag of stream *k*
=====================================  =========================================================
core reset                             cleared at every edge in reset, 0 in the first cycle out
                                       of reset
ring reset                             unchanged
flush of *k* (see Flush)               cleared at edge *b* + 1 with the rest of the stream's
                                       state, so a stream that gets slots again is not held
swap in which *k* keeps slots          unchanged, and ``avail[k]`` with it, while ``acc[k]`` is
                                       cleared as in the base revision
=====================================  =========================================================

A stream that is held when it loses its slots and gets them back later
therefore sends its first admitted data as soon as one entry waits.

Prefetch depth
~~~~~~~~~~~~~~

The threshold is four entries at every ``PREFETCH_DEPTH`` from 4 to 12. At
depth 4 it is a full FIFO, so a held stream resumes exactly when its FIFO
is full. The refill control then has a credit for each of the four
entries, because a held stream takes no video and every entry that it has
used returns within two cycles of its last video slot. A stream
underflows only once its video buffer has run dry, and from then on its
refill waits for data rather than for credits at any depth, so the lane
trace does not depend on ``PREFETCH_DEPTH``.

Note that a stream holds its last one to three entries for as long as no
fourth one arrives. A source that stops with fewer than 64 bytes in the
FIFO sends them only when it resumes, or loses them at a flush.

Throughput is unchanged, because one slot is still decided in every cycle
in which the link layer was ready. The flag adds one register and a
compare of ``avail[k]`` with 16 per stream to the slot loop, for which the
base design keeps 40 ps of setup slack (see ECO readiness).

Verification of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's switch ``underflow_hysteresis`` gives the revision's
behaviour, and with the switch off its traces are those of the base
revision. The revision has its own bench runs, twelve for sign-off:

====================================  ==================================================================
Run                                   Content
====================================  ==================================================================
``hysteresis``                        an underflow of stream 2 followed by entries one at a time, held at
                                      one, two and three entries with video from the fourth; the fourth
                                      entry arriving in a due slot; an underflow of stream 0 in the cycle
                                      of an entry's arrival; a swap that keeps stream 2's slots while it
                                      is held; a flush of stream 1 and a core reset while streams 1 and
                                      3 are held; secondary data of stream 3 while it is held
``eco_workload``                      the sustained workload, in which only stream 1 is held with data
                                      waiting, at start-up
``eco_stalls``, ``eco_secondary``,    the base runs of the same names, with the lane and ring words of
``eco_ring_a``, ``eco_core_reset``,   the model with the hysteresis
``eco_ring_reset``, ``eco_act``,
``eco_flush``, ``eco_underflow``
``noslot``, ``clock_recovery``        the base runs, whose traces the hysteresis does not change
====================================  ==================================================================

``eco_ring_b`` repeats ``ring_b`` in the same way but is left out of
sign-off's limit of twelve runs, because it repeats the accesses of
``eco_ring_a`` at another phase of ``ring_clk``, a part that the revision
does not change. ``make eco-depth`` runs all thirteen at
``PREFETCH_DEPTH`` 4, 8 and 12, after the model has shown that their lane
traces do not depend on the depth. ``make eco-bench-selftest`` runs every
run of the revision except the two shared ones on the base RTL, where each
must fail.

``make eco-trace`` compares the revision's lane trace on the sustained
workload with the base revision's recorded trace. It lists every cycle in
which the two differ with the owning stream, its fill level and its flag,
and it fails unless each stream's first difference is a due slot that the
revision holds with data waiting, streams that are never held with data
waiting are equal throughout, and every stream sends the same video bytes
in the same order.
A held stream sends its video later than in the base revision, and its
higher ``F`` changes which of its later slots are due, so its slots can
differ until the end of the run. ``make eco-trace-netlist`` compares the
lane trace of an ECO netlist (``ECO_TRACE_NETLIST``) with that of the
patched RTL on ``eco_workload``, and ``make eco-xcheck`` runs the
four-state reset check on the patched RTL.

Counter-clear revision
----------------------

The counter-clear revision (``mst_metal``) keeps an event that comes at
the edge at which its counter is cleared. In the base revision a write
that clears a counter wins over a count at the same edge, and the event
is lost. In this revision such a write leaves the counter at 1, from any
value, 0xFFFF included. The rule holds for ``MALFORMED_COUNT`` and for
each stream's ``DROP_COUNT`` and ``UNDERFLOW_COUNT``, nine counters in
all:

==============================  ===================  ==========================
Register write at the edge      Counter's own event  Counter after the edge
==============================  ===================  ==========================
to the counter's address        yes                  1
to the counter's address        no                   0
none                            yes                  one more, held at 0xFFFF
none                            no                   unchanged
==============================  ===================  ==========================

The events are those of the base revision. A malformed or dropped packet
counts at the edge that ends its header's P0 cycle (see Stage P0), and an
underflow at the edge that ends the cycle of its decision (case 3b of Slot
decision). Only the next state of bit 0 differs from the base revision,
and only at an edge at which the write and the event meet.

``REFUSED_COUNT`` keeps the base revision's rule. Its event is a refused
write to ``ACT`` or the pending table, and its clear is a write to its own
address. The register bus carries one access an edge, so the two never
meet.

The revision's RTL is the base RTL with ``eco/counter_clear.patch``
applied, which changes the counters in ``mst_ingress`` and
``mst_slot_allocator`` and nothing else. The underflow-hysteresis revision
does not carry the change, and this revision does not carry the
hysteresis. The revision is built on the base's routed database from its
spare cells and rewiring in metal alone, with no cell added, removed,
moved or resized and every layer above M5 unchanged.

Verification of the counter-clear revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's switch ``clear_keeps_event`` gives the revision's behaviour,
and with the switch off its traces are those of the base revision. The
revision has its own twelve bench runs for sign-off:

===================================  ==================================================================
Run                                  Content
===================================  ==================================================================
``metal_counter_clear``              each of the nine counters read after two events, then cleared at
                                     the edge of another counter's event, cleared with its own event,
                                     cleared twice with its event in consecutive accesses, and cleared
                                     with its event and then alone, each read back
``metal_underflow``                  ``underflow``, one of whose clears of stream 3's
                                     ``UNDERFLOW_COUNT`` meets an underflow, with the ring words of the
                                     model with the rule
``workload``, ``stalls``,            the base runs, in which no clear meets its counter's event
``secondary``, ``ring_a``,
``core_reset``, ``ring_reset``,
``act``, ``noslot``, ``flush``,
``clock_recovery``
===================================  ==================================================================

``ring_b`` also serves both revisions but is left out of sign-off's limit
of twelve runs, because it repeats the accesses of ``ring_a`` at another
phase of ``ring_clk``. In ``metal_counter_clear`` no stream owns a slot
while the ingress counters are cleared, so every video packet is dropped,
and each event is a one-beat packet placed so that its header is in stage
P0 in the cycle before the write's edge. The allocator's counters are
cleared later, while every stream owns slots with X.Y at its allocation
and no data, so each slot decided for a stream is an underflow.
``lane_ready`` is then high only in short windows that bring the slot
counter to a slot of the wanted stream in the cycle before the write's
edge.

``make metal-bench-selftest`` runs ``metal_counter_clear`` and
``metal_underflow`` on the base RTL, where each must fail at the first ring
response that the base revision gives otherwise. The same stimulus with
the base model's ring words must pass there, and every ring response that
differs between the revisions is listed in
``build/metal/ring_differences.txt``. The lane bus and the beats'
acceptance are the same in both revisions.

Saturation takes 65,535 events, and a bench run holds at most 8,192 ring
words and 65,536 lane transfers, so no run can clear an
``UNDERFLOW_COUNT`` at 0xFFFF. ``make metal-proof`` proves the rule on the
patched ``mst_ingress`` and ``mst_slot_allocator`` instead, with every
input free and every register starting from any value, for each of the
nine counters. It also proves that a refused write never meets a write to
``REFUSED_COUNT``, and covers a clear with the event from 0xFFFF on each
counter. ``make metal-proof-selftest`` runs the same proof on the base's
units, where it must fail on a clear with the event.

``make metal-trace`` compares the revision's lane trace on the sustained
workload with the base revision's recorded trace, which it must equal,
because only ring responses change. ``make metal-trace-netlist`` does the
same for a netlist of the revision (``METAL_TRACE_NETLIST``), and ``make
metal-xcheck`` runs the four-state reset check on the patched RTL with
the nine counters checked beside the control outputs.

Verification
------------

The reference model in ``model/`` is cycle accurate on both clocks and
gives the lane bus, ``ingress_ready`` and ``ring_out`` for any input trace.
``tests/cases/`` holds the stimulus and expected traces of every bench run,
generated by ``model/generate_cases.py``. The bench compares every slot
taken from the lane bus, every beat's acceptance cycle and every ring word
with the model.

The sustained workload runs four streams whose rates fill the link at
HBR3, with ``lane_ready`` high on 810 of every 1000 cycles as the link
layer drains 810 M slots/s. X.Y is relative to the link's slot rate, so the
streams' byte rates and the MTP agree. The run prints ``FIGURE
lane_slots_per_ready_kcycle N``, the slots taken per 1000 cycles with
``lane_ready`` high, whose target is 1000. It fails on any underflow after
the start-up fill and on any byte that differs from the model.
