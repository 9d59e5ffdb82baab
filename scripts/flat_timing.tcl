# ============================================================================
# flat_timing.tcl
# Setup and hold of the flat hierarchy
# ============================================================================

set top    $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set tag    "flat_timing $top $mode $corner"

proc fail {message} {
  puts "$::tag: FAIL $message"
  exit 1
}

# Kit libraries from the flow settings
set ::env(BUILD_DIR) build/$top
source flow/config.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A level's folder from a list of LEVEL:FOLDER entries in the environment
proc level_dir {variable level default} {
  if {[info exists ::env($variable)]} {
    foreach entry $::env($variable) {
      lassign [split $entry :] name dir
      if {$name eq $level} { return $dir }
    }
  }
  return $default
}

# Every level's final netlist; the partitions only at the top
set levels [expr {$top eq "iocb_top" ? {merge_bank ingress iocb_top} : [list $top]}]
set sources {}
foreach level $levels {
  # The routed ECO's netlist where a level has one
  set netlist [level_dir LAYOUT_DIRS $level build/$level]/9_fill.v
  if {[file exists [file dirname $netlist]/10_eco.v]} { set netlist [file dirname $netlist]/10_eco.v }
  if {![file exists $netlist]} { fail "routed netlist $netlist is missing" }

  # Sign-off's extraction of this layout when a run was made, else the
  # project's own
  set spef [lindex [glob -nocomplain [level_dir SIGNOFF_RUNS $level build/signoff/$level]/parasitics/$corner.spef] 0]
  if {$spef eq "" || [file mtime $spef] < [file mtime $netlist]} {
    set spef [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/own/parasitics"}]/$level.spef
    if {![file exists $spef]} { fail "no parasitics for $level (no sign-off run, and no $spef)" }
    if {[file mtime $spef] < [file mtime $netlist]} { fail "$spef is older than $netlist" }
  }
  dict set sources $level [list $netlist $spef]
}
set sdc constraints/${top}_$mode.sdc
if {![file exists $sdc]} { fail "constraints $sdc are missing" }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The top's parasitics go first and each partition's on every copy of it.
# OpenSTA starts a net's network anew where a later file names it again, so
# with the top read last it keeps only the top's half of each net that
# crosses a partition's edge (runs/flat_timers.rst).
proc read_design {} {
  foreach lib [concat [cell_libs $::corner] $::macro_libs] { read_liberty $lib }
  dict for {level files} $::sources { read_verilog [lindex $files 0] }
  link_design $::top
  read_spef [lindex [dict get $::sources $::top] 1]
  dict for {level files} $::sources {
    set spef [lindex $files 1]
    if {$level eq $::top} continue
    set copies [get_cells -quiet -filter "ref_name == $level" *]
    if {![llength $copies]} { error "no instance of $level in $::top" }
    foreach copy $copies { read_spef -path [get_full_name $copy] $spef }
  }

  # Port budgets count from the mean arrival of the built tree
  set ::clock_tree_built 1
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
}
if {[catch read_design message]} { fail $message }

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Read to 0.001 ps, so that a slack that rounds to -0.0 still fails
proc figure {command} {
  with_output_to_variable text { {*}$command -digits 3 }
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    fail "cannot read '$text' from $command"
  }
  return $value
}

set setup_wns [figure {report_worst_slack -max}]
set setup_tns [figure {report_tns -max}]
set hold_wns  [figure {report_worst_slack -min}]
set hold_tns  [figure {report_tns -min}]

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation"
}

# Outputs that drive nothing, such as the spare cells', carry no
# parasitics. Any driver with a load and without parasitics, or with part
# of them (a half of a net that crosses a partition's edge), fails. A name
# that cannot be found counts as loaded.
proc loaded {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { return 1 }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} { return 0 }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}
with_output_to_variable listed { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded_drivers {}
foreach line [split $listed "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+} $name]} continue
  if {[loaded $name]} {
    lappend loaded_drivers $name
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $loaded_drivers] != $unannotated + $partial} {
  fail "read [expr {$unloaded + [llength $loaded_drivers]}] of [expr {$unannotated + $partial}] drivers without parasitics"
}
if {[llength $loaded_drivers]} {
  fail "[llength $loaded_drivers] loaded drivers without all their parasitics, such as [lrange $loaded_drivers 0 4]"
}

set figures "setup WNS [format %.1f $setup_wns] ps TNS [format %.1f $setup_tns] ps, hold WNS [format %.3f $hold_wns] ps TNS [format %.3f $hold_tns] ps, $unloaded unloaded drivers without parasitics ([llength $levels] levels, parasitics from [join [lsort -unique [lmap {name files} $sources { expr {[string match build/signoff/* [lindex $files 1]] ? "sign-off" : "own extraction"} }]] { and }])"
if {$setup_wns < 0 || $hold_wns < 0} {
  report_checks -path_delay [expr {$setup_wns < 0 ? "max" : "min"}] -digits 3 -group_path_count 20 -endpoint_path_count 1
  fail $figures
}
puts "$tag: PASS $figures"
