R10 and R11: where release 1.0 spent its hold repair, and its recovery
======================================================================

Release 1.0 closed hold with a 20 ps margin on every endpoint, after
run R4 had missed one endpoint at FF by 0.9 ps with 15 ps. That took the
base revision from 4,153 hold buffers (R4) to 9,565 after the tree and
9,856 after global routing, and from 51,021 to 56,615 placed cells. This
record measures where those buffers went, changes the repair at its
cause, and judges the change at global route and in sign-off.

R10: release 1.0 rebuilt and measured
-------------------------------------

Run R10 is ``make -f flow/flow.mk finish`` from a clean checkout of
``1a81441`` (the design, flow and checks of release 1.0), on 8 threads,
followed by ``signoff run signoff/mst.toml --only timing,power -j 4``.
Its ``6_final.odb`` has R9's MD5 sum (``80da5a86ae6df603feef7ec9b3cf33c0``),
the router's markers by pass were R6's (16,477, 1,844, ..., 15, 0), and
sign-off gave R8's figures: setup +16.5 ps, hold +7.2 ps at FF, power
43.879 mW. ``make hold-census`` and ``make power-groups`` then read R10's
database and sign-off's folder. The hold buffers are the cells named
``hold*`` (all ``BUFx2_ASAP7_75t_R``), 9,565 after the tree as in the
1.0 records and 9,856 in the final database.

Hold buffers by the endpoint they serve, with "same leaf" meaning that the
launching and capturing flops hang on one clock net:

========================  ==========  ============  =========
Endpoint kind             Clock leaf  Hold buffers  Endpoints
========================  ==========  ============  =========
scan input (SI)           same        5,042         4,937
scan input (SI)           other       3,590         3,161
scan input (SI)           from a port 30            13
functional data (flop D)  other       541           1,704
functional data (flop D)  same        0             100
SRAM input, gate enable   --          652           691
either (one buffer)       --          1             --
total                                 9,856         10,606
========================  ==========  ============  =========

Hold slack at FF on sign-off's extraction, and an estimate of it without
the buffers (the slack less the delay that the endpoint's buffer chain
adds, with the wires as routed, so not a new extraction):

=====================  =========  ==========  =============  ==============
Endpoints with buffers  Count     Worst with  Worst without  Miss without
=====================  =========  ==========  =============  ==============
scan input, same leaf   4,937     +23.2 ps    +8.4 ps        0
scan input, other leaf  3,161     +10.3 ps    -38.0 ps       143
scan input from a port  13        +15.2 ps    -23.5 ps       11
flop D                  2,040     +11.2 ps    -28.5 ps       983
SRAM input              448       +7.2 ps     -60.3 ps       121
clock gate enable       7         +89.3 ps    +73.1 ps       0
=====================  =========  ==========  =============  ==============

So the 5,042 buffers on scan inputs within one leaf fixed no endpoint
that sign-off would have failed: they come from the 20 ps margin alone.

The margin exists for the difference between the flow's wire estimate
and sign-off's extraction. The hold repair after the tree times
``estimate_parasitics -placement`` with clock wires on M5. On R10's final
database, every endpoint's hold slack at FF was taken once on that
estimate and once on sign-off's SPEF; the extracted less the estimated
slack, in ps, is:

===========================  ======  ======  ======  ======  ======  ======
Endpoints                    Count   Least   0.1%    1%      5%      Median
===========================  ======  ======  ======  ======  ======  ======
scan input, same leaf        6,789   -9.1    -4.6    -2.4    -1.1    -0.1
scan input, other leaf       4,270   -36.0   -22.5   -8.6    -3.4    -0.1
scan input from a port       16      -23.6   -23.6   -23.6   -23.6   -4.3
flop D                       11,069  -33.4   -24.9   -20.0   -10.4   +0.3
SRAM input                   952     -28.8   -28.8   -14.5   -7.5    +2.2
output port                  87      -31.4   -31.4   -31.4   -12.8   -1.6
clock gate enable            85      -24.0   -24.0   -24.0   -12.2   +0.5
===========================  ======  ======  ======  ======  ======  ======

A scan input launched from its own leaf loses at most 9.1 ps, and 99% of
them lose under 2.4 ps, because launch and capture share the leaf's wire
and the data path is one short wire. Across leaves the loss reaches 36 ps,
and the worst cases are leaves of the stream contexts' gated
``state_clk``, where the leaf wire on M2 and M3 is slower than the M5
estimate (``refill_data[3]/SI`` of stream 2: +51.7 ps estimated, +15.8 ps
extracted).

Power on the workload at TT by group (``make power-groups``, which must
add up to sign-off's ``power_mw``):

============  =========  ========  =========  =======  ======
Group         Instances  Internal  Switching  Leakage  Total
============  =========  ========  =========  =======  ======
registers     11,075     5.699     0.137      0.031    5.866
clock tree    2,050      2.030     2.491      0.013    4.533
hold buffers  9,856      0.114     0.072      0.001    0.187
other logic   98,875     0.498     0.751      0.038    1.287
SRAM macros   12         --        0.005      --       32.005
total                                                  43.879
============  =========  ========  =========  =======  ======

All figures in mW. The SRAMs carry the specification's estimates of 3 mW
per 128x64 and 2 mW per 64x64 macro. The hold buffers draw 0.19 mW, so
removing them all cannot bring the block from 43.88 mW to the 43.4 mW
goal: the registers' clock pins and the clock tree hold 10.4 of the
11.9 mW that the logic draws.

Changes
-------

* **Hold repair by endpoint class** (``flow/repair_timing.tcl``, which
  replaces the platform's ``repair_timing_helper`` after the tree and
  after global routing). Setup is repaired first; hold is then repaired
  on every endpoint to ``MST_HOLD_MARGIN_LEAF`` (5 ps), and on every
  endpoint but the same-leaf scan inputs to ``HOLD_SLACK_MARGIN``
  (20 ps). The 5 ps lies below that class's worst measured loss of
  9.1 ps; it stands because no same-leaf scan input needed a buffer at
  5 ps in R11 (their least estimated slack was +12.5 ps, so at least
  +3.4 ps after the worst measured loss). The 20 ps for the other
  classes is release 1.0's, which covers their 1% loss but not their
  worst case; R6 and R10 show that the worst case falls on endpoints
  with slack to spare.
* **Scan chains regrouped by clock leaf after the tree**
  (``flow/scan_ends.tcl``). Each chain keeps its flops; the flops of one
  leaf are made consecutive, leaves in the order of their members' mean
  place in the chain, and within a leaf each flop follows its nearest
  neighbour.
* **Setup margin 40 ps** in place of 20 (``flow/config.mk``), for the
  30 ps that release 1.1 asks of sign-off: sign-off came 19 ps below the
  flow's global-route figure in R1 and 6 ps below in R6.
* The post-route repair trial (``flow/eco_repair.tcl``,
  ``flow/route_repair_trial.tcl`` and the ``route-repair`` target) is
  removed. Its detailed routing on R4 restarted over the whole block
  (577,338 markers a third into the first pass), and hold is now judged
  before routing against the measured losses above.

Trials at global route
----------------------

All three started from R10's placement, which release 1.0 and 1.1 share.

=====  ===================================================  ============  =========  ========  =================  ===================
Run    Change                                               Hold buffers  Cells      Area um2  Setup at GRT (ps)  ``decision_kind[0]``
=====  ===================================================  ============  =========  ========  =================  ===================
R10    release 1.0                                          9,856         56,615     8,512     +22.1              +96.8
R11a   hold by class                                        4,922 (tree)  --         --        --                 --
R11b   and chains regrouped by leaf, in chain order         3,174         49,993     8,032     +20.9              +60.8
R11c   and nearest neighbour in a leaf, setup margin 40     3,218         50,042     8,036     +40.1              above +88.8
=====  ===================================================  ============  =========  ========  =================  ===================

The last column is the setup slack at SS of the slot decision register
``decision_kind[0]`` on the placement estimate (``flow/report_stage.tcl``),
the path that sets R10's slot-loop margin.

* R11a: 6,789 of the 10,695 scan inputs shared the launching flop's leaf;
  the 5 ps pass added 839 buffers and the 20 ps pass 4,083 (3,412 of
  them on scan inputs from another leaf).
* R11b regrouped the chains in their stitched order. Leaf crossings fell
  from 4,250 to 2,008 and scan-input buffers from 3,412 to 1,403, but the
  slot loop lost 36 ps: ``u_slot_allocator.acc[2]`` drove 8.7 fF against
  3.9 fF in R10 through a longer scan wire, which slowed its output by
  23 ps and the next gate by 12 ps.
* R11c orders each leaf by nearest neighbour (flop-to-flop scan length
  48,948 um against 39,007 um as stitched) and restores the slot loop.

R11c: routed and signed off
---------------------------

R11c went on with ``make signoff JOBS=7`` in the same working checkout,
from its global route. Detailed routing converged in seven passes
(17,075, 1,844, 1,105, 46, 4, 4, 0 markers). Sign-off of the base::

    SIGNOFF FAIL mst (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  goals        4 of 5 items passed
            fail power_mw: 43.885 (at most 43.4)
    FAIL  record       14 of 16 items passed
            fail cell_area_um2: 8036.1, recorded as 8511.5 (within 170)
            fail wire_length_um: 3.809e+05, recorded as 3.6802e+05 (within 7.36e+03)

The record check compares with ``runs/signoff.csv``, which holds release
1.0's R8 rows, so it fails on the changes that this work makes. Every
timing, clock, electrical, layout, function and power-grid check
passed. ``make own-checks`` passed: the four-state check, scan shift
through the 16 regrouped chains (5,421 bits) and its self-test, the
floorplan, Vt and M7 check, the lane traces, the slot margin against its
own 40 ps bar, and the ECO room.

=========================================  ===================  ===================
Figure (sign-off unless noted)             R10 (release 1.0)    R11c
=========================================  ===================  ===================
hold buffers (``make hold-census`` names)  9,856                3,218
placed cells                               56,615               50,042
cell area                                  8,511.5 um2          8,036.1 um2
power on the workload, TT                  43.879 mW            43.885 mW
  registers, clock tree                    5.866, 4.533 mW      5.886, 4.546 mW
  other logic with hold buffers            1.474 mW             1.449 mW
setup, func, SS                            +16.5 ps             +22.1 ps
hold, FF, SS, TT                           +7.2, +32.1, +24.8   +9.7, +35.5, +21.6
slot loop at SS (``make slot-margin``)     +106.0 ps            +87.0 ps
clock-pin slew, TT                         48.2 ps              45.1 ps
data slew, SS                              300.4 ps             286.4 ps
port registers against the mean, SS        9.7 ps               9.9 ps
static drop, VDD and VSS                   2.17%, 2.68%         2.17%, 2.69%
wire length                                368,020 um           380,903 um
=========================================  ===================  ===================

The R11c power groups come from sign-off's own figures (sequential,
clock, combinational), not from ``make power-groups``, which was run on
R10 only.

``runs/r11c_unit_map.png`` is R11c's routed base by unit, drawn by
``make unit-map UNIT_MAP=build/picture/r11c_unit_map.png``.

Three of release 1.1's targets are missed:

* **Power**, 43.885 mW against 43.4. Removing 6,638 hold buffers saved
  about 0.03 mW, while the regrouped chains' 25% longer scan wires load
  the flops' outputs; the figure did not move. The power goal needs a
  lever on the registers or the clock tree.
* **Setup**, +22.1 ps against +30 ps. The flow met +40.1 ps at global
  route, and sign-off's extraction took 18 ps off the ingress FIFO's
  pointer paths from ``ingress_valid``, the same paths as in R6, where
  the drop was 6 ps. The cause of the larger drop was not traced.
* **Slot loop**, +87.0 ps against 106.0 ps, on ``xy[31]`` to
  ``read_entry[6]``. R11b's lesson (a scan wire on a slot flop's output)
  suggests the same cause, but the path was not read.

ECO revision on R11c's base
---------------------------

``make signoff`` built the ECO revision on R11c's final database with the
ECO scripts of release 1.0. Its repair added 351 cells against the
budget of 150::

    [INFO RSZ-0032] Inserted 281 hold buffers.
    [INFO FLW-0986] ECO cells: 351 added, 28 removed, 0 moved, 9 resized.

The ECO's hold repair used a blanket 15 ps margin, set when every base
endpoint had 18 ps or more on its estimate; R11c leaves its same-leaf
scan inputs at 5 ps and more, so the repair buffered 281 of them. Its
setup repair used the flow's setup margin, now 40 ps, and took up 35 base
endpoints. That run was stopped, and the ECO's repair now keeps a 20 ps
setup margin of its own and the base's hold classes (``705473f``). The
rebuilt ECO layout, with ``signoff/mst_eco.frozen.toml`` written from it
by ``make eco-frozen``::

    [INFO FLW-0986] ECO cells: 70 added, 28 removed, 0 moved, 15 resized.
    [INFO FLW-0987] ECO reroutes 94 nets whose pins changed or moved, and the new ones.

Its routing rounds left 4, 0 and 0 markers. ``runs/r11c_eco_unit_map.png``
(``make eco-unit-map``) shows its 70 added cells (magenta) and 15
resized cells (yellow) over the unit map, with the slot loop's state
registers in white and the four flag flops ringed. The ECO revision's
sign-off had not ended when this record was written.

Trial R13: RVT flops by setup slack
-----------------------------------

R13 repeated R11c to global route with ``flow/flop_vt.tcl`` (commit
``f071a0e``) run ahead of hold repair (``MST_FLOP_VT_SLACK`` 60 ps). An RVT scan flop's clock pin
draws 15% less internal power at TT than an LVT one
(``SDFHx1_ASAP7_75t_R`` against ``_L``, mean of the Liberty tables), but
its hold time is up to 12 ps longer. The step moved 10,915 flops to RVT,
which cut setup to +15.4 ps, and moved back those on paths under the
40 ps margin.

===========================  ===========  ===========
At global route              R11c         R13
===========================  ===========  ===========
hold buffers                 3,218        2,306
placed cells                 50,042       49,344
cell area                    8,036 um2    7,989 um2
setup (flow's estimate)      +40.1 ps     +37.3 ps
hold (flow's estimate)       +11.8 ps     +14.4 ps
logic power, TT, estimated   11.85 mW     11.58 mW
===========================  ===========  ===========

The power estimate times the global-routed database on the placement
estimate at TT with the switching activity of R10's sign-off run, by a
scratch script that is not part of the repository; on R10's own global
route it gave 11.88 mW against sign-off's 11.874 mW. With the SRAMs'
32.0 mW, R13 would reach about 43.6 mW, still over the goal, and its
slot-loop flops moved to RVT too. R13 was not routed, and the next
commit took its step out of the flow again.

Not run
-------

* ``make power-groups`` and ``make hold-census`` on R11c.
* The ECO revision's sign-off and own checks on R11c's base.
* The views of either revision on R11c's databases.
* A release run of 1.1 from a clean checkout. A ``make signoff`` from a
  clean checkout of ``233a921`` was started and stopped in its clock
  tree step, because it would have repeated R11c's databases while R11c
  had already shown the power miss.
