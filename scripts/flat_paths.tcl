# ============================================================================
# flat_paths.tcl
# Worst paths, a named path and the clock tree's insertion delay of a
# level, the top with every partition read flat, for the release record.
# Runs in the layout tool or in OpenSTA.
# ============================================================================
#
# Environment: LEVEL, MODE and CORNER; LAYOUT_DIRS and SIGNOFF_RUNS as for
# flat_timing.tcl (LEVEL:FOLDER entries); FROM and TO, optional, name the
# start and end of a path to time in the flat design, a port or a pin each,
# with * allowed; NETS, optional, lists nets to report. The report is
# written to standard output. Nothing here is a check: flat_timing.tcl is
# the own check of flat timing.

set top    $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set tag    "flat_paths $top $mode $corner"

proc fail {message} {
  puts "$::tag: FAIL $message"
  exit 1
}

set ::env(BUILD_DIR) build/$top
source flow/config.tcl

proc level_dir {variable level default} {
  if {[info exists ::env($variable)]} {
    foreach entry $::env($variable) {
      lassign [split $entry :] name dir
      if {$name eq $level} { return $dir }
    }
  }
  return $default
}

# Routed netlists and sign-off's parasitics of every level; no fallback,
# since the record names the sign-off runs
set sources {}
set levels [expr {$top eq "iocb_top" ? {merge_bank ingress iocb_top} : [list $top]}]
foreach level $levels {
  set netlist [level_dir LAYOUT_DIRS $level build/$level]/9_fill.v
  if {[file exists [file dirname $netlist]/10_eco.v]} { set netlist [file dirname $netlist]/10_eco.v }
  set spef [level_dir SIGNOFF_RUNS $level build/signoff/$level]/parasitics/$corner.spef
  foreach file [list $netlist $spef] {
    if {![file exists $file]} { fail "$file is missing" }
  }
  puts "$tag: $level from $netlist and $spef"
  dict set sources $level [list $netlist $spef]
}

foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty $lib }
dict for {level files} $sources { read_verilog [lindex $files 0] }
link_design $top

# The top's parasitics first, so that OpenSTA joins the partitions' halves
# of each boundary net to them instead of starting that net anew
read_spef [lindex [dict get $sources $top] 1]
dict for {level files} $sources {
  set spef [lindex $files 1]
  if {$level eq $top} continue
  foreach copy [get_cells -filter "ref_name == $level" *] {
    read_spef -path [get_full_name $copy] $spef
  }
}
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set delay [expr {$corner eq "FF" ? "min" : "max"}]
puts "\n$tag: worst $delay path"
report_checks -path_delay $delay -format full_clock_expanded -fields {cap slew fanout} -digits 1

# A pin or a port by name
proc find_point {name} {
  set points [get_pins -quiet $name]
  if {![llength $points]} { set points [get_ports -quiet $name] }
  if {![llength $points]} { fail "no pin or port $name" }
  return $points
}
if {[info exists ::env(FROM)] && $::env(FROM) ne ""} {
  puts "\n$tag: $delay path from $::env(FROM) to $::env(TO)"
  report_checks -path_delay $delay -from [find_point $::env(FROM)] -to [find_point $::env(TO)] \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1
}

# Nets named in NETS, with the wire and pin capacitance that the timer
# gives each and the rising arrival at each of its pins
if {[info exists ::env(NETS)]} {
  foreach name $::env(NETS) {
    set nets [get_nets -quiet $name]
    if {![llength $nets]} { fail "no net $name" }
    foreach net $nets {
      puts "\n$tag: net [get_full_name $net]"
      report_net -digits 2 [get_full_name $net]
      foreach pin [get_pins -quiet -of_objects $net] {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late]} {
          puts [format "  rising arrival at %s: early %.1f, late %.1f ps" [get_full_name $pin] \
            [get_property $pin arrival_min_rise] $late]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Rising arrival of the core clock at the clock pins of every register,
# register file and clock gate that it reaches, by the level that holds
# it: the level's own clock gates and other registers, and at the top the
# banks' and the ingress partition's
set groups {gates {} registers {} merge_bank {} ingress {}}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {![llength $gates]} { fail "no clock gates at the level's own top" }
set gate_pins [get_pins -of_objects $gates -filter "direction == input && is_clock"]
foreach pin [concat $gate_pins [all_registers -clock_pins]] {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} { continue }
  set seen($name) 1
  # Only the core clock's tree; the APB clock's registers are left out
  if {"clk" ni [lmap clock [get_property $pin clocks] { get_property $clock name }]} { continue }
  set group registers
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { set group gates }
  if {[regexp {^u_bank[0-3]/} $name]} { set group merge_bank }
  if {[regexp {^u_ingress/} $name]}   { set group ingress }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at $name"
  }
  dict lappend groups $group [list $early $late]
}
puts "\n$tag: rising clock arrival at the clock pins, ps: late minimum, mean and maximum; early mean"
set all {}
dict for {group pairs} $groups {
  if {![llength $pairs]} {
    if {$top eq "iocb_top" || $group in {gates registers}} { fail "no clock pins in $group" }
    continue
  }
  set late [lsort -real [lmap pair $pairs { lindex $pair 1 }]]
  set late_sum 0.0
  set early_sum 0.0
  foreach pair $pairs {
    set early_sum [expr {$early_sum + [lindex $pair 0]}]
    set late_sum  [expr {$late_sum + [lindex $pair 1]}]
  }
  lappend all {*}$pairs
  puts [format "  %-10s %6d pins  late %7.1f %7.1f %7.1f  early mean %7.1f" $group [llength $pairs] \
    [lindex $late 0] [expr {$late_sum / [llength $pairs]}] [lindex $late end] [expr {$early_sum / [llength $pairs]}]]
}
set late_sum 0.0
foreach pair $all { set late_sum [expr {$late_sum + [lindex $pair 1]}] }
puts [format "  %-10s %6d pins  late mean %7.1f" all [llength $all] [expr {$late_sum / [llength $all]}]]
puts "$tag: done"
