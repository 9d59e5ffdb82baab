# ============================================================================
# dry_run.mk
# Metal-only ECO dry run on the base top
# ============================================================================

DRY_RUN_DIR     := $(BUILD)/dry_run
DRY_RUN_ECO     := eco/metal_dry_run
DRY_RUN_PATCHES := $(DRY_RUN_ECO)/rtl.patch $(DRY_RUN_ECO)/tb.patch
DRY_RUN_SOURCES := $(DRY_RUN_DIR)/sources.stamp
DRY_RUN_TOP     := $(DRY_RUN_DIR)/iocb_top

.PHONY: dry-run-sources dry-run dry-run-signoff

dry-run-sources: $(DRY_RUN_SOURCES)

# The frozen RTL and bench with the late change applied, in a copy
$(DRY_RUN_SOURCES): $(DRY_RUN_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(DRY_RUN_DIR)/rtl $(DRY_RUN_DIR)/tb
	mkdir -p $(DRY_RUN_DIR)
	cp -rp rtl tb $(DRY_RUN_DIR)/
	for patch in $(DRY_RUN_PATCHES); do \
	  patch -p1 -d $(DRY_RUN_DIR) --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Changed netlist and patched layout
# ----------------------------------------------------------------------------

# The changed RTL synthesized alone, which the patched layout must equal
$(DRY_RUN_TOP)/synth.v: $(DRY_RUN_SOURCES) tools/synth.tcl constraints/iocb_top.sdc constraints/partition.sdc $(TOP_VIEWS)
	@mkdir -p $(@D)
	$(SYNTHESIZE) iocb_top $(@D) $(patsubst rtl/%,$(DRY_RUN_DIR)/rtl/%,$(RTL_iocb_top)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The ECO starts from the base top's routed database as make builds it
$(DRY_RUN_TOP)/10_eco.odb: $(BUILD)/iocb_top/10_eco.odb
	@mkdir -p $(@D)
	cp $< $@

$(DRY_RUN_TOP)/11_metal_eco.odb: $(DRY_RUN_TOP)/10_eco.odb flow/metal_eco.tcl $(DRY_RUN_ECO)/changes.txt $(FLOW_COMMON) flow/levels/iocb_top.tcl
	LEVEL=iocb_top BUILD_DIR=$(@D) START_STAGE=10_eco ECO_CHANGES=$(DRY_RUN_ECO)/changes.txt $(LAYOUT) flow/metal_eco.tcl \
	  > $(@D)/11_metal_eco.log 2>&1 || { tail -20 $(@D)/11_metal_eco.log; exit 1; }

$(DRY_RUN_TOP)/final.def: $(DRY_RUN_TOP)/11_metal_eco.odb
	cp $(DRY_RUN_TOP)/11_metal_eco.def $@
	cp $(DRY_RUN_TOP)/11_metal_eco.v $(DRY_RUN_TOP)/final.v

$(DRY_RUN_TOP)/final.gds: $(DRY_RUN_TOP)/final.def flow/gds.py $(PARTITIONS:%=$(BUILD)/%/final.gds)
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=iocb_top \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS) $(PARTITIONS:%=$(BLOCK_VIEWS)/%.lef)" \
	  -rd cell_gds="$(GDS_CELLS) $(PARTITIONS:%=$(BUILD)/%/final.gds)" \
	  -r flow/gds.py > $(DRY_RUN_TOP)/gds.log 2>&1 || { tail -20 $(DRY_RUN_TOP)/gds.log; exit 1; }

dry-run: $(DRY_RUN_TOP)/synth.v $(DRY_RUN_TOP)/final.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# A whole run of its own, against the base top's routed layout as the start
dry-run-signoff: dry-run
	$(SIGNOFF) run signoff/iocb_top.toml -D rev=dry_run -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/iocb_top-dry_run
