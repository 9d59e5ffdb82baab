# ============================================================================
# final.mk
# Final revision sources: the frozen RTL and bench with the patches applied
# ============================================================================

FINAL_DIR      := $(BUILD)/final
FINAL_PATCHES  := eco/final/regulator.patch $(wildcard eco/final/tb.patch)
FINAL_SOURCES  := $(FINAL_DIR)/sources.stamp

.PHONY: final-sources

final-sources: $(FINAL_SOURCES)

# The copy is made afresh, so a patch that no longer applies stops make here.
# Unpatched files keep their dates, so that the base merge bank, which the
# final top takes as it is, is not laid out again.
$(FINAL_SOURCES): $(FINAL_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(FINAL_DIR)/rtl $(FINAL_DIR)/tb
	mkdir -p $(FINAL_DIR)
	cp -rp rtl tb $(FINAL_DIR)/
	for patch in $(FINAL_PATCHES); do \
	  patch -p1 -d $(FINAL_DIR) --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Final revision layout
# ----------------------------------------------------------------------------

.PHONY: final-ingress

# The final ingress is laid out from its patched RTL in the base outline, with
# every signal pin copied from the base layout. A base layout newer than the
# final floorplan starts the final one again: its checkpoints and results are
# removed, since make does not remake a missing checkpoint on its own.
final-ingress: $(FINAL_SOURCES) $(BUILD)/ingress/final.def
	if [ $(BUILD)/ingress/final.def -nt $(FINAL_DIR)/ingress/1_floorplan.odb ]; then \
	  rm -f $(FINAL_DIR)/ingress/*.odb $(FINAL_DIR)/ingress/*.def $(FINAL_DIR)/ingress/final.* $(FINAL_DIR)/views/ingress.*; fi
	FROZEN_PINS_DEF=$(abspath $(BUILD)/ingress/final.def) $(MAKE) gds-ingress views-ingress RTL_DIR=$(FINAL_DIR)/rtl BUILD=$(FINAL_DIR)

.PHONY: final-top

# The final top takes the final ingress and the base merge bank, which the
# final revision does not change, in the base outline with the base top's pins.
final-top: final-ingress $(BUILD)/iocb_top/final.def $(BUILD)/merge_bank/final.gds
	ln -sfn $(abspath $(BUILD)/merge_bank) $(FINAL_DIR)/merge_bank
	if [ $(BUILD)/iocb_top/final.def -nt $(FINAL_DIR)/iocb_top/1_floorplan.odb ]; then \
	  rm -f $(FINAL_DIR)/iocb_top/*.odb $(FINAL_DIR)/iocb_top/*.def $(FINAL_DIR)/iocb_top/final.*; fi
	FROZEN_PINS_DEF=$(abspath $(BUILD)/iocb_top/final.def) $(MAKE) gds-iocb_top RTL_DIR=$(FINAL_DIR)/rtl BUILD=$(FINAL_DIR) \
	  TOP_ECO_PINS=eco/final/hold_pins.txt TOP_ECO_NETS=eco/final/route_nets.txt TOP_ECO_REMOVE=eco/final/remove_buffers.txt

# ----------------------------------------------------------------------------
# Final revision hand-off views
# ----------------------------------------------------------------------------

.PHONY: final-handoff final-handoff-check

# Every level's views into build/final/handoff, the merge bank's from the
# base layout
final-handoff: final-top
	$(MAKE) handoff RTL_DIR=$(FINAL_DIR)/rtl BUILD=$(FINAL_DIR) \
	  TOP_ECO_PINS=eco/final/hold_pins.txt TOP_ECO_NETS=eco/final/route_nets.txt TOP_ECO_REMOVE=eco/final/remove_buffers.txt

final-handoff-check:
	$(MAKE) handoff-check BUILD=$(FINAL_DIR)
