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
# flops, and the test clock gives the four staggered shift clocks. The
# number of chains comes from the package, so that a netlist older than
# the RTL fails.
TOP_SCAN_NETLISTS ?= $(BUILD)/ring_top/2_place.v $(BUILD)/ring_tile/2_place.v
TOP_SCAN_DIR      := $(CHECKS_BUILD)/ring_top/scan
TOP_SCAN_CHAINS    = $(shell awk '/localparam int (N_STOPS|TILE_CHAINS|TOP_CHAINS) /{v[$$3]=$$5+0} \
                       END{if (v["N_STOPS"] && v["TILE_CHAINS"] && v["TOP_CHAINS"]) \
                       print v["N_STOPS"] * v["TILE_CHAINS"] + v["TOP_CHAINS"]}' rtl/ring_pkg.sv)
TOP_SCAN_TIMEOUT  := 3600
TOP_SCAN_SIM      := --threads 4 --activity-scope scan_shift_tb.dut

# $(call scan_top_run,NETLISTS,DIR)
# Traces the chains, runs the testbench and writes DIR/result, which holds
# PASS or the reason for a failure. The activity of the alternating
# pattern goes to DIR/shift_activity.saif, scoped to the design instance,
# and DIR/activity_scopes.txt gives the path of each tile instance in it.
define scan_top_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@start=$$(date +%s); \
	for netlist in $(1); do \
	  test -s $$netlist || { echo "FAIL, no netlist $$netlist" > $(2)/result; break; }; \
	done; \
	if test -z "$(TOP_SCAN_CHAINS)"; then echo "FAIL, no chain count in rtl/ring_pkg.sv" > $(2)/result; fi; \
	if ! test -s $(2)/result; then \
	  $(PYTHON) scripts/scan_shift_sim.py $(addprefix --netlist ,$(1)) --top ring_top --out $(2) \
	    --chains $(TOP_SCAN_CHAINS) --clock clk_ring --clock clk_reg --test-clock clk_test \
	    --reset rst_ring_n --reset rst_reg_n \
	    $(addprefix --lef ,$(CELL_LEF)) $(addprefix --models ,$(CELL_MODELS)) > $(2)/trace.log 2>&1; \
	  status=$$?; cat $(2)/trace.log; \
	  test $$status = 0 || echo "FAIL, chain trace exit status $$status" > $(2)/result; \
	fi; \
	if ! test -s $(2)/result; then \
	  timeout $(TOP_SCAN_TIMEOUT) $(CHECK_SIM) -f $(2)/files.f --top scan_shift_tb $(CHECK_SIM_GATE) \
	    $(CHECK_SIM_SEED) $(TOP_SCAN_SIM) \
	    $(call check_activity,$(2)/shift_activity.saif,$$(cat $(2)/activity_from)) > $(2)/sim.log 2>&1; \
	  status=$$?; \
	  grep "^scan shift:" $(2)/sim.log | grep -v ": PASS$$" | head -60; \
	  if test $$status = 124; then echo "FAIL, time-out after $(TOP_SCAN_TIMEOUT) s" > $(2)/result; \
	  elif test $$status != 0; then echo "FAIL, simulator exit status $$status" > $(2)/result; \
	  elif ! grep -q "^scan shift: PASS" $(2)/sim.log; then echo "FAIL, no PASS line" > $(2)/result; \
	  elif ! test -s $(2)/shift_activity.saif; then echo "FAIL, no shift activity" > $(2)/result; \
	  else echo PASS > $(2)/result; fi; \
	fi; \
	echo "scan shift: $$(cat $(2)/result), $(2), $$(( $$(date +%s) - start )) s"
endef

.PHONY: check-scan-top
check-scan-top:
	$(call scan_top_run,$(TOP_SCAN_NETLISTS),$(TOP_SCAN_DIR))
	@test "$$(cat $(TOP_SCAN_DIR)/result)" = PASS

# ============================================================================
# Flat timing
# ============================================================================

# The top with each tile read as its routed netlist and parasitics. Sign-off
# times the tile as a Liberty macro, so only this run sees the paths inside
# and across the tiles at the top. Each mode runs at each corner in a session
# of its own, since a generated clock's latency mixes the corners loaded.
# The extraction rules have one corner, so the top's final SPEF serves both.
FLAT_DIR            ?= $(CHECKS_BUILD)/ring_top/flat_timing
FLAT_MODES          := func capture shift
FLAT_CORNERS        := slow fast
FLAT_THREADS        ?= 4
FLAT_SDC_DIR        ?= constraints/ring_top
FLAT_TOP_NETLIST    ?= $(BUILD)/ring_top/final.v
FLAT_TOP_SPEF_slow  ?= $(BUILD)/ring_top/final.spef
FLAT_TOP_SPEF_fast  ?= $(BUILD)/ring_top/final.spef
FLAT_TILE_NETLIST   ?= $(BUILD)/ring_tile/views/ring_tile.v
FLAT_TILE_SPEF_slow ?= $(BUILD)/ring_tile/views/ring_tile_SS.spef
FLAT_TILE_SPEF_fast ?= $(BUILD)/ring_tile/views/ring_tile_FF.spef
FLAT_SCRIPTS        := scripts/flat_timing.tcl scripts/flat_timing_summary.py flow/lib/stage.tcl

# $(call flat_timing_run,DIR,MODES,TILE_SPEF_SLOW,TILE_SPEF_FAST)
# Runs each mode at both corners and writes DIR/summary.txt, whose last
# line is the verdict, and the summary's exit status to DIR/status. A run
# that stops leaves no result, which fails.
define flat_timing_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@start=$$(date +%s); \
	for mode in $(2); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then top_spef=$(FLAT_TOP_SPEF_slow); tile_spef=$(3); \
	    else top_spef=$(FLAT_TOP_SPEF_fast); tile_spef=$(4); fi; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(1) SDC_DIR=$(FLAT_SDC_DIR) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$$top_spef \
	    TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$$tile_spef \
	      laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(1)/$${mode}_$${corner}.log 2>&1 \
	      || grep -h "^flat timing: FAIL" $(1)/$${mode}_$${corner}.log; \
	  done; \
	done; \
	echo "flat timing: $(1), $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/flat_timing_summary.py --dir $(1) --modes $(2) --corners $(FLAT_CORNERS) \
	  --out $(1)/summary.txt; echo $$? > $(1)/status
endef

.PHONY: check-flat-timing check-flat-timing-negative
check-flat-timing: $(FLAT_SCRIPTS)
	$(call flat_timing_run,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_TILE_SPEF_slow),$(FLAT_TILE_SPEF_fast))
	@test "$$(cat $(FLAT_DIR)/status)" = 0 && test "$$(tail -1 $(FLAT_DIR)/summary.txt)" = "flat timing: PASS"

# A copy of the tile's slow parasitics without one leaf net of the ring
# clock tree must stop the slow run at the annotation check, with the
# net's driver named in every tile.
FLAT_NEGATIVE_DIR := $(CHECKS_NEGATIVE)/flat_timing
FLAT_NEGATIVE_NET := clknet_leaf_0_clk_ring

check-flat-timing-negative: $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_NEGATIVE_DIR)
	@awk -v net=$(FLAT_NEGATIVE_NET) '/^\*[0-9]+ / && $$2 == net { id = $$1 } \
	      /^\*D_NET / && $$2 == id { skip = 1; cut = 1 } \
	      !skip { print } /^\*END/ { skip = 0 } END { exit !cut }' \
	      $(FLAT_TILE_SPEF_slow) > $(FLAT_NEGATIVE_DIR)/ring_tile_SS.spef \
	  || { echo "check-flat-timing-negative: $(FLAT_NEGATIVE_NET) is not in $(FLAT_TILE_SPEF_slow)" >&2; exit 1; }
	$(call flat_timing_run,$(FLAT_NEGATIVE_DIR)/run,func,$(FLAT_NEGATIVE_DIR)/ring_tile_SS.spef,$(FLAT_TILE_SPEF_fast))
	@log=$(FLAT_NEGATIVE_DIR)/run/func_slow.log; \
	tiles=$$(sed -n 's/^flat timing: \([0-9]*\) copies of ring_tile$$/\1/p' $$log); \
	test "$$(cat $(FLAT_NEGATIVE_DIR)/run/status)" != 0 \
	  && test "$$(tail -1 $(FLAT_NEGATIVE_DIR)/run/summary.txt)" = "flat timing: FAIL" \
	  && grep -q "^flat timing: FAIL parasitics missing on $$tiles loaded drivers and in part on 0$$" $$log \
	  && test "$$(grep -c '^  unannotated g_stop\[[0-9]*\]\.u_tile/' $$log)" -eq "$$tiles" \
	  && test -s $(FLAT_NEGATIVE_DIR)/run/func_fast.result \
	  && echo "check-flat-timing-negative: the slow run stopped on the clock net in all $$tiles tiles, as expected" \
	  || { echo "check-flat-timing-negative: the run did not fail on the missing clock net" >&2; exit 1; }

# ============================================================================
# Clock report
# ============================================================================

# Skew of the top's register clusters, clock arrival at the tiles, the trees
# below each clock mux and the hold buffers by path class, one corner a
# session. The tiles are read as their timing views.
CLOCK_REPORT_DIR     ?= $(CHECKS_BUILD)/ring_top/clock
CLOCK_REPORT_THREADS ?= 4
CLOCK_REPORT_ODB     ?= $(BUILD)/ring_top/final.odb
CLOCK_REPORT_SPEF    ?= $(BUILD)/ring_top/final.spef

.PHONY: clock-report-top
clock-report-top: scripts/clock_report.tcl
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/clock_*.rpt $(CLOCK_REPORT_DIR)/*.log
	@for corner in slow fast; do \
	  CORNERS=$$corner TOP_ODB=$(CLOCK_REPORT_ODB) TOP_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_DIR=$(CLOCK_REPORT_DIR) \
	  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
	    laypnr -threads $(CLOCK_REPORT_THREADS) -exit scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_REPORT_DIR)/$$corner.log; echo "clock report: $$corner corner failed" >&2; exit 1; }; \
	  cat $(CLOCK_REPORT_DIR)/clock_$$corner.rpt; echo; \
	done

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

# The routed tile, after its last hold repair. Its input port buffers are
# delay cells placed for hold, and count as hold buffers.
TILE_REPAIR_LOGS := $(addprefix $(BUILD)/ring_tile/logs/,2_place.log 3_cts.log 4_global_route.log 5_route.log 5_1_eco.log 5_2_hold.log)

.PHONY: check-cell-mix-tile
check-cell-mix-tile: $(BUILD)/ring_tile/5_2_hold.odb
	$(PYTHON) scripts/check_cell_mix.py --def $(BUILD)/ring_tile/5_2_hold.def \
	  $(addprefix --repair-log ,$(TILE_REPAIR_LOGS)) $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS)

# The top's own cells after its last stage that changes hold cells, the
# slew stage after the second hold. The tiles are left out,
# since check-cell-mix-tile holds them to the same limits.
TOP_REPAIR_LOGS := $(addprefix $(BUILD)/ring_top/logs/,2_place.log 3_cts.log 3_1_hold.log 4_global_route.log 5_route.log 5_1_eco.log 5_2_hold.log 5_3_slew.log 5_4_hold.log 5_4_setup.log 5_5_slew.log)

.PHONY: check-cell-mix-top check-cell-mix-top-negative
check-cell-mix-top: $(BUILD)/ring_top/5_5_slew.odb
	$(PYTHON) scripts/check_cell_mix.py --def $(BUILD)/ring_top/5_5_slew.def --macro ring_tile \
	  $(addprefix --repair-log ,$(TOP_REPAIR_LOGS)) $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS)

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

# One flop of the top's own chains loses its scan enable in a copy of the
# top's netlist. The chain stays whole, so the trace passes, and the
# simulation alone must fail that chain and no other.
.PHONY: check-scan-top-negative
check-scan-top-negative: NEGATIVE_FLOP := u_top_registers\.monitor_valid\\\$$_DFF_P_
check-scan-top-negative:
	$(call damage_pin,SE,$(BUILD)/ring_top/2_place.v,$(CHECKS_NEGATIVE)/scan_top_enable.v)
	$(call scan_top_run,$(CHECKS_NEGATIVE)/scan_top_enable.v $(BUILD)/ring_tile/2_place.v,$(CHECKS_NEGATIVE)/scan_top_enable)
	@chain=$$(grep " $(NEGATIVE_FLOP)$$" $(CHECKS_NEGATIVE)/scan_top_enable/chain_flops.txt | cut -d' ' -f1); \
	failed=$$(grep '^scan shift: chain [0-9]* length [0-9]*: .*: FAIL$$' $(CHECKS_NEGATIVE)/scan_top_enable/sim.log \
	  | cut -d' ' -f4); \
	grep -q "^FAIL, simulator exit status" $(CHECKS_NEGATIVE)/scan_top_enable/result \
	  && test -n "$$chain" && test "$$failed" = "$$chain" \
	  && echo "check-scan-top-negative: chain $$chain alone fails in simulation, as expected" \
	  || { echo "check-scan-top-negative: expected chain $${chain:-?} alone to fail, failed: $${failed:-none}" >&2; \
	       exit 1; }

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

# A copy of the routed tile whose buffers are all made input port delay
# cells must fail the hold buffer area, and must not pass the repair logs,
# which insert fewer input buffers.
check-cell-mix-negative: check-cell-mix-port-negative
.PHONY: check-cell-mix-port-negative
check-cell-mix-port-negative: $(BUILD)/ring_tile/5_2_hold.odb
	@mkdir -p $(CHECKS_NEGATIVE)/cell_mix
	@awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	      cells && $$1 == "-" && $$3 ~ /^BUF/ { \
	        $$2 = "input" (1000000 + NR); $$3 = "HB4xp67_ASAP7_75t_R"; $$0 = "    " $$0; changed++ } \
	      { print } END { exit !changed }' \
	  $(BUILD)/ring_tile/5_2_hold.def > $(CHECKS_NEGATIVE)/cell_mix/port_delay.def \
	  || { echo "check-cell-mix-port-negative: no buffer in the routed tile" >&2; exit 1; }
	@$(PYTHON) scripts/check_cell_mix.py --def $(CHECKS_NEGATIVE)/cell_mix/port_delay.def \
	  $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS) > $(CHECKS_NEGATIVE)/cell_mix/port_delay.log 2>&1; \
	status=$$?; cat $(CHECKS_NEGATIVE)/cell_mix/port_delay.log; \
	test $$status -eq 1 && grep -q "FAIL  hold buffer area" $(CHECKS_NEGATIVE)/cell_mix/port_delay.log \
	  && echo "check-cell-mix-port-negative: hold buffer area over the limit, as expected" \
	  || { echo "check-cell-mix-port-negative: the hold buffer area was not failed" >&2; exit 1; }
	@$(PYTHON) scripts/check_cell_mix.py --def $(CHECKS_NEGATIVE)/cell_mix/port_delay.def \
	  $(addprefix --repair-log ,$(TILE_REPAIR_LOGS)) $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS) \
	  > $(CHECKS_NEGATIVE)/cell_mix/port_delay_logs.log 2>&1; \
	status=$$?; cat $(CHECKS_NEGATIVE)/cell_mix/port_delay_logs.log; \
	test $$status -eq 2 && grep -q "delay cells named as input buffers" $(CHECKS_NEGATIVE)/cell_mix/port_delay_logs.log \
	  && echo "check-cell-mix-port-negative: the repair logs do not account for them, as expected" \
	  || { echo "check-cell-mix-port-negative: the repair logs were not held to the count" >&2; exit 1; }

# $(call cell_mix_top_fails,NAME,CHECK)
define cell_mix_top_fails
	@$(PYTHON) scripts/check_cell_mix.py --def $(CHECKS_NEGATIVE)/cell_mix_top/$(1).def --macro ring_tile \
	  $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS) > $(CHECKS_NEGATIVE)/cell_mix_top/$(1).log 2>&1; \
	status=$$?; cat $(CHECKS_NEGATIVE)/cell_mix_top/$(1).log; \
	test $$status -eq 1 && grep -q "FAIL  $(2) " $(CHECKS_NEGATIVE)/cell_mix_top/$(1).log \
	  && echo "check-cell-mix-top-negative: $(1) fails $(2), as expected" \
	  || { echo "check-cell-mix-top-negative: $(1) did not fail $(2)" >&2; exit 1; }
endef

# $(call cell_mix_top_unlogged,NAME,MESSAGE): the repair logs must not
# account for the cells that the copy names as hold cells
define cell_mix_top_unlogged
	@$(PYTHON) scripts/check_cell_mix.py --def $(CHECKS_NEGATIVE)/cell_mix_top/$(1).def --macro ring_tile \
	  $(addprefix --repair-log ,$(TOP_REPAIR_LOGS)) $(addprefix --lef ,$(CELL_LEF)) $(CELL_MIX_LIMITS) \
	  > $(CHECKS_NEGATIVE)/cell_mix_top/$(1).log 2>&1; \
	status=$$?; cat $(CHECKS_NEGATIVE)/cell_mix_top/$(1).log; \
	test $$status -eq 2 && grep -q "$(2)" $(CHECKS_NEGATIVE)/cell_mix_top/$(1).log \
	  && echo "check-cell-mix-top-negative: the repair logs do not account for $(1), as expected" \
	  || { echo "check-cell-mix-top-negative: $(1) was not held to the repair logs" >&2; exit 1; }
endef

# Copies of the placed top: every regular cell made SLVT, and every buffer
# and delay cell named as a hold buffer. Copies of the top after its last
# hold repair: every buffer named as a hold stage's port delay cell, and
# every delay cell named as a scan input's, each against the repair logs.
check-cell-mix-top-negative: $(BUILD)/ring_top/2_place.odb $(BUILD)/ring_top/5_5_slew.odb
	@mkdir -p $(CHECKS_NEGATIVE)/cell_mix_top
	@awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	      cells && $$3 !~ /^TAPCELL/ && sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ") { changed++ } \
	      { print } END { exit !changed }' \
	  $(BUILD)/ring_top/2_place.def > $(CHECKS_NEGATIVE)/cell_mix_top/slvt.def
	$(call cell_mix_top_fails,slvt,SLVT share)
	@awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	      cells && $$1 == "-" && $$3 ~ /^(BUF|HB)/ { $$2 = "hold" NR; $$0 = "    " $$0; changed++ } \
	      { print } END { exit !changed }' \
	  $(BUILD)/ring_top/2_place.def > $(CHECKS_NEGATIVE)/cell_mix_top/hold.def
	$(call cell_mix_top_fails,hold,hold buffer area)
	@awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	      cells && $$1 == "-" && $$3 ~ /^BUF/ { $$2 = "port_hold" (1000000 + NR); $$0 = "    " $$0; changed++ } \
	      { print } END { exit !changed }' \
	  $(BUILD)/ring_top/5_5_slew.def > $(CHECKS_NEGATIVE)/cell_mix_top/port_hold.def
	$(call cell_mix_top_unlogged,port_hold,cells named as hold buffers)
	@awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	      cells && $$1 == "-" && $$3 ~ /^HB/ { $$2 = "scan_in_" (1000000 + NR) "_delay0"; $$0 = "    " $$0; changed++ } \
	      { print } END { exit !changed }' \
	  $(BUILD)/ring_top/5_5_slew.def > $(CHECKS_NEGATIVE)/cell_mix_top/scan_delay.def
	$(call cell_mix_top_unlogged,scan_delay,delay cells named as scan input delays)
