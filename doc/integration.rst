Integrating Monoceros-MST
=========================

Monoceros-MST is delivered as a hard macro for ASAP7. You place two
copies, one in each DisplayPort OUT adapter of the dock controller, and
chain both on one register ring. Two revisions are delivered, the base
revision and the underflow-hysteresis revision. Both have the same
outline, pins, power grid, ports and registers, so either can stand in
the same place.

The figures in this guide come from run R4 (``make signoff`` from a clean
checkout of commit ``e9e1a5f``) and from ``make views`` run on R4's final
database, unless a table says otherwise. R4 ended with ``SIGNOFF FAIL``
on one hold endpoint at FF, on data slew at one net and on clock-pin slew
at one leaf, so neither revision is signed off yet.

Views
-----

``make views`` writes the views of each revision into a folder of its own,
``build/views/base`` and ``build/views/eco``. The base revision is read
from the flow's final database, netlist and GDS. The ECO revision is read
from the files that the make variables ``ECO_ODB``, ``ECO_NETLIST`` and
``ECO_GDS`` name. When one of them is missing, ``make views-eco`` stops
with a message that names the file, and ``make views`` fails with it.

==========================================  ====================================================
File                                        Content
==========================================  ====================================================
``mst.gds``                                 layout, standard cells merged in
``mst.lef``                                 abstract: signal pins, VDD and VSS on M9,
                                            obstructions with the reserved M7 tracks left open
``mst.v``                                   final netlist, without filler, tap and decap cells
``scan_chains.txt``                         the flops of every scan chain, from ``scan_in`` on
``mst_func.sdc``, ``mst_shift.sdc``         constraints of the functional and scan shift modes
``mst_slow.lib``                            timing model at SS, 0.63 V, 100 C
``mst_typical.lib``                         timing model at TT, 0.70 V, 25 C
``mst_fast.lib``                            timing model at FF, 0.77 V, 0 C
``mst_slow.spef``,                          extracted parasitics of each corner
``mst_typical.spef``, ``mst_fast.spef``
``slow.log``, ``typical.log``,              the session log of each corner
``fast.log``
==========================================  ====================================================

Each corner is written in its own OpenROAD session, because with several
corners loaded the timing model gives every corner the slow corner's
clock to output. The timing models are written in the functional mode
from a copy of ``mst_func.sdc`` without ``set_driving_cell``, so no arc
contains a driver. Add your real drivers at the top. The shift mode has no
timing model, and ``scan_en`` has no arc, because both modes hold it
constant.

Note the following about the other views:

- The SRAM cells in the GDS are empty. The kit's ``fakeregfile_128x64``
  and ``fakeregfile_64x64`` come with LEF and Liberty only, and the flow's
  GDS merge leaves them empty (R4's merge log lists both as ignored).
- The kit's extraction rules have one corner, so the three SPEF files
  differ only in their date line. In R4 they were also equal to
  sign-off's own extraction.
- Both SDC files source the ``sdc.tcl`` helper of the installed
  ``signoff`` command, which finds the register nearest the mean clock
  arrival. You need that command to read them unchanged.

``make views-compare`` compares the port arcs of one revision's timing
models (``VIEW_REVISION``, the base by default) with sign-off's timing of
the same ports in ``VIEW_TIMING`` (see Port timing).

Outline and pins
----------------

The die is 179.01 x 113.67 um and the core 174.69 x 109.35 um, 2.16 um
inside the die on every side. Signals route on M2 to M7. Every signal pin
is 84 x 24 nm on M4 (west and east) or 24 x 84 nm on M5 (north and
south). The ranges below are the pin centres in R4's abstract, measured
from the die's lower left corner.

=========================================  ======  =====  ===========================
Pins                                       Edge    Layer  Range (um)
=========================================  ======  =====  ===========================
``timestamp_valid``, ``timestamp_value``   west    M4     y 41.58 to 53.00
``ingress_*``                              west    M4     y 59.24 to 74.80
``core_rst_n``                             west    M4     y 63.66
``core_clk``                               west    M4     y 75.76
``lane_valid``, ``lane_ready``,            east    M4     y 55.12 to 61.84
``lane_data``
``ring_rst_n``, ``ring_clk``,              north   M5     x 138.16 to 162.06
``ring_in_*``, ``ring_out_*``
``scan_en``, ``scan_in``, ``scan_out``     south   M5     x 106.57 to 159.56
=========================================  ======  =====  ===========================

The west pins sit in the corridor between the north and south SRAM bands
(y 37.8 to 75.8 um in R4), and the north and south pins east of the bands
(x 106.5 um and up). Abut the router's adapter path on the west and keep
the link layer's FIFO at the die edge on the east, because the port
budgets assume short wires there.

Power
-----

The block has one supply pair, VDD and VSS, taken from the top only at its
M9 pins. Each rail has eight straps on M9, 1.6 um wide and 21.6 um apart,
running north to south from y 2.151 to 111.519 um. A VDD strap sits 3.2 um
east of each VSS strap, and the westmost VSS strap starts at x 3.36 um.
Land your grid on these shapes, because the abstract covers the rest of
M8 and M9.

The block's own grid is built as follows:

=====  ===================================  =================================
Layer  Shape                                Pitch
=====  ===================================  =================================
M1     rails of 18 nm on the row edges      one row, 0.27 um
M2     rails of 18 nm over the M1 rails     one row, 0.27 um
M5     straps of 0.12 um                    5.4 um
M6     straps of 0.288 um                   5.4 um
M7     straps of 32 nm between reserved     2.688 um, VDD and VSS alternate
       tracks
M8     straps of 1.6 um                     21.6 um
M9     straps of 1.6 um, the pins           21.6 um
=====  ===================================  =================================

The SRAMs' M4 rails join the M5 straps above them. Sign-off measured the
static drop of R4 at 2.17% on VDD and 2.67% on VSS, against the
specification's 3%, with every M9 pin shape as an ideal source and the
SRAMs at their estimated 3 mW (128x64) and 2 mW (64x64). The drop of your
grid down to these pins adds to it, so the chip's budget must leave room
for both.

Reserved M7 tracks
------------------

M7 is vertical in ASAP7, with tracks 64 nm apart from x = 0.016 um. One
track in three, from the third on (x = 0.144 um plus multiples of 0.192
um), is kept free over the full height of the block. R4 reserved 932 of
its 2,797 M7 tracks. In the abstract each reserved track sits in an
opening of the M7 obstruction 96 nm wide, so a wire of the minimum width
(32 nm) on the track keeps the minimum spacing to the block's metal on
either side. The flow's floorplan check found no signal wire of R4 on a
reserved track.

A router-to-PHY bus that crosses the block uses the reserved tracks as
follows:

- Each bit runs north to south on one reserved track, at 32 nm, over the
  whole height of the block (113.67 um).
- The bus changes layer outside the outline, because M6 and M8 are
  obstructed over the whole block.
- Bits on neighbouring reserved tracks are 160 nm apart edge to edge.
- The block's own M7 tracks carried 1,895 um of signal wire in R4, under
  1% of their length, besides the 32 nm power straps. A crossing bit
  therefore has a block wire beside it over only a small part of its
  length.

A bus of *n* bits needs *n* reserved tracks, that is 0.192 *n* um of the
block's width.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
each other. Both trees are built inside the block from the west and north
pins. The timing models carry the insertion delay from each clock pin:

==============  =====================  =====================  =====================
Clock           SS, min to max (ps)    TT, min to max (ps)    FF, min to max (ps)
==============  =====================  =====================  =====================
``core_clk``    210.5 to 344.7         164.6 to 270.3         137.6 to 228.6
``ring_clk``    76.2 to 82.4           57.5 to 61.9           46.8 to 50.3
==============  =====================  =====================  =====================

Sign-off put the mean arrival of ``core_clk`` at the block's 10,955
``core_clk`` flops at 364.5, 262.1 and 205.9 ps at SS, TT and FF, counted
from a ``BUFx2_ASAP7_75t_R`` driving the pin, and its clock skew figure
was 98.5 ps.

The block synchronizes both resets itself. Hold each reset low for at
least four cycles of its own clock, and at power-up keep both low until
both clocks have run four cycles. A reset of one domain alone is allowed
at any time, and its effect is given in the Resets section of the
Monoceros-MST specification.

Port timing
-----------

The port budgets of the functional mode count from the mean clock
arrival at the block's registers. Inputs are budgeted for a
``BUFx2_ASAP7_75t_R`` driver and outputs for 3 fF of load. In the shift
mode every scan port has 4.0 ns.

=========================  ==============  ===============  ==========
Ports                      Input delay     Output delay     Clock
=========================  ==============  ===============  ==========
ingress, timestamp         400 ps          400 ps           core_clk
lane bus                   550 ps          550 ps           core_clk
ring                       4.0 ns          4.0 ns           ring_clk
scan chains 0 to 14        400 ps          400 ps           core_clk
scan chain 15              4.0 ns          4.0 ns           ring_clk
=========================  ==============  ===============  ==========

``core_rst_n`` and ``ring_rst_n`` are bounded to 1.0 ns into their reset
synchronizers and have no hold check.

The table compares the timing models of R4 with sign-off's timing of the
same ports, from ``make views-compare`` run on R4's views and R4's
sign-off reports. For an input the figures are the setup time at the pin,
and for an output the clock to output at 3 fF. Sign-off's figure is what
its slack leaves of the budget, counted from the mean arrival at its
reference register. A negative difference means that the model gives
less than sign-off.

=====================  ===============  =========  =============  ==========  ==========  ==========
Port                   Arc              SS model   SS sign-off    SS diff.    TT diff.    FF diff.
=====================  ===============  =========  =============  ==========  ==========  ==========
``ingress_valid``      setup            153.6      171.9          -18.3       -25.4       -26.6
``ingress_ready``      clock to output  499.3      578.1          -78.8       -42.5       -25.0
``timestamp_valid``    setup            38.7       29.7           +9.1        -6.4        -12.1
``lane_ready``         setup            3.5        17.4           -13.9       -19.2       -20.2
``lane_valid``         clock to output  448.6      533.2          -84.6       -46.4       -27.9
``lane_data[0]``       clock to output  460.2      528.1          -67.9       -35.3       -20.0
``ring_in_valid``      setup            42.0       47.9           -5.9        -5.5        -4.8
``ring_in_data[0]``    setup            42.3       48.7           -6.4        -5.9        -5.0
``ring_out_valid``     clock to output  198.3      213.1          -14.8       -9.5        -6.1
``ring_out_data[0]``   clock to output  197.1      212.0          -14.8       -9.6        -6.1
``scan_in[0]``         setup            -121.6     -132.2         +10.6       -4.3        -8.4
``scan_out[0]``        clock to output  518.3      596.6          -78.2       -42.7       -26.9
=====================  ===============  =========  =============  ==========  ==========  ==========

All figures are in ps. Most of the clock-to-output difference is the
driver on ``core_clk``, which the model leaves out and sign-off counts.
R4's setup reports show 74.4, 51.4 and 39.7 ps of late arrival at the
``core_clk`` pin at SS, TT and FF. With these added to the model, the
four ``core_clk`` outputs above come within -10.2 to +19.7 ps of
sign-off. The rest of the differences were not traced to their causes.
Note the following limits of the comparison:

- The ingress and timestamp data bits are not compared, because at every
  register they reach, sign-off's worst path starts at ``ingress_valid``
  or ``timestamp_valid``. For the same reason, an input's figure covers
  only the endpoints at which the port's own path is the worst.
- The model's load table of ``scan_out[0]`` starts at 11.52 fF, so its
  figure at 3 fF is extended from the first two points of the table.
- Hold arcs are not compared.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` shared. Shift at 100 MHz with
``scan_en`` high on both clocks.

======================  ============  ========================================
Chains                  Clock         Length in R4 (flops)
======================  ============  ========================================
0, 1, 3, 4, 6, 7, 9,    ``core_clk``  730
10, 12, 13
2, 5, 8, 11, 14         ``core_clk``  731
15                      ``ring_clk``  120
======================  ============  ========================================

The chains hold all 11,075 flops. Each stage inverts, because ASAP7's scan
flops have only an inverted output, so chains of odd length (2, 5, 8, 11
and 14 in R4) return the pattern inverted. ``scan_chains.txt`` in each
revision's views lists every chain in order. Lengths can change with the
layout, and the ECO revision adds one flop per stream to existing chains,
so take them from the views of the revision that you use.

Register ring
-------------

Each copy is one node of the daisy chain, and both copies answer the
same ``ID``. You address a copy by its position on the ring: a request
with hop count *n* is taken by the *n*-th node after the master, counting
from 0, and a response arrives with the hop count of its source. A word
leaves a node two ``ring_clk`` cycles after it arrives. Send a node its
next request only after the response to the previous one has come back,
retries included. Word formats and registers are in the Monoceros-MST
interface.

To bring up a stream, write its ``BPP`` and ``MVID``, write the pending
slot table, write ``ACT``, and wait for the change-pending bit of
``STATUS`` to clear. Allocate each stream at least its X.Y plus its
secondary-data rate in slots, counting two framing slots per
secondary-data packet.

Revisions
---------

The base revision is the frozen RTL. The ECO revision adds the underflow
hysteresis: once a stream underflows, its due slots carry stuffing until
its prefetch FIFO again holds four entries. It adds one flag flop per
stream in the slot allocator, and it is made by a script on the base
revision's routed database that keeps the rest of the netlist, the clock
tree, the macro placement and the pins.

=====================  ===================================  ========================================
Item                   Base revision                        ECO revision
=====================  ===================================  ========================================
lane bus after an      video as soon as one entry waits     stuffing until four entries wait
underflow
ports, registers,      as given in the interface            the same
budgets
outline, pins, grid,   as above                             the same
M7 reservation
netlist, GDS,          base                                 base plus the flag flops and their logic
timing models, SPEF
scan chain lengths     as above                             four flops more in total
views                  ``build/views/base``                 ``build/views/eco``
=====================  ===================================  ========================================

The ECO revision waits for the monitor vendor's interoperability approval,
so the base revision ships without it and both are delivered. Its exact
behaviour is given in the Underflow-hysteresis revision section of the
Monoceros-MST specification. No ECO database has been built yet, so no
ECO views exist, and the rows above for the ECO revision describe the
plan rather than a run.
