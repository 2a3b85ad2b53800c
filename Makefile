NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
STAMPS := $(BUILD)/stamps
CONFIG := $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG)
OPENROAD ?= openroad

.PHONY: synth floorplan place cts route final views check-floorplan FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# INPUTS BY STAGE
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/aludra_dcs.sdc flow/config.mk
FLOORPLAN_INPUTS := flow/floorplan.py flow/pre_floorplan.tcl flow/scan_replace.tcl flow/pins.tcl \
                    flow/macros.tcl flow/pdn.tcl flow/parasitics.tcl
PLACE_INPUTS := flow/scan_stitch.tcl
CTS_INPUTS := flow/pre_cts.tcl flow/post_cts.tcl
ROUTE_INPUTS :=
FINAL_INPUTS :=

# CONTENT STAMPS
# Each stage's stamp holds a hash of its own inputs and of the stage before, and is
# rewritten only when that hash changes. A restored build/ is reused whenever the
# sources hash as they did when it was built, whatever their dates.
define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(2) /dev/null | sha256sum > $(STAMPS)/$(1).sha.new
	@cmp -s $(STAMPS)/$(1).sha.new $(STAMPS)/$(1).sha && rm $(STAMPS)/$(1).sha.new \
	  || mv $(STAMPS)/$(1).sha.new $(STAMPS)/$(1).sha
endef

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,synth,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call content_stamp,floorplan,$< $(FLOORPLAN_INPUTS))
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call content_stamp,place,$< $(PLACE_INPUTS))
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call content_stamp,cts,$< $(CTS_INPUTS))
$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call content_stamp,route,$< $(ROUTE_INPUTS))
$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call content_stamp,final,$< $(FINAL_INPUTS))

# STAGES
# ORFS's do- targets run a stage without looking at the dates of earlier stages.
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sha $(STAMPS)/route.done
	$(ORFS) clean_finish
	$(ORFS) do-finish
	touch $@

# HAND-OFF VIEWS
views: $(STAMPS)/final.done
	@echo "views: GDS, LEF, Liberty, netlist, SPEF and SDC hand-off is not written yet" >&2
	@exit 1

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(STAMPS)/place.done
	$(OPENROAD) -python -no_init -threads 1 -exit scripts/check_floorplan.py \
	  --config flow/config.mk --work $(BUILD)

# MODEL AND CASES
.PHONY: cases test test-function test-early signoff fourstate picture
cases:
	$(MAKE) -C model cases

# CONTINUOUS INTEGRATION
# Function checks on the sources, the flow through placement, the early sign-off run on the placed
# database and the floorplan check. Each signoff run gets its own output folder.
SIGNOFF_CONFIG := signoff/aludra_dcs.toml
SIGNOFF_OUT := build/signoff-ci
PLACED_ODB := $(BUILD)/results/asap7/aludra_dcs/base/3_place.odb

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

test-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

test: test-function place test-early check-floorplan

# LAYOUT PICTURE
# doc/layout.png is generated: make picture DEF=<a DEF written from the stage's database>
picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(DEF) doc/layout.png

# FOUR-STATE RESET CHECK
# Icarus 13 cannot read some constructs of the RTL, so the check simulates the Verilog that the
# slang front end elaborates (tests/fourstate/run.sh).
fourstate:
	$(MAKE) -C tests/fourstate fourstate-slang
