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

Release 1.2 delivers three revisions on one base. The base revision is
the frozen RTL, with 68 islands of spare cells placed for later metal
fixes. The underflow-hysteresis revision adds one flag flop per stream in
the slot loop as a functional ECO on the base's routed database. It waits
for a monitor vendor's interoperability approval. The counter-clear
revision (`mst_metal`) changes how a register clear meets a counter's
event, built from the spare cells with the base's layers up to M5 only
(see the interface's Counter-clear revision section).

![Routed base block of release 1.2 by unit, with its spare islands](runs/s2_spare_islands.png)

Release 1.2's base by unit with its spare islands framed in white and
its 18 spare flops in magenta, drawn by `make unit-map
UNIT_MAP_OPTIONS=--spares` on R16's final database (byte for byte the
picture of trial S2, whose database R16 repeated). SRAMs are dark grey,
ingress orange, stream contexts blue, clock recovery purple, prefetch
FIFOs green, slot allocator red, framer yellow, ring node cyan, clock
buffers white and cells without a unit grey.

## Releases

| Version | Commit | Date | Base revision | ECO revision | Counter-clear revision | Run |
|---|---|---|---|---|---|---|
| 1.0 | `ab5a264` (tag `v1.0`) | 2026-12-22 | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | -- | [R8](runs/r8_release_run.rst), repeated by [R9](runs/r9_release_repeat.rst); base rebuilt by [R10](runs/r11_hold_recovery.rst) |
| 1.1 | `9ef8e24` (tag `v1.1`) | 2026-12-23 | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | -- | [R15](runs/r15_release_1_1.rst) |
| 1.2 | `db5ede5` (tag `v1.2`) | 2026-12-24 | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | `SIGNOFF PASS mst_metal`, 29 passed | [R16](runs/r16_release_1_2.rst) |

A clone may not carry the tags, so the table gives each release's commit.
To rebuild a release, check out its commit in a clean checkout (for
example `git checkout db5ede5`) and run `make signoff JOBS=7
SIGNOFF_ARGS=--record`, then `make views`. `signoff/pending` is empty at
every release commit. The commits after `db5ede5` add R16's records,
the integration tables written from its views and the report target
`make metal-endpoints`, and `c26532f` tidies `flow/eco/spare_patch.py`
without a change in its output (it wrote R16's patch again, byte for
byte). The commits after `c26532f` change documents only. No design or
check file changed after `db5ede5`.

## Release 1.2 targets and results

The figures come from run R16, `make signoff JOBS=7 SIGNOFF_ARGS=--record`
once from a clean clone of the release commit `db5ede5`, and are
sign-off's unless a make target is named. Record
[R16](runs/r16_release_1_2.rst) gives the causes and fixes of this
release, the before-and-after table against release 1.1, and the
traces of the hold and slot-loop margins; record
[S1](runs/s1_spare_base.rst) gives the spare islands and the trials.

| Target | Goal | Base (R16) | ECO (R16) | Counter clear (R16) |
|---|---|---|---|---|
| spare cells (`make spare-check`) | 75 to 100 um2, at most 1,000, every register within 15 um of an island | 944, 86.09 um2, 18 flops, 68 islands, 13.85 um | same cells | 59 used, 885 left |
| placed cells without spares | at most 51,000 | 49,590 | 49,632 | 49,590 |
| hold buffers (`make hold-census`) | at most 4,000 | 2,705 | not counted | 2,705 (none added) |
| cell area with spares (sign-off goal) | at most 8,100 um2 | 8,052.8 um2 | 8,057.4 um2 | 8,052.8 um2 |
| power on the workload, TT (sign-off goal), estimate | at most 43.4 mW | 43.339 mW | 43.349 mW | 43.341 mW |
| setup, func, SS, 5% OCV, 30 ps uncertainty | at least +30 ps | +52.3 ps | +49.4 ps | +31.3 ps |
| slot loop at SS on sign-off's parasitics | base at least +106.0 ps, ECO at least +30 ps | +132.4 ps (`make slot-margin`) | +53.7 ps (`make eco-slot-margin`) | -- |
| hold at FF, SS and TT, 8 ps uncertainty | slack >= 0 | +3.7, +4.6, +6.6 ps | +4.6, +4.7, +6.8 ps | +3.6, +4.5, +6.4 ps |
| shift mode at 100 MHz, setup at SS | slack >= 0 | +749.4 ps | +749.4 ps | +749.2 ps |
| clock-pin slew at TT | at most 60 ps | 46.8 ps | 47.3 ps | 46.8 ps |
| data slew at SS | at most 320 ps | 293.0 ps | 293.0 ps | 293.0 ps |
| port registers against the mean, SS | within 30 ps | 12.7 ps | 12.6 ps | 12.7 ps |
| static drop, VDD and VSS, estimate | at most 3% | 2.17%, 2.68% | 2.17%, 2.68% | 2.17%, 2.68% |
| SLVT share of cells | at most 32% | 6.0% (`make check-final`) | 6.0% | 6.0% |
| wire length | | 379,916 um | 380,536 um | 381,284 um |
| router markers by pass | 0 at the end | 16,457, 1,926, 1,189, 44, 9, 9, 0 | 0 after four rounds | 0 after one round |
| ECO budget | ECO at most 150 added, 400 moved or resized; counter clear 0 of each | -- | 70 added, 28 removed, 0 moved, 0 resized | 0 added, removed, moved or resized |
| nets rerouted | counter clear on M1 to M5 only | -- | 255 | 136, all below M6 (frozen check) |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS mst`, 28 passed | `SIGNOFF PASS mst_eco`, 29 passed | `SIGNOFF PASS mst_metal`, 29 passed |
| own checks | pass | pass (`make own-checks`) | pass (scan shift 16 chains, 5,431 bits; floorplan, Vt and M7; lane trace against the patched RTL) | pass (scan shift 16 chains, 5,419 bits; floorplan, Vt and M7; lane trace; spare check) |

The power and the static drop are estimates, because the SRAM macros have
no characterized power. The power on the workload holds 32 mW for the
twelve macros at the specification's figures of 3 mW per 128x64 and 2 mW
per 64x64 macro, and the static drop is computed with the macros drawing
that power. The macros also have only a typical Liberty view, so paths
through them are timed on that view with a 10% derate at every corner,
and the slacks of those paths are estimates too (see the specification's
Memories section).

## Open

- Hold at FF is +3.7 ps on the base, +4.6 ps on the ECO and +3.6 ps on
  the counter-clear revision, below release 1.1's +5.7 ps. The worst path
  runs from `scan_in[5]` to a chain head. The flow's port budgets keep a
  reference register picked after the clock tree, which is 31.4 ps late
  at FF after routing, while sign-off picks the register at the mean, so
  the flow repairs scan-input hold against a later launch than sign-off
  times (record R16, review finding R5-5). Picking the register again
  after global routing was not tried, because it changes the base.
- The counter-clear revision's setup at SS is +31.3 ps, 1.3 ps above its
  target, on `u_ingress.drop_count[32]`'s bit 0 through the spares; the
  path was not traced further.
- The hysteresis revision's slot loop is +53.7 ps against the base's
  +132.4 ps: its patch puts three logic stages where the base had one,
  and an `INVx1` drives eight loads. The placement of its gates is not
  the cause (R5-2). A resize would need a new ECO layout and was not
  tried.
- `make slot-margin` and `make eco-slot-margin` check the slot loop
  against +40 ps and 0 ps, below the release targets of +106.0 ps and
  +30 ps; the figures above are compared with the targets by hand.
- The frozen test cases' notes (`tests/cases/README.txt`, locked) do not
  name the counter-clear revision's runs `metal_counter_clear` and
  `metal_underflow`.
- Same-leaf scan inputs are repaired to 5 ps, below their class's worst
  measured loss of 7.8 ps in R16 (8.4 ps in R14). This stands on their
  estimated slack, and none needed a buffer.
- Mutants of other draws: seed 2 passes the bar by one mutant, and five
  of its survivors are unobservable by reasoning only (record B3).
- The integration notes' breakdown of sign-off against the block timed
  as the timing model sees it (clock driver, data driver, derates) is
  still release 1.0's (R10); the model tables themselves are R16's.
- The GDS of release 1.2 was not compared with release 1.1's.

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
took 2 h 34 min for all three revisions in R16.

## Make targets

| Command | What it does |
|---|---|
| `make signoff` | the base revision from synthesis to GDS, then each revision built on its final database, every level with its sign-off and own checks |
| `make own-checks` | scan shift, the floorplan, Vt and M7 check and the spare-cell check, each with its self-test, and the four-state reset check, lane traces, slot margin and ECO room |
| `make -f flow/flow.mk place`, `finish` | the base flow to placement, or to the final database, GDS and netlist |
| `make eco-layout` | the underflow-hysteresis ECO on the base's final database, in `build/eco` |
| `make metal-layout`, `make metal-route`, `make metal-signoff-run` | the counter-clear revision from the base's spare cells in metal alone, in `build/metal` (`metal-route` restarts from its rewired database), and its sign-off with its own checks |
| `make metal-endpoints` | worst setup and hold slack of every endpoint that the counter-clear revision changed, at SS, TT and FF on sign-off's parasitics |
| `make spare-check` | the spare islands: register-to-island distance, spares by kind and island, area |
| `make eco-own-checks` | the ECO revision's four-state check, scan shift, floorplan, Vt and M7 check, lane trace and slot margin |
| `make views` | GDS, LEF, netlist, scan chains, SDC, Liberty and SPEF of the base, ECO and counter-clear revisions |
| `make cases` | the bench's stimulus and expected traces from the reference model |
| `make unit-map` | the placement map by unit of the routed block |

The documents are in `doc/`: the specification, the interface, the design
review (each finding with its fix and run) and the integration notes.
`runs/runs.rst` lists every run with its record.
