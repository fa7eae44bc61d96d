# Monoceros-MST

Monoceros-MST is the multistream transport block of a USB4 dock's
DisplayPort OUT tunnel adapter. It takes tunneled DisplayPort packets from
the router on a 128-bit bus, sorts them into four streams buffered in
twelve SRAM macros, regenerates each stream's clock ratio, and sends the
streams as 64-slot MTPs on a four-lane symbol bus to the link layer, one
time slot per cycle at 1.0 GHz. It is implemented flat in ASAP7.

Two revisions are delivered. The base revision is the frozen RTL. The
underflow-hysteresis revision adds one flag flop per stream in the slot
loop as a functional ECO on the base's routed database; it waits for a
monitor vendor's interoperability approval.

![Routed base block of release 1.1 (run R15, `make unit-map` on its final database, which drew R14's picture again byte for byte), placement by unit: SRAMs dark grey in the north and south bands, ingress orange, stream contexts blue, clock recovery purple, prefetch FIFOs green, slot allocator red, framer yellow, ring node cyan, clock buffers white, cells without a unit name grey](runs/r14_unit_map.png)

## Releases

| Version | Commit | Date | Base revision | ECO revision | Run |
|---|---|---|---|---|---|
| 1.0 | `ab5a264` (tag `v1.0`) | 2026-12-22 | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | R8, repeated by R9; base rebuilt by R10 |
| 1.1 | `9ef8e24` (tag `v1.1`) | 2026-12-23 | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | R15 |

A clone may not carry the tags, so the table gives each release's
commit. To rebuild a release, check out its commit in a clean checkout
(`git checkout ab5a264`) and run `make signoff JOBS=7
SIGNOFF_ARGS=--record`; R9 and R10 rebuilt release 1.0 so, and their
databases equal R8's byte for byte. Release 1.1 (`git checkout
9ef8e24`) is rebuilt the same way; run R15 took 4 h 34 min on this
machine, and `signoff/pending` is empty at both release commits.

Since `9ef8e24`, the base flow and its checks are unchanged; the ECO
layout's hold repair changed in `9a80b12`, and the ECO's frozen list
with it (record E4), so the ECO revision that a checkout after them
builds is not release 1.1's. Release 1.1's ECO database would not pass
that checkout's frozen check, whose exceptions no longer list its 13
hold buffers (by reading the list; not run). Figures
in this README are R15's at `9ef8e24` unless they name another run.

## Release 1.1 targets and results

**Release 1.1 signed off both revisions.** It recovers the area and
power that release 1.0 spent on hold repair, with the RTL, outline,
macros, pins and power grid unchanged (record
[runs/r11_hold_recovery.rst](runs/r11_hold_recovery.rst) for the
measurements and the hold repair by endpoint class, record
[runs/r14_release_1_1.rst](runs/r14_release_1_1.rst) for the clock
leaves, the setup margins by class and the before-and-after table,
record [runs/r15_release_1_1.rst](runs/r15_release_1_1.rst) for the
ECO's slew repair and the release run). Run R15 is `make signoff JOBS=7
SIGNOFF_ARGS=--record`, once, from a clean clone of the release commit
`9ef8e24`, both levels; `runs/signoff.csv` is its output. Its base
databases, netlist and DEF equal R14's byte for byte, so R14's base
figures that sign-off does not record (hold census, power groups) hold
for R15's base. Figures are R15's sign-off's unless noted.

| Target | Goal | 1.0 (R8) | 1.1 base (R15) | 1.1 ECO (R15) |
|---|---|---|---|---|
| hold buffers | at most 4,000 | 9,856 | 3,132 (1,505 scan other leaf, 24 scan from ports, 686 functional other leaf, 915 SRAM and gate inputs, 2 mixed; none on same-leaf scan inputs; `make hold-census` on R14's equal database) | not counted |
| placed cells | at most 51,000 (about 50,000 planned) | 56,615 | 49,988 | 50,043 (`make eco-check-final`) |
| cell area (sign-off goal) | at most 8,100 um2 | 8,511.5 um2 | 7,990.3 um2 | 7,995.9 um2 |
| power on the workload, TT (sign-off goal) | at most 43.4 mW | 43.88 mW | 43.196 mW (registers 5.895, clock tree 3.885, hold buffers 0.103, other logic 1.308, SRAMs 32.005; `make power-groups` on R14) | 43.211 mW |
| setup, func, SS, 5% OCV, 30 ps uncertainty | at least +30 ps | +16.5 ps | +42.2 ps (`u_ingress.fifo_head[30]` to `secondary_occupancy[27]`) | +37.9 ps (`u_slot_allocator.acc[2]` to `avail[5]`) |
| slot loop at SS on sign-off's parasitics | base at least +106.0 ps (`make slot-margin`); ECO at least +12.7 ps | +106.0 ps; ECO +12.7 ps | +143.6 ps | +37.9 ps (`make eco-slot-margin`) |
| hold at FF, SS and TT, 8 ps uncertainty | slack >= 0 | +7.2, +32.1, +24.8 ps | +5.7, +25.6, +19.8 ps | +5.5, +27.3, +20.6 ps |
| shift mode at 100 MHz, setup at SS | slack >= 0 | +740.6 ps | +724.0 ps | +723.3 ps |
| clock-pin slew at TT | at most 60 ps | 48.2 ps | 42.2 ps | 42.2 ps |
| data slew at SS | at most 320 ps | 300.4 ps (R9) | 275.2 ps | 275.2 ps (R14: 327.0 ps, missed, before the ECO's slew repair) |
| port registers against the mean, SS | within 30 ps | 9.7 ps | 11.7 ps | 9.6 ps |
| static drop, VDD and VSS | at most 3% | 2.17%, 2.68% (R9) | 2.17%, 2.68% | 2.17%, 2.68% |
| SLVT share of cells | at most 32% | 5.2% (R9) | 5.9% (`make check-final`) | 5.9% (`make eco-check-final`) |
| wire length | | 368,020 um | 380,374 um | 381,158 um |
| router markers by pass | 0 at the end | 16,477, 1,844, 1,241, 15, 0 | 16,829, 1,884, 1,155, 7, 0 | router and DRC 0 |
| ECO budget | at most 150 added, 400 moved or resized | 71 added, 0 moved, 29 resized | -- | 83 added, 0 moved, 0 resized (28 removed) |
| sign-off | `SIGNOFF PASS` | both levels | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed |
| own checks | pass | pass | pass (`make own-checks`) | pass (scan shift 16 chains, 5,433 bits; floorplan, Vt and M7; lane trace against the patched RTL) |

Both revisions meet every target of release 1.1. R14 had failed the ECO
revision on data slew at SS (327.0 ps on the four loads of
`u_slot_allocator.avail[4]`'s output, where the patch hangs its gate
`eco_cell_49`); the ECO layout now repairs slew and capacitance on the
ECO's own nets with every base net held (`flow/eco/eco_layout.tcl`),
which inserted two buffers on that net in R15. The ECO's setup at SS
fell from R14's +42.6 to +37.9 ps with them, on a slot-loop path.

## Release 1.0 targets and results

**Release 1.0 signed off both revisions.** This section keeps its
figures, which release 1.1's table above sets beside its own. Run R8,
`make signoff JOBS=7 SIGNOFF_ARGS=--record` from a clean checkout of the
release commit `ab5a264` (tag `v1.0`), built the base revision, ended
`SIGNOFF PASS mst` with 28 checks passed, then built the ECO revision on
the base's final database and ended `SIGNOFF PASS mst_eco` with 29
checks passed; every own check of both levels passed, and
`signoff/pending` was empty. `runs/signoff.csv` held R8's rows until
release 1.1's run R15 wrote it again, and R8's record is
[runs/r8_release_run.rst](runs/r8_release_run.rst). The target took
5 h 15 min on 7 sign-off jobs and the flow's 8 threads.

R8 repeated earlier runs exactly: its base databases, netlist and DEF
were those of R6 (`906d0e2`) and R7 (`a942cf5`) byte for byte, and its ECO
databases, netlist and DEF those of trial E3d byte for byte; its base
by unit is [runs/r6_unit_map.png](runs/r6_unit_map.png), drawn from R6. R8's build folder
was lost with its machine; run R9 repeated the same target at `ab5a264`
on the machine that replaced it, in 2 h 9 min, and ended with both
verdicts again, every own check passed and a `runs/signoff.csv` equal
to R8's byte for byte, then wrote and compared the hand-off views of
both revisions (record [runs/r9_release_repeat.rst](runs/r9_release_repeat.rst)).
Figures marked R9 were read from R9's reports, which give R8's figures
wherever both were read. The ECO revision's routed layout is
[runs/e3d_layout.png](runs/e3d_layout.png), drawn from E3d's GDS;
`flow/layout_image.py` draws R9's ECO GDS to the same file byte for
byte. `make eco-layout` routes only
the changed nets while every kept wire is held, and gives held nets next
to a rule-checker marker back to the router (three rounds in E3d, R8
and R9: 74, 3, then 0 markers); held wires alone had failed routing (E3a:
72, E3b: 105), DRC and LVS.

Figures are sign-off's unless the run column says otherwise, and
[runs/runs.rst](runs/runs.rst) gives every run's commit and record. A
dash means not measured.

| Target | Specification | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| `core_clk` setup, func, SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +16.5 ps (`ingress_valid` to `u_ingress.fifo_tail[112]`) | R8 | +12.7 ps (`u_slot_allocator.xy[1]` to `avail[0]`) | R8 |
| hold, func and shift, FF, 8 ps uncertainty | slack >= 0 | +7.2 ps | R8 | +7.3 ps | R8 |
| hold at SS and TT | slack >= 0 | +32.1 and +24.8 ps | R8 | +33.3 and +24.8 ps | R8 |
| shift mode at 100 MHz | slack >= 0 | +740.6 ps setup at SS | R8 | +740.7 ps | R8 |
| slot decision paths | base: 40 ps kept for the ECO; ECO: slack >= 0 | +106.0 ps on sign-off's SS parasitics (`make slot-margin`) | R8 | +12.7 ps on sign-off's SS parasitics (`make eco-slot-margin`) | R8 |
| port registers against the mean clock arrival | within 30 ps | 9.7 ps over 403 port registers at SS | R8 | 9.7 ps | R8 |
| clock-pin slew at TT | at most 60 ps | 48.2 ps | R8 | 48.2 ps | R8 |
| data slew | Liberty's 320 ps | 300.4 ps at SS | R9 | 300.5 ps at SS | R9 |
| port budgets: ingress, timestamp, lane, ring | 400, 400, 550, 4000 ps | met in both modes at every corner | R8 | met | R8 |
| static IR drop per rail | at most 3% | VDD 2.17%, VSS 2.68% | R9 (VSS also R8) | VDD 2.17%, VSS 2.68% | R9 (VSS also R8) |
| SRAM power | 3 mW per 128x64, 2 mW per 64x64 (32 mW) | 32.0 mW (the specification's estimates) | R8 | 32.0 mW | R8 |
| power on the workload, TT | not set | 43.88 mW | R8 | 43.89 mW | R8 |
| SLVT share of cells | at most 32% | 5.2% (`make check-final`) | R9 | 5.2% (`make eco-check-final`) | R9 |
| outline | die 20,340 to 20,350 um2, fixed at RTL freeze | die 179.01 x 113.67 um (20,348 um2) | R8 | unchanged | R8 |
| placed cells | about 50,000 | 56,615 (8,027 hold buffers on scan inputs) | R8 | 56,658 (71 added, 28 removed) | R8 |
| ECO budget | at most 150 cells added, 400 moved or resized | room for 3,700 cells within 5 um of the slot state (`make eco-room`) | R8 | 71 added, 0 moved, 29 resized | R8 |
| routing | no violation | 0 after 4 passes | R8 | 0 (E3a and E3b, held wires only: 72 and 105) | R8 |
| DRC and LVS | no class beyond a stock block's | pass (R8), and pass on three further draws of windows (R6) | R8, R6 | pass (E3a failed on 10 corner-to-corner spacings and 4 shorts) | R8 |
| equivalence | netlist against RTL | pass | R8 | pass against the patched RTL's netlist | R8 |
| frozen base | the rest of the netlist, tree, macros and pins | not applicable |  | pass | R8 |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 | R8 | 24 of 24 | R8 |
| throughput, sustained workload | 1000 slots per 1000 ready cycles | 1000 | R8 | 1000 | R8 |
| decision to lane bus | at most 4 cycles | 4, checked against the model in every run | R8 | 4 on RTL | E1 |
| lane trace of the final netlist | equal to the recorded trace | 25,984 cycles equal (`make trace-netlist`) | R8 | 25,984 cycles equal to the patched RTL's (`make eco-trace-netlist`) | R8 |
| base against ECO, sustained workload | every difference listed | -- |  | 5,490 of 25,984 cycles differ, all stream 1 from cycle 2654 (`make eco-trace`) | E1 |
| `PREFETCH_DEPTH` 4 and 12 | same lane trace | equal (`make depth-trace`) | R8 | all ECO runs pass at 4, 8 and 12 (`make eco-depth`) | E1 |
| coverage | 90% of lines and branches | 99.8% and 99.7% | R8 | 99.8% and 99.7% | R8 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; both survivors proved unobservable | R8 | 29 of 30, 19 of 20; the survivors are E1's two (21 and 108), both proved (`make eco-mutant-proofs`) | R8, E1 |
| scan shift through every chain | every bit out as shifted in | 16 chains, 5,421 bits (`make scan`) | R8 | 16 chains, 5,433 bits (`make eco-scan`) | R8 |

R8 ran the bench of `3d8c5c1`, which was strengthened after other draws
of mutants (record B3); it raises branch coverage from R6's 99.5% to
99.7%. Its idle input buses toggle, which raised the workload's
switching activity and the base's power from R6's 43.76 mW to 43.88 mW
on the same database (record R7).

## Status

RTL freeze is declared. The frozen RTL is that of commit `45dddae`, with
`PREFETCH_DEPTH` 8, and the outline is fixed at a core of 174.69 x 109.35
um inside a die of 179.01 x 113.67 um (`flow/floorplan.py`). The outline
is also a goal of the specification's limits.

Closed:

- Release 1.1 (tag `v1.1` on `9ef8e24`): run R15, `make signoff JOBS=7
  SIGNOFF_ARGS=--record` once from a clean clone of the release commit,
  signed off both levels (`SIGNOFF PASS mst`, 28 passed; `SIGNOFF PASS
  mst_eco`, 29 passed) and passed every own check of both, with every
  release 1.1 target met: base 3,132 hold buffers, 49,988 placed cells,
  7,990.3 um2, 43.196 mW on the workload, setup +42.2 ps at SS and the
  slot loop +143.6 ps; ECO 83 cells added and none moved or resized,
  7,995.9 um2, 43.211 mW, slot loop +37.9 ps at SS (record R15).
- Release 1.0 (tag `v1.0` on `ab5a264`): run R8, `make signoff
  SIGNOFF_ARGS=--record` from a clean checkout, signed off both levels
  (`SIGNOFF PASS mst`, 28 passed; `SIGNOFF PASS mst_eco`, 29 passed) and
  passed every own check of both; R9 and R10 rebuilt it.
- The review findings R3.1 to R3.6 and R4-1 to R4-6, each with its run
  in `doc/design_review.rst`.
- The ECO revision's function: the behaviour in the specification and the
  interface, the model, twelve bench runs, coverage, mutants, the proofs
  of its survivors, the four-state check with the flag, depth runs and
  the trace comparison against the base (record E1), all in CI.
- Hand-off views of both revisions of release 1.1 (`make views-base`,
  `make views-eco`) from R15's databases, each held to its block by
  `make views-compare` on R15's sign-off timing: 1,220 arcs a corner for
  each revision, none better
  ([runs/r14_views_compare_base.rst](runs/r14_views_compare_base.rst),
  equal line for line to R15's base table;
  [runs/r15_views_compare_eco.rst](runs/r15_views_compare_eco.rst)).
  `make views-sdc-selftest` and `make views-compare-selftest` stopped on
  their bad inputs for the views of both revisions (record E4).
- The integration notes (`doc/integration.rst`) give release 1.1's clock
  figures and port table for both revisions from R15's views, in tables
  written by `make integration-figures` and `make integration-table`
  (the second checked in CI), and the causes of the differences between
  the two revisions' views (record E4).
- The ECO's synthesis repeats byte for byte in any checkout (review
  finding R4-5; R15's ECO netlist has R14's MD5 sum), and the post-route
  repair trial is removed (R4-2).

Open:

- Hold at FF is +5.7 ps on the base and +5.5 ps on the ECO, the least of
  any release run (R8: +7.2 ps): flop D inputs behind the stream
  contexts' gated video write leaves lose up to 34 ps from the flow's
  estimate to sign-off's extraction (record R14).
- Release 1.1's ECO revision carries 13 hold buffers on base paths that
  met hold in the base's sign-off without them, five of them on
  `ingress_data[93]`, `[95]`, `[96]`, `[101]` and `[102]`, whose setup
  times are up to 31.4 ps larger at SS in the ECO's views than in the
  base's: the ECO layout's hold repair at `9ef8e24` worked on the whole
  block (record E4). `9a80b12` holds the base's nets during that repair.
  Its trial E4b on R15's base ended `SIGNOFF PASS mst_eco` (30 passed)
  with its own checks passed: 70 cells added and none moved or resized,
  no hold buffer on a base path, setup +38.8 ps and hold +5.5 ps at FF;
  `signoff/mst_eco.frozen.toml` is now E4b's (`make eco-frozen`). No
  release has been built with it, and release 1.1's ECO revision keeps
  the 13 buffers.
- The ECO's setup at SS fell from R14's +42.6 to +37.9 ps (record R15):
  run E4a rebuilt R14's ECO (sign-off's setup +42.65 ps again) and traced
  the drop, 5.4 ps of later data on the same cells, to other wires that
  the ECO's router gave four nets of the path `u_slot_allocator.acc[2]` to
  `avail[5]` once the slew repair added two nets elsewhere, chiefly
  `_41904_`, 37 um from `_76365_` to the patch gate `eco_cell_78`. The
  patch gate's placement, which leaves the slot loop open to such
  routing noise, was not changed. The slack stays above the +30 ps
  target.
- Same-leaf scan inputs are repaired to 5 ps, below their class's worst
  measured loss of 8.4 ps (R14); it stands on their estimated slack,
  not on the margin, and none needed a buffer.
- Mutants of other draws: seed 2 passes the bar by one mutant, and five
  of its survivors are unobservable by reasoning only (record B3).
- The allocator's region is not placed at lower density, as the plan
  asks. The free area beside the slot state is measured instead
  (`make eco-room`).
- The integration notes' figures of the timing model itself and of the
  causes of the model's differences from the block are release 1.0's
  (R10); they were not measured again on R15.
- `make signoff` took 4 h 34 min in R15 (08:05 to 12:39): 2 h 45 min of
  flow to the base's final database, 2 h 2 min of it detailed routing,
  then the base's sign-off beside the ECO's layout, then the ECO's
  sign-off.

The block is one flat level, so no timing across a hierarchy is needed.

## Using the repository

The checks need the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` signs a level off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3.11. `build/`
holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, four-state reset check, lane traces, mutant proofs, `signoff` bench, coverage and mutants of both revisions, the ECO revision's depth runs, trace comparison and proofs, the flow through global placement with its own checks, and `signoff --early` on the placed database |
| `make cases` | regenerates the bench's stimulus and expected traces from the reference model |
| `make -f flow/flow.mk place` | synthesis, floorplan and placement in `build/orfs` |
| `make -f flow/flow.mk finish` | the base flow to the final database, GDS and netlist |
| `make signoff` | the base revision from synthesis to GDS; then `signoff run signoff/mst.toml` and `make own-checks` beside the ECO revision's layout and bench on the base's database; then `signoff run signoff/mst_eco.toml` with the ECO's own checks beside it, and its slot margin (the ECO's output in `build/eco_signoff.log`) |
| `make own-checks` | four-state reset check, scan shift and its self-test, the floorplan, Vt and M7 check on the routed block and its self-test, the lane traces of the RTL, the final netlist and depths 4 and 12, the slot loop's setup margin on sign-off's parasitics, and the ECO room beside the slot state |
| `make eco-layout` | the underflow-hysteresis ECO on the base's final database: the patched RTL synthesized, its changed cones patched into the base netlist, placed with the base cells locked, and only the changed nets routed while every kept wire is held (`flow/eco/hold_wires.py`), in rounds that each end with the router's rule checker around the routed nets (`flow/eco/eco_check.tcl`), in `build/eco` |
| `make eco-own-checks` | the ECO revision's scan shift and its self-test, the floorplan, Vt and M7 check, the final netlist's lane trace against the patched RTL, and the slot margin |
| `make eco-function`, `make eco-depth`, `make eco-trace` | the ECO revision's bench, coverage and mutants, its runs at depths 4, 8 and 12, and the base against the ECO revision on the sustained workload |
| `make slot-margin` | setup slack of the slot decision registers at SS from sign-off's SPEF (at least 40 ps), and the block's ten worst endpoints with the units they cross |
| `make eco-room` | free rows within 5 um of the slot loop's state registers, counted in cells the size of the allocator's mean cell (at least 150) |
| `make mutant-proofs`, `make eco-mutant-proofs` | k-induction proofs that the surviving mutants change no output after reset, with self-tests that must find a counterexample on observable mutants |
| `make views` | for each revision, GDS, LEF, netlist, scan chains, the SDC of each mode, and Liberty and SPEF at slow, typical and fast in `build/views` |
| `make integration-table`, `make integration-figures` | the integration notes' port table of both revisions from the committed views comparisons (`make integration-table-check` in CI compares it), and their clock figures from the views folders |
| `make unit-map` | the placement map by unit of the routed block |
| `make eco-unit-map` | the ECO revision's unit map with its added and resized cells and the slot loop's registers marked |
| `make hold-census`, `make power-groups` | hold buffers by endpoint class and clock leaf, the hold slack lost from the flow's estimate to sign-off's extraction by class, and sign-off's power by group |

The documents are in `doc/`: the specification, the interface, the design
review and the integration notes. `runs/runs.rst` lists every run with its
record.
