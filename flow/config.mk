# Monoceros-MST flow settings

export MST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MST_BUILD ?= $(MST_ROOT)/build/orfs
MST_RTL_DIR ?= $(MST_ROOT)/rtl

export DESIGN_NAME = mst_top
export DESIGN_NICKNAME = mst
export PLATFORM = asap7

# Design sources
export MST_RTL_FILES = $(sort $(wildcard $(MST_RTL_DIR)/*.sv))
export VERILOG_FILES = $(MST_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export PREFETCH_DEPTH ?= 8
export VERILOG_TOP_PARAMS = PREFETCH_DEPTH $(PREFETCH_DEPTH)

# Constraints
# ORFS drops SDC_FILE after the first stages, so the hooks that source the
# constraints again after the clock tree read MST_SDC.
export MST_SDC = $(MST_ROOT)/constraints/mst_func.sdc
export SDC_FILE = $(MST_SDC)
export MST_SCAN_FREE = 1

# SRAM views
# The Liberty copies have no internal power (flow/strip_macro_power.py).
MST_MACROS = fakeregfile_128x64 fakeregfile_64x64
export MST_MACRO_LIBS = $(foreach macro,$(MST_MACROS),$(MST_BUILD)/macro_lib/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MST_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MST_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MST_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MST_MACRO_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) and the area-first ABC pass leave the
# slot loop and the clock-recovery arithmetic too slow for 1 ns at SS.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# flow/floorplan.py sizes the die from 1_synth and writes DIE_AREA and
# CORE_AREA here, with the geometry that the hooks read.
export MST_FLOORPLAN_DIR = $(MST_BUILD)/floorplan
-include $(MST_FLOORPLAN_DIR)/floorplan.mk
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(MST_ROOT)/flow/floorplan_hook.tcl
export MACRO_PLACEMENT_TCL = $(MST_FLOORPLAN_DIR)/macro_placement.tcl
export PDN_TCL = $(MST_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(MST_ROOT)/flow/layer_rc.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MST_ROOT)/flow/global_place_skip_io_hook.tcl
export PRE_IO_PLACEMENT_TCL = $(MST_ROOT)/flow/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MST_ROOT)/flow/global_place_hook.tcl
export POST_RESIZE_TCL = $(MST_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(MST_ROOT)/flow/connect_supplies.tcl
export PRE_RESIZE_TCL = $(MST_ROOT)/flow/max_fanout.tcl
export PLACE_DENSITY = 0.62

# Repair slew and capacitance with 20% in hand, because extracted wires
# put the ingress rotator's select nets 8% over the 320 ps limit in run R1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MST_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(MST_ROOT)/flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Keep leaf clusters small, because leaves 100 um wide gave 83 ps of
# clock-pin slew at TT in run R1 against the limit of 60 ps. At 25 um, with
# leaves of up to 30 sinks, run R4 still had 62.9 ps on one leaf of stream 2's
# video write gate (16 sinks, 55 um of M2 and M3, 12.9 ps at the driver):
# global routing keeps only the tree's inner nets on the clock layers (M4
# and up), so leaves run on M2 and M3 at about twice the resistance of the
# M5 wires that the estimate assumes, and the wire's share of the slew
# falls with the square of the leaf's length.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 20
# Register leaves are driven by a smaller buffer after the tree is built
# (flow/cts_post.tcl): the clock tree was 4.5 of the block's 11.9 mW of
# logic power in run R11c, and the leaves' BUFx12 most of it.
export MST_CLOCK_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
# Hold margins at both corners, by endpoint class (flow/repair_timing.tcl).
# In run R4 one endpoint missed hold at FF by 0.9 ps after a repair with
# 15 ps on estimated wires; its capturing leaf (30 sinks on M2 and M3) had
# 54.5 ps of delay in sign-off's extraction. A scan input launched from its
# own clock leaf has no such error, so it gets the smaller margin.
export HOLD_SLACK_MARGIN = 20
export MST_HOLD_MARGIN_LEAF ?= 5
# Repair setup to 40 ps over the target, because sign-off's setup slack
# came 19 ps below the flow's figure at global route in R1 and 6 ps below
# it in R6, and the block must keep 30 ps at sign-off
export SETUP_SLACK_MARGIN = 40
# Extra setup margin (ps) during repair for the slot loop's registers and
# the registers fed from the ingress inputs (flow/repair_timing.tcl). In
# run R11c sign-off left the slot loop at 87.0 ps against the 106 ps that
# the ECO needs, and ingress_valid's worst path had 48.8 ps after the tree,
# 40.1 ps at global route and 22.1 ps in sign-off's extraction.
export MST_SETUP_MARGIN_LOOP ?= 80
export MST_SETUP_MARGIN_INGRESS ?= 30

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(MST_ROOT)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(MST_ROOT)/flow/connect_supplies.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(MST_ROOT)/flow/layer_rc.tcl
