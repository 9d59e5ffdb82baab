# ============================================================================
# latency.tcl
# Snoop response to downstream AW latency
# ============================================================================

# tclsh scripts/latency.tcl LOG.. (testbench runs)
set limit_cycles 5

proc fail {message} {
  puts "latency iocb_top: FAIL $message"
  exit 1
}

if {![llength $argv]} { fail "no testbench log given" }
set worst 0
set gross 0
set lines 0
foreach log $argv {
  if {![file exists $log]} { fail "$log is missing" }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^BENCH PASS} $text]} { fail "the testbench did not pass in $log" }
  if {![regexp -line {^FIGURE snoop_to_aw_max_cycles (\d+)$} $text -> cycles]} {
    fail "no snoop_to_aw_max_cycles in $log"
  }
  if {![regexp -line {^FIGURE snoop_to_aw_gross_max_cycles (\d+)$} $text -> gross_cycles]} {
    fail "no snoop_to_aw_gross_max_cycles in $log"
  }
  regexp -line {^FIGURE snoop_to_aw_lines (\d+)$} $text -> checked
  set worst [expr {max($worst, $cycles)}]
  set gross [expr {max($gross, $gross_cycles)}]
  incr lines $checked
}

set figures "worst net $worst cycles (limit $limit_cycles), gross $gross cycles, over $lines lines of [llength $argv] runs"
if {$worst > $limit_cycles} { fail $figures }
puts "latency iocb_top: PASS $figures"
