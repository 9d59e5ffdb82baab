# ============================================================================
# ir_sum.tcl
# Static IR drop of top and partition added per rail
# ============================================================================

package require json

set limit_pct 3.0
set sram_mw   2.5
lassign [concat $argv signoff/merge_bank.toml] bank_config

proc fail {message} {
  puts "ir_sum iocb_top: FAIL $message"
  exit 1
}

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

# ----------------------------------------------------------------------------
# SRAM power in the partitions' runs
# ----------------------------------------------------------------------------

# Only the bank holds register files; the top takes each partition's own run
if {![file exists $bank_config]} { fail "$bank_config is missing" }
set handle [open $bank_config]
set config [read $handle]
close $handle
if {![regexp -line {^\s*macro_mw\.fakeregfile_128x64\s*=\s*([0-9.]+)} $config -> macro_mw] || $macro_mw < $sram_mw} {
  fail "$bank_config does not add $sram_mw mW to each register file (\[power\] macro_mw)"
}

# ----------------------------------------------------------------------------
# Drops by level and rail
# ----------------------------------------------------------------------------

set drops [dict create]
foreach level {iocb_top merge_bank ingress} {
  set file [level_dir SIGNOFF_RUNS $level build/signoff/$level]/report.json
  if {![file exists $file]} { fail "$file is missing: run the sign-off of $level" }
  set handle [open $file]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report checks ir items] || [dict get $report checks ir status] ni {pass fail}} {
    fail "$file has no ir check that ran"
  }
  foreach item [dict get $report checks ir items] {
    set rail [lindex [split [dict get $item name] /] end]
    if {![regexp {(-?[0-9.]+)\s*%} [dict get $item text] -> pct]} {
      fail "cannot read a drop from '[dict get $item text]' in $file"
    }
    dict set drops $level $rail $pct
  }
  if {![dict exists $drops $level]} { fail "$file gives no drop by rail" }
}

# ----------------------------------------------------------------------------
# Sum
# ----------------------------------------------------------------------------

# A point of the die lies in at most one partition, so the worse partition
# adds to the top
set figures {}
set worst 0.0
dict for {rail top_pct} [dict get $drops iocb_top] {
  set partition_pct 0.0
  foreach level {merge_bank ingress} {
    if {![dict exists $drops $level $rail]} { fail "$level reports no drop on $rail" }
    set partition_pct [expr {max($partition_pct, [dict get $drops $level $rail])}]
  }
  set total [expr {$top_pct + $partition_pct}]
  set worst [expr {max($worst, $total)}]
  lappend figures [format "%s %.2f %% (top %.2f + partition %.2f)" $rail $total $top_pct $partition_pct]
}
set figures "[join $figures {, }], limit $limit_pct %"
if {$worst > $limit_pct} { fail $figures }
puts "ir_sum iocb_top: PASS $figures"
