# ============================================================================
# checks.mk : scan shift, reset X and cell mix checks
# ============================================================================

BUILD        ?= build
PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECKS_BUILD    := $(BUILD)/checks
CHECKS_NEGATIVE := $(CHECKS_BUILD)/negative

# ============================================================================
# Simulator
# ============================================================================

# Four-state simulation: compiles FILES.f and runs the named top at once,
# exiting non-zero on $error, $fatal or a compile fault.
CHECK_SIM        := poppy sim
CHECK_SIM_GATE   := -nospecify
CHECK_SIM_SEED   := --seed 1

# $(call check_activity,SAIF,FROM_PS)
check_activity = --activity $(1) --activity-from $(2)

# ============================================================================
# Cells
# ============================================================================

CELL_LEF    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
ICG_MODEL   := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ============================================================================
# Scan shift simulation
# ============================================================================

# $(call scan_prepare,NETLIST,TOP,DIR)
# Traces the chains and writes the testbench into DIR.
define scan_prepare
	@rm -rf $(3)
	@mkdir -p $(3)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(1) --top $(2) --out $(3) \
	  --clock clk_ring --clock clk_reg \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --models ,$(CELL_MODELS))
endef

# $(call scan_run,DIR)
# Runs the testbench and keeps its exit status in DIR/sim.status. The
# activity of the alternating pattern goes to DIR/shift_activity.saif.
define scan_run
	@start=$$(date +%s); \
	$(CHECK_SIM) -f $(1)/files.f --top scan_shift_tb $(CHECK_SIM_GATE) $(CHECK_SIM_SEED) \
	  $(call check_activity,$(1)/shift_activity.saif,$$(cat $(1)/activity_from)) \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; \
	grep "^scan shift:" $(1)/sim.log | grep -v ": PASS$$" | head -40; \
	echo "scan shift: $(1)/sim.log, $$(( $$(date +%s) - start )) s"
endef

# $(call scan_judge,DIR)
define scan_judge
	@test "$$(cat $(1)/sim.status)" = 0 && grep -q "^scan shift: PASS" $(1)/sim.log
endef

.PHONY: check-scan-tile
check-scan-tile: $(BUILD)/ring_tile/2_place.odb
	$(call scan_prepare,$(BUILD)/ring_tile/2_place.v,ring_tile,$(CHECKS_BUILD)/ring_tile/scan)
	$(call scan_run,$(CHECKS_BUILD)/ring_tile/scan)
	$(call scan_judge,$(CHECKS_BUILD)/ring_tile/scan)

# The top's netlist is read with the tile's, whose module it instantiates.
# The group of each chain comes from the shift clock gate that reaches its
# flops, and the test clock gives the four staggered shift clocks.
TOP_SCAN_NETLISTS ?= $(BUILD)/ring_top/2_place.v $(BUILD)/ring_tile/2_place.v
TOP_SCAN_DIR      := $(CHECKS_BUILD)/ring_top/scan

.PHONY: check-scan-top
check-scan-top:
	@for netlist in $(TOP_SCAN_NETLISTS); do test -s $$netlist \
	  || { echo "check-scan-top: no netlist $$netlist" >&2; exit 1; }; done
	@rm -rf $(TOP_SCAN_DIR)
	@mkdir -p $(TOP_SCAN_DIR)
	$(PYTHON) scripts/scan_shift_sim.py $(addprefix --netlist ,$(TOP_SCAN_NETLISTS)) --top ring_top \
	  --out $(TOP_SCAN_DIR) --clock clk_ring --clock clk_reg --test-clock clk_test \
	  --reset rst_ring_n --reset rst_reg_n \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --models ,$(CELL_MODELS))
	$(call scan_run,$(TOP_SCAN_DIR))
	$(call scan_judge,$(TOP_SCAN_DIR))

# ============================================================================
# Reset X check
# ============================================================================

XCHECK_DIR   := $(CHECKS_BUILD)/ring_top/xcheck
XCHECK_FILES := rtl/ring_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
                $(sort $(wildcard rtl/top/*.sv)) $(CELL_MODELS) scripts/xcheck_reset_tb.sv

# $(call reset_x_run,DIR,EXTRA_FILES,EXTRA_TOPS)
# Runs the bench and keeps its exit status in DIR/sim.status.
define reset_x_run
	@mkdir -p $(1)
	@printf '%s\n' $(XCHECK_FILES) $(2) > $(1)/files.f
	@start=$$(date +%s); \
	$(CHECK_SIM) -f $(1)/files.f --top xcheck_reset_tb $(3) $(CHECK_SIM_SEED) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.status; \
	grep "xcheck:" $(1)/sim.log; \
	echo "xcheck: $(1)/sim.log, $$(( $$(date +%s) - start )) s"
endef

.PHONY: check-reset-x
check-reset-x:
	$(call reset_x_run,$(XCHECK_DIR))
	@test "$$(cat $(XCHECK_DIR)/sim.status)" = 0 && grep -q "^xcheck: PASS" $(XCHECK_DIR)/sim.log

# ============================================================================
# Cell mix
# ============================================================================

# Limits of the specification: SLVT at most 35% of cells, hold buffers
# under 8% of cell area.
CELL_MIX_LIMITS := --slvt-max-pct 35 --hold-max-pct 8

.PHONY: check-cell-mix-tile
check-cell-mix-tile: $(BUILD)/ring_tile/2_place.odb
	$(PYTHON) scripts/check_cell_mix.py --def $(BUILD)/ring_tile/2_place.def \
	  --repair-log $(BUILD)/ring_tile/logs/2_place.log \
	  $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS)

# ============================================================================
# Negative checks
# ============================================================================

# Each check runs once on a damaged copy of its input and must fail there,
# for the reason that the damage gives. The damaged flop is one of the snoop
# ring's input stage, which every tile netlist holds.
NEGATIVE_FLOP := u_snp_stop\.in_data\[40\]\\\$$_DFF_P_

# $(call damage_pin,PIN,NETLIST,COPY): ties one pin of the damaged flop low
define damage_pin
	@mkdir -p $(dir $(3))
	@sed -e "/$(NEGATIVE_FLOP) /,/;/ s/\.$(1)([^)]*)/.$(1)(1'b0)/" $(2) > $(3)
	@test "$$(diff $(2) $(3) | grep -c '^>')" -eq 1 \
	  || { echo "negative: the damage to $(1) did not apply to exactly one line" >&2; exit 1; }
endef

.PHONY: check-negative check-scan-negative check-reset-x-negative check-cell-mix-negative
check-negative: check-scan-negative check-reset-x-negative check-cell-mix-negative

# A scan input tied low opens its chain, which the trace must report. A
# scan enable tied low leaves the chain whole in the netlist, so the
# simulation alone must find that this one chain no longer shifts.
check-scan-negative: $(BUILD)/ring_tile/2_place.odb
	$(call damage_pin,SI,$(BUILD)/ring_tile/2_place.v,$(CHECKS_NEGATIVE)/scan_open.v)
	@rm -rf $(CHECKS_NEGATIVE)/scan_open
	@mkdir -p $(CHECKS_NEGATIVE)/scan_open
	@$(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECKS_NEGATIVE)/scan_open.v \
	  --top ring_tile --out $(CHECKS_NEGATIVE)/scan_open --clock clk_ring --clock clk_reg \
	  $(addprefix --lef ,$(CELL_LEF)) $(addprefix --models ,$(CELL_MODELS)) \
	  > $(CHECKS_NEGATIVE)/scan_open/trace.log 2>&1; status=$$?; \
	cat $(CHECKS_NEGATIVE)/scan_open/trace.log; \
	test $$status -eq 1 && grep -q "FAIL chain [0-9]* open" $(CHECKS_NEGATIVE)/scan_open/trace.log \
	  && echo "check-scan-negative: open chain found, as expected" \
	  || { echo "check-scan-negative: the open chain was not reported" >&2; exit 1; }
	$(call damage_pin,SE,$(BUILD)/ring_tile/2_place.v,$(CHECKS_NEGATIVE)/scan_enable.v)
	$(call scan_prepare,$(CHECKS_NEGATIVE)/scan_enable.v,ring_tile,$(CHECKS_NEGATIVE)/scan_enable)
	$(call scan_run,$(CHECKS_NEGATIVE)/scan_enable)
	@test "$$(cat $(CHECKS_NEGATIVE)/scan_enable/sim.status)" != 0 \
	  && test "$$(grep -c 'length [0-9]*: .*: FAIL$$' $(CHECKS_NEGATIVE)/scan_enable/sim.log)" -eq 1 \
	  && echo "check-scan-negative: one chain fails in simulation, as expected" \
	  || { echo "check-scan-negative: expected exactly one failing chain" >&2; exit 1; }

# An output forced unknown inside the checked window must be reported.
check-reset-x-negative:
	$(call reset_x_run,$(CHECKS_NEGATIVE)/xcheck,tests/cases/xcheck_unknown_output.sv,--top xcheck_unknown_output)
	@test "$$(cat $(CHECKS_NEGATIVE)/xcheck/sim.status)" != 0 \
	  && grep -q "^xcheck: agent_rdat_valid\[5\] unknown in" $(CHECKS_NEGATIVE)/xcheck/sim.log \
	  && echo "check-reset-x-negative: unknown output found, as expected" \
	  || { echo "check-reset-x-negative: the forced output was not reported" >&2; exit 1; }

# Every regular cell of the placed tile made SLVT.
check-cell-mix-negative: $(BUILD)/ring_tile/2_place.odb
	@mkdir -p $(CHECKS_NEGATIVE)/cell_mix
	@sed -e '/^ TAPCELL/!s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(BUILD)/ring_tile/2_place.v \
	  > $(CHECKS_NEGATIVE)/cell_mix/ring_tile.v
	@$(PYTHON) scripts/check_cell_mix.py --netlist $(CHECKS_NEGATIVE)/cell_mix/ring_tile.v --top ring_tile \
	  $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS) > $(CHECKS_NEGATIVE)/cell_mix/check.log 2>&1; \
	status=$$?; cat $(CHECKS_NEGATIVE)/cell_mix/check.log; \
	test $$status -eq 1 && grep -q "FAIL  SLVT share" $(CHECKS_NEGATIVE)/cell_mix/check.log \
	  && echo "check-cell-mix-negative: SLVT share over the limit, as expected" \
	  || { echo "check-cell-mix-negative: the SLVT share was not failed" >&2; exit 1; }
