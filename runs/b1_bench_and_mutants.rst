B1: first bench pass and the mutant harness failure
===================================================

Bench
-----

``signoff run signoff/mst.toml --only lock,design,bench`` on commit
``e303c6c`` passed all twelve runs (16 of 16 items) and gave
``bench_lane_slots_per_ready_kcycle=1000``. The lane trace of the workload
run from that RTL is recorded in ``tests/cases/workload_trace.txt``.

Before that pass, the model and the RTL disagreed in three places, each
settled in the specification and then in the code:

- ``lane_valid`` stayed high in the first cycle of a core reset. The
  registers behind ``ingress_ready``, ``lane_valid`` and ``ring_out_valid``
  now take their reset from the synchronizer's output, one edge early.
- A read of ``XY_FRAC`` returned the value for the next MTP in the RTL and
  the value in use in the model. The registers now show clock recovery's
  value for the next MTP, which lands three edges after the MTP's first
  cycle.
- The model cleared the ring node's result register at a core reset while
  the ring side could still sample it on a stale acknowledge. The result is
  now cleared only once the synchronized request is low.

The model run also found a double access: a core reset shorter than a ring
period let the ring side take a request on a stale core-up sample, while
the core came up and did the access before the ring side saw core-up low
and withdrew it with ``retry``. Core-up now waits for 40 cycles of request
low, and the ``core_reset`` run covers ten resets at different phases.

Mutants
-------

The first ``--only ...,mutants`` run stopped before drawing a mutant::

    error run: with no mutant on, run case=workload of mst_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL cycle 2796: lane transfer 2244
    got be5f2f97c, expected 551c42e60

Every run failed within the first 3,000 cycles with stuffing in place of
video. Probing the SRAM models showed each stream issuing its first eight
refill reads and no more, so no entry ever came back. Reading the RTL with
the harness's own slang options, one at a time, showed that the failure
needed ``--compat vcs``. ``mst_top`` had never connected the framer's
``decision_epoch`` and ``stream_epoch`` inputs, which were added late for
the flush. Verilator drove the open inputs with 0, so the epochs matched
and the bench passed, while the harness left them undefined and every
return was suppressed. ``verilator --lint-only -Wall`` reported the two
missing pins.

Fix: the epochs are connected in ``mst_top``, and ``make lint`` (every
warning fatal) runs in CI.

B2: better tests for the survivors
----------------------------------

The first complete mutant run caught 27 of 30 drawn mutants and 18 of 20
control mutants, with five survivors. The generator now puts filler in the
unused bytes of every last beat, walks every residual count, opens a
secondary-data packet across the flush and the core resets, and sweeps
allocations of 1 to 63 slots with X.Y just under and over them. On commit
``bafd13c`` the run catches 29 of 30 and 18 of 20, with 99.8% of lines and
99.5% of branches covered.

Three survivors remain, each listed in the README: the saturation of a
16-bit drop counter, which needs 65,536 drops; the reset value of the
secondary byte count, which the SS slot reloads before any use; and the
borrow bit of the slot loop's split compare, which is used only with a
fraction carry, and that can't occur once X.Y is held at the allocation.
No proof was run for the last two.
