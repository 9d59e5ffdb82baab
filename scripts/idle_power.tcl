# ============================================================================
# idle_power.tcl
# Idle against sustained standard-cell power
# ============================================================================

set level    $::env(LEVEL)
set runs_dir $::env(RUNS_DIR)
set limit_pct 15.0

proc fail {message} {
  puts "idle_power $::level: FAIL $message"
  exit 1
}

set ::env(BUILD_DIR) build/$level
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

set levels [expr {$level eq "iocb_top" ? {merge_bank ingress iocb_top} : [list $level]}]
set scope  [dict get {iocb_top iocb_tb/dut merge_bank iocb_tb/dut/u_bank0 ingress iocb_tb/dut/u_ingress} $level]
foreach name $levels {
  set netlist [level_dir LAYOUT_DIRS $name build/$name]/9_fill.v
  if {[file exists [file dirname $netlist]/10_eco.v]} { set netlist [file dirname $netlist]/10_eco.v }
  if {![file exists $netlist]} { fail "routed netlist $netlist is missing" }
  set spef [lindex [glob -nocomplain [level_dir SIGNOFF_RUNS $name build/signoff/$name]/parasitics/TT.spef] 0]
  if {$spef eq "" || [file mtime $spef] < [file mtime $netlist]} {
    set spef [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/own/parasitics"}]/$name.spef
  }
  if {![file exists $spef]} { fail "no parasitics for $name" }
  if {[file mtime $spef] < [file mtime $netlist]} { fail "$spef is older than $netlist" }
  dict set sources $name [list $netlist $spef]
}

# Windows from the testbench's figures of each run
foreach run {sustained idle} {
  set log $runs_dir/$run.log
  set vcd $runs_dir/$run.vcd
  if {![file exists $log] || ![file exists $vcd]} { fail "run $run has no log or dump in $runs_dir" }
  if {[file mtime $vcd] < [file mtime [lindex [dict get $sources $level] 0]]} { fail "$vcd is older than the netlist" }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^BENCH PASS} $text]} { fail "the $run run did not pass" }
  foreach edge {start end} {
    if {![regexp -line "^FIGURE ${run}_${edge}_ns (\[0-9.\]+)" $text -> time_ns]} {
      fail "no ${run}_${edge}_ns in $log"
    }
    dict set windows $run $edge $time_ns
  }
  set handle [open $vcd]
  set header [read $handle 4096]
  close $handle
  if {![regexp {\$timescale\s+1\s*ps} $header]} { fail "$vcd is not in ps" }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

foreach lib [concat [cell_libs TT] $macro_libs] { read_liberty $lib }
dict for {name files} $sources { read_verilog [lindex $files 0] }
link_design $level
dict for {name files} $sources {
  if {$name eq $level} {
    read_spef [lindex $files 1]
    continue
  }
  foreach copy [get_cells -quiet -filter "ref_name == $name" *] { read_spef -path [get_full_name $copy] [lindex $files 1] }
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

# Standard cells are every group but the register files (Macro) and pads
foreach run {sustained idle} {
  set begin [expr {round([dict get $windows $run start] * 1000)}]
  set end   [expr {round([dict get $windows $run end] * 1000)}]
  read_vcd -scope $scope -begin_time $begin -end_time $end $runs_dir/$run.vcd
  with_output_to_variable report { report_power }
  puts $report
  foreach group {Total Macro Pad} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      fail "no $group line in the power report of $run"
    }
    dict set power $run $group $total
  }
  dict set power $run cells [expr {[dict get $power $run Total] - [dict get $power $run Macro] - [dict get $power $run Pad]}]
}

set sustained_mw [expr {1000.0 * [dict get $power sustained cells]}]
set idle_mw      [expr {1000.0 * [dict get $power idle cells]}]
if {$sustained_mw <= 0} { fail "no standard-cell power in the sustained run" }
set ratio [expr {100.0 * $idle_mw / $sustained_mw}]
set figures [format "idle %.3f mW against sustained %.3f mW, ratio %.1f %% (limit %.0f %%)" $idle_mw $sustained_mw $ratio $limit_pct]
if {$ratio > $limit_pct} { fail $figures }
puts "idle_power $level: PASS $figures"
