# Monoceros-MST

Monoceros-MST is the multistream transport block of a USB4 dock's
DisplayPort OUT tunnel adapter. It takes tunneled DisplayPort packets from
the router on a 128-bit bus, sorts them into four streams buffered in
twelve SRAM macros, regenerates each stream's clock ratio, and sends the
streams as 64-slot MTPs on a four-lane symbol bus to the link layer, one
time slot per cycle at 1.0 GHz. It is implemented flat in ASAP7.

LAYOUT_PICTURE

## Targets and results

Figures come from commit COMMIT unless a row names another run.
The runs are listed in [runs/runs.rst](runs/runs.rst).

RESULTS_TABLE

## Status

STATUS

## Using the repository

The checks need the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3.11. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, four-state reset check, `signoff` bench, coverage and mutants, the flow through global placement with its own checks, and `signoff --early` on the placed database |
| `make cases` | regenerates the bench's stimulus and expected traces from the reference model |
| `make -f flow/flow.mk place` | synthesis, floorplan and placement in `build/orfs` |
| `make signoff` | every check of `signoff run signoff/mst.toml` on the routed block |

The documents are in `doc/`: the specification, the interface, the design
review and the integration notes.
