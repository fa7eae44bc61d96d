# Function checks of the counter-clear revision

METAL_DIR ?= build/metal
METAL_PATCH = eco/counter_clear.patch
METAL_CONFIG ?= signoff/mst_metal.toml

.PHONY: metal-rtl metal-design metal-bench metal-function metal-bench-selftest metal-xcheck metal-xcheck-selftest \
  metal-proof metal-proof-selftest metal-trace metal-trace-netlist

# Patch a copy of the frozen RTL, with no fuzz, as for the ECO
metal-rtl:
	rm -rf $(METAL_DIR)/rtl
	mkdir -p $(METAL_DIR)
	cp -r rtl $(METAL_DIR)/rtl
	patch -p1 -d $(METAL_DIR) --batch --fuzz=0 --no-backup-if-mismatch < $(METAL_PATCH)

# The revision's twelve runs. metal_underflow repeats underflow, one of whose
# clears meets an underflow, with the model's clear rule. No other base run
# clears a counter at the edge of its event, so they serve as they are.
# ring_b, ring_a at another ring_clk phase, stays out of the twelve.
METAL_CASES ?= metal_counter_clear metal_underflow workload stalls secondary ring_a core_reset ring_reset act noslot flush \
  clock_recovery
METAL_NEW_CASES = metal_counter_clear metal_underflow

# Describe the patched copy with the revision's runs
metal-design: metal-rtl
	$(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [name.replace('rtl/', '$(METAL_DIR)/rtl/', 1) for name in design['files']]; \
	  design['bench']['plusargs'] = ['+case=' + name for name in sys.argv[1:]]; \
	  json.dump(design, open('$(METAL_DIR)/design.json', 'w'), indent=2)" $(METAL_CASES)

# Run the bench, coverage and mutants with the revision's own configuration
METAL_SIGNOFF_VARS = -D metal_dir=$(METAL_DIR)

metal-bench: metal-design
	$(SIGNOFF) run $(METAL_CONFIG) $(METAL_SIGNOFF_VARS) --only design,bench -j $(JOBS) --out $(METAL_DIR)/signoff/bench

metal-function: metal-design
	$(SIGNOFF) run $(METAL_CONFIG) $(METAL_SIGNOFF_VARS) --only design,bench,coverage,mutants -j $(JOBS) \
	  --out $(METAL_DIR)/signoff/function

# Run the revision's new runs on the base RTL, where each must fail at the
# first ring response that the base revision gives otherwise. The same
# stimulus with the base model's words must pass there, and every differing
# response is listed.
metal-bench-selftest:
	mkdir -p $(METAL_DIR)
	$(PYTHON) scripts/compare_ring.py $(METAL_NEW_CASES) --build-dir $(METAL_DIR)/base_rtl \
	  --listing $(METAL_DIR)/ring_differences.txt

# Four-state reset check on the patched copy, with the nine counters
# checked beside the outputs
METAL_XCHECK_BENCH = tests/xcheck/mst_metal_xcheck_tb.v

metal-xcheck: metal-rtl
	XCHECK_BUILD=$(METAL_DIR)/xcheck scripts/xcheck.sh $(METAL_DIR)/rtl $(METAL_XCHECK_BENCH)

# The same check on a variant of the patch whose underflow counters lose
# the reset that the patch moves to its own branch
METAL_XCHECK_BAD = $(METAL_DIR)/xcheck_bad

metal-xcheck-selftest:
	rm -rf $(METAL_XCHECK_BAD)
	mkdir -p $(METAL_XCHECK_BAD)
	sed "s/^+      if (!reset_n_q) begin$$/+      if (1'b0) begin/" $(METAL_PATCH) > $(METAL_XCHECK_BAD)/no_counter_reset.patch
	test "$$(diff $(METAL_PATCH) $(METAL_XCHECK_BAD)/no_counter_reset.patch | grep -c '^>')" = 1
	cp -r rtl $(METAL_XCHECK_BAD)/rtl
	patch -p1 -d $(METAL_XCHECK_BAD) --batch --fuzz=0 --no-backup-if-mismatch < $(METAL_XCHECK_BAD)/no_counter_reset.patch
	! XCHECK_BUILD=$(METAL_XCHECK_BAD)/xcheck scripts/xcheck.sh $(METAL_XCHECK_BAD)/rtl $(METAL_XCHECK_BENCH)
	grep -q "XCHECK FAIL cycle [0-9]*: underflow_count=" $(METAL_XCHECK_BAD)/xcheck/xcheck.log

# Prove the nine counters' clear rule on the patched ingress and slot
# allocator, and cover a clear with the event from 0xFFFF. An undecided
# proof fails the target as a failed one does.
METAL_PROOF_DIR ?= $(METAL_DIR)/proof

# $(call metal-proof-run,RTL folder,task,work folder)
define metal-proof-run
	MST_COUNTER_RTL=$(abspath $(1)) sby -f -d $(METAL_PROOF_DIR)/$(3) formal/counter_clear.sby $(2) || true
	test -f $(METAL_PROOF_DIR)/$(3)/status
	echo "metal-proof: $(3): $$(cat $(METAL_PROOF_DIR)/$(3)/status)"
endef

metal-proof: metal-rtl
	mkdir -p $(METAL_PROOF_DIR)
	$(call metal-proof-run,$(METAL_DIR)/rtl,prove,prove)
	grep -q '^PASS' $(METAL_PROOF_DIR)/prove/status
	$(call metal-proof-run,$(METAL_DIR)/rtl,cover,cover)
	grep -q '^PASS' $(METAL_PROOF_DIR)/cover/status

# The same proof on the base's units must end with a counterexample to the
# clear with the event
METAL_PROOF_LINE = grep -n "assert (count\[i\] == 16'd1);" formal/counter_clear_check.sv | cut -d: -f1

metal-proof-selftest:
	mkdir -p $(METAL_PROOF_DIR)
	$(call metal-proof-run,rtl,prove,base)
	grep -q '^FAIL' $(METAL_PROOF_DIR)/base/status
	grep -q "failed assertion .* at counter_clear_check.sv:$$($(METAL_PROOF_LINE))\." $(METAL_PROOF_DIR)/base/logfile.txt

# Compare the lane trace of the patched RTL, or of a netlist of the
# revision, on the sustained workload with the base's recorded trace. Only
# ring responses change, so both must equal it.
METAL_TRACE_NETLIST ?= $(METAL_DIR)/orfs/results/asap7/mst/metal/6_final.v

metal-trace: metal-rtl
	$(PYTHON) scripts/compare_trace.py --rtl-dir $(METAL_DIR)/rtl --build-dir $(METAL_DIR)/trace/rtl

metal-trace-netlist:
	test -f $(METAL_TRACE_NETLIST) || { echo "metal-trace-netlist: no netlist $(METAL_TRACE_NETLIST)" >&2; exit 1; }
	$(PYTHON) scripts/compare_trace.py --netlist $(METAL_TRACE_NETLIST) --build-dir $(METAL_DIR)/trace/netlist
