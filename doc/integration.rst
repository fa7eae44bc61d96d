Integrating Monoceros-MST
=========================

Monoceros-MST is delivered as a hard macro for ASAP7. You place two
copies, one in each DisplayPort OUT adapter of the dock controller, and
chain both on one register ring. Three revisions are delivered: the base
revision, the underflow-hysteresis revision and the counter-clear
revision. All three have the same outline, pins, power grid, ports and
registers, so any of them can stand in the same place.

This guide is for release 1.2 (commit ``db5ede5``, tag ``v1.2``). Its
generated tables come from run R16, the release run of release 1.2
(``make signoff`` from a clean checkout of ``db5ede5``), and from ``make
views`` run on R16's final databases: ``make integration-figures``,
``make integration-table`` and ``make integration-models`` write them
from those views and comparisons, and each names its run. The sentences
that give a figure name the run that measured it. Many of them are
release 1.1's run R15 and were not measured again on R16. Release 1.2
kept the outline, macro placement, pins and power grid of releases 1.0
and 1.1, so the figures of Outline and pins, Power and Reserved M7 tracks
are still those of run R6 (``make signoff`` from a clean checkout of
commit ``906d0e2``, ``SIGNOFF PASS`` with 28 checks passed) where a
sentence says so. R16 ended ``SIGNOFF PASS``
for all three revisions (28, 29 and 29 checks passed), with every own check passed.

Views
-----

``make views`` writes the views of each revision into a folder of its own,
``build/views/base``, ``build/views/eco`` and ``build/views/metal``. The
base revision is read from the flow's final database, netlist and GDS. The
ECO revision is read from the files that the make variables ``ECO_ODB``,
``ECO_NETLIST``, ``ECO_GDS`` and ``ECO_CHAINS`` name, and the counter-clear
revision from those that ``METAL_ODB``, ``METAL_NETLIST``, ``METAL_GDS``
and ``METAL_CHAINS`` name. By default these are the final files of ``make
eco-layout`` and ``make metal-layout``. When one of them is missing,
``make views-eco`` or ``make views-metal`` stops with a message that names
the file, and ``make views`` fails with it.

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
``mst_slow.lib``, ``mst_slow_min.lib``         max and min timing views at SS, 0.63 V, 100 C
``mst_typical.lib``, ``mst_typical_min.lib``   max and min timing views at TT, 0.70 V, 25 C
``mst_fast.lib``, ``mst_fast_min.lib``         max and min timing views at FF, 0.77 V, 0 C
``model_slow.lib`` and the like                the timing model from which both views are made
``mst_slow.spef``,                             extracted parasitics of each corner
``mst_typical.spef``, ``mst_fast.spef``
``ports_func_slow.tsv`` and the like           port slacks and transitions with the flow's own
                                               SDC, for the SDC check and the comparison below
``ports_ideal_slow.tsv``,                      port slacks of the block timed as the model is,
``ports_clock_driven_slow.tsv``,               for the views and the comparison below
``ports_data_driven_slow.tsv`` and the like
``slow.log``, ``sdc_func_slow.log``,           session logs of each corner and mode
``check_func_slow.log``,
``block_ideal_slow.log`` and the like
=============================================  ====================================================

The SRAM cells in ``mst.gds`` are empty. The kit's ``fakeregfile_128x64``
and ``fakeregfile_64x64`` come with LEF and Liberty only, so the layout
holds the block's 12 SRAM instances (eight 128x64 and four 64x64) as cells
without shapes. Replace them with real SRAM layout before your chip's DRC
and LVS, because these checks see no SRAM otherwise. ``make views`` reads
the cells back from ``mst.gds`` into ``sram_cells.txt`` and stops if one
of them has shapes, so that the notes cannot go stale. In R6 and in both
revisions of R15 both cells had none.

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
and gives both arrivals. The tables below are those of R15's views of
both revisions (``doc/views_figures.rst``).

.. include:: views_figures.rst
   :end-before: SDC check, rows compared

The shift mode's arrivals of ``core_clk`` are 3.6 to 7.1 ps earlier in R15,
and each file's header gives its own. The reference register is the one
whose clock arrives nearest the mean, so it differs between corners,
modes and revisions. Because these arrivals differ between corners, each
SDC holds only at its own corner. Time setup at SS with
``mst_func_slow.sdc`` and hold at FF with ``mst_func_fast.sdc``, each
from the views of the revision that you use.

In the functional mode the views' sessions and sign-off count from the
same reference registers at the same mean arrival (``make views-compare``
checks this). In the shift mode they do not: in R6 the views' sessions
put the mean ``core_clk`` arrival at another register, 3.5 to 3.7 ps
earlier than R6's sign-off at every corner. R15's shift SDCs also name
other registers than its sign-off (at SS, sign-off's shift mode counts
from ``u_slot_allocator.gen_pending_row[13].row_data[7]``, as its
functional mode does); the size of the difference was not measured on
R15. The shift SDCs' ``core_clk`` inputs
therefore arrive about that much earlier than in sign-off, and their
outputs are due that much earlier. The likely cause, not traced, is
that sign-off reads a mended Liberty view of the clock gate cell, which
``scan_en`` holds open in this mode, while the views read the kit's
Liberty as it is.

Each written SDC is read again in a new session, and every port's setup
and hold slack and the block's worst setup and hold slack must match
those of the flow's SDC within 0.01 ps, or ``make views`` stops. In R15
all six files of each revision matched on all 312 rows (310 ports and
both worst slacks):

.. include:: views_figures.rst
   :start-after: SDC check, rows compared and largest slack difference in ps:
   :end-before: Transitions at the clock pins

``make views-sdc-selftest`` raises one input budget in a copy of
``mst_func_slow.sdc`` and shows that the check then stops; on R15's views
it stopped for each revision (``VIEW_REVISION=base`` and ``eco``).

Timing models
~~~~~~~~~~~~~

Each corner has two Liberty views of the functional mode. The max view
(``mst_slow.lib`` and the like) is for setup and the min view
(``mst_slow_min.lib``) for hold. Read both, in OpenSTA the max view with
``read_liberty -max`` and the min view with ``read_liberty -min``. The
two views have the same setup and hold arcs and differ in the clock to
output, which is the block's longest path in the max view and its
shortest in the min view. If you read one view for both checks, the
other check is optimistic.

Both views are made from the timing model that OpenROAD's
``write_timing_model`` writes (``model_slow.lib`` and the like). Each
corner's model is written in its own session, because with several
corners loaded the timing model gives every corner the slow corner's
clock to output. The model is written from a copy of the flow's SDC
without ``set_driving_cell`` and carries no derates. ``make views`` then
times the block at the same corner in the same way, without drivers and
derates, three times:

- with an ideal edge at every input,
- with the clock pins driven as slowly as a ``BUFx2_ASAP7_75t_R`` drives
  them (the budget driver of Port timing), which delays every register's
  clock,
- with the data inputs driven that way, which delays the data.

``scripts/bound_liberty.py`` then moves every arc of the model that is
better than the block's worst figure of the three, rise and fall
separately, past that figure to the next multiple of 0.1 ps. A setup,
hold or maximum clock to output is better when it is smaller than the
block's, and a minimum clock to output when it is larger. The clock to
output is compared at the budget load of 3 fF, and its whole table moves
by the same amount.

The views therefore hold for any transition at an input pin from an
ideal edge up to the budget driver's. The last two columns of
``ports_func_slow.tsv`` and the like give every input's rise and fall
transition. Those of the clock pins in R15's views were the following:

.. include:: views_figures.rst
   :start-after: Transitions at the clock pins, with the budget driver, in ps:
   :end-before: Insertion delay from the clock pin

Keep the edge at each clock pin within these, because a slower edge
delays the block's clock beyond what the views allow for. Note the
following about the views:

- They contain no on-chip variation, so apply your own derates at the
  top. A model written from the same SDC without its
  ``set_timing_derate`` lines came out identical (tried on R6's
  global-route database with estimated parasitics).
- The block was timed only at the two ends of that range of transitions,
  and its figures are taken to change steadily between them.
- Only the clock to output at 3 fF was compared with the block. At other
  loads the slope of each table is the model's own.
- ``core_rst_n`` and ``ring_rst_n`` have a setup arc that
  ``write_timing_model`` derives from their ``set_max_delay`` bound. It
  was not compared with the block, so bound both pins at the top with the
  written SDC's ``set_max_delay`` of 1.0 ns.
- The shift mode has no timing model, and ``scan_en`` has no arc,
  because both modes hold it constant.
- ``VDD`` and ``VSS`` appear as input pins without arcs.

The kit's extraction rules have one corner, so the three SPEF files
are equal apart from their date line. In R6, and in both revisions of
R15, they were also equal, apart from that line, to sign-off's own
extraction.

``make views-compare`` holds one revision's views (``VIEW_REVISION``, the
base by default) to the block and compares them with sign-off's timing
of the same ports in ``VIEW_TIMING`` (see Port timing).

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
signal shape of R6 or of R15 on a reserved track.

A router-to-PHY bus that crosses the block uses the reserved tracks as
follows:

- Each bit runs north to south on one reserved track, at 32 nm, over the
  whole height of the block (113.67 um).
- The bus changes layer outside the outline, because M6 and M8 are
  obstructed over the whole block.
- Bits on neighbouring reserved tracks are 160 nm apart edge to edge.
- The block's own M7 tracks carried 1,622 um of signal wire in R6 and
  2,296 um in R15's base (the router's report), under 1% and about 1.1%
  of their length, besides the 32 nm power straps. A crossing bit therefore has a block wire beside it over only a
  small part of its length.

A bus of *n* bits needs *n* reserved tracks, that is 0.192 *n* um of the
block's width.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
each other. Both trees are built inside the block from the west and north
pins. The timing views of R15 carry the insertion delay from each clock
pin:

.. include:: views_figures.rst
   :start-after: Insertion delay from the clock pin in the views, rising edge, min to max, in ps:

R15's sign-off put the mean arrival of ``core_clk`` at the base's 10,955
``core_clk`` flops at 362.5, 259.3 and 203.2 ps at SS, TT and FF, and
that of ``ring_clk`` at its 120 flops at 94.5, 68.6 and 53.8 ps, counted
from a ``BUFx2_ASAP7_75t_R`` driving each clock pin; at the ECO
revision's 10,959 ``core_clk`` flops it was 363.0, 259.7 and 203.5 ps,
and ``ring_clk``'s the same as the base's. These are the means of the
per-register arrivals in R15's sign-off timing tables of the functional
mode, read from them by a scratch script that is not in the repository
(R6's were 362.8, 260.7 and 205.2 ps, and 96.9, 70.6 and 55.7 ps).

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

The views of each revision are held to their own block. In R15, ``make
views-compare`` held 1,220 arcs a corner of the base's views to the base
block and 1,220 of the ECO revision's views to the ECO block, and found
none better than its block; the ECO's table is
``runs/r15_views_compare_eco.rst``, and the base's is
``runs/r14_views_compare_base.rst``, which R15's base comparison gave
again line for line (R15's base databases are R14's byte for byte).
``make views-compare-selftest`` stopped on each of its three bad views
for each revision.

The table below gives the first bit of each group's ports for both
revisions at SS and FF, written by ``make integration-table`` from those
two comparisons (``doc/views_table.rst``). For an input the figures are
the setup or hold time at the pin, and for an output the clock to output
at 3 fF, all in ps. The view columns are the max view for setup and the
maximum clock to output, and the min view for hold and the minimum; the
sign-off columns are the block timed with the flow's SDC in the views'
session, with its drivers and derates.

.. include:: views_table.rst

The two revisions' views differ, so time each copy with the views of the
revision that it is. A scratch comparison of every delay table of the
two revisions' views (not in the repository) found these differences
over 1 ps, ECO against base, at SS (smaller at TT and FF):

- ``ingress_data[93]``, ``[95]``, ``[96]``, ``[101]`` and ``[102]``:
  setup times 27.0 to 31.4 ps larger and hold times 25.2 to 29.5 ps
  smaller. Release 1.1's ECO layout (``flow/eco/eco_layout.tcl`` at
  ``9ef8e24``) repaired hold on the whole block with a 15 ps margin on
  the placement estimate and put one ``BUFx2_ASAP7_75t_R`` ahead of the
  base's hold buffer on each of these five inputs (``hold10695`` to
  ``hold10697``, ``hold10699``, ``hold10700``). The same repair put seven
  more on base scan inputs and one on a prefetch data path; none of the
  thirteen serves the patch. Its comment assumed that the base's own
  paths stood at 18 ps or more on that estimate, which was measured on
  release 1.0's base and does not hold for release 1.1's. The base met
  hold at these ports in sign-off without them. The ECO layout after
  release 1.1 leaves the base's nets out of its hold repair; a revision
  built with it will not carry these buffers.
- the other ``ingress``, ``timestamp`` and ``lane`` ports and the scan
  ports: up to 6 ps either way. The ECO's flag flop
  ``u_slot_allocator.underflow_hold[0]`` hangs on clock leaf
  ``clkbuf_leaf_34_core_clk_regs``, which also clocks ``ingress_ready``
  and 19 other registers. Its pin and wire add 3.6 fF to the leaf (13.2
  to 16.8 fF in sign-off's extraction at SS), which makes the leaf 3.0 ps
  slower and its edge 32 to 40 ps, and ``ingress_ready``'s clock to
  output 5.8 ps later. The other three flag flops join leaves 92, 95 and
  97 in the same way, and the trunk's extracted loads change by up to
  0.6 fF. The views count from the clock pin, so these arrivals move
  the arcs by that much.
- the ring ports: no difference over 1 ps.


``make views-compare`` holds every arc of both views, rise and fall
separately, to the block's worst figure of the three timings of Timing
models, and fails if an arc is better by more than 0.05 ps. It leaves out
the clock pins, ``scan_en``, ``core_rst_n``, ``ring_rst_n``, ``VDD`` and
``VSS``, and names them in its output. Because of the rounding, the views
are up to 0.1 ps worse than the block.

The tables below show the timing model that the views are made from, for
each revision at SS and FF. ``make integration-models`` writes them from
the views folders of the run that they name (``doc/views_models.rst``),
and the next section's figures come from the same views unless a
paragraph names run R10. The model column is ``write_timing_model``'s
own figure, the block column the block timed as the model is with ideal
edges, and the view column the views as above. An arc marked extended
belongs to an output whose load table starts above 3 fF, so its figure at
3 fF is extended from the first two points of the table.

.. include:: views_models.rst
   :end-before: Timing model against the block timed as the model is

The comparison also stops unless the views' session and sign-off count
from the same reference registers at the same mean arrival, within 0.5
ps, and unless every output slack that sign-off lists equals the views'
session within 0.05 ps. An input's slack in sign-off may only be better,
because sign-off lists a path only where it is the worst at its endpoint.
In R14 and R15, as in R6 and R10, sign-off lists no path of its own for
the setup of ``ingress_data[0]``, the hold of ``timestamp_valid`` and
either check of ``timestamp_value[0]``. ``make views-compare-selftest``
shows that the comparison fails on a max view without its
clock-to-output arcs, on a min view without its hold arcs, and on a min
view whose clock to output at ``ring_out_valid`` is 1 ps later (0.90 ps
better than the block at SS on R15's base views).

Differences and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At every input the model equals the block timed as the model is with
ideal edges, to within the largest input figure of the table below. At
the outputs it differs in two ways, and the views correct both:

- ``write_timing_model`` builds each clock-to-output table from the
  output driver's own delay table over a lumped load, and the block's own
  output net is lost. At 3 fF the model's maximum therefore differs from
  the block's longest path, most at the outputs that the table names. How
  the tool arrives at each figure was not traced further.
- The model gives the minimum clock to output the tables of the longest
  path, and the table gives how far that lies from the block's shortest
  path. Sign-off's figure in Port timing differs from both, because
  sign-off's clock driver makes the block later and its derates make it
  earlier.

The views also allow for the transitions at the input pins. With the
clock pins driven by the budget driver, the block's hold times and clock
to output grow, and with the data inputs driven that way its setup times
grow, by the ranges of the last two columns. Together with the two
corrections above, these make up the difference between the model and
view columns of Port timing. The table covers every port that the views
hold to the block, and a figure is the later of the rise and fall arc
(the earlier for the minimum clock to output):

.. include:: views_models.rst
   :start-after: Timing model against the block timed as the model is, in ps:

Sign-off's figures in Port timing differ from the block column in three
items of the flow's SDC. Each was measured on release 1.0's run R10 for
the ports of the table by timing the block in the views' session with
that item alone, and was not measured again on a later run. In R10 they
were:

- The ``BUFx2_ASAP7_75t_R`` on each clock pin delays every register's
  clock, by 69.1 to 75.3 ps at SS (23.3 to 24.5 ps at FF) at the
  ``core_clk`` ports and by 17.6 to 19.2 ps (7.4 to 8.0 ps) at the
  ``ring_clk`` ports. It lowers the setup times and raises the hold times
  and the clock to output by that much.
- The same driver on each data input raises the setup times by 5.4 to
  34.7 ps at SS (2.6 to 13.3 ps at FF) and lowers the hold times by 5.0
  to 30.6 ps (2.4 to 13.2 ps). It is slowest at ``ingress_valid`` and
  ``lane_ready``, whose pins carry about 7 fF against about 1 fF at the
  others.
- The 5% derates raise the setup and hold times and the maximum clock to
  output by 8.8 to 35.1 ps at SS (4.6 to 21.3 ps at FF), and lower the
  minimum clock to output by 8.8 to 25.3 ps (4.9 to 14.8 ps).

The rest, 0.9 to 5.6 ps at SS and 0.4 to 1.9 ps at FF, is about 5% of
the drivers' effect, because the derates also scale the drivers' own
delays. For example, the setup of ``ingress_valid`` at SS was 162.9 ps in
R10's block, and sign-off's figure of 165.1 ps was that less 73.0 ps for
the clock driver, plus 34.7 ps for the data driver, 35.1 ps for the
derates and 5.4 ps for the derates on the drivers.

Because the views count from the clock pin, your clock tree's delay to
each clock pin takes the place of sign-off's clock driver, and your own
drivers and derates take the place of the others.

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

=====================  ===================================  ==========================================  ==================================
Item                   Base revision                        ECO revision                                Counter-clear revision
=====================  ===================================  ==========================================  ==================================
lane bus after an      video as soon as one entry waits     stuffing until four entries wait            as the base
underflow
counter cleared at     0 after the edge                     0 after the edge                            1 after the edge
its own event
ports, registers,      as given in the interface            the same                                    the same
budgets
outline, pins, grid,   as above                             the same                                    the same
M7 reservation
netlist, GDS, SPEF     base                                 base plus the flag flops and their logic,   base with spare cells rewired in
                                                            and in release 1.1 thirteen hold buffers    M1 to M5
                                                            and two slew buffers on base paths
timing models          base                                 differ at the ports (see Port timing)       its own (see Port timing)
scan chain lengths     as above                             four flops more in total                    as the base
views                  ``build/views/base``                 ``build/views/eco``                         ``build/views/metal``
=====================  ===================================  ==========================================  ==================================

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
frozen check passed on them.

Release 1.1's ECO revision was built the same way by run R15, the
release run of release 1.1 (``make signoff`` from a clean checkout of
commit ``9ef8e24``, record R15), which ended ``SIGNOFF PASS`` for both
revisions (29 checks passed for the ECO revision). Measured on it with
sign-off's extraction: setup +37.9 ps at SS (on the slot loop), hold
+5.5 ps at FF, port registers 9.6 ps from the mean clock arrival at SS,
static drop VDD 2.17% and VSS 2.68%, data slew at most 275.2 ps at SS,
no routing, DRC or LVS violation, 83 cells added, 28 removed and none
moved or resized, and 16 scan chains (5,433 bits checked by the scan
shift). ``make views-eco`` on R15's ECO database wrote its views, and
``make views-compare`` held them to the ECO block as for the base. Of
its 83 added cells, 68 are the patch's, 13 are hold buffers that its
hold repair put on base paths (five of them on ``ingress_data`` inputs,
see Port timing), and two are the slew repair's buffers on the output of
``u_slot_allocator.avail[4]``, which the patch loads. Its core chains
hold 730 to 732 flops and its ring chain 120.

Where a table does not give every revision, its figures are the base
revision's.

Counter-clear revision
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a third revision, the counter-clear revision
(``mst_metal``). Its layout is the base's with spare cells rewired in M1
to M5. Cells, placement, clock tree, outline and every layer above M5
are the base's, so it costs only the masks up to M5. It has the same
ports, pins, clocks and modes as the base, and the same constraints and
port budgets. It does not carry the underflow hysteresis.

Only one register rule differs. A register-bus write that clears
``MALFORMED_COUNT``, a stream's ``DROP_COUNT`` or a stream's
``UNDERFLOW_COUNT`` at an edge at which that counter's event also occurs
leaves the counter at 1, even from 0xFFFF, so a clear never loses the
event of its own edge. The base and the hysteresis revision leave it at
0 and lose the event. ``REFUSED_COUNT`` keeps its rule in every
revision, because its clear and its event are both register writes and
never meet at one edge. No access reads and clears at once, so the
events between your read of a counter and your clear of it are cleared
with it, in every revision. Every case is given in the Counter-clear
revision section of the Monoceros-MST interface.

Its views are written by ``make views-metal`` (see Views) and held to its
own block by ``make views-compare VIEW_REVISION=metal``, as those of the
other revisions are. Time each copy with the views of the revision that
it is.
