# ============================================================================
# flow.mk : stage rules of the layout flow for each level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
PYTHON       ?= python3
VT_TAGS      := R L
export PLATFORM_DIR VT_TAGS

FLOW_LIB     := flow/lib
PLATFORM_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# ============================================================================
# Content stamps
# ============================================================================

# A stage depends on the stamp of its inputs, which is rewritten only when the
# content of an input, a tool version or a setting word changes. Dates alone
# never rerun a stage.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ============================================================================
# Levels
# ============================================================================

ring_tile_RTL := rtl/ring_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
ring_tile_SDC := constraints/ring_tile/func.sdc

# The SDC sources the level's common constraints, so every file there counts.
ring_tile_CONSTRAINTS := $(sort $(ring_tile_SDC) $(wildcard constraints/ring_tile/*.sdc constraints/ring_tile/*.tcl))

# ============================================================================
# Synthesis
# ============================================================================

# $(1) level
define synthesis_rules
$(BUILD)/synth/$(1)/inputs.md5: $$($(1)_RTL) $$($(1)_CONSTRAINTS) tools/synth.tcl FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_CONSTRAINTS) tools/synth.tcl,$$(SYNTH_VERSION) $$(VT_TAGS))

$(BUILD)/synth/$(1)/synth.v: $(BUILD)/synth/$(1)/inputs.md5
	$$(call run_synthesis,$(1),$(BUILD)/synth/$(1),$$($(1)_SDC),$$($(1)_RTL))
endef

# ============================================================================
# Floorplan and placement
# ============================================================================

FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_LIB)/,platform.tcl scan.tcl stage.tcl floorplan.tcl \
                       scan_swap.tcl tapcell.tcl pdn.tcl pins.tcl)
PLACE_SCRIPTS     := $(addprefix $(FLOW_LIB)/,platform.tcl scan.tcl stage.tcl place.tcl \
                       scan_stitch.tcl)

# $(1) level
define layout_rules
$(BUILD)/$(1)/%: export LEVEL       := $(1)
$(BUILD)/$(1)/%: export LEVEL_DIR   := flow/$(1)
$(BUILD)/$(1)/%: export RESULTS_DIR := $(BUILD)/$(1)
$(BUILD)/$(1)/%: export NETLIST     := $(BUILD)/synth/$(1)/synth.v
$(BUILD)/$(1)/%: export SDC         := $$($(1)_SDC)

$(1)_FLOORPLAN_INPUTS := $(BUILD)/synth/$(1)/synth.v $$($(1)_CONSTRAINTS) $(FLOORPLAN_SCRIPTS) \
                         $$(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pin_order.tcl)
$(1)_PLACE_INPUTS     := $(BUILD)/$(1)/1_floorplan.odb $$($(1)_CONSTRAINTS) $(PLACE_SCRIPTS) flow/$(1)/setup.tcl

$(BUILD)/$(1)/1_floorplan.md5: $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call stamp,$$($(1)_FLOORPLAN_INPUTS),$$(PNR_VERSION) $$(VT_TAGS))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.md5
	$$(call run_layout,$(FLOW_LIB)/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log)

$(BUILD)/$(1)/2_place.md5: $$($(1)_PLACE_INPUTS) FORCE
	$$(call stamp,$$($(1)_PLACE_INPUTS),$$(PNR_VERSION) $$(VT_TAGS))

$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/2_place.md5
	$$(call run_layout,$(FLOW_LIB)/place.tcl,$(BUILD)/$(1)/logs/2_place.log)
	@cat $(BUILD)/$(1)/2_place.rpt | head -6
endef

$(eval $(call synthesis_rules,ring_tile))
$(eval $(call layout_rules,ring_tile))

# ============================================================================
# Checks
# ============================================================================

# Counts that the placement stage writes; each must be zero.
.PHONY: check-flow-tile
check-flow-tile: $(BUILD)/ring_tile/2_place.odb
	@test -s $(BUILD)/ring_tile/2_place.checks || { echo "check-flow-tile: no counts" >&2; exit 1; }
	@awk 'NF != 2 || $$2 !~ /^[0-9]+$$/ { print "check-flow-tile: unread line: " $$0; bad = 1; next } \
	      { print ($$2 == 0 ? "PASS  " : "FAIL  ") $$0 } $$2 != 0 { bad = 1 } \
	      END { exit bad }' $(BUILD)/ring_tile/2_place.checks

.PHONY: check-floorplan-tile
check-floorplan-tile: $(BUILD)/ring_tile/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/ring_tile/2_place.def \
	  --setup flow/ring_tile/setup.tcl --pin-order flow/ring_tile/pin_order.tcl \
	  $(addprefix --lef ,$(PLATFORM_LEF))

# The committed pin order must be what its generator writes.
.PHONY: check-pin-order pin-order
check-pin-order:
	@mkdir -p $(BUILD)/ring_tile
	@$(PYTHON) scripts/gen_pin_order.py $(BUILD)/ring_tile/pin_order.tcl > /dev/null
	@diff -q flow/ring_tile/pin_order.tcl $(BUILD)/ring_tile/pin_order.tcl \
	  && echo "check-pin-order: flow/ring_tile/pin_order.tcl is current"

pin-order:
	$(PYTHON) scripts/gen_pin_order.py flow/ring_tile/pin_order.tcl

# ============================================================================
# Stage targets
# ============================================================================

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile finish-tile
synth-tile:     $(BUILD)/synth/ring_tile/synth.v
floorplan-tile: $(BUILD)/ring_tile/1_floorplan.odb
place-tile:     $(BUILD)/ring_tile/2_place.odb

.PHONY: synth-top floorplan-top place-top cts-top route-top finish-top
cts-tile route-tile finish-tile synth-top floorplan-top place-top cts-top route-top finish-top:
	@echo "$@: this stage is not in the flow yet" >&2
	@exit 1

# CI: the tile through global placement and its checks
.PHONY: ci-flow
ci-flow: check-pin-order place-tile check-flow-tile check-floorplan-tile
