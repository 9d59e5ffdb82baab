# ============================================================================
# tools.mk
# Tool commands for synthesis, layout and equivalence
# ============================================================================

THREADS        ?= 8

# Synthesis and layout results depend on the thread count, so it is pinned
FLOW_THREADS   := 8

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr
EQUIV_TOOL     := eqcheck
SIM_TOOL       := poppy

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# $(SYNTHESIZE) LEVEL OUT_DIR SOURCES..
SYNTHESIZE     = THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# $(LAYOUT) SCRIPT, with LEVEL and BUILD_DIR in the environment
LAYOUT         = $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit

# Repair on extracted parasitics after routing, sourced by flow/route.tcl
export ROUTED_REPAIR := tools/hooks/routed_repair.tcl

# Repair settings by level, sourced by every layout stage
export REPAIR_SETTINGS := tools/hooks/repair_settings.tcl

# $(EQUIVALENCE) LEVEL NETLIST WORK_DIR SOURCES..
EQUIVALENCE    = THREADS=$(THREADS) tools/equivalence.sh

# Versions for the run records
TOOL_VERSIONS  = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version
