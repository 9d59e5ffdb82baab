# ============================================================================
# model.mk
# Protocol model checks (make model)
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

# ----------------------------------------------------------------------------
# One check: name, model, expected line of the report, switch settings
# ----------------------------------------------------------------------------

# The settings rewrite the switches in the const section of a copy of the
# model. Each rewrite is checked, so a renamed switch cannot quietly leave the
# nominal model in place of a variant.
define model_check
$(MODEL_BUILD)/$(1).log: $(MODEL_DIR)/$(2).m
	@mkdir -p $(MODEL_BUILD)
	cp $$< $(MODEL_BUILD)/$(1).m
	$(foreach s,$(4),sed -i 's/^\(  $(word 1,$(subst =, ,$(s))) *:\) *[0-9]*;/\1 $(word 2,$(subst =, ,$(s)));/' $(MODEL_BUILD)/$(1).m && grep -q '^  $(word 1,$(subst =, ,$(s))) *: $(word 2,$(subst =, ,$(s)));' $(MODEL_BUILD)/$(1).m
	)rumur --quiet --deadlock-detection off --threads $(MODEL_THREADS) -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $$@.run 2>&1; test $$$$? -le 1
	grep -q '$(3)' $$@.run
	mv $$@.run $$@
	@grep -E 'states, .* rules fired' $$@ | sed 's/^\s*/$(1): /'

MODEL_LOGS += $(MODEL_BUILD)/$(1).log
endef

# ----------------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------------

$(eval $(call model_check,coherence,coherence,No error found,))
$(eval $(call model_check,coherence_power,coherence,No error found,POWER_SCRIPT=1 NUM_STORE=0))
$(eval $(call model_check,coherence_no_hold,coherence,invariant "ownership" failed,HOLD_RULE=0))
$(eval $(call model_check,coherence_port_hold,coherence,invariant "every valid copy is current" failed,HOLD_RULE=1))
$(eval $(call model_check,coherence_done_by_tag,coherence,liveness property "every request answered" violated,DONE_BY_WNUM=0))
$(eval $(call model_check,coherence_drain_reset,coherence,liveness property "every request answered" violated,POWER_SCRIPT=1 NUM_STORE=0 DRAIN_RESET=0))
$(eval $(call model_check,coherence_w_ahead,coherence,liveness property "every request answered" violated,POWER_SCRIPT=1 NUM_STORE=0 W_OWED_ONLY=0))
$(eval $(call model_check,coherence_idle_cd,coherence,CD with no snoop outstanding,POWER_SCRIPT=1 NUM_STORE=0 IDLE_COUNTS_CD=0))
$(eval $(call model_check,coherence_port_idle_ac,coherence,liveness property "every request answered" violated,POWER_SCRIPT=1 NUM_STORE=0 PORT_IDLE_AC=0))
$(eval $(call model_check,coherence_powerup,coherence,invariant "every valid copy is current" failed,POWER_SCRIPT=1 NUM_STORE=0 POWERUP_DRAIN=0))

# ----------------------------------------------------------------------------
# Bank pipeline model
# ----------------------------------------------------------------------------

$(eval $(call model_check,bank_pipeline,bank_pipeline,No error found,))
$(eval $(call model_check,bank_pipeline_alloc_cm,bank_pipeline,invariant "predecessor bits are live" failed,ALLOC_SEES_CM=0))
$(eval $(call model_check,bank_pipeline_alloc_done,bank_pipeline,invariant "predecessor bits are live" failed,ALLOC_SEES_DONE=0))

.PHONY: model
model: $(MODEL_LOGS)
