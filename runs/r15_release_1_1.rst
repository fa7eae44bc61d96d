R15: release run of release 1.1
===============================

Run R14 (record R14) signed off release 1.1's base revision and failed
the ECO revision on data slew at SS. This record gives the cause and the
fix of that miss and run R15, the release run of release 1.1: ``make
signoff JOBS=7 SIGNOFF_ARGS=--record`` once, from a clean clone of
``9ef8e24``, both levels.


The ECO's data slew miss and its fix
------------------------------------

R14's ECO failed ``slew/func/SS`` and ``slew/shift/SS`` on four pins of
one net, ``_01438_``, up to 327.0 ps against the specification's 320 ps.
The net is the ``QN`` output of ``u_slot_allocator.avail[4]`` (an
``SDFHx1``); the patch hangs its new gate ``eco_cell_49`` on it beside a
fanout buffer and a scan wire, and the ECO layout repaired setup and hold
but not slew (record R14 gives the reading).

Commit ``bbcfb17`` adds the repair to ``flow/eco/eco_layout.tcl``: after
the hold repair, every signal net that touches no new cell and no cell
that an ECO edit names is held ``dont_touch``, ``repair_design`` runs with
the base flow's slew and capacitance margins on the rest, and the hold is
taken off again. The base's nets met the limit in the base's sign-off, so
they stay as the base flow left them, and the frozen check judges what
the repair changed. Commit ``e11ed2c`` writes the ECO's frozen list
(``make eco-frozen``) from an ECO layout with the repair on R14's base
(its two buffers and the two loads they take over are in it), and
``9ef8e24`` clears the two pending rows so that the release run judges
the fix.

In R15's ECO layout the repair worked on 254 nets with 48,726 base nets
held, found one slew violation and inserted two buffers on that net::

    [INFO FLW-0997] ECO slew repair on 254 nets, 48726 base nets held.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO FLW-0986] ECO cells: 83 added, 28 removed, 0 moved, 0 resized.
    [INFO FLW-0987] ECO reroutes 107 nets whose pins changed or moved, and the new ones.

The frozen list that R15's ECO layout wrote
(``build/eco/orfs/results/asap7/mst/eco/frozen.toml``) equals
``signoff/mst_eco.frozen.toml`` of ``e11ed2c`` byte for byte.


R15: the run
------------

R15 is ``make signoff JOBS=7 SIGNOFF_ARGS=--record`` from a clean clone
of ``9ef8e24`` (build folder a link to an empty folder under
``/var/cache``), started at 08:05 on 2026-12-23 on a new machine; it is
one run at one commit, with no file pulled in while it ran. Since R14's
``748cb2c`` the ECO layout script, the ECO's frozen list,
``signoff/pending``, the records and documents, and the Liberty reader
shared by the views, hold-census and slot-margin scripts
(``scripts/corner_liberty.tcl``) changed; no input of the base flow did.

=======================================  ========
Stage                                    Ended
=======================================  ========
synthesis (``1_synth.odb``)              08:07:51
placement (``3_place.odb``)              08:26:45
clock tree (``4_cts.odb``)               08:32:57
global route (``5_1_grt.odb``)           08:46:34
detailed route (``5_2_route.odb``)       10:48:48
final (``6_final.odb``)                  10:49:59
base sign-off (``report.json``)          11:15:53
ECO layout, routed (``6_final.odb``)     12:11:47
ECO sign-off (``report.json``)           12:38:15
``make signoff`` done                    12:39:08
=======================================  ========

The target took 4 h 34 min (08:05 to 12:39), 2 h 45 min of it in the
flow to the base's final database. The base's sign-off then ran beside
the ECO layout, and the ECO's sign-off ran last. Detailed routing took
2 h 2 min (R14: 1 h 39 min) in five passes with R14's markers (16,829,
1,884, 1,155, 7, 0).

The base's files equal R14's byte for byte: ``3_place.odb``
``411ac1aee20978d469bb1beaf282e3c3``, ``6_final.odb``
``9aa586e3646231560665298da359e7f9``, ``6_final.v``
``d488e5b35ec2ff0d7818c48ac4463421``, ``6_final.def``
``629f250b503e53b9e75ff44a6d71d3ba``. ``6_final.gds`` has
``5def300f406e39e0a612fc34d7c5cd30`` against R14's ``0d38c7fe…``; the
GDS writer stamps the time into the file (record R7), and the layout
comparison of record R7 was not run on it. The flow's figures at the
tree and at global route are R14's (3,132 hold buffers: 1,506 on scan
inputs from another leaf and 1,626 functional and port endpoints; worst
setup +40.0 ps and hold +12.0 ps at global route).

Base revision::

    SIGNOFF PASS mst: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` left the base's rows of ``runs/signoff.csv`` as R14 wrote
them, byte for byte, so every base figure of sign-off in record R14 (the
before-and-after table, the hold census, the power groups) is R15's as
well. ``make own-checks`` passed in the run: the four-state check, the
scan shift through the 16 chains and its self-test, the floorplan, Vt and
M7 check and its self-test, the lane traces, the slot margin and the ECO
room.

ECO revision
------------

``make signoff`` built the ECO on the base's final database with the
committed ECO scripts and no hand edit (ECO layout from 10:50 to
12:12), then signed it off::

    SIGNOFF PASS mst_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's items of the checks that R14 failed or that the ECO's targets
name:

* ``electrical``: ``slew/func/SS`` and ``slew/shift/SS`` 0 pins over,
  worst 275.2 ps at
  ``gen_stream[2].u_prefetch.gen_entry[3].u_entry_gate.u_icg/SE``, the
  base's worst pin (R14's ECO: 327.0 ps at
  ``u_ingress.fifo_head[109]$_SDFFE_PN0P_/SI``).
* ``frozen``: 0 changes in ports, netlist, pins, pin order, outline,
  placement and clock tree outside the list, and no listed name that
  matches no change.
* ``goals``: 83 cells added (at most 150), 0 moved or resized (at most
  400), 7,995.9 um2 (at most 8,100), 43.211 mW (at most 43.4).
* ``equiv``: 71 outputs and 11,079 registers' next states, clocks and
  resets and 1,744 macro inputs proved equal to the patched RTL's
  synthesized netlist.
* ``routing``: no open, short or rule violation; 289 nets rerouted.

The ECO's own checks ran beside sign-off and passed: the four-state
check, the scan shift through 16 chains (5,433 bits) and its self-test
(150 of 5,433 bits wrong on a broken chain, as it must), the floorplan,
Vt and M7 check (SLVT 5.9% of 50,043 cells) and its self-test (6 faults
found), and the final netlist's lane trace against the patched RTL
(25,984 cycles). ``make eco-slot-margin`` gave the slot loop +37.9 ps at
SS on sign-off's parasitics (at least +12.7 ps), on
``u_slot_allocator.acc[2]`` to ``avail[5]``, which is also the block's
worst setup path.

The ECO layout's router needed three rounds: the first routed 190 nets
around the held wires and left 2 markers on held nets, the check
released 74 held nets for the second and 5 for the third, and the third
left 0 router markers; the check then found 0 markers pairing a held
net with a routed net or a cell (305 on held nets alone, not released).

Release 1.0's ECO revision (R8) against release 1.1's (R15), sign-off's
figures:

===========================================  ====================  ====================
Figure                                       1.0 ECO (R8)          1.1 ECO (R15)
===========================================  ====================  ====================
cells added, moved or resized                71, 0, 29             83, 0, 0
placed cells                                 56,658                50,043
cell area                                    8,516.2 um2           7,995.9 um2
power on the workload, TT                    43.892 mW             43.211 mW
setup, func, SS                              +12.7 ps              +37.9 ps
hold, func, FF                               +7.3 ps               +5.5 ps
slot loop at SS (``make eco-slot-margin``)   +12.7 ps              +37.9 ps
wire length                                  368,801 um            381,158 um
===========================================  ====================  ====================

Against R14's ECO, the slew repair's two buffers cost 0.2 um2 and
left power at 43.21 mW; setup at SS fell from +42.6 to +37.9 ps and
hold at FF from +5.7 to +5.5 ps. The new worst setup path ends at
``avail[5]``, beside the repaired net of ``avail[4]``; how the repair
moved it (the buffer's load on ``acc[2]``'s cone, or a router detour)
was not traced.

ECO files of R15: ``1_2_yosys.v`` ``b7188ffbaa6fed53bdcd8fbbf90aa3fa``
(R14's, review finding R4-5), ``6_final.odb``
``a2f85c7151de5b82cca8a6b9c37ff97e``, ``6_final.v``
``4dc14f01a1166a0eeb929482222fb726``, ``6_final.def``
``2fd60131b09f6c3b25fdfca97c58fb40``. ``runs/r15_eco_unit_map.png`` is
the ECO's final database by unit with its 83 added cells (magenta: 68
from the patch, 13 hold buffers and the 2 slew buffers), no resized
cells, the 315 slot-loop registers of the
base (white) and the four flag flops (green rings), written by ``make
eco-unit-map``.


Views
-----

``make views-base`` ran on R15's base after its sign-off, in R15's
checkout, while the ECO layout routed. ``make views-compare``
(``VIEW_TIMING=build/signoff/mst/timing/func``) held 1,220 arcs a corner
to the block at SS, TT and FF, found none better and none that could not
be held; its table equals R14's (``runs/r14_views_compare_base.rst``)
line for line, so that file stands for R15's base as well. ``make
views-sdc-selftest`` stopped, as it must, on an SDC with the input budget
of ``ingress_valid`` changed, and ``make views-compare-selftest`` stopped
on each of its three bad views (the last: ``ring_out_valid`` 0.90 ps
better than the block at SS in the min view).

``make views-eco`` ran on R15's ECO database after the ECO layout, and
``make views-compare VIEW_REVISION=eco
VIEW_TIMING=build/signoff/mst_eco/timing/func`` held 1,220 arcs a corner
to the ECO block at SS, TT and FF, none better and none that could not
be held; the view's largest difference from the block timed with
sign-off's SDC, whose drivers and derates the views leave out, was
-82.7 ps (the view earlier) on ``scan_out[0]``'s maximum clock to output
at SS, as on the base (-82.8 ps). Its table is ``runs/r15_views_compare_eco.rst``. This
settles review finding R4-3 for the ECO revision.

``make unit-map`` on R15's base drew ``runs/r14_unit_map.png`` again
byte for byte (MD5 ``2865e166…``).


Not run
-------

* The layout comparison of R15's and R14's GDS (they differ in their
  bytes; the databases they were written from are equal).
* ``make views-compare-selftest`` and ``make views-sdc-selftest`` on the
  ECO's views; both read the base's views only. (Run after the release on R15's
  ECO views, once the targets took ``VIEW_REVISION``: record E4.)
* ``make hold-census`` and ``make power-groups`` on R15; the base's
  databases equal R14's, where they ran, and neither reads the ECO.
* Why the ECO's setup at SS fell from +42.6 to +37.9 ps with the slew
  repair (see ECO revision). (Traced after the release by rebuilding R14's ECO
  layout: record E4.)
* A layout build in CI. ``.ci/run`` on a clean clone with an empty HOME
  passed on ``9ef8e24`` and on ``c5496e0`` (this record's first commit),
  and builds no layout.
