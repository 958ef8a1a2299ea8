# ==============================================================================
# Makefile  Synthesis, layout through placement, checks and CI
# ==============================================================================

DESIGN           := precoder_engine
THREADS          ?= 4
export FLOW_HOME ?= /opt/orfs/flow

BUILD            := build/$(DESIGN)
LOGS             := $(BUILD)/logs
REPORTS          := $(BUILD)/reports

empty            :=
space            := $(empty) $(empty)
comma            := ,

# ------------------------------------------------------------------------------
# Sources and kit
# ------------------------------------------------------------------------------

PACKAGES         := $(wildcard rtl/precoder_pkg.sv rtl/precoder_tables_pkg.sv)
RTL              ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC         := constraints/precoder_engine_func.sdc
SIGNOFF          := signoff/precoder_engine.toml

PLATFORM         := $(FLOW_HOME)/platforms/asap7
LIB_GROUPS        = AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
                    OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib \
                    SIMPLE_$(1)_SS_nldm_211120.lib.gz
SS_LIBS          := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,$(call LIB_GROUPS,$(vt)))) \
                    $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
LEFS             := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                    $(PLATFORM)/lef/fakeram_256x64.lef

# Testbench as design.json gives it, with the kit's models of the clock gate
# and the SRAM. Note that the kit's SRAM model ORs each write into the stored
# word.
BENCH            := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_TOP        := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
SIM_MODELS       := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(PLATFORM)/verilog/fakeram_256x64.v
SEED             ?= 1
TEST             ?= workload

EQ_BUDGET        ?= 1800

include tools/tools.mk

.PHONY: all synth floorplan global-place stitch place picture check-floorplan \
        check-floorplan-cases eqcheck early front ci sim versions clean FORCE

all: place picture check-floorplan

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# Each stage has a stamp that holds a hash of its inputs and is rewritten
# only when that hash changes, so a stage is redone when the content of its
# inputs changes and never for a date alone.
stamp = mkdir -p $(LOGS) $(REPORTS) && \
  sha256sum $(1) | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON      := flow/config.tcl flow/setup.tcl $(FUNC_SDC) tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/1_synth.hash: FORCE
	@$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	@echo "synthesis: $(words $(RTL)) RTL files"
	@rm -rf $(BUILD)/synth
	@$(call synthesize,$(BUILD)/synth)
	cp $(BUILD)/synth/synth.v $@
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/results.rpt

synth: $(BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The floorplan follows the content of the netlist itself
$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	@$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/macros.tcl $(FLOW_COMMON))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	@echo "layout: 2_floorplan"
	@$(call layout,$(BUILD)/1_synth.v,$(BUILD)/2_floorplan,flow/floorplan.tcl)

# $(call layout_stage,STAGE,PREVIOUS,SCRIPT)
define layout_stage
$(BUILD)/$(1).hash: $(BUILD)/$(2).hash FORCE
	@$$(call stamp,$(BUILD)/$(2).hash $(3) $(FLOW_COMMON))

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash | $(BUILD)/$(2).odb
	@echo "layout: $(1)"
	@$$(call layout,$(BUILD)/$(2).odb,$(BUILD)/$(1),$(3))
endef

$(eval $(call layout_stage,3_pins,2_floorplan,flow/pins.tcl))
$(eval $(call layout_stage,4_power,3_pins,flow/power.tcl))
$(eval $(call layout_stage,5_scan,4_power,flow/scan_swap.tcl))
$(eval $(call layout_stage,6_global_place,5_scan,flow/global_place.tcl))
$(eval $(call layout_stage,7_stitch,6_global_place,flow/scan_stitch.tcl))
$(eval $(call layout_stage,8_place,7_stitch,flow/place.tcl))

floorplan:    $(BUILD)/5_scan.odb
global-place: $(BUILD)/6_global_place.odb
stitch:       $(BUILD)/7_stitch.odb
place:        $(BUILD)/8_place.odb
	@cat $(REPORTS)/place_clock_slack.rpt

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: $(REPORTS)/place.png

$(REPORTS)/place.png: $(BUILD)/8_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/8_place.def PICTURE_PNG=$@ \
	  openroad -no_init -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

CHECK_DEF        ?= $(BUILD)/7_stitch.def
CHECK_CONFIG     ?=

check-floorplan: $(BUILD)/7_stitch.odb
	CHECK_DEF=$(CHECK_DEF) CHECK_CONFIG=$(CHECK_CONFIG) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Each bad input must fail the check
check-floorplan-cases: $(BUILD)/7_stitch.odb
	sed -f tests/cases/floorplan_turned_bank.sed $(BUILD)/7_stitch.def > $(BUILD)/turned_bank.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/turned_bank.def \
	    > $(LOGS)/case_turned_bank.log 2>&1
	grep -q 'FAIL  orientation' $(LOGS)/case_turned_bank.log
	! $(MAKE) --no-print-directory check-floorplan CHECK_CONFIG=tests/cases/floorplan_top_layer.tcl \
	    > $(LOGS)/case_top_layer.log 2>&1
	grep -q 'FAIL  routing_layers' $(LOGS)/case_top_layer.log
	@echo "check-floorplan-cases: both bad inputs fail"

# ------------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ------------------------------------------------------------------------------

EQ_NETLIST       ?= $(BUILD)/8_place.v
EQ_DIR           := $(BUILD)/eqcheck

eqcheck: $(EQ_NETLIST) $(BUILD)/1_synth.v
	@echo "equivalence: $(EQ_NETLIST) against the RTL"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@$(call reference,$(EQ_DIR)/in/ref.v)
	@python3 scripts/drop_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	@$(call equivalence,$(EQ_DIR))

$(BUILD)/8_place.v: $(BUILD)/8_place.odb
$(BUILD)/7_stitch.v: $(BUILD)/7_stitch.odb

# ------------------------------------------------------------------------------
# Sign-off before routing
# ------------------------------------------------------------------------------

EARLY_DEF        ?= $(BUILD)/8_place.def

early: $(EARLY_DEF)
	signoff run $(SIGNOFF) -j $(THREADS) --early $(EARLY_DEF)

$(BUILD)/8_place.def: $(BUILD)/8_place.odb
$(BUILD)/7_stitch.def: $(BUILD)/7_stitch.odb

front:
	signoff run $(SIGNOFF) -j $(THREADS) --out build/signoff/front --only lock,design,bench

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The sources and bench, the flow through the stitched first placement, the
# stitched netlist against the RTL, the constraints on that layout in both
# modes, and the floorplan and scan targets. Every step runs, and any failure
# fails the whole.
CI_STEPS := "front" \
            "stitch" \
            "eqcheck EQ_NETLIST=$(BUILD)/7_stitch.v" \
            "early EARLY_DEF=$(BUILD)/7_stitch.def" \
            "check-floorplan" \
            "check-floorplan-cases"

ci:
	@$(tool_versions)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Simulation and housekeeping
# ------------------------------------------------------------------------------

sim:
	$(call simulate,+test=$(TEST))

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)
