E3: the ECO routed on R6 with held wires
========================================

Runs E3a and E3b: ``make eco-layout`` (``flow/eco.mk``) on a copy of R6's
final database, 8 threads, in a build folder of their own, followed by
``signoff run signoff/mst_eco.toml`` with its own ``--out``. E3a ran the
scripts of commit ``dc245d6``. E3b ran those of commit ``72bf71e`` with
``ECO_HOLD_HALO=1140``, from the working tree before that commit, when
1140 was still the default; the commit made a negative halo (E3a's
behaviour) the default. Trials E3c, E3d and E3e, further below, ran later
scripts the same way (E3c in a checkout at its commit, E3d and E3e from
clean clones of theirs). The patch,
placement and timing repair of all five are those of run E2 (71 cells
added, 28 removed, 0 moved, 29 resized; setup +25.1 ps and hold +18.5 ps
on the placement estimate).

Why the routing changed
-----------------------

In E2 the kept wires stayed ordinary routed wires, and detailed routing's
first pass went over the whole block: 40.5 minutes and 1,501 markers, then
the trial was stopped. ``signoff help closing`` describes holding the other
wires as special nets. ``flow/eco/hold_wires.py`` does that on the
database: each kept net's wire shapes are copied into special wires, its
own wire is detached with its guides saved, and after routing each net
gets its own wire and guides back. On a small test block the round trip
gave a byte-identical DEF and guide file.

Two traps were met on the way, both on R6's database and on the small
block:

- The router stopped with a segmentation fault in
  ``dbITerm::setAccessPoint`` when it wrote its results, after routing had
  finished. The base's stored pin access points are now cleared before
  routing, and the router then wrote its own.
- A held net with guides stops the router (DRT-0218), so held nets' guides
  are taken off and put back afterwards.

A round ends after eight passes. Held nets that a remaining marker names
are released (their held copy and wire removed, their guides put back) and
routed in the next round.

E3a: every kept net held
------------------------

=============================================  ================================
Figure                                         E3a
=============================================  ================================
nets routed, round 1                           233 (94 with changed pins, the
                                               rest new)
router markers by pass, round 1                520, 69, 46, 22, 18, 18, 4, 4, 3
held nets released for round 2                 3
router markers by pass, round 2                33, 1, 0
pin access, detailed route, round 1            6 min 4 s, 17 min 53 s
pin access, detailed route, round 2            5 min 10 s, 9 min 19 s
whole ``make eco-layout`` (from the patch)     48 min 49 s
=============================================  ================================

Sign-off of E3a ended ``SIGNOFF FAIL mst_eco``: every check passed but
``routing`` (72 violations), ``drc`` (3 corner-to-corner spacings on M2
and 7 on M3, which stock blocks do not have), ``lvs`` (4 shorts) and
``record``, which stops because ``runs/signoff.csv`` has no row for
``mst_eco`` yet (a run with ``--record`` writes it; the release run is to
be that run). The
router's own count had been 0. Each of the 72 violations lies between a
held wire and a new wire (64) or a new cell (8): 56 corner spacings on M2
to M4, end-of-line spacings on M2 and M4, and shorts. The shorts sit on
the flag flops ``underflow_hold[2]`` and ``underflow_hold[3]``, whose
SDFH cells carry M2 pin and obstruction shapes, under held M2 wires that
the placer could not see. The router does not check its new wires against
special wires as fully as against other nets' wires, and it can't move a
held wire off a new cell.

E3a's other figures, all sign-off's: setup +12.6 ps at SS, hold +7.3 ps at
FF, +33.3 ps at SS and +24.8 ps at TT, shift setup +740.7 ps, drop 2.68%,
power 43.9 mW, 56,658 placed cells, 8,516.2 um2; equivalence, the frozen
base, the goals (71 added, 29 moved or resized), bench, coverage,
mutants and gate-level simulation passed. Its own checks (four-state
reset check on the patched RTL, scan shift of 16 chains with 5,433 bits
and its self-test, floorplan, Vt and M7 check and its self-test, and the
final netlist's lane trace against the patched RTL, 25,984 cycles equal)
passed.

E3b: nets near the ECO stay routed nets
---------------------------------------

``hold_wires.py hold`` now takes a halo (``ECO_HOLD_HALO``, 1,140
database units, two global routing cells). Routed nets with a shape
within the halo of a guide of a net to be routed stay ordinary routed
nets, which the router checks in full and may move; only the rest are
held. Among them, nets with a wire end cut off on a global routing cell's
edge lose their wires and are routed again from their guides, since the
router stopped on such an end in run R4 (DRT-1231). On E3a's database
this keeps 15,136 nets as routed nets (two of them with cut-off ends) and
holds 41,660; with a halo of one cell it kept 13,078, and either way both
nets of each of E3a's 72 violations stayed routed nets.

E3b ran on R6's database with that halo. Its first round routed 235 nets
around 41,660 held ones; the router's markers by pass were 1,493
(19 min 9 s), 709 (21 min 8 s), 672 (8 min 22 s), 6, 6 and 0, so no
second round was needed. Pin access took 9 min 13 s and detailed routing
1 h 2 min (peak 18.5 GB), partly beside another trial on 6 threads and
the CI run; the whole ``make eco-layout`` took 1 h 21 min. The first
passes' markers were as many as in E2, where no net was held, and far
more than E3a's 520; their locations were not read. The router moved
kept nets near the ECO while it cleared them: sign-off counts 696 nets
rerouted, against 240 in E3a.

Sign-off of E3b ended ``SIGNOFF FAIL mst_eco`` on two checks and on
``record`` (no ``mst_eco`` row in ``runs/signoff.csv``, as in E3a). ``lvs``
passed, and the shorts and end-of-line spacings of E3a are gone. The
routing check found 105 corner spacings (10 on M2, 93 on M3, 2 on M4),
and the deck 23 corner-to-corner spacings (1 on M2, 22 on M3) that stock
blocks do not have. Each of the 105 lies between a held wire and a
routed one, spread over the block (x from 24 to 175 um), where the router
had moved kept nets. So the router does not enforce corner spacing
against special wires; in E3a the same gap showed only around the
changed nets.

E3b's other figures, all sign-off's: setup +11.9 ps at SS (the slot loop,
``u_slot_allocator.xy[1]`` to ``avail[0]``; ``make eco-slot-margin``
agrees), hold +7.2 ps at FF, +32.0 ps at SS and +24.5 ps at TT, shift
setup +741.1 ps, port registers 9.2 ps from the mean, clock-pin slew
48.2 ps, data slew 300.4 ps, drop 2.17% and 2.68%, power 43.9 mW, 56,658
placed cells, 8,516.2 um2, 368,785 um of wire; the goals (71 added, 29
resized, 0 moved), equivalence, the frozen base, bench, coverage
(99.8% and 99.7%), mutants (29 of 30, 19 of 20, E1's two survivors) and
gate-level simulation (24 of 24) passed. Its own checks passed: the
four-state check, scan shift (16 chains, 5,433 bits) and its self-test,
the floorplan, Vt (5.2% SLVT) and M7 check and its self-test, and the
final netlist's lane trace (25,984 cycles equal to the patched RTL's).

A third trial read E3a's routed, restored database, held every net with no
shape within 100 nm of a wire of a routed net on the same metal layer or
of a new cell (4,801 routed nets were left, among them every net of the 72
violations), and ran the router with nothing left to route, on 6 threads.
Its first pass reported 464 markers at 80% and was stopped. Sign-off's
check of the same wires had found 72, so the router's markers on kept
wires that it reads back as routed nets are not all violations of the
layout; the cause was not traced. This trial's script is not in the
repository.

Sign-off's last lines, from the logs of the two runs (cut at 110
characters)::

    E3a
    FAIL  lvs          6 of 7 items passed, 493 s
    FAIL  routing      4 of 12 items passed, 1310 s
    FAIL  drc          3 of 5 items passed, 1442 s
    SIGNOFF FAIL mst_eco (not signed off): 26 passed; failed: routing, drc, lvs, record; not applicable: antenna,
    E3b
    FAIL  routing      5 of 8 items passed, 1116 s
    FAIL  drc          3 of 5 items passed, 1242 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mst_eco (not signed off): 27 passed; failed: routing, drc, record; not applicable: antenna, rebui

``e3b_unit_map.png`` is the placement map by unit of E3b's routed
database (``scripts/unit_map.py``), with the same colours as R6's in the
README. Its 71 added cells are too few to tell apart at this scale.

E3a's views and slot loop
-------------------------

``make views-eco`` ran on E3a's database (``VIEWS=build/eco_layout/views``):
all six SDC files matched the flow's SDC on every port (312 rows at SS in
the functional mode, largest difference 0.0000 ps), and the SRAM cells in
the GDS are empty, as for the base. ``make views-compare
VIEW_REVISION=eco`` against E3a's sign-off timing compared 84 arcs, 12 of
them without a path in sign-off's own rows; the largest difference was
-113.7 ps on ``lane_valid`` clock to output, max, at SS, as in the base's
comparison. The scan chains are 16, with 730 to 732 flops in the core
chains and 120 in the ring chain, 5,433 in all.

``make eco-slot-margin`` on E3a's SS parasitics: the slot loop's worst
setup slack is +12.6 ps (``u_slot_allocator.xy[1]`` to
``u_slot_allocator.avail[0]``), which is also the block's worst. R6 had
+106.0 ps there, so the patch and its repair took 93.4 ps of the room that
the base kept. The limit for the ECO revision is 0.

E3c: the router's checker after each round
------------------------------------------

Commit ``5517371`` adds ``flow/eco/eco_check.tcl`` to each round: the held
nets get their wires back in a copy of the block (``hold_wires.py
restore``), and the router's rule checker (``drt::check_drc``) runs in
boxes around the guides of the routed nets, each box a run of 10 um tiles
in one row. A held net that a marker pairs with a routed net or a cell is
released for the next round; markers on held nets alone are counted and
left, since the base's wiring passed sign-off and the bare checker also
reports false markers at its tiles' edges (their locations were not
read; there were 265 to 341 of them in each round). Held nets
are compared by name without escapes, since the checker writes some with
and some without. On E3a's restored block (6 threads beside the release
run) the check took 4 min in 12 boxes, named 60 held nets in 73 markers,
and each of sign-off's 72 routing violations of E3a had one of the 60.

Trial E3c ran ``make eco-layout`` of ``5517371`` on R6's database (8
threads, beside the release run R7 on 8 more). Released nets then lost
their wires and were routed again from their guides, as in E3a.

=============================================  ================================
Figure                                         E3c
=============================================  ================================
round 1 router markers by pass                 520, 69, 46, 22, 18, 18, 4, 4, 3
                                               (as E3a)
round 1 check                                  341 markers, 74 pairing a held
                                               net, 265 on held nets alone;
                                               60 nets released
round 2 router markers by pass (60 nets)       203, 35, 5, 3, 3, 0
round 2 check                                  384 markers, 36 pairing a held
                                               net; 34 nets released
round 2 time                                   pin access 4 min 56 s, routing
                                               9 min 5 s, check about 4 min
=============================================  ================================

Each of round 2's 36 markers was a corner spacing (24 on M3, 12 on M2)
between a net released after round 1 and a held net: a net routed again
whole against held wires came back with 0.6 new corner spacings, so six
rounds would not have reached zero. The trial was stopped in round 3's
routing, and sign-off did not run on it.

E3d: released nets keep their wires
-----------------------------------

Commit ``0d57d6f`` changes what a release does: a released held net gets
its own wire and guides back as a routed net, as in restore, so that the
router checks it in full against its neighbours and mends only what a
marker needs (a net with a cut-off wire end is still routed again from its
guides). Released then restored, E3a's block gave the same wires as E3a's
own restore on all 57,050 signal nets.

Trial E3d ran ``make eco-layout`` of ``0d57d6f`` from a clean clone on
R6's database (8 threads, beside release run R7's detailed routing on 8
more), then ``make eco-bench`` and ``make eco-signoff-run`` of
``09a9b60`` (the same layout scripts; sign-off with ``-j 7``, the own
checks beside it). Round 1 is E3c's.

=============================================  ================================
Figure                                         E3d
=============================================  ================================
round 1 router markers by pass                 520, 69, 46, 22, 18, 18, 4, 4, 3
round 1 check                                  74 markers pairing a held net;
                                               60 nets released
round 2 router markers by pass                 27, 27, 27, 0
round 2 check                                  3 markers pairing a held net;
                                               3 nets released
round 3 router markers by pass                 0
round 3 check                                  0 markers pairing a held net
                                               (341 on held nets alone, 3 on
                                               routed nets alone)
pin access by round                            5 min 23 s, 6 min 40 s, 7 min 8 s
detailed routing by round                      18 min 11 s, 12 min 2 s, 5 min 41 s
whole ``make eco-layout`` (from the patch)     1 h 22 min 43 s
=============================================  ================================

``signoff run signoff/mst_eco.toml`` of E3d ended ``SIGNOFF FAIL mst_eco``
on ``record`` alone (``runs/signoff.csv`` has no ``mst_eco`` row; only a
run with ``--record`` writes it): routing (0 violations, 0 opens, 0
shorts), DRC (258 rules, 0 violations) and LVS (0 shorts, 0 opens)
passed, and so did every other check: setup +12.7 ps at SS (the slot loop,
``u_slot_allocator.xy[1]`` to ``avail[0]``), +137.0 ps at TT and +193.9 ps
at FF; hold +7.3 ps at FF, +33.3 ps at SS and +24.8 ps at TT; shift setup
+740.7 ps; port registers 9.7 ps from the mean; clock-pin slew 48.2 ps;
data slew 300.5 ps at SS; drop 2.17% (VDD) and 2.68% (VSS); power
43.9 mW; 56,658 placed cells, 8,516.2 um2, 368,801 um of wire, 294 nets
rerouted; the goals (71 added, 28 removed, 0 moved, 29 resized);
equivalence against the patched RTL's netlist; the frozen base; bench
16 of 16; coverage 99.8% and 99.7%; mutants 29 of 30 and 19 of 20;
gate-level simulation 24 of 24. The own checks passed: four-state check
on the patched RTL, scan shift (16 chains, 5,433 bits) and its self-test
(150 bits wrong on the broken chain), floorplan, Vt (5.2% SLVT) and M7
check and its self-test (6 faults found), the final netlist's lane trace
(25,984 cycles equal to the patched RTL's) and the slot margin (+12.7 ps
at SS, limit 0).

Sign-off's last lines for E3d (cut at 110 characters)::

    PASS  lvs          7 of 7 items passed, 610 s
    PASS  routing      6 of 6 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1487 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mst_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, fa

E3d's views
-----------

``make views-eco`` and ``make views-compare VIEW_REVISION=eco
VIEW_TIMING=build/signoff/mst_eco/timing/func`` ran on E3d's database and
sign-off in its clone: the six SDC files gave the flow's slacks on all 312
port rows (largest difference 0.0005 ps, shift at TT and FF), the SRAM
cells of the GDS have no shapes, and the comparison of 84 arcs (12 without
a path in sign-off's own rows) found its largest difference, -113.7 ps, on
``lane_valid`` clock to output, max, at SS, as for E3a and the base.

``e3d_layout.png`` is E3d's routed GDS drawn by ``flow/layout_image.py``
(``make layout-image``'s script, M8 and M9 hidden). The placement map by
unit (``scripts/unit_map.py``) of E3d's final database is byte for byte
``e3b_unit_map.png``, since both runs kept E2's placement.

E3e: repeat of E3d's layout
---------------------------

Run E3e ran ``make eco-layout`` of ``09a9b60`` (the layout scripts of
E3d) again from a clean clone, on the same copy of R6's database and the
same patch, 8 threads, beside R7's sign-off and own checks and a CI run.
It took 1 h 18 min 32 s. Its databases (``5_eco_grt.odb``,
``5_eco_held.odb``, ``5_eco_route.odb``, ``6_1_fill.odb``,
``6_final.odb``), netlist and DEF are E3d's byte for byte, its SPEF is
E3d's but for the date line, and KLayout's ``LayoutDiff`` finds the two
GDS layouts equal. The router's and the checker's counts in the log are
E3d's line for line. R7's ECO part, from a clean checkout, wrote the same
patch edits, netlists and scan chains as those that E3d and E3e used.

What is left
------------

E3d is a trial on a copy of R6's database, not the release run. The ECO
revision is signed off once ``make signoff`` of one commit builds the base
and the ECO on it and records both levels with ``--record``; ``record``
is then the only check that E3d did not pass. Since R7 repeated R6's base
database and E3e repeated E3d's layout, the release run is expected to
write E3d's database again.
