# ============================================================================
# extract.tcl
# Parasitics of a routed level for flat timing
# ============================================================================

set database $::env(DATABASE)
set spef     $::env(SPEF)
if {![file exists $database]} {
  puts "extract: FAIL database $database is missing"
  exit 1
}
read_db $database

# ASAP7 ships one set of extraction rules, so the same file serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "extract: wrote $spef"
