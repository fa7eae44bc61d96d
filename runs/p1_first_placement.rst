P1: first full-size placement
=============================

Run: ``make -f flow/flow.mk place`` in ``build/orfs`` on 8 threads,
``PREFETCH_DEPTH`` 8, RTL of the bench run B1 with the framer's three-entry
output queue (commit ``e303c6c`` less the later queue, ring-node and clock-gate
edits, which were made while the run was in flight). It took 31.6 minutes
through detailed placement.

Result
------

========================================  ==================================
Figure                                     Value
========================================  ==================================
cells after synthesis                      46,300 (12 SRAMs included)
cell area after synthesis                  9,818.5 um2
flops, clock gates                         11,063, 85
die                                        178.74 x 113.40 um (1.60:1)
core                                       174.42 x 109.08 um
utilization at floorplan                   52.0%
cells after placement                      44,856 (no taps, no SRAMs)
utilization after placement                55.7%
SLVT share                                 5.6%
scan chains                                16 (15 x 727 or 728 on core_clk, 120 on ring_clk)
setup WNS / TNS at SS                      +45.1 ps / 0
worst hold at FF, before the tree          -13.0 ps (``ring_in_data`` inputs)
global placement overflow estimate         3.27% of tiles
========================================  ==================================

Setup is with ideal clocks, 5% OCV, 10% derate on the SRAMs, 30 ps of
uncertainty and ``scan_en`` left free in the flow. The worst path runs from
``u_slot_allocator.decision_entry[3]`` through a wide select decode (an
OR3x4 driving 16 loads and two placement buffers driving 26 each) to
``u_framer.fetch_data[5]``, 900.7 ps of arrival. The next ones run from
``u_ingress.fifo_head[20]`` to the drop counters (+67 ps).

Diagnosis and fixes on the way
------------------------------

- The scan swap first dropped the CLK connections of every flop, because
  it filtered master terminals by signal type. ``flow/scan_swap.tcl`` now
  keeps every non-supply pin.
- pdngen refused an M7 strap of 0.096 um (PDN-0114), and the next legal
  width covers a reserved M7 track. The M7 straps are one track wide on
  the two free tracks between reserved ones.
- ``place_macro`` moved SRAMs onto the M4 track grid and off the row grid.
  ``flow/floorplan.py`` now picks the row nearest the core edge at which the
  pins sit on M4 tracks. The flipped 64x64 can't meet both, so both bands
  use R0 and MY.
- Scan stitching stopped because ORFS clears ``VERILOG_FILES`` after
  synthesis. The stitcher reads its own variable.

Not checked in this run: clock tree, routing, the routed congestion (the
report script's global route stopped without a result) and IR drop. The
depth of 8 gives 44,856 placed cells before the clock tree and hold
repair, close to the planned 50,000 once those are added, so it stays.
