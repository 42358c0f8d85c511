# ============================================================================
# tb.mk : builds and runs the top-level testbench
# ============================================================================

# Four-state simulator: a command that takes -f FILES, --top NAME,
# --seed N and plusargs, compiles and runs. Set in tools/tools.mk.
SIM          ?=
SIM_FLAGS    ?=
VERILATOR    ?= verilator
PYTHON       ?= python3
TB_JOBS      ?= 8

# Extra build options and run plusargs, for a random start for example
TB_VERILATOR_FLAGS ?=
TB_RUN_FLAGS       ?=

TB_BUILD     := build/tb
TB_LOGS      := $(TB_BUILD)/logs
TB_BINARY    := $(TB_BUILD)/verilator/ring_top_tb
TB_FILE_LIST := $(TB_BUILD)/files.f

# Kit models of the cells that the RTL instantiates (clock gate, clock mux),
# read in place
TB_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELL_MODELS := $(addprefix $(TB_CELL_DIR)/, \
                    asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

TB_FILES := \
  tb/ring_tb_pkg.sv \
  tb/cache_model_pkg.sv \
  tb/home_model_pkg.sv \
  tb/reference_model_pkg.sv \
  tb/cache_agent.sv \
  tb/home_agent.sv \
  tb/ring_scoreboard.sv \
  tb/register_host.sv \
  tb/ring_top_tb.sv

# One entry per run, named as the sign-off names them
TB_RUNS := \
  test=workload,seed=1 \
  test=ring_reset,seed=2 \
  test=register_reset,seed=3 \
  test=slow_drain,seed=4 \
  test=table_switch,seed=5 \
  test=home_hold,seed=6 \
  test=coherent,seed=7 \
  test=coherent,seed=8 \
  test=cases,seed=9 \
  test=reservation,seed=10 \
  test=home_writeback,seed=11 \
  test=reset_and_shift,seed=12

# The sign-off command takes twelve runs at most, in about 40 seconds. A read
# slower than the monitors' 16-bit counter needs 66,000 cycles (about 9 s),
# so this run is the project's alone, and CI runs it beside the others.
TB_OWN_RUNS := \
  test=slow_read,seed=13

TB_ALL_RUNS := $(TB_RUNS) $(TB_OWN_RUNS)

tb_plusargs = +$(subst $(comma), +,$(1))
tb_seed     = $(patsubst seed=%,%,$(filter seed=%,$(subst $(comma), ,$(1))))
comma := ,

# A run passes when the simulator exits cleanly, the last line that the
# bench prints is BENCH PASS, and no line says BENCH FAIL or reports an
# error or a failed assertion. Lines starting "- " are the simulator's own.
define tb_judge
	@if ! grep -q '^- exit status' $(2) && grep -v '^- ' $(2) | tail -1 | grep -qx 'BENCH PASS' && \
	  ! grep -qE 'BENCH FAIL|^ERROR|^%Error|[Aa]ssertion failed' $(2); then \
	  echo "pass  $(1)"; \
	else \
	  echo "FAIL  $(1)  ($(2))"; grep -m 5 '^ERROR' $(2) || tail -3 $(2); echo $(1) >> $(TB_LOGS)/failed; \
	fi
endef

# ============================================================================
# Sources
# ============================================================================

.PHONY: bench-cases-listed
$(TB_FILE_LIST): design.json tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(TB_FILE_LIST)
	@for model in $(TB_CELL_MODELS); do \
	  test -f $$model || { echo "bench: cell model $$model not found" >&2; exit 1; }; \
	  echo $$model >> $(TB_FILE_LIST); \
	done
	@for file in $(TB_FILES); do echo $$file >> $(TB_FILE_LIST); done

# Every scenario file must be listed, so that none is skipped silently
bench-cases-listed:
	@missing=0; \
	for file in tests/cases/*.txt; do \
	  grep -qx "$$file" tests/cases/cases.list || { echo "bench: $$file is not in tests/cases/cases.list" >&2; missing=1; }; \
	done; \
	exit $$missing

# ============================================================================
# Two-state runs, as the sign-off builds them
# ============================================================================

TB_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

$(TB_BINARY): $(TB_FILE_LIST) $(TB_FILES) $(TB_RTL_FILES)
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) $(TB_VERILATOR_FLAGS) \
	  --Mdir $(TB_BUILD)/verilator/obj_dir --top-module ring_top_tb -f $(TB_FILE_LIST) -o ../ring_top_tb \
	  > $(TB_BUILD)/verilator/build.log 2>&1 || { tail -20 $(TB_BUILD)/verilator/build.log; exit 1; }

.PHONY: bench bench-one
bench: bench-cases-listed $(TB_BINARY)
	@mkdir -p $(TB_LOGS)
	@rm -f $(TB_LOGS)/failed
	$(foreach run,$(TB_ALL_RUNS),$(call tb_run_two_state,$(run)))
	@passed=$$(( $(words $(TB_ALL_RUNS)) - $$(cat $(TB_LOGS)/failed 2>/dev/null | wc -l) )); \
	failed=$$(cat $(TB_LOGS)/failed 2>/dev/null | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The runs that the sign-off command does not make
.PHONY: bench-own
bench-own: bench-cases-listed $(TB_BINARY)
	@mkdir -p $(TB_LOGS)
	@rm -f $(TB_LOGS)/failed
	$(foreach run,$(TB_OWN_RUNS),$(call tb_run_two_state,$(run)))
	@test ! -f $(TB_LOGS)/failed

bench-one: bench-cases-listed $(TB_BINARY)
	@test -n "$(RUN)" || { echo "bench-one: give RUN=test=NAME,seed=N" >&2; exit 1; }
	@mkdir -p $(TB_LOGS)
	@rm -f $(TB_LOGS)/failed
	$(call tb_run_two_state,$(RUN))
	@test ! -f $(TB_LOGS)/failed

define tb_run_two_state
	@$(TB_BINARY) $(TB_RUN_FLAGS) $(call tb_plusargs,$(1)) > $(TB_LOGS)/$(1).log 2>&1 || echo "- exit status $$?" >> $(TB_LOGS)/$(1).log
	$(call tb_judge,$(1),$(TB_LOGS)/$(1).log)

endef

# ============================================================================
# Four-state runs
# ============================================================================

.PHONY: bench-four-state
bench-four-state: bench-cases-listed $(TB_FILE_LIST)
	@test -n "$(SIM)" || { echo "bench-four-state: SIM is not set; tools/tools.mk names the four-state simulator" >&2; exit 1; }
	@mkdir -p $(TB_LOGS)/four_state
	@rm -f $(TB_LOGS)/failed
	$(foreach run,$(TB_ALL_RUNS),$(call tb_run_four_state,$(run)))
	@passed=$$(( $(words $(TB_ALL_RUNS)) - $$(cat $(TB_LOGS)/failed 2>/dev/null | wc -l) )); \
	failed=$$(cat $(TB_LOGS)/failed 2>/dev/null | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

define tb_run_four_state
	@$(SIM) $(SIM_FLAGS) -f $(TB_FILE_LIST) --top ring_top_tb --seed $(call tb_seed,$(1)) $(call tb_plusargs,$(1)) \
	  > $(TB_LOGS)/four_state/$(1).log 2>&1 || echo "- exit status $$?" >> $(TB_LOGS)/four_state/$(1).log
	$(call tb_judge,$(1),$(TB_LOGS)/four_state/$(1).log)

endef
