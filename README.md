# Monoceros-MST

Monoceros-MST is the multistream transport block of a USB4 dock's
DisplayPort OUT tunnel adapter. It takes tunneled DisplayPort packets from
the router on a 128-bit bus, sorts them into four streams buffered in
twelve SRAM macros, regenerates each stream's clock ratio, and sends the
streams as 64-slot MTPs on a four-lane symbol bus to the link layer, one
time slot per cycle at 1.0 GHz. It is implemented flat in ASAP7.

![Routed block of run R4, placement by unit: SRAMs dark grey in the north and south bands, ingress orange, stream contexts blue, clock recovery purple, prefetch FIFOs green, slot allocator red, framer yellow, ring node cyan, clock buffers white, cells without a unit name grey](runs/r4_unit_map.png)

## Targets and results

The block is **not signed off**. Run R4, `make signoff` from a clean
checkout of commit `e9e1a5f`, routed with no violation and ended
`SIGNOFF FAIL` with 24 checks passed. It missed on one hold endpoint
(-0.9 ps at FF), on data slew at 29 loads of one buffer (333 ps at SS
against 320 ps) and on clock-pin slew at 13 pins (62.9 ps at TT against
60 ps). The drop check failed only because `signoff/pending` still listed
it, and the record check because `runs/signoff.csv` holds R1's figures.
The figures below are sign-off's on R4 unless the run column says
otherwise, and [runs/runs.rst](runs/runs.rst) gives every run's commit
and record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, func, SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +33.6 ps (`ingress_valid` to `u_ingress.fifo_head[18]`) | R4 |
| hold, func and shift, FF, 8 ps uncertainty | slack >= 0 | -0.9 ps on 1 of 23,181 endpoints | R4, open |
| hold at SS and TT | slack >= 0 | +26.0 and +15.1 ps | R4 |
| shift mode at 100 MHz | slack >= 0 | +743.2 ps setup | R4 |
| slot decision paths, for the ECO | 40 ps of setup slack after routing | +100.2 ps on sign-off's SS parasitics (`make slot-margin`) | R4 |
| port registers against the mean clock arrival | within 30 ps | 19.1 ps over 407 port registers, scan chain ends included | R4 |
| clock-pin slew at TT | at most 60 ps | 62.9 ps on 13 of 11,075 pins | R4, open |
| data slew | Liberty's 320 ps | 333 ps at SS, 344 ps at FF, on 31 pins of one net | R4, open |
| port budgets: ingress, timestamp, lane, ring | 400, 400, 550, 4000 ps | sign-off sdc and constrained pass | R4 |
| static IR drop per rail | at most 3% | VDD 2.17%, VSS 2.67% | R4 |
| SRAM power | 3 mW per 128x64, 2 mW per 64x64 (32 mW) | 32.0 mW (estimate from the specification's figures) | R4 |
| power on the workload, TT | not set | 43.2 mW | R4 |
| SLVT share of cells | at most 32% | 5.7% | R4, `make check-final` |
| outline | die 20,340 to 20,350 um2, fixed at RTL freeze | core 174.69 x 109.35 um, die 179.01 x 113.67 um (20,348 um2) | R4 |
| pins by edge, macro channels, M7 reservation | as planned | `scripts/check_floorplan.py` passes, no signal wire on a reserved track | R4 |
| placed cells | about 50,000 | 51,021 | R4 |
| routing | no violation | 0 router violations after 7 passes, routing passes | R4 |
| DRC and LVS | no class beyond a stock block's | drc and lvs pass | R4 |
| equivalence, RTL match, crossings, structure | `signoff` items | pass | R4 |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 | R4 |
| throughput, sustained workload | 1000 slots per 1000 ready cycles | 1000 | R4 |
| decision to lane bus | at most 4 cycles | 4, checked against the model in every run | R4 |
| lane trace of the final netlist | equal to the recorded trace | 25,984 cycles equal (`make trace-netlist`) | R4 |
| `PREFETCH_DEPTH` 4 and 12 | same lane trace | equal to the recorded trace | `make depth-trace` |
| coverage | 90% of lines and branches | 99.8% and 99.5% | R4 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20; the two survivors proved unobservable (`make mutant-proofs`) | R4 |
| scan shift through every chain | every bit out as shifted in | 16 chains pass | R4, `make scan` |
| room for the ECO beside the slot state | 150 cells | 3,371 um2 of filler within 5 um, 4,082 cells (`make eco-room`) | R4 |

## Status

RTL freeze is declared. The frozen RTL is that of commit `45dddae`, with
`PREFETCH_DEPTH` 8, and the outline is fixed at a core of 174.69 x 109.35
um inside a die of 179.01 x 113.67 um (`flow/floorplan.py`). The outline
is also a goal of the specification's limits. A later RTL change needs a
reason from a report, a review finding or a failing test, and must
reproduce the recorded lane trace.

Closed:

- The specification, the interface, the review table, the reference
  model, the RTL and the bench. CI runs the bench, coverage, mutants and
  the proofs of the two mutants that survive.
- The flow from synthesis to GDS at full size, with scan, the clock tree,
  routing and the final views. R4 routed with no violation, and
  `make views` wrote its GDS, LEF, netlist, SDC, and Liberty and SPEF at
  slow, typical and fast, one corner a session.
- On R4: 24 sign-off checks, among them setup in both modes at all three
  corners, port skew, the static drop on both rails, routing, DRC, LVS,
  equivalence, gate-level simulation, coverage and mutants.
- Scan chain ends are now chosen after the tree (`flow/scan_ends.tcl`),
  which brought the port registers from 43.7 ps (R1) to 19.1 ps of the
  mean. The centred M7 straps brought VSS from 40.6% to 2.67%.
- The ECO's margins: +100.2 ps on the slot decision paths from sign-off's
  parasitics, and room for 4,082 cells beside the slot state.
- `make own-checks` passed in full in R4's `make signoff`: the
  four-state reset check, scan shift through all 16 chains and its
  self-test, the floorplan, Vt and M7 check and its self-test, the lane
  traces of the RTL, the final netlist and depths 4 and 12, the slot
  margin and the ECO room.
- The review findings of the third round (R3.1 to R3.5), each with its
  run in `doc/design_review.rst`. The FIFO entry region (R3b) congested
  global routing and was dropped.

Open (the first two items are the rows of `signoff/pending`):

- One hold endpoint (-0.9 ps at FF), 29 loads of one BUFx10 on the
  ingress rotator's select (333 ps of slew at SS) and one leaf of stream
  2's video write clock (62.9 ps at TT). `flow/eco_repair.tcl` finds and
  repairs all three on extracted wires. In two trials on R4 its detailed
  route reported about 578,000 violations a third of the way through its
  first pass, so it is not yet in the flow.
- `runs/signoff.csv` holds R1's figures. The run that passes records
  the block again.
- The allocator's region is not placed at lower density, as the plan
  asks. The free area beside the slot state is measured instead.
- The underflow-hysteresis ECO has its RTL patch (`eco/`), a model
  switch and one bench run, `hysteresis`, which fails on the base RTL.
  Ten base runs still need ECO versions, and no ECO layout exists.

The block is one flat level, so no timing across a hierarchy is needed.

## Using the repository

The checks need the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` signs the block off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3.11. `build/`
holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, four-state reset check, lane traces, the proofs of two surviving mutants and their self-test, `signoff` bench, coverage and mutants, the flow through global placement with its own checks, and `signoff --early` on the placed database |
| `make cases` | regenerates the bench's stimulus and expected traces from the reference model |
| `make -f flow/flow.mk place` | synthesis, floorplan and placement in `build/orfs` |
| `make -f flow/flow.mk finish` | the flow to the final database, GDS and netlist |
| `make signoff` | the block from synthesis to GDS, every check of `signoff run signoff/mst.toml`, then `make own-checks` |
| `make own-checks` | four-state reset check, scan shift and its self-test, the floorplan, Vt and M7 check on the routed block and its self-test, the lane traces of the RTL, the final netlist and depths 4 and 12, the slot loop's setup margin on sign-off's parasitics, and the ECO room beside the slot state |
| `make slot-margin` | setup slack of the slot decision registers at SS from sign-off's SPEF (at least 40 ps), and the block's ten worst endpoints with the units they cross |
| `make eco-room` | free rows within 5 um of the slot loop's state registers, counted in cells the size of the allocator's mean cell (at least 150) |
| `make mutant-proofs` | k-induction proofs that two surviving mutants of the slot allocator change no output after reset; `make mutant-proofs-selftest` must find a counterexample on two observable mutants |
| `make -f flow/flow.mk route-repair` | trial of the repair on extracted wires after routing (`flow/eco_repair.tcl`) on `5_2_route.odb`, written to `5_2_route_repair.odb`; not yet part of the flow |
| `make eco-rtl`, `make eco-bench` | the underflow-hysteresis patch applied to a copy of the RTL, and the bench runs that the ECO revision has so far on it |
| `make views` | GDS, LEF, netlist, SDC, and Liberty and SPEF at slow, typical and fast in `build/views` |
| `make unit-map` | the placement map by unit of the routed block |

The documents are in `doc/`: the specification, the interface, the design
review and the integration notes.
