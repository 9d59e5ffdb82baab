# ============================================================================
# Makefile
# Bridge build: synthesis, layout, checks and hand-off views
# ============================================================================

-include model/model.mk tb/tb.mk
include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD          := build
LEVELS         := merge_bank ingress iocb_top
PARTITIONS     := merge_bank ingress
export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The final revision builds from its patched copy (RTL_DIR=build/final/rtl)
RTL_DIR        ?= rtl
COMMON_RTL     := $(RTL_DIR)/common/iocb_pkg.sv $(filter-out $(RTL_DIR)/common/iocb_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
MACRO_RTL      := $(sort $(wildcard $(RTL_DIR)/macros/*.sv))
RTL_merge_bank := $(COMMON_RTL) $(MACRO_RTL) $(sort $(wildcard $(RTL_DIR)/merge_bank/*.sv))
RTL_ingress    := $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/ingress/*.sv))
RTL_iocb_top   := $(COMMON_RTL) $(MACRO_RTL) $(sort $(wildcard $(RTL_DIR)/merge_bank/*.sv $(RTL_DIR)/ingress/*.sv $(RTL_DIR)/top/*.sv))

# Stage scripts in order; each reads the previous checkpoint
PLACE_STAGES   := 1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place
LATER_STAGES   := 7_clock_tree 8_route 9_fill
SCRIPT_1_floorplan     := flow/floorplan.tcl
SCRIPT_2_power_grid    := flow/power_grid.tcl
SCRIPT_3_scan_swap     := flow/scan_swap.tcl
SCRIPT_4_global_place  := flow/global_place.tcl
SCRIPT_5_scan_stitch   := flow/scan_stitch.tcl
SCRIPT_6_detail_place  := flow/detail_place.tcl
SCRIPT_7_clock_tree    := flow/clock_tree.tcl
SCRIPT_8_route         := flow/route.tcl
SCRIPT_9_fill          := flow/fill.tcl
PREVIOUS_2_power_grid  := 1_floorplan
PREVIOUS_3_scan_swap   := 2_power_grid
PREVIOUS_4_global_place := 3_scan_swap
PREVIOUS_5_scan_stitch := 4_global_place
PREVIOUS_6_detail_place := 5_scan_stitch
PREVIOUS_7_clock_tree  := 6_detail_place
PREVIOUS_8_route       := 7_clock_tree
PREVIOUS_9_fill        := 8_route

FLOW_COMMON    := flow/config.tcl flow/common.tcl
BLOCK_VIEWS    := $(abspath $(BUILD))/views
export BLOCK_VIEWS

.PHONY: all ci ci-flow $(foreach l,$(LEVELS),synth-$(l) place-$(l) early-$(l) route-$(l) gds-$(l) picture-$(l) congestion-$(l)) $(PARTITIONS:%=views-%)
all: $(foreach l,$(LEVELS),place-$(l))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(foreach l,$(LEVELS),$(eval synth-$(l): $(BUILD)/$(l)/synth.v))

# The top reads the partitions' views: slow for synthesis, all three later
TOP_VIEWS      := $(foreach p,$(PARTITIONS),$(foreach v,slow fast typical,$(BLOCK_VIEWS)/$(p).$(v).lib))

$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.sdc constraints/partition.sdc $$(RTL_$$*) $$(if $$(filter iocb_top,$$*),$(TOP_VIEWS))
	@mkdir -p $(@D)
	$(SYNTHESIZE) $* $(@D) $(RTL_$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $(SCRIPT_1_floorplan) $(FLOW_COMMON) flow/levels/%.tcl
	LEVEL=$* BUILD_DIR=$(@D) NETLIST=$< $(LAYOUT) $(SCRIPT_1_floorplan) > $(@D)/1_floorplan.log 2>&1 \
	  || { tail -20 $(@D)/1_floorplan.log; exit 1; }

define stage_rule
$(BUILD)/%/$(1).odb: $(BUILD)/%/$(PREVIOUS_$(1)).odb $(SCRIPT_$(1)) $(FLOW_COMMON) flow/levels/%.tcl
	LEVEL=$$* BUILD_DIR=$$(@D) $$(LAYOUT) $(SCRIPT_$(1)) > $$(@D)/$(1).log 2>&1 \
	  || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach s,$(wordlist 2,99,$(PLACE_STAGES)) $(LATER_STAGES),$(eval $(call stage_rule,$(s))))
$(BUILD)/iocb_top/7_clock_tree.odb: flow/clock_trunk.tcl
$(foreach l,$(LEVELS),$(eval $(BUILD)/$(l)/6_detail_place.odb: flow/spare_cells.tcl))

$(foreach l,$(LEVELS),$(eval place-$(l): $(BUILD)/$(l)/6_detail_place.odb))
$(foreach l,$(LEVELS),$(eval route-$(l): $(BUILD)/$(l)/final.def))

# The routed layout as sign-off reads it
$(BUILD)/%/final.def: $(BUILD)/%/9_fill.odb
	cp $(BUILD)/$*/9_fill.def $@
	cp $(BUILD)/$*/9_fill.v $(BUILD)/$*/final.v

# The top's last violations are mended by a scripted ECO on its routed
# database: hold buffers ahead of listed pins, and listed nets routed again.
# The final revision has lists of its own (eco/final).
TOP_ECO_PINS   ?= flow/eco/iocb_top_pins.txt
TOP_ECO_NETS   ?= flow/eco/iocb_top_nets.txt
TOP_ECO_REMOVE ?= flow/eco/iocb_top_remove.txt
$(BUILD)/iocb_top/10_eco.odb: $(BUILD)/iocb_top/9_fill.odb flow/eco.tcl $(TOP_ECO_PINS) $(TOP_ECO_NETS) $(TOP_ECO_REMOVE)
	LEVEL=iocb_top BUILD_DIR=$(@D) ECO_PINS=$(TOP_ECO_PINS) ECO_NETS=$(TOP_ECO_NETS) ECO_REMOVE=$(TOP_ECO_REMOVE) \
	  $(LAYOUT) flow/eco.tcl \
	  > $(@D)/10_eco.log 2>&1 || { tail -20 $(@D)/10_eco.log; exit 1; }

$(BUILD)/iocb_top/final.def: $(BUILD)/iocb_top/10_eco.odb
	cp $(BUILD)/iocb_top/10_eco.def $@
	cp $(BUILD)/iocb_top/10_eco.v $(BUILD)/iocb_top/final.v

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The top is laid out on the routed partitions' views. VIEW_STAGE=6_detail_place
# lets it start before they are routed, with a tree some 40 ps off.
VIEW_STAGE     ?= 9_fill

# Obstructions of an abstract are cleared this far (um) beside its pins
PIN_CLEARANCE  := 0.1

# $(call view_rule,CORNER,VIEW)
define view_rule
$(BLOCK_VIEWS)/%.$(2).lib: $(BUILD)/%/$(VIEW_STAGE).odb $(BUILD)/%/$(VIEW_STAGE).def flow/views.tcl flow/abstract_pins.py constraints/%.sdc constraints/partition.sdc
	@mkdir -p $(BLOCK_VIEWS)
	LEVEL=$$* BUILD_DIR=$(BUILD)/$$* STAGE=$(VIEW_STAGE) VIEW_CORNER=$(1) $$(LAYOUT) flow/views.tcl \
	  > $(BUILD)/$$*/views_$(1).log 2>&1 || { tail -20 $(BUILD)/$$*/views_$(1).log; exit 1; }
	$(if $(filter SS,$(1)),klayout -zz -rd lef=$(BLOCK_VIEWS)/$$*.lef -rd clearance=$(PIN_CLEARANCE) \
	  -rd def_file=$(BUILD)/$$*/$(VIEW_STAGE).def -rd tech=$$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$$(GDS_LEFS)" -r flow/abstract_pins.py \
	  >> $(BUILD)/$$*/views_$(1).log 2>&1 || { tail -20 $(BUILD)/$$*/views_$(1).log; exit 1; })
endef
$(eval $(call view_rule,SS,slow))
$(eval $(call view_rule,FF,fast))
$(eval $(call view_rule,TT,typical))
$(BLOCK_VIEWS)/%.lef: $(BLOCK_VIEWS)/%.slow.lib ;

$(foreach l,$(PARTITIONS),$(eval views-$(l): $(foreach v,slow fast typical,$(BLOCK_VIEWS)/$(l).$(v).lib)))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM       := $(FLOW_HOME)/platforms/asap7
GDS_LEFS       := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_64x64.lef \
                  $(PLATFORM)/lef/fakeregfile_128x64.lef
GDS_CELLS      := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

$(foreach l,$(LEVELS),$(eval gds-$(l): $(BUILD)/$(l)/final.gds))

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$* \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS) $(if $(filter iocb_top,$*),$(PARTITIONS:%=$(BLOCK_VIEWS)/%.lef))" \
	  -rd cell_gds="$(GDS_CELLS) $(if $(filter iocb_top,$*),$(PARTITIONS:%=$(BUILD)/%/final.gds))" \
	  -r flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; exit 1; }

# The top's GDS takes in the partitions' GDS, so it is made again after theirs
$(BUILD)/iocb_top/final.gds: $(PARTITIONS:%=$(BUILD)/%/final.gds)

# Layout picture of a level, from its GDS
$(foreach l,$(LEVELS),$(eval picture-$(l): $(BUILD)/$(l)/$(l).png))

PICTURE_LAYERS          := 40 50 60 70 80 90 100
PICTURE_SIZE            := 1600 800
PICTURE_LAYERS_iocb_top := 40 50 60 70
PICTURE_SIZE_iocb_top   := 700 1400

$(BUILD)/%.png: $$(@D)/final.gds $$(@D)/final.def flow/picture.py
	klayout -zz -rd gds_file=$< -rd def_file=$(@D)/final.def -rd layer_props=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd layers="$(or $(PICTURE_LAYERS_$(*F)),$(PICTURE_LAYERS))" \
	  -rd width=$(word 1,$(or $(PICTURE_SIZE_$(*F)),$(PICTURE_SIZE))) \
	  -rd height=$(word 2,$(or $(PICTURE_SIZE_$(*F)),$(PICTURE_SIZE))) \
	  -rd png_file=$@ -r flow/picture.py > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# Global-route demand of a level against the free tracks, from the guides
# that the routing stage writes
$(foreach l,$(LEVELS),$(eval congestion-$(l): $(BUILD)/$(l)/congestion.png))

$(BUILD)/%/congestion.png: $(BUILD)/%/8_route.odb flow/congestion.py
	klayout -zz -rd guide_file=$(@D)/reports/global_route.guide -rd def_file=$(@D)/6_detail_place.def \
	  -rd lefs="$(if $(filter iocb_top,$*),$(PARTITIONS:%=$(BLOCK_VIEWS)/%.lef))" \
	  -rd adjustment=0 -rd magnify=2 -rd png_file=$@ -r flow/congestion.py > $(@D)/congestion.log 2>&1 \
	  || { tail -20 $(@D)/congestion.log; exit 1; }
	@tail -1 $(@D)/congestion.log

# ----------------------------------------------------------------------------
# Stage views: DEF and netlist
# ----------------------------------------------------------------------------

$(BUILD)/%.def $(BUILD)/%.v: $(BUILD)/%.odb flow/write_def.tcl
	LEVEL=$(word 1,$(subst /, ,$*)) BUILD_DIR=$(@D) STAGE=$(notdir $*) DEF=$(BUILD)/$*.def \
	  $(LAYOUT) flow/write_def.tcl > $(BUILD)/$*.def.log 2>&1 || { tail -20 $(BUILD)/$*.def.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The bridge as chip integration takes it: for every level the GDS, the
# abstract, timing views at each corner, the routed netlist, its parasitics
# and the constraints of both modes. The partitions' abstracts and timing
# views are the ones that the top was laid out and signed off with. The
# final revision's are made with BUILD=build/final, whose merge bank is the
# base one.
HANDOFF        := $(BUILD)/handoff
HANDOFF_STAGE  := 10_eco
VIEW_NAMES     := slow fast typical
level_views     = $(1).gds $(1).lef $(VIEW_NAMES:%=$(1).%.lib) $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc
HANDOFF_VIEWS  := $(foreach level,$(LEVELS),$(call level_views,$(level)))
routed_stage    = $(if $(filter iocb_top,$(1)),$(HANDOFF_STAGE),9_fill)
.PHONY: handoff
handoff: $(HANDOFF_VIEWS:%=$(HANDOFF)/%)

$(LEVELS:%=$(HANDOFF)/%.gds): $(HANDOFF)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(PARTITIONS:%=$(HANDOFF)/%.lef): $(HANDOFF)/%.lef: $(BLOCK_VIEWS)/%.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach p,$(PARTITIONS),$(VIEW_NAMES:%=$(HANDOFF)/$(p).%.lib)): $(HANDOFF)/%.lib: $(BLOCK_VIEWS)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.spef: $(BUILD)/%/$$(call routed_stage,$$*).odb scripts/extract.tcl
	@mkdir -p $(@D)
	DATABASE=$< SPEF=$@ $(LAYOUT) scripts/extract.tcl > $(HANDOFF)/extract_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/extract_$*.log; exit 1; }

# $(call handoff_session,LEVEL,CORNER,MODE) runs flow/handoff.tcl on the
# level's routed database
define handoff_session
	@mkdir -p $(HANDOFF)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(call routed_stage,$(1)) VIEW_CORNER=$(2) SIGNOFF_MODE=$(3) HANDOFF_DIR=$(HANDOFF) \
	  $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/handoff_$(1)_$(3)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/handoff_$(1)_$(3)_$(2).log; exit 1; }
endef

# Partitions: constraints of each mode, and the netlist with the functional ones
$(PARTITIONS:%=$(HANDOFF)/%.func.sdc): $(HANDOFF)/%.func.sdc: $(BUILD)/%/9_fill.odb flow/handoff.tcl constraints/%.sdc constraints/partition.sdc
	$(call handoff_session,$*,SS,func)
$(PARTITIONS:%=$(HANDOFF)/%.shift.sdc): $(HANDOFF)/%.shift.sdc: $(BUILD)/%/9_fill.odb flow/handoff.tcl constraints/%.sdc constraints/partition.sdc
	$(call handoff_session,$*,SS,shift)
$(PARTITIONS:%=$(HANDOFF)/%.v): $(HANDOFF)/%.v: $(HANDOFF)/%.func.sdc ;

# Top: a timing view at each corner on the handed-off parasitics, and with
# the slow one the abstract, the netlist and the functional constraints
TOP_HANDOFF_INPUTS := $(BUILD)/iocb_top/$(HANDOFF_STAGE).odb flow/handoff.tcl constraints/iocb_top.sdc \
                      $(foreach p,$(PARTITIONS),$(VIEW_NAMES:%=$(BLOCK_VIEWS)/$(p).%.lib))
$(HANDOFF)/iocb_top.slow.lib: $(TOP_HANDOFF_INPUTS) $(HANDOFF)/iocb_top.spef
	$(call handoff_session,iocb_top,SS,func)
$(HANDOFF)/iocb_top.fast.lib: $(TOP_HANDOFF_INPUTS) $(HANDOFF)/iocb_top.spef
	$(call handoff_session,iocb_top,FF,func)
$(HANDOFF)/iocb_top.typical.lib: $(TOP_HANDOFF_INPUTS) $(HANDOFF)/iocb_top.spef
	$(call handoff_session,iocb_top,TT,func)
$(HANDOFF)/iocb_top.lef $(HANDOFF)/iocb_top.func.sdc $(HANDOFF)/iocb_top.v: $(HANDOFF)/iocb_top.slow.lib ;
$(HANDOFF)/iocb_top.shift.sdc: $(TOP_HANDOFF_INPUTS)
	$(call handoff_session,iocb_top,SS,shift)

# Pin table of the integration notes, from the routed DEF of both tops,
# which must hold the same pins
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(BUILD)/iocb_top/final.def $(BUILD)/final/iocb_top/final.def doc/pins.inc

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------

# Each level's hand-off views are read alone, in a fresh timing session for
# each mode and corner, with the kit's Liberty and none of the flow's files.
# The check builds nothing: a view that is missing fails it.
HANDOFF_CHECK   = $(HANDOFF)-check
CHECK_CORNERS  := SS FF
.PHONY: handoff-check
handoff-check:
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@for level in $(LEVELS); do for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  name="$$level $$mode $$corner"; log=$(HANDOFF_CHECK)/$$level.$$mode.$$corner.log; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(LAYOUT) scripts/handoff_check.tcl > $$log 2>&1; status=$$?; \
	  line=$$(grep -E '^handoff_check .*: (PASS|FAIL)' $$log | tail -1); \
	  [ -n "$$line" ] || line="handoff_check $$name: FAIL no verdict, exit $$status"; \
	  if [ "$${line#*: PASS}" != "$$line" ] && { [ $$status -ne 0 ] || grep -q 'ERROR' $$log; }; then \
	    line="handoff_check $$name: FAIL exit $$status or an error in $$log after: $${line#*: }"; fi; \
	  echo "$$line" | tee -a $(HANDOFF_CHECK)/summary.txt; \
	done; done; done
	@! grep -q ': FAIL' $(HANDOFF_CHECK)/summary.txt || { echo "handoff_check: FAIL, see $(HANDOFF_CHECK)"; exit 1; }
	@echo "handoff_check: PASS, $$(wc -l < $(HANDOFF_CHECK)/summary.txt) sessions on $(HANDOFF)"

# Bad copies of a built hand-off folder, each of which the check must fail
.PHONY: handoff-cases
handoff-cases:
	scripts/handoff_cases.sh $(HANDOFF) $(HANDOFF)-cases

# ----------------------------------------------------------------------------
# Early sign-off input
# ----------------------------------------------------------------------------

# The DEF after scan stitching holds every port that the constraints name
$(foreach l,$(LEVELS),$(eval early-$(l): $(BUILD)/$(l)/early.def))

$(BUILD)/%/early.def: $(BUILD)/%/5_scan_stitch.def
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_MODES    := flow func shift

# $(call check_stage,LEVEL,STAGE)
define check_stage
	for mode in $(CHECK_MODES); do \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) MODE=$$mode $(LAYOUT) scripts/check_stage.tcl \
	    > $(BUILD)/$(1)/check_stage_$$mode.log 2>&1 || { grep -E "FAIL|check_stage|Error" $(BUILD)/$(1)/check_stage_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/$(1)/check_stage_$$mode.log; \
	done
endef

# $(call check_floorplan,LEVEL,STAGE)
define check_floorplan
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/check_floorplan.log 2>&1 || { grep -E "FAIL|check_floorplan|Error" $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/check_floorplan.log
endef

.PHONY: $(foreach l,$(LEVELS),check-$(l))
# The placed stage by default; CHECK_STAGE=9_fill checks the routed one
CHECK_STAGE    ?= 6_detail_place
define check_rule
check-$(1): $(BUILD)/$(1)/$(CHECK_STAGE).odb
	$$(call check_stage,$(1),$(CHECK_STAGE))
	$$(call check_floorplan,$(1),$(CHECK_STAGE))
endef
$(foreach l,$(LEVELS),$(eval $(call check_rule,$(l))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk
include signoff.mk
include eco/final/final.mk

CI_TARGETS += ci-flow
ci: $(CI_TARGETS)

# Synthesis and layout of the main partition through scan stitching, the
# stage checks, then the stitched netlist against the RTL
CI_LEVEL := merge_bank
ci-flow: $(BUILD)/$(CI_LEVEL)/5_scan_stitch.odb $(BUILD)/$(CI_LEVEL)/5_scan_stitch.v
	$(call check_stage,$(CI_LEVEL),5_scan_stitch)
	$(call check_floorplan,$(CI_LEVEL),5_scan_stitch)
	$(EQUIVALENCE) $(CI_LEVEL) $(BUILD)/$(CI_LEVEL)/5_scan_stitch.v $(BUILD)/$(CI_LEVEL)/equivalence $(RTL_$(CI_LEVEL))
