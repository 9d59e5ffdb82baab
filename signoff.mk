# ============================================================================
# signoff.mk
# Whole sign-off runs and the project's own checks
# ============================================================================

SIGNOFF        ?= signoff
SIMULATE       := tools/hooks/simulate.sh
OWN_THREADS    := 4
SIGNOFF_THREADS := 7
SIGNOFF_LEVELS := merge_bank ingress iocb_top
REVISION       ?= base
OWN            := $(BUILD)/own$(if $(filter final,$(REVISION)),/final)

.PHONY: signoff own-checks own-cases

# ----------------------------------------------------------------------------
# Levels and revisions
# ----------------------------------------------------------------------------

# A level whose configuration has the variable rev is laid out again for the
# final revision under $(BUILD)/final, and its sign-off run is named LEVEL-REV
revised        = $(if $(shell grep -s '^rev *=' signoff/$(1).toml),$(1))
layout_dir     = $(BUILD)$(if $(and $(filter final,$(REVISION)),$(call revised,$(1))),/final)/$(1)
signoff_run    = $(BUILD)/signoff/$(1)$(if $(call revised,$(1)),-$(REVISION))
signoff_vars   = $(if $(call revised,$(1)),-D rev=$(REVISION))

DESIGN         := designs/iocb_top$(if $(filter final,$(REVISION)),_final).json
DESIGN_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
LEVEL_DIRS      = LAYOUT_DIRS="$(foreach level,$(SIGNOFF_LEVELS),$(level):$(call layout_dir,$(level)))" \
                  SIGNOFF_RUNS="$(foreach level,$(SIGNOFF_LEVELS),$(level):$(call signoff_run,$(level)))" \
                  DESIGN=$(DESIGN)

# ----------------------------------------------------------------------------
# Check runner
# ----------------------------------------------------------------------------

# $(call own_check,NAME,COMMAND) runs COMMAND with its output in a log, and
# keeps the verdict line for the summary. It never stops make, so that every
# check runs; a run without a verdict line counts as failed.
define own_check
	@mkdir -p $(OWN)/logs $(OWN)/results
	@( $(2) ) > $(OWN)/logs/$(1).log 2>&1; status=$$?; \
	  line=$$(grep -E ': (PASS|FAIL)' $(OWN)/logs/$(1).log | tail -1); \
	  [ -n "$$line" ] || line="$(1): FAIL no verdict, exit $$status (see $(OWN)/logs/$(1).log)"; \
	  if [ $$status -ne 0 ] && [ "$${line#*: PASS}" != "$$line" ]; then line="$(1): FAIL exit $$status after: $$line"; fi; \
	  echo "$$line" | tee $(OWN)/results/$(1).txt
endef

define newline


endef

# The routed netlist of a level, or one written from its latest checkpoint
# after scan stitching while it is not routed yet
SCAN_STAGES    := 5_scan_stitch 6_detail_place 7_clock_tree 8_route
latest_stage   = $(lastword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard $(call layout_dir,$(1))/$(stage).odb),$(stage))))
latest_netlist = $(or $(wildcard $(call layout_dir,$(1))/10_eco.v),$(if $(or $(wildcard $(call layout_dir,$(1))/9_fill.v),$(if $(call latest_stage,$(1)),,none)),$(call layout_dir,$(1))/9_fill.v,$(OWN)/netlists/$(1)/$(call latest_stage,$(1)).v))

# The routed database: after the routed ECO where a level has one
routed_db     = $(or $(wildcard $(call layout_dir,$(1))/10_eco.odb),$(call layout_dir,$(1))/9_fill.odb)
define write_latest
	$(if $(filter $(OWN)/%,$(call latest_netlist,$(1))),DATABASE=$(call layout_dir,$(1))/$(call latest_stage,$(1)).odb NETLIST=$(call latest_netlist,$(1)) \
	  $(LAYOUT) scripts/write_netlist.tcl > $(OWN)/logs/netlist_$(1).log 2>&1;)
endef

# Own extraction of a routed level, for flat timing and power while its
# sign-off run has not written parasitics
define own_extract
	if [ -f $(call routed_db,$(1)) ] && { [ ! -f $(OWN)/parasitics/$(1).spef ] || [ $(call routed_db,$(1)) -nt $(OWN)/parasitics/$(1).spef ]; }; then \
	  DATABASE=$(call routed_db,$(1)) SPEF=$(OWN)/parasitics/$(1).spef $(LAYOUT) scripts/extract.tcl > $(OWN)/logs/extract_$(1).log 2>&1; \
	fi
endef

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

OWN_CHECKS := $(SIGNOFF_LEVELS:%=own-scan-%) own-reset-x own-unit-rules own-flat-timing \
              $(SIGNOFF_LEVELS:%=own-utilization-%) own-latency own-idle-power own-ir-sum own-drc-gaps
.PHONY: $(OWN_CHECKS) $(SIGNOFF_LEVELS:%=own-idle-power-%)
$(OWN_CHECKS) $(SIGNOFF_LEVELS:%=own-idle-power-%): THREADS = $(OWN_THREADS)

own-checks: THREADS = $(OWN_THREADS)
own-checks: $(OWN_CHECKS)
	@echo "Own checks ($(REVISION)):"
	@for file in $(OWN_CHECKS:own-%=$(OWN)/results/%.txt); do \
	  [ -f $$file ] || { echo "own checks: $$file is missing"; exit 1; }; \
	  sed 's/^/  /' $$file; \
	done
	@grep -q ': FAIL' $(OWN_CHECKS:own-%=$(OWN)/results/%.txt); [ $$? -eq 1 ]

# Scan shift through every chain, on the latest netlist of each level
$(SIGNOFF_LEVELS:%=own-scan-%): own-scan-%:
	@mkdir -p $(OWN)/logs
	@$(foreach level,$* $(if $(filter iocb_top,$*),$(PARTITIONS)),$(call write_latest,$(level)))
	$(call own_check,scan-$*,SIMULATE=$(SIMULATE) tclsh scripts/scan_chains.tcl $* $(OWN)/scan/$* \
	  $(call latest_netlist,$*) $(if $(filter iocb_top,$*),$(foreach p,$(PARTITIONS),$(call latest_netlist,$(p)))))

# Control outputs known after each reset, from X
own-reset-x:
	$(call own_check,reset-x,SIMULATE=$(SIMULATE) scripts/reset_x.sh $(OWN)/reset_x \
	  $(filter %/iocb_pkg.sv,$(DESIGN_RTL)) $(wildcard $(dir $(filter %/iocb_pkg.sv,$(DESIGN_RTL)))../macros/*.sv) \
	  $(filter-out %/iocb_pkg.sv,$(DESIGN_RTL)))

# Clock gate and line RAM rules in every cycle of every test of the
# revision's bench, by a checker bound into the RTL
UNIT_RULES_RTL  = $(if $(filter final,$(REVISION)),$(FINAL_DIR)/rtl,rtl)
own-unit-rules: $(if $(filter final,$(REVISION)),$(BUILD)/final/sources.stamp)
	$(call own_check,unit-rules,SIMULATE=$(SIMULATE) scripts/unit_rules.sh $(UNIT_RULES_RTL) $(DESIGN) $(OWN)/unit_rules)

# Flat timing of the top with every partition, both modes at both corners
own-flat-timing:
	@mkdir -p $(OWN)/logs $(OWN)/parasitics
	@$(foreach level,$(SIGNOFF_LEVELS),$(call own_extract,$(level));)
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call own_check,flat-timing-$(mode)-$(corner),\
	  $(LEVEL_DIRS) PARASITICS=$(OWN)/parasitics LEVEL=iocb_top MODE=$(mode) CORNER=$(corner) \
	  $(LAYOUT) scripts/flat_timing.tcl)$(newline)))
	@cat $(foreach mode,func shift,$(foreach corner,SS FF,$(OWN)/results/flat-timing-$(mode)-$(corner).txt)) \
	  > $(OWN)/results/flat-timing.txt

$(SIGNOFF_LEVELS:%=own-utilization-%): own-utilization-%:
	$(call own_check,utilization-$*,LEVEL=$* DATABASE=$(call routed_db,$*) REVISION=$(REVISION) \
	  $(LAYOUT) scripts/utilization.tcl)

# Latency figure of the testbench's latency and sustained runs on the RTL
own-latency:
	$(call own_check,latency,\
	  for test in latency sustained; do $(LEVEL_DIRS) SIMULATE=$(SIMULATE) scripts/bench_run.sh rtl $$test $(OWN)/bench; done; \
	  tclsh scripts/latency.tcl $(OWN)/bench/latency.log $(OWN)/bench/sustained.log)

# Idle and sustained runs on the final netlists; at the top, of every level
own-idle-power: own-idle-power-iocb_top
	@cp $(OWN)/results/idle-power-iocb_top.txt $(OWN)/results/idle-power.txt

$(SIGNOFF_LEVELS:%=own-idle-power-%): own-idle-power-%:
	@mkdir -p $(OWN)/logs $(OWN)/parasitics
	@$(foreach level,$(if $(filter iocb_top,$*),$(SIGNOFF_LEVELS),$*),$(call own_extract,$(level));)
	$(call own_check,idle-power-$*,\
	  rm -rf $(OWN)/power/$*; \
	  for test in sustained idle; do $(LEVEL_DIRS) SIMULATE=$(SIMULATE) scripts/bench_run.sh $* $$test $(OWN)/power/$*; done; \
	  $(LEVEL_DIRS) PARASITICS=$(OWN)/parasitics LEVEL=$* RUNS_DIR=$(OWN)/power/$* $(LAYOUT) scripts/idle_power.tcl)

own-ir-sum:
	$(call own_check,ir-sum,$(LEVEL_DIRS) tclsh scripts/ir_sum.tcl signoff/merge_bank.toml)

# M1 to M3 gaps at short edges and corners over the whole die of the top,
# whose GDS holds every partition's
own-drc-gaps:
	$(call own_check,drc-gaps,python3 scripts/drc_gaps.py $(call layout_dir,iocb_top)/final.gds iocb_top $(OWN_THREADS))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

own-cases: THREADS = $(OWN_THREADS)
own-cases: $(BUILD)/final/sources.stamp
	SIMULATE=$(SIMULATE) LAYOUT="$(LAYOUT)" OWN=$(BUILD)/own tests/cases/run_cases.sh

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Both revisions are rebuilt to GDS and judged whole, the final one on the
# base's frozen layout. Each step leaves a file with its verdict, so that
# make orders the steps and runs two at a time: the final revision is laid
# out while the bank is judged, and the two tops are judged side by side. A
# step that fails is recorded and the others go on; the summary at the end
# fails unless every level of both revisions gave SIGNOFF PASS, the hand-off
# check of each revision passed and every own check passed. With RELEASE=1 every level is judged at the release bars,
# where an open item fails.
STEPS          := $(BUILD)/signoff-steps
STEP_JOBS      := 2
BASE_BUILDS    := gds-merge_bank gds-ingress $(PARTITIONS:%=views-%) gds-iocb_top handoff
SIGNOFF_RUNS_ALL := merge_bank ingress-base iocb_top-base ingress-final iocb_top-final
STEP_ORDER     := build-base build-final handoff-base handoff-final $(SIGNOFF_RUNS_ALL:%=run-%) own-base own-final

# A step's own make runs one job at a time. It is named through a variable
# so that make -n lists the steps without running them.
STEP_MAKE       = $(MAKE) -j1

# $(call step,NAME,COMMAND,VERDICT) runs COMMAND with its output in the
# step's log, and writes the verdict line: VERDICT's output where given,
# else PASS or FAIL by the exit status. The recipe itself never fails.
define step
	@mkdir -p $(STEPS)
	@echo "$$(date -u +%H:%M) $(1) started"
	@start=$$(date +%s); ( $(2) ) > $(STEPS)/$(1).log 2>&1; status=$$?; \
	  minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
	  verdict=$(if $(3),"$$($(3))",$$([ $$status -eq 0 ] && echo PASS || echo "FAIL, exit $$status")); \
	  [ $$status -eq 0 ] || [ "$${verdict#FAIL}" != "$$verdict" ] || verdict="FAIL, exit $$status after: $$verdict"; \
	  echo "$(1): $$verdict ($$minutes min)" | tee $@
endef

.PHONY: signoff signoff-steps

signoff:
	@rm -rf $(STEPS)
	@$(MAKE) --no-print-directory -j $(STEP_JOBS) signoff-steps
	@echo "Sign-off of both revisions:"
	@for name in $(STEP_ORDER); do \
	  cat $(STEPS)/$$name.txt 2>/dev/null || echo "$$name: FAIL, no verdict"; \
	done | tee $(STEPS)/summary.txt | sed 's/^/  /'
	@! grep -v -E '^(build-base|build-final|handoff-base|handoff-final|own-base|own-final): PASS|^run-[^:]*: SIGNOFF PASS' $(STEPS)/summary.txt > /dev/null \
	  || { echo "signoff: FAIL, see $(STEPS)"; exit 1; }
	@echo "signoff: PASS, both revisions signed off"

signoff-steps: $(STEPS)/own-base.txt $(STEPS)/own-final.txt $(STEPS)/handoff-base.txt $(STEPS)/handoff-final.txt

# Layouts, views and hand-off views of each revision
$(STEPS)/build-base.txt:
	$(call step,build-base,$(STEP_MAKE) $(BASE_BUILDS))

$(STEPS)/build-final.txt: $(STEPS)/build-base.txt
	$(call step,build-final,$(STEP_MAKE) final-handoff)

# Each revision's hand-off views read alone and timed, as chip integration
# takes them
$(STEPS)/handoff-base.txt: $(STEPS)/build-base.txt
	$(call step,handoff-base,$(STEP_MAKE) handoff-check)

$(STEPS)/handoff-final.txt: $(STEPS)/build-final.txt
	$(call step,handoff-final,$(STEP_MAKE) final-handoff-check)

# $(call run_rule,RUN,LEVEL,REVISION,BUILD STEP,EARLIER RUNS): the top's
# levels check reads its partitions' runs. The base ingress waits for the
# final layout only so that the two revisions' tops start together.
define run_rule
$(STEPS)/run-$(1).txt: $(STEPS)/$(4).txt $(5:%=$(STEPS)/run-%.txt) $(if $(filter ingress-base,$(1)),| $(STEPS)/build-final.txt)
	$$(call step,run-$(1),\
	  $(SIGNOFF) run signoff/$(2).toml $(if $(3),-D rev=$(3)) $(if $(RELEASE),--release) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(1),\
	  tail -1 $(STEPS)/run-$(1).log)
endef
$(eval $(call run_rule,merge_bank,merge_bank,,build-base,))
$(eval $(call run_rule,ingress-base,ingress,base,build-base,))
$(eval $(call run_rule,ingress-final,ingress,final,build-final,))
$(eval $(call run_rule,iocb_top-base,iocb_top,base,build-base,merge_bank ingress-base))
$(eval $(call run_rule,iocb_top-final,iocb_top,final,build-final,merge_bank ingress-final))

# Own checks of each revision on its judged layout
$(STEPS)/own-%.txt: $(STEPS)/run-iocb_top-%.txt
	$(call step,own-$*,$(STEP_MAKE) own-checks REVISION=$*)
