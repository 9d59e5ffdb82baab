# ============================================================================
# handoff_check.tcl
# One level's hand-off views read alone and timed
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set tag     "handoff_check $level $mode $corner"

proc fail {message} {
  puts "$::tag: FAIL $message"
  exit 1
}

set partitions {merge_bank ingress}
set view       [dict get {SS slow FF fast TT typical} $corner]

# ----------------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------------

# Text views must name the level near their start; the Liberty cell may
# stand after the templates
proc head_of {path size} {
  set handle [open $path rb]
  set text [read $handle $size]
  close $handle
  return $text
}

proc check_view {path name} {
  if {![file exists $path]} { fail "$path is missing" }
  if {[file size $path] == 0} { fail "$path is empty" }
  switch -glob $path {
    *.gds  { set ok [expr {[head_of $path 4] eq "\x00\x06\x00\x02"}] }
    *.lef  { set ok [regexp "\nMACRO $name\\s" [head_of $path 100000]] }
    *.lib  { set ok [regexp "cell\\s*\\(\\s*\"?$name\"?\\s*\\)" [head_of $path [file size $path]]] }
    *.v    { set ok [regexp "module $name\\s*\\(" [head_of $path 100000]] }
    *.spef { set ok [regexp "\\*DESIGN \"$name\"" [head_of $path 10000]] }
    *.sdc  { set ok [regexp "\ncurrent_design $name\\s" [head_of $path 100000]] }
    default { set ok 1 }
  }
  if {!$ok} { fail "$path does not hold $name" }
}

set views [list $level.gds $level.lef $level.v $level.spef $level.func.sdc $level.shift.sdc]
foreach name {slow fast typical} { lappend views $level.$name.lib }
foreach file $views { check_view $handoff/$file $level }

set block_libs {}
if {$level eq "iocb_top"} {
  foreach block $partitions {
    set lib $handoff/$block.$view.lib
    check_view $lib $block
    lappend block_libs $lib
  }
}

# ----------------------------------------------------------------------------
# Constraints alone
# ----------------------------------------------------------------------------

# The SDC is run in an interpreter that knows the SDC commands and the object
# queries only. Tcl's own commands are hidden there, so a source, a proc or a
# variable stops the check with the name of what it needed.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_groups
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load
  set_case_analysis set_timing_derate set_false_path set_multicycle_path
  set_max_delay set_min_delay set_disable_timing set_max_fanout set_max_transition
  set_max_capacitance set_ideal_network set_sense
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}

set queried {}
proc record_query {kind args} {
  set names [lsearch -all -inline -not -glob $args -*]
  foreach name [join $names] { dict lappend ::queried $kind $name }
  return "<$kind>"
}

set sdc $handoff/$level.$mode.sdc
set sandbox [interp create -safe]
foreach command [$sandbox eval {info commands}] { $sandbox hide $command }
foreach command $sdc_commands { interp alias $sandbox $command {} list }
foreach command $sdc_queries { interp alias $sandbox $command {} record_query $command }
interp alias $sandbox list {} list
set handle [open $sdc]
set text [read $handle]
close $handle
if {[catch { $sandbox eval $text } message]} {
  fail "$sdc does not stand alone: $message"
}
interp delete $sandbox

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_libs {}
foreach vt {RVT LVT} {
  foreach {family date ext} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    lappend kit_libs $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib$ext
  }
}

# The register files have a typical view only. The bank's constraints
# derate both of them, so both are read.
lappend kit_libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

proc step {name script} {
  if {[catch { uplevel #0 $script } message]} { fail "$name: $message" }
}

foreach lib [concat $kit_libs $block_libs] {
  step "read_liberty $lib" [list read_liberty $lib]
}
step "read_verilog" [list read_verilog $handoff/$level.v]
step "link_design" [list link_design $level]

# Every instance must find its timing view; only the kit's fill, decap and
# tap cells have none
set masters {}
foreach cell [get_cells *] {
  dict set masters [get_property $cell ref_name] 1
}
set missing {}
foreach master [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$master]] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  lappend missing $master
}
if {[llength $missing]} { fail "no timing view for [join $missing {, }]" }

step "read_spef" [list read_spef $handoff/$level.spef]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation"
}

# Outputs that drive nothing carry no parasitics; a driver with a load and
# none means a lost SPEF
set unused 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { fail "$name drives [llength $loads] loads without parasitics" }
  }
  incr unused
}
if {$unused != $unannotated} { fail "read $unused of $unannotated drivers without parasitics" }

# Every line of the SDC must be taken without a message
if {[catch { with_output_to_variable messages { read_sdc $sdc } } message]} {
  fail "read_sdc: $message"
}
set complaints [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $messages]
if {[llength $complaints]} {
  fail "read_sdc: [llength $complaints] messages, first: [lindex $complaints 0]"
}

# Every object that the SDC names must be found
set found 0
dict for {kind names} $queried {
  foreach name [lsort -unique $names] {
    if {![llength [$kind -quiet $name]]} { fail "$kind $name in $sdc finds nothing" }
    incr found
  }
}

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

set setup [figure {report_worst_slack -max}]
set hold  [figure {report_worst_slack -min}]
set figures "setup [format %+.3f $setup] ps, hold [format %+.3f $hold] ps, $found objects of the SDC found, $unannotated unloaded drivers without parasitics"

# Paths to and from the register files are timed on their typical view,
# derated, so their slack is given apart
set register_files [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
if {[llength $register_files]} {
  set slacks {}
  foreach {side pins} [list to [get_pins -of_objects $register_files -filter "direction == input"] \
                            from [get_pins -of_objects $register_files -filter "direction == output"]] {
    set way [expr {$side eq "to" ? "-to" : "-through"}]
    foreach check {max min} {
      set path [find_timing_paths -path_delay $check $way $pins]
      lappend slacks [format %+.3f [expr {[llength $path] ? [get_property $path slack] : "inf"}]]
    }
  }
  append figures ", register files setup and hold [join [lrange $slacks 0 1] /] ps to them, [join [lrange $slacks 2 3] /] ps from them"
}
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay [expr {$setup < 0 ? "max" : "min"}] -digits 3
  fail $figures
}
puts "$tag: PASS $figures"
