# Monoceros-MST

Monoceros-MST is the multistream transport block of a USB4 dock's
DisplayPort OUT tunnel adapter. It takes tunneled DisplayPort packets from
the router on a 128-bit bus, sorts them into four streams buffered in
twelve SRAM macros, regenerates each stream's clock ratio, and sends the
streams as 64-slot MTPs on a four-lane symbol bus to the link layer, one
time slot per cycle at 1.0 GHz. It is implemented flat in ASAP7, so no
timing across a hierarchy is needed. The frozen RTL is that of `45dddae`
with `PREFETCH_DEPTH` 8, and the outline is a core of 174.69 x 109.35 um
inside a die of 179.01 x 113.67 um (`flow/floorplan.py`).

Releases 1.0 and 1.1 each deliver two revisions. The base revision is the
frozen RTL. The underflow-hysteresis revision adds one flag flop per
stream in the slot loop as a functional ECO on the base's routed
database. It waits for a monitor vendor's interoperability approval.

![Routed base block of release 1.1 by unit](runs/r14_unit_map.png)

Release 1.1's base by unit, drawn by `make unit-map` on R15's final
database (R14's picture again, byte for byte). SRAMs are dark grey,
ingress orange, stream contexts blue, clock recovery purple, prefetch
FIFOs green, slot allocator red, framer yellow, ring node cyan, clock
buffers white and cells without a unit grey.

## Releases

| Version | Commit | Date | Base revision | ECO revision | Run |
|---|---|---|---|---|---|
| 1.0 | `ab5a264` (tag `v1.0`) | 2026-12-22 | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | [R8](runs/r8_release_run.rst), repeated by [R9](runs/r9_release_repeat.rst); base rebuilt by [R10](runs/r11_hold_recovery.rst) |
| 1.1 | `9ef8e24` (tag `v1.1`) | 2026-12-23 | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | [R15](runs/r15_release_1_1.rst) |

A clone may not carry the tags, so the table gives each release's commit.
To rebuild a release, check out its commit in a clean checkout (for
example `git checkout 9ef8e24`) and run `make signoff JOBS=7
SIGNOFF_ARGS=--record`. `signoff/pending` is empty at both release
commits. R9 repeated release 1.0 this way on another machine, and R10
rebuilt its base at a later commit with databases equal to R9's.

Main has moved on since `9ef8e24`. The ECO layout's hold repair changed
in `9a80b12`, and the ECO's frozen list with it (record E4), so the ECO
revision that a later checkout builds is not release 1.1's. Release
1.1's ECO database would not pass that checkout's frozen check, whose
exceptions no longer list its 13 hold buffers (found by reading the list,
not run). The base flow places spare-cell islands from `bb633c0` on.

Release 1.2 is in progress on main and is not released. It places
spare-cell islands in the base, adds a metal-only counter-clear revision
(`mst_metal`), and must sign off all three revisions in one `make
signoff`. No figure in the targets table below is release 1.2's. Its
trials so far (record [S1](runs/s1_spare_base.rst), working trees of
`64a4f15` and `e44f7fb`, on base S2):

| Level | Trial | Verdict | Main figures |
|---|---|---|---|
| base with spares | S2 | `SIGNOFF PASS mst`, 29 passed; own checks pass | 944 spares (86.1 um2, 18 flops, every register within 13.85 um of an island), 8,052.8 um2, 43.339 mW, setup +52.3 ps, hold +3.7 ps FF, slot loop +132.4 ps |
| underflow hysteresis | S2e | `SIGNOFF PASS mst_eco`, 30 passed; own checks pass | 70 added, 28 removed, 0 moved or resized, 43.349 mW, setup +49.4 ps, slot loop +52.7 ps, hold +4.4 ps FF |
| counter clear | S2m | `SIGNOFF FAIL mst_metal`: 25 passed; frozen, routing, drc, lvs failed | 59 spares used, 0 cells added, removed, moved or resized, equivalence passed, setup +30.2 ps, hold +3.6 ps FF; 22 spacing markers against held wires, one net lost a VIA56, two shorts (see Open) |

## Release 1.1 targets and results

Both revisions of release 1.1 meet every target. The figures come from
run R15, `make signoff JOBS=7 SIGNOFF_ARGS=--record` once from a clean
clone of the release commit `9ef8e24`, and are sign-off's unless a make
target is named. R15's base databases equal R14's byte for byte, so the
hold census of R14 stands for R15. Record
[R11](runs/r11_hold_recovery.rst) gives the hold recovery, record
[R14](runs/r14_release_1_1.rst) the clock leaves, the setup margins and
release 1.0 beside release 1.1, and record
[R15](runs/r15_release_1_1.rst) the ECO's slew repair and the release run.

| Target | Goal | Base (R15) | ECO (R15) |
|---|---|---|---|
| hold buffers | at most 4,000 | 3,132 (`make hold-census` on R14's equal database) | not counted |
| placed cells | at most 51,000 (about 50,000 planned) | 49,988 | 50,043 (`make eco-check-final`) |
| cell area (sign-off goal) | at most 8,100 um2 | 7,990.3 um2 | 7,995.9 um2 |
| power on the workload, TT (sign-off goal) | at most 43.4 mW | 43.196 mW | 43.211 mW |
| setup, func, SS, 5% OCV, 30 ps uncertainty | at least +30 ps | +42.2 ps | +37.9 ps |
| slot loop at SS on sign-off's parasitics | base at least +106.0 ps (`make slot-margin`), ECO at least +12.7 ps | +143.6 ps | +37.9 ps (`make eco-slot-margin`) |
| hold at FF, SS and TT, 8 ps uncertainty | slack >= 0 | +5.7, +25.6, +19.8 ps | +5.5, +27.3, +20.6 ps |
| shift mode at 100 MHz, setup at SS | slack >= 0 | +724.0 ps | +723.3 ps |
| clock-pin slew at TT | at most 60 ps | 42.2 ps | 42.2 ps |
| data slew at SS | at most 320 ps | 275.2 ps | 275.2 ps |
| port registers against the mean, SS | within 30 ps | 11.7 ps | 9.6 ps |
| static drop, VDD and VSS | at most 3% | 2.17%, 2.68% | 2.17%, 2.68% |
| SLVT share of cells | at most 32% | 5.9% (`make check-final`) | 5.9% (`make eco-check-final`) |
| wire length | | 380,374 um | 381,158 um |
| router markers by pass | 0 at the end | 16,829, 1,884, 1,155, 7, 0 | router and DRC 0 |
| ECO budget | at most 150 added, 400 moved or resized | -- | 83 added, 0 moved, 0 resized (28 removed) |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed |
| own checks | pass | pass (`make own-checks`) | pass (scan shift 16 chains, 5,433 bits; floorplan, Vt and M7; lane trace against the patched RTL) |

## Open

- Release 1.2 has no release run yet. The counter-clear revision has not
  passed sign-off. On S2 (trial S2m) its new wires still break corner
  spacing and end-of-line rules against held wires at 22 spots after four
  routing rounds with blockages, one net that lost a pin lost its M6 via,
  and LVS found two shorts whose cause was not traced (record S1). Each
  of these misses has its row in `signoff/pending`.
- Hold at FF is +3.7 ps on base S2, less than release 1.1's +5.7 ps, on a
  scan input path; its cause was not traced.
- Hold at FF is +5.7 ps on the base and +5.5 ps on the ECO, the least of
  any release run (R8: +7.2 ps). Flop D inputs behind the stream
  contexts' gated video write leaves lose up to 34 ps from the flow's
  estimate to sign-off's extraction (record R14).
- Release 1.1's ECO revision carries 13 hold buffers on base paths that
  met hold without them, five of them on `ingress_data` inputs whose
  setup is up to 31.4 ps larger at SS in the ECO's views. `9a80b12`
  holds the base's nets during the ECO's hold repair, and trial E4b
  signed it off on R15's base (`SIGNOFF PASS mst_eco`, 30 passed), but
  no release has been built with it (record E4).
- The ECO's setup at SS fell from R14's +42.6 to +37.9 ps. Run E4a traced
  the drop to the ECO router's other wires on four nets of the slot-loop
  path. The patch gate `eco_cell_78`, 37 um from its driver, was not
  moved (record E4). The slack stays above the +30 ps target.
- Same-leaf scan inputs are repaired to 5 ps, below their class's worst
  measured loss of 8.4 ps (R14). This stands on their estimated slack,
  and none needed a buffer.
- Mutants of other draws: seed 2 passes the bar by one mutant, and five
  of its survivors are unobservable by reasoning only (record B3).
- The allocator's region is not placed at lower density, as the plan
  asks. The free area beside the slot state is measured instead
  (`make eco-room`).
- The integration notes' figures of the timing model itself, and of its
  differences from the block, are release 1.0's (R10). They were not
  measured again on R15.

## Tools

The checks need the installed `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` signs a level off. They also need
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout
and Python 3.11. `build/` holds every generated file.

## Test command

CI runs `.ci/run`, which empties `build/` and calls the test command
with `JOBS=14`:

    make ci

It runs lint, the integration notes' table check, the model tests, the
four-state reset check, the lane traces, the mutant proofs, and the
`signoff` bench, coverage and mutants of every revision. It also runs the
ECO revision's depth runs, trace comparison and proofs, the counter-clear
revision's trace and proof, the flow through global placement with its
own checks, and `signoff --early` on the placed database. `make
signoff`, which routes and signs off every level, runs outside CI and
took 4 h 34 min for the base and the ECO in R15.

## Make targets

| Command | What it does |
|---|---|
| `make signoff` | the base revision from synthesis to GDS, then each revision built on its final database, every level with its sign-off and own checks |
| `make own-checks` | scan shift, the floorplan, Vt and M7 check and the spare-cell check, each with its self-test, and the four-state reset check, lane traces, slot margin and ECO room |
| `make -f flow/flow.mk place`, `finish` | the base flow to placement, or to the final database, GDS and netlist |
| `make eco-layout` | the underflow-hysteresis ECO on the base's final database, in `build/eco` |
| `make metal-layout`, `make metal-signoff-run` | the counter-clear revision from the base's spare cells in metal alone, in `build/metal`, and its sign-off with its own checks |
| `make spare-check` | the spare islands: register-to-island distance, spares by kind and island, area |
| `make eco-own-checks` | the ECO revision's four-state check, scan shift, floorplan, Vt and M7 check, lane trace and slot margin |
| `make views` | GDS, LEF, netlist, scan chains, SDC, Liberty and SPEF of the base and ECO revisions |
| `make cases` | the bench's stimulus and expected traces from the reference model |
| `make unit-map` | the placement map by unit of the routed block |

The documents are in `doc/`: the specification, the interface, the design
review (each finding with its fix and run) and the integration notes.
`runs/runs.rst` lists every run with its record.
