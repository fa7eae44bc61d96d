E2: the ECO placed on R6, not yet routed
========================================

Run: ``make eco-layout`` (``flow/eco.mk``) on a copy of R6's final
database, from the working tree that was committed as the ECO layout
scripts, on 4 threads, in a build folder of its own. The patch,
placement and timing repair ran. Detailed routing was stopped at about
12% of its first pass, so the ECO revision has no routed database, no GDS
and no sign-off.

Patch
-----

``make eco-netlist`` synthesizes the patched RTL with the base flow's
script and brings the changed cones into the base netlist
(``flow/eco/eco_patch.py``). On R6 it adds 68 cells, four of them the
SDFH flag flops, removes 28 base gates and rewires 41 pins. The patched
base netlist was proved equal to the patched RTL's netlist in the third
round of the script's own check, and that check fails, as it must, when
one rewired pin (``_66628_/B``) is left on its old net. Two runs gave
byte-identical output, and a patch made from R6's ``5_1_grt.odb`` was
identical too.

Placement and repair
--------------------

``flow/eco/eco_layout.tcl`` places the new cells with every base cell
locked, then repairs setup with sizing, Vt swaps and buffers at the
flow's 20 ps margin and hold at 15 ps, on placement estimates.

============================================  ================  ================
Figure (flow's estimate)                      Before repair     After repair
============================================  ================  ================
worst setup slack                             -53.6 ps          +25.1 ps
worst hold slack                              +9.95 ps          +18.5 ps
cells added, removed                          68, 28            71, 28
cells moved, resized                          0, 0              0, 29
nets whose wires are routed again             --                120
============================================  ================  ================

The setup miss before repair is in the slot loop (``avail[23]``); the
base alone has +31.4 ps on the same estimate. Of the 120 nets routed
again, 26 were dropped because the base wire ends cut off on a global
routing cell's edge.

Checks on the placed database
-----------------------------

``signoff run signoff/mst_eco.toml --only`` with equiv, size, structure,
crossings, frozen and goals:

===========================  ==================================================
Check                        Result
===========================  ==================================================
equiv                        pass: 11,079 registers, 71 outputs and 1,744
                             macro inputs proved against the patched RTL
size, structure, crossings   pass
frozen                       pass: nothing changed outside the listed
                             exceptions
cells_added                  71 (at most 150)
cells_moved_or_resized       29 (at most 400)
die area, bench goals        not measured in a partial run
===========================  ==================================================

Scan shift passed through 16 chains (5,433 bits over 1,032 cycles);
chains 8, 9 and 11 grew by one flop each, and the self-test fails on
chain 9 when the first flag flop's scan input is tied low. The placed
netlist's lane trace was equal to the patched RTL's over 25,984 cycles
(``make eco-trace-netlist``).

Routing
-------

Pin access took 18 minutes and track assignment followed. The first pass
reached 10% in 6 min 40 s with no marker, but the router redoes pin
access and visits every region of the block, not only the changed nets,
and its memory passed 12 GB, the share set for this run beside others.
It was stopped at about 12%; at that pace the first pass alone takes
about 67 minutes.

A second trial ran ``make eco-layout`` with the committed scripts on 8
threads, alone on the machine but for CI. Pin access and track
assignment (257,722 vertical and 196,713 horizontal wires, the whole
block) took 15 minutes. The first pass took 40.5 minutes (peak 21.7 GB)
and ended with 1,501 markers; the second reached 30% with 1,265 and was
stopped when the session had to end::

    Completing 30% with 455 violations.      (pass 0)
    [INFO DRT-0199]   Number of violations = 1501.
    Completing 30% with 1265 violations.     (pass 1)

With every base wire kept, the router still takes up the whole block in
its first pass, and the markers it leaves are far more than 120 changed
nets would explain. Where they lie was not read before the run stopped.
A route of the changed nets alone (the other nets made special, as the
closing notes of the sign-off guide describe) is the next attempt.

Not run: routing to the end, antenna, DRC, LVS, timing on extracted
parasitics, power, drop, gate-level simulation and the record. The slot
decision slack of the ECO revision is known only as the placement
estimate (+25.1 ps over the whole block after repair).
