# Monoceros-MST physical design targets
#
# Run from the repository root: make -f flow/flow.mk place

FLOW_HOME ?= /opt/orfs/flow
MST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PREFETCH_DEPTH ?= 8

# Runs repeat exactly only at a fixed thread count
NUM_CORES = 8

ORFS_WORK ?= $(MST_ROOT)/build/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/mst/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/mst/base
ORFS_LOGS = $(ORFS_WORK)/logs/asap7/mst/base
MACRO_LIB_DIR = $(ORFS_WORK)/macro_lib
FLOORPLAN_DIR = $(ORFS_WORK)/floorplan

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin and must stay out of the netlist.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(MST_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	MST_BUILD=$(ORFS_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	PREFETCH_DEPTH=$(PREFETCH_DEPTH) \
	DONT_USE_CELLS="$(DONT_USE)"

MACRO_LIBS = $(MACRO_LIB_DIR)/fakeregfile_128x64.lib $(MACRO_LIB_DIR)/fakeregfile_64x64.lib
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: macro-libs synth floorplan place cts grt route finish report-cts report-final layout-image ci-place check-floorplan check-floorplan-selftest check-final check-final-selftest flow-clean

# Strip internal power from the SRAM Liberty
macro-libs: $(MACRO_LIBS)

$(MACRO_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(MST_ROOT)/flow/strip_macro_power.py
	python3 $(MST_ROOT)/flow/strip_macro_power.py $< $@

# Synthesize
synth: $(MACRO_LIBS)
	$(ORFS) synth

# Size the die from the synthesized netlist, then build the floorplan
$(FLOORPLAN_DIR)/floorplan.mk: $(ORFS_RESULTS)/1_synth.odb $(MST_ROOT)/flow/floorplan.py
	mkdir -p $(FLOORPLAN_DIR)
	$(OPENROAD) -python $(MST_ROOT)/flow/floorplan.py \
	  --synth $(ORFS_RESULTS)/1_synth.odb --out $(FLOORPLAN_DIR)

# Synthesis runs first, so that the die is sized from the current netlist
floorplan: synth
	$(MAKE) --no-print-directory -f $(MST_ROOT)/flow/flow.mk $(FLOORPLAN_DIR)/floorplan.mk
	$(ORFS) floorplan

# Place and report
place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=mst_place_report

# Clock tree, routing and the final views
cts: floorplan
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route
	$(ORFS) finish

# CI: synthesis through global placement, then the flow's own checks
# Global placement runs without timing and routability passes, and no stage
# writes metrics, which keeps the target near ten minutes on eight threads.
# The checks need only legal macros, supplies and constraints, and the
# placement of the full flow is judged in its own run.
ci-place: export SKIP_REPORT_METRICS = 1
ci-place: floorplan
	$(ORFS) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 $(ORFS_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/ci_check.tcl MST_MODE=func MST_CHECK_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=mst_ci_func
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/ci_check.tcl MST_MODE=shift MST_CHECK_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=mst_ci_shift
	# Fail on any name in the SDC that matches nothing. Only the lines after
	# each log's "Reading" line are searched, because the Liberty warnings
	# before it also say "not found".
	! awk 'FNR == 1 {on = 0} /^Reading .*\.sdc$$/ {on = 1} on' $(ORFS_LOGS)/mst_ci_func.log $(ORFS_LOGS)/mst_ci_shift.log | \
	  grep -E "WARNING STA-[0-9]+\] ((port|pin|net|instance|cell|clock|lib cell) .*not found|no valid objects)"
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/scripts/check_floorplan.py MST_CHECK_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb RUN_LOG_NAME_STEM=mst_ci_floorplan

# Floorplan and scan targets on the placed design
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/scripts/check_floorplan.py MST_CHECK_ODB=$(ORFS_RESULTS)/3_5_place_dp.odb RUN_LOG_NAME_STEM=mst_check_floorplan

# The check must fail on a database with one SRAM turned to face the back of its neighbour
check-floorplan-selftest:
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/scripts/check_floorplan.py MST_CHECK_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb MST_SELFTEST=1 MST_SELFTEST_DIR=$(MST_ROOT)/build/flowtest RUN_LOG_NAME_STEM=mst_check_floorplan_selftest

# The routed block adds the Vt mix and the wires on the reserved M7 tracks
check-final:
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/scripts/check_floorplan.py MST_CHECK_ODB=$(ORFS_RESULTS)/6_final.odb MST_ROUTED=1 RUN_LOG_NAME_STEM=mst_check_final

# It must fail with half the cells in SLVT and a signal wire on a reserved track
check-final-selftest:
	mkdir -p $(MST_ROOT)/build/flowtest
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/scripts/check_floorplan.py MST_CHECK_ODB=$(ORFS_RESULTS)/6_final.odb MST_ROUTED=1 MST_SELFTEST=1 MST_SELFTEST_DIR=$(MST_ROOT)/build/flowtest RUN_LOG_NAME_STEM=mst_check_final_selftest

flow-clean:
	rm -rf $(ORFS_WORK)

# Counts and timing after the clock tree and after routing
report-cts:
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/report_stage.tcl MST_REPORT_ODB=4_1_cts.odb RUN_LOG_NAME_STEM=mst_report_cts

report-final:
	$(ORFS) run RUN_SCRIPT=$(MST_ROOT)/flow/report_stage.tcl MST_REPORT_ODB=6_final.odb RUN_LOG_NAME_STEM=mst_report_final

# Picture of the routed block
layout-image:
	klayout -zz -r $(MST_ROOT)/flow/layout_image.py -rd gds=$(ORFS_RESULTS)/6_final.gds -rd png=$(ORFS_WORK)/layout.png
