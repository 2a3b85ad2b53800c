NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
# A variant other than base builds beside it, with stamps of its own.
FLOW_VARIANT ?= base
STAMPS := $(BUILD)/stamps$(if $(filter-out base,$(FLOW_VARIANT)),-$(FLOW_VARIANT))
# The derivative runs the same stages with its own configuration, sources and design name.
FLOW_CONFIG ?= flow/config.mk
DESIGN ?= aludra_dcs
SYNTH_RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PREREQ ?=
CONFIG := $(CURDIR)/$(FLOW_CONFIG)
RESULTS = $(BUILD)/results/asap7/$(DESIGN)
# The ECO round of the variant that sign-off judges: eco for base, VARIANT_eco for the others.
# With ECO_ROUNDS = 2 a second round runs on the first round's sign-off parasitics, in VARIANT_eco2.
SIGNOFF_ECO1 = $(if $(filter base,$(FLOW_VARIANT)),eco,$(FLOW_VARIANT)_eco)
ECO_ROUNDS ?= 1
SIGNOFF_ECO = $(SIGNOFF_ECO1)$(if $(filter 2,$(ECO_ROUNDS)),2)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(abspath $(BUILD)) \
       NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT)
OPENROAD ?= openroad

.PHONY: synth floorplan place cts grt route final eco views check-floorplan FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# INPUTS BY STAGE
SYNTH_INPUTS := $(SYNTH_RTL) constraints/aludra_dcs.sdc flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
FLOORPLAN_INPUTS := flow/floorplan.py flow/pre_floorplan.tcl flow/scan_replace.tcl flow/pins.tcl \
                    flow/macros.tcl flow/pdn.tcl flow/parasitics.tcl
PLACE_INPUTS := flow/scan_stitch.tcl
CTS_INPUTS := flow/pre_cts.tcl flow/post_cts.tcl flow/scan_stitch.tcl
ROUTE_INPUTS := flow/pre_grt.tcl
FINAL_INPUTS :=

# CONTENT STAMPS
# Each stage's stamp holds a hash of its own inputs and of the stage before, and is
# rewritten only when that hash changes. A restored build/ is reused whenever the
# sources hash as they did when it was built, whatever their dates. The hash reads the named
# files alone: every stage names at least the stamp before it. An earlier version appended
# /dev/null, which is a regular file with changing content on some hosts, so that sub-makes
# of make signoff found every stamp changed and built the flow again (runs/2026-12-23-release.rst).
define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $(STAMPS)/$(1).sha.new
	@cmp -s $(STAMPS)/$(1).sha.new $(STAMPS)/$(1).sha && rm $(STAMPS)/$(1).sha.new \
	  || mv $(STAMPS)/$(1).sha.new $(STAMPS)/$(1).sha
endef

$(STAMPS)/synth.sha: $(SYNTH_PREREQ) FORCE
	$(call content_stamp,synth,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call content_stamp,floorplan,$< $(FLOORPLAN_INPUTS))
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call content_stamp,place,$< $(PLACE_INPUTS))
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call content_stamp,cts,$< $(CTS_INPUTS))
$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	$(call content_stamp,grt,$< $(ROUTE_INPUTS))
$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call content_stamp,route,$< $(ROUTE_INPUTS))
$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call content_stamp,final,$< $(FINAL_INPUTS))

# MEMORY
# A detailed route takes up to 35 GB, release 1.1's edit and held-net route steps up to about 17
# and a sign-off run up to about 15, on a machine of 47 GB.
# make signoff runs two streams side by side, so a detailed route holds HEAVY_LOCK alone (ALONE)
# and sign-off runs share it (SHARED): one detailed route at a time, and none beside a sign-off
# run. Recorded sign-off runs also take RECORD_LOCK, since each rewrites runs/signoff.csv.
HEAVY_LOCK = $(abspath $(BUILD))/heavy.lock
RECORD_LOCK = $(abspath $(BUILD))/record.lock
ALONE = mkdir -p $(BUILD) && flock -x $(HEAVY_LOCK)
SHARED = mkdir -p $(BUILD) && flock -s $(HEAVY_LOCK)
RECORDING = flock -x $(RECORD_LOCK)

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

# Global routing is a stage of its own, so that its congestion and timing are judged before the
# detailed route starts.
$(STAMPS)/grt.done: $(STAMPS)/grt.sha $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/grt.done
	$(ALONE) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sha $(STAMPS)/route.done
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ECO
# The round runs on the routed block of ECO_INPUT_VARIANT in two sessions: repair writes
# 6_eco_preroute.odb, and route starts from it, so that eco-route can repeat the route alone. Both
# write into ECO_VARIANT, whose fill stage the flow's final report and GDS steps finish. Sign-off's
# parasitics are read where they exist.
ECO_INPUT_VARIANT ?= $(FLOW_VARIANT)
ECO_VARIANT ?= eco
ECO_RESULTS = $(RESULTS)/$(ECO_VARIANT)
ECO_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
ECO_STAMP := $(STAMPS)/$(ECO_VARIANT).done
ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
          ECO_INPUT_DIR=$(abspath $(RESULTS)/$(ECO_INPUT_VARIANT)) \
          ECO_INPUT_REPORTS=$(abspath $(BUILD)/reports/asap7/$(DESIGN)/$(ECO_INPUT_VARIANT)) \
          ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) ECO_PARASITICS=$(abspath $(ECO_PARASITICS))
ECO_REPAIR = $(ECO_RUN) ECO_STEP=repair RUN_LOG_NAME_STEM=6_eco_repair
ECO_ROUTE = $(ECO_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route
ECO_FINISH = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

.PHONY: eco-repair eco-route
eco: $(ECO_STAMP)

$(STAMPS)/$(ECO_VARIANT).sha: $(STAMPS)/final.sha FORCE
	$(call content_stamp,$(ECO_VARIANT),$< flow/eco.tcl $(wildcard $(STAMPS)/$(ECO_INPUT_VARIANT).sha))

# The route step routes only when the repair step changed the block (no 6_eco_unchanged.txt).
$(ECO_STAMP): $(STAMPS)/$(ECO_VARIANT).sha $(STAMPS)/final.done
	$(ECO_REPAIR)
	if test -e $(ECO_RESULTS)/6_eco_unchanged.txt; then $(ECO_ROUTE); else $(ALONE) $(ECO_ROUTE); fi
	$(ECO_FINISH)
	touch $@

# The steps alone, on whatever the input variant holds.
eco-repair:
	$(ECO_REPAIR)

eco-route:
	if test -e $(ECO_RESULTS)/6_eco_unchanged.txt; then $(ECO_ROUTE); else $(ALONE) $(ECO_ROUTE); fi
	$(ECO_FINISH)

# RELEASE 1.1 ECO
# The change is applied to a copy of the sources (eco/eco1.mk). Its RTL is synthesized as the
# flow synthesizes 1.0, for the equivalence proof, and eco/eco1/layout.tcl adds the new cells to
# release 1.0's signed-off database (the ECO round's variant). The route runs with every other net
# held, and a route whose nets break a rule is tried again with the held shapes near the faults
# grown, three times at most. The flow's own final report and GDS steps finish the variant eco1.
include eco/eco1.mk

ECO1_SYNTH_RUN = $(ORFS) FLOW_VARIANT=eco1_synth \
                 VERILOG_FILES="$(abspath $(ECO1_SOURCE))/rtl/dcs_pkg.sv $$(ls $(abspath $(ECO1_SOURCE))/rtl/*.sv | grep -v /dcs_pkg.sv | tr "\n" " ")"
ECO1_INPUT_VARIANT ?= eco
ECO1_PARASITICS ?= build/signoff-parasitics/parasitics
ECO1_RESULTS := $(BUILD)/results/asap7/aludra_dcs/eco1
ECO1_RUN = $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco/eco1/layout.tcl \
           ECO_INPUT_DIR=$(abspath $(BUILD)/results/asap7/aludra_dcs/$(ECO1_INPUT_VARIANT)) \
           ECO_RESULTS_DIR=$(abspath $(BUILD)/results/asap7/aludra_dcs/eco1) ECO_PARASITICS=$(abspath $(ECO1_PARASITICS))

.PHONY: eco1-synth eco1
eco1-synth: $(STAMPS)/eco1_synth.done
eco1: $(STAMPS)/eco1.done

$(STAMPS)/eco1_synth.sha: eco1-source FORCE
	$(call content_stamp,eco1_synth,$(ECO1_SOURCE)/rtl/*.sv $(SYNTH_INPUTS))

$(STAMPS)/eco1_synth.done: $(STAMPS)/eco1_synth.sha
	$(ECO1_SYNTH_RUN) clean_synth
	$(ECO1_SYNTH_RUN) do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/eco1.sha: $(STAMPS)/$(ECO_VARIANT).sha FORCE
	$(call content_stamp,eco1,$< eco/eco1/layout.tcl eco/eco1/hold_nets.py eco/eco1/check_wires.py)

$(STAMPS)/eco1.done: $(STAMPS)/eco1.sha $(ECO_STAMP)
	$(ALONE) $(ECO1_RUN) ECO_STEP=edit RUN_LOG_NAME_STEM=6_eco1_edit
	rm -f $(ECO1_RESULTS)/6_eco1_faults.txt
	touch $(ECO1_RESULTS)/6_eco1_faults.txt
	for attempt in 1 2 3; do \
	  python3 eco/eco1/hold_nets.py $(ECO1_RESULTS)/6_eco1_edit.def $(ECO1_RESULTS)/6_eco1_nets.txt \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ECO1_RESULTS)/6_eco1_held.def \
	    --faults $(ECO1_RESULTS)/6_eco1_faults.txt || exit 1; \
	  $(ALONE) $(ECO1_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=6_eco1_route_$$attempt || exit 1; \
	  $(ECO1_RUN) ECO_STEP=fill RUN_LOG_NAME_STEM=6_eco1_fill_$$attempt || exit 1; \
	  test -s $(ECO1_RESULTS)/6_eco1_new_faults.txt || break; \
	  cat $(ECO1_RESULTS)/6_eco1_new_faults.txt >> $(ECO1_RESULTS)/6_eco1_faults.txt; \
	done
	test ! -s $(ECO1_RESULTS)/6_eco1_new_faults.txt
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds
	python3 eco/eco1/check_wires.py $(BUILD)/results/asap7/aludra_dcs/$(ECO1_INPUT_VARIANT)/6_final.def \
	  $(ECO1_RESULTS)/6_eco1_routed.def $(ECO1_RESULTS)/6_eco1_nets.txt $(ECO1_RESULTS)/6_final.def
	touch $@

# EIGHT-CHANNEL DERIVATIVE
# Each c8- target runs the flow's stage of the same name on the derivative, in variant c8.
include derivative/c8.mk
include tests/left_ingress/left_ingress.mk
include tests/peak_rate/peak_rate.mk

C8_STAGES := synth floorplan place cts grt route final eco eco-repair eco-route signoff-round bank-paths sram-checks ir \
             check-floorplan check-clock check-vt check-gating check-cells check-scan checks views views-update
C8_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=c8 FLOW_CONFIG=flow/config_c8.mk DESIGN=aludra_dcs_c8 \
          SYNTH_RTL='$(C8_SOURCE)/rtl/*.sv' SYNTH_PREREQ=c8-source LIMITS=signoff/aludra_dcs_c8.limits.toml \
          PLANNED_CELLS=72000 SCAN=$(BUILD)/scan-c8 SIGNOFF_CONFIG=signoff/aludra_dcs_c8.toml ECO_ROUNDS=2
C8_RESULTS := $(BUILD)/results/asap7/aludra_dcs_c8/c8

.PHONY: $(addprefix c8-,$(C8_STAGES))
$(addprefix c8-,$(C8_STAGES)):
	$(C8_FLOW) $(@:c8-%=%)

# HAND-OFF VIEWS
# The views come from the routed block of VIEWS_VARIANT, by default the ECO round's, and land in
# build/views-VARIANT, which sign-off's rebuilt check compares with views/ for the same variant.
VIEWS_VARIANT ?= $(SIGNOFF_ECO)
VIEWS ?= build/views-$(VIEWS_VARIANT)
VIEWS_RESULTS = $(RESULTS)/$(VIEWS_VARIANT)
VIEWS_STAMP ?= $(STAMPS)/$(if $(filter base,$(VIEWS_VARIANT)),final,$(VIEWS_VARIANT)).done
VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) FLOW_VARIANT=$(VIEWS_VARIANT) \
            WORK_HOME=$(abspath $(VIEWS))/flow NUM_CORES=2 run VIEWS_DIR=$(abspath $(VIEWS)) \
            VIEWS_ODB=$(abspath $(VIEWS_RESULTS))/6_final.odb VIEWS_SPEF=$(abspath $(VIEWS_RESULTS))/6_final.spef
VIEWS_COMMITTED = $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).func.sdc $(DESIGN).shift.sdc

.PHONY: views-update
views: $(VIEWS_STAMP)
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc CORNERS="slow fast"
	grep -v '^set_driving_cell' $(VIEWS)/$(DESIGN).func.sdc > $(VIEWS)/liberty.sdc
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_ss CORNERS=slow VIEWS_CORNER=ss \
	  VIEWS_SDC=$(abspath $(VIEWS))/liberty.sdc
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_ff CORNERS=fast VIEWS_CORNER=ff \
	  VIEWS_SDC=$(abspath $(VIEWS))/liberty.sdc
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef

# The committed views change only on purpose, from a finished make views. The ECO's views and the
# derivative's have folders of their own.
VIEWS_FOLDER = views$(if $(filter eco1,$(VIEWS_VARIANT)),/eco1)$(if $(filter c8%,$(VIEWS_VARIANT)),/c8)
views-update:
	mkdir -p $(VIEWS_FOLDER)
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) $(VIEWS_FOLDER)/

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(STAMPS)/place.done
	$(OPENROAD) -python -no_init -threads 1 -exit scripts/check_floorplan.py \
	  --config $(FLOW_CONFIG) --design $(DESIGN) --work $(BUILD) --variant $(FLOW_VARIANT)

# OWN CHECKS
# Clock arrivals after the tree, one corner a session. The others read the final database,
# or CHECK_ODB where given.
CHECK_ODB ?= $(RESULTS)/$(FLOW_VARIANT)/6_final.odb
CHECK_RUN = $(OPENROAD) -python -no_init -threads 1 -exit
SCAN ?= $(BUILD)/scan
SCAN_CHAINS_REPORT = $(BUILD)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)/scan_chains.txt
LIMITS ?= signoff/aludra_dcs.limits.toml
PLANNED_CELLS ?= 50000
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: check-clock check-vt check-gating check-cells check-scan checks ir
# CLOCK_STAGE=grt judges the tree on the global route's parasitics. The typical corner judges the
# clock-pin slew.
CLOCK_STAGE ?= cts
CLOCK_STAGE_FILES = $(if $(filter grt,$(CLOCK_STAGE)),CLOCK_ODB=5_1_grt.odb CLOCK_SDC=5_1_grt.sdc \
                    CLOCK_PARASITICS=global_route,CLOCK_ODB=4_cts.odb CLOCK_SDC=4_cts.sdc)
check-clock: $(STAMPS)/$(CLOCK_STAGE:grt=route).done
	for corner in slow fast typical; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_$(CLOCK_STAGE)_$$corner \
	    CORNERS=$$corner $(CLOCK_STAGE_FILES) SIGNOFF_MODE=func \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' || exit 1; \
	done

check-vt: $(STAMPS)/final.done
	$(CHECK_RUN) scripts/check_vt_mix.py $(CHECK_ODB)

check-gating: $(STAMPS)/final.done
	$(CHECK_RUN) scripts/check_clock_gating.py $(CHECK_ODB)

check-cells: $(STAMPS)/final.done
	$(CHECK_RUN) scripts/check_cell_count.py $(CHECK_ODB) --limits $(LIMITS) --planned $(PLANNED_CELLS)

# Chains are shifted for their longest length and 300 cycles more.
check-scan: $(STAMPS)/final.done
	mkdir -p $(SCAN)
	SCAN_ODB=$(abspath $(CHECK_ODB)) SCAN_NETLIST=$(abspath $(SCAN))/netlist.v \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/scan_netlist.tcl
	python3 scripts/scan_shift.py prepare --netlist $(SCAN)/netlist.v --models $(CELL_MODELS) \
	  --cells $(SCAN)/cells.v --output $(SCAN)/netlist_sim.v
	iverilog -g2012 -DDUT_MODULE=$(DESIGN) -s scan_shift_tb -o $(SCAN)/scan_shift.vvp scripts/scan_shift_tb.sv \
	  $(SCAN)/netlist_sim.v $(SCAN)/cells.v $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) \
	  $(wildcard rtl/macro_models/*.sv)
	cd $(SCAN) && vvp -n scan_shift.vvp +cycles=$$(awk 'NR > 1 && $$2 > most {most = $$2} END {print most + 300}' \
	  $(abspath $(SCAN_CHAINS_REPORT)))
	python3 scripts/scan_shift.py judge --trace $(SCAN)/scan_shift.trace --chains $(SCAN_CHAINS_REPORT) \
	  --flops $(SCAN)/netlist_sim.v.flops

checks: check-clock check-vt check-gating check-cells check-scan

# IR DROP BEFORE ROUTING
# scripts/ir_placed.tcl on the database of IR_STAGE (place, cts or grt). IR_POWER names a sign-off
# power table (power/instances.tsv of a sign-off run), whose figures then replace the estimate, at
# the typical corner where sign-off judges drop.
IR_STAGE ?= cts
IR_FILES = $(if $(filter place,$(IR_STAGE)),3_place,$(if $(filter grt,$(IR_STAGE)),5_1_grt,4_cts))
IR_CORNER ?= $(if $(IR_POWER),typical,slow)
ir: $(STAMPS)/$(IR_STAGE).done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_placed.tcl RUN_LOG_NAME_STEM=ir_$(IR_STAGE) \
	  IR_ODB=$(IR_FILES).odb IR_SDC=$(IR_FILES).sdc CORNERS=$(IR_CORNER) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' $(if $(IR_POWER),IR_POWER=$(abspath $(IR_POWER)))

# ISLAND TO BANKS
# The worst setup path into each bank's SRAM inputs, staging gate and staging registers, at SS on
# the placement's (BANK_STAGE=place) or the global route's (grt) parasitics.
BANK_STAGE ?= place
BANK_STAGE_FILES = $(if $(filter grt,$(BANK_STAGE)),BANK_ODB=5_1_grt.odb BANK_SDC=5_1_grt.sdc \
                   BANK_PARASITICS=global_route,BANK_ODB=3_place.odb BANK_SDC=3_place.sdc BANK_PARASITICS=placement)
.PHONY: bank-paths
bank-paths: $(STAMPS)/$(BANK_STAGE).done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_bank_paths.tcl RUN_LOG_NAME_STEM=bank_paths_$(BANK_STAGE) \
	  CORNERS=slow $(BANK_STAGE_FILES)

# The worst setup and hold slack at the SRAM inputs of a routed variant, on sign-off's parasitics, in
# both modes, as the SDC derates them and with 10% on the SRAM checks.
SRAM_VARIANT ?= $(SIGNOFF_ECO)
SRAM_PARASITICS ?= $(SIGNOFF_PARASITICS)/parasitics
.PHONY: sram-checks
sram-checks:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_sram_checks.tcl RUN_LOG_NAME_STEM=sram_checks_$$mode \
	    SRAM_MODE=$$mode SRAM_RESULTS=$(abspath $(RESULTS)/$(SRAM_VARIANT)) \
	    SRAM_PARASITICS=$(abspath $(SRAM_PARASITICS)) || exit 1; \
	done

# The ECO keeps the clock tree, placement and scan chains of release 1.0, which sign-off's frozen
# check holds, so check-clock judges that tree after CTS as for 1.0. The other checks read the
# ECO's routed block.
ECO1_ODB := $(BUILD)/results/asap7/aludra_dcs/eco1/6_final.odb
.PHONY: checks-eco1 fourstate-eco1
checks-eco1: eco1
	$(MAKE) check-clock check-vt check-gating check-cells check-scan CHECK_ODB=$(ECO1_ODB) SCAN=$(BUILD)/scan-eco1

fourstate-eco1: eco1-source
	RTL_ROOT=$(abspath $(ECO1_SOURCE)) OUT=$(abspath build/fourstate-eco1) FRONT_END=slang tests/fourstate/run.sh

.PHONY: fourstate-c8
fourstate-c8: c8-source
	RTL_ROOT=$(abspath $(C8_SOURCE)) OUT=$(abspath build/fourstate-c8) FRONT_END=slang TOP=aludra_dcs_c8 \
	  tests/fourstate/run.sh

# MODEL AND CASES
.PHONY: cases test test-function test-early test-c8 signoff fourstate picture pictures c8-picture
cases:
	$(MAKE) -C model cases

# CONTINUOUS INTEGRATION
# Function checks on the sources, the flow through placement, the early sign-off run on the placed
# database and the floorplan check. Each signoff run gets its own output folder.
SIGNOFF_CONFIG := signoff/aludra_dcs.toml
SIGNOFF_OUT := build/signoff-ci
PLACED_ODB := $(RESULTS)/$(FLOW_VARIANT)/3_place.odb

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

test-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

# The ECO's bench runs on the patched copy, with the cases that its model writes.
ECO1_SIGNOFF_CONFIG := signoff/aludra_dcs_eco1.toml
test-eco1: eco1-function
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco1

# The derivative's bench runs on its patched copy, and the early run reads its synthesized netlist.
C8_SIGNOFF_CONFIG := signoff/aludra_dcs_c8.toml
test-c8: c8-function c8-synth
	signoff run $(C8_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/c8
	signoff run $(C8_SIGNOFF_CONFIG) --early $(C8_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(SIGNOFF_OUT)/c8-early

# The derivative's left ingress has a unit bench of its own, which must fail on two mutants of its
# tready logic that the locked bench does not catch. The derivative's floorplan check runs on its
# own placed database, as 1.0's does.
test: test-function test-eco1 place test-early check-floorplan test-c8 c8-check-floorplan test-left-ingress \
      left-ingress-mutants test-c8-peak-rate c8-peak-rate-unmended

# LAYOUT PICTURE
# doc/layout.png is generated: make picture DEF=<a DEF written from the stage's database>
picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(DEF) doc/layout.png

# FOUR-STATE RESET CHECK
# Icarus 13 cannot read some constructs of the RTL, so the check simulates the Verilog that the
# slang front end elaborates (tests/fourstate/run.sh).
# ROUTED AND CONGESTION PICTURES
# doc/routed.png and doc/congestion.png are generated: the flow's final report draws them
# (save_images.tcl of ORFS) and this target scales them down. PICTURE_VARIANT names the run.
PICTURE_VARIANT ?= base
PICTURE_REPORTS = $(BUILD)/reports/asap7/aludra_dcs/$(PICTURE_VARIANT)
pictures:
	convert $(PICTURE_REPORTS)/final_routing.webp.png -resize 1400x doc/routed.png
	convert $(PICTURE_REPORTS)/final_congestion.webp.png -resize 1400x doc/congestion.png

# The derivative's routed picture, small, from the final report of its ECO round.
c8-picture:
	convert $(BUILD)/reports/asap7/aludra_dcs_c8/c8_eco/final_routing.webp.png -resize 800x -colors 96 PNG8:doc/c8_routed.png

fourstate:
	$(MAKE) -C tests/fourstate fourstate-slang

# SIGN-OFF
# From a clean checkout: the flow to GDS, sign-off's extraction of the routed block, the ECO round
# on those parasitics, the hand-off views, the whole sign-off run on the ECO's layout, recorded in
# runs/signoff.csv, and the project's own checks. The ECO round of variant base is eco. Two streams
# run side by side (make -j2), each one step at a time: 1.0 followed by release 1.1, and the
# derivative. HEAVY_LOCK keeps one detailed route at a time, with no sign-off run beside it.
SIGNOFF_PARASITICS := build/signoff-parasitics$(if $(filter-out base,$(FLOW_VARIANT)),-$(FLOW_VARIANT))

# One configuration's round: its flow to GDS, sign-off's extraction, the ECO round on it, the
# views and the recorded sign-off run on the ECO's layout.
signoff-round: final
	$(SHARED) signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FLOW_VARIANT) -D flow=$(FLOW_VARIANT) \
	  -j $(NUM_CORES) --out $(SIGNOFF_PARASITICS)
	$(MAKE) eco ECO_INPUT_VARIANT=$(FLOW_VARIANT) ECO_VARIANT=$(SIGNOFF_ECO1) \
	  ECO_PARASITICS=$(SIGNOFF_PARASITICS)/parasitics
ifeq ($(ECO_ROUNDS),2)
	$(SHARED) signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(SIGNOFF_ECO1) -D flow=$(FLOW_VARIANT) \
	  -j $(NUM_CORES) --out $(SIGNOFF_PARASITICS)-eco
	$(MAKE) eco ECO_INPUT_VARIANT=$(SIGNOFF_ECO1) ECO_VARIANT=$(SIGNOFF_ECO) \
	  ECO_PARASITICS=$(SIGNOFF_PARASITICS)-eco/parasitics
	$(MAKE) views VIEWS_VARIANT=$(SIGNOFF_ECO) ECO_INPUT_VARIANT=$(SIGNOFF_ECO1) ECO_VARIANT=$(SIGNOFF_ECO) \
	  ECO_PARASITICS=$(SIGNOFF_PARASITICS)-eco/parasitics
else
	$(MAKE) views VIEWS_VARIANT=$(SIGNOFF_ECO) ECO_INPUT_VARIANT=$(FLOW_VARIANT) ECO_VARIANT=$(SIGNOFF_ECO) \
	  ECO_PARASITICS=$(SIGNOFF_PARASITICS)/parasitics
endif
	$(SHARED) $(RECORDING) signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_ECO) -D flow=$(FLOW_VARIANT) \
	  -j $(NUM_CORES) --record

.PHONY: signoff-release1 signoff-derivative
signoff:
	$(MAKE) -j2 signoff-release1 signoff-derivative

# 1.0 and release 1.1, which is an ECO of 1.0's signed-off layout.
signoff-release1:
	$(MAKE) -j1 signoff-round
	$(MAKE) -j1 checks fourstate check-floorplan CHECK_ODB=$(RESULTS)/$(SIGNOFF_ECO)/6_final.odb
	$(MAKE) -j1 eco1-function eco1-synth
	$(MAKE) -j1 views VIEWS_VARIANT=eco1 ECO1_INPUT_VARIANT=$(SIGNOFF_ECO) \
	  ECO1_PARASITICS=$(SIGNOFF_PARASITICS)/parasitics ECO_INPUT_VARIANT=$(FLOW_VARIANT) ECO_VARIANT=$(SIGNOFF_ECO) \
	  ECO_PARASITICS=$(SIGNOFF_PARASITICS)/parasitics
	$(SHARED) $(RECORDING) signoff run $(ECO1_SIGNOFF_CONFIG) -j $(NUM_CORES) --record
	$(MAKE) -j1 checks-eco1 fourstate-eco1

# The derivative. Its model's cases come first, from its patched copy of the sources.
signoff-derivative:
	$(MAKE) -j1 c8-function
	$(MAKE) -j1 c8-signoff-round; result=$$?; \
	  $(MAKE) -j1 -k c8-checks c8-check-floorplan fourstate-c8 CHECK_ODB=$(C8_RESULTS)_eco2/6_final.odb || result=1; \
	  exit $$result
