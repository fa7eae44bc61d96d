S1 and S2: the base with spare-cell islands, and the first metal-only and hysteresis ECOs on it
===============================================================================================

Release 1.2 puts spare-cell islands into the base and builds the
counter-clear revision (``mst_metal``) from them in metal alone. This
record gives the two trial bases with spares, S1 and S2, and the trial
layouts of both revisions on them. None of them is a release run: each
ran from a working tree on this machine, with the flow at 8 threads
beside other runs, and no run recorded into ``runs/signoff.csv``.

Bases
-----

S1 ran the spare stage of ``bb633c0``: ties and spare flops after
placement without the pins, gates after global placement, 66 islands, 20
spare flops. Its sign-off failed ``grid`` and ``ir``: 1,784 supply pins of
spare gates and ties were on no net, because ``global_connect`` passes
over ``dont_touch`` cells and the gates were held before the hook's
supply connection ran. ``make spare-check`` passed, but its largest
register-to-island distance was 14.57 um, from
``u_ingress.malformed_count[5]``: the dense islands meant for the ingress
counters had come from the placement without the pins, and the counters
ended elsewhere.

S2 (flow of ``64a4f15``) connects the supplies before the spares are
held, keeps the spare flops in six dense islands over the slot allocator
and its counters (three each), and adds five dense islands without flops
over the ingress counters and the ring node after global placement with
the pins. The flow took 75 min 22 s from synthesis to GDS beside the
other runs (S1 alone: 65 min 43 s).

``signoff run signoff/mst.toml`` on S2::

    SIGNOFF PASS mst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ===========  ===========  ======================
Figure                         S1           S2           Release 1.2 target
=============================  ===========  ===========  ======================
placed cells                   50,750       50,534       --
spare cells                    912          944          at most 1,000
placed cells without spares    49,838       49,590       at most 51,000
spare area, um2                83.92        86.09        75 to 100
spare flops                    20           18           a few dozen
islands                        66           68           --
largest register to island     14.57 um     13.85 um     at most 15 um
cell area, um2                 8,065.3      8,052.8      at most 8,100
power, mW                      43.293       43.339       at most 43.4
setup at SS, ps                +36.7        +52.3        at least +30
hold at FF, ps                 +3.7         +3.7         not negative
hold at SS, ps                 +18.2        +4.6         not negative
hold at TT, ps                 +11.1        +6.6         not negative
slot loop (make slot-margin)   --           +132.4       at least +106.0
clock slew, ps                 42.4         46.8         --
wire length, um                379,736      379,916      --
sign-off verdict               FAIL (grid,  PASS         PASS
                               ir)
=============================  ===========  ===========  ======================

S2's worst hold path at FF starts at ``scan_in[5]`` and ends on
``gen_stream[1].u_stream.refill_data[62]`` (+3.7 ps); the next ones are
scan inputs to prefetch entries (+5.1 ps). S1's was ``ingress_data[115]``
to ``u_ingress.fifo_tail[115]`` (+3.7 ps). Release 1.1's base had +5.7 ps
on the stream contexts' gated video write leaves (record R14). The spares
did not add a path, so the drop from +5.7 ps is the different placement
that the spare islands and the added flops give; its cause was not traced
further in this session.

S2's own checks (``make -k own-checks
SLOT_SPEF_DIR=build/signoff/s2_base/parasitics``): the four-state check,
scan shift (16 chains, 5,419 bits, and its self-test), the floorplan, Vt
and M7 check, both lane traces, the depth trace, ``eco-room``,
``spare-check`` and its self-test and ``slot-margin`` passed. The
floorplan check's self-test stopped OpenROAD (ODB-0368): it swaps half the
cells to SLVT, and the spares are ``dont_touch``. ``5d118fb`` makes it
leave ``dont_touch`` cells alone; run again on S2 it found its 6 faults.

``make eco-room`` on S2 (review finding R5-3): the box of the slot state
grown by 5 um holds 3,682.08 um2 of fill, room for 4,438 cells of 25
sites, and 491 spare cells (47.08 um2 on 3,229 sites) beside it. Release
1.1's base was not measured this way, since its databases are gone; R8's
base had 3,700 cells of room.

Counter-clear revision on S1 (trial)
------------------------------------

``make metal-layout`` on S1 mapped the patch onto 60 spare gates (17
inverters, 11 NAND2, 13 NOR2, 8 AOI21, 9 OAI21, 1 AOI22, 1 XOR2) and
rewired 11 base pins. The patch was proved equal to the patched RTL's
netlist in round 12 of 12, since each counterexample showed one counter.
``signoff run signoff/mst_metal.toml --only frozen,equiv,routing,goals``
on it:

- ``equiv`` passed: the spare-built netlist equals the patched RTL's.
- ``frozen`` failed on ``layer/V5`` and ``layer/M6``: three nets that the
  patch taps (``_18037_``, ``net5904``, ``net5905``) had wires on M6 in
  the base, and routing them again on M2 to M5 took those away.
- ``routing`` failed on 38 corner spacing and end-of-line markers, each
  between a new wire and a held one. The ECO check had found the same 42
  pairs after routing, since the router checks its wires against the held
  special wires less fully than against other nets.

The fixes: ``flow/eco/high_nets.py`` lists the base nets whose wires
reach above M5, and the patch taps a net of the same function, or the
inverse through a spare inverter, instead of one of those. Rounds of
routing now block each paired marker's spot and route the ECO's own nets
in it again (``flow/eco/metal_reroute.tcl``). On S1 (run S1b) the pairs
fell 40, 19, 8 over three rounds, which is why the rounds went from 4 to 8.
``_18037_`` had no net of the same function below M5 on S1, which the
inverse tap now covers.

Underflow-hysteresis revision on S2 (trial)
-------------------------------------------

``make eco-layout`` on S2 ran the committed ECO scripts with no hand
edit (review finding R5-1), after two fixes that the spares made
necessary in ``flow/eco/eco_patch.py``: spare flops are left out of the
comparison, since they feed only the chains, and register names with a
suffix of several parts (``$_SDFFE_PP0P_``) are matched. A third fix
drops the rewiring of a gate that the sweep removes, which S1's ECO met.
The layout added 70 cells, removed 28 and moved or resized none, and its
hold and slew repairs worked on 222 and 223 of the ECO's nets with
48,344 base nets held. ``make eco-frozen`` then wrote the frozen list of
S2 (review finding R5-10), committed in ``e44f7fb``.

``make eco-signoff-run`` on it::

    SIGNOFF PASS mst_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================  ===========  ======================
Figure                         ECO on S2    Target
=============================  ===========  ======================
cells added / removed          70 / 28      at most 150 added
cells moved / resized          0 / 0        at most 400 together
cell area, um2                 8,057.4      at most 8,100
power, mW                      43.349       at most 43.4
setup at SS, ps                +49.4        at least +30
slot loop (eco-slot-margin)    +52.7        at least +30
hold at FF, ps                 +4.4         not negative
hold at SS, ps                 +4.7         not negative
hold at TT, ps                 +6.1         not negative
nets rerouted                  250          --
=============================  ===========  ======================

Its own checks beside sign-off passed: the four-state check, scan shift
through the ECO's chains (5,431 bits) and its self-test, the floorplan,
Vt and M7 check and its self-test, and the lane trace of the final
netlist against the patched RTL. The slot loop's worst path is now
``acc[54]`` to ``avail[21]`` at +52.7 ps, against +37.9 ps in release
1.1 (review finding R5-2). The placement of the patch's gates relative
to their drivers, which record E4 named as the cause of release 1.1's
drop, was not traced on S2 in this session.

Picture
-------

``runs/s2_spare_islands.png`` is ``make unit-map UNIT_MAP_OPTIONS=--spares``
on S2's final database: units in their colours, the 68 spare islands
framed in white, the 18 spare flops in magenta. The plain islands stand
on the 10 by 6 grid, those over macros moved into the channels; the dense
ones sit over the slot allocator (red) and its counters, the ring node
(cyan) and the ingress counters near the north edge.

Counter-clear revision on S2 (trial S2m)
----------------------------------------

``make metal-layout`` on S2 (flow of ``64a4f15``, with 4 routing rounds,
since the make had started before the rounds went to 8) mapped the patch
onto 59 spare gates: 16 inverters, 11 NAND2, 13 NOR2, 8 AOI21, 9 OAI21,
1 AOI22 and 1 XOR2, from islands i01 to i03 (allocator counters), i42,
i43, i52, i53, i61 (plain grid) and i63 to i66 (ingress counters). No
buffer, delay cell or flop was used, and 885 spares are left. It rewired
11 base pins, tapped two nets of the same function in place of two whose
wires reach M6 (``net5894``, ``net6849``), and routed 128 nets. The
patch was proved equal to the patched RTL's netlist in round 11.
``make metal-spare-check`` passed (59 used, the distance unchanged at
13.85 um). ``runs/s2_metal_unit_map.png`` is ``make metal-unit-map``:
the used spares in yellow, the 128 rerouted nets in green.

The routing rounds left the ECO check's pairs of a new wire and a held
wire at 56, 28, 24 and 20: each blocked spot moves the problem, and the
router ends rounds 2 to 4 with 19 to 33 of its own markers against the
blockages, so the rounds converge too slowly to close. Each round took 10
to 25 minutes, most of it in the router's 16 passes against markers that
it can't clear.

``signoff run signoff/mst_metal.toml`` on it (SIGNOFF FAIL):

- passed: placement, grid, structure, bench, design, crossings, macros,
  parasitics, electrical, slack (36 of 36), corners, coverage, clocks and
  the SDC checks;
- ``frozen`` failed on ``layer/V5`` and ``layer/M6``: ``net6278`` lost a
  VIA56. It is one of the nets whose pins changed, and its base wire used
  M6, which the tap check (``flow/eco/high_nets.py``) does not cover: it
  only replaces nets that the patch reads, not a net that loses a pin;
- ``lvs`` failed on two shorts, ``VSS`` to ``net6278`` and ``_17516_`` to
  ``_17687_``. Their cause was not traced in this session.
- ``routing`` failed on 22 markers (10 corner spacing on M2 and M3,
  seven end-of-line on M2, and others), each between a new wire and a held
  one, as the ECO check had found; ``drc`` failed on two M3 corner
  spacings (M3.S.6) at the same spots;
- ``record`` failed, as on every run without ``--record``.

Its figures: 0 cells added, removed, moved or resized, 137 nets rerouted,
8,052.8 um2 (the base's), 43.341 mW, setup +30.2 ps at SS, hold +3.6 /
+4.5 / +6.5 ps at FF / SS / TT, equivalence with the patched RTL's
netlist, gate simulation 24 of 24, mutants and coverage passed, and the
goals (9 of 9). The setup at SS fell from the base's +52.3 ps to +30.2
ps; which path, and whether a longer tap wire is its cause, was not read
in this session. The revision's own checks (``make metal-own-checks``)
were not run on S2m.

What stays open for the revision: a wire on a held net's path must not
break its spacing (a spacing rule of twice the pitch on the ECO's nets
may keep them apart), a net that loses a pin and has a wire above M5
must keep that wire, and the two LVS shorts need a cause.
