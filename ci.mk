# ============================================================================
# ci.mk
# Continuous integration targets
# ============================================================================

SIGNOFF        ?= signoff
CI_OUT         := $(BUILD)/signoff

.PHONY: ci-function ci-early ci-docs

# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants
# ----------------------------------------------------------------------------

# The partitions are tested where they stand, by the top's bench, so the
# top's run draws mutants over every level's RTL.
ci-function:
	$(SIGNOFF) run signoff/iocb_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci-iocb_top
	$(SIGNOFF) run signoff/merge_bank.toml --only lock,design --out $(CI_OUT)/ci-merge_bank
	$(SIGNOFF) run signoff/ingress.toml --only lock,design --out $(CI_OUT)/ci-ingress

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

CI_TARGETS += ci-docs ci-function ci-early
