# ============================================================================
# tools.mk : commands of the synthesis, layout and proof tools
# ============================================================================

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8

# Versions that the content stamps of each stage hold
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null | head -1)

# ============================================================================
# Synthesis
# ============================================================================

# $(call run_synthesis,TOP,OUT_DIR,SDC,RTL_FILES)
# Writes OUT_DIR/synth.v, its stages for the proof and reports.
define run_synthesis
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT='$(VT_TAGS)' SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; echo "synthesis failed: $(2)/synth.log" >&2; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(2)/synth.log
	@grep -E "^Note: \[FLOW-040\]" $(2)/synth.log || true
endef

# ============================================================================
# Layout
# ============================================================================

# Options of laypnr beyond OpenROAD's commands; every layout stage reads it.
LAYOUT_TOOL_FILES := tools/layout_options.tcl

# $(call run_layout,SCRIPT,LOG[,ENVIRONMENT])
# The caller exports the flow's variables (LEVEL, NETLIST, SDC, ...).
# ENVIRONMENT holds NAME=value words for this run alone.
define run_layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(notdir $(1)) for $(LEVEL) into $(RESULTS_DIR)"
	@start=$$(date +%s); \
	LAYOUT_OPTIONS=$(LAYOUT_TOOL_FILES) $(3) laypnr -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); echo "layout failed: $(2)" >&2; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(2)
endef

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# $(call run_equivalence,TOP,RTL_FILES,NETLIST,STAGES,WORK_DIR,CLOCKS,CONSTANTS,PORTS,LIBERTY)
# Proves NETLIST equal to the RTL in functional mode. CONSTANTS are
# name=value words for the inputs held, PORTS the outputs that scan added,
# which are taken off the reference and off a copy of the netlist. eqcheck
# refuses a path through a symbolic link and inputs in its own folder, so
# it runs in the real WORK_DIR with its inputs in WORK_DIR/in. Only exit 0
# is a proof; 2 (no answer) fails as well.
define run_equivalence
	@work=$$(realpath -m $(5)); \
	rm -rf $$work; mkdir -p $$work/in; \
	echo "equivalence: $(3) against the RTL of $(1) in $$work"; \
	gatesyn ref --top $(1) $(addprefix --lib ,$(9)) $(addprefix --remove-port ,$(8)) \
	  -o $$work/in/reference.v --findings $$work/in/reference.findings \
	  $(2) > $$work/reference.log 2>&1 \
	  || { tail -20 $$work/reference.log; echo "equivalence: no reference" >&2; exit 1; }; \
	$(PYTHON) scripts/drop_ports.py $(3) $$work/in/netlist.v $(8) || exit 1; \
	cp -r $(4) $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call quoted_list,$(9))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(6))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(7))))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $$work/job.yaml; \
	start=$$(date +%s); \
	cd $$work && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> run.log; \
	grep -h "Verdict" run.log | sed 's/^.*Verdict/Verdict/'; \
	if [ $$status -ne 0 ]; then \
	  echo "equivalence: eqcheck exit $$status, see $$work/run.log" >&2; exit 1; \
	fi
endef

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# ============================================================================
# Versions
# ============================================================================

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

# ============================================================================
# Simulation
# ============================================================================

# Four-state simulator of the testbench: compiles and runs in one call
SIM       := poppy sim
SIM_FLAGS :=
