Integrating Monoceros-MST
=========================

Monoceros-MST is delivered as a hard macro for ASAP7. You place two
copies, one in each DisplayPort OUT adapter of the dock controller, and
chain both on one register ring. Two revisions are delivered, the base
revision and the underflow-hysteresis revision. Both have the same
outline, pins, power grid, ports and registers, so either can stand in
the same place.

The figures in this guide come from run R6 (``make signoff`` from a clean
checkout of commit ``906d0e2``) and from ``make views-base`` run on R6's
final database, unless a table or a sentence names another run.
The sign-off command ended R6 with ``SIGNOFF PASS`` (28 checks passed, six
not applicable), and the project's own checks, which ``make signoff`` runs
after the command, passed in full (the run's record gives them). The
release run R8 (commit ``ab5a264``, tag ``v1.0``) wrote R6's final
database, netlist and DEF again byte for byte and passed sign-off and the
own checks again; run R9 repeated it on another machine, and its base
views gave the table below again in all 28 rows.

Views
-----

``make views`` writes the views of each revision into a folder of its own,
``build/views/base`` and ``build/views/eco``. The base revision is read
from the flow's final database, netlist and GDS. The ECO revision is read
from the files that the make variables ``ECO_ODB``, ``ECO_NETLIST`` and
``ECO_GDS`` name. When one of them is missing, ``make views-eco`` stops
with a message that names the file, and ``make views`` fails with it.

=============================================  ====================================================
File                                           Content
=============================================  ====================================================
``mst.gds``                                    layout, standard cells merged in, SRAM cells empty
``mst.lef``                                    abstract: signal pins, VDD and VSS on M9,
                                               obstructions with the reserved M7 tracks left open
``mst.v``                                      final netlist, without filler, tap and decap cells
``scan_chains.txt``                            the flops of every scan chain, from ``scan_in`` on
``notes.txt``                                  the points below that you must act on
``sram_cells.txt``                             shape count of each SRAM cell, read back from
                                               ``mst.gds``
``mst_func_slow.sdc``, ``mst_shift_slow.sdc``  constraints of the functional and scan shift modes
                                               at SS, and likewise ``_typical`` and ``_fast``
``mst_slow.lib``                               timing model at SS, 0.63 V, 100 C
``mst_typical.lib``                            timing model at TT, 0.70 V, 25 C
``mst_fast.lib``                               timing model at FF, 0.77 V, 0 C
``mst_slow.spef``,                             extracted parasitics of each corner
``mst_typical.spef``, ``mst_fast.spef``
``ports_func_slow.tsv`` and the like           port slacks with the flow's own SDC, for the
                                               SDC check and the comparison below
``slow.log``, ``sdc_func_slow.log``,           session logs of each corner and mode
``check_func_slow.log`` and the like
=============================================  ====================================================

The SRAM cells in ``mst.gds`` are empty. The kit's ``fakeregfile_128x64``
and ``fakeregfile_64x64`` come with LEF and Liberty only, so the layout
holds the block's 12 SRAM instances (eight 128x64 and four 64x64) as cells
without shapes. Replace them with real SRAM layout before your chip's DRC
and LVS, because these checks see no SRAM otherwise. ``make views`` reads
the cells back from ``mst.gds`` into ``sram_cells.txt`` and stops if one
of them has shapes, so that the notes cannot go stale. In R6 both cells
had none.

Constraints
~~~~~~~~~~~

The flow's SDC counts the port budgets from the mean clock arrival at the
block's registers, and it sources ``sdc.tcl`` of the installed ``signoff``
command to find that arrival. The SDC files of the views need no other
file. For each mode and corner, ``make views`` reads the flow's SDC on
the final database with that corner's SPEF, writes it out with
OpenROAD's ``write_sdc``, and turns every budget into a plain
``set_input_delay`` or ``set_output_delay`` from the clock edge at the
clock port. An input delay adds the clock's arrival at the reference
register (the late arrival for ``-max``, the early one for ``-min``), and
an output delay subtracts it. The header of each file names the register
and gives both arrivals.

==========  ===================================  ===================================
Corner      ``core_clk`` arrival, min to max     ``ring_clk`` arrival, min to max
==========  ===================================  ===================================
SS          337.2 to 388.5 ps                    89.4 to 104.3 ps
TT          243.4 to 278.0 ps                    65.4 to 75.9 ps
FF          191.8 to 218.7 ps                    51.7 to 59.6 ps
==========  ===================================  ===================================

The shift mode's arrivals of ``core_clk`` are 2 to 5 ps earlier, and each
file's header gives its own. Because these arrivals differ between
corners, each SDC holds only at its own corner. Time setup at SS with
``mst_func_slow.sdc`` and hold at FF with ``mst_func_fast.sdc``.

In the functional mode the views' sessions and sign-off count from the
same reference registers at the same mean arrival (``make views-compare``
checks this). In the shift mode they do not: the views' sessions put the
mean ``core_clk`` arrival at another register, 3.5 to 3.7 ps earlier than
R6's sign-off at every corner. The shift SDCs' ``core_clk`` inputs
therefore arrive about that much earlier than in sign-off, and their
outputs are due that much earlier. The likely cause, not traced, is
that sign-off reads a mended Liberty view of the clock gate cell, which
``scan_en`` holds open in this mode, while the views read the kit's
Liberty as it is.

Each written SDC is read again in a new session, and every port's setup
and hold slack and the block's worst setup and hold slack must match
those of the flow's SDC within 0.01 ps, or ``make views`` stops. In R6
all six files matched on all 310 ports and both worst slacks, the
largest difference being 0.002 ps. ``make views-sdc-selftest`` raises one
input budget in a copy of ``mst_func_slow.sdc`` and shows that the check
then stops.

Timing models
~~~~~~~~~~~~~

Each corner is written in its own OpenROAD session, because with several
corners loaded the timing model gives every corner the slow corner's
clock to output. The timing models are written in the functional mode
from a copy of the flow's SDC without ``set_driving_cell``, so no arc
contains a driver. Add your real drivers at the top. The shift mode has no
timing model, and ``scan_en`` has no arc, because both modes hold it
constant. Note the following about the models:

- They contain no on-chip variation. A model written from the same SDC
  without its ``set_timing_derate`` lines came out identical (tried on
  R6's global-route database with estimated parasitics), so apply your
  own derates at the top.
- Each clock to output has one table per edge, the longest path, and no
  table of its own for the shortest path. A hold check at the top that
  uses the model therefore sees the output change later than it can
  (see Port timing).

The kit's extraction rules have one corner, so the three SPEF files
are equal apart from their date line. In R6 they were also equal, apart
from that line, to sign-off's own extraction of each corner.

``make views-compare`` compares the port arcs of one revision's timing
models (``VIEW_REVISION``, the base by default) with sign-off's timing of
the same ports in ``VIEW_TIMING`` (see Port timing).

Outline and pins
----------------

The die is 179.01 x 113.67 um and the core 174.69 x 109.35 um, 2.16 um
inside the die on every side. Signals route on M2 to M7. Every signal pin
is 84 x 24 nm on M4 (west and east) or 24 x 84 nm on M5 (north and
south). The ranges below are the pin centres in R6's final database,
measured from the die's lower left corner.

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

The west pins sit in the corridor between the south and north SRAM bands
(y 35.76 to 77.76 um between the macros' edges in R6), and the north and
south pins east of the bands, whose east edge is at x 104.53 um. Abut the
router's adapter path on the west and keep the link layer's FIFO at the
die edge on the east, because the port budgets assume short wires there.

Power
-----

The block has one supply pair, VDD and VSS, taken from the top only at its
M9 pins. Each rail has eight straps on M9, 1.6 um wide and 21.6 um apart,
running north to south from y 2.151 to 111.519 um. A VDD strap sits 3.2 um
east of each VSS strap, and the westmost VSS strap starts at x 3.36 um.
Land your grid on these shapes, because the abstract covers the rest of
M8 and M9.

The block's own grid in R6 is built as follows:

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

The SRAMs' M4 rails join the M5 straps above them. Sign-off's static drop
check of R6 passed with 2.17% (15.2 mV) on VDD and 2.68% (18.7 mV) on VSS,
against the specification's 3%, with every M9 pin shape as an ideal source
and the SRAMs at their estimated 3 mW (128x64) and 2 mW (64x64). The drop
of your grid down to these pins adds to it, so the chip's budget must
leave room for both.

Reserved M7 tracks
------------------

M7 is vertical in ASAP7, with tracks 64 nm apart from x = 0.016 um. One
track in three, from the third on (x = 0.144 um plus multiples of 0.192
um), is kept free over the full height of the block. R6 reserved 932 of
its 2,797 M7 tracks. In the abstract each reserved track sits in an
opening of the M7 obstruction 96 nm wide, so a wire of the minimum width
(32 nm) on the track keeps the minimum spacing to the block's metal on
either side. The flow's final check (``make check-final``) found no
signal shape of R6 on a reserved track.

A router-to-PHY bus that crosses the block uses the reserved tracks as
follows:

- Each bit runs north to south on one reserved track, at 32 nm, over the
  whole height of the block (113.67 um).
- The bus changes layer outside the outline, because M6 and M8 are
  obstructed over the whole block.
- Bits on neighbouring reserved tracks are 160 nm apart edge to edge.
- The block's own M7 tracks carried 1,622 um of signal wire in R6 (the
  router's report), under 1% of their length, besides the 32 nm power
  straps. A crossing bit therefore has a block wire beside it over only a
  small part of its length.

A bus of *n* bits needs *n* reserved tracks, that is 0.192 *n* um of the
block's width.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
each other. Both trees are built inside the block from the west and north
pins. The timing models of R6 carry the insertion delay from each clock
pin:

==============  =====================  =====================  =====================
Clock           SS, min to max (ps)    TT, min to max (ps)    FF, min to max (ps)
==============  =====================  =====================  =====================
``core_clk``    195.6 to 334.9         149.1 to 258.8         122.6 to 217.7
``ring_clk``    75.7 to 81.1           56.8 to 61.2           46.0 to 50.0
==============  =====================  =====================  =====================

The figures are for the rising edge. Sign-off put the mean arrival of
``core_clk`` at the block's 10,955 ``core_clk`` flops at 362.8, 260.7 and
205.2 ps at SS, TT and FF, and that of ``ring_clk`` at its 120 flops at
96.9, 70.6 and 55.7 ps, counted from a ``BUFx2_ASAP7_75t_R`` driving each
clock pin. These are the means of the per-register arrivals in R6's
sign-off timing tables.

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

Each budget has a ``-min`` of 0, so a hold check at a port counts from the
same mean arrival. ``core_rst_n`` and ``ring_rst_n`` are bounded to 1.0 ns
into their reset synchronizers and have no hold check.

The table compares the timing models of R6 with the block's timing of
the same ports, from ``make views-compare`` run on R6's views and R6's
sign-off timing folder. For an input the figures are the setup or hold
time at the pin, and for an output the clock to output at 3 fF, all in
ps. The block's figure is what the port's worst slack leaves of the
resolved delay in the views' SDC of that corner. A negative difference
means that the model gives less than the block.

The slack comes from the views' own session, which reads the flow's SDC
and the same SPEF as sign-off, because sign-off lists a path only where
it is the worst at its endpoint. R6's sign-off lists no path of their own
for the setup of ``ingress_data[0]``, the hold of ``timestamp_valid`` and
either check of ``timestamp_value[0]``. Where sign-off does list one, the
comparison stops unless the two agree: an output's slack must be equal
within 0.05 ps, and an input's slack in sign-off may only be better. It
also stops unless sign-off counts from the same reference registers at
the same mean arrival, within 0.5 ps. In R6 every output slack that
sign-off listed was equal.

======================  ====================  ========  ========  ========  ========  ========
Port                    Arc                   SS model  SS block  SS diff.  TT diff.  FF diff.
======================  ====================  ========  ========  ========  ========  ========
``ingress_valid``       setup                 162.9     165.1     -2.1      -9.5      -12.1
                        hold                  130.3     203.1     -72.9     -41.8     -26.4
``ingress_data[0]``     setup                 -34.5     -70.5     +36.1     +15.0     +5.2
                        hold                  143.7     236.6     -92.9     -55.5     -35.4
``ingress_ready``       clock to output, max  497.7     602.1     -104.4    -61.8     -40.0
                        clock to output, min  481.1     510.4     -29.3     -9.4      -0.1
``timestamp_valid``     setup                 47.7      13.2      +34.5     +12.8     +2.6
                        hold                  110.0     208.3     -98.3     -58.2     -38.0
``timestamp_value[0]``  setup                 -38.1     -76.3     +38.2     +16.5     +5.5
                        hold                  83.5      182.7     -99.2     -58.8     -38.1
``lane_ready``          setup                 9.0       2.6       +6.4      -2.5      -7.7
                        hold                  195.8     266.3     -70.5     -40.3     -25.5
``lane_valid``          clock to output, max  455.5     568.9     -113.3    -67.8     -44.3
                        clock to output, min  454.2     486.1     -31.9     -12.6     -2.7
``lane_data[0]``        clock to output, max  479.7     575.1     -95.4     -55.9     -35.8
                        clock to output, min  466.2     490.8     -24.6     -6.3      +1.8
``ring_in_valid``       setup                 42.7      42.5      +0.2      -1.2      -1.4
                        hold                  -12.4     10.3      -22.7     -14.7     -10.1
``ring_in_data[0]``     setup                 43.3      43.1      +0.1      -1.3      -1.4
                        hold                  -13.2     9.4       -22.6     -14.6     -10.0
``ring_out_valid``      clock to output, max  194.0     215.7     -21.8     -14.6     -10.0
                        clock to output, min  192.1     184.5     +7.6      +6.7      +5.6
``ring_out_data[0]``    clock to output, max  196.6     218.3     -21.6     -14.5     -9.9
                        clock to output, min  194.5     186.4     +8.1      +7.0      +5.8
``scan_in[0]``          setup                 -148.6    -185.1    +36.5     +15.2     +6.4
                        hold                  208.6     297.1     -88.5     -51.6     -34.1
``scan_out[0]``         clock to output, max  534.5     639.6     -105.1    -62.5     -42.0
                        clock to output, min  520.4     545.9     -25.5     -6.3      +1.1
======================  ====================  ========  ========  ========  ========  ========

Most of the differences come from what the model leaves out and sign-off's
SDC puts in: a ``BUFx2_ASAP7_75t_R`` driver on each clock pin, which
delays every register's clock (51.8 to 74.0 ps from the clock edge to the
``core_clk`` pin in R6's SS setup report), a driver on each data input,
and the 5% derates. The later clock in sign-off raises the block's hold
times and clock to output and lowers its setup times, which gives the
pattern of most ``core_clk`` ports above. The rest of the differences,
among them the setup of ``ingress_valid``, were not traced to their
causes. Note the following before you use the models:

- The hold times of the ``core_clk`` inputs are 70 to 99 ps below the
  block's at SS. The model counts from the clock pin, so your own clock
  tree's delay to ``core_clk`` takes the place of sign-off's driver, and
  your hold check is only as good as that delay.
- The model has one clock-to-output table per edge, taken from the
  longest path, and the minimum above is the smaller of its rise and fall.
  At ``ring_out_*`` it is 5.6 to 8.1 ps later than the block's at every
  corner, and at FF it is 1.8 ps later at ``lane_data[0]`` and 1.1 ps at
  ``scan_out[0]``. A hold check at your receiving register that uses the
  model is optimistic by that much.
- The model's load table of ``scan_out[0]`` starts at 11.52 fF, so its
  figure at 3 fF is extended from the first two points of the table.
- The first bit of each input bus stands for the bus. The other bits
  were not compared.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` shared. Shift at 100 MHz with
``scan_en`` high on both clocks.

======================  ============  ========================================
Chains                  Clock         Length in R6 (flops)
======================  ============  ========================================
0, 1, 3, 4, 6, 7, 9,    ``core_clk``  730
10, 12, 13
2, 5, 8, 11, 14         ``core_clk``  731
15                      ``ring_clk``  120
======================  ============  ========================================

The chains hold all 11,075 flops. Each stage inverts, because ASAP7's scan
flops have only an inverted output, so chains of odd length (2, 5, 8, 11
and 14 in R6) return the pattern inverted. ``scan_chains.txt`` in each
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
Monoceros-MST specification.

The ECO revision's layout is built on the base's final database by the
scripts that ``make signoff`` runs. Run R8, the release run of release
1.0 (``make signoff`` from a clean checkout of commit ``ab5a264``, record
R8 in ``runs/``), built it and ended ``SIGNOFF PASS`` for both revisions
(29 checks passed for the ECO revision), and run R9 repeated it on
another machine with the same verdicts and sign-off figures (record R9).
What they measured on the ECO revision, with sign-off's extraction: setup
+12.7 ps at SS (on the slot loop), hold +7.3 ps at FF, port registers
9.7 ps from the mean clock arrival at SS, the same static drop as the
base (VDD 2.17%, VSS 2.68%), no routing, DRC or LVS violation, 71 cells
added, 28 removed and 29 resized, and 16 scan chains with 730 to 732
flops in the core chains and 120 in the ring chain (5,433 bits checked
by the scan shift). ``make views-eco`` on R9's database wrote six SDC
files that gave the flow's slacks on every port (312 rows each, largest
difference 0.0005 ps), and SRAM cells without shapes in the GDS, as for
the base. Its timing models, compared with R9's sign-off timing of the
same ports as for the base (84 arcs, 12 of them without a path in
sign-off's own rows), differed by at most 113.7 ps, on ``lane_valid``
clock to output, max, at SS, as the base's did. The outline, pins, power
grid and M7 reservation are the base's by construction, and sign-off's
frozen check passed on them. The other figures in this guide are the base revision's.
