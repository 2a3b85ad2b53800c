export DESIGN_NAME = aludra_dcs
export DESIGN_NICKNAME = aludra_dcs
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES ?= 8

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# SRAM MACROS
SRAM_MASTERS = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/dcs_pkg.sv \
                        $(filter-out %/dcs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/aludra_dcs.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The platform assigns DONT_USE_CELLS after this file is read. DFFHQx4 has no scan twin,
# so it is barred here with override, which leaves every flop on DFFHQN for the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export FLOORPLAN_OUT = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/floorplan
# The outline was frozen with the RTL at 46% starting utilization in the 4:1 outline
# (place-c4-5), and no flow change may move it.
export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT = 4.0
export DIE_AREA = 0 0 437.724 109.350
export CORE_AREA = 1.080 1.080 436.644 108.270
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16

# CLOCK TREE
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Clustered by the buffer's load limit alone, leaves spanned up to 37 x 32 um with 15 registers,
# and their routed wire gave up to 149 ps of clock slew at TT against the limit of 60 (signoff-1).
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
# The tree is built on the root net alone: every gate and tap below it drives its registers
# directly (pre_cts.tcl), and a gated net left out of the list gets no tree of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list $(CTS_BUF_LIST) -clk_nets clk
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DCS_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
# Sign-off's hold slack at FF was within -8.1 ps of the global-route estimate on 99% of the
# endpoints under 30 ps (final-c4-16 against signoff-2).
export HOLD_SLACK_MARGIN = 10

# ROUTING AND REPORTS
# Slew, setup and hold are repaired again on the global route's parasitics before detailed
# routing: with the tree's placement estimate alone, sign-off found -67.8 ps of setup, -39.1 ps
# of hold and 196 slew misses on the routed block (signoff-1), and an ECO round that fixed them
# after routing had to reroute 2,738 nets (eco-c4-3).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export SKIP_REPORT_METRICS ?= 1
