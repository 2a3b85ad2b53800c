# Release 1.0's settings, with the derivative's name, sources and outline.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = aludra_dcs_c8
export DESIGN_NICKNAME = aludra_dcs_c8

# SYNTHESIS
# The derivative's patched copy (derivative/c8.mk).
C8_RTL = $(PROJECT_DIR)/build/c8/source/rtl
export VERILOG_FILES = $(C8_RTL)/dcs_pkg.sv $(filter-out %/dcs_pkg.sv,$(sort $(wildcard $(C8_RTL)/*.sv)))

# FLOORPLAN
# The outline was frozen with the derivative's netlist, as flow/floorplan.py sized it for 46% of
# the core (c8-place-3), and no flow change may move it. The island holds both eight-channel lanes.
export DIE_AREA = 0 0 457.110 114.480
export CORE_AREA = 1.080 1.080 456.030 113.400
export FLOORPLAN_ISLAND = 130

# POWER GRID
# Sign-off's worst drop on the first routed pass (2.19% VDD, 2.24% VSS, signoff-c8-1) sat where
# cells between a macro and the nearest M5 pair are fed from one side, with the offset queue next.
# Edge pairs, an M7 pair over each queue and M8 pairs every 8.1 um took the same database, with
# sign-off's power map, to 1.39% and 1.32% in scripts/ir_placed.tcl. M8 carries no signal here.
export FLOORPLAN_EDGE_GAP = 4.0
export FLOORPLAN_QUEUE_M7 = 1
export FLOORPLAN_M8_PITCH = 8.1

# CLOCK TREE
# The tree builder's own clusters spanned up to 60 um, its branch points moved off the SRAM
# columns and towards the dense middle, and leaves at the die's ends hung on up to 102 um of wire
# (+57.3 ps at the offset ingress's port registers in c8-route-1). Here the tree is built on
# compact leaf groups of six gates or taps, every clock net is padded to six pins, branch points
# may sit over macros until legalized, and a buffer hung further than 100 um gets a repeater.
# With a limit of 50 um, a repeater on the first level of the west half and another before a leaf
# group put the left ingress's data registers at the west end +35.2 ps from the mean at SS
# (c8-cts-5, port-lat-1): each repeater is a stage of about 18 to 25 ps, more than the wire delay
# it saves on hangs of 50 to 100 um. At 100 um the port registers lie within 28.1 ps (c8x-cts-3).
export CTS_LEAF_FANOUT = 6
export CTS_LEAF_SPAN = 30
export CTS_LEAF_MASTER = $(CTS_BUF_LIST)
export CTS_LOAD_MIN = 6
export CTS_LOAD_MASTER = INVx1_ASAP7_75t_L
export CTS_HANG_LIMIT = 100
export CTS_HANG_AT = 10
export CTS_ARGS = -repair_clock_nets -no_obstruction_aware -buf_list $(CTS_BUF_LIST) -clk_nets clk

# REPAIR
# One placement buffer drove 91 pins, and their routed slew reached 345 ps against 320 at FF
# (signoff-c8-1). The slew repairs at placement, of the enable nets after the tree and at global
# route aim 20% under the limit. The ECO round repairs to the limit on sign-off's parasitics.
export SLEW_MARGIN = 20

# TEST-ENABLE NETS
# The gate copies put up to 98 test-enable pins on one placement buffer, and routed wire took them
# to 430 ps (c8-route-3, se-trace-1). Before the tree's enable repair, flow/pre_cts.tcl splits every
# test-enable net by place into groups of at most 16 pins within 40 um, each behind its own buffer.
export ENABLE_FANOUT = 16
export ENABLE_SPAN = 40
export ENABLE_BUFFER = BUFx4f_ASAP7_75t_R
