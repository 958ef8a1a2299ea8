# ==============================================================================
# Makefile  Synthesis, layout to GDS, views, checks and sign-off
# ==============================================================================

# Both levels are the one top module, laid out in outlines of their own.
# LEVEL picks the outline, its build folder and its sign-off configuration.
DESIGN           := precoder_engine
LEVELS           := precoder_engine precoder_engine_compact
REV2_LEVELS      := precoder_engine_compact_rev2
FAST_LEVELS      := precoder_engine_fast
SRAM128_LEVELS   := precoder_engine_sram128
REV3_LEVELS      := precoder_engine_rev3
LEVEL            ?= precoder_engine
THREADS          ?= 4
export FLOW_HOME ?= /opt/orfs/flow

ALL_LEVELS       := $(LEVELS) $(REV2_LEVELS) $(FAST_LEVELS) $(SRAM128_LEVELS) $(REV3_LEVELS)
ifeq ($(filter $(LEVEL),$(ALL_LEVELS)),)
$(error LEVEL '$(LEVEL)' is none of $(ALL_LEVELS))
endif

# The two released levels build the outlines and pins that every later level
# keeps, from the base sources. The later levels take the sources patched by
# ECO 1 (STALL_COUNT) and ECO 2 (REVISION) and are new layouts with spare
# cells in a released level's die and pins: the derivative's second
# revision, the faster grade at its own clocks, the 128-word bank derivative
# with its memories patched in, and the third revision with gated bank
# clocks under the released macro name. GATED marks the levels whose bank
# macros sit behind clock gates.
REVISION         :=
SOURCES          :=
GRADE            :=
DERIVATIVE       :=
GATED            :=
BASE_LEVEL       := $(LEVEL)
RELEASED_LEVEL   := $(LEVEL)
ifneq ($(filter $(LEVEL),$(REV2_LEVELS)),)
REVISION         := rev2
SOURCES          := eco2
RELEASED_LEVEL   := $(LEVEL:_rev2=)
endif
ifneq ($(filter $(LEVEL),$(FAST_LEVELS)),)
REVISION         := rev2
SOURCES          := eco2
GRADE            := fast
RELEASED_LEVEL   := precoder_engine
endif
ifneq ($(filter $(LEVEL),$(SRAM128_LEVELS)),)
REVISION         := rev2
SOURCES          := sram128
DERIVATIVE       := sram128
GATED            := sram128
RELEASED_LEVEL   := precoder_engine
endif
ifneq ($(filter $(LEVEL),$(REV3_LEVELS)),)
REVISION         := rev2
SOURCES          := rev3
GATED            := rev3
RELEASED_LEVEL   := precoder_engine
endif
# A level with constraints and settings of its own beside the revision's
OWN_VARIANT      := $(GRADE)$(DERIVATIVE)
export FLOW_LEVEL := $(BASE_LEVEL)

BUILD            := build/$(LEVEL)
LOGS             := $(BUILD)/logs
REPORTS          := $(BUILD)/reports

empty            :=
space            := $(empty) $(empty)
comma            := ,

# ------------------------------------------------------------------------------
# Sources and kit
# ------------------------------------------------------------------------------

PACKAGES         := $(wildcard rtl/precoder_pkg.sv rtl/precoder_tables_pkg.sv)
RELEASED_RTL     := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
ECO1_DIR         := build/eco1
ECO2_DIR         := build/eco2
ifeq ($(SOURCES),sram128)
RTL              ?= $(shell python3 -c "import json; print(' '.join(json.load(open('derivatives/sram128/design.json'))['files']))")
TB_DIR           := build/sram128/tb
DESIGN_JSON      := derivatives/sram128/design.json
else ifeq ($(SOURCES),rev3)
RTL              ?= $(shell python3 -c "import json; print(' '.join(json.load(open('revisions/rev3/design.json'))['files']))")
TB_DIR           := build/rev3/tb
DESIGN_JSON      := revisions/rev3/design.json
else ifeq ($(SOURCES),eco2)
RTL              ?= $(addprefix $(ECO2_DIR)/,$(RELEASED_RTL))
TB_DIR           := $(ECO2_DIR)/tb
DESIGN_JSON      := $(if $(GRADE),grades/$(GRADE)/design.json,eco/eco2/design.json)
else
RTL              ?= $(RELEASED_RTL)
TB_DIR           := tb
DESIGN_JSON      := design.json
endif
FUNC_SDC         := constraints/$(if $(OWN_VARIANT),$(LEVEL),precoder_engine)_func.sdc
SCAN_SDC         := constraints/$(if $(DERIVATIVE),$(LEVEL),precoder_engine)_scan.sdc
SIGNOFF          := signoff/$(LEVEL).toml
SRAM_CELL        := $(if $(DERIVATIVE),fakeram7_128x64,fakeram_256x64)

PLATFORM         := $(FLOW_HOME)/platforms/asap7
LIB_GROUPS        = AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
                    OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib \
                    SIMPLE_$(1)_SS_nldm_211120.lib.gz
SS_LIBS          := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,$(call LIB_GROUPS,$(vt)))) \
                    $(PLATFORM)/lib/NLDM/$(SRAM_CELL).lib
LEFS             := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                    $(PLATFORM)/lef/$(SRAM_CELL).lef

# Testbench as design.json gives it, with the kit's model of the clock gate
# and the bench's own model of the SRAM. The kit's SRAM model ORs each write
# into the stored word, so it is used in none of the project's simulations.
BENCH            := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_TOP        := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")
SRAM_MODEL       := $(TB_DIR)/models/$(SRAM_CELL).sv
SIM_MODELS       := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODEL)
SEED             ?= 1
TEST             ?= workload

EQ_BUDGET        ?= 1800

include tools/tools.mk

.PHONY: all synth floorplan global-place stitch place cts global-route route eco final \
        gds views picture route-picture unit-picture check-floorplan check-floorplan-cases \
        equivalence early front signoff own-checks ci sim versions clean drop drop-case FORCE

all: place picture check-floorplan

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# Each stage has a stamp that holds a hash of its inputs and is rewritten
# only when that hash changes, so a stage is redone when the content of its
# inputs changes and never for a date alone.
stamp = mkdir -p $(LOGS) $(REPORTS) && \
  sha256sum $(1) | sha256sum > $@.new$$$$ && \
  if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

FLOW_COMMON      := flow/config.tcl flow/levels/$(BASE_LEVEL).tcl flow/setup.tcl $(FUNC_SDC) tools/tools.mk \
                    tools/hooks.tcl \
                    $(if $(REVISION),flow/levels/$(RELEASED_LEVEL).tcl) \
                    $(if $(OWN_VARIANT)$(filter rev3,$(GATED)),flow/levels/$(RELEASED_LEVEL)_rev2.tcl)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/1_synth.hash: $(if $(SOURCES),$(SOURCES)-sources) FORCE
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

# Every level places its pins from the table of its released die, so that
# each macro keeps the released pins whatever its netlist. The tables were
# written by scripts/pin_table.py from the final layouts of releases 1.0
# and 1.1, whose pins flow/pins.tcl placed from the pin plan.
PINS_TABLE       := flow/pins/$(RELEASED_LEVEL).pins

$(BUILD)/3_pins.hash: $(BUILD)/2_floorplan.hash FORCE
	@$(call stamp,$(BUILD)/2_floorplan.hash $(PINS_TABLE) flow/pins_released.tcl $(FLOW_COMMON))

$(BUILD)/3_pins.odb: $(BUILD)/3_pins.hash | $(BUILD)/2_floorplan.odb
	@echo "layout: 3_pins from $(PINS_TABLE)"
	@FLOW_PINS_TABLE=$(PINS_TABLE) \
	  $(call layout,$(BUILD)/2_floorplan.odb,$(BUILD)/3_pins,flow/pins_released.tcl)

$(eval $(call layout_stage,4_power,3_pins,flow/power.tcl))
ifeq ($(REVISION),)
$(eval $(call layout_stage,5_scan,4_power,flow/scan_swap.tcl))
else
# Sign-off holds the outline and pins to the released level's final layout,
# built by its own rules from the base sources.
.PHONY: released-final
released-final:
	@$(MAKE) --no-print-directory final LEVEL=$(RELEASED_LEVEL)

$(eval $(call layout_stage,4_spares,4_power,flow/spares.tcl))
$(eval $(call layout_stage,5_scan,4_spares,flow/scan_swap.tcl))
endif
$(eval $(call layout_stage,6_global_place,5_scan,flow/global_place.tcl))
$(eval $(call layout_stage,7_stitch,6_global_place,flow/scan_stitch.tcl))
$(eval $(call layout_stage,8_place,7_stitch,flow/place.tcl))
$(eval $(call layout_stage,9_cts,8_place,flow/cts.tcl))
$(eval $(call layout_stage,10_global_route,9_cts,flow/global_route.tcl))
$(eval $(call layout_stage,11_route,10_global_route,flow/detail_route.tcl))
$(eval $(call layout_stage,12_eco,11_route,flow/eco.tcl))
$(eval $(call layout_stage,final,12_eco,flow/final.tcl))

# The pin plan of flow/pins.tcl on the level's floorplan and its table, as
# a new die would take them. The released dies keep their tables.
.PHONY: pin-plan
pin-plan: $(BUILD)/2_floorplan.odb
	@$(call layout,$(BUILD)/2_floorplan.odb,$(BUILD)/pin_plan,flow/pins.tcl)
	python3 scripts/pin_table.py --def $(BUILD)/pin_plan.def --source "the pin plan of $(LEVEL)" \
	  --out $(BUILD)/pin_plan.pins

floorplan:    $(BUILD)/5_scan.odb
global-place: $(BUILD)/6_global_place.odb
stitch:       $(BUILD)/7_stitch.odb
place:        $(BUILD)/8_place.odb
	@cat $(REPORTS)/place_clock_slack.rpt
cts:          $(BUILD)/9_cts.odb
	@cat $(REPORTS)/cts_clock_slack.rpt
global-route: $(BUILD)/10_global_route.odb
	@cat $(REPORTS)/global_route_clock_slack.rpt
route:        $(BUILD)/11_route.odb route-picture
	@cat $(REPORTS)/route_faults.rpt $(REPORTS)/route_clock_slack.rpt
eco:          $(BUILD)/12_eco.odb
	@cat $(REPORTS)/eco_faults.rpt $(REPORTS)/eco_clock_slack.rpt
final:        $(BUILD)/final.odb
gds:          $(BUILD)/final.gds

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The cells' layouts are merged into the DEF's wiring, each cell kept as an
# instance. The banks have no layout and stay empty. KLayout finds the LEF
# files of the technology file relative to the DEF's folder, so the file is
# written for that folder, or the vias would be lost.
GDS_CELLS        := $(foreach flavor,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(BUILD)/gds.hash: $(BUILD)/final.hash FORCE
	@$(call stamp,$(BUILD)/final.hash Makefile)

$(BUILD)/final.gds: $(BUILD)/gds.hash | $(BUILD)/final.odb
	@echo "layout: GDS merge"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='$(SRAM_CELL)' klayout -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$(BUILD)/final_merge.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	mv $(BUILD)/final_merge.gds $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each timing view is written in a session of its own corner, from the
# functional SDC without its input drivers, which would count into every arc.
# The views keep the functional mode as sign-off times it, without the
# flow's release of scan_en and of the resets' hold checks.
VIEWS            := $(BUILD)/views
VIEW_CORNERS     := SS FF
PYTHON_EXE       ?= python3

# $(call view_name_of,LEVEL)
view_name_of      = $(shell sed -n 's/^set  *view_name  *\([A-Za-z_][A-Za-z0-9_]*\) *$$/\1/p' \
                      flow/levels/$(1).tcl)

# The top module keeps its name through the layout, and the views alone
# carry the level's macro name, as its settings file gives it
VIEW_NAME        := $(call view_name_of,$(BASE_LEVEL))
ifneq ($(words $(VIEW_NAME)),1)
$(error flow/levels/$(BASE_LEVEL).tcl sets no single view_name)
endif

VIEW_SDC         := $(VIEWS)/$(VIEW_NAME)_views.sdc
VIEW_FILES       := $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).v \
                    $(VIEWS)/$(VIEW_NAME).sdc \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib \
                                                     $(VIEWS)/$(VIEW_NAME)_$(corner).spef)

$(BUILD)/views.hash: $(BUILD)/final.hash FORCE
	@$(call stamp,$(BUILD)/final.hash flow/views_timing.tcl flow/views_abstract.tcl $(FLOW_COMMON))

$(VIEWS)/$(VIEW_NAME).lef: $(BUILD)/views.hash | $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	@echo "views: abstract, netlist and SDC"
	@FLOW_VIEW=1 $(call layout,$(BUILD)/final.odb,$(VIEWS)/$(VIEW_NAME),flow/views_abstract.tcl)

$(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME).sdc: $(VIEWS)/$(VIEW_NAME).lef

$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

# $(call view_corner,CORNER)
define view_corner
$(VIEWS)/$(VIEW_NAME)_$(1).lib: $(BUILD)/views.hash $(VIEW_SDC) | $(BUILD)/final.odb
	@echo "views: timing at $(1)"
	@FLOW_VIEW=1 FLOW_CORNERS=$(1) FLOW_SDC=$(VIEW_SDC) \
	  $$(call layout,$(BUILD)/final.odb,$(VIEWS)/$(VIEW_NAME)_$(1),flow/views_timing.tcl)

$(VIEWS)/$(VIEW_NAME)_$(1).spef: $(VIEWS)/$(VIEW_NAME)_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# KLayout writes the cells of a layout in an order of its own, so the GDS is
# copied as it is where the top cell keeps its name
$(VIEWS)/$(VIEW_NAME).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
ifeq ($(VIEW_NAME),$(DESIGN))
	cp $< $@
else
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  [top] = layout.top_cells(); assert top.name == sys.argv[3] and not layout.has_cell(sys.argv[4]); \
	  top.name = sys.argv[4]; options = db.SaveLayoutOptions(); options.format = "GDS2"; \
	  layout.write(sys.argv[2], options)' $< $@.new $(DESIGN) $(VIEW_NAME)
	mv $@.new $@
endif

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

# Each view is read once as a top-level flow takes it: the abstract in the
# router with the kit's technology LEF, each Liberty view alone in a timer
# session of its own, and the GDS, netlist, parasitics and SDC in KLayout's
# Python. The three sessions run side by side on one thread each.
VIEWS_READ_DIR    ?= $(VIEWS)
VIEWS_READ_WORK   ?= $(BUILD)/views_read
VIEWS_READ_REPORT ?= $(REPORTS)/views_read.rpt
VIEWS_CASE        := $(BUILD)/views_read_case

# A revision's views are compared with those of the level that it replaces,
# which its released level's rules build. The released abstract and Liberty
# views are read in sessions of their own after the revision's.
VIEWS_RELEASED_DIR ?= build/$(RELEASED_LEVEL)/views
VIEWS_RELEASED_WORK = $(VIEWS_READ_WORK)/released

.PHONY: views-read views-read-case views-read-name-case views-read-released-case released-views

# $(call views_sessions,VIEWS_DIR,WORK,LEVEL)
views_sessions = export VIEWS_DIR=$(1) VIEWS_WORK=$(2) FLOW_LEVEL=$(3); \
  { VIEWS_PART=abstract openroad -no_init -threads 1 -exit scripts/read_views.tcl \
      > $(2)/lef.log 2>&1; echo $$? > $(2)/lef.status; } & \
  for corner in $(VIEW_CORNERS); do \
    { VIEWS_PART=timing VIEWS_CORNER=$$corner sta -no_init -threads 1 -exit scripts/read_views.tcl \
        > $(2)/lib_$$corner.log 2>&1; echo $$? > $(2)/lib_$$corner.status; } & \
  done; \
  wait

released-views:
	@$(MAKE) --no-print-directory views LEVEL=$(RELEASED_LEVEL)

views-read: $(if $(REVISION),$(if $(filter build/$(RELEASED_LEVEL)/views,$(VIEWS_RELEASED_DIR)),released-views))
	@rm -rf $(VIEWS_READ_WORK) $(VIEWS_READ_REPORT)
	@mkdir -p $(VIEWS_READ_WORK) $(dir $(VIEWS_READ_REPORT))
	@$(call views_sessions,$(VIEWS_READ_DIR),$(VIEWS_READ_WORK),$(BASE_LEVEL))
ifneq ($(REVISION),)
	@mkdir -p $(VIEWS_RELEASED_WORK)
	@$(call views_sessions,$(VIEWS_RELEASED_DIR),$(VIEWS_RELEASED_WORK),$(RELEASED_LEVEL))
endif
	@$(PYTHON_EXE) scripts/read_views.py --views $(VIEWS_READ_DIR) --work $(VIEWS_READ_WORK) \
	  --report $(VIEWS_READ_REPORT) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  --design $(VIEW_NAME) --level $(BASE_LEVEL) \
	  $(if $(REVISION),--released-views $(VIEWS_RELEASED_DIR) --released-work $(VIEWS_RELEASED_WORK) \
	                   --released-level $(RELEASED_LEVEL)); \
	status=$$?; \
	if test ! -s $(VIEWS_READ_REPORT); then \
	  echo "VIEWS FAIL read_views.py ended with status $$status before its report" | tee $(VIEWS_READ_REPORT); \
	  exit 1; \
	fi; \
	test $$status -eq 0 && test "$$(tail -1 $(VIEWS_READ_REPORT))" = "VIEWS PASS"

# Each case links the views but one into a folder of its own, writes that
# one changed, and reads the set back, which must fail
# $(call views_case_links,DIR,CHANGED_FILE)
views_case_links = rm -rf $(1) && mkdir -p $(1)/views && \
  for file in $(filter-out $(2),$(notdir $(VIEW_FILES))); do \
    ln -s $(abspath $(VIEWS_READ_DIR))/$$file $(1)/views/$$file || exit 1; \
  done
# $(call views_case_read,DIR)
views_case_read = ! $(MAKE) --no-print-directory views-read VIEWS_READ_DIR=$(1)/views \
  VIEWS_READ_WORK=$(1)/work VIEWS_READ_REPORT=$(1)/views_read.rpt > $(1)/views_read.log 2>&1

# A pin moved off its edge must fail the read on that pin alone
views-read-case:
	@$(call views_case_links,$(VIEWS_CASE),$(VIEW_NAME).lef)
	sed -f tests/cases/views_pin_off_edge.sed $(VIEWS_READ_DIR)/$(VIEW_NAME).lef > $(VIEWS_CASE)/views/$(VIEW_NAME).lef
	! cmp -s $(VIEWS_READ_DIR)/$(VIEW_NAME).lef $(VIEWS_CASE)/views/$(VIEW_NAME).lef
	$(call views_case_read,$(VIEWS_CASE))
	grep '^VIEWS FAIL lef_edge core_clk on M5 ' $(VIEWS_CASE)/views_read.rpt
	! grep '^VIEWS FAIL ' $(VIEWS_CASE)/views_read.rpt | grep -v -w core_clk | grep -v '^VIEWS FAIL [0-9]* faults$$'
	@echo "VIEWS case_pin_off_edge failed as it must"

# The SS timing view's cell under another level's macro name must fail the
# name check and the search for other levels' names, on that view alone. A
# revision shares its released level's name, so the other name is that of
# another released level.
VIEWS_NAME_CASE  := $(BUILD)/views_read_name_case
VIEWS_OTHER_NAME := $(call view_name_of,$(firstword $(filter-out $(RELEASED_LEVEL),$(LEVELS))))

views-read-name-case:
	@test -n "$(VIEWS_OTHER_NAME)" || { echo "VIEWS FAIL no other level gives a view name"; exit 1; }
	@$(call views_case_links,$(VIEWS_NAME_CASE),$(VIEW_NAME)_SS.lib)
	sed 's/^  cell ("$(VIEW_NAME)") {$$/  cell ("$(VIEWS_OTHER_NAME)") {/' $(VIEWS_READ_DIR)/$(VIEW_NAME)_SS.lib \
	  > $(VIEWS_NAME_CASE)/views/$(VIEW_NAME)_SS.lib
	! cmp -s $(VIEWS_READ_DIR)/$(VIEW_NAME)_SS.lib $(VIEWS_NAME_CASE)/views/$(VIEW_NAME)_SS.lib
	$(call views_case_read,$(VIEWS_NAME_CASE))
	grep '^VIEWS FAIL name lib_SS cell $(VIEWS_OTHER_NAME), ' $(VIEWS_NAME_CASE)/views_read.rpt
	grep '^VIEWS FAIL other_names lib_SS names $(VIEWS_OTHER_NAME), ' $(VIEWS_NAME_CASE)/views_read.rpt
	! grep '^VIEWS FAIL ' $(VIEWS_NAME_CASE)/views_read.rpt | \
	  grep -v -e '^VIEWS FAIL name lib_SS ' -e '^VIEWS FAIL other_names lib_SS ' -e '^VIEWS FAIL [0-9]* faults$$'
	@echo "VIEWS case_lib_other_name failed as it must"

# A revision's core_clk pin made 0.048 um longer into the block keeps its
# edge, track and label, so the read must fail on the released comparison
# of that pin alone
VIEWS_RELEASED_CASE := $(BUILD)/views_read_released_case

views-read-released-case:
	@test -n "$(REVISION)" || \
	  { echo "VIEWS FAIL $(LEVEL) is no second revision, so it has no released views"; exit 1; }
	@$(call views_case_links,$(VIEWS_RELEASED_CASE),$(VIEW_NAME).lef)
	sed -f tests/cases/views_pin_longer.sed $(VIEWS_READ_DIR)/$(VIEW_NAME).lef \
	  > $(VIEWS_RELEASED_CASE)/views/$(VIEW_NAME).lef
	! cmp -s $(VIEWS_READ_DIR)/$(VIEW_NAME).lef $(VIEWS_RELEASED_CASE)/views/$(VIEW_NAME).lef
	$(call views_case_read,$(VIEWS_RELEASED_CASE))
	grep '^VIEWS FAIL released_pins core_clk M5 ' $(VIEWS_RELEASED_CASE)/views_read.rpt
	! grep '^VIEWS FAIL ' $(VIEWS_RELEASED_CASE)/views_read.rpt | \
	  grep -v -e '^VIEWS FAIL released_pins core_clk M5 ' -e '^VIEWS FAIL [0-9]* faults$$'
	@echo "VIEWS case_pin_longer failed as it must"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture:       $(REPORTS)/place.png
route-picture: $(REPORTS)/route.png
unit-picture:  $(BUILD)/final-units.png

$(REPORTS)/place.png: $(BUILD)/8_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/8_place.def PICTURE_PNG=$@ \
	  openroad -no_init -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }
	test -s $@

$(REPORTS)/route.png: $(BUILD)/11_route.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/11_route.def PICTURE_PNG=$@ \
	  openroad -no_init -exit scripts/picture.tcl > $(LOGS)/route_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/route_picture.log; exit 1; }
	test -s $@

# The standard cells of the final placement, coloured by unit and counted.
# The DEF's nets attribute the logic whose names carry no unit. On a
# revision the spare cells are drawn framed in black, and on a level with
# gated banks the bank clock gates as well.
ifneq ($(GATED),)
UNIT_MARKS       := --mark $(REPORTS)/spares.lst --mark-label "spare cells" \
                    --mark $(REPORTS)/bank_gates.lst --mark-label "bank clock gates"
else ifneq ($(REVISION),)
UNIT_MARKS       := --mark $(REPORTS)/spares.lst --mark-label "spare cells"
endif

$(BUILD)/final-units.png: $(BUILD)/final.odb scripts/unit_picture.py
	$(if $(filter rev2,$(REVISION)),awk 'NR > 1 { print $$1 }' $(REPORTS)/spares.rpt > $(REPORTS)/spares.lst)
	$(if $(GATED),awk '$$1 == "-" && $$2 ~ /u_bank\.u_gate(_lower|_upper)?\.u_icg$$/ { print $$2 }' $(BUILD)/final.def \
	  > $(REPORTS)/bank_gates.lst)
	python3 scripts/unit_picture.py --def $(BUILD)/final.def --lef $(LEFS) --png $@ \
	  --title "$(LEVEL)  final placement by unit" $(UNIT_MARKS) \
	  > $(LOGS)/unit_picture.log 2>&1 || { tail -20 $(LOGS)/unit_picture.log; exit 1; }
	@cat $(LOGS)/unit_picture.log
	test -s $@

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

CHECK_DEF        ?= $(BUILD)/7_stitch.def
CHECK_CONFIG     ?=

check-floorplan: $(BUILD)/7_stitch.odb
	CHECK_DEF=$(CHECK_DEF) CHECK_CONFIG=$(CHECK_CONFIG) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Each bad input must fail the check. The first placement of the other level
# is one of them, since its utilization lies outside this level's band. The
# 128-word bank derivative's macros are no other level's, so its own first
# placement held to release 1.0's band stands in for that input.
# The other level of a level in the engine's die is the compact derivative,
# whose first placement lies far outside the engine's bands.
OTHER_LEVEL      := $(if $(filter precoder_engine,$(RELEASED_LEVEL)),precoder_engine_compact,precoder_engine)

check-floorplan-cases: $(BUILD)/7_stitch.odb
	sed -f tests/cases/floorplan_turned_bank.sed $(BUILD)/7_stitch.def > $(BUILD)/turned_bank.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/turned_bank.def \
	    > $(LOGS)/case_turned_bank.log 2>&1
	grep -q 'FAIL  orientation' $(LOGS)/case_turned_bank.log
	! $(MAKE) --no-print-directory check-floorplan CHECK_CONFIG=tests/cases/floorplan_top_layer.tcl \
	    > $(LOGS)/case_top_layer.log 2>&1
	grep -q 'FAIL  routing_layers' $(LOGS)/case_top_layer.log
ifeq ($(DERIVATIVE),)
	$(MAKE) --no-print-directory stitch LEVEL=$(OTHER_LEVEL)
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=build/$(OTHER_LEVEL)/7_stitch.def \
	    > $(LOGS)/case_other_level.log 2>&1
	grep 'FAIL  utilization' $(LOGS)/case_other_level.log
else
	! $(MAKE) --no-print-directory check-floorplan CHECK_CONFIG=tests/cases/floorplan_released_band.tcl \
	    > $(LOGS)/case_released_band.log 2>&1
	grep 'FAIL  utilization' $(LOGS)/case_released_band.log
endif
	@echo "check-floorplan-cases: the three bad inputs fail"

# ------------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ------------------------------------------------------------------------------

EQ_NETLIST       ?= $(BUILD)/8_place.v
EQ_DIR           := $(BUILD)/equivalence

equivalence: $(EQ_NETLIST) $(BUILD)/1_synth.v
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
$(BUILD)/final.def: $(BUILD)/final.odb
$(BUILD)/7_stitch.def: $(BUILD)/7_stitch.odb

front:
	signoff run $(SIGNOFF) -j $(THREADS) --out build/signoff/front --only lock,design,bench,mutants,coverage

# ------------------------------------------------------------------------------
# Sign-off of the routed layout
# ------------------------------------------------------------------------------

# The whole run takes about 25 minutes and much memory, so only one runs on a
# machine at a time. Both sign-off and the project's own checks run, and
# either failing fails the target. SIGNOFF_ARGS=--record writes the run's
# figures to runs/signoff.csv.
SIGNOFF_ARGS     ?=

# The 128-word bank derivative is held to release 1.0's outline and pins, but
# sign-off reads its start layout with the derivative's views, which hold no
# fakeram_256x64. Its start is therefore release 1.0's final DEF without the
# eight banks and their pins in the nets, all else as released.
RELEASED_START   := $(BUILD)/released_start.def

$(RELEASED_START): build/$(RELEASED_LEVEL)/final.def scripts/def_without_macros.py
	python3 scripts/def_without_macros.py --def $< --master fakeram_256x64 --out $@

signoff: $(BUILD)/final.gds $(BUILD)/final.def $(VIEWS)/$(VIEW_NAME)_SS.spef $(VIEWS)/$(VIEW_NAME)_FF.spef \
         $(if $(REVISION),released-final) \
         $(if $(DERIVATIVE),$(RELEASED_START))
	@status=0; \
	signoff run $(SIGNOFF) -j $(THREADS) --out build/signoff/$(LEVEL)-full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# A revision replaces its release in the same SoC, whose tree stays balanced
# against the release's clock figures, so it is held to them. The faster
# grade goes into a new product, whose tree is balanced at the grade's clocks
# against the grade's own timing views, so the drop-in check of release
# 1.0's insertion delays and pin loads is left out. Its figures are stated
# in the grade's run records (Precoder Engine Specification, section 13.4).
OWN_STEPS        := own-scan own-scan-case $(if $(filter rev3,$(GATED)),own-scan-gate-case) own-reset-rtl own-reset own-reset-case \
                    own-reset-random own-reset-random-case \
                    own-latency own-latency-case own-cell-mix own-cell-mix-case \
                    own-clock own-clock-case \
                    $(if $(REVISION),own-spares own-spares-case \
                                     $(if $(OWN_VARIANT),,own-clock-dropin own-clock-dropin-case) drop drop-case) \
                    $(if $(OWN_VARIANT)$(filter rev3,$(GATED)),check-floorplan check-floorplan-cases) \
                    $(if $(filter rev3,$(GATED)),power-units idle-power idle-power-case)

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_STEPS); do \
	  echo "own-checks: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "own-checks: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A further draw of sign-off's sampled DRC windows, in a folder of its own,
# for windows that the whole run did not draw
DRC_SEED         ?=

.PHONY: drc-draw
drc-draw: $(BUILD)/final.gds
	@test -n "$(DRC_SEED)" || { echo "drc-draw: give DRC_SEED"; exit 1; }
	signoff run $(SIGNOFF) -j $(THREADS) --only drc --seed $(DRC_SEED) \
	  --out build/signoff/$(LEVEL)-drc-seed$(DRC_SEED)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# CI runs in two rounds of lanes side by side, each lane a list of steps in a
# log of its own. The first round runs the sources and bench of each set of
# sources, beside one lane that builds every level's stitched first
# placement. The second round checks each level in a lane of its own: the
# stitched netlist against the RTL, the constraints on that layout in both
# modes, the floorplan and scan targets, and a revision's spare cells. Every
# step runs, and any failure fails the whole. The faster grade's spare cells
# are checked on its final layout among its own checks, because on its first
# placement two cells in the north pin channel lie 18.98 um from the main
# grid, over the 18 um that its final layout keeps (16.86 um, run 022). The
# 128-word bank derivative's spare cells are checked there too.
CI_DIR           := build/ci
CI_LEVELS        := $(LEVELS) $(REV2_LEVELS) $(FAST_LEVELS) $(SRAM128_LEVELS) $(REV3_LEVELS)
CI_LAYOUT_STEPS  := $(foreach level,$(CI_LEVELS),"stitch LEVEL=$(level)")

# $(call ci_level_steps,LEVEL)
ci_level_steps    = "equivalence LEVEL=$(1) EQ_NETLIST=build/$(1)/7_stitch.v" \
                    "early LEVEL=$(1) EARLY_DEF=build/$(1)/7_stitch.def" \
                    "check-floorplan LEVEL=$(1)" \
                    "check-floorplan-cases LEVEL=$(1)" \
                    $(if $(filter $(1),$(REV2_LEVELS)),"own-spares LEVEL=$(1)" "own-spares-case LEVEL=$(1)") \
                    $(if $(filter $(1),$(REV3_LEVELS)),"own-scan LEVEL=$(1) OWN_NETLIST=build/$(1)/7_stitch.v" \
                                                       "own-scan-gate-case LEVEL=$(1) OWN_NETLIST=build/$(1)/7_stitch.v")

# The front of ECO 2: the patched bench with its bad inputs and mutants,
# sign-off's checks of the sources, and the faster grade's interface patch
CI_ECO2_STEPS    := "eco2-bench" "eco2-bench-cases" "eco2-mutants" "front-eco2" "fast-doc"

# The front of the 128-word bank derivative: its patch applied, the bench
# and latency bench on the patched sources, the wrapper's mutants and
# sign-off's checks of the sources, and its interface patch
CI_SRAM128_STEPS := "sram128-bench" "sram128-latency" "sram128-mutants" "front-sram128" "sram128-doc"

# The front of the third revision: its patch applied, the bench and the
# latency bench with the capture check on the patched sources, the mutants of
# the change and sign-off's checks of the sources, and its interface patch.
# Its level lane adds the shift check with the macro clock count on the
# stitched first placement, and that check's bad input of bank gates that
# test_mode does not open.
CI_REV3_STEPS    := "rev3-bench" "rev3-latency" "rev3-mutants" "front-rev3" "rev3-doc"

# $(call ci_lane,NAME,STEPS)
ci_lane = { passed=0; failed=0; \
  for step in $(2); do \
    echo "ci: make $$step"; \
    if $(MAKE) --no-print-directory $$step < /dev/null; then \
      passed=$$((passed + 1)); \
    else \
      failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
    fi; \
  done; \
  echo "$$passed passed, $$failed failed"; } > $(CI_DIR)/$(1).log 2>&1

CI_LANES         := front front-eco2 front-sram128 front-rev3 layouts $(CI_LEVELS)

ci:
	@$(tool_versions)
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory sram128-sources rev3-sources
	@echo "ci: round 1, lanes front, front-eco2, front-sram128, front-rev3 and layouts"
	@$(call ci_lane,front,"front") & \
	$(call ci_lane,front-eco2,$(CI_ECO2_STEPS)) & \
	$(call ci_lane,front-sram128,$(CI_SRAM128_STEPS)) & \
	$(call ci_lane,front-rev3,$(CI_REV3_STEPS)) & \
	$(call ci_lane,layouts,$(CI_LAYOUT_STEPS)) & \
	wait
	@echo "ci: round 2, lanes $(CI_LEVELS)"
	@$(foreach level,$(CI_LEVELS),$(call ci_lane,$(level),$(call ci_level_steps,$(level))) &) wait
	@passed=0; failed=0; status=0; \
	for lane in $(CI_LANES); do \
	  echo "ci: lane $$lane"; \
	  cat $(CI_DIR)/$$lane.log; \
	  line=$$(tail -n 1 $(CI_DIR)/$$lane.log); \
	  case "$$line" in \
	    *" passed, "*" failed") \
	      passed=$$((passed + $${line%% passed*})); \
	      count=$${line#* passed, }; failed=$$((failed + $${count%% failed})) ;; \
	    *) echo "ci: lane $$lane ended without its count"; status=1 ;; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$status -eq 0

# ------------------------------------------------------------------------------
# Simulation and housekeeping
# ------------------------------------------------------------------------------

# The simulator exits with 0 on BENCH FAIL, so the script judges the run
PLUSARGS         ?=
SIM_LOG          ?= $(BUILD)/sim/$(firstword $(TEST)).log

sim:
	scripts/bench_run.sh $(firstword $(TEST)) $(SIM_LOG) $(call simulate,+test=$(TEST) $(PLUSARGS))

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Hold by class
# ------------------------------------------------------------------------------

# Hold buffers and worst hold slack by class on one saved stage, for the run
# records. The stage is not rebuilt.
HOLD_STAGE       ?= 12_eco
HOLD_TREE         = $(if $(filter 6_% 7_% 8_%,$(HOLD_STAGE)),0,1)

.PHONY: hold-classes
hold-classes:
	@test -f $(BUILD)/$(HOLD_STAGE).odb || { echo "no stage $(HOLD_STAGE) in $(BUILD)"; exit 1; }
	@HOLD_TREE=$(HOLD_TREE) $(call layout,$(BUILD)/$(HOLD_STAGE).odb,$(REPORTS)/hold_classes_$(HOLD_STAGE),scripts/hold_classes.tcl)
	@cat $(REPORTS)/hold_classes_$(HOLD_STAGE).rpt

# Setup figures of one saved stage for a trial's run record: slack by clock,
# failing endpoints by unit, the worst paths with where their time goes, the
# bank reads to the capture registers, the stall path and the paths between
# the clocks. The stage is not rebuilt.
TRIAL_STAGE      ?= 8_place
TRIAL_TREE        = $(if $(filter 6_% 7_% 8_%,$(TRIAL_STAGE)),0,1)

# Boxes of the control units in a final placement, as a level file's spare
# regions
.PHONY: unit-boxes
unit-boxes: $(BUILD)/final.def
	python3 scripts/unit_boxes.py --def $(BUILD)/final.def --lef $(LEFS)

.PHONY: trial-paths
trial-paths:
	@test -f $(BUILD)/$(TRIAL_STAGE).odb || { echo "no stage $(TRIAL_STAGE) in $(BUILD)"; exit 1; }
	@TRIAL_TREE=$(TRIAL_TREE) $(call layout,$(BUILD)/$(TRIAL_STAGE).odb,$(REPORTS)/trial_paths_$(TRIAL_STAGE),scripts/trial_paths.tcl)
	@sed -n '1,/^=====/p' $(REPORTS)/trial_paths_$(TRIAL_STAGE).rpt

# Gcell usage of one saved stage from its routing guides: a map, a picture
# and the usage in the banks' pin channels, held against the router's own
# table and overflowing edges. A stage without guides is routed again as
# the global route stage routes it, with its overflow accepted, and is held
# against that run. A later stage that kept its guides has no such table
# and fails. The stage is not rebuilt.
CONGESTION_STAGE := $(if $(filter file,$(origin TRIAL_STAGE)),10_global_route,$(TRIAL_STAGE))
CONGESTION       := $(REPORTS)/congestion_$(CONGESTION_STAGE)
CONGESTION_ROUTER = $(if $(filter 10_global_route,$(CONGESTION_STAGE)), \
                      --router-log $(LOGS)/10_global_route.log \
                      --router-report $(REPORTS)/global_route_congestion.rpt, \
                      --router-log $(LOGS)/congestion_$(CONGESTION_STAGE).log \
                      --router-report $(CONGESTION).router.rpt)

.PHONY: congestion-map
congestion-map:
	@test -f $(BUILD)/$(CONGESTION_STAGE).odb || { echo "no stage $(CONGESTION_STAGE) in $(BUILD)"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	@$(call layout,$(BUILD)/$(CONGESTION_STAGE).odb,$(CONGESTION),scripts/congestion_map.tcl)
	@python3 scripts/congestion_map.py --guides $(CONGESTION).guide --grid $(CONGESTION).grid \
	  --def $(BUILD)/$(CONGESTION_STAGE).def --csv $(CONGESTION).csv --png $(CONGESTION).png \
	  --rpt $(CONGESTION).rpt --title "$(LEVEL)  $(CONGESTION_STAGE)  global route usage by gcell" \
	  $(CONGESTION_ROUTER) > $(LOGS)/congestion_map_$(CONGESTION_STAGE).log 2>&1; status=$$?; \
	  sed -n '1,/^Gcells above/p;/^Against/,$$p' $(LOGS)/congestion_map_$(CONGESTION_STAGE).log; exit $$status

# Lead of each bank macro's clock over its pin registers, and the slew at
# the macro clock pins and their gates' outputs, at every corner, one
# session a corner
.PHONY: bank-clocks
bank-clocks:
	@test -f $(BUILD)/$(TRIAL_STAGE).odb || { echo "no stage $(TRIAL_STAGE) in $(BUILD)"; exit 1; }
	@for corner in SS TT FF; do \
	  FLOW_CORNERS=$$corner $(call layout,$(BUILD)/$(TRIAL_STAGE).odb,$(REPORTS)/bank_clocks_$(TRIAL_STAGE)_$$corner,scripts/bank_clocks.tcl) & \
	done; wait
	@cat $(foreach corner,SS TT FF,$(REPORTS)/bank_clocks_$(TRIAL_STAGE)_$(corner).rpt)

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

# The specification's case on the final layout, with the workload's activity
# that sign-off wrote for the level. Nothing is rebuilt, and a missing input
# fails the check.
DROP_ODB         ?= $(BUILD)/final.odb
DROP_SPEF        ?= $(VIEWS)/$(VIEW_NAME)_SS.spef
DROP_ACTIVITY    ?= build/signoff/$(LEVEL)-full/activity/activity.tcl
DROP_OUT         ?= $(REPORTS)/drop
DROP_WORK        ?= $(BUILD)/drop
DROP_CASE        := $(BUILD)/drop_case
# A revision must stay within the block's share of the drop, as its released
# level did, and every other level within the specification's limit
DROP_LIMIT       ?= $(if $(REVISION),0.5,3.0)
# The power of a bank is the level's limit, 4 mW at 1105.92 MHz and 4.45 mW
# at the faster grade's clock. The 128-word bank derivative's limit spreads
# a bank's 4 mW over its two macros, so its case takes the power of each
# macro from its settings file.
DROP_LEVEL_MW     = $(shell sed -n 's/^set  *drop_macro_mw  *\([0-9.]*\) *$$/\1/p' flow/levels/$(BASE_LEVEL).tcl)
DROP_BANK_MW     ?= $(or $(DROP_LEVEL_MW),$(shell python3 -c "import tomllib; \
                      print(tomllib.load(open('signoff/$(LEVEL).limits.toml', 'rb'))['power']['macro_mw']['$(SRAM_CELL)'])"))

drop:
	@mkdir -p $(LOGS) $(dir $(DROP_OUT))
	@rm -f $(DROP_OUT).rpt
	@for file in $(DROP_ODB) $(DROP_SPEF) $(DROP_ACTIVITY); do \
	  test -f $$file || { echo "DROP FAIL no input $$file" | tee $(DROP_OUT).rpt; exit 1; }; \
	done
	@test -n "$(DROP_BANK_MW)" || { echo "DROP FAIL no bank power in signoff/$(LEVEL).limits.toml" | tee $(DROP_OUT).rpt; exit 1; }
	@FLOW_CORNERS=SS DROP_SPEF=$(DROP_SPEF) DROP_ACTIVITY=$(DROP_ACTIVITY) DROP_WORK=$(DROP_WORK) \
	  DROP_LIMIT=$(DROP_LIMIT) DROP_BANK_MW=$(DROP_BANK_MW) \
	  $(call layout,$(DROP_ODB),$(DROP_OUT),scripts/ir_drop.tcl)
	@cat $(DROP_OUT).rpt
	@test "$$(tail -1 $(DROP_OUT).rpt)" = "DROP PASS"

# VDD keeps one M7 strap of fifteen, so its grid stays connected and must
# fail on the drop, while VSS passes
drop-case:
	@test -f $(DROP_ODB) || { echo "DROP FAIL no layout $(DROP_ODB)"; exit 1; }
	@mkdir -p $(DROP_CASE)
	@$(call layout,$(DROP_ODB),$(DROP_CASE)/drop_m7_straps,tests/cases/drop_m7_straps.tcl)
	! $(MAKE) --no-print-directory drop DROP_ODB=$(DROP_CASE)/drop_m7_straps.odb \
	    DROP_OUT=$(DROP_CASE)/drop_case DROP_WORK=$(DROP_CASE) > $(DROP_CASE)/drop_case.log 2>&1
	grep '^DROP FAIL VDD [0-9.]*% over the limit ' $(DROP_CASE)/drop_case.rpt
	grep '^VSS PASS ' $(DROP_CASE)/drop_case.rpt
	! grep '^DROP FAIL ' $(DROP_CASE)/drop_case.rpt | \
	  grep -v -e '^DROP FAIL VDD [0-9.]*% over the limit ' -e '^DROP FAIL 1 fault$$'
	@echo "DROP case_m7_straps failed as it must"

# ------------------------------------------------------------------------------
# Own checks on a layout
# ------------------------------------------------------------------------------

# Every check takes the latest layout of the build unless OWN_NETLIST or
# OWN_DEF names another, and fails where none exists.
own_latest       = $(lastword $(wildcard $(addprefix $(BUILD)/,7_stitch.$(1) 8_place.$(1) \
                     9_*.$(1) 1[0-9]_*.$(1) final.$(1))))
OWN_NETLIST      ?= $(call own_latest,v)
OWN_DEF          ?= $(call own_latest,def)
OWN_FIRST_DEF    ?= build/$(BASE_LEVEL)/6_global_place.def
OWN_SCAN_REPORT  ?= $(REPORTS)/scan_chains.rpt
OWN_SLVT_LIMIT   ?=
OWN_UTIL_LIMIT   ?=

OWN_DIR          := $(BUILD)/own
OWN_RUN           = $(OWN_DIR)/$(basename $(notdir $(OWN_NETLIST)))

.PHONY: own-scan own-scan-case own-scan-gate-case own-reset-rtl own-reset own-reset-case own-reset-random \
        own-reset-random-case own-latency own-latency-case own-cell-mix own-cell-mix-case \
        own-clock own-clock-case own-clock-dropin own-clock-dropin-case own-spares own-spares-case

own_need_netlist = test -n "$(OWN_NETLIST)" -a -f "$(OWN_NETLIST)" || \
  { echo "OWN FAIL no layout netlist ('$(OWN_NETLIST)'), run make place or give OWN_NETLIST"; exit 1; }

# Cell models of a netlist
CELL_MODELS      := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                      asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                      asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
OWN_CELLS        := $(OWN_DIR)/cells.v
NETLIST_MODELS   := $(OWN_CELLS) $(SRAM_MODEL)

# The cell models of the kit cover RVT only, so the LVT and SLVT cells are
# renamed copies, and the guards in the models define the primitives of the
# flops once. Each flop output is delayed by 10 ps, so that a flop behind a
# clock gate, whose clock arrives a few zero-delay gates later, cannot take
# the new value of a flop on the plain clock at the same edge.
$(OWN_CELLS): $(CELL_MODELS)
	@mkdir -p $(@D)
	@for flavor in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	      -e 's/^\(\s*buf \)(\(QN\?\), \(int_fwire_IQN\?\));/\1#(0.01) (\2, \3);/' $^; \
	done > $@.new
	@mv $@.new $@

# The simulation macro takes its design from RTL, so a netlist stands in for
# it in the netlist runs.

# Scan shift through every chain of a netlist. The bench holds test_mode
# high, which +test_mode tells the models of gated macros.
own-scan: RTL        = $(OWN_NETLIST)
own-scan: SIM_MODELS = $(NETLIST_MODELS)
own-scan: BENCH      = $(TB_DIR)/scan_shift_tb.sv
own-scan: BENCH_TOP  = scan_shift_tb
own-scan: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(OWN_RUN)
	@python3 scripts/scan_shift.py plan --netlist $(OWN_NETLIST) --report $(OWN_SCAN_REPORT) \
	  --out $(OWN_RUN)/scan_plusargs.f
	@$(call simulate,$$(cat $(OWN_RUN)/scan_plusargs.f) +test_mode) > $(OWN_RUN)/scan_shift.log 2>&1; \
	  python3 scripts/scan_shift.py verdict --report $(OWN_SCAN_REPORT) \
	    --log $(OWN_RUN)/scan_shift.log --status $$? $(if $(filter rev3,$(GATED)),--macro-clocks 8)

# Control outputs after a minimum reset from X
own-reset-rtl: BENCH     = $(TB_DIR)/reset_x_tb.sv
own-reset-rtl: BENCH_TOP = reset_x_tb
own-reset-rtl:
	@mkdir -p $(OWN_DIR)/rtl
	@$(call simulate,+label=reset_rtl) > $(OWN_DIR)/rtl/reset_x.log 2>&1; \
	  scripts/reset_x.sh reset_rtl $(OWN_DIR)/rtl/reset_x.log $$?

# Reset runs of the sign-off bench on the RTL from random start states, with
# the engine's assertions on. Without the bench's assertion control both start
# seeds fire assertions in all four units that hold them.
OWN_RANDOM_TESTS ?= reset_min reset_core
OWN_RANDOM_SEEDS ?= 14 16

own-reset-random:
	@mkdir -p $(OWN_DIR)/random
	@status=0; \
	for test in $(OWN_RANDOM_TESTS); do \
	  for seed in $(OWN_RANDOM_SEEDS); do \
	    scripts/bench_run.sh -q -t OWN -a '$(sim_assertion_failed)' \
	      reset_random_$${test}_$$seed $(OWN_DIR)/random/$${test}_$$seed.log \
	      $(call simulate_random,+test=$$test,$$seed) || status=1; \
	  done; \
	done; \
	exit $$status

own-reset: RTL        = $(OWN_NETLIST)
own-reset: SIM_MODELS = $(NETLIST_MODELS)
own-reset: BENCH      = $(TB_DIR)/reset_x_tb.sv
own-reset: BENCH_TOP  = reset_x_tb
own-reset: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(OWN_RUN)
	@$(call simulate,+label=reset_netlist) > $(OWN_RUN)/reset_x.log 2>&1; \
	  scripts/reset_x.sh reset_netlist $(OWN_RUN)/reset_x.log $$?

# Bank read to output register latency of a netlist
OWN_LATENCY_VECTORS ?= random
OWN_LATENCY_LIMIT   ?= 9

# The bench finds the banks of a flat netlist only when NETLIST is defined,
# so a header in the run's folder defines it ahead of the bench. A run that
# stops at the bench's error limit prints no distribution.
own-latency: RTL        = $(OWN_NETLIST)
own-latency: SIM_MODELS = $(NETLIST_MODELS)
own-latency: BENCH      = $(addprefix $(TB_DIR)/,precoder_if.sv bench_pkg.sv bench_agents_pkg.sv \
                          bench_runs_pkg.sv) $(OWN_RUN)/netlist.svh $(TB_DIR)/latency_tb.sv
own-latency: BENCH_TOP  = latency_tb
own-latency: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(OWN_RUN)
	@printf '`define NETLIST\n' > $(OWN_RUN)/netlist.svh
	@echo "OWN latency_netlist $(basename $(notdir $(OWN_NETLIST)))"
	@echo "OWN latency_vectors $(OWN_LATENCY_VECTORS)"
	@$(call simulate,+vectors=$(OWN_LATENCY_VECTORS) +limit=$(OWN_LATENCY_LIMIT)) \
	  > $(OWN_RUN)/latency.log 2>&1; \
	awk -v limit=$(OWN_LATENCY_LIMIT) -v status=$$? -v file=$(OWN_RUN)/latency.log \
	  -v note='$(sim_note_prefix)' ' \
	  index($$0, note) != 1 { last = $$0 } \
	  /^bench: latency -?[0-9]+ cycles: [0-9]+ weights$$/ { \
	    if (!total || $$3 < low) low = $$3; \
	    if (!total || $$3 > high) high = $$3; \
	    count[$$3] = $$5; total += $$5; next } \
	  /^bench: latency / { unparsed = $$0; next } \
	  /^BENCH ERROR in cycle [0-9]+: weight [0-9]+ left -?[0-9]+ cycles after its bank read$$/ { \
	    if (!late || $$9 > late_max) late_max = $$9; \
	    if (!late++) late_text = substr($$0, index($$0, "weight")); next } \
	  /^BENCH ERROR / { if (!other++) other_text = substr($$0, 13); next } \
	  /^bench: [0-9]+ report beats, [0-9]+ load beats, [0-9]+ weights, [0-9]+ cycles$$/ { \
	    received = $$8 } \
	  END { \
	    passed = last == "BENCH PASS"; \
	    for (latency = low; total && latency <= high; latency++) \
	      if (latency in count) printf "OWN latency_%d %d\n", latency, count[latency]; \
	    if (late && (!total || late_max > high)) high = late_max; \
	    if (total || late) printf "OWN latency_max %d\n", high; \
	    printf "OWN latency_weights %d\n", total; \
	    for (latency in count) if (latency + 0 > limit) over += count[latency]; \
	    if (status) { faults++; \
	      print "OWN FAIL latency_run the simulation exited with " status ", see " file } \
	    if (late) { faults++; \
	      printf "OWN FAIL latency_limit %s (limit %d, first of %d errors)\n", late_text, limit, late } \
	    else if (over) { faults++; \
	      printf "OWN FAIL latency_limit %d weights over %d cycles\n", over, limit } \
	    if (other) { faults++; print "OWN FAIL latency_bench " other_text } \
	    if (unparsed != "") { faults++; print "OWN FAIL latency_bench unparsed line: " unparsed } \
	    if (!late && !other && !passed) { faults++; \
	      print "OWN FAIL latency_bench the testbench did not pass, see " file } \
	    if (!late && !total) { faults++; print "OWN FAIL latency_none no weight was measured" } \
	    if (passed && received != total) { faults++; \
	      printf "OWN FAIL latency_bench %d weights received, %d measured\n", received, total } \
	    if (!faults) print "OWN latency PASS"; \
	    exit (faults > 0) }' $(OWN_RUN)/latency.log

# SLVT share and utilization at the first placement and on the latest layout
# $(call cell_mix,DEF,STAGE,UTIL_CHECKED)
cell_mix = CELL_MIX_DEF=$(1) CELL_MIX_STAGE=$(2) CELL_MIX_UTIL_CHECKED=$(3) \
  CELL_MIX_SLVT_LIMIT=$(OWN_SLVT_LIMIT) CELL_MIX_UTIL_LIMIT=$(OWN_UTIL_LIMIT) \
  openroad -no_init -exit scripts/cell_mix.tcl > $(OWN_DIR)/cell_mix_$(2).log 2>&1; \
  code=$$?; grep '^OWN ' $(OWN_DIR)/cell_mix_$(2).log || tail -20 $(OWN_DIR)/cell_mix_$(2).log; \
  test $$code -eq 0 && grep -q '^OWN $(2)_util_pct ' $(OWN_DIR)/cell_mix_$(2).log

own-cell-mix:
	@mkdir -p $(OWN_DIR)
	@echo "OWN first_layout $(basename $(notdir $(OWN_FIRST_DEF)))"
	@echo "OWN latest_layout $(basename $(notdir $(OWN_DEF)))"
	@status=0; \
	{ $(call cell_mix,$(OWN_FIRST_DEF),first,1); } || status=1; \
	{ $(call cell_mix,$(OWN_DEF),latest,0); } || status=1; \
	exit $$status

# Clock insertion delay, skew and balance in both modes at every corner, one
# session each. The kit has one set of RC rules, so the SS parasitics serve
# TT too.
OWN_CLOCK_MODES  ?= func scan_shift
OWN_CLOCK_CORNERS ?= SS TT FF
OWN_CLOCK_SPEF_SS ?= $(VIEWS)/$(VIEW_NAME)_SS.spef
OWN_CLOCK_SPEF_TT ?= $(OWN_CLOCK_SPEF_SS)
OWN_CLOCK_SPEF_FF ?= $(VIEWS)/$(VIEW_NAME)_FF.spef
OWN_CLOCK_LIMIT  ?= 30
OWN_CLOCK_JOBS   ?= 3

own_clock_sdc_func       := $(FUNC_SDC)
own_clock_sdc_scan_shift := $(SCAN_SDC)
own_clock_runs    = $(foreach mode,$(OWN_CLOCK_MODES),$(foreach corner,$(OWN_CLOCK_CORNERS),$(mode)_$(corner)))

own-clock:
	@mkdir -p $(OWN_DIR)/clock
	@echo "OWN clock_layout $(basename $(notdir $(OWN_DEF)))"
	@rm -f $(addprefix $(OWN_DIR)/clock/,$(addsuffix .log,$(own_clock_runs)) \
	  $(addsuffix .status,$(own_clock_runs)))
	@printf '%s\n' $(foreach mode,$(OWN_CLOCK_MODES),$(foreach corner,$(OWN_CLOCK_CORNERS), \
	    "$(mode) $(corner) $(or $(own_clock_sdc_$(mode)),none) $(or $(OWN_CLOCK_SPEF_$(corner)),none)")) | \
	  xargs -P $(OWN_CLOCK_JOBS) -L 1 sh -c 'CLOCK_MODE=$$0 CLOCK_CORNER=$$1 CLOCK_SDC=$$2 \
	    CLOCK_SPEF=$$3 CLOCK_DEF=$(OWN_DEF) CLOCK_DIR=$(OWN_DIR)/clock CLOCK_BALANCE_LIMIT=$(OWN_CLOCK_LIMIT) \
	    openroad -no_init -exit scripts/clock_report.tcl > $(OWN_DIR)/clock/$$0_$$1.log 2>&1; \
	    echo $$? > $(OWN_DIR)/clock/$$0_$$1.status'
	@status=0; \
	for run in $(own_clock_runs); do \
	  log=$(OWN_DIR)/clock/$$run.log; \
	  grep '^OWN ' $$log || tail -20 $$log; \
	  if test "$$(cat $(OWN_DIR)/clock/$$run.status)" != 0 || ! grep -qx "OWN clock_$$run PASS" $$log; then \
	    echo "OWN FAIL clock_$$run the session did not pass, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Spare groups of a second revision against the floorplan's list, their ties,
# clocks and chains in the netlist, and their reach over the logic cells,
# whose distance to the main grid is limited in um. Clock and hold buffers
# count as logic cells.
OWN_SPARES_LIST     ?= $(REPORTS)/spares.rpt
OWN_SPARES_DISTANCE ?= 18

own-spares:
	@python3 scripts/spare_check.py --list "$(OWN_SPARES_LIST)" --def "$(OWN_DEF)" \
	  --netlist "$(OWN_NETLIST)" --scan-report "$(OWN_SCAN_REPORT)" \
	  --distance $(OWN_SPARES_DISTANCE) --lef $(LEFS)

# Sign-off's DRC draws of the final layout. The whole run's draw is taken
# unless DRC_DRAWS names others, such as seeded runs.
DRC_DRAWS           ?= build/signoff/$(LEVEL)-full/drc

# The windows that the DRC draws covered on a new layout, and every window
# that none of them drew
.PHONY: drc-windows
drc-windows:
	@python3 scripts/drc_windows.py --def $(BUILD)/final.def --list-undrawn $(DRC_DRAWS)

# A second revision against the clock figures of its released level, in the
# functional mode at every corner, with the level file's released figures.
# The limit in ps bounds each mean insertion delay's difference.
OWN_CLOCK_DROPIN_LIMIT   ?= 10
OWN_CLOCK_DROPIN_CORNERS ?= SS TT FF
own_dropin_runs           = $(addprefix $(OWN_DIR)/clock_dropin/func_,$(OWN_CLOCK_DROPIN_CORNERS))

own-clock-dropin:
	@test -n "$(REVISION)" || \
	  { echo "OWN FAIL clock_dropin $(LEVEL) is no second revision, so it has no released clock figures"; exit 1; }
	@mkdir -p $(OWN_DIR)/clock_dropin
	@echo "OWN clock_dropin_layout $(basename $(notdir $(OWN_DEF)))"
	@echo "OWN clock_dropin_released $(RELEASED_LEVEL)"
	@rm -f $(addsuffix .log,$(own_dropin_runs)) $(addsuffix .status,$(own_dropin_runs))
	@printf '%s\n' $(foreach corner,$(OWN_CLOCK_DROPIN_CORNERS),"$(corner) $(or $(OWN_CLOCK_SPEF_$(corner)),none)") | \
	  xargs -P $(OWN_CLOCK_JOBS) -L 1 sh -c 'CLOCK_MODE=func CLOCK_CORNER=$$0 CLOCK_SDC=$(own_clock_sdc_func) \
	    CLOCK_SPEF=$$1 CLOCK_DEF=$(OWN_DEF) CLOCK_DIR=$(OWN_DIR)/clock_dropin CLOCK_BALANCE_LIMIT=$(OWN_CLOCK_LIMIT) \
	    CLOCK_DROPIN_LIMIT=$(OWN_CLOCK_DROPIN_LIMIT) openroad -no_init -threads 1 -exit scripts/clock_report.tcl \
	    > $(OWN_DIR)/clock_dropin/func_$$0.log 2>&1; echo $$? > $(OWN_DIR)/clock_dropin/func_$$0.status'
	@status=0; \
	for corner in $(OWN_CLOCK_DROPIN_CORNERS); do \
	  log=$(OWN_DIR)/clock_dropin/func_$$corner.log; \
	  grep '^OWN ' $$log || tail -20 $$log; \
	  if test "$$(cat $(OWN_DIR)/clock_dropin/func_$$corner.status)" != 0 || \
	     ! grep -qx "OWN clock_dropin_$$corner PASS" $$log; then \
	    echo "OWN FAIL clock_dropin_$$corner the session did not pass, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each bad input must fail its check
own-scan-case: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(OWN_DIR)/cases
	sed -f tests/cases/own_scan_open_si.sed $(OWN_NETLIST) > $(OWN_DIR)/cases/scan_open_si.v
	! cmp -s $(OWN_NETLIST) $(OWN_DIR)/cases/scan_open_si.v
	! $(MAKE) --no-print-directory own-scan OWN_NETLIST=$(OWN_DIR)/cases/scan_open_si.v \
	    > $(OWN_DIR)/cases/scan_open_si.log 2>&1
	grep -q '^OWN FAIL scan_chain_' $(OWN_DIR)/cases/scan_open_si.log
	@echo "OWN case_scan_open_si failed as it must"

# On the third revision, the eight bank clock gates with their test input
# tied low must fail the macro clock count while every chain still shifts
own-scan-gate-case: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(OWN_DIR)/cases
	sed -f tests/cases/own_scan_gate_closed.sed $(OWN_NETLIST) > $(OWN_DIR)/cases/scan_gate_closed.v
	test $$(diff $(OWN_NETLIST) $(OWN_DIR)/cases/scan_gate_closed.v | grep -c "^> .*\.SE(1'b0)") -eq 8
	! $(MAKE) --no-print-directory own-scan OWN_NETLIST=$(OWN_DIR)/cases/scan_gate_closed.v \
	    > $(OWN_DIR)/cases/scan_gate_closed.log 2>&1
	grep -q '^OWN FAIL scan_macro_clock_' $(OWN_DIR)/cases/scan_gate_closed.log
	! grep -q '^OWN FAIL scan_chain_' $(OWN_DIR)/cases/scan_gate_closed.log
	@echo "OWN case_scan_gate_closed failed as it must"

own-reset-case: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(OWN_DIR)/cases
	sed -f tests/cases/own_reset_cut.sed $(OWN_NETLIST) > $(OWN_DIR)/cases/reset_cut.v
	! cmp -s $(OWN_NETLIST) $(OWN_DIR)/cases/reset_cut.v
	! $(MAKE) --no-print-directory own-reset OWN_NETLIST=$(OWN_DIR)/cases/reset_cut.v \
	    > $(OWN_DIR)/cases/reset_cut.log 2>&1
	grep -q '^OWN FAIL reset_netlist s_axil_arready ' $(OWN_DIR)/cases/reset_cut.log
	@echo "OWN case_reset_cut failed as it must"

# A store that never marks its buffer busy must fire commit_unopened, which
# the bench alone does not see
OWN_STORE_RTL    := $(filter %/coefficient_store.sv,$(RTL))
OWN_CASE_STORE   := $(OWN_DIR)/cases/rtl/coefficient_store.sv
OWN_CASE_SEED    := $(firstword $(OWN_RANDOM_SEEDS))

own-reset-random-case:
	@mkdir -p $(dir $(OWN_CASE_STORE))
	sed -f tests/cases/own_random_store_busy.sed $(OWN_STORE_RTL) > $(OWN_CASE_STORE)
	! cmp -s $(OWN_STORE_RTL) $(OWN_CASE_STORE)
	! $(MAKE) --no-print-directory own-reset-random OWN_DIR=$(OWN_DIR)/cases \
	    RTL="$(patsubst $(OWN_STORE_RTL),$(OWN_CASE_STORE),$(RTL))" \
	    OWN_RANDOM_TESTS=reset_min OWN_RANDOM_SEEDS=$(OWN_CASE_SEED) > $(OWN_DIR)/cases/store_busy.log 2>&1
	grep '^OWN FAIL reset_random_reset_min_$(OWN_CASE_SEED) [0-9]* assertions failed' \
	  $(OWN_DIR)/cases/store_busy.log
	grep -q 'u_coefficient_store\.commit_unopened' $(OWN_DIR)/cases/random/reset_min_$(OWN_CASE_SEED).log
	@echo "OWN case_store_busy failed as it must"

# The limit of 8 must fail on the latency alone, since a quarter of the
# weights take 9 cycles
own-latency-case: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(OWN_DIR)/cases
	! $(MAKE) --no-print-directory own-latency OWN_LATENCY_LIMIT=8 OWN_DIR=$(OWN_DIR)/cases \
	    > $(OWN_DIR)/cases/latency_limit.log 2>&1
	grep '^OWN FAIL latency_limit ' $(OWN_DIR)/cases/latency_limit.log
	! grep '^OWN FAIL ' $(OWN_DIR)/cases/latency_limit.log | grep -v '^OWN FAIL latency_limit '
	@echo "OWN case_latency_limit failed as it must"

own-cell-mix-case:
	@mkdir -p $(OWN_DIR)/cases
	! $(MAKE) --no-print-directory own-cell-mix OWN_SLVT_LIMIT=1 OWN_DIR=$(OWN_DIR)/cases \
	    > $(OWN_DIR)/cases/slvt_limit.log 2>&1
	grep -q '^OWN FAIL latest slvt_pct ' $(OWN_DIR)/cases/slvt_limit.log
	! $(MAKE) --no-print-directory own-cell-mix OWN_UTIL_LIMIT=40 OWN_DIR=$(OWN_DIR)/cases \
	    > $(OWN_DIR)/cases/util_limit.log 2>&1
	grep -q '^OWN FAIL first util_pct ' $(OWN_DIR)/cases/util_limit.log
	@echo "OWN case_cell_mix_limits failed as they must"

# A balance limit of 1 ps must fail on the mean arrivals alone. One session
# is enough for that.
own-clock-case:
	@mkdir -p $(OWN_DIR)/cases
	! $(MAKE) --no-print-directory own-clock OWN_CLOCK_LIMIT=1 OWN_CLOCK_MODES=func \
	    OWN_CLOCK_CORNERS=SS OWN_DIR=$(OWN_DIR)/cases > $(OWN_DIR)/cases/clock_limit.log 2>&1
	grep '^OWN FAIL clock_func_SS mean arrivals ' $(OWN_DIR)/cases/clock_limit.log
	! grep '^OWN FAIL ' $(OWN_DIR)/cases/clock_limit.log | \
	  grep -v -e '^OWN FAIL clock_func_SS mean arrivals ' -e '^OWN FAIL clock_func_SS the session '
	@echo "OWN case_clock_limit failed as it must"

# A spare NAND2 driving the interrupt output, and a spare moved by one site
# (54 dbu), must each fail on that alone
OWN_SPARES_CASES := $(OWN_DIR)/cases/spares

own-spares-case:
	@$(own_need_netlist)
	@test -n "$(OWN_DEF)" -a -f "$(OWN_DEF)" || { echo "OWN FAIL no layout DEF ('$(OWN_DEF)')"; exit 1; }
	@mkdir -p $(OWN_SPARES_CASES)
	sed -f tests/cases/own_spares_nand_output.sed $(OWN_NETLIST) > $(OWN_SPARES_CASES)/nand_output.v
	! cmp -s $(OWN_NETLIST) $(OWN_SPARES_CASES)/nand_output.v
	! $(MAKE) --no-print-directory own-spares OWN_NETLIST=$(OWN_SPARES_CASES)/nand_output.v \
	    > $(OWN_SPARES_CASES)/nand_output.log 2>&1
	grep '^OWN FAIL spares_gate_output spare_g00_nand0 Y ' $(OWN_SPARES_CASES)/nand_output.log
	! grep '^OWN FAIL ' $(OWN_SPARES_CASES)/nand_output.log | \
	  grep -v '^OWN FAIL spares_gate_output spare_g00_nand0 Y '
	awk '$$1 == "-" && $$2 == "spare_g00_nand0" && $$4 == "+" { $$7 += 54 } { print }' \
	  $(OWN_DEF) > $(OWN_SPARES_CASES)/moved.def
	! cmp -s $(OWN_DEF) $(OWN_SPARES_CASES)/moved.def
	! $(MAKE) --no-print-directory own-spares OWN_DEF=$(OWN_SPARES_CASES)/moved.def \
	    > $(OWN_SPARES_CASES)/moved.log 2>&1
	grep '^OWN FAIL spares_moved spare_g00_nand0 ' $(OWN_SPARES_CASES)/moved.log
	! grep '^OWN FAIL ' $(OWN_SPARES_CASES)/moved.log | grep -v '^OWN FAIL spares_moved spare_g00_nand0 '
	@echo "OWN case_spares_nand_output and case_spares_moved failed as they must"

# A drop-in limit of 0.01 ps must fail on the insertion delays alone, in the
# SS session
own-clock-dropin-case:
	@mkdir -p $(OWN_DIR)/cases
	! $(MAKE) --no-print-directory own-clock-dropin OWN_CLOCK_DROPIN_LIMIT=0.01 OWN_CLOCK_DROPIN_CORNERS=SS \
	    OWN_DIR=$(OWN_DIR)/cases > $(OWN_DIR)/cases/clock_dropin_limit.log 2>&1
	grep '^OWN FAIL clock_dropin_[a-z_]*_clk_SS [0-9.]* ps differs from the released ' \
	  $(OWN_DIR)/cases/clock_dropin_limit.log
	! grep '^OWN FAIL ' $(OWN_DIR)/cases/clock_dropin_limit.log | \
	  grep -v -e '^OWN FAIL clock_dropin_[a-z_]*_clk_SS [0-9.]* ps differs from the released ' \
	    -e '^OWN FAIL clock_dropin_SS the session '
	@echo "OWN case_clock_dropin_limit failed as it must"

# ------------------------------------------------------------------------------
# Build with four MAC lanes
# ------------------------------------------------------------------------------

# The build runs from a copy of the RTL that differs from rtl/ in MAC_LANES
# alone, because the benches set no parameter of the engine. Each row is then
# read twice and a report of four layers and 38 units takes 19,456 cycles.
LANES4_DIR       := $(BUILD)/lanes4
LANES4_SOURCES   := $(RTL)
LANES4_RTL       := $(addprefix $(LANES4_DIR)/rtl/,$(notdir $(LANES4_SOURCES)))
LANES4_CYCLES    ?= 19456
LANES4_LIMIT     ?= 9
LANES4_STEPS     := bench-4lane-latency bench-4lane-workload bench-4lane-random \
                    bench-4lane-corrupt

.PHONY: bench-4lane lanes4-rtl $(LANES4_STEPS)

bench-4lane:
	@passed=0; failed=0; \
	for step in $(LANES4_STEPS); do \
	  echo "bench-4lane: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "bench-4lane: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The copy must differ from the package in exactly the one line of MAC_LANES
lanes4-rtl:
	@rm -rf $(LANES4_DIR)/rtl
	@mkdir -p $(LANES4_DIR)/rtl
	@cp $(LANES4_SOURCES) $(LANES4_DIR)/rtl/
	@sed -i 's/^\( *localparam int MAC_LANES *= *\)8;/\14;/' $(LANES4_DIR)/rtl/precoder_pkg.sv
	@diff $(filter %/precoder_pkg.sv,$(LANES4_SOURCES)) $(LANES4_DIR)/rtl/precoder_pkg.sv \
	  | grep '^[<>]' > $(LANES4_DIR)/rtl.diff; \
	if test "$$(wc -l < $(LANES4_DIR)/rtl.diff)" -eq 2 && \
	   grep -q '^< *localparam int MAC_LANES *= *8;' $(LANES4_DIR)/rtl.diff && \
	   grep -q '^> *localparam int MAC_LANES *= *4;' $(LANES4_DIR)/rtl.diff; then \
	  echo "LANES4 rtl $(LANES4_DIR)/rtl, MAC_LANES 8 to 4"; \
	else \
	  echo "LANES4 FAIL rtl the copy of the package does not differ in MAC_LANES alone:"; \
	  cat $(LANES4_DIR)/rtl.diff; exit 1; \
	fi

# Bank read to output register latency, with the same bench as own-latency
bench-4lane-latency: RTL       = $(LANES4_RTL)
bench-4lane-latency: BENCH     = tb/precoder_if.sv tb/bench_pkg.sv tb/bench_agents_pkg.sv \
                                 tb/bench_runs_pkg.sv tb/latency_tb.sv
bench-4lane-latency: BENCH_TOP = latency_tb
bench-4lane-latency: lanes4-rtl
	@$(call simulate,+vectors=random +limit=$(LANES4_LIMIT)) > $(LANES4_DIR)/latency.log 2>&1; \
	awk -v limit=$(LANES4_LIMIT) -v status=$$? -v file=$(LANES4_DIR)/latency.log \
	  -v note='$(sim_note_prefix)' ' \
	  index($$0, note) != 1 { last = $$0 } \
	  /^bench: latency -?[0-9]+ cycles: [0-9]+ weights$$/ { \
	    if (!total || $$3 < low) low = $$3; \
	    if (!total || $$3 > high) high = $$3; \
	    count[$$3] = $$5; total += $$5; next } \
	  /^bench: latency / { unparsed = $$0; next } \
	  /^BENCH ERROR / { if (!errors++) first = substr($$0, 13); next } \
	  END { \
	    passed = last == "BENCH PASS"; \
	    for (latency = low; total && latency <= high; latency++) \
	      if (latency in count) printf "LANES4 latency_%d %d\n", latency, count[latency]; \
	    if (total) printf "LANES4 latency_max %d\n", high; \
	    printf "LANES4 latency_weights %d\n", total; \
	    if (status) { faults++; \
	      print "LANES4 FAIL latency the simulation exited with " status ", see " file } \
	    if (errors) { faults++; \
	      printf "LANES4 FAIL latency %d errors, the first: %s\n", errors, first } \
	    if (total && high > limit) { faults++; \
	      printf "LANES4 FAIL latency_limit up to %d cycles, limit %d\n", high, limit } \
	    if (unparsed != "") { faults++; print "LANES4 FAIL latency unparsed line: " unparsed } \
	    if (!passed) { faults++; \
	      print "LANES4 FAIL latency the last line is not BENCH PASS, see " file } \
	    if (!errors && !total) { faults++; print "LANES4 FAIL latency no weight was measured" } \
	    if (!faults) print "LANES4 latency PASS"; \
	    exit (faults > 0) }' $(LANES4_DIR)/latency.log

# Top-level testbench on the copy, where a given report figure must match
# $(call lanes4_bench,RUN,PLUSARGS,REPORT_CYCLES)
lanes4_bench = $(call simulate,$(2)) > $(LANES4_DIR)/$(1).log 2>&1; \
  awk -v run=$(1) -v cycles=$(3) -v status=$$? -v file=$(LANES4_DIR)/$(1).log ' \
    { last = $$0 } \
    /^FIGURE report_cycles [0-9]+$$/ { figure = $$3; figures++; next } \
    /^FIGURE / { unparsed = $$0; next } \
    /^BENCH ERROR / { if (!errors++) first = substr($$0, 13); next } \
    END { \
      passed = last == "BENCH PASS"; \
      if (figures) printf "LANES4 report_cycles %d\n", figure; \
      if (status) { faults++; \
        print "LANES4 FAIL " run " the simulation exited with " status ", see " file } \
      if (errors) { faults++; \
        printf "LANES4 FAIL %s %d errors, the first: %s\n", run, errors, first } \
      if (unparsed != "") { faults++; print "LANES4 FAIL " run " unparsed line: " unparsed } \
      if (!passed) { faults++; \
        print "LANES4 FAIL " run " the last line is not BENCH PASS, see " file } \
      if (cycles != "" && figures != 1) { faults++; \
        printf "LANES4 FAIL %s %d report_cycles figures, expected one\n", run, figures } \
      else if (cycles != "" && figure != cycles) { faults++; \
        printf "LANES4 FAIL %s report_cycles %d, expected %d\n", run, figure, cycles } \
      if (!faults) print "LANES4 " run " PASS"; \
      exit (faults > 0) }' $(LANES4_DIR)/$(1).log

# Each row is read twice, so the workload gives one weight in every two cycles
bench-4lane-workload: RTL = $(LANES4_RTL)
bench-4lane-workload: lanes4-rtl
	@$(call lanes4_bench,workload,+test=workload +rate=2,$(LANES4_CYCLES))

bench-4lane-random: RTL = $(LANES4_RTL)
bench-4lane-random: lanes4-rtl
	@$(call lanes4_bench,random,+test=random +seed=1,)

# A weight flipped on purpose must fail the run, and alone
bench-4lane-corrupt: RTL = $(LANES4_RTL)
bench-4lane-corrupt: lanes4-rtl
	@$(call simulate,+test=random +seed=1 +corrupt=0) > $(LANES4_DIR)/corrupt.log 2>&1; \
	if grep -q '^BENCH ERROR in cycle [0-9]*: weight 0 (.*): got ' $(LANES4_DIR)/corrupt.log && \
	   tail -n 1 $(LANES4_DIR)/corrupt.log | grep -qx 'BENCH FAIL after 1 errors'; then \
	  echo "LANES4 corrupt weight 0 failed the weight check alone, as it must"; \
	else \
	  echo "LANES4 FAIL corrupt weight 0 flipped on purpose did not fail alone, see $(LANES4_DIR)/corrupt.log"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# ECO 1 sources
# ------------------------------------------------------------------------------

# ECO 1 changes rtl/ and tb/ only through the patches in eco/eco1, applied
# to copies in build/eco1, which ECO 2 patches in turn. The copies are made
# again when the content of rtl/, tb/ or a patch changes. A patch that needs
# an offset or fuzz fails.
ECO1_PATCHES     := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_INPUTS       = $(sort $(shell find rtl tb -type f)) $(ECO1_PATCHES)
ECO1_RTL          = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/eco1/design.json'))['files']))")

.PHONY: eco1-sources

$(ECO1_DIR)/sources.hash: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(ECO1_INPUTS))

$(ECO1_DIR)/patched: $(ECO1_DIR)/sources.hash
	@rm -rf $@ $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	@cp -r rtl tb $(ECO1_DIR)/
	@for patch in $(ECO1_PATCHES); do \
	  ( cd $(ECO1_DIR) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	      --reject-file=- ) < $$patch > $(ECO1_DIR)/$$(basename $$patch .patch).log 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 || grep -q '^Hunk ' $(ECO1_DIR)/$$(basename $$patch .patch).log; then \
	    echo "ECO1 FAIL $$patch does not apply cleanly:"; \
	    cat $(ECO1_DIR)/$$(basename $$patch .patch).log; exit 1; \
	  fi; \
	  echo "ECO1 applied $$patch"; \
	done
	@touch $@

eco1-sources: $(ECO1_DIR)/patched

# ------------------------------------------------------------------------------
# ECO 2 sources
# ------------------------------------------------------------------------------

# ECO 2 changes the copies of ECO 1 and the interface only through the
# patches in eco/eco2, applied to copies in build/eco2. The copies are made
# again when the content of ECO 1's copies, of doc/interface.rst or of a
# patch changes. A patch that needs an offset or fuzz fails.
ECO2_DESIGN      := eco/eco2/design.json
ECO2_PATCHES     := eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/doc.patch
ECO2_INPUTS       = $(sort $(shell find $(ECO1_DIR)/rtl $(ECO1_DIR)/tb -type f)) doc/interface.rst \
                    $(ECO2_PATCHES)
ECO2_RTL          = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['files']))")
ECO2_BENCH        = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['bench']['files']))")
ECO2_RUNS        := python3 -c "import json; print('\n'.join(json.load(open('$(ECO2_DESIGN)'))['bench']['plusargs']))"

# ECO2_TESTS limits the runs to the tests that it names, and ECO2_SIM_DIR
# holds their logs
ECO2_TESTS       ?=
ECO2_SIM_DIR     ?= $(ECO2_DIR)/sim

.PHONY: eco2-sources eco2-bench eco2-bench-netlist eco2-bench-cases front-eco2

$(ECO2_DIR)/sources.hash: eco1-sources FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(ECO2_INPUTS))

# Each patch must apply without offset or fuzz
# $(call apply_patches,TAG,DIR,PATCHES)
apply_patches = for patch in $(3); do \
  ( cd $(2) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
      --reject-file=- ) < $$patch > $(2)/$$(basename $$patch .patch).log 2>&1; \
  status=$$?; \
  if test $$status -ne 0 || grep -q '^Hunk ' $(2)/$$(basename $$patch .patch).log; then \
    echo "$(1) FAIL $$patch does not apply cleanly:"; \
    cat $(2)/$$(basename $$patch .patch).log; exit 1; \
  fi; \
  echo "$(1) applied $$patch"; \
done

$(ECO2_DIR)/patched: $(ECO2_DIR)/sources.hash
	@rm -rf $@ $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/doc
	@mkdir -p $(ECO2_DIR)/doc
	@cp -r $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO2_DIR)/
	@cp doc/interface.rst $(ECO2_DIR)/doc/
	@$(call apply_patches,ECO2,$(ECO2_DIR),$(ECO2_PATCHES))
	@touch $@

eco2-sources: $(ECO2_DIR)/patched

# Each run is judged by its last line, and its time is printed. PREFIX names
# the variables of the design file, its runs, the tests and the log folder.
# $(call design_bench,TAG,PREFIX)
define design_bench
@mkdir -p $($(2)_SIM_DIR)
@$($(2)_RUNS) > $($(2)_SIM_DIR)/all_runs.txt || { echo "$(1) FAIL cannot read $($(2)_DESIGN)"; exit 1; }
@awk -v tests="$($(2)_TESTS)" 'BEGIN { count = split(tests, names, " ") } \
  { for (i = 1; i <= count; i++) if ($$1 == "+test=" names[i]) { print; next } } \
  !count { print }' $($(2)_SIM_DIR)/all_runs.txt > $($(2)_SIM_DIR)/runs.txt
@test -s $($(2)_SIM_DIR)/runs.txt || { echo "$(1) FAIL no runs in $($(2)_DESIGN) for '$($(2)_TESTS)'"; exit 1; }
@passed=0; failed=0; \
while read -r plusargs; do \
  label=$$(echo "$$plusargs" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/=//g'); \
  start=$$(date +%s); \
  if scripts/bench_run.sh -q -t $(1) $$label $($(2)_SIM_DIR)/$$label.log \
       $(call simulate,$$plusargs) < /dev/null; then \
    passed=$$((passed + 1)); \
  else \
    failed=$$((failed + 1)); \
  fi; \
  echo "$(1) $$label $$(( $$(date +%s) - start )) s"; \
done < $($(2)_SIM_DIR)/runs.txt; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0 -a $$passed -gt 0
endef

# $(call eco2_bench,TAG)
eco2_bench = $(call design_bench,$(1),ECO2)

# Every run of the ECO's design file on the patched RTL and bench
eco2-bench: RTL   = $(ECO2_RTL)
eco2-bench: BENCH = $(ECO2_BENCH)
eco2-bench: eco2-sources
	$(call eco2_bench,ECO2)

# The same runs on a netlist (NETLIST=path), with the kit's cell models and
# the bench's SRAM model. Sign-off's gatesim check also runs them on the
# synthesized and the final netlist, from random starts.
NETLIST          ?=
ECO2_NETLIST_DIR  = $(ECO2_DIR)/netlist/$(notdir $(abspath $(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))

eco2-bench-netlist: RTL          = $(NETLIST)
eco2-bench-netlist: BENCH        = $(ECO2_BENCH)
eco2-bench-netlist: SIM_MODELS   = $(OWN_CELLS) $(ECO2_DIR)/tb/models/$(SRAM_CELL).sv
eco2-bench-netlist: ECO2_SIM_DIR = $(ECO2_NETLIST_DIR)
eco2-bench-netlist: eco2-sources $(OWN_CELLS)
	@test -n "$(NETLIST)" -a -f "$(NETLIST)" || { echo "ECO2 FAIL no netlist ('$(NETLIST)'), give NETLIST"; exit 1; }
	@echo "ECO2 netlist $(NETLIST)"
	$(call eco2_bench,ECO2)

# Each bad input must fail. The RTL of release 1.3 must fail every run that
# reads or writes REVISION, with REVISION in its first error. A copy that
# answers 0x030 as mapped must fail the regs run on 0x030, and a copy whose
# write response follows the address while it waits for bready must fail
# the check that a response holds until its ready.
ECO2_CASES       := $(ECO2_DIR)/cases
ECO2_REVISION_TESTS := regs reset_core reset_ctrl reset_min
ECO2_REGS_RTL     = $(filter %/control_regs.sv,$(ECO2_RTL))

# $(call eco2_case_rtl,NAME,SED_FILE)
eco2_case_rtl = mkdir -p $(ECO2_CASES)/$(1) && \
  sed -f $(2) $(ECO2_REGS_RTL) > $(ECO2_CASES)/$(1)/control_regs.sv && \
  ! cmp -s $(ECO2_REGS_RTL) $(ECO2_CASES)/$(1)/control_regs.sv

# $(call eco2_case_bench,NAME,RTL,TESTS)
eco2_case_bench = ! $(MAKE) --no-print-directory eco2-bench RTL="$(2)" ECO2_TESTS="$(3)" \
  ECO2_SIM_DIR=$(ECO2_CASES)/$(1) > $(ECO2_CASES)/$(1)/bench.log 2>&1

eco2-bench-cases: eco2-sources
	@mkdir -p $(ECO2_CASES)/release_1_3
	$(call eco2_case_bench,release_1_3,$(ECO1_RTL),$(ECO2_REVISION_TESTS))
	@for test in $(ECO2_REVISION_TESTS); do \
	  grep -q "^ECO2 FAIL $$test " $(ECO2_CASES)/release_1_3/bench.log || \
	    { echo "ECO2 FAIL case_release_1_3 the $$test run passed on the RTL of release 1.3"; exit 1; }; \
	  grep -m 1 '^BENCH ERROR ' $(ECO2_CASES)/release_1_3/$$test.log | grep -q REVISION || \
	    { echo "ECO2 FAIL case_release_1_3 the first error of $$test is not on REVISION"; exit 1; }; \
	  echo "ECO2 case_release_1_3 $$test: $$(grep -m 1 '^BENCH ERROR ' $(ECO2_CASES)/release_1_3/$$test.log)"; \
	done
	@$(call eco2_case_rtl,mapped_030,tests/cases/eco2_mapped_030.sed)
	$(call eco2_case_bench,mapped_030,$(patsubst $(ECO2_REGS_RTL),$(ECO2_CASES)/mapped_030/control_regs.sv,$(ECO2_RTL)),regs)
	grep -m 1 '^BENCH ERROR .*0x030' $(ECO2_CASES)/mapped_030/regs.log
	@$(call eco2_case_rtl,response_unheld,tests/cases/eco2_response_unheld.sed)
	$(call eco2_case_bench,response_unheld,$(patsubst $(ECO2_REGS_RTL),$(ECO2_CASES)/response_unheld/control_regs.sv,$(ECO2_RTL)),regs)
	grep -m 1 '^BENCH ERROR .*write response changed before bready' $(ECO2_CASES)/response_unheld/regs.log
	@echo "ECO2 case_release_1_3, case_mapped_030 and case_response_unheld failed as they must"

# Every mutant of the new decode, each bit of word 11 in the read and the
# write decode, the write limit stuck or narrowed, the read answered as
# unmapped and each bit of the value, must fail the regs run
ECO2_MUTANTS     := $(ECO2_DIR)/mutants

.PHONY: eco2-mutants
eco2-mutants: eco2-sources
	@rm -rf $(ECO2_MUTANTS)
	@python3 scripts/eco2_mutants.py --rtl $(ECO2_REGS_RTL) --out $(ECO2_MUTANTS) > $(ECO2_MUTANTS).lst
	@caught=0; survived=0; \
	for name in $$(cat $(ECO2_MUTANTS).lst); do \
	  if $(MAKE) --no-print-directory eco2-bench ECO2_TESTS=regs ECO2_SIM_DIR=$(ECO2_MUTANTS)/$$name \
	       RTL="$(patsubst $(ECO2_REGS_RTL),$(ECO2_MUTANTS)/$$name/control_regs.sv,$(ECO2_RTL))" \
	       > $(ECO2_MUTANTS)/$$name/bench.log 2>&1; then \
	    survived=$$((survived + 1)); echo "ECO2 FAIL mutant $$name survived"; \
	  else \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "ECO2 mutants of the decode: $$caught caught, $$survived survived"; \
	test $$survived -eq 0 -a $$caught -gt 0

front-eco2: eco2-sources
	signoff run signoff/precoder_engine_compact_rev2.toml -j $(THREADS) --out build/signoff/front-eco2 --only lock,design,bench,mutants,coverage

# ------------------------------------------------------------------------------
# Interface of the faster grade
# ------------------------------------------------------------------------------

# The faster grade takes the ECO 2 sources unchanged. Its interface is ECO
# 2's copy with grades/fast/doc.patch applied, in build/fast/doc, which
# defines REVISION as the release of the function and lists release 1.5
# among the releases that read 0x0104. A patch that needs an offset or fuzz
# fails.
FAST_DIR         := build/fast
FAST_PATCHES     := grades/fast/doc.patch

.PHONY: fast-doc
$(FAST_DIR)/sources.hash: eco2-sources FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(ECO2_DIR)/doc/interface.rst $(FAST_PATCHES))

$(FAST_DIR)/patched: $(FAST_DIR)/sources.hash
	@rm -rf $@ $(FAST_DIR)/doc
	@mkdir -p $(FAST_DIR)/doc
	@cp $(ECO2_DIR)/doc/interface.rst $(FAST_DIR)/doc/
	@for patch in $(FAST_PATCHES); do \
	  ( cd $(FAST_DIR) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	      --reject-file=- ) < $$patch > $(FAST_DIR)/$$(basename $$patch .patch).log 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 || grep -q '^Hunk ' $(FAST_DIR)/$$(basename $$patch .patch).log; then \
	    echo "FAST FAIL $$patch does not apply cleanly:"; \
	    cat $(FAST_DIR)/$$(basename $$patch .patch).log; exit 1; \
	  fi; \
	  echo "FAST applied $$patch"; \
	done
	@touch $@

fast-doc: $(FAST_DIR)/patched

# ------------------------------------------------------------------------------
# 128-word bank sources
# ------------------------------------------------------------------------------

# The derivative on sixteen fakeram7_128x64 changes the ECO 2 copies only
# through the patches in derivatives/sram128, applied to copies in
# build/sram128. The copies are made again when the content of ECO 2's
# copies or of a patch changes. A patch that needs an offset or fuzz fails.
# The clock gate of a bank macro has one source, gates/bank_clock_gate.sv,
# which the derivative and the third revision copy beside their patched RTL.
SRAM128_DIR      := build/sram128
SRAM128_DESIGN   := derivatives/sram128/design.json
SRAM128_PATCHES  := derivatives/sram128/rtl.patch derivatives/sram128/tb.patch
BANK_GATE_RTL    := gates/bank_clock_gate.sv
SRAM128_INPUTS    = $(sort $(shell find $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/doc -type f)) \
                    $(SRAM128_PATCHES) $(BANK_GATE_RTL)
SRAM128_RTL       = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SRAM128_DESIGN)'))['files']))")
SRAM128_BENCH     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SRAM128_DESIGN)'))['bench']['files']))")
SRAM128_RUNS     := python3 -c "import json; print('\n'.join(json.load(open('$(SRAM128_DESIGN)'))['bench']['plusargs']))"
SRAM128_MODEL    := $(SRAM128_DIR)/tb/models/fakeram7_128x64.sv
SRAM128_MODELS   := $(filter-out $(SRAM_MODEL),$(SIM_MODELS)) $(SRAM128_MODEL)

# SRAM128_TESTS limits the runs to the tests that it names, and
# SRAM128_SIM_DIR holds their logs
SRAM128_TESTS    ?=
SRAM128_SIM_DIR  ?= $(SRAM128_DIR)/sim

.PHONY: sram128-sources sram128-bench sram128-bench-netlist sram128-latency sram128-mutants

$(SRAM128_DIR)/sources.hash: eco2-sources FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(SRAM128_INPUTS))

$(SRAM128_DIR)/patched: $(SRAM128_DIR)/sources.hash
	@rm -rf $@ $(SRAM128_DIR)/rtl $(SRAM128_DIR)/tb $(SRAM128_DIR)/doc
	@cp -r $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/doc $(SRAM128_DIR)/
	@$(call apply_patches,SRAM128,$(SRAM128_DIR),$(SRAM128_PATCHES))
	@cp $(BANK_GATE_RTL) $(SRAM128_DIR)/rtl/
	@touch $@

sram128-sources: $(SRAM128_DIR)/patched

# Every run of the derivative's design file on the patched RTL and bench,
# with the bench's model of the 128-word macro
sram128-bench: RTL        = $(SRAM128_RTL)
sram128-bench: BENCH      = $(SRAM128_BENCH)
sram128-bench: SIM_MODELS = $(SRAM128_MODELS)
sram128-bench: sram128-sources
	$(call design_bench,SRAM128,SRAM128)

# The same runs on a netlist (NETLIST=path), with the kit's cell models
SRAM128_NETLIST_DIR = $(SRAM128_DIR)/netlist/$(notdir $(abspath $(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))

sram128-bench-netlist: RTL             = $(NETLIST)
sram128-bench-netlist: BENCH           = $(SRAM128_BENCH)
sram128-bench-netlist: SIM_MODELS      = $(OWN_CELLS) $(SRAM128_MODEL)
sram128-bench-netlist: SRAM128_SIM_DIR = $(SRAM128_NETLIST_DIR)
sram128-bench-netlist: sram128-sources $(OWN_CELLS)
	@test -n "$(NETLIST)" -a -f "$(NETLIST)" || { echo "SRAM128 FAIL no netlist ('$(NETLIST)'), give NETLIST"; exit 1; }
	@echo "SRAM128 netlist $(NETLIST)"
	$(call design_bench,SRAM128,SRAM128)

# Latency bench on the patched RTL, with the capture check of the macro
# pairs. The histogram is printed from the run's notes.
SRAM128_LATENCY_DIR ?= $(SRAM128_DIR)/latency

sram128-latency: RTL        = $(SRAM128_RTL)
sram128-latency: SIM_MODELS = $(SRAM128_MODELS)
sram128-latency: BENCH      = $(addprefix $(SRAM128_DIR)/tb/,precoder_if.sv bench_pkg.sv bench_agents_pkg.sv \
                              bench_runs_pkg.sv latency_tb.sv)
sram128-latency: BENCH_TOP  = latency_tb
sram128-latency: sram128-sources
	@scripts/bench_run.sh -q -t SRAM128 latency $(SRAM128_LATENCY_DIR)/latency.log \
	  $(call simulate,+vectors=$(OWN_LATENCY_VECTORS) +limit=$(OWN_LATENCY_LIMIT)); \
	status=$$?; \
	sed -n 's/^bench: latency \([0-9-]*\) cycles: \([0-9]*\) weights$$/SRAM128 latency_\1 \2/p' \
	  $(SRAM128_LATENCY_DIR)/latency.log; \
	exit $$status

# Each mutant of the bank wrapper must fail the latency bench or one of the
# bench runs below. Every check runs on every mutant, and each verdict is
# printed with the first error of a failed check. A mutant's folder holds the
# files that it changes, and every other file comes from the patched sources.
SRAM128_MUTANTS      := $(SRAM128_DIR)/mutants
SRAM128_MUTANT_TESTS ?= loads random
SRAM128_MUTANT_RTL    = $(filter %/bank_sram.sv,$(SRAM128_RTL))

# $(call bank_mutant_verdict,TAG,NAME,CHECK,LOG)
bank_mutant_verdict = caught_by="$$caught_by $(3)"; \
  echo "$(1) mutant $(2) fails $(3): $$(grep -h -m 1 -e '^BENCH ERROR ' -e 'ERROR: ' -e '%Error' $(4) | \
    head -1 | cut -c 1-150)"

# $(call bank_mutants,TAG,PREFIX,KIND,TARGET)
define bank_mutants
@rm -rf $($(2)_MUTANTS)
@python3 scripts/bank_mutants.py --kind $(3) --rtl $($(2)_MUTANT_RTL) --out $($(2)_MUTANTS) \
  > $($(2)_MUTANTS).lst || { cat $($(2)_MUTANTS).lst; exit 1; }
@caught=0; survived=0; \
for name in $$(cat $($(2)_MUTANTS).lst); do \
  rtl=""; \
  for file in $($(2)_RTL); do \
    if test -f $($(2)_MUTANTS)/$$name/$$(basename $$file); then \
      rtl="$$rtl $($(2)_MUTANTS)/$$name/$$(basename $$file)"; \
    else \
      rtl="$$rtl $$file"; \
    fi; \
  done; \
  caught_by=; \
  if $(MAKE) --no-print-directory $(4)-latency RTL="$$rtl" \
       $(2)_LATENCY_DIR=$($(2)_MUTANTS)/$$name > $($(2)_MUTANTS)/$$name/latency.out 2>&1; then \
    echo "$(1) mutant $$name passes latency"; \
  else \
    $(call bank_mutant_verdict,$(1),$$name,latency,$($(2)_MUTANTS)/$$name/latency.log); \
  fi; \
  for test in $($(2)_MUTANT_TESTS); do \
    if $(MAKE) --no-print-directory $(4)-bench RTL="$$rtl" $(2)_TESTS=$$test \
         $(2)_SIM_DIR=$($(2)_MUTANTS)/$$name > $($(2)_MUTANTS)/$$name/$$test.out 2>&1; then \
      echo "$(1) mutant $$name passes $$test"; \
    else \
      $(call bank_mutant_verdict,$(1),$$name,$$test,$($(2)_MUTANTS)/$$name/$$test*.log); \
    fi; \
  done; \
  if test -n "$$caught_by"; then \
    caught=$$((caught + 1)); echo "$(1) mutant $$name caught by$$caught_by"; \
  else \
    survived=$$((survived + 1)); echo "$(1) FAIL mutant $$name survived"; \
  fi; \
done; \
echo "$(1) mutants of the bank wrapper: $$caught caught, $$survived survived"; \
test $$survived -eq 0 -a $$caught -gt 0
endef

sram128-mutants: sram128-sources
	$(call bank_mutants,SRAM128,SRAM128,sram128,sram128)

front-sram128: sram128-sources
	signoff run signoff/precoder_engine_sram128.toml -j $(THREADS) --out build/signoff/front-sram128 --only lock,design,bench,mutants,coverage

# ------------------------------------------------------------------------------
# Interface of the 128-word bank derivative
# ------------------------------------------------------------------------------

# The derivative's interface is the faster grade's copy with
# derivatives/sram128/doc.patch applied, which lists release 1.6 among the
# releases that read 0x0104. It is written to build/sram128-doc/doc and not to
# build/sram128/doc, which sram128-sources fills with ECO 2's copy. A patch
# that needs an offset or fuzz fails.
SRAM128_DOC_DIR     := build/sram128-doc
SRAM128_DOC_PATCHES := derivatives/sram128/doc.patch

.PHONY: sram128-doc
$(SRAM128_DOC_DIR)/sources.hash: fast-doc FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(FAST_DIR)/doc/interface.rst $(SRAM128_DOC_PATCHES))

$(SRAM128_DOC_DIR)/patched: $(SRAM128_DOC_DIR)/sources.hash
	@rm -rf $@ $(SRAM128_DOC_DIR)/doc
	@mkdir -p $(SRAM128_DOC_DIR)/doc
	@cp $(FAST_DIR)/doc/interface.rst $(SRAM128_DOC_DIR)/doc/
	@$(call apply_patches,SRAM128,$(SRAM128_DOC_DIR),$(SRAM128_DOC_PATCHES))
	@touch $@

sram128-doc: $(SRAM128_DOC_DIR)/patched

# ------------------------------------------------------------------------------
# Third revision sources
# ------------------------------------------------------------------------------

# The third revision puts a clock gate in front of each bank macro. It changes
# the ECO 2 copies only through the patches in revisions/rev3, applied to
# copies in build/rev3, beside which the bank clock gate's one source is
# copied. The copies are made again when the content of ECO 2's copies, of a
# patch or of the gate changes. A patch that needs an offset or fuzz fails.
REV3_DIR         := build/rev3
REV3_DESIGN      := revisions/rev3/design.json
REV3_PATCHES     := revisions/rev3/rtl.patch revisions/rev3/tb.patch
REV3_INPUTS       = $(sort $(shell find $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/doc -type f)) \
                    $(REV3_PATCHES) $(BANK_GATE_RTL)
REV3_RTL          = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REV3_DESIGN)'))['files']))")
REV3_BENCH        = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REV3_DESIGN)'))['bench']['files']))")
REV3_RUNS        := python3 -c "import json; print('\n'.join(json.load(open('$(REV3_DESIGN)'))['bench']['plusargs']))"
REV3_MODEL       := $(REV3_DIR)/tb/models/fakeram_256x64.sv
REV3_MODELS      := $(filter-out $(SRAM_MODEL),$(SIM_MODELS)) $(REV3_MODEL)

# REV3_TESTS limits the runs to the tests that it names, and REV3_SIM_DIR
# holds their logs
REV3_TESTS       ?=
REV3_SIM_DIR     ?= $(REV3_DIR)/sim

.PHONY: rev3-sources rev3-bench rev3-bench-netlist rev3-latency front-rev3

$(REV3_DIR)/sources.hash: eco2-sources FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(REV3_INPUTS))

$(REV3_DIR)/patched: $(REV3_DIR)/sources.hash
	@rm -rf $@ $(REV3_DIR)/rtl $(REV3_DIR)/tb $(REV3_DIR)/doc
	@cp -r $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/doc $(REV3_DIR)/
	@$(call apply_patches,REV3,$(REV3_DIR),$(REV3_PATCHES))
	@cp $(BANK_GATE_RTL) $(REV3_DIR)/rtl/
	@touch $@

rev3-sources: $(REV3_DIR)/patched

# Every run of the revision's design file on the patched RTL and bench
rev3-bench: RTL        = $(REV3_RTL)
rev3-bench: BENCH      = $(REV3_BENCH)
rev3-bench: SIM_MODELS = $(REV3_MODELS)
rev3-bench: rev3-sources
	$(call design_bench,REV3,REV3)

# The same runs on a netlist (NETLIST=path), with the kit's cell models
REV3_NETLIST_DIR  = $(REV3_DIR)/netlist/$(notdir $(abspath $(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))

rev3-bench-netlist: RTL          = $(NETLIST)
rev3-bench-netlist: BENCH        = $(REV3_BENCH)
rev3-bench-netlist: SIM_MODELS   = $(OWN_CELLS) $(REV3_MODEL)
rev3-bench-netlist: REV3_SIM_DIR = $(REV3_NETLIST_DIR)
rev3-bench-netlist: rev3-sources $(OWN_CELLS)
	@test -n "$(NETLIST)" -a -f "$(NETLIST)" || { echo "REV3 FAIL no netlist ('$(NETLIST)'), give NETLIST"; exit 1; }
	@echo "REV3 netlist $(NETLIST)"
	$(call design_bench,REV3,REV3)

# Latency bench on the patched RTL, with the capture check of the gated
# banks. The histogram is printed from the run's notes.
REV3_LATENCY_DIR ?= $(REV3_DIR)/latency

rev3-latency: RTL        = $(REV3_RTL)
rev3-latency: SIM_MODELS = $(REV3_MODELS)
rev3-latency: BENCH      = $(addprefix $(REV3_DIR)/tb/,precoder_if.sv bench_pkg.sv bench_agents_pkg.sv \
                           bench_runs_pkg.sv latency_tb.sv)
rev3-latency: BENCH_TOP  = latency_tb
rev3-latency: rev3-sources
	@scripts/bench_run.sh -q -t REV3 latency $(REV3_LATENCY_DIR)/latency.log \
	  $(call simulate,+vectors=$(OWN_LATENCY_VECTORS) +limit=$(OWN_LATENCY_LIMIT)); \
	status=$$?; \
	sed -n 's/^bench: latency \([0-9-]*\) cycles: \([0-9]*\) weights$$/REV3 latency_\1 \2/p' \
	  $(REV3_LATENCY_DIR)/latency.log; \
	exit $$status

# Each mutant of the gated bank or of the capture must fail the latency bench
# or one of the bench runs below. The gate that test_mode does not open
# changes nothing in functional mode, so it is a bad input of the scan shift
# check on a netlist instead (own-scan-gate-case).
REV3_MUTANTS      := $(REV3_DIR)/mutants
REV3_MUTANT_TESTS ?= loads random
REV3_MUTANT_RTL    = $(filter %/bank_sram.sv %/gather_crossbar.sv,$(REV3_RTL))

.PHONY: rev3-mutants
rev3-mutants: rev3-sources
	$(call bank_mutants,REV3,REV3,rev3,rev3)

# ------------------------------------------------------------------------------
# Power by unit and idle power of the third revision
# ------------------------------------------------------------------------------

# The workload's power from the level's whole sign-off run, broken into the
# macros (with the specification's 4 mW on each), their gates, the clock
# network, the spares and the logic by unit. The idle power is the project's
# own: the idle bench dumps a window of the final netlist with every stream
# and register port idle and every bank gate closed, and the timer reads that
# activity with the routed stage's extraction at TT.
POWER_TABLE      ?= build/signoff/$(LEVEL)-full/power/instances.tsv
POWER_MACRO_MW   ?= 4
IDLE_DIR          = $(OWN_DIR)/idle
IDLE_CYCLES      ?= 4096
IDLE_STAGE       ?= 12_eco
POWER_UNITS       = python3 scripts/power_units.py --def $(BUILD)/final.def --lef $(LEFS)

.PHONY: power-units idle-power idle-power-case
power-units:
	@test -f $(POWER_TABLE) || { echo "POWER FAIL no power table $(POWER_TABLE); run the level's sign-off"; exit 1; }
	@$(POWER_UNITS) --table $(POWER_TABLE) --macro-mw $(POWER_MACRO_MW) --label workload \
	  | tee $(REPORTS)/workload_power_units.rpt

idle-power: RTL        = $(OWN_NETLIST)
idle-power: SIM_MODELS = $(NETLIST_MODELS)
idle-power: BENCH      = $(TB_DIR)/idle_tb.sv
idle-power: BENCH_TOP  = idle_tb
idle-power: $(OWN_CELLS)
	@$(own_need_netlist)
	@test -f $(BUILD)/$(IDLE_STAGE).odb -a -f $(BUILD)/$(IDLE_STAGE).spef || \
	  { echo "OWN FAIL no stage $(IDLE_STAGE) with its extraction in $(BUILD)"; exit 1; }
	@mkdir -p $(IDLE_DIR)
	@$(call simulate,+cycles=$(IDLE_CYCLES) +vcd=$(IDLE_DIR)/idle.vcd) > $(IDLE_DIR)/idle.log 2>&1; \
	  status=$$?; grep '^OWN ' $(IDLE_DIR)/idle.log; \
	  test $$status -eq 0 && grep -q '^OWN idle PASS' $(IDLE_DIR)/idle.log && test -s $(IDLE_DIR)/idle.vcd || \
	  { echo "OWN FAIL idle window, see $(IDLE_DIR)/idle.log"; exit 1; }
	@FLOW_CORNERS=TT IDLE_VCD=$(IDLE_DIR)/idle.vcd IDLE_SCOPE=idle_tb/dut \
	  $(call layout,$(BUILD)/$(IDLE_STAGE).odb,$(IDLE_DIR)/idle_power,scripts/idle_power.tcl)
	@grep -E '^(Sequential|Combinational|Clock|Macro|Pad|Total) ' $(IDLE_DIR)/idle_power.rpt
	@$(POWER_UNITS) --table $(IDLE_DIR)/idle_power.tsv --label "idle window of $(IDLE_CYCLES) cycles" \
	  | tee $(REPORTS)/idle_power_units.rpt

# The idle bench with test_mode raised, which opens every bank gate, must fail
idle-power-case: RTL        = $(OWN_NETLIST)
idle-power-case: SIM_MODELS = $(NETLIST_MODELS)
idle-power-case: BENCH      = $(TB_DIR)/idle_tb.sv
idle-power-case: BENCH_TOP  = idle_tb
idle-power-case: $(OWN_CELLS)
	@$(own_need_netlist)
	@mkdir -p $(IDLE_DIR)
	@if $(call simulate,+cycles=64 +open_gates +test_mode +vcd=$(IDLE_DIR)/open_gates.vcd) \
	    > $(IDLE_DIR)/open_gates.log 2>&1; then \
	  echo "OWN FAIL the idle bench passed with every bank gate open"; exit 1; \
	fi; \
	grep '^OWN FAIL idle_macro_clock_edges' $(IDLE_DIR)/open_gates.log
	@rm -f $(IDLE_DIR)/open_gates.vcd
	@echo "OWN case_idle_open_gates failed as it must"

front-rev3: rev3-sources
	signoff run signoff/precoder_engine_rev3.toml -j $(THREADS) --out build/signoff/front-rev3 --only lock,design,bench,mutants,coverage

# ------------------------------------------------------------------------------
# Interface of the third revision
# ------------------------------------------------------------------------------

# The third revision's interface is the 128-word bank derivative's copy with
# revisions/rev3/doc.patch applied, which lists release 1.7 among the
# releases that read 0x0104. It is written to build/rev3-doc/doc and not to
# build/rev3/doc, which rev3-sources fills with ECO 2's copy. A patch that
# needs an offset or fuzz fails.
REV3_DOC_DIR     := build/rev3-doc
REV3_DOC_PATCHES := revisions/rev3/doc.patch

.PHONY: rev3-doc
$(REV3_DOC_DIR)/sources.hash: sram128-doc FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(SRAM128_DOC_DIR)/doc/interface.rst $(REV3_DOC_PATCHES))

$(REV3_DOC_DIR)/patched: $(REV3_DOC_DIR)/sources.hash
	@rm -rf $@ $(REV3_DOC_DIR)/doc
	@mkdir -p $(REV3_DOC_DIR)/doc
	@cp $(SRAM128_DOC_DIR)/doc/interface.rst $(REV3_DOC_DIR)/doc/
	@$(call apply_patches,REV3,$(REV3_DOC_DIR),$(REV3_DOC_PATCHES))
	@touch $@

rev3-doc: $(REV3_DOC_DIR)/patched
