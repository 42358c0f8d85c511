# ============================================================================
# model.mk : protocol models, checked with rumur
# ============================================================================

# Each run is one configuration of a model: a name, the source, the expected
# result ("pass" or a text of the expected error) and the constants it
# changes. Runs that clear a rule switch must fail, which shows that the
# checks can fail and keeps each counterexample reproducible.

MODEL_CHECK := MODEL_OUT=build/model MODEL_LIMIT=300 MODEL_THREADS=4 sh model/check.sh

# pipeline configurations
PIPE_SNOOP  := SNP_BUDGET=4 DAT_BUDGET=0 -drop "data ring"
PIPE_DATA   := SNP_BUDGET=0 DAT_BUDGET=3 -drop "snoop ring"
PIPE_STREAM := SNP_BUDGET=0 DAT_STREAM=true SWITCHES=0 \
               -drop "snoop ring" -drop "data ring: table" -drop "data ring: stop ejects"

# message model
RUN_messages                   := messages pass
RUN_messages_drain             := messages pass BUDGET=7
RUN_messages_busy_line         := messages "single writer" BUDGET=6 BUSY_LINES=false
RUN_messages_queued_snoop_mark := messages "stale value" BUDGET=6 MARK_QUEUED=false
RUN_messages_park_after_wb     := messages "deadlock" BUDGET=6 REISSUE_BEHIND=false
RUN_messages_wb_behind_park    := messages "deadlock" BUDGET=6 WB_PASSES_PARK=false
RUN_messages_wb_credit_shared  := messages "deadlock" BUDGET=6 WB_OWN_CREDIT=false
RUN_messages_read_passes_wb    := messages "stale value" BUDGET=6 READ_BEHIND_WB=false
RUN_messages_early_comp_ack    := messages "snoop that is not out" BUDGET=6 ACK_AFTER_CR=false
RUN_messages_retry_credit      := messages "deadlock" BUDGET=6 RETRY_FREES_CR=false
RUN_messages_cr_order          := messages "earlier writeback" BUDGET=6 CR_IN_ORDER=false
RUN_messages_fwd_shared        := messages "memory is current" BUDGET=6 FWD_GIVES_LINE=false

# pipeline model
RUN_pipeline_snoop             := pipeline pass $(PIPE_SNOOP)
RUN_pipeline_data              := pipeline pass $(PIPE_DATA)
RUN_pipeline_stream            := pipeline pass $(PIPE_STREAM)
RUN_pipeline_park_same_cycle   := pipeline "traffic drains" $(PIPE_SNOOP) RELEASE_MERGED=false
RUN_pipeline_switch_lapse      := pipeline "reaches its owner taken" $(PIPE_DATA) SWITCH_LAPSE=false
RUN_pipeline_eject_insert      := pipeline "leaves its owner empty" $(PIPE_DATA) EJECT_INSERT=false
RUN_pipeline_bypass_order      := pipeline "more than LAP_LIMIT" $(PIPE_STREAM) BYPASS_ORDER=false
RUN_pipeline_bypass_target     := pipeline "more than LAP_LIMIT" $(PIPE_STREAM) TARGET_HELD=false

MODEL_RUNS := $(patsubst RUN_%,%,$(filter RUN_%,$(.VARIABLES)))

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(sort $(MODEL_RUNS)))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	@$(MODEL_CHECK) $* $(RUN_$*)
