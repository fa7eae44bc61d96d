E4: readings on release 1.1's ECO revision, and its hold repair scoped to the ECO
===================================================================================

Release 1.1 (commit ``9ef8e24``, run R15) signed off both revisions.
This record gives what was read on R15's databases and views after the
release, run E4a, which rebuilt R14's ECO layout to trace the ECO's setup
drop, and trial E4b, an ECO layout whose hold repair leaves the base's
nets alone. None of it changes release 1.1, whose files stay those of
R15.

Every reading below was made on R15's build folder (a clean clone of
``9ef8e24``, ``make signoff JOBS=7 SIGNOFF_ARGS=--record``), in scratch
OpenROAD sessions that read a final database, the corner's Liberty
(``scripts/corner_liberty.tcl``), sign-off's SDC of the mode and corner
(``effective.sdc``) and sign-off's SPEF. Those sessions read sign-off's
SDC, whose times are in ns, against Liberty in ps, so their slacks are
meaningless; only the delays, loads and arrivals that they print are
used here, and each difference is between two such sessions. The scratch
scripts are not in the repository.


The view self-tests on the ECO revision
---------------------------------------

``make views-sdc-selftest`` and ``make views-compare-selftest`` read only
the base's views until ``02710fd``, which gives both ``VIEW_REVISION``.
On R15's views and sign-off timing, with ``VIEW_REVISION=eco`` and with
``VIEW_REVISION=base``, both targets returned 0: the SDC check stopped on
an SDC with ``ingress_valid``'s input budget raised::

    views: MISS port ingress_valid: input/71.446571/... with the mode's SDC, input/-41.264160/... with .../mst_func_slow.sdc
    views: MISS worst max: 37.9002 with the mode's SDC, -41.2641 with .../mst_func_slow.sdc

and the comparison passed on the ECO's views as they are (1,220 arcs a
corner, none better) and stopped on each of its three bad views, the last
with::

    compare: MISS SS ring_out_valid rising_edge rise in the min view: 181.43 ps, the block 180.53 ps, 0.90 ps better


The two revisions' views against each other
-------------------------------------------

A scratch script compared every delay and constraint table of the base's
and the ECO's Liberty views, corner by corner (1,058 tables a file, the
same set in both). At SS, 46 tables differ by more than 3 ps, all at
``core_clk`` ports:

==========================================  ==========================================
Ports                                       ECO against base, SS
==========================================  ==========================================
``ingress_data[93]``, ``[95]``, ``[96]``,   setup +27.0 to +31.4 ps, hold -25.2 to
``[101]``, ``[102]``                        -29.5 ps
``ingress_ready``                           clock to output +5.8 ps
``ingress_valid``                           hold +5.6 to +5.7 ps
other ``ingress``, ``timestamp``, ``lane``  up to 6 ps either way
and scan ports
ring ports                                  under 1 ps
==========================================  ==========================================

At TT the largest difference is 20.4 ps and at FF 14.5 ps, both at
``ingress_data[93]``'s setup.

**The five ``ingress_data`` inputs.** The ECO revision has one buffer
more on each: ``ingress_data[93]`` runs through ``hold10695``
(``BUFx2_ASAP7_75t_R``, 29.7 ps at SS) ahead of the base's ``hold8639``
to ``u_ingress.fifo_head[93]``. The ECO layout's hold repair at
``9ef8e24`` worked on the whole block, 15 ps on the placement estimate,
and inserted 13 buffers, none of which serves the patch:

====================================================  ===========================================
Buffers                                               Where
====================================================  ===========================================
``hold10695``, ``hold10696``, ``hold10697``,          ahead of the base's hold buffers on
``hold10699``, ``hold10700``                          ``ingress_data[93]``, ``[101]``, ``[95]``,
                                                      ``[96]``, ``[102]``
``hold10693``, ``hold10694``, ``hold10698``,          base scan inputs (``underflow_count[49]``,
``hold10701``, ``hold10703``, ``hold10704``,          ``[42]``, ``[9]``, ``decision_entry_select[10]``,
``hold10705``                                         ``acc[68]``, ``fifo_head[99]``, ``fifo_tail[90]``)
``hold10702``                                         ahead of the base's ``hold8558`` on a prefetch
                                                      word's data path
====================================================  ===========================================

The script's comment held that the base's own paths stand at 18 ps or
more on that estimate; that was measured on release 1.0's base (R6), and
release 1.1's base has 13 endpoints below 15 ps on it (12.48 ps the
least), which met hold in the base's sign-off without these buffers.

**The flag flop on leaf 34.** The ECO's four flag flops join existing
clock leaves, each then with 21 sinks. ``u_slot_allocator.underflow_hold[0]``
joins ``clkbuf_leaf_34_core_clk_regs``, which also clocks
``u_ingress.ingress_ready`` and 19 other registers. In sign-off's
extraction at SS the leaf's load rose from 13.18 to 16.77 fF, its delay
from 36.58 to 39.61 ps and its edge at the register from 32.5 to 40.2
ps, and the register's clock to ``QN`` from 69.86 to 71.76 ps; with 0.3
to 0.6 fF more on two trunk nets (``delaybuf_21_core_clk``'s and
``clkbuf_0_core_clk_regs``'s outputs), ``ingress_ready``'s clock to
output is 6.1 ps later in the ECO (617.4 against 623.6 ps from the clock
pin with sign-off's clock driver). The other flags join leaves 92, 95 and
97. The views count from the clock pin, so these arrivals move the port
arcs; the functional SDCs' reference register also differs between the
revisions at every corner (the integration notes' Constraints section).

The integration notes (Port timing, Revisions) now tell a user to time
each copy with its own revision's views, with these causes.


E4a: R14's ECO rebuilt, and the ECO's setup drop
------------------------------------------------

R15's ECO had +37.9 ps of setup at SS against R14's +42.6 ps, and the
only change between them was the slew repair (``bbcfb17``). E4a ran
``make eco-layout`` in a clone of ``5a239c5`` (the commit before
``bbcfb17``, R14's ECO scripts) on a copy of R15's base folder (its
``6_final.odb`` has R14's MD5 sum ``9aa586e3…``), at 8 threads, 15:04 to
16:23, then ``make eco-design`` and ``signoff run signoff/mst_eco.toml
--only parasitics,slack`` on it. It repeated R14's ECO: the same
synthesized netlist (``b7188ffb…``), 13 hold buffers, ``81 added, 28
removed, 0 moved, 0 resized``, 107 nets rerouted, checker rounds of 75,
4 and 0 paired markers, and sign-off's figures ``setup_slack_ns=0.04265
hold_slack_ns=0.005711`` (R14: +42.6 and +5.7 ps). Its final database
has MD5 ``1e6a8c9e…``; R14's sums were not recorded, so that it is R14's
byte for byte is not shown.

The worst setup path of R15's ECO, ``u_slot_allocator.acc[2]`` to
``avail[5]``, has the same cells, sizes and places in E4a. Timed in
scratch sessions on each database with its own sign-off SPEF, its data
arrives 5.4 ps later in R15 (1,267.70 against 1,273.09 ps):

=================================  ==========  ==========  ===========  =================================
Stage                              E4a (ps)    R15 (ps)    Cumulative   Cause read
=================================  ==========  ==========  ===========  =================================
launch clock at ``acc[2]``         382.31      382.89      +0.58
``_66718_`` (AO21x1)               897.68      899.10      +1.42        load 4.43 to 4.73 fF
``place5376`` (BUFx4f)             934.48      936.52      +2.04        load 13.89 to 13.33 fF
``_76365_`` (AND2x2)               997.29      997.87      +0.58        load 8.25 to 8.57 fF, edge 52.9
                                                                        to 56.5 ps
``eco_cell_78`` (OA211x2)          1,084.42    1,089.11    +4.69        wire of ``_41904_`` to its input
                                                                        and the slower edge; load 17.61
                                                                        to 16.78 fF
``_76347_`` (AND3x1)               1,132.17    1,137.86    +5.69        wire of ``eco_net_77`` to its
                                                                        input
``avail[5]`` D                     1,267.70    1,273.09    +5.39
=================================  ==========  ==========  ===========  =================================

Each stage's figure is the arrival at the cell's output, so it includes
the wire from the previous cell. Sign-off's slack fell by 4.75 ps (+42.65 to +37.90 ps); the capture
clock and setup time, and the derates that the scratch sessions leave
out, make up the rest.

The wires of four of the path's nets differ between the two final DEFs
(``_33980_``, ``_41904_``, ``eco_net_77`` and ``net5359``), while none
of them touches the slew repair's two buffers, which sit at (70.1, 92.1)
and (42.4, 83.2) um on ``avail[4]``'s output. The slew repair's two new
nets changed the ECO router's solution of the other nets that it routes:
``_41904_``, from ``_76365_`` at x = 123.2 um to ``eco_cell_78`` at x =
86.2 um, took another route, which with its slower edge costs 4.1 ps up to
``eco_cell_78``'s output; ``eco_net_77``'s new route adds 1.0 ps,
``_33980_`` and ``net5359`` ahead of them 1.5 ps, and ``_76365_``
gives 1.5 ps back. The drop is thus routing noise of the ECO's
router on one long net of the patch, not a load of the repair on the
path. The patch gate ``eco_cell_78`` sits 37 um from its driver, which
leaves the path open to such noise; that placement was not changed.


E4b: hold repair on the ECO's nets only
---------------------------------------

Commit ``9a80b12`` holds every base net ``dont_touch`` during the ECO
layout's hold repair, as the slew repair already did, so that the hold
repair can buffer only nets that touch a new cell or a cell that an ECO
edit names. Trial E4b ran ``make eco-layout``, ``make eco-frozen``,
``make eco-bench`` and ``make eco-signoff-run JOBS=7`` in a clone of
``9a80b12`` on a copy of R15's base folder, at 8 threads, from 16:25.
Its hold repair found the same 13 endpoints below 15 ps, all on base
nets, and left them::

    [INFO FLW-0997] ECO hold repair on 228 nets, 48739 base nets held.
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0997] ECO slew repair on 228 nets, 48739 base nets held.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO FLW-0986] ECO cells: 70 added, 28 removed, 0 moved, 0 resized.
    [INFO FLW-0987] ECO reroutes 94 nets whose pins changed or moved, and the new ones.

Routing took three rounds (79, 6 and 0 paired markers). ``make
eco-frozen`` wrote a frozen list without the 13 hold buffers and the
base cells that they had buffered (now ``signoff/mst_eco.frozen.toml``),
and ``make eco-signoff-run`` ended::

    figures: ... cell_area_um2=7995 wire_length_um=3.8112e+05 power_mw=43.208 period_ns=1 setup_slack_ns=0.038774 hold_slack_ns=0.005509 ... cells_moved_or_resized=0
    SIGNOFF PASS mst_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    E4B: eco-signoff-run exit 0

with every own check of the ECO passed beside it (four-state check,
scan shift through 16 chains, 5,433 bits, and its self-test; floorplan,
Vt and M7 check and its self-test; the final netlist's lane trace,
25,984 cycles equal to the patched RTL's) and ``make eco-slot-margin``
at +38.8 ps. The ``record`` check compared E4b's figures with R15's ECO
row of ``runs/signoff.csv`` and passed; that file was not written again.

===========================================  ====================  ====================
ECO revision                                 R15 (release 1.1)     E4b (``9a80b12``)
===========================================  ====================  ====================
cells added, removed, moved or resized       83, 28, 0, 0          70, 28, 0, 0
hold buffers on base paths                   13                    0
placed cells                                 50,043                50,030
cell area                                    7,995.9 um2           7,995.0 um2
power on the workload, TT                    43.211 mW             43.208 mW
setup, func, SS                              +37.9 ps              +38.8 ps
hold, func, FF, SS and TT                    +5.5, +27.3, +20.6    +5.5, +27.3, +20.6
slot loop at SS (``make eco-slot-margin``)   +37.9 ps              +38.8 ps
data slew at SS                              275.2 ps              275.2 ps
clock-pin slew at TT                         42.2 ps               42.2 ps
port registers against the mean, SS          9.6 ps                9.6 ps
static drop, VSS                             2.68%                 2.68%
wire length                                  381,158 um            381,121 um
nets rerouted (sign-off)                     289                   258
===========================================  ====================  ====================

Commit ``5e88ed0`` adds that frozen list and a comment on RSZ-0064 to
``flow/eco/eco_layout.tcl``, and changes nothing else that the ECO
layout runs.

E4b's worst setup path is R15's, ``u_slot_allocator.acc[2]`` to
``avail[5]``, between E4a's +42.65 and R15's +37.9 ps, as the routing
noise above leads one to expect. E4b's final files: ``6_final.odb``
``c8eba662…``, ``6_final.v`` ``236a11f3…``, ``6_final.def``
``7b65e5e6…``, ``1_2_yosys.v`` ``b7188ffb…`` (R15's).

``make views-eco`` and ``make views-compare VIEW_REVISION=eco
VIEW_TIMING=build/signoff/mst_eco/timing/func`` then ran on E4b's
database in the same checkout (18:00 to 18:20) and held 1,220 arcs a
corner at SS, TT and FF to the E4b block, none better. The scratch
comparison of every table against R15's base views found the largest
difference at 5.9 ps at SS (``ingress_data[21]``'s setup, 3.4 ps at FF),
against R15's ECO's 31.4 ps; what is left over 1 ps is the flag flops'
load on the clock leaves (``ingress_ready``'s clock to output +5.8 ps at
SS, as in R15). E4b's views were not committed or handed off.

``runs/e4b_eco_unit_map.png`` is E4b's final database by unit, written
by ``make eco-unit-map`` in E4b's checkout at 18:50: its 70 added cells
(magenta: 68 from the patch and the slew repair's two buffers), no
resized cells, the base's 315 slot-loop registers (white) and the four
flag flops (green rings).


The integration notes' tables
-----------------------------

``02710fd`` adds ``scripts/integration_table.py`` (``make
integration-table``), which writes the integration notes' port table of
both revisions (``doc/views_table.rst``) from the committed comparisons
``runs/r14_views_compare_base.rst`` and ``runs/r15_views_compare_eco.rst``,
and ``scripts/integration_figures.py`` (``make integration-figures``),
which writes their clock figures (``doc/views_figures.rst``) from the
views folders, here R15's. ``make integration-table-check``, part of
``make ci``, writes the port table afresh and fails where the committed
one differs. Each was seen to fail once on a bad input: the check on a
committed table with one figure changed by 0.1 ps (``cmp`` differs at
line 7), the table script on a comparison without one row (``ingress_data[0]``
setup at SS "is in only one of the two comparisons") and on one with an
unreadable figure, and the figures script on a views folder whose
``mst_shift_fast.sdc`` names no ``ring_clk`` reference register. CI
(``.ci/run`` on a clean clone, empty HOME) passed on ``02710fd``.


Not run
-------

* A release run of ``9a80b12``'s ECO layout; release 1.1's ECO revision
  stays R15's, and E4b's views are a trial's.
* Placing ``eco_cell_78`` nearer its driver, or routing ``_41904_`` with
  a rule, to take the router's noise off the slot loop.
* A comparison of E4a's files with R14's, whose MD5 sums were not
  recorded.
