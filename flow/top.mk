# ============================================================================
# top.mk : stage rules of the ring_top layout flow
# ============================================================================

# The tile's own RTL file gives the ports of its black box.
TOP_RTL_DIR  ?= rtl
ring_top_RTL := $(TOP_RTL_DIR)/ring_pkg.sv $(sort $(wildcard $(TOP_RTL_DIR)/lib/*.sv)) \
                $(sort $(wildcard $(TOP_RTL_DIR)/top/*.sv)) $(TOP_RTL_DIR)/tile/ring_tile.sv
ring_top_SDC := constraints/ring_top/func.sdc
ring_top_CONSTRAINTS := $(sort $(ring_top_SDC) $(wildcard constraints/ring_top/*.sdc constraints/ring_top/*.tcl))

# ============================================================================
# Tile views
# ============================================================================

# The tile is a hardened macro at this level, built by views-tile. Its views
# enter the top's stamps by content only, so that a top stage never starts
# the tile's own flow.
TILE_VIEWS     ?= $(BUILD)/ring_tile/views
TILE_LEF       := $(TILE_VIEWS)/ring_tile.lef
TILE_LIB_SLOW  := $(TILE_VIEWS)/ring_tile_SS.lib
TILE_LIB_FAST  := $(TILE_VIEWS)/ring_tile_FF.lib
TILE_LIB_TYPICAL := $(TILE_VIEWS)/ring_tile_TT.lib
TILE_GDS       := $(TILE_VIEWS)/ring_tile.gds
TILE_FILES     := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)

$(BUILD)/synth/ring_top/% $(BUILD)/ring_top/%: export TILE_LEF      := $(TILE_LEF)
$(BUILD)/synth/ring_top/% $(BUILD)/ring_top/%: export TILE_LIB_SLOW := $(TILE_LIB_SLOW)
$(BUILD)/synth/ring_top/% $(BUILD)/ring_top/%: export TILE_LIB_FAST := $(TILE_LIB_FAST)
$(BUILD)/synth/ring_top/% $(BUILD)/ring_top/%: export TILE_LIB_TYPICAL := $(TILE_LIB_TYPICAL)

.PHONY: check-tile-views
check-tile-views:
	@for view in $(TILE_FILES) $(TILE_GDS); do \
	  test -s $$view || { echo "ring_top: no tile view $$view (make views-tile)" >&2; exit 1; }; \
	done

# ============================================================================
# Synthesis
# ============================================================================

$(BUILD)/synth/ring_top/%: export SYNTH_MACROS := ring_tile $(TILE_LIB_SLOW)

$(BUILD)/synth/ring_top/inputs.md5: $(ring_top_RTL) $(ring_top_CONSTRAINTS) tools/synth.tcl FORCE | check-tile-views
	$(call stamp,$(ring_top_RTL) $(ring_top_CONSTRAINTS) tools/synth.tcl $(TILE_LIB_SLOW),$(SYNTH_VERSION) $(VT_TAGS))

$(BUILD)/synth/ring_top/synth.v: $(BUILD)/synth/ring_top/inputs.md5
	$(call run_synthesis,ring_top,$(BUILD)/synth/ring_top,$(ring_top_SDC),$(ring_top_RTL))

# ============================================================================
# Layout stages
# ============================================================================

$(BUILD)/ring_top/%: export LEVEL       := ring_top
$(BUILD)/ring_top/%: export LEVEL_DIR   := flow/ring_top
$(BUILD)/ring_top/%: export RESULTS_DIR := $(BUILD)/ring_top
$(BUILD)/ring_top/%: export NETLIST     := $(BUILD)/synth/ring_top/synth.v
$(BUILD)/ring_top/%: export SDC         := $(ring_top_SDC)

TOP_SETUP := flow/ring_top/setup.tcl flow/ring_top/regions.tcl

# $(1) stage, $(2) stage script, $(3) inputs, $(4) corners of the session
define top_stage
$(BUILD)/ring_top/$(1).md5: $(3) FORCE | check-tile-views
	$$(call stamp,$(3) $$(TILE_FILES),$$(PNR_VERSION) $$(VT_TAGS) $(4))

$(BUILD)/ring_top/$(1).odb: $(BUILD)/ring_top/$(1).md5
	$$(call run_layout,$(2),$(BUILD)/ring_top/logs/$(1).log,$(if $(4),CORNERS=$(4)))
	@sed -n '1,28p' $(BUILD)/ring_top/$(1).rpt
endef

# From the tree on, each session loads one corner, as sign-off times them:
# setup and slow hold at the slow corner, fast hold in stages of its own.
$(BUILD)/ring_top/%: export TREE_STAGE := 3_1_hold
$(BUILD)/ring_top/%: export ROUTED_STAGE := 5_6_ports

TOP_FLOORPLAN_INPUTS := $(BUILD)/synth/ring_top/synth.v $(ring_top_CONSTRAINTS) $(FLOORPLAN_SCRIPTS) \
                        $(TOP_SETUP) flow/ring_top/floorplan.tcl flow/ring_top/pdn.tcl \
                        flow/ring_top/pin_order.tcl
TOP_PLACE_INPUTS     := $(BUILD)/ring_top/1_floorplan.odb $(ring_top_CONSTRAINTS) $(PLACE_SCRIPTS) $(TOP_SETUP)
TOP_CTS_INPUTS       := $(BUILD)/ring_top/2_place.odb $(ring_top_CONSTRAINTS) $(CTS_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl
TOP_TREE_HOLD_INPUTS := $(BUILD)/ring_top/3_cts.odb $(ring_top_CONSTRAINTS) $(TREE_HOLD_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl
TOP_GROUTE_INPUTS    := $(BUILD)/ring_top/3_1_hold.odb $(ring_top_CONSTRAINTS) $(GROUTE_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl
TOP_ROUTE_INPUTS     := $(BUILD)/ring_top/4_global_route.odb $(ring_top_CONSTRAINTS) $(ROUTE_SCRIPTS) $(TOP_SETUP)
TOP_ECO_INPUTS       := $(BUILD)/ring_top/5_route.odb $(ring_top_CONSTRAINTS) $(ECO_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl flow/ring_top/eco.tcl
TOP_HOLD_INPUTS      := $(BUILD)/ring_top/5_1_eco.odb $(ring_top_CONSTRAINTS) $(HOLD_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl flow/ring_top/hold.tcl
TOP_SLEW_INPUTS      := $(BUILD)/ring_top/5_2_hold.odb $(ring_top_CONSTRAINTS) $(SLEW_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl
TOP_HOLD2_INPUTS     := $(BUILD)/ring_top/5_3_slew.odb $(ring_top_CONSTRAINTS) $(HOLD_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl flow/ring_top/hold.tcl
TOP_RECOVER_INPUTS   := $(BUILD)/ring_top/5_4_hold.odb $(ring_top_CONSTRAINTS) $(RECOVER_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl
TOP_SLEW2_INPUTS     := $(BUILD)/ring_top/5_4_setup.odb $(ring_top_CONSTRAINTS) $(SLEW_SCRIPTS) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl
TOP_PORTS_INPUTS     := $(BUILD)/ring_top/5_5_slew.odb $(ring_top_CONSTRAINTS) \
                        $(addprefix $(FLOW_LIB)/,platform.tcl stage.tcl) $(LAYOUT_TOOL_FILES) $(TOP_SETUP) \
                        flow/ring_top/clock.tcl flow/ring_top/ports.tcl
TOP_FINAL_INPUTS     := $(BUILD)/ring_top/5_6_ports.odb $(ring_top_CONSTRAINTS) $(FINAL_SCRIPTS) $(TOP_SETUP)

# The floorplan stage writes no report of its own.
$(BUILD)/ring_top/1_floorplan.md5: $(TOP_FLOORPLAN_INPUTS) FORCE | check-tile-views
	$(call stamp,$(TOP_FLOORPLAN_INPUTS) $(TILE_FILES),$(PNR_VERSION) $(VT_TAGS))

$(BUILD)/ring_top/1_floorplan.odb: $(BUILD)/ring_top/1_floorplan.md5
	$(call run_layout,$(FLOW_LIB)/floorplan.tcl,$(BUILD)/ring_top/logs/1_floorplan.log)

$(eval $(call top_stage,2_place,$(FLOW_LIB)/place.tcl,$(TOP_PLACE_INPUTS)))
$(eval $(call top_stage,3_cts,$(FLOW_LIB)/cts.tcl,$(TOP_CTS_INPUTS),slow))
$(eval $(call top_stage,3_1_hold,$(FLOW_LIB)/tree_hold.tcl,$(TOP_TREE_HOLD_INPUTS),fast))
$(eval $(call top_stage,4_global_route,$(FLOW_LIB)/global_route.tcl,$(TOP_GROUTE_INPUTS),slow))
$(eval $(call top_stage,5_route,$(FLOW_LIB)/route.tcl,$(TOP_ROUTE_INPUTS),slow))
$(eval $(call top_stage,5_1_eco,$(FLOW_LIB)/eco.tcl,$(TOP_ECO_INPUTS),slow))

# Hold repair with the fast corner alone, as sign-off times it
$(BUILD)/ring_top/5_2_hold.md5: $(TOP_HOLD_INPUTS) FORCE | check-tile-views
	$(call stamp,$(TOP_HOLD_INPUTS) $(TILE_FILES),$(PNR_VERSION) $(VT_TAGS))

$(BUILD)/ring_top/5_2_hold.odb: $(BUILD)/ring_top/5_2_hold.md5
	$(call run_layout,$(FLOW_LIB)/hold.tcl,$(BUILD)/ring_top/logs/5_2_hold.log,CORNERS=fast)
	@sed -n '1,28p' $(BUILD)/ring_top/5_2_hold.rpt

$(eval $(call top_stage,5_3_slew,$(FLOW_LIB)/slew.tcl,$(TOP_SLEW_INPUTS),slow))

# The slew stage strengthens slow clock gates, and so moves their
# registers' clock earlier: on the layout of commit 0252beb an ICGx1 made
# ICGx5 took 9.5 ps of hold from 13 scan paths at FF. Hold is repaired once
# more after it, with the fast corner alone.
$(BUILD)/ring_top/5_4_hold.md5: $(TOP_HOLD2_INPUTS) FORCE | check-tile-views
	$(call stamp,$(TOP_HOLD2_INPUTS) $(TILE_FILES),$(PNR_VERSION) $(VT_TAGS))

$(BUILD)/ring_top/5_4_hold.odb: $(BUILD)/ring_top/5_4_hold.md5
	$(call run_layout,$(FLOW_LIB)/hold.tcl,$(BUILD)/ring_top/logs/5_4_hold.log,CORNERS=fast HOLD_INPUT=5_3_slew HOLD_STAGE=5_4_hold)
	@sed -n '1,28p' $(BUILD)/ring_top/5_4_hold.rpt

# The hold stages cannot see setup at SS, so delay cells that they added
# are made smaller where a path misses setup there, in a session with both
# corners, as far as hold allows.
$(BUILD)/ring_top/5_4_setup.md5: $(TOP_RECOVER_INPUTS) FORCE | check-tile-views
	$(call stamp,$(TOP_RECOVER_INPUTS) $(TILE_FILES),$(PNR_VERSION) $(VT_TAGS) slow fast)

$(BUILD)/ring_top/5_4_setup.odb: $(BUILD)/ring_top/5_4_setup.md5
	$(call run_layout,$(FLOW_LIB)/setup_recover.tcl,$(BUILD)/ring_top/logs/5_4_setup.log,CORNERS='slow fast' RECOVER_INPUT=5_4_hold RECOVER_STAGE=5_4_setup)
	@sed -n '1,28p' $(BUILD)/ring_top/5_4_setup.rpt

# The second hold stage can chain delay cells that slew too slowly at SS,
# so the routed slew check runs once more after it, adding delay alone.
$(BUILD)/ring_top/5_5_slew.md5: $(TOP_SLEW2_INPUTS) FORCE | check-tile-views
	$(call stamp,$(TOP_SLEW2_INPUTS) $(TILE_FILES),$(PNR_VERSION) $(VT_TAGS) slow)

$(BUILD)/ring_top/5_5_slew.odb: $(BUILD)/ring_top/5_5_slew.md5
	$(call run_layout,$(FLOW_LIB)/slew.tcl,$(BUILD)/ring_top/logs/5_5_slew.log,CORNERS=slow SLEW_INPUT=5_4_setup SLEW_STAGE=5_5_slew)
	@sed -n '1,28p' $(BUILD)/ring_top/5_5_slew.rpt

# Ring clock port registers that routing left late are moved up their
# tree, after the hold stages, at the slow corner.
$(BUILD)/ring_top/5_6_ports.md5: $(TOP_PORTS_INPUTS) FORCE | check-tile-views
	$(call stamp,$(TOP_PORTS_INPUTS) $(TILE_FILES),$(PNR_VERSION) $(VT_TAGS) slow)

$(BUILD)/ring_top/5_6_ports.odb: $(BUILD)/ring_top/5_6_ports.md5
	$(call run_layout,flow/ring_top/ports.tcl,$(BUILD)/ring_top/logs/5_6_ports.log,CORNERS=slow PORTS_INPUT=5_5_slew PORTS_STAGE=5_6_ports)
	@sed -n '1,28p' $(BUILD)/ring_top/5_6_ports.rpt

$(BUILD)/ring_top/final.md5: $(TOP_FINAL_INPUTS) FORCE | check-tile-views
	$(call stamp,$(TOP_FINAL_INPUTS) $(TILE_FILES),$(PNR_VERSION) $(VT_TAGS))

$(BUILD)/ring_top/final.odb: $(BUILD)/ring_top/final.md5
	$(call run_layout,$(FLOW_LIB)/final.tcl,$(BUILD)/ring_top/logs/final.log)
	@sed -n '1,28p' $(BUILD)/ring_top/final.rpt

# ============================================================================
# Stream and picture
# ============================================================================

# The tiles' cells come from the tile's own GDS.
$(BUILD)/ring_top/final.gds: $(BUILD)/ring_top/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD)/ring_top/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PLATFORM_LEF) $(TILE_LEF)) \
	  $(addprefix --cells ,$(PLATFORM_GDS) $(TILE_GDS)) --out $@

$(BUILD)/ring_top/ring_top.png: $(BUILD)/ring_top/final.odb $(FLOW_LIB)/picture.tcl
	RESULTS_DIR=$(BUILD)/ring_top PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS='$(TILE_LEF)' \
	  openroad -no_splash -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/ring_top/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/ring_top/logs/picture.log; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

$(eval $(call view_rules,ring_top))

# ============================================================================
# Pins and bumps
# ============================================================================

# The committed pin order and bump map must be what their generators write.
.PHONY: pin-order-top check-pin-order-top bumps-top
pin-order-top:
	$(PYTHON) scripts/gen_top_pins.py flow/ring_top/pin_order.tcl

check-pin-order-top:
	@mkdir -p $(BUILD)/ring_top
	@$(PYTHON) scripts/gen_top_pins.py $(BUILD)/ring_top/pin_order.tcl > /dev/null
	@diff -q flow/ring_top/pin_order.tcl $(BUILD)/ring_top/pin_order.tcl \
	  && echo "check-pin-order-top: flow/ring_top/pin_order.tcl is current"

bumps-top: $(BUILD)/ring_top/1_floorplan.odb
	$(PYTHON) scripts/gen_bumps.py --def $(BUILD)/ring_top/1_floorplan.def --setup flow/ring_top/setup.tcl \
	  --output signoff/ring_top.bumps.toml

# ============================================================================
# Checks
# ============================================================================

# Limits of the specification that the top's settings do not hold: channels
# of at most 10 um, a tile aspect of at most 1.6 and balanced chains. The
# top's own chains shift with group 0.
TOP_FLOORPLAN_LIMITS := --channel-max 10 --aspect-max 1.6 --chain-balance 2 --scan-group 0
TOP_NEGATIVE         := $(BUILD)/checks/negative/ring_top

# The setup names the tile's views through the environment, as in the
# stages, and the check takes the tile's LEF from it.
# $(call check_floorplan_top,DEF)
check_floorplan_top = $(PYTHON) scripts/check_floorplan.py --def $(1) \
  --setup flow/ring_top/setup.tcl --pin-order flow/ring_top/pin_order.tcl \
  --floorplan flow/ring_top/floorplan.tcl $(addprefix --lef ,$(PLATFORM_LEF)) $(TOP_FLOORPLAN_LIMITS)

.PHONY: check-floorplan-top check-floorplan-top-negative
check-floorplan-top check-floorplan-top-negative: export TILE_LEF      := $(TILE_LEF)
check-floorplan-top check-floorplan-top-negative: export TILE_LIB_SLOW := $(TILE_LIB_SLOW)
check-floorplan-top check-floorplan-top-negative: export TILE_LIB_FAST := $(TILE_LIB_FAST)

check-floorplan-top: $(BUILD)/ring_top/2_place.odb
	$(call check_floorplan_top,$(BUILD)/ring_top/2_place.def)

# $(call floorplan_top_fails,NAME,CHECK): the check on the damaged copy
# NAME.def must exit 1 and fail CHECK.
define floorplan_top_fails
	@$(call check_floorplan_top,$(TOP_NEGATIVE)/$(1).def) > $(TOP_NEGATIVE)/$(1).log 2>&1; \
	status=$$?; grep "^FAIL" $(TOP_NEGATIVE)/$(1).log; \
	test $$status -eq 1 && grep -q "^FAIL  $(2) " $(TOP_NEGATIVE)/$(1).log \
	  && echo "check-floorplan-top-negative: $(1) fails $(2), as expected" \
	  || { echo "check-floorplan-top-negative: $(1) did not fail $(2)" >&2; exit 1; }
endef

# Three copies of the placed top: the northern tile moved 15 um north, which
# leaves a channel of 20 um below it; the first agent pin of stop 0 moved
# 150 um south, beside the tile of the next row; and one scan flop of the
# ordering point cut from its chain.
check-floorplan-top-negative: $(BUILD)/ring_top/2_place.odb
	@mkdir -p $(TOP_NEGATIVE)
	@awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
	      index($$0, "- g_stop\\[0\\].u_tile ") == 5 && $$5 == "FIXED" { \
	        $$8 = $$8 + 15 * dbu; moved = 1; $$0 = "    " $$0 } \
	      { print } END { exit !moved }' \
	  $(BUILD)/ring_top/2_place.def > $(TOP_NEGATIVE)/wide_channel.def \
	  || { echo "check-floorplan-top-negative: the tile was not moved" >&2; exit 1; }
	$(call floorplan_top_fails,wide_channel,channels)
	@awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
	      !moved && $$1 == "-" && $$2 == "agent_req_valid[0]" { pin = 1 } \
	      pin && $$2 == "FIXED" { $$5 = $$5 - 150 * dbu; pin = 0; moved = 1; $$0 = "        " $$0 } \
	      { print } END { exit !moved }' \
	  $(BUILD)/ring_top/2_place.def > $(TOP_NEGATIVE)/moved_pin.def \
	  || { echo "check-floorplan-top-negative: the pin was not moved" >&2; exit 1; }
	$(call floorplan_top_fails,moved_pin,agent pin side)
	@awk '/^NETS / { nets = 1 } \
	      nets && !cut && sub(/ \( u_ordering_point[^ ]* SI \)/, "") { cut = 1 } \
	      { print } END { exit !cut }' \
	  $(BUILD)/ring_top/2_place.def > $(TOP_NEGATIVE)/open_chain.def \
	  || { echo "check-floorplan-top-negative: no scan input was cut" >&2; exit 1; }
	$(call floorplan_top_fails,open_chain,scan chains)

# Two more copies of the placed top: a register clock flop of the register
# ring master and a ring clock flop of the registers trade places on their
# chains, and the register clock tree is hung on the ring clock port.
TOP_REGISTER_FLOP := u_regring_master.top_request$$_DFFE_PP_
TOP_RING_FLOP     := u_top_registers.monitor_valid$$_DFF_P_

check-floorplan-top-negative: check-floorplan-top-domain-negative
.PHONY: check-floorplan-top-domain-negative
check-floorplan-top-domain-negative: export TILE_LEF      := $(TILE_LEF)
check-floorplan-top-domain-negative: export TILE_LIB_SLOW := $(TILE_LIB_SLOW)
check-floorplan-top-domain-negative: export TILE_LIB_FAST := $(TILE_LIB_FAST)
check-floorplan-top-domain-negative: $(BUILD)/ring_top/2_place.odb
	@mkdir -p $(TOP_NEGATIVE)
	$(call swap_scan_flops,$(BUILD)/ring_top/2_place.def,$(TOP_NEGATIVE)/mixed_chains.def,$(TOP_REGISTER_FLOP),$(TOP_RING_FLOP))
	$(call floorplan_top_fails,mixed_chains,scan chain domains)
	$(call tie_register_clock,$(BUILD)/ring_top/2_place.def,$(TOP_NEGATIVE)/tied_clocks.def)
	$(call floorplan_top_fails,tied_clocks,chain balance)

# ============================================================================
# Stage targets
# ============================================================================

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top eco-top hold-top slew-top hold2-top slew2-top ports-top final-top gds-top views-top
synth-top:     $(BUILD)/synth/ring_top/synth.v
floorplan-top: $(BUILD)/ring_top/1_floorplan.odb
place-top:     $(BUILD)/ring_top/2_place.odb
cts-top:       $(BUILD)/ring_top/3_cts.odb
groute-top:    $(BUILD)/ring_top/4_global_route.odb
route-top:     $(BUILD)/ring_top/5_route.odb
eco-top:       $(BUILD)/ring_top/5_1_eco.odb
hold-top:      $(BUILD)/ring_top/5_2_hold.odb
slew-top:      $(BUILD)/ring_top/5_3_slew.odb
hold2-top:     $(BUILD)/ring_top/5_4_hold.odb
recover-top:   $(BUILD)/ring_top/5_4_setup.odb
slew2-top:     $(BUILD)/ring_top/5_5_slew.odb
ports-top:     $(BUILD)/ring_top/5_6_ports.odb
final-top:     $(BUILD)/ring_top/final.odb
gds-top:       $(BUILD)/ring_top/final.gds $(BUILD)/ring_top/ring_top.png
views-top:     $(ring_top_VIEWS)
