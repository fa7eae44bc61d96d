R8: release run of ab5a264, both levels
=======================================

Run R8: ``make signoff JOBS=7 SIGNOFF_ARGS=--record`` from a clean clone
of the release commit ``ab5a264``, with ``build/`` an empty folder of its
own. A CI run (``.ci/run``) of the same commit ran beside it during its
first half hour; nothing else ran beside it. The target ended without an
error from make, and ``runs/signoff.csv`` in this commit is the file that
the run wrote (both levels' rows).

The figures below were read from the run's log, its sign-off reports
(``report.json`` of each level) and its build folder after the run. The
build folder was lost with its machine afterwards, so the files compared
below can no longer be opened; a later ``make signoff`` of ``ab5a264``
writes them again.

Times
-----

=================================  ===========  ======================
Step                               Ended        From the start
=================================  ===========  ======================
start of the target                04:05:36     0
base synthesis                     04:08        3 min
base global route                  04:50        45 min
base final database                07:24        3 h 19 min
base GDS                           about 07:30  3 h 25 min
ECO synthesis and patch            about 07:39  3 h 34 min
ECO layout (``make eco-layout``)   08:57:33     4 h 52 min
ECO sign-off and own checks        09:20        5 h 15 min
=================================  ===========  ======================

The base's sign-off and ``make own-checks`` ran beside the ECO's layout,
as the target is written.

Repeat of the base
------------------

Compared with R7's files (which were R6's, record R7):
``1_synth``, ``3_place.odb``, ``4_cts.odb``, ``6_final.odb``,
``6_final.v`` and ``6_final.def`` were equal byte for byte. The router's
markers by pass were R6's (16,477, 1,844, 1,241, 15, 0).

Repeat of the ECO
-----------------

The ECO's patch (its edits, its netlists, its scan chains and its
summary) was equal to that of trial E3d. ``make eco-layout`` took 1 h 16
min in three rounds (74 markers between released and held nets, then 3,
then 0, as in E3d). Its ``5_eco_route.odb``, ``6_final.odb``,
``6_final.v`` and ``6_final.def`` were equal byte for byte to E3d's; its
SPEF was equal but for the ``*DATE`` line, and KLayout's ``LayoutDiff``
found its GDS equal to E3d's in geometry (209 cells each).

Sign-off
--------

======================================  ======================  ======================
Figure                                  ``mst`` (base)          ``mst_eco`` (ECO)
======================================  ======================  ======================
verdict                                 ``SIGNOFF PASS``        ``SIGNOFF PASS``
checks passed                           28                      29
not applicable                          frozen, antenna,        antenna, rebuilt,
                                        rebuilt, levels,        levels, faults,
                                        faults, record          record
setup slack, func, SS                   +16.5 ps                +12.7 ps
hold slack, FF / SS / TT                +7.2 / +32.1 / +24.8    +7.3 / +33.3 / +24.8
shift setup slack, SS                   +740.6 ps               +740.7 ps
port registers from the mean arrival    9.7 ps                  9.7 ps
clock-pin slew, TT                      48.2 ps                 48.2 ps
static drop, worst rail (VSS)           2.68%                   2.68%
placed cells                            56,615                  56,658
standard-cell area                      8,511.5 um2             8,516.2 um2
power on the workload, TT               43.88 mW                43.89 mW
ECO cells added / removed               --                      71 / 28
ECO cells moved / resized               --                      0 / 29
nets rerouted by the ECO                --                      294
wire length                             368,020 um              368,801 um
bench coverage, lines / branches        99.8% / 99.7%           99.8% / 99.7%
mutants, all / control                  29 of 30, 19 of 20      29 of 30, 19 of 20
routing violations, DRC                 0, 0                    0, 0
======================================  ======================  ======================

``record`` is not applicable in a run with ``--record``, which writes
the row. The base's figures are R7's; the ECO's are E3d's.

The worst setup path at SS was ``ingress_valid`` to
``u_ingress.fifo_tail[112]`` on the base and ``u_slot_allocator.xy[1]``
to ``avail[0]`` on the ECO. The port-register figure covers 403 port
registers at SS. The flow ran on its 8 threads beside the 7 sign-off
jobs. ``runs/signoff.csv`` held R8's rows until run R15 of release 1.1
wrote it again.

Release 1.0 against its targets
-------------------------------

This table gives release 1.0's figures for the specification's targets
that the table above and the own checks below do not cover. Record R9
gives the data slew, the VDD drop, the SLVT share, the equivalence
counts and the decks. The coverage and power that differ from R6's come from the
bench of ``3d8c5c1`` (records B3 and R7).

==============================  ==============================  ==============================  ======  ==============================  ======
Target                          Specification                   Base revision                   Run     ECO revision                    Run
==============================  ==============================  ==============================  ======  ==============================  ======
port budgets                    400, 400, 550, 4000 ps          met in both modes at every      R8      met                             R8
                                (ingress, timestamp, lane,      corner
                                ring)
SRAM power                      3 mW per 128x64, 2 mW per       32.0 mW (the specification's    R8      32.0 mW                         R8
                                64x64 (32 mW)                   estimates)
outline                         die 20,340 to 20,350 um2,       die 179.01 x 113.67 um          R8      unchanged                       R8
                                fixed at RTL freeze             (20,348 um2)
routing                         no violation                    0 after 4 passes                R8      0 (E3a and E3b, held wires      R8
                                                                                                        only: 72 and 105)
DRC and LVS                     no class beyond a stock         pass (R8), and pass on three    R8, R6  pass (E3a failed on 10          R8
                                block's                         further draws of windows (R6)           corner-to-corner spacings and
                                                                                                        4 shorts)
equivalence                     netlist against RTL             pass                            R8      pass against the patched        R8
                                                                                                        RTL's netlist
frozen base                     the rest of the netlist, tree,  not applicable                          pass                            R8
                                macros and pins
gate-level simulation           every run from random and       24 of 24                        R8      24 of 24                        R8
                                all-ones starts
throughput, sustained workload  1000 slots per 1000 ready       1000                            R8      1000                            R8
                                cycles
decision to lane bus            at most 4 cycles                4, checked against the model    R8      4 on RTL                        E1
                                                                in every run
==============================  ==============================  ==============================  ======  ==============================  ======

Own checks
----------

Base (``make own-checks``): the four-state reset check passed; scan
shift passed through 16 chains (5,421 bits) and its self-test found 139
wrong bits on the broken chain; the floorplan, Vt and M7 check passed
and its self-test found its 6 faults; the lane traces of the RTL, the
final netlist and depths 4 and 12 were equal to the recorded trace
(25,984 cycles); ``make slot-margin`` passed (+106.0 ps); ``make
eco-room`` passed (3,700 cells, 3,133.21 um2 of filler).

ECO (``make eco-own-checks`` and the four-state check of the patched
RTL, log ``eco/own_checks.log``): the four-state check passed; scan
shift passed through 16 chains (5,433 bits) and its self-test found 150
wrong bits; the floorplan check passed and its self-test found its 6
faults; the final netlist's lane trace was equal to the patched RTL's;
``make eco-slot-margin`` passed (+12.7 ps).

Views
-----

``make views-base`` (``STA_THREADS=3``) and ``make views-compare`` ran
on R8's base after the target: 84 arcs, 12 of them without a path in
sign-off's own rows, largest difference -113.3 ps (``lane_valid`` clock
to output, max, SS), and six SDCs with 312 rows each, largest difference
0.0005 ps; the 14 rows that ``doc/integration.rst`` lists matched.
``make views-eco`` and ``make views-compare VIEW_REVISION=eco`` were
started on R8's ECO database; their log was lost with the machine before
it was read, so R8 has no ECO views figure. On E3d's database, which R8's
equals byte for byte, they gave 84 arcs with a largest difference of
113.7 ps (record E3).
