# Underflow-hysteresis ECO on the routed base database
#
# Run from the repository root after the base flow: make eco-signoff

ECO_DIR ?= build/eco
ECO_WORK ?= $(ECO_DIR)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/mst/eco
ECO_REPORTS = $(ECO_WORK)/reports/asap7/mst/eco
ECO_LOGS = $(ECO_WORK)/logs/asap7/mst/eco

# The base revision's routed block
ECO_BASE_ODB ?= $(ORFS_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(ORFS_RESULTS)/6_final.sdc
ECO_BASE_CHAINS ?= $(ORFS_REPORTS)/scan_chains.txt

# Thread count of every OpenROAD step, pinned so that the ECO repeats exactly
ECO_THREADS ?= 8

# Routing rounds. Each round routes the nets without a wire for at most
# ECO_ROUTE_END_ITER passes, gives the held nets their wires back, and runs
# the router's rule checker in boxes of ECO_CHECK_TILE database units
# around the routed nets. Held nets that a router's marker names, or that a
# checker's marker pairs with a routed net or a cell, are released: they get
# their own wires back as routed nets, which the next round checks in full
# and mends where needed. The last round only reports.
ECO_ROUTE_ROUNDS ?= 6
ECO_ROUTE_END_ITER ?= 8
ECO_CHECK_TILE ?= 10000

# With zero or more, routed nets within this many database units of a
# guide of a net to be routed stay routed nets and only the rest are held
# (run E3b used 1140, two global routing cells). Negative holds every
# routed net, the default (run E3a).
ECO_HOLD_HALO ?= -1

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(MST_ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(ECO_WORK)) \
	MST_BUILD=$(abspath $(ORFS_WORK)) \
	MST_RTL_DIR=$(abspath $(ECO_DIR))/rtl \
	FLOW_VARIANT=eco \
	NUM_CORES=$(ECO_THREADS) \
	PREFETCH_DEPTH=$(PREFETCH_DEPTH) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco-synth eco-netlist eco-layout eco-scan eco-scan-selftest eco-check-final eco-check-final-selftest \
	eco-slot-margin eco-own-checks eco-frozen eco-unit-map eco-signoff eco-signoff-run eco-clean

# Synthesize the patched RTL with the base flow's script and settings
# Synthesis runs inside ECO_DIR because the slang frontend writes each src
# attribute as the source's resolved path relative to the working folder.
# From the repository root, a build folder that is a link would put its
# target's name into the netlist.
eco-synth: eco-rtl $(MACRO_LIBS)
	rm -f $(ECO_RESULTS)/1_*
	cd $(ECO_DIR) && $(ECO_ORFS) $(abspath $(ECO_RESULTS))/1_2_yosys.v

# Patch the base netlist to the patched one, with the budget of added
# cells from the ECO's sign-off goals
ECO_CONFIG ?= signoff/mst_eco.toml
ECO_PATCH_DIR = $(ECO_WORK)/patch

eco-netlist: eco-synth
	mkdir -p $(ECO_PATCH_DIR)
	ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_DUMP=$(abspath $(ECO_PATCH_DIR))/base.txt \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit $(MST_ROOT)/flow/eco/dump_base.tcl > $(ECO_PATCH_DIR)/dump.log 2>&1
	$(PYTHON) $(MST_ROOT)/flow/eco/eco_patch.py --base $(ECO_PATCH_DIR)/base.txt \
	  --patched $(ECO_RESULTS)/1_2_yosys.v --chains $(ECO_BASE_CHAINS) \
	  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --ignore-port 'scan_out*' \
	  --budget $(ECO_CONFIG) --out $(ECO_PATCH_DIR)

# Place and route the patch on the base database, then write the final
# views as the base flow does. The placement session (eco_layout.tcl)
# writes the globally routed database; hold_wires.py makes every kept wire
# a fixed special wire, eco_route.tcl routes the rest, hold_wires.py gives
# the kept nets their wires back, eco_check.tcl checks the routed nets'
# surroundings and names held nets to route again, and eco_finish.tcl fills.
ECO_RELEASE = $(ECO_RESULTS)/eco_route_release.txt
ECO_HOLD = openroad -python -no_init -no_splash -exit $(MST_ROOT)/flow/eco/hold_wires.py
ECO_HELD = $(abspath $(ECO_RESULTS))/5_eco_held

eco-layout: eco-netlist
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/5_eco_* $(ECO_RESULTS)/6_*
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_PATCH_DIR)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	MST_ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) MST_ECO_BASE_SDC=$(abspath $(ECO_BASE_SDC)) \
	  MST_ECO_EDITS=$(abspath $(ECO_PATCH_DIR))/edits.tcl \
	  $(ECO_ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/eco/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout
	$(ECO_HOLD) hold $(ECO_RESULTS)/5_eco_grt.odb $(ECO_HELD).odb $(ECO_HELD).txt $(ECO_HOLD_HALO) > $(ECO_LOGS)/eco_hold.log 2>&1 \
	  || { cat $(ECO_LOGS)/eco_hold.log; exit 1; }
	cat $(ECO_LOGS)/eco_hold.log
	for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	  echo "eco-layout: routing round $$round"; \
	  last=$$(test $$round = $(ECO_ROUTE_ROUNDS) && echo 1 || echo 0); \
	  rm -f $(ECO_RELEASE) $(ECO_RESULTS)/5_eco_route.odb; \
	  MST_ECO_HELD_ODB=$(ECO_HELD).odb MST_ECO_ROUTED_ODB=$(ECO_HELD)_routed.odb MST_ECO_RELEASE=$(abspath $(ECO_RELEASE)) \
	  MST_ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) MST_ECO_LAST_ROUND=$$last \
	  $(ECO_ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$$round || exit 1; \
	  $(ECO_HOLD) restore $(ECO_HELD)_routed.odb $(ECO_RESULTS)/5_eco_route.odb $(ECO_HELD).txt > $(ECO_LOGS)/eco_restore_$$round.log 2>&1 \
	    || { cat $(ECO_LOGS)/eco_restore_$$round.log; exit 1; }; \
	  cat $(ECO_LOGS)/eco_restore_$$round.log; \
	  MST_ECO_CHECK_ODB=$(abspath $(ECO_RESULTS))/5_eco_route.odb MST_ECO_HELD_LIST=$(ECO_HELD).txt \
	  MST_ECO_RELEASE=$(abspath $(ECO_RELEASE)) MST_ECO_CHECK_TILE=$(ECO_CHECK_TILE) MST_ECO_LAST_ROUND=$$last \
	  $(ECO_ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/eco/eco_check.tcl RUN_LOG_NAME_STEM=eco_check_$$round || exit 1; \
	  test -s $(ECO_RELEASE) || break; \
	  $(ECO_HOLD) release $(ECO_HELD)_routed.odb $(ECO_HELD).odb $(ECO_HELD).txt $(ECO_RELEASE) \
	    > $(ECO_LOGS)/eco_release_$$round.log 2>&1 || { cat $(ECO_LOGS)/eco_release_$$round.log; exit 1; }; \
	  cat $(ECO_LOGS)/eco_release_$$round.log; \
	done
	MST_ECO_ROUTE_ODB=$(abspath $(ECO_RESULTS))/5_eco_route.odb \
	  $(ECO_ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/eco/eco_finish.tcl RUN_LOG_NAME_STEM=eco_finish
	$(ECO_ORFS) do-6_report do-gds

# Placement map by unit of the ECO's database, with the patch's and the
# repair's added and resized cells and the slot loop's registers marked
ECO_UNIT_MAP ?= build/picture/eco_unit_map.png

eco-unit-map:
	mkdir -p $(dir $(ECO_UNIT_MAP))
	openroad -python -no_splash -exit scripts/unit_map.py $(ECO_RESULTS)/6_final.odb $(ECO_UNIT_MAP) \
	  --patch $(ECO_PATCH_DIR) --frozen $(ECO_RESULTS)/frozen.toml --loop-extra underflow_hold

# Scan shift through the ECO's chains, and its check on a copy whose first
# new flop is cut off from its chain
ECO_SCAN = $(ECO_WORK)/scan

eco-scan:
	$(PYTHON) scripts/scan_shift.py $(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/scan_chains.txt --build $(ECO_SCAN)

eco-scan-selftest:
	mkdir -p $(ECO_SCAN)_bad
	cp $(ECO_SCAN)/netlist.v $(ECO_SCAN)_bad/netlist.v
	$(PYTHON) $(MST_ROOT)/flow/eco/break_chain.py $(ECO_SCAN)_bad/netlist.v $(ECO_PATCH_DIR)/summary.txt
	! $(PYTHON) scripts/scan_shift.py $(ECO_SCAN)_bad/netlist.v $(ECO_REPORTS)/scan_chains.txt --build $(ECO_SCAN)_bad

# Floorplan, Vt mix and reserved M7 tracks of the ECO's database, and the
# same check on a copy with half the cells in SLVT and a wire on a reserved
# track. The floorplan's utilization is the base synthesis's, whose netlist
# is linked beside the database.
ECO_CHECK = $(ECO_WORK)/check_final

define link-eco-check
	mkdir -p $(ECO_CHECK)
	ln -sf $(abspath $(ECO_RESULTS))/6_final.odb $(ECO_CHECK)/6_final.odb
	ln -sf $(abspath $(ORFS_RESULTS))/1_synth.odb $(ECO_CHECK)/1_synth.odb
endef

eco-check-final:
	$(link-eco-check)
	$(ECO_ORFS) run RUN_SCRIPT=$(MST_ROOT)/scripts/check_floorplan.py MST_CHECK_ODB=$(abspath $(ECO_CHECK))/6_final.odb \
	  MST_ROUTED=1 RUN_LOG_NAME_STEM=mst_check_final

eco-check-final-selftest:
	$(link-eco-check)
	mkdir -p $(abspath $(ECO_WORK))/flowtest
	$(ECO_ORFS) run RUN_SCRIPT=$(MST_ROOT)/scripts/check_floorplan.py MST_CHECK_ODB=$(abspath $(ECO_CHECK))/6_final.odb \
	  MST_ROUTED=1 MST_SELFTEST=1 MST_SELFTEST_DIR=$(abspath $(ECO_WORK))/flowtest RUN_LOG_NAME_STEM=mst_check_final_selftest

# Slot-loop setup margin of the ECO's database on its sign-off parasitics
# The base keeps 40 ps in the slot loop as room for this ECO, and the ECO
# revision may use it up, so its limit is the sign-off's own.
ECO_SIGNOFF_OUT ?= build/signoff/mst_eco
ECO_SLOT_LIMIT_PS ?= 0

eco-slot-margin:
	$(MAKE) --no-print-directory slot-margin SLOT_ODB=$(ECO_RESULTS)/6_final.odb SLOT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	  SLOT_OUT=$(ECO_WORK)/slot_margin SLOT_LIMIT_PS=$(ECO_SLOT_LIMIT_PS) SLOT_EXTRA=underflow_hold

# The project's own checks on the ECO's database and netlist; the lane trace
# compares the final netlist with the patched RTL. All but the slot margin
# need nothing from sign-off, and run beside it in eco-signoff-run.
ECO_LAYOUT_CHECKS = eco-xcheck eco-scan eco-scan-selftest eco-check-final eco-check-final-selftest eco-trace-netlist
eco-own-checks: $(ECO_LAYOUT_CHECKS) eco-slot-margin

# Sign-off of the ECO revision and its own checks; either failure fails
# the target. The build folders go to the configuration as its variables.
ECO_SIGNOFF_VARS = -D eco_dir=$(ECO_DIR) -D orfs=$(patsubst $(CURDIR)/%,%,$(ORFS_WORK))

eco-signoff: eco-layout eco-bench
	$(MAKE) -k eco-signoff-run

# The own checks that need no sign-off output run beside sign-off, their
# output in ECO_CHECKS_LOG, shown when sign-off ends; then the slot margin.
ECO_CHECKS_LOG ?= $(ECO_DIR)/own_checks.log

eco-signoff-run:
	status=0; \
	$(MAKE) -k $(ECO_LAYOUT_CHECKS) > $(ECO_CHECKS_LOG) 2>&1 & checks=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) -j $(JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	checks_status=0; wait $$checks || checks_status=1; \
	echo "eco-signoff-run: own checks beside sign-off (from $(ECO_CHECKS_LOG))"; cat $(ECO_CHECKS_LOG); \
	test $$checks_status = 0 || { echo "eco-signoff-run: an own check failed, see $(ECO_CHECKS_LOG)"; status=1; }; \
	$(MAKE) eco-slot-margin || status=1; \
	exit $$status

eco-clean:
	rm -rf $(ECO_WORK)

# Record the changes of the patch and of its timing repair as exceptions of
# the ECO's sign-off configuration, after a new base database
eco-frozen:
	cp $(ECO_RESULTS)/frozen.toml signoff/mst_eco.frozen.toml
