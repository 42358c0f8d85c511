# ============================================================================
# Makefile : builds and checks the ring interconnect
# ============================================================================

.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
-include model/model.mk tb/tb.mk

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci
ci: ci-flow

# ============================================================================
# Cleaning
# ============================================================================

.PHONY: clean-tile
clean-tile:
	rm -rf $(BUILD)/ring_tile $(BUILD)/synth/ring_tile
