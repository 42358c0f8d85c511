# ============================================================================
# flow.mk : stage rules of the layout flow for each level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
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
                       scan_swap.tcl tapcell.tcl pdn.tcl pins.tcl) $(LAYOUT_TOOL_FILES)
PLACE_SCRIPTS     := $(addprefix $(FLOW_LIB)/,platform.tcl scan.tcl stage.tcl place.tcl \
                       scan_stitch.tcl) $(LAYOUT_TOOL_FILES)
CTS_SCRIPTS       := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl cts.tcl) $(LAYOUT_TOOL_FILES)
GROUTE_SCRIPTS    := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl global_route.tcl) $(LAYOUT_TOOL_FILES)
ROUTE_SCRIPTS     := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl route.tcl) $(LAYOUT_TOOL_FILES)
ECO_SCRIPTS       := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl eco.tcl) $(LAYOUT_TOOL_FILES)
TREE_HOLD_SCRIPTS := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl tree_hold.tcl) $(LAYOUT_TOOL_FILES)
SLEW_SCRIPTS      := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl slew.tcl) $(LAYOUT_TOOL_FILES)
HOLD_SCRIPTS      := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl hold.tcl) $(LAYOUT_TOOL_FILES)
RECOVER_SCRIPTS   := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl setup_recover.tcl) $(LAYOUT_TOOL_FILES)
FINAL_SCRIPTS     := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl final.tcl) $(LAYOUT_TOOL_FILES)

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

$(1)_CTS_INPUTS := $(BUILD)/$(1)/2_place.odb $$($(1)_CONSTRAINTS) $(CTS_SCRIPTS) \
                   flow/$(1)/setup.tcl flow/$(1)/clock.tcl

$(BUILD)/$(1)/3_cts.md5: $$($(1)_CTS_INPUTS) FORCE
	$$(call stamp,$$($(1)_CTS_INPUTS),$$(PNR_VERSION) $$(VT_TAGS))

$(BUILD)/$(1)/3_cts.odb: $(BUILD)/$(1)/3_cts.md5
	$$(call run_layout,$(FLOW_LIB)/cts.tcl,$(BUILD)/$(1)/logs/3_cts.log)
	@sed -n '1,26p' $(BUILD)/$(1)/3_cts.rpt

$(1)_GROUTE_INPUTS := $(BUILD)/$(1)/3_cts.odb $$($(1)_CONSTRAINTS) $(GROUTE_SCRIPTS) \
                      flow/$(1)/setup.tcl flow/$(1)/clock.tcl

$(BUILD)/$(1)/4_global_route.md5: $$($(1)_GROUTE_INPUTS) FORCE
	$$(call stamp,$$($(1)_GROUTE_INPUTS),$$(PNR_VERSION) $$(VT_TAGS))

$(BUILD)/$(1)/4_global_route.odb: $(BUILD)/$(1)/4_global_route.md5
	$$(call run_layout,$(FLOW_LIB)/global_route.tcl,$(BUILD)/$(1)/logs/4_global_route.log)
	@sed -n '1,26p' $(BUILD)/$(1)/4_global_route.rpt

$(1)_ROUTE_INPUTS := $(BUILD)/$(1)/4_global_route.odb $$($(1)_CONSTRAINTS) $(ROUTE_SCRIPTS) \
                     flow/$(1)/setup.tcl

$(BUILD)/$(1)/5_route.md5: $$($(1)_ROUTE_INPUTS) FORCE
	$$(call stamp,$$($(1)_ROUTE_INPUTS),$$(PNR_VERSION) $$(VT_TAGS) $$(PNR_THREADS))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.md5
	$$(call run_layout,$(FLOW_LIB)/route.tcl,$(BUILD)/$(1)/logs/5_route.log)
	@sed -n '1,26p' $(BUILD)/$(1)/5_route.rpt

$(1)_ECO_INPUTS := $(BUILD)/$(1)/5_route.odb $$($(1)_CONSTRAINTS) $(ECO_SCRIPTS) \
                   flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl

$(BUILD)/$(1)/5_1_eco.md5: $$($(1)_ECO_INPUTS) FORCE
	$$(call stamp,$$($(1)_ECO_INPUTS),$$(PNR_VERSION) $$(VT_TAGS) $$(PNR_THREADS))

$(BUILD)/$(1)/5_1_eco.odb: $(BUILD)/$(1)/5_1_eco.md5
	$$(call run_layout,$(FLOW_LIB)/eco.tcl,$(BUILD)/$(1)/logs/5_1_eco.log)
	@sed -n '1,26p' $(BUILD)/$(1)/5_1_eco.rpt

$(1)_HOLD_INPUTS := $(BUILD)/$(1)/5_1_eco.odb $$($(1)_CONSTRAINTS) $(HOLD_SCRIPTS) \
                    flow/$(1)/setup.tcl flow/$(1)/clock.tcl

$(BUILD)/$(1)/5_2_hold.md5: $$($(1)_HOLD_INPUTS) FORCE
	$$(call stamp,$$($(1)_HOLD_INPUTS),$$(PNR_VERSION) $$(VT_TAGS) $$(PNR_THREADS))

$(BUILD)/$(1)/5_2_hold.odb: $(BUILD)/$(1)/5_2_hold.md5
	$$(call run_layout,$(FLOW_LIB)/hold.tcl,$(BUILD)/$(1)/logs/5_2_hold.log,CORNERS=fast)
	@sed -n '1,26p' $(BUILD)/$(1)/5_2_hold.rpt

$(1)_FINAL_INPUTS := $(BUILD)/$(1)/5_2_hold.odb $$($(1)_CONSTRAINTS) $(FINAL_SCRIPTS) \
                     flow/$(1)/setup.tcl

$(BUILD)/$(1)/final.md5: $$($(1)_FINAL_INPUTS) FORCE
	$$(call stamp,$$($(1)_FINAL_INPUTS),$$(PNR_VERSION) $$(VT_TAGS))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.md5
	$$(call run_layout,$(FLOW_LIB)/final.tcl,$(BUILD)/$(1)/logs/final.log)
	@sed -n '1,26p' $(BUILD)/$(1)/final.rpt
endef

# ============================================================================
# Stream and picture
# ============================================================================

# The GDS merge needs Python with the klayout module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_GDS   := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PICTURE_WIDTH  ?= 300

# $(1) level
define stream_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/gds_merge.py
	$$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD)/$(1)/final.def \
	  --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(addprefix --lef ,$$(PLATFORM_LEF)) \
	  $$(addprefix --cells ,$$(PLATFORM_GDS)) --out $$@

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/final.odb $(FLOW_LIB)/picture.tcl
	RESULTS_DIR=$(BUILD)/$(1) PICTURE=$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

# ============================================================================
# Hand-off views
# ============================================================================

VIEW_SCRIPTS := $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl views.tcl) $(LAYOUT_TOOL_FILES)

# Timing views come from copies of the level's SDC without set_driving_cell,
# which write_timing_model would count into every arc from the clock port.
# Each corner is written in a session of its own.
# $(1) level
define view_rules
$(BUILD)/$(1)/views/sdc/%: constraints/$(1)/%
	@mkdir -p $$(@D)
	sed '/^ *set_driving_cell/d' $$< > $$@

$(1)_VIEW_SDC    := $$(patsubst constraints/$(1)/%,$(BUILD)/$(1)/views/sdc/%,$$($(1)_CONSTRAINTS))
$(1)_VIEW_INPUTS := $(BUILD)/$(1)/final.odb $$($(1)_VIEW_SDC) $(VIEW_SCRIPTS) flow/$(1)/setup.tcl

# The corner goes to the view's run alone: a target-specific variable would
# also reach the stages that make rebuilds on the way.
$(1)_VIEW_RUN    := VIEWS_DIR=$(BUILD)/$(1)/views VIEW_SDC=$(BUILD)/$(1)/views/sdc/func.sdc

$(BUILD)/$(1)/views/$(1)_SS.lib: $$($(1)_VIEW_INPUTS)
	$$(call run_layout,$(FLOW_LIB)/views.tcl,$(BUILD)/$(1)/logs/views_slow.log,$$($(1)_VIEW_RUN) CORNERS=slow)

$(BUILD)/$(1)/views/$(1)_FF.lib: $$($(1)_VIEW_INPUTS)
	$$(call run_layout,$(FLOW_LIB)/views.tcl,$(BUILD)/$(1)/logs/views_fast.log,$$($(1)_VIEW_RUN) CORNERS=fast)

$(BUILD)/$(1)/views/$(1)_TT.lib: $$($(1)_VIEW_INPUTS)
	$$(call run_layout,$(FLOW_LIB)/views.tcl,$(BUILD)/$(1)/logs/views_typical.log,$$($(1)_VIEW_RUN) CORNERS=typical)

$(BUILD)/$(1)/views/$(1).sdc: $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/final.sdc $$@

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	cp $$< $$@

$(1)_VIEWS := $(addprefix $(BUILD)/$(1)/views/$(1),_SS.lib _FF.lib _TT.lib .sdc .gds)
endef

$(eval $(call synthesis_rules,ring_tile))
$(eval $(call layout_rules,ring_tile))
$(eval $(call stream_rules,ring_tile))
$(eval $(call view_rules,ring_tile))

# ============================================================================
# Equivalence
# ============================================================================

# Slow-corner Liberty of the cell flavours in use
vt_flavour     = $(if $(filter R,$(1)),RVT,$(if $(filter L,$(1)),LVT,SLVT))
SLOW_LIBERTY  := $(foreach vt,$(VT_TAGS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                   SIMPLE_$(call vt_flavour,$(vt))_SS_nldm_211120.lib.gz \
                   INVBUF_$(call vt_flavour,$(vt))_SS_nldm_220122.lib.gz \
                   AO_$(call vt_flavour,$(vt))_SS_nldm_211120.lib.gz \
                   OA_$(call vt_flavour,$(vt))_SS_nldm_211120.lib.gz \
                   SEQ_$(call vt_flavour,$(vt))_SS_nldm_220123.lib))

# The placed netlist, after the scan swap and stitch, against the RTL in
# functional mode. The scan outputs exist only in the netlist.
EQUIV_TILE_INPUTS := $(BUILD)/ring_tile/2_place.odb $(ring_tile_RTL) tools/tools.mk \
                     scripts/drop_ports.py

$(BUILD)/equiv/ring_tile/equivalent: $(EQUIV_TILE_INPUTS)
	$(call run_equivalence,ring_tile,$(ring_tile_RTL),$(BUILD)/ring_tile/2_place.v, \
	  $(BUILD)/synth/ring_tile/stages,$(BUILD)/equiv/ring_tile,clk_ring clk_reg, \
	  scan_en=0 test_mode=0,scan_out,$(SLOW_LIBERTY))
	@touch $@

.PHONY: equiv-tile
equiv-tile: $(BUILD)/equiv/ring_tile/equivalent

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

.PHONY: synth-tile floorplan-tile place-tile cts-tile groute-tile route-tile eco-tile hold-tile final-tile gds-tile \
        views-tile
synth-tile:     $(BUILD)/synth/ring_tile/synth.v
floorplan-tile: $(BUILD)/ring_tile/1_floorplan.odb
place-tile:     $(BUILD)/ring_tile/2_place.odb
cts-tile:       $(BUILD)/ring_tile/3_cts.odb
groute-tile:    $(BUILD)/ring_tile/4_global_route.odb
route-tile:     $(BUILD)/ring_tile/5_route.odb
eco-tile:       $(BUILD)/ring_tile/5_1_eco.odb
hold-tile:      $(BUILD)/ring_tile/5_2_hold.odb
final-tile:     $(BUILD)/ring_tile/final.odb
gds-tile:       $(BUILD)/ring_tile/final.gds $(BUILD)/ring_tile/ring_tile.png
views-tile:     $(ring_tile_VIEWS)

# The top's stages are in flow/top.mk.

# CI: the tile through global placement and its checks
.PHONY: ci-flow
ci-flow: check-pin-order place-tile check-flow-tile check-floorplan-tile
