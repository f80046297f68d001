# Murphi models of the message protocol and the lookup pipeline

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# Each messages run leaves some cover points to the other. The hold run is the smaller one: a second flush started
# by a replay needs four sequence numbers, and a fill error needs fill errors. The messages run gives no hold command.
HOLD_RUN := SN_COUNT=3 FILL_ERRORS=false AGREEMENT_SETUP=false HOLD_COMMAND=true
HOLD_RUN_UNREACHED := -e 'cover "a replay reuses its flush entry" not hit' \
  -e 'cover "a fill error releases a parked descriptor" not hit'
MESSAGES_RUN_UNREACHED := -e 'cover "a hold [^"]*" not hit' -e 'cover "a key on hold [^"]*" not hit'

# The pipeline run has a window of one row, and the rows run a window of two rows of two positions, which the links
# fill with a second skip that loses the skipped frame rather than the owed one. Each leaves some cover points to the
# other, and drops them from its copy of the model, because rumur checks liveness only when every cover point is hit.
PIPELINE_RUN_DROPPED := [^"]*next row[^"]*|a hold waits for the drain read of its slot
ROWS_RUN := WINDOW=4 OWED_KEPT=true
ROWS_RUN_DROPPED := a hold in a group taken back waits for a drain read|a replay starts a walker drain|$\
  a row drain wraps to the first position of its row|a replay from a flush entry.s list meets a pending drain read

.PHONY: model model-messages model-hold model-pipeline model-pipeline-rows model-faults

model: model-messages model-hold model-pipeline model-pipeline-rows model-faults

# Set constant $(2) of run $(1) to $(3), and fail if the model has no such constant.
model_set = sed -i 's/^  $(2): [a-z0-9]*;/  $(2): $(3);/' $(MODEL_BUILD)/$(1).m && grep -q '^  $(2): $(3);' $(MODEL_BUILD)/$(1).m

# Build and run one model: $(1) run name, $(2) model file, $(3) constants to set, as NAME=value words, $(4) cover
# points to drop, as an extended regular expression of their messages.
define model_build
	mkdir -p $(MODEL_BUILD)
	cp $(2) $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(3),$(call model_set,$(1),$(word 1,$(subst =, ,$(setting))),$(word 2,$(subst =, ,$(setting)))) &&) true
	$(if $(4),grep -Eq '^ *cover "($(4))" ' $(MODEL_BUILD)/$(1).m && sed -i -E '/^ *cover "($(4))" /d' $(MODEL_BUILD)/$(1).m)
	rumur --deadlock-detection stuck --colour off --threads $(MODEL_THREADS) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$(1): ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	echo $$status > $(MODEL_BUILD)/$(1).status
endef

# The model must report no error, no deadlock and no liveness failure, and leave no cover point unhit but those that
# $(4) matches. $(5) names cover points to drop.
define model_pass
	$(call model_build,$(1),$(2),$(3),$(5))
	@log=$(MODEL_BUILD)/$(1).log; \
	errors=$$(sed -n 's/^\t\([0-9]*\) error(s) found\./\1/p' $$log); \
	if grep -q 'No error found' $$log; then errors=0; fi; \
	unhit=$$(grep -c 'not hit$$' $$log); \
	expected=$(if $(4),$$(grep -c $(4) $$log),0); \
	if grep -q 'error trace for' $$log || [ -z "$$errors" ] || [ "$$errors" -ne "$$unhit" ] \
	   || [ "$$unhit" -ne "$$expected" ]; then \
	  echo "$(1): FAIL, see $$log"; grep -A2 'error trace for' $$log; grep 'not hit$$' $$log; exit 1; fi
	@grep 'rules fired in' $(MODEL_BUILD)/$(1).log
	@grep 'not hit$$' $(MODEL_BUILD)/$(1).log || true
	@echo "$(1): PASS"
endef

# A rule of the plan that the models found wrong must still give its error.
define model_fault
	$(call model_build,$(1),$(2),$(3))
	@if [ "$$(cat $(MODEL_BUILD)/$(1).status)" -eq 0 ] || ! grep -q '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): the expected error '$(4)' was not found"; exit 1; fi
	@echo "$(1): fails as expected ($(4))"
endef

model-messages:
	$(call model_pass,messages,model/messages.m,,$(MESSAGES_RUN_UNREACHED))

model-hold:
	$(call model_pass,messages_hold,model/messages.m,$(HOLD_RUN),$(HOLD_RUN_UNREACHED))

model-pipeline:
	$(call model_pass,pipeline,model/pipeline.m,,,$(PIPELINE_RUN_DROPPED))

model-pipeline-rows:
	$(call model_pass,pipeline_rows,model/pipeline.m,$(ROWS_RUN),,$(ROWS_RUN_DROPPED))

model-faults:
	$(call model_fault,messages_replay_park_check,model/messages.m,PLAN_REPLAY_PARK_CHECK=true,deadlock)
	$(call model_fault,messages_cache_without_agreement,model/messages.m,PLAN_CACHE_WITHOUT_AGREEMENT=true,cached contexts carry the record)
	$(call model_fault,messages_window_move_without_run,model/messages.m,PLAN_WINDOW_MOVE_WITHOUT_RUN=true,no held frame at the start of an unlocked window)
	$(call model_fault,messages_hold_without_write_wait,model/messages.m,$(HOLD_RUN) HOLD_WITHOUT_WRITE_WAIT=true,a key on hold is neither cached nor locked)
	$(call model_fault,pipeline_flush_credit,model/pipeline.m,PLAN_FLUSH_CREDIT=true,link grant lost to the flush credit)
	$(call model_fault,pipeline_frame_table_at_l5,model/pipeline.m,PLAN_FRAME_TABLE_AT_L5=true,frame group allocated twice)
	$(call model_fault,pipeline_window_move_holds,model/pipeline.m,PLAN_WINDOW_MOVE_HOLDS_AT_L4=true,slot holds another frame)
	$(call model_fault,pipeline_without_frame_quarantine,model/pipeline.m,DRAIN_FRAME_QUARANTINE=false,slot holds another frame)
	$(call model_fault,pipeline_without_l4_loop,model/pipeline.m,FORWARD_L4_LOOP=false,L4 sees a stale)
	$(call model_fault,pipeline_without_l5_forward,model/pipeline.m,FORWARD_L5=false,L4 sees a stale)
	$(call model_fault,pipeline_one_completed_write,model/pipeline.m,FORWARD_HISTORY=1,L4 sees a stale)
	$(call model_fault,pipeline_rows_loop_by_own_row,model/pipeline.m,$(ROWS_RUN) PLAN_LOOP_BY_OWN_ROW=true,L4 sees a stale bitmap row)
	$(call model_fault,pipeline_rows_crossing_without_second,model/pipeline.m,$(ROWS_RUN) PLAN_CROSSING_WITHOUT_SECOND=true,no held frame at the start of an unlocked window)
	$(call model_fault,pipeline_rows_without_copy_forward,model/pipeline.m,$(ROWS_RUN) FORWARD_COPIES_L5=false,L4 sees a stale copy of the next row)
