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

![Routed base block of run R6, placement by unit: SRAMs dark grey in the north and south bands, ingress orange, stream contexts blue, clock recovery purple, prefetch FIFOs green, slot allocator red, framer yellow, ring node cyan, clock buffers white, cells without a unit name grey](runs/r6_unit_map.png)

## Targets and results

The **base revision is signed off**. Run R6, `make signoff` from a clean
checkout of commit `906d0e2`, ended `SIGNOFF PASS mst` with 28 checks
passed, and `make own-checks` passed in full. `runs/signoff.csv` holds
R6's figures. `signoff/pending` is empty at the release commit (see below).

The **ECO revision passes every sign-off check but `record`** in trial
E3d, which is not yet the release run. E3d ran `make eco-layout` of
commit `0d57d6f` on a copy of R6's database (each round of routing is
followed by the router's rule checker on the restored block, and held
nets next to a marker are given back as routed nets), then `make
eco-signoff-run` of `09a9b60`: routing, DRC and LVS passed with no
violation, and every other check passed except `record`, which fails
until a run with `--record` writes the `mst_eco` row of
`runs/signoff.csv`; the release commit dropped that miss's row from
`signoff/pending` (a pending row under which nothing fails fails its
check) so that the release run, R8, decides it. The ECO's own checks passed. Its routed
layout is [runs/e3d_layout.png](runs/e3d_layout.png). Runs E3a and E3b, with
held wires only, had failed routing (72 and 105), DRC (10 and 23) and, in
E3a, LVS (4 shorts).

Release 1.0 is not tagged: `make signoff` of one commit, with
`--record`, has not yet built and signed off both levels. Run R7 ran it at
`a942cf5` (the ECO scripts of E3a; record
[r7_release_rehearsal](runs/r7_release_rehearsal.rst)): its base flow gave
R6's final database, netlist and DEF byte for byte, and its GDS with equal
geometry (the files differ only in time stamps), and the base's sign-off
passed again. Its own checks passed but `make slot-margin`, which since
`0621712` required the ECO's hold flags in the base too; `57a5fc5` mends
that, and the check then passed on R7's database (+106.0 ps). R7's ECO
part was stopped after the patch, since its layout scripts were those
that E3a showed to fail.

Figures are sign-off's unless the run column says otherwise, and
[runs/runs.rst](runs/runs.rst) gives every run's commit and record. A
dash means not measured.

| Target | Specification | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| `core_clk` setup, func, SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +16.5 ps (`ingress_valid` to `u_ingress.fifo_tail[112]`) | R6 | +12.7 ps (`u_slot_allocator.xy[1]` to `avail[0]`) | E3d |
| hold, func and shift, FF, 8 ps uncertainty | slack >= 0 | +7.2 ps | R6 | +7.3 ps | E3d |
| hold at SS and TT | slack >= 0 | +32.1 and +24.8 ps | R6 | +33.3 and +24.8 ps | E3d |
| shift mode at 100 MHz | slack >= 0 | +740.6 ps setup at SS | R6 | +740.7 ps | E3d |
| slot decision paths | base: 40 ps kept for the ECO; ECO: slack >= 0 | +106.0 ps on sign-off's SS parasitics (`make slot-margin`) | R6 | +12.7 ps on sign-off's SS parasitics (`make eco-slot-margin`) | E3d |
| port registers against the mean clock arrival | within 30 ps | 9.7 ps over 403 port registers at SS | R6 | 9.7 ps | E3d |
| clock-pin slew at TT | at most 60 ps | 48.2 ps | R6 | 48.2 ps | E3d |
| data slew | Liberty's 320 ps | 300.4 ps at SS | R6 | 300.5 ps at SS | E3d |
| port budgets: ingress, timestamp, lane, ring | 400, 400, 550, 4000 ps | met in both modes at every corner | R6 | met | E3d |
| static IR drop per rail | at most 3% | VDD 2.17%, VSS 2.68% | R6 | VDD 2.17%, VSS 2.68% | E3d |
| SRAM power | 3 mW per 128x64, 2 mW per 64x64 (32 mW) | 32.0 mW (the specification's estimates) | R6 | 32.0 mW | E3d |
| power on the workload, TT | not set | 43.8 mW | R6 | 43.9 mW | E3d |
| SLVT share of cells | at most 32% | 5.2% | R6, `make check-final` | passes `make eco-check-final` | E3d |
| outline | die 20,340 to 20,350 um2, fixed at RTL freeze | die 179.01 x 113.67 um (20,348 um2) | R6 | unchanged | E3d |
| placed cells | about 50,000 | 56,615 (8,027 hold buffers on scan inputs) | R6 | 56,658 (71 added, 28 removed) | E3d |
| ECO budget | at most 150 cells added, 400 moved or resized | room for 3,700 cells within 5 um of the slot state (`make eco-room`) | R6 | 71 added, 0 moved, 29 resized | E3d |
| routing | no violation | 0 after 4 passes | R6 | 0 (E3a and E3b, held wires only: 72 and 105) | E3d |
| DRC and LVS | no class beyond a stock block's | pass, and pass on three further draws of windows | R6 | pass (E3a failed on 10 corner-to-corner spacings and 4 shorts) | E3d |
| equivalence | netlist against RTL | pass | R6 | pass against the patched RTL's netlist | E3d |
| frozen base | the rest of the netlist, tree, macros and pins | not applicable | | pass | E3d |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 | R6 | 24 of 24 | E3d |
| throughput, sustained workload | 1000 slots per 1000 ready cycles | 1000 | R6 | 1000 on RTL | E1 |
| decision to lane bus | at most 4 cycles | 4, checked against the model in every run | R6 | 4 on RTL | E1 |
| lane trace of the final netlist | equal to the recorded trace | 25,984 cycles equal (`make trace-netlist`) | R6 | 25,984 cycles equal to the patched RTL's (`make eco-trace-netlist`) | E3d |
| base against ECO, sustained workload | every difference listed | -- | | 5,490 of 25,984 cycles differ, all stream 1 from cycle 2654 (`make eco-trace`) | E1 |
| `PREFETCH_DEPTH` 4 and 12 | same lane trace | equal (`make depth-trace`) | R6 | all ECO runs pass at 4, 8 and 12 (`make eco-depth`) | E1 |
| coverage | 90% of lines and branches | 99.8% and 99.5% | R6 | 99.8% and 99.7% | E3d |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; both survivors proved unobservable | R6 | 29 of 30, 19 of 20; the survivors are E1's two (21 and 108), both proved (`make eco-mutant-proofs`) | E3d, E1 |
| scan shift through every chain | every bit out as shifted in | 16 chains, 5,421 bits (`make scan`) | R6 | 16 chains, 5,433 bits (`make eco-scan`) | E3d |

R6's bench is that of `906d0e2`. Commit `3d8c5c1` strengthened the bench
after other draws of mutants (record B3); it raises branch coverage to
99.7% on both revisions. It has run in E3a's and E3d's sign-off of the ECO
revision and in R7's sign-off of the base (bench 16 of 16, mutants 29 of
30 and 19 of 20, power 43.88 mW on R6's database: its idle input buses
toggle, which raised the workload's switching activity; record R7).

## Status

RTL freeze is declared. The frozen RTL is that of commit `45dddae`, with
`PREFETCH_DEPTH` 8, and the outline is fixed at a core of 174.69 x 109.35
um inside a die of 179.01 x 113.67 um (`flow/floorplan.py`). The outline
is also a goal of the specification's limits.

Closed:

- The base revision: `SIGNOFF PASS` and `make own-checks` in R6, from a
  clean checkout, with room kept for the ECO (+106.0 ps in the slot loop,
  3,133 um2 of filler beside its state).
- The review findings R3.1 to R3.6, each with its run in
  `doc/design_review.rst`. R5's settings closed R4's three misses: a
  fanout limit of 64 (data slew), leaves of 20 um and 20 sinks (clock-pin
  slew) and 20 ps of hold margin (hold), as the R5 and R6 records show.
- The ECO revision's function: the behaviour in the specification and the
  interface, the model, twelve bench runs, coverage, mutants, the proofs
  of its survivors, the four-state check with the flag, depth runs and
  the trace comparison against the base (record E1), all in CI.
- Hand-off views of the base from R6 (`make views-base`): GDS, LEF, netlist,
  scan chains, self-contained SDCs by mode and corner, Liberty and SPEF at
  slow, typical and fast, compared with sign-off in `doc/integration.rst`.

Open:

- The ECO revision's sign-off (record E3). `make eco-layout` routes only
  the changed nets while every kept wire is held as a fixed special wire;
  after each round the router's rule checker runs on the restored block
  around the routed nets, and held nets that a marker pairs with a routed
  net or a cell get their own wires back as routed nets for the next
  round (`flow/eco/eco_check.tcl`, `flow/eco/hold_wires.py`). In trial
  E3d this took three rounds (74, then 3, then 0 such markers) and 1 h
  23 min on 8 threads beside another run, and sign-off passed every check
  but `record`. Run E3e repeated the layout and wrote E3d's databases,
  netlist and DEF byte for byte. What is left is the release run below, whose `--record`
  writes the `mst_eco` row. Held wires alone had failed: the router does
  not enforce corner spacing against special wires (E3a: 72 routing, 10
  DRC, 4 LVS; E3b: 105 and 23), and routing released nets again whole
  left 0.6 new corner spacings per net (E3c, stopped).
- The ECO's slot loop keeps +12.7 ps at SS on sign-off's parasitics
  (E3d); the patch and its repair used 93.3 of the base's 106.0 ps.
- ECO views: `make views-eco` and `make views-compare VIEW_REVISION=eco`
  ran on E3a's and on E3d's database (record E3): six SDCs matched the
  flow on every port, and 84 arcs differed from sign-off by at most
  113.7 ps (`lane_valid` clock to output, max, SS), as for the base.
- Release 1.0: the release run, `make signoff SIGNOFF_ARGS=--record` from
  a clean checkout of one commit, has not been made with E3d's scripts,
  and no tag exists. The release commit drops the `mst_eco:record`
  row from `signoff/pending`; run R8 is that release run. From R7 and E3d, it takes about 5 hours 10 minutes
  (base flow 3 h 4 min to GDS, the ECO's patch 8 min, its layout 1 h 23
  min, its sign-off 27 min with the own checks beside it), so it has to
  start at the beginning of a working session.
- 56,615 placed cells against about 50,000 planned: 8,027 of the 9,565
  hold buffers drive scan inputs. The ceiling of the specification's
  limits is 100,000.
- Mutants of other draws: seed 2 passes the bar by one mutant, and five
  of its survivors are unobservable by reasoning only (record B3).
- `flow/eco_repair.tcl`, a repair on extracted wires after routing, is
  not part of the flow. R6 needed none.
- The allocator's region is not placed at lower density, as the plan
  asks. The free area beside the slot state is measured instead.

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
| `make unit-map` | the placement map by unit of the routed block |

The documents are in `doc/`: the specification, the interface, the design
review and the integration notes. `runs/runs.rst` lists every run with its
record.
