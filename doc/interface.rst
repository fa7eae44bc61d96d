Monoceros-MST interface
=======================

This is what the block shows at its ports and registers. It is complete
enough to verify the block from, together with the pipeline timing in the
Monoceros-MST specification.

Ports
-----

=====================  =====  =====  ========  ======  ==============================================
Port                   Dir    Width  Clock     Edge    Function
=====================  =====  =====  ========  ======  ==============================================
``core_clk``           in     1                west    block clock, 1.0 GHz
``core_rst_n``         in     1                west    core reset, active low, asynchronous assertion
``ingress_valid``      in     1      core_clk  west    beat valid
``ingress_ready``      out    1      core_clk  west    beat can be accepted (registered)
``ingress_data``       in     128    core_clk  west    beat, byte *i* in bits 8i+7:8i
``ingress_sop``        in     1      core_clk  west    first beat of a packet
``ingress_eop``        in     1      core_clk  west    last beat of a packet
``ingress_empty``      in     4      core_clk  west    unused bytes of the last beat
``timestamp_valid``    in     1      core_clk  west    local time valid
``timestamp_value``    in     32     core_clk  west    router's local time, in link symbol periods
``lane_valid``         out    1      core_clk  east    slot valid (registered)
``lane_ready``         in     1      core_clk  east    link layer takes the slot in this cycle
``lane_data``          out    36     core_clk  east    lane *i* in bits 9i+8:9i as {K flag, symbol}
``ring_clk``           in     1                north   ring clock, 100 MHz, asynchronous
``ring_rst_n``         in     1                north   ring reset, active low, asynchronous assertion
``ring_in_valid``      in     1      ring_clk  north   ring word valid
``ring_in_data``       in     32     ring_clk  north   ring word
``ring_out_valid``     out    1      ring_clk  north   ring word valid (registered)
``ring_out_data``      out    32     ring_clk  north   ring word (registered)
``scan_en``            in     1                south   scan shift enable, 0 in function
``scan_in``            in     16               south   scan chain inputs
``scan_out``           out    16               south   scan chain outputs
=====================  =====  =====  ========  ======  ==============================================

Both valid/ready ports transfer at an edge that ends a cycle in which valid
and ready are both high. ``lane_valid`` and ``lane_data`` hold a slot until
it is taken. ``ingress_ready`` and ``lane_valid`` are low while the core is
in reset, and ``ring_out_valid`` is low while the ring side is in reset.

Input and output delays, drivers and loads
------------------------------------------

============================  ================  =================  ==========
Ports                         Input delay (ps)  Output delay (ps)  Reference
============================  ================  =================  ==========
ingress, timestamp            0 to 400          0 to 400           core_clk
``lane_ready``, lane bus      0 to 550          0 to 550           core_clk
ring                          0 to 4000         0 to 4000          ring_clk
============================  ================  =================  ==========

Delays count from the mean clock arrival at the block's registers. Every
input, clocks included, is driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 3 fF.

Tunnel packets
--------------

Every packet starts with a four-byte tunnel header in bytes 0 to 3 of its
first beat. The payload follows from byte 4.

========  ===============================================================
Bytes     Field
========  ===============================================================
0         type: 1 video, 2 secondary data, 3 clock sync
1         stream in bits 1:0, bits 7:2 ignored
2, 3      payload length in bytes, 1 to 252, little endian
========  ===============================================================

A packet has ``ceil((4 + length) / 16)`` beats. ``ingress_empty`` on its
last beat counts the unused bytes of that beat and is 0 on other beats. A
clock-sync packet carries the source's stream-clock count as its first four
payload bytes, little endian, so the sender must give it a length of at
least 4.

Ring words
----------

=======  ==================  ===================================================
Bits     Request             Response
=======  ==================  ===================================================
31:30    ``01``              ``10``
29:26    hop count           hop count
25:24    operation           status
23:16    register address    register address
15:0     write data          read data, or the request's data
=======  ==================  ===================================================

Kind ``00`` is an idle word, which a node may replace with a response, and
kind ``11`` is reserved and passes every node unchanged. A cycle with
``ring_in_valid`` low is an empty slot.

=====  ===================  =======================================================
Code   Operation            Status
=====  ===================  =======================================================
00     read                 done
01     write                retry: not accepted, send the request again
10     reserved (error)     error: refused or no such register
11     reserved (error)     reserved
=====  ===================  =======================================================

A node takes a request whose hop count is 0. Every request taken gets one
response, writes included, with the request's address. A read returns the
register's value, and a write, a retry or an error returns the request's
data. The responder sends hop count 0, and every later node adds one, so
the count names the responder's position.

The master sends a node its next request only after the response to the
previous one, retries included, has come back. A request that meets a
busy node is still answered with ``retry``, so nothing is lost, but a
master that sends ahead can see its writes done out of order.

Lane symbols
------------

Each slot is four symbols, one per lane, with lane *i* in ``lane_data[9i+8:9i]``
as {K flag, symbol}.

==========================  ==============================  ==================
Slot                        Lanes 0 to 3                    Code
==========================  ==============================  ==================
MTP header                  K28.5 on every lane             ``1_BC``
MTP header with ACT         K28.0 on every lane             ``1_1C``
video data                  bytes 4j to 4j+3 of the stream  ``0_xx``
stuffing                    K28.3 on every lane             ``1_7C``
secondary-data start (SS)   K28.2 on every lane             ``1_5C``
secondary-data payload      four payload bytes, 0 padded    ``0_xx``
secondary-data end (SE)     K29.7 on every lane             ``1_FD``
unowned slot                D0.0 on every lane              ``0_00``
==========================  ==============================  ==================

Lane *i* of a video slot carries byte *4j + i* of the stream's video
sequence, where *j* counts the stream's video slots. In a secondary-data
payload slot, lane *i* carries the *i*-th of its four bytes in packet
order.

Registers
---------

Registers are 16 bits wide at 8-bit addresses, in ``core_clk``. Unused bits
read 0 and ignore writes. Every register resets to 0 except ``ID``.

=========  ====================  ======  =========================================================
Address    Name                  Access  Content
=========  ====================  ======  =========================================================
0x00       ``ID``                R       0x4D53
0x01       ``STATUS``            R       bit 0: change pending
0x02       ``ACT``               W       any write arms a change of the slot table (reads 0)
0x03       ``REFUSED_COUNT``     R, WC   refused writes, held at 0xFFFF
0x04       ``MALFORMED_COUNT``   R, WC   malformed packets, held at 0xFFFF
0x10-0x1F  ``PENDING_TABLE``     RW      entries 4n to 4n+3 of the pending table, 4 bits each
0x20-0x2F  ``ACTIVE_TABLE``      R       entries 4n to 4n+3 of the active table, 4 bits each
=========  ====================  ======  =========================================================

Table entry *4n + m* sits in bits 4m+3:4m of register *n* as {valid, 0,
stream[1:0]}. Entry 0 is stored, read back and copied at the swap like
the others, but never used.

Stream *k* has eight registers at ``0x40 + 16k``:

=======  ======================  ======  ========================================================
Offset   Name                    Access  Content
=======  ======================  ======  ========================================================
0        ``BPP``                 RW      bits per pixel, bits 5:0
1        ``MVID``                RW      Mvid; a write also marks it as set
2        ``XY_INT``              R       X.Y from clock recovery for the next MTP, integer part, bits 5:0
3        ``XY_FRAC``             R       X.Y from clock recovery for the next MTP, fraction, bits 11:0
4        ``ALLOC``               R       slots owned in the active table, bits 5:0
5        ``UNDERFLOW_COUNT``     R, WC   due slots sent as stuffing, held at 0xFFFF
6        ``DROP_COUNT``          R, WC   dropped packets, held at 0xFFFF
7        ``FILL``                R       fill level F in bytes, bits 11:0
=======  ======================  ======  ========================================================

WC means that any write clears the counter. A write to a read-only
register, and any access to an address not listed, is answered with
``error``. A write to ``PENDING_TABLE`` or ``ACT`` while a change is armed
is answered with ``error`` and counted in ``REFUSED_COUNT``.

An access is done at the core edge two cycles after the core side first
sees the synchronized request (see the specification's ring node section).

Requests that meet
------------------

====================================================  ==========================================================
Case                                                  Outcome
====================================================  ==========================================================
``PENDING_TABLE`` or ``ACT`` write at the swap edge   refused: the change is still armed before that edge
``PENDING_TABLE`` write one edge after the swap       taken into the pending table
``ACT`` write while armed                             refused and counted; the armed change goes on unchanged
counter clear at an edge at which it also counts      the counter is 0 after the edge (1 in the counter-clear
                                                      revision, below)
``MVID`` write at an edge at which the loop updates   the written value wins
refill of an entry whose last slot is stalled         not possible: the entry returns only after the FIFO-read
                                                      stage has captured its last four bytes
secondary data and video in one slot                  a due slot carries video (or stuffing on underflow), a
                                                      slot that is not due may carry secondary data
header admission against a refill read in that cycle  the header sees the occupancy before the read
two headers for one stream in consecutive cycles      the second sees the first one's reservation
header for a stream during its flush                  dropped and counted
request while the node holds an access                answered ``retry``
request while the core is in reset                    answered ``retry``
core reset while an access is held                    ``retry``, or ``done`` if the core finished the access
                                                      before its reset. The reset clears a write's effect
                                                      either way (see the specification).
ring reset while an access is held                    the access may be done, its response is lost
====================================================  ==========================================================

Underflow-hysteresis revision
-----------------------------

The ECO revision has the same ports, registers and symbols. Only the
choice between video and stuffing in due slots, and what
``UNDERFLOW_COUNT`` counts, differ from the base revision. The rule is
given in the specification's section on the underflow-hysteresis revision.

Once a stream has sent a due slot as stuffing because its prefetch FIFO
was empty, every later due slot of that stream carries stuffing (K28.3 on
every lane) until four entries (16 slots of video) wait in its FIFO. Slots
that are not due carry secondary data or stuffing as in the base revision,
so secondary-data packets keep going out while the stream is held.

=========================  ======  ==========================================================
Register                   Access  Content in the ECO revision
=========================  ======  ==========================================================
``UNDERFLOW_COUNT``        R, WC   due slots sent as stuffing with the prefetch FIFO empty,
                                   held at 0xFFFF; held slots with entries waiting are not
                                   counted
``FILL``                   R       as in the base revision, so it grows during a hold
=========================  ======  ==========================================================

========================================================  ===========================================================
Case in the ECO revision                                  Outcome
========================================================  ===========================================================
underflow in the cycle in which an entry arrives          counted, and the stream is held; the entry is the first of
                                                          the four
due slot of a held stream in the cycle in which its       stuffing, not counted; video from the next due slot on
fourth entry arrives
table swap in which a held stream keeps slots             the stream stays held
table swap in which a held stream loses its last slot     the flush ends the hold; with slots again, its first due slot
                                                          sends video as soon as one entry waits
core reset while a stream is held                         the hold ends with the reset
ring reset while a stream is held                         no effect on the hold
========================================================  ===========================================================

Counter-clear revision
----------------------

The counter-clear revision has the same ports, registers and symbols as
the base revision. Only the value that a clear leaves in a counter whose
own event comes at the same edge differs. A write to ``MALFORMED_COUNT``,
``DROP_COUNT`` or ``UNDERFLOW_COUNT`` then keeps that event, so no event
is lost to a clear. The specification's section on the counter-clear
revision gives the rule edge by edge.

==============================================  ===========================================================
Case in the counter-clear revision              Outcome
==============================================  ===========================================================
clear of ``MALFORMED_COUNT``, ``DROP_COUNT``    the counter is 1 after the edge, from any value, 0xFFFF
or ``UNDERFLOW_COUNT`` at an edge at which it   included
also counts
the same clear at an edge without its event     the counter is 0 after the edge
the same clear at the edge of another           that counter counts as usual, and the cleared one is 0
counter's event
clears in consecutive accesses                  each leaves 1 or 0 by the event at its own edge
clear of ``REFUSED_COUNT``                      0 after the edge, as in the base revision
==============================================  ===========================================================

``REFUSED_COUNT`` keeps the base revision's rule because its event and
its clear never meet. The event is a refused write to ``ACT`` or
``PENDING_TABLE``, the clear is a write to ``REFUSED_COUNT`` itself, and
the register bus carries one access an edge.
