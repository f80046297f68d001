# Murphi models of the message protocol and the lookup pipeline

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline model-faults

# Build and run one model: $(1) run name, $(2) model file, $(3) constant, $(4) its value.
# With a constant, the named one is set before the run.
define model_build
	mkdir -p $(MODEL_BUILD)
	$(if $(3),sed 's/^  $(3): [a-z0-9]*;/  $(3): $(4);/' $(2) > $(MODEL_BUILD)/$(1).m,cp $(2) $(MODEL_BUILD)/$(1).m)
	$(if $(3),grep -q '^  $(3): $(4);' $(MODEL_BUILD)/$(1).m)
	rumur --deadlock-detection stuck --colour off --threads $(MODEL_THREADS) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$(1): ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	echo $$status > $(MODEL_BUILD)/$(1).status
endef

# The model must report no error, no deadlock, no liveness failure and no cover left unhit.
define model_pass
	$(call model_build,$(1),$(2))
	@if [ "$$(cat $(MODEL_BUILD)/$(1).status)" -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log; exit 1; fi
	@grep 'rules fired in' $(MODEL_BUILD)/$(1).log
	@echo "$(1): PASS"
endef

# A rule of the plan that the models found wrong must still give its error.
define model_fault
	$(call model_build,$(1),$(2),$(3),$(4))
	@if [ "$$(cat $(MODEL_BUILD)/$(1).status)" -eq 0 ] || ! grep -q '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): the expected error '$(5)' was not found"; exit 1; fi
	@echo "$(1): fails as expected ($(5))"
endef

model-messages:
	$(call model_pass,messages,model/messages.m)

model-pipeline:
	$(call model_pass,pipeline,model/pipeline.m)

model-faults:
	$(call model_fault,messages_replay_park_check,model/messages.m,PLAN_REPLAY_PARK_CHECK,true,deadlock)
	$(call model_fault,messages_cache_without_agreement,model/messages.m,PLAN_CACHE_WITHOUT_AGREEMENT,true,cached contexts carry the record)
	$(call model_fault,messages_window_move_without_run,model/messages.m,PLAN_WINDOW_MOVE_WITHOUT_RUN,true,no held frame at the start of an unlocked window)
	$(call model_fault,pipeline_flush_credit,model/pipeline.m,PLAN_FLUSH_CREDIT,true,link grant lost to the flush credit)
	$(call model_fault,pipeline_frame_table_at_l5,model/pipeline.m,PLAN_FRAME_TABLE_AT_L5,true,frame group allocated twice)
	$(call model_fault,pipeline_window_move_holds,model/pipeline.m,PLAN_WINDOW_MOVE_HOLDS_AT_L4,true,slot holds another frame)
	$(call model_fault,pipeline_without_frame_quarantine,model/pipeline.m,DRAIN_FRAME_QUARANTINE,false,slot holds another frame)
	$(call model_fault,pipeline_without_l4_loop,model/pipeline.m,FORWARD_L4_LOOP,false,L4 sees a stale)
	$(call model_fault,pipeline_without_l5_forward,model/pipeline.m,FORWARD_L5,false,L4 sees a stale)
	$(call model_fault,pipeline_one_completed_write,model/pipeline.m,FORWARD_HISTORY,1,L4 sees a stale)
