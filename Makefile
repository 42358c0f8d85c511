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
# sign-off command judges function (lock, design, bench, mutants) at both
# levels and the early constraint checks; the flow takes the tile through
# global placement; the project's own checks follow, each with a run on a
# damaged input that must fail.
SIGNOFF      ?= signoff
CI_FUNCTION  := lock,design,bench,mutants

.PHONY: ci
ci:
	bash scripts/run_ci.sh \
	  function-tile   "$(SIGNOFF) run signoff/ring_tile.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_tile" \
	  function-top    "$(SIGNOFF) run signoff/ring_top.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_top" \
	  flow-tile       "$(MAKE) ci-flow" \
	  equiv-tile      "$(MAKE) equiv-tile" \
	  early-tile      "$(SIGNOFF) run signoff/ring_tile.toml --early $(BUILD)/ring_tile/2_place.def --out $(BUILD)/signoff/ci_tile_early" \
	  early-top       "$(MAKE) views-tile synth-top && $(SIGNOFF) run signoff/ring_top.toml --early $(BUILD)/synth/ring_top/synth.v --out $(BUILD)/signoff/ci_top_early" \
	  reset-x         "$(MAKE) check-reset-x" \
	  scan-tile       "$(MAKE) check-scan-tile" \
	  cell-mix-tile   "$(MAKE) check-cell-mix-tile" \
	  negative        "$(MAKE) check-negative check-floorplan-negative"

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

# Every level from its sources to GDS, then the sign-off command and the
# project's own checks. One whole sign-off runs at a time, the tile first,
# since the top's check of its levels reads the tile's verdict.
.PHONY: signoff
signoff:
	bash scripts/run_ci.sh \
	  layout-tile    "$(MAKE) gds-tile views-tile" \
	  signoff-tile   "$(SIGNOFF) run signoff/ring_tile.toml" \
	  layout-top     "$(MAKE) gds-top views-top" \
	  signoff-top    "$(SIGNOFF) run signoff/ring_top.toml" \
	  scan-top       "$(MAKE) check-scan-top" \
	  reset-x        "$(MAKE) check-reset-x" \
	  cell-mix-tile  "$(MAKE) check-cell-mix-tile" \
	  negative       "$(MAKE) check-negative check-floorplan-negative"

# The README's picture: the routed top turned so that north is at the left
.PHONY: readme-picture
readme-picture: $(BUILD)/ring_top/ring_top.png
	convert $< -rotate -90 -resize 900x doc/ring_top.png
