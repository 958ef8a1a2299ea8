# ==============================================================================
# tools.mk  Command lines of gatesyn, laypnr, poppy and eqcheck
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

# $(call synthesize,OUT_DIR)
synthesize = mkdir -p $(1) && \
  SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_OUT=$(1) THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
  || { tail -30 $(LOGS)/1_synth.log; exit 1; }

# Word-level reference of the RTL for eqcheck, without the scan outputs
# $(call reference,FILE)
reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) \
  --remove-port scan_out -o $(1) $(RTL) > $(LOGS)/reference.log 2>&1 \
  || { tail -30 $(LOGS)/reference.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout (laypnr)
# ------------------------------------------------------------------------------

# The stage scripts take laypnr's own options from hooks.tcl
# $(call layout,INPUT,OUTPUT_STEM,SCRIPT)
layout = FLOW_IN=$(1) FLOW_OUT=$(2) FLOW_REPORTS=$(REPORTS) THREADS=$(THREADS) \
  FLOW_HOOKS=$(CURDIR)/tools/hooks.tcl \
  laypnr -exit $(3) > $(LOGS)/$(notdir $(2)).log 2>&1 \
  || { tail -30 $(LOGS)/$(notdir $(2)).log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence (eqcheck)
# ------------------------------------------------------------------------------

# Scan is compared in functional mode, with scan_en held low and the scan
# outputs left out of both designs. The two clocks make the pulse rule
# inapplicable, so glitches and crossings are left to sign-off. The
# reference holds x where the RTL reads past the end of a table or leaves an
# input open, and such an x may take any value (golden_x dont_care).
# $(call equivalence,DIR)
define equivalence
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: [core_clk, ctrl_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQ_BUDGET)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(1)/job.yaml
@cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  tail -15 run.log; exit $$status
endef

# ------------------------------------------------------------------------------
# Simulation (poppy)
# ------------------------------------------------------------------------------

# $(call simulate,PLUSARGS)
simulate = poppy sim --timescale 1ns/1ps $(RTL) $(SIM_MODELS) $(BENCH) \
  --top $(BENCH_TOP) --seed $(SEED) $(1)

# Every variable of the engine, memories included, starts at a random value
# drawn from START_SEED. The testbench stays in four states.
# $(call simulate_random,PLUSARGS,START_SEED)
simulate_random = $(call simulate,$(1)) --two-state=random:$(2) --two-state-module $(DESIGN)

# Text of the simulator's report of a failed assertion
sim_assertion_failed := assertion failed

# Start of the simulator's own notes, which can follow the testbench's last
# line in a netlist run
sim_note_prefix      := poppy:

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

# A missing tool stops the caller
tool_versions = for tool in gatesyn laypnr poppy eqcheck; do \
  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
  printf '%-8s ' $$tool; $$tool --version 2>&1 | tail -1; done
