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

# $(call run_layout,SCRIPT,LOG)
# The caller exports the flow's variables (LEVEL, NETLIST, SDC, ...).
define run_layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(notdir $(1)) for $(LEVEL) into $(RESULTS_DIR)"
	@start=$$(date +%s); \
	laypnr -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); echo "layout failed: $(2)" >&2; exit 1; }; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(2)
endef

# ============================================================================
# Versions
# ============================================================================

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
