# ============================================================================
# Makefile : builds and checks the ring interconnect
# ============================================================================

.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
-include flow/top.mk tools/checks.mk
-include model/model.mk tb/tb.mk

# ============================================================================
# Continuous integration
# ============================================================================

# Every step runs and is counted, so one landing shows every miss. The
# sign-off command judges function (lock, design, bench, mutants and, from
# the RTL freeze on, coverage) at both levels and the early constraint
# checks; the flow takes the tile through global placement; the project's
# own checks follow, each with a run on a damaged input that must fail, and
# the testbench runs that the sign-off command does not make.
SIGNOFF      ?= signoff
# Cores for a whole sign-off run: a run of the top near 85,000 cells takes
# about 36 GB at 8, so one runs at a time.
SIGNOFF_JOBS ?= 8
CI_FUNCTION  := lock,design,bench,mutants,coverage

# The steps run in three lanes. Only one make runs at a time, on a lock,
# because every make rewrites the stage stamps that it passes and two at
# once can clash on them. That make has up to 8 threads, and the sign-off
# runs take 3 and 4 cores beside it. The early run of the top follows the
# first lane's makes, whose steps are short, so that no lane runs much past
# the longest function run.
CI_MAKE      := flock build/ci/make.lock $(MAKE) PNR_THREADS=8 SYNTH_THREADS=8 EQUIV_THREADS=4

.PHONY: ci
ci:
	bash scripts/run_ci.sh \
	  --lane \
	  flow-tile       "$(CI_MAKE) ci-flow" \
	  equiv-tile      "$(CI_MAKE) equiv-tile" \
	  scan-tile       "$(CI_MAKE) check-scan-tile" \
	  cell-mix-tile   "$(CI_MAKE) check-cell-mix-tile" \
	  negative        "$(CI_MAKE) check-negative check-floorplan-negative" \
	  reset-x         "$(CI_MAKE) check-reset-x" \
	  bench-own       "$(CI_MAKE) bench-own" \
	  early-top       "$(CI_MAKE) views-tile synth-top && $(SIGNOFF) run signoff/ring_top.toml -j 4 --early $(BUILD)/synth/ring_top/synth.v --out $(BUILD)/signoff/ci_top_early" \
	  --lane \
	  function-tile   "$(SIGNOFF) run signoff/ring_tile.toml -j 3 --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_tile" \
	  --after flow-tile \
	  early-tile      "$(SIGNOFF) run signoff/ring_tile.toml -j 3 --early $(BUILD)/ring_tile/2_place.def --out $(BUILD)/signoff/ci_tile_early" \
	  --lane \
	  function-top    "$(SIGNOFF) run signoff/ring_top.toml -j 4 --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_top"

# The floorplan check on a copy of the placed tile with one agent pin moved
# to the east edge must fail.
.PHONY: check-floorplan-negative
check-floorplan-negative: $(BUILD)/ring_tile/2_place.odb
	@mkdir -p $(BUILD)/checks/negative
	@awk '/^    - agent_req_valid / { pin = 1 } \
	      pin && /FIXED \( 150 / { sub(/FIXED \( 150 /, "FIXED ( 66000 "); pin = 0; moved = 1 } \
	      { print } END { exit !moved }' $(BUILD)/ring_tile/2_place.def > $(BUILD)/checks/negative/moved_pin.def \
	  || { echo "check-floorplan-negative: the damage did not apply" >&2; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/checks/negative/moved_pin.def \
	    --setup flow/ring_tile/setup.tcl --pin-order flow/ring_tile/pin_order.tcl \
	    $(addprefix --lef ,$(PLATFORM_LEF)) > $(BUILD)/checks/negative/moved_pin.log 2>&1; then \
	  echo "check-floorplan-negative: a moved pin passed the floorplan check" >&2; exit 1; \
	else \
	  grep -i "fail" $(BUILD)/checks/negative/moved_pin.log | head -3; \
	  echo "check-floorplan-negative: the floorplan check failed as it should"; \
	fi

# $(call swap_scan_flops,DEF,COPY,FIRST,SECOND)
# Writes a copy of DEF in which two scan flops trade places on their
# chains. Each takes the other's scan input and output nets, so both chains
# stay whole and keep their lengths.
define swap_scan_flops
	@awk -v first='$(3)' -v second='$(4)' ' \
	  function swap(pin,   ours, theirs, at) { \
	    ours = "( " first " " pin " )"; theirs = "( " second " " pin " )"; \
	    if ((at = index($$0, ours))) { $$0 = substr($$0, 1, at - 1) "@@" substr($$0, at + length(ours)); done++ } \
	    if ((at = index($$0, theirs))) { $$0 = substr($$0, 1, at - 1) ours substr($$0, at + length(theirs)); done++ } \
	    if ((at = index($$0, "@@"))) { $$0 = substr($$0, 1, at - 1) theirs substr($$0, at + 2) } } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets { swap("SI"); swap("QN") } { print } END { exit done != 4 }' $(1) > $(2) \
	  || { echo "$@: $(3) and $(4) have no SI and QN nets in $(1)" >&2; exit 1; }
endef

# $(call tie_register_clock,DEF,COPY)
# Writes a copy of DEF whose register clock tree hangs on the ring clock
# port, so that the register clock's chains count among the ring clock's.
define tie_register_clock
	@awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	      nets && sub(/\( PIN clk_reg \)/, "( PIN clk_ring )") { tied++ } \
	      { print } END { exit tied != 1 }' $(1) > $(2) \
	  || { echo "$@: no single net on the port clk_reg in $(1)" >&2; exit 1; }
endef

TILE_NEGATIVE := $(BUILD)/checks/negative/ring_tile

# $(call floorplan_tile_fails,NAME,CHECK): the check on the damaged copy
# NAME.def must exit 1 and fail CHECK alone.
define floorplan_tile_fails
	@$(PYTHON) scripts/check_floorplan.py --def $(TILE_NEGATIVE)/$(1).def \
	  --setup flow/ring_tile/setup.tcl --pin-order flow/ring_tile/pin_order.tcl \
	  $(addprefix --lef ,$(PLATFORM_LEF)) > $(TILE_NEGATIVE)/$(1).log 2>&1; \
	status=$$?; grep "^FAIL" $(TILE_NEGATIVE)/$(1).log; \
	test $$status -eq 1 && test "$$(grep -c '^FAIL  ' $(TILE_NEGATIVE)/$(1).log)" \
	  = "$$(grep -c '^FAIL  $(2) ' $(TILE_NEGATIVE)/$(1).log)" \
	  && grep -q "^FAIL  $(2) " $(TILE_NEGATIVE)/$(1).log \
	  && echo "check-floorplan-negative: $(1) fails $(2) alone, as expected" \
	  || { echo "check-floorplan-negative: $(1) did not fail $(2) alone" >&2; exit 1; }
endef

# A register clock flop and a ring clock flop trade places, so that two
# chains mix the clocks, and the register clock tree hung on the ring clock
# port puts the register chain among the ring chains, whose lengths then
# differ by over 300 flops.
TILE_REGISTER_FLOP := u_regring_node.holding$$_SDFFE_PP0P_
TILE_RING_FLOP     := u_link.agent_link_up$$_DFF_P_

check-floorplan-negative: check-floorplan-domain-negative
.PHONY: check-floorplan-domain-negative
check-floorplan-domain-negative: $(BUILD)/ring_tile/2_place.odb
	@mkdir -p $(TILE_NEGATIVE)
	$(call swap_scan_flops,$(BUILD)/ring_tile/2_place.def,$(TILE_NEGATIVE)/mixed_chains.def,$(TILE_REGISTER_FLOP),$(TILE_RING_FLOP))
	$(call floorplan_tile_fails,mixed_chains,scan chain domains)
	$(call tie_register_clock,$(BUILD)/ring_tile/2_place.def,$(TILE_NEGATIVE)/tied_clocks.def)
	$(call floorplan_tile_fails,tied_clocks,chain balance)

# ============================================================================
# IR drop of the shift load
# ============================================================================

# Sign-off measures the workload's drop at the typical corner, so the shift
# load is measured there too, and both are held to one budget: 1.25 times
# the heavier load of each level, tile plus top, at most 3% per rail.
IR_CORNER       := typical
IR_FACTOR       := 1.25
IR_LIMIT_PCT    := 3.0
IR_SAIF_SCOPE   := scan_shift_tb/dut
IR_TILE_DIR     := $(CHECKS_BUILD)/ring_tile/ir
IR_TOP_DIR      := $(CHECKS_BUILD)/ring_top/ir
IR_NEGATIVE_DIR := $(CHECKS_NEGATIVE)/ir_shift
TILE_SHIFT_SAIF := $(CHECKS_BUILD)/ring_tile/scan/shift_activity.saif
TOP_SHIFT_SAIF  := $(CHECKS_BUILD)/ring_top/scan/shift_activity.saif
TILE_SIGNOFF    ?= $(BUILD)/signoff/ring_tile/report.json
TOP_SIGNOFF     ?= $(BUILD)/signoff/ring_top/report.json

# $(call ir_shift_run,LEVEL,SAIF,DIR[,ENVIRONMENT])
# Measures the level's final layout under the shift activity into DIR and
# keeps the hash of the layout's DEF, which the budget compares with the
# sign-off run's.
define ir_shift_run
	@test -s $(2) || { echo "ir-shift: no shift activity $(2)" >&2; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)
	@sha256sum $(BUILD)/$(1)/final.def > $(3)/layout.sha256
	$(call run_layout,scripts/ir_shift_load.tcl,$(3)/ir.log,LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) \
	  IR_DIR=$(3) SHIFT_SAIF=$(2) SHIFT_SAIF_SCOPE=$(IR_SAIF_SCOPE) CORNERS=$(IR_CORNER) $(4))
	@sed -n '/^net /,$$p' $(3)/shift_drop.rpt
endef

.PHONY: ir-shift-tile ir-shift-top ir-budget
ir-shift-tile: LEVEL       := ring_tile
ir-shift-tile: RESULTS_DIR := $(BUILD)/ring_tile
ir-shift-tile: $(BUILD)/ring_tile/final.odb check-scan-tile
	$(call ir_shift_run,ring_tile,$(TILE_SHIFT_SAIF),$(IR_TILE_DIR))

# Each tile macro draws the tile's own shift power. The top is fed at the
# bump map's points alone. Its shift activity comes from check-scan-top.
ir-shift-top: LEVEL       := ring_top
ir-shift-top: RESULTS_DIR := $(BUILD)/ring_top
ir-shift-top: $(BUILD)/ring_top/final.odb ir-shift-tile
	$(call ir_shift_run,ring_top,$(TOP_SHIFT_SAIF),$(IR_TOP_DIR),TILE_VIEWS=$(TILE_VIEWS) \
	  TILE_SHIFT_REPORT=$(IR_TILE_DIR)/shift_drop.rpt BUMP_SOURCES=signoff/ring_top.bumps.toml)

# Reads the sign-off reports of both levels, which a whole sign-off run of
# each level writes first.
ir-budget:
	$(PYTHON) scripts/ir_budget.py --tile-workload $(TILE_SIGNOFF) --top-workload $(TOP_SIGNOFF) \
	  --tile-shift $(IR_TILE_DIR)/shift_drop.rpt --top-shift $(IR_TOP_DIR)/shift_drop.rpt \
	  --factor $(IR_FACTOR) --limit-pct $(IR_LIMIT_PCT)

# The tile's shift activity with every toggle count times 100 must put the
# tile alone over the budget.
.PHONY: check-ir-negative
check-ir-negative: LEVEL       := ring_tile
check-ir-negative: RESULTS_DIR := $(BUILD)/ring_tile
check-ir-negative: $(BUILD)/ring_tile/final.odb check-scan-tile
	@mkdir -p $(IR_NEGATIVE_DIR)
	@sed -E 's/\(TC ([0-9]+)\)/(TC \100)/' $(TILE_SHIFT_SAIF) > $(IR_NEGATIVE_DIR)/scaled.saif
	@! cmp -s $(TILE_SHIFT_SAIF) $(IR_NEGATIVE_DIR)/scaled.saif \
	  || { echo "check-ir-negative: the scaling did not apply" >&2; exit 1; }
	$(call ir_shift_run,ring_tile,$(IR_NEGATIVE_DIR)/scaled.saif,$(IR_NEGATIVE_DIR)/ring_tile)
	@$(PYTHON) scripts/ir_budget.py --tile-workload $(TILE_SIGNOFF) --top-workload $(TOP_SIGNOFF) \
	  --tile-shift $(IR_NEGATIVE_DIR)/ring_tile/shift_drop.rpt --top-shift $(IR_TOP_DIR)/shift_drop.rpt \
	  --factor $(IR_FACTOR) --limit-pct $(IR_LIMIT_PCT) > $(IR_NEGATIVE_DIR)/budget.log 2>&1; \
	status=$$?; cat $(IR_NEGATIVE_DIR)/budget.log; \
	test $$status -eq 1 && grep -q "^ir budget: FAIL, over the budget on VDD, VSS$$" $(IR_NEGATIVE_DIR)/budget.log \
	  && echo "check-ir-negative: both rails over the budget, as expected" \
	  || { echo "check-ir-negative: the scaled shift load was not failed" >&2; exit 1; }

# ============================================================================
# Drop maps
# ============================================================================

# Pictures of the workload's static drop on VDD from the sign-off command's
# IR results, with the worst drop of every 2 um cell on a fixed scale, 0 to
# 1% for the tile and 0 to 2% for the top, about their shares of the
# budget. Note that ir-shift-tile and ir-shift-top empty the folders that
# the maps are written to, so the maps are built again after them.
TILE_DROP_CSV  ?= $(BUILD)/signoff/ring_tile/ir/VDD.voltage.csv
TOP_DROP_CSV   ?= $(BUILD)/signoff/ring_top/ir/VDD.voltage.csv
TILE_DROP_DEF  ?= $(BUILD)/signoff/ring_tile/layout/final.def
TOP_DROP_DEF   ?= $(BUILD)/signoff/ring_top/layout/final.def
DROP_SUPPLY    := 0.7
TILE_DROP_SCALE := 1
TOP_DROP_SCALE  := 2

$(IR_TILE_DIR)/drop_map.png: $(TILE_DROP_CSV) $(TILE_DROP_DEF) scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $< --def $(TILE_DROP_DEF) --supply $(DROP_SUPPLY) \
	  --scale $(TILE_DROP_SCALE) --title "ring_tile VDD" --size 300x450 --output $@

$(IR_TOP_DIR)/drop_map.png: $(TOP_DROP_CSV) $(TOP_DROP_DEF) scripts/drop_map.py
	$(PYTHON) scripts/drop_map.py $< --def $(TOP_DROP_DEF) --supply $(DROP_SUPPLY) \
	  --scale $(TOP_DROP_SCALE) --title "ring_top VDD" --size 300x900 --output $@

.PHONY: drop-maps drop-maps-doc
drop-maps: $(IR_TILE_DIR)/drop_map.png $(IR_TOP_DIR)/drop_map.png

drop-maps-doc: drop-maps
	cp $(IR_TILE_DIR)/drop_map.png doc/ir_ring_tile.png
	cp $(IR_TOP_DIR)/drop_map.png doc/ir_ring_top.png

# ============================================================================
# Constraint counts
# ============================================================================

# Unconstrained endpoints, unclocked registers and constraints that match
# nothing, in every mode of the final top, one mode a session. The counts
# stand in for the sign-off command's constraint audit, which did not end
# within its time-out at the top.
CONSTRAINT_DIR ?= $(CHECKS_BUILD)/ring_top/constraints
TOP_MODES      := func capture shift

# $(call constraint_counts,SDC,DIR): the three modes' sessions and counts
define constraint_counts
	@rm -rf $(2) && mkdir -p $(2)
	@for mode in $(TOP_MODES); do \
	  $(MAKE) --no-print-directory constraint-session CHECK_SDC=$(1) CHECK_DIR=$(2) CHECK_MODE=$$mode || exit 1; \
	done
	@for mode in $(TOP_MODES); do \
	  test -s $(2)/constraints_$$mode.checks || { echo "constraint counts: no counts of $$mode" >&2; exit 1; }; \
	  awk -v mode=$$mode 'NF != 2 || $$2 !~ /^[0-9]+$$/ { print "constraint counts: unread line: " $$0; bad = 1; next } \
	    { print ($$2 == 0 ? "PASS  " : "FAIL  ") mode "  " $$0 } $$2 != 0 { bad = 1 } END { exit bad }' \
	    $(2)/constraints_$$mode.checks || status=1; \
	done; exit $${status:-0}
endef

.PHONY: constraint-session check-constraints-top check-constraints-top-negative
constraint-session: export LEVEL       := ring_top
constraint-session: export LEVEL_DIR   := flow/ring_top
constraint-session: export RESULTS_DIR := $(BUILD)/ring_top
constraint-session: export TILE_LEF      := $(TILE_LEF)
constraint-session: export TILE_LIB_SLOW := $(TILE_LIB_SLOW)
constraint-session: export TILE_LIB_FAST := $(TILE_LIB_FAST)
constraint-session:
	$(call run_layout,scripts/constraint_check.tcl,$(CHECK_DIR)/$(CHECK_MODE).log,\
	  SDC=$(CHECK_SDC) CHECK_MODE=$(CHECK_MODE) CHECK_DIR=$(CHECK_DIR) CORNERS=slow)

check-constraints-top: $(BUILD)/ring_top/final.odb scripts/constraint_check.tcl
	$(call constraint_counts,constraints/ring_top/func.sdc,$(CONSTRAINT_DIR))

# A copy of the constraints with one exception on a port that does not
# exist must fail.
check-constraints-top-negative: $(BUILD)/ring_top/final.odb scripts/constraint_check.tcl
	@rm -rf $(CONSTRAINT_DIR)_negative/sdc && mkdir -p $(CONSTRAINT_DIR)_negative/sdc
	@cp constraints/ring_top/*.sdc constraints/ring_top/common.tcl $(CONSTRAINT_DIR)_negative/sdc/
	@echo 'set_false_path -to [get_ports no_such_port]' >> $(CONSTRAINT_DIR)_negative/sdc/common.tcl
	@if $(MAKE) --no-print-directory check-constraints-top-copy > $(CONSTRAINT_DIR)_negative.log 2>&1; then \
	  echo "check-constraints-top-negative: the damaged constraints passed" >&2; exit 1; \
	elif grep -q "FAIL  func  unmatched_constraints" $(CONSTRAINT_DIR)_negative.log; then \
	  echo "check-constraints-top-negative: the unmatched exception failed, as expected"; \
	else \
	  tail -20 $(CONSTRAINT_DIR)_negative.log; echo "check-constraints-top-negative: failed for another reason" >&2; exit 1; \
	fi

.PHONY: check-constraints-top-copy
check-constraints-top-copy:
	$(call constraint_counts,$(CONSTRAINT_DIR)_negative/sdc/func.sdc,$(CONSTRAINT_DIR)_negative/counts)

# ============================================================================
# Cleaning
# ============================================================================

.PHONY: clean-tile
clean-tile:
	rm -rf $(BUILD)/ring_tile $(BUILD)/synth/ring_tile $(BUILD)/equiv/ring_tile

# ============================================================================
# Hand-off and sign-off
# ============================================================================

# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level
.PHONY: views
views: views-tile views-top

# The signed-off database and views of each level in one folder: GDS, LEF,
# netlist, Liberty and SPEF at SS, TT and FF, and the SDC of every mode. The
# func SDC is the final stage's own, and the other modes are written from the
# final database in a session each.
HANDOFF       ?= $(BUILD)/handoff
HANDOFF_MODES := capture shift

# $(1) level, $(2) environment of the level's layout sessions
define handoff_rules
$(1)_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
                        $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))
$(1)_HANDOFF       := $(HANDOFF)/$(1)/$(1).odb $$($(1)_HANDOFF_VIEWS) \
                      $(foreach mode,func $(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

$(HANDOFF)/$(1)/%: LEVEL       := $(1)
$(HANDOFF)/$(1)/%: RESULTS_DIR := $(BUILD)/$(1)

# LEF, netlist and SPEF come from the Liberty sessions.
$$($(1)_HANDOFF_VIEWS): $(HANDOFF)/$(1)/%: $$($(1)_VIEWS)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$$* $$@

$(HANDOFF)/$(1)/$(1).odb: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_func.sdc: $(BUILD)/$(1)/views/$(1).sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc $$($(1)_CONSTRAINTS) $(BUILD)/$(1)/final.odb \
                            scripts/mode_sdc.tcl $(FLOW_LIB)/platform.tcl $(FLOW_LIB)/stage.tcl
	$$(call run_layout,scripts/mode_sdc.tcl,$(HANDOFF)/$(1)/logs/$$*_sdc.log,LEVEL_DIR=flow/$(1) \
	  RESULTS_DIR=$(BUILD)/$(1) MODE_SDC=$$< MODE_SDC_OUT=$$@ $(2))
endef

$(eval $(call handoff_rules,ring_tile))
$(eval $(call handoff_rules,ring_top,TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
  TILE_LIB_FAST=$(TILE_LIB_FAST)))

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top
handoff-tile: $(ring_tile_HANDOFF)
handoff-top: $(ring_top_HANDOFF)

# Tables of the west-edge pins of each level, read from its final database.
# pin-orders renews the committed copies in doc/pins, which sign-off compares
# with the tables that pin-table-tile and pin-table-top build.
PIN_TABLES ?= $(BUILD)/pins

$(PIN_TABLES)/ring_tile_pins.txt: LEVEL       := ring_tile
$(PIN_TABLES)/ring_tile_pins.txt: RESULTS_DIR := $(BUILD)/ring_tile
$(PIN_TABLES)/ring_top_pins.txt:  LEVEL       := ring_top
$(PIN_TABLES)/ring_top_pins.txt:  RESULTS_DIR := $(BUILD)/ring_top

$(PIN_TABLES)/ring_tile_pins.txt: $(BUILD)/ring_tile/final.odb scripts/pin_table.tcl flow/ring_tile/pin_order.tcl
	$(call run_layout,scripts/pin_table.tcl,$(PIN_TABLES)/logs/ring_tile.log,LEVEL=ring_tile \
	  PIN_DATABASE=$< PIN_ORDER=flow/ring_tile/pin_order.tcl PIN_TABLE=$@)

$(PIN_TABLES)/ring_top_pins.txt: $(BUILD)/ring_top/final.odb scripts/pin_table.tcl flow/ring_top/pin_order.tcl \
                                 flow/ring_tile/pin_order.tcl
	$(call run_layout,scripts/pin_table.tcl,$(PIN_TABLES)/logs/ring_top.log,LEVEL=ring_top \
	  PIN_DATABASE=$< PIN_ORDER=flow/ring_top/pin_order.tcl TILE_PIN_ORDER=flow/ring_tile/pin_order.tcl \
	  PIN_TABLE=$@)

.PHONY: pin-table-tile pin-table-top pin-orders
pin-table-tile: $(PIN_TABLES)/ring_tile_pins.txt
pin-table-top: $(PIN_TABLES)/ring_top_pins.txt

pin-orders: pin-table-tile pin-table-top
	@mkdir -p doc/pins
	cp $(PIN_TABLES)/ring_tile_pins.txt $(PIN_TABLES)/ring_top_pins.txt doc/pins/

# Every level from its sources to GDS, then the sign-off command and the
# project's own checks. One whole sign-off runs at a time, the tile first,
# since the top's check of its levels reads the tile's verdict.
.PHONY: signoff
signoff:
	bash scripts/run_ci.sh \
	  layout-tile      "$(MAKE) gds-tile views-tile pin-table-tile" \
	  signoff-tile     "$(SIGNOFF) run signoff/ring_tile.toml -j $(SIGNOFF_JOBS)" \
	  layout-top       "$(MAKE) gds-top views-top pin-table-top" \
	  signoff-top      "$(SIGNOFF) run signoff/ring_top.toml -j $(SIGNOFF_JOBS)" \
	  floorplan-top    "$(MAKE) check-floorplan-top" \
	  constraints-top  "$(MAKE) check-constraints-top" \
	  cell-mix         "$(MAKE) check-cell-mix-tile check-cell-mix-top" \
	  scan-top         "$(MAKE) check-scan-top" \
	  flat-timing      "$(MAKE) check-flat-timing" \
	  ir-shift         "$(MAKE) ir-shift-top ir-budget" \
	  reset-x          "$(MAKE) check-reset-x" \
	  negative         "$(MAKE) check-negative check-floorplan-negative check-floorplan-top-negative \
	                    check-scan-top-negative check-cell-mix-top-negative check-flat-timing-negative \
	                    check-ir-negative check-constraints-top-negative"

# The README's picture: the routed top turned so that north is at the left
.PHONY: readme-picture
readme-picture: $(BUILD)/ring_top/ring_top.png
	convert $< -rotate -90 -resize 900x doc/ring_top.png
