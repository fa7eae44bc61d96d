R7: make signoff of a942cf5, base level
=======================================

Run R7: ``make signoff JOBS=7 SIGNOFF_ARGS=--record`` from a clean clone
of commit ``a942cf5``, with ``build/`` an empty folder of its own. Trials
E3c, E3d and E3e ran beside it on 8 threads each, so its times are those
of a busy machine.

Repeat of the base
------------------

The base flow (``make -f flow/flow.mk finish``, 8 threads) wrote its final
database 2 h 58 min after the start and its GDS 6 minutes later. Compared
with R6's files, of commit ``906d0e2``:

==========================  =====================================================
File                        R7 against R6
==========================  =====================================================
``1_2_yosys.v``             equal bytes
``3_place.odb``             equal bytes
``5_1_grt.odb``             equal bytes
``5_2_route.odb``           equal bytes
``6_final.odb``             equal bytes
``6_final.v``, ``.def``     equal bytes
``6_final.spef``            equal but its ``*DATE`` line
``6_final.gds``             1,664 bytes differ; KLayout's ``LayoutDiff`` finds the
                            two layouts equal (209 cells each), so the bytes are
                            time stamps
==========================  =====================================================

The router's markers by pass were R6's (16,477, 1,844, 1,241, 15, 0).
Between the two commits the bench, the ECO's scripts, the view and check
scripts, the documents and a trial target of ``flow/flow.mk``
(``route-repair``) changed; the base flow's steps did not.

Sign-off
--------

``signoff run signoff/mst.toml -j 7 --record`` ended ``SIGNOFF PASS mst``
with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record
not applicable; record because ``--record`` writes the row). Its figures
are R6's but for the bench's: setup +16.5 ps at SS, hold +7.2 ps at FF,
+32.1 ps at SS and +24.8 ps at TT, shift setup +740.6 ps, port registers
9.7 ps from the mean, clock-pin slew 48.2 ps, drop 2.68% (VSS), routing
and DRC with no violation, 56,615 placed cells, 8,511.5 um2. The bench of
``3d8c5c1`` (record B3) ran in a full sign-off of the base here for the
first time: bench 16 of 16, coverage 99.8% of lines and 99.7% of
branches, mutants 29 of 30 and 19 of 20. Power on the workload was
43.88 mW against R6's 43.76 mW on the same database. The power check
takes its switching activity from a run of the bench's workload case, and
``3d8c5c1`` made the idle input buses of every case carry well-formed
words that the design must ignore. Sign-off's activity files of R6 and R7
(``activity/activity.tcl``, read after R7) differ in 1,255 of 199,806
lines: the summed toggle rate of the 308 input ports rose from 2.75e10 to
6.97e10 per second and that of the 195,560 internal pins by 2.7%, which
is the cause of the 0.12 mW (0.3%).
R7's ``runs/signoff.csv`` differs from the committed one (R6's) only in
that figure; it is not committed, since R7 is not the release run.

The ECO part and the end of the target
--------------------------------------

The ECO part ran its synthesis and patch (8 minutes; the patch's edits,
its netlists and its scan chains were equal to those that trial E3d used,
and the synthesized netlist differed only in source-path attributes), and
was then stopped, since its layout scripts were those that E3a showed to
fail. Stopping it also ended the ``make signoff`` target's shell, so the
target did not go on to ``make own-checks``; the base's sign-off process
ran on to its verdict above. ``make -k own-checks`` was then run by hand
in the same clone. Every own check passed but one: the four-state check,
scan shift (16 chains, 5,421 bits) and its self-test (139 bits wrong on
the broken chain), the floorplan, Vt and M7 check and its self-test (6
faults found), the lane traces of the RTL, the final netlist and depths 4
and 12 (25,984 cycles each), and the ECO room (3,700 cells) passed, while
``make slot-margin`` stopped with "no register
u_slot_allocator.underflow_hold found". Commit ``0621712`` had added the
ECO's hold flags to the registers that the check requires, which the base
does not have, and no sign-off run of the base had run the check since.
Commit ``57a5fc5`` requires them only in the ECO revision
(``SLOT_EXTRA``); with it, ``make slot-margin`` on R7's database and
parasitics passed (+106.0 ps over 315 slot-loop D pins, at least 40 ps),
``make eco-slot-margin`` on E3d's passed over 319 (+12.7 ps), and the
base with ``SLOT_EXTRA=underflow_hold`` failed on the missing register.

What R7 shows for the release run
---------------------------------

The base flow repeats exactly at 8 threads from a clean checkout, and the
release run's ECO starts from R6's database again. Its time, from R7 and
E3d: base flow and GDS 3 h 4 min, the ECO's patch 8 min, its layout 1 h
23 min (E3d, beside R7's routing), its sign-off 27 min with the own checks
beside it and the slot margin after: about 5 h 10 min, with the base's
sign-off and own checks beside the ECO's layout.
