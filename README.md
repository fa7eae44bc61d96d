# Monoceros-MST

Monoceros-MST is the multistream transport block of a USB4 dock's
DisplayPort OUT tunnel adapter. It takes tunneled DisplayPort packets from
the router on a 128-bit bus, sorts them into four streams buffered in
twelve SRAM macros, regenerates each stream's clock ratio, and sends the
streams as 64-slot MTPs on a four-lane symbol bus to the link layer, one
time slot per cycle at 1.0 GHz. It is implemented flat in ASAP7.

![Block after the clock tree, run P3: SRAM bands on the north and south edges, logic in the centre band and at the east end](runs/p3_after_clock_tree.png)

## Targets and results

Each figure names its run. The bench, coverage and mutant figures come
from commit `bafd13c`, the flow figures from runs P2 (commit `3ec73e2`)
and P3 (the commit that records it), and [runs/runs.rst](runs/runs.rst)
gives every run's commit and record. Flow figures are the flow's own
reports, not sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +21.3 ps after the clock tree | P3 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +14.9 ps after the clock tree | P3 |
| slot decision paths, for the ECO | 40 ps of setup slack after routing | +83.0 ps after the clock tree | P3 |
| port registers against the mean clock arrival | within 30 ps | 11.0 ps at SS, 7.0 ps at FF | P3 |
| port budgets: ingress, timestamp, lane, ring | 400, 400, 550, 4000 ps | in both SDC files; `signoff --early` sdc passes | CI placement |
| SLVT share of cells | at most 32% | 6.6% | P3 |
| outline | 1.6:1, 52% utilization | 178.74 x 113.40 um die, 52.0% at the floorplan | P2 |
| pins by edge, macro channels, M7 reservation | as planned | `scripts/check_floorplan.py` passes; 932 of 2,797 M7 tracks blocked | P2 |
| placed cells | about 50,000 | 50,325 after the clock tree, 3,191 of them hold buffers | P3 |
| global route overflow | none | 0, with +20.8 ps setup and +9.4 ps hold at global route | P3 |
| detailed routing | no violation | 2,188 after the second pass, run ended | P2 |
| placement, macros, grid, structure, size | `signoff` items | all pass on the global-routed database | P2 |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 on the synthesized and the global-routed netlist | P2, `signoff --only gatesim` |
| equivalence, crossings | `signoff` items | equiv, rtl and crossings pass on the global-routed netlist | P2 |
| static IR drop per rail | at most 3% | not measured yet | |
| throughput, sustained workload | 1000 slots per 1000 ready cycles | 1000 | B1, `signoff --only bench` |
| decision to lane bus | at most 4 cycles | 4, checked against the model in every run | B1 |
| `PREFETCH_DEPTH` 4 and 12 | same lane trace | equal to the recorded trace, 25,984 cycles | `make depth-trace` |
| coverage | 90% of lines and branches | 99.8% and 99.5% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 18 of 20 | `signoff --only mutants` |


## Status

The block is **not signed off**. No full `signoff run` has completed yet.

Closed:

- The specification, the interface and the review table, with every
  review finding covered by a bench run or a flow check.
- The RTL of all four streams and twelve macros, and a cycle-accurate
  Python model written from the specification. The twelve bench runs pass
  under `signoff --only lock,design,bench,coverage,mutants`.
- The flow through global routing at full size. Setup and hold are met in
  the flow's own reports after the clock tree, and global routing has no
  overflow.
- The project's own checks: RTL lint, the four-state reset check in Icarus,
  the floorplan and scan check, the scan shift simulation, and the lane
  trace against the recorded one at depths 4, 8 and 12. Each has been
  seen to fail on a bad input.

Open:

- Detailed routing, the GDS and a full sign-off run. Run P2 reached the
  third pass of detailed routing, with 20,049 violations after the first
  pass and 2,188 after the second, most of them on M2, and ended there.
  Run P3 moved global-route demand off M2 and M3 (117,567 on M2 against
  181,406 in P2, no overflow) but was not routed in detail.
- RTL freeze is not declared yet. Run P3 keeps each clock branch's flops
  together in the scan chains, which cut the hold buffers from 9,855 to
  3,191 and put the block at 50,325 cells after the tree, so
  `PREFETCH_DEPTH` 8 is the depth nearest the planned 50,000. The freeze
  waits for a routed run with these settings.
- Static IR drop, power, DRC and LVS have not been run.
- Three mutants survive the bench: a saturating drop counter that would
  need 65,536 drops, a reset value of the secondary byte count that the SS
  slot reloads before any use, and a borrow bit of the split compare in
  the slot loop that is used only with a fraction carry, which can't occur
  once X.Y is held at the allocation. The last two look unobservable, but
  no proof has been run.

The block is one flat level, so no timing across a hierarchy is needed.

## Using the repository

The checks need the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3.11. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, four-state reset check, `signoff` bench, coverage and mutants, the flow through global placement with its own checks, and `signoff --early` on the placed database |
| `make cases` | regenerates the bench's stimulus and expected traces from the reference model |
| `make -f flow/flow.mk place` | synthesis, floorplan and placement in `build/orfs` |
| `make signoff` | the block from synthesis to GDS in `build/orfs`, every check of `signoff run signoff/mst.toml`, and the project's own checks on the final netlist |

The documents are in `doc/`: the specification, the interface, the design
review and the integration notes.
