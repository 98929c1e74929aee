# Model checks of the retry protocol and of the destination table pipeline, release 1.0 from this
# folder and release 1.1 from the ECO's, and of the injection queue's pick of release 2.0. Each check
# is one model with some of its constants changed, given as NAME=VALUE, and reads its source from
# MODEL_DIR unless it names its own folder.

MODEL_DIR    ?= model
ECO_MODEL_DIR ?= eco/model
MODEL_BUILD  ?= build/model
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR  := rumur --threads 1 --deadlock-detection stuck

# CHECKS THAT MUST PASS
model_protocol_faults_SOURCE  := lnk_protocol.m
model_protocol_faults_SET     := TX_RESETS=0 RX_RESETS=0 FAULTS=3
model_protocol_resets_SOURCE  := lnk_protocol.m
model_protocol_resets_SET     := FAULTS=0 CUTS=0 DUPLICATION=0
model_pipeline_send_SOURCE    := lnk_dest_pipeline.m
model_pipeline_send_SET       := ROOM_RULE=1
model_pipeline_admit_SOURCE   := lnk_dest_pipeline.m
model_pipeline_admit_SET      := DATA_AT_ADMISSION=1

# release 1.1: the pair with the busy limit, and three chips with a stalled and a chained consumer
model_eco_protocol_faults_DIR    := $(ECO_MODEL_DIR)
model_eco_protocol_faults_SOURCE := lnk_protocol.m
model_eco_protocol_faults_SET    := TX_RESETS=0 RX_RESETS=0 FAULTS=2
model_eco_protocol_resets_DIR    := $(ECO_MODEL_DIR)
model_eco_protocol_resets_SOURCE := lnk_protocol.m
model_eco_protocol_resets_SET    := FAULTS=0 CUTS=0 DUPLICATION=0
model_eco_pod_DIR                := $(ECO_MODEL_DIR)
model_eco_pod_SOURCE             := lnk_busy_pod.m
model_eco_pod_SET                :=

# release 2.0: the pick of the injection queue, head registers written 3 and 2 cycles after the pick
model_queue_pick_SOURCE          := lnk_queue_pipeline.m
model_queue_pick_SET             :=
model_queue_pick_fast_SOURCE     := lnk_queue_pipeline.m
model_queue_pick_fast_SET        := ADVANCE_LAG=2

MODEL_CHECKS := protocol_faults protocol_resets pipeline_send pipeline_admit \
                eco_protocol_faults eco_protocol_resets eco_pod \
                queue_pick queue_pick_fast

# BROKEN VARIANTS THAT MUST FAIL
model_rebase_every_offer_SOURCE   := lnk_protocol.m
model_rebase_every_offer_SET      := TX_RESETS=0 RX_RESETS=0 REBASE_ALWAYS=1
model_resync_keeps_base_SOURCE    := lnk_protocol.m
model_resync_keeps_base_SET       := TX_RESETS=0 RX_RESETS=0 REBASE_AHEAD=0
model_keep_mismatched_accept_SOURCE := lnk_protocol.m
model_keep_mismatched_accept_SET  := FAULTS=0 CUTS=0 DUPLICATION=0 REOFFER_ON_MISMATCH=0
model_match_moved_head_SOURCE     := lnk_protocol.m
model_match_moved_head_SET        := TX_RESETS=0 RX_RESETS=0 FAULTS=3 MATCH_AT_HEAD=0
model_room_from_resend_SOURCE     := lnk_dest_pipeline.m
model_room_from_resend_SET        := ROOM_RULE=3
model_room_without_reads_SOURCE   := lnk_dest_pipeline.m
model_room_without_reads_SET      := DATA_AT_ADMISSION=1 ROOM_RULE=1
model_metadata_at_send_SOURCE     := lnk_dest_pipeline.m
model_metadata_at_send_SET        := META_AT_ADMISSION=0
model_resend_to_tail_SOURCE       := lnk_dest_pipeline.m
model_resend_to_tail_SET          := RESEND_TO_TAIL=1

# Properties the protocol does not have: delivery in sequence order, and a synced sender
# that always agrees with a receiver just out of reset.
model_order_SOURCE                := lnk_protocol.m
model_order_SET                   := TX_RESETS=0 RX_RESETS=0 CHECK_ORDER=1
model_agreement_SOURCE            := lnk_protocol.m
model_agreement_SET               := FAULTS=0 CUTS=0 DUPLICATION=0 CHECK_AGREEMENT=1

# Release 1.1: the busy limit off (release 1.0), the plan's stall rule without the injection term,
# every BUSY counted, a stall count that outlives the delivery wait, and the known limit of a stalled
# chip whose own injection waits on a chip that waits on it.
model_eco_limit_off_DIR              := $(ECO_MODEL_DIR)
model_eco_limit_off_SOURCE           := lnk_protocol.m
model_eco_limit_off_SET              := TX_RESETS=0 RX_RESETS=0 FAULTS=0 CUTS=0 DUPLICATION=0 BUSY_LIMIT=0
model_eco_count_every_busy_DIR       := $(ECO_MODEL_DIR)
model_eco_count_every_busy_SOURCE    := lnk_protocol.m
model_eco_count_every_busy_SET       := TX_RESETS=0 RX_RESETS=0 FAULTS=2 FLAGGED_ONLY=0
model_eco_pod_limit_off_DIR          := $(ECO_MODEL_DIR)
model_eco_pod_limit_off_SOURCE       := lnk_busy_pod.m
model_eco_pod_limit_off_SET          := BUSY_LIMIT=0
model_eco_pod_plan_rule_DIR          := $(ECO_MODEL_DIR)
model_eco_pod_plan_rule_SOURCE       := lnk_busy_pod.m
model_eco_pod_plan_rule_SET          := INJECTION_TERM=0
model_eco_pod_count_every_busy_DIR   := $(ECO_MODEL_DIR)
model_eco_pod_count_every_busy_SOURCE := lnk_busy_pod.m
model_eco_pod_count_every_busy_SET   := FLAGGED_ONLY=0
model_eco_pod_count_kept_DIR         := $(ECO_MODEL_DIR)
model_eco_pod_count_kept_SOURCE      := lnk_busy_pod.m
model_eco_pod_count_kept_SET         := COUNT_CLEARS=0
model_eco_pod_cycle_DIR              := $(ECO_MODEL_DIR)
model_eco_pod_cycle_SOURCE           := lnk_busy_pod.m
model_eco_pod_cycle_SET              := CYCLE=1 RESYNCS=0

# Release 2.0: flags from room alone (design review Q1), with the head's wait for inj_room kept and
# without it, the reservation returned at the candidate load, the advance masking only the pick, the
# drop bit taken at the pick, an append during the advance, and drop picks that reserve.
model_queue_no_reservation_SOURCE      := lnk_queue_pipeline.m
model_queue_no_reservation_SET         := RESERVE=0
model_queue_overrun_SOURCE             := lnk_queue_pipeline.m
model_queue_overrun_SET                := RESERVE=0 ROOM_WAIT=0
model_queue_unreserve_at_load_SOURCE   := lnk_queue_pipeline.m
model_queue_unreserve_at_load_SET      := UNRESERVE_AT_LOAD=1
model_queue_mask_at_pick_SOURCE        := lnk_queue_pipeline.m
model_queue_mask_at_pick_SET           := MASK_AT_FLAG=0
model_queue_drop_at_pick_SOURCE        := lnk_queue_pipeline.m
model_queue_drop_at_pick_SET           := DROP_FROM_FLAG=0
model_queue_append_in_advance_SOURCE   := lnk_queue_pipeline.m
model_queue_append_in_advance_SET      := APPEND_WAITS=0
model_queue_drop_reserves_SOURCE       := lnk_queue_pipeline.m
model_queue_drop_reserves_SET          := DROP_RESERVES=1

MODEL_NEGATIVE := rebase_every_offer resync_keeps_base keep_mismatched_accept match_moved_head room_from_resend room_without_reads \
                  metadata_at_send resend_to_tail order agreement \
                  eco_limit_off eco_count_every_busy eco_pod_limit_off eco_pod_plan_rule eco_pod_count_every_busy eco_pod_count_kept \
                  eco_pod_cycle \
                  queue_no_reservation queue_overrun queue_unreserve_at_load queue_mask_at_pick queue_drop_at_pick \
                  queue_append_in_advance queue_drop_reserves

MODEL_SOURCES := $(MODEL_DIR)/lnk_protocol.m $(MODEL_DIR)/lnk_dest_pipeline.m $(MODEL_DIR)/lnk_queue_pipeline.m \
                 $(ECO_MODEL_DIR)/lnk_protocol.m $(ECO_MODEL_DIR)/lnk_busy_pod.m

# Every NAME=VALUE must match one constant line, so a renamed constant fails the build.
$(MODEL_BUILD)/%.m: $(MODEL_SOURCES) $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $(or $(model_$*_DIR),$(MODEL_DIR))/$(model_$*_SOURCE) $@.tmp
	@for setting in $(model_$*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: [0-9]*;" $@.tmp || { echo "model: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.verifier
.PHONY: model model-negative model-tool

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }

model: model-tool $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_CHECKS)))
	@status=0; \
	for check in $(MODEL_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MODEL_BUILD)/$$check.verifier > $(MODEL_BUILD)/$$check.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  states=$$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$$check.log | tail -1 | awk '{print $$1}'); \
	  echo "model $$check: $$result, $$states states, $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

model-negative: model-tool $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_NEGATIVE)))
	@status=0; \
	for check in $(MODEL_NEGATIVE); do \
	  if $(MODEL_BUILD)/$$check.verifier > $(MODEL_BUILD)/$$check.log 2>&1; then \
	    echo "model $$check: passed but must fail"; status=1; \
	  else \
	    echo "model $$check: fails as it must: $$(awk '/property .* violated/ { print; exit } found && NF { print; exit } /error trace for/ { found = 1 }' $(MODEL_BUILD)/$$check.log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$status
