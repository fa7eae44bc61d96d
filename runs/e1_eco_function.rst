E1: function checks of the underflow-hysteresis revision
========================================================

Run: the ECO revision's function targets on the uncommitted working tree
of ``906d0e2`` with the new ECO targets, each with
``ECO_DIR=build/eco_function/eco`` (``build/eco_function/final`` for the
repeat of the new targets) and at most 4 threads. No layout was involved,
so every figure here is from RTL simulation or from proofs on the RTL.

Results
-------

================================  ===================================================  ======
Target                            Figures                                              Result
================================  ===================================================  ======
``eco-bench``                     design 14 of 14, bench 16 of 16 (12 runs)            PASS
``eco-function`` (new)            lines 99.77%, branches 99.48%, mutants 29 of 30      PASS
                                  and 19 of 20, two survivors
``eco-bench-selftest``            11 of 11 ECO runs fail on the base RTL               PASS
``eco-depth``                     13 of 13 runs pass at PREFETCH_DEPTH 4, 8 and 12     PASS
``eco-trace``                     5,490 of 25,984 cycles differ, all on stream 1,      PASS
                                  first at cycle 2654
``eco-xcheck``                    no unknown output or hold flag in 1,100 cycles       PASS
``eco-xcheck-selftest`` (new)     1,089 unknown samples on the variant                 PASS
``eco-mutant-proofs`` (new)       both survivors proved, 24 s and 42 s                 PASS
``eco-mutant-proofs-selftest``    4 of 4 observable mutants give a counterexample      PASS
``eco-trace-netlist``             not run, there is no ECO netlist yet                 --
================================  ===================================================  ======

The sign-off command printed for the mutants::

    PASS  mutants      2 of 2 items passed, 262 s
      note: survivor 21 (all): .../eco/rtl/mst_slot_allocator.sv:192: u_slot_allocator.rest_less[13]
        stuck at 0 (Yosys's $sub, pin Y, bit 6 of 7)
      note: survivor 108 (control): .../eco/rtl/mst_slot_allocator.sv:294: bit 2 of a constant inverted
        in 'if (!reset_n_q || flush[k]) begin', in the logic of u_slot_allocator.bytes_left
        (Yosys's $mux, pin B, bit 2 of 8)

Surviving mutants
-----------------

The two survivors are the base revision's two, on the patched allocator:
the borrow bit of stream 1's split compare stuck at 0, and the byte count
of stream 3 reset and flushed to 4. Line 294 is the secondary-data block's
reset, and the mutated netlist selects the mux with ``flush[3]``. No drawn
mutant lies in the hysteresis logic.

The base miters, read with the patched allocator, ended undecided: the
induction step started from unequal hold flags, after which the fill
counts, read positions, slot kinds and ``video_slot_sent`` differed. ``formal/eco_allocator_borrow_miter.sv`` and
``formal/eco_secondary_bytes_miter.sv`` wrap the base miters and assert
that both copies hold the same flags. The mutants are made by the same
edits as in ``make mutant-proofs``.

================================  ====================  ====================
Proof on the patched allocator    Base miter            Miter with the flags
================================  ====================  ====================
borrow bit, stream 1              UNKNOWN               PASS (k-induction)
byte count, stream 3              UNKNOWN               PASS (k-induction)
================================  ====================  ====================

The self-test repeats the base revision's two observable mutants
(``decision_valid`` and ``secondary_head_word`` reset to 1) and adds one
for each miter in which stream 1 or stream 3 leaves reset with its hold
flag set. The flag mutants fail at the new assertion::

    engine_0.basecase: Assert failed in eco_allocator_borrow_miter: eco_allocator_borrow_miter.sv:24.7-24.75

A first choice of flag mutant, which held a stream whenever fewer than
four entries wait, gave no counterexample within the proof depth of 4
steps and ended UNKNOWN. The self-test failed on it, as it must, and the
reset value was used instead.

Reset of the hold flags
-----------------------

``eco-xcheck`` passed on a patch variant without the flag's reset, because
no stream owns a slot in the four-state run and a flag reaches no output.
The check now runs ``tests/xcheck/mst_eco_xcheck_tb.v``, which wraps the
base bench and also counts an unknown ``underflow_hold`` from ten cycles
after the reset. ``scripts/xcheck.sh`` takes that bench as a second
argument and a build folder in ``XCHECK_BUILD``. On the variant::

    XCHECK FAIL cycle 1200: underflow_hold=xxxx
    XCHECK FAIL: 1089 unknown samples

======================================  ==========  ==========
Four-state check                        Before      After
======================================  ==========  ==========
patched RTL                             PASS        PASS
variant without the flag's reset        PASS        FAIL
======================================  ==========  ==========

Other draws
-----------

As a probe, the mutants were drawn again with ``--seed 2`` and
``--seed 3`` on the ECO revision, and with ``--seed 2`` on the base
revision. These draws are not the sign-off's.

======================  ==================  ==================  ==================
Draw                    ECO, seed 2         ECO, seed 3         base, seed 2
======================  ==================  ==================  ==================
all mutants caught      25 of 30 (FAIL)     28 of 30            25 of 30 (FAIL)
control mutants caught  18 of 20            18 of 20            18 of 20
======================  ==================  ==================  ==================

Seed 2 misses the 85% bar on both revisions with the same survivors, so
this comes from the bench and not from the ECO. Its survivors include the
secondary SRAM's write enable of stream 2 stuck at 1, the video SRAM's
read enable of stream 1 stuck at 1, an inverted reset in the saturation
logic of stream 0's clock recovery, and the saturation of
``refused_count``. Seed 3 drew one mutant in the hysteresis logic (the
fill compare of ``video_held`` inverted), which ``eco_secondary`` caught.
None of these survivors has a better test or a proof yet.

Not checked
-----------

The ECO netlist does not exist yet, so ``eco-trace-netlist``, gate-level
simulation, equivalence and every layout check of the ECO revision were
not run. Commit ``445d632`` puts the function targets above, except
``eco-trace-netlist``, into ``make ci``. The mutant edits in ``eco-mutant-proofs`` are written by
hand to match the two survivors of the default draw, and a change of the
draw is not detected by the target.
