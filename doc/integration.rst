Integrating Monoceros-MST
=========================

The block is delivered as a hard macro for ASAP7: GDS, LEF, Liberty views
for the slow, typical and fast corners, the final netlist, SPEF and the
SDC of each mode. You place two copies, one for each DisplayPort OUT
adapter of the dock controller, on one register ring.

Placement and routing
---------------------

The block is a rectangle at 1.6:1, wider east to west. Its pins are on the
edges that face their partners:

=====================================  =======
Pins                                   Edge
=====================================  =======
ingress, timestamp, ``core_clk``,      west
``core_rst_n``
lane bus                               east
ring, ``ring_clk``, ``ring_rst_n``     north
scan                                   south
=====================================  =======

Abut the router's adapter path on the west and keep the link-layer FIFO at
the die edge on the east, because the port budgets assume it. The block
routes signals on M2 to M7 and leaves one M7 track in three free over its
whole area, evenly spaced, for the router-to-PHY buses that cross it. M8
and M9 carry the block's power grid. Feed VDD and VSS at the block's M9
pins.

Static IR drop inside the block is at most 3% of the supply, measured from
its M9 pins with the SRAMs at their estimated power. The drop of the top
level's grid adds to it, so the top must keep its own share of the chip's
budget.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
each other. The block synchronizes both resets itself. Hold each reset low
for at least four cycles of its own clock, and at power-up keep both low
until both clocks have run four cycles. A reset of one domain alone is
allowed at any time, and its effect is given in the specification's resets
section.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's
registers, which the Liberty views carry. Inputs are budgeted for a driver
like ``BUFx2_ASAP7_75t_R`` and outputs for 3 fF of load.

=========================  ==============  ===============
Ports                      Input delay     Output delay
=========================  ==============  ===============
ingress, timestamp         400 ps          400 ps
lane bus                   550 ps          550 ps
ring                       4.0 ns          4.0 ns
=========================  ==============  ===============

Register ring
-------------

Each copy is one node of the daisy chain. Address a copy by its position
on the ring: a request with hop count *n* is taken by the *n*-th node after
the master, counting from 0, and a response arrives with the hop count of
its source. Send a node its next request only after the response to the
previous one has come back, retries included. Word formats and registers
are in the interface specification.

To bring up a stream, write its ``BPP`` and ``MVID``, write the pending
slot table, write ``ACT``, and wait for the change-pending bit of
``STATUS`` to clear. Allocate each stream at least its X.Y plus its
secondary-data rate in slots, counting two framing slots per
secondary-data packet.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``ring_clk``.
Each stage inverts, because ASAP7's scan flops have only an inverted
output, so a chain of odd length inverts the pattern. Shift at 10 ns with
``scan_en`` high on both clocks. The chain lengths are in the flow's scan
report.
