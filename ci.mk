# ============================================================================
# ci.mk
# Continuous integration targets
# ============================================================================

SIGNOFF        ?= signoff
CI_OUT         := $(BUILD)/signoff

.PHONY: ci-function ci-rules ci-early ci-docs

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------

# The partitions are tested where they stand, by the top's bench, so the
# top's run draws mutants over every level's RTL. The final revision's bench
# runs on its patched copy, so that a change to the base RTL or bench that
# breaks the final revision fails here.
ci-function: final-sources
	$(SIGNOFF) run signoff/iocb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-iocb_top
	$(SIGNOFF) run signoff/iocb_top.toml -D rev=final --only lock,design,bench --out $(CI_OUT)/ci-iocb_top-final
	$(SIGNOFF) run signoff/merge_bank.toml --only lock,design --out $(CI_OUT)/ci-merge_bank
	$(SIGNOFF) run signoff/ingress.toml --only lock,design --out $(CI_OUT)/ci-ingress
	$(SIGNOFF) run signoff/ingress.toml -D rev=final --only lock,design --out $(CI_OUT)/ci-ingress-final

# Clock gate and line RAM rules of both revisions
ci-rules: final-sources
	SIMULATE=$(SIMULATE) scripts/unit_rules.sh rtl designs/iocb_top.json $(BUILD)/ci/unit_rules
	SIMULATE=$(SIMULATE) scripts/unit_rules.sh $(FINAL_DIR)/rtl designs/iocb_top_final.json $(BUILD)/ci/unit_rules_final

# ----------------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------------

# The bank is judged on the DEF that the CI flow placed, the others on their
# synthesized netlists.
ci-early: $(BUILD)/merge_bank/early.def $(BUILD)/ingress/synth.v $(BUILD)/iocb_top/synth.v
	$(SIGNOFF) run signoff/merge_bank.toml --early $(BUILD)/merge_bank/early.def --out $(CI_OUT)/early-merge_bank
	$(SIGNOFF) run signoff/ingress.toml --early $(BUILD)/ingress/synth.v --out $(CI_OUT)/early-ingress
	$(SIGNOFF) run signoff/iocb_top.toml --early $(BUILD)/iocb_top/synth.v --out $(CI_OUT)/early-iocb_top

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

DOCS := $(sort $(wildcard doc/*.rst)) README.rst eco/final/README.rst tools/README.rst $(wildcard runs/*.rst)

ci-docs:
	@mkdir -p $(BUILD)/docs
	for file in $(DOCS); do \
	  python3 -m docutils --halt=warning --report=warning $$file $(BUILD)/docs/$$(basename $$file .rst).html || exit 1; \
	done

CI_TARGETS += ci-docs ci-function ci-rules ci-early
