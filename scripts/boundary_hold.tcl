# ============================================================================
# boundary_hold.tcl
# Hold slack at the top's boundary pins and registers
# ============================================================================

# VIEW=views times the top on the partitions' timing views with the top's
# parasitics from SPEF; VIEW=flat times every level's netlist with its own
# parasitics (SPEF_merge_bank, SPEF_ingress, SPEF_iocb_top). Either way the
# slack is read at the top's own cell pins on each net that meets a
# partition pin, and at the inputs of the top's own registers, so that both
# views name the same pins.

set top    iocb_top
set view   $::env(VIEW)
set mode   $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set tag    "boundary_hold $view $mode $corner"

proc fail {message} {
  puts "$::tag: FAIL $message"
  exit 1
}

set ::env(LEVEL) $top
set ::env(BUILD_DIR) build/$top
source flow/config.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set partitions {merge_bank ingress}
proc input {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "input $name is missing" }
  return $::env($name)
}

foreach lib [cell_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
if {$view eq "views"} {
  set suffix [dict get {SS slow FF fast} $corner]
  foreach name $partitions { read_liberty $::env(BLOCK_VIEWS)/$name.$suffix.lib }
  read_db [input DATABASE]
  read_spef [input SPEF_$top]
} elseif {$view eq "flat"} {
  foreach name [concat $partitions $top] { read_verilog [input NETLIST_$name] }
  link_design $top
  read_spef [input SPEF_$top]
  foreach name $partitions {
    foreach copy [get_cells -filter "ref_name == $name" *] {
      read_spef -path [get_full_name $copy] [input SPEF_$name]
    }
  }
} else {
  fail "unknown view $view"
}

set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Boundary pins
# ----------------------------------------------------------------------------

# The top's leaf pins on every net that meets a partition pin: the driver
# ahead of a partition input, the loads behind a partition output. The flat
# view takes the list that the views' run wrote.
set pins {}
if {$view eq "flat"} {
  set handle [open [input PINS]]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 3} { fail "unread line '$line' in $::env(PINS)" }
    dict set pins [lindex $line 0] [lindex $line 1]
  }
  close $handle
} else {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] in $partitions} continue
        set direction [[$other getMTerm] getIoType]
        if {([$iterm isInputSignal] && $direction eq "OUTPUT") || (![$iterm isInputSignal] && $direction eq "INPUT")} {
          dict set pins [$other getName] [$iterm getName]
        }
      }
    }
  }

  # Data and scan inputs of the top's own registers
  foreach cell [get_cells -filter "is_sequential == true" *] {
    if {[get_property $cell ref_name] in $partitions} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      dict set pins [get_full_name $pin] register
    }
  }
}
if {![dict size $pins]} { fail "no boundary pins found" }

set handle [open $output w]
set unread 0
dict for {pin boundary} $pins {
  set slack [get_property [get_pins $pin] slack_min]
  if {![string is double -strict $slack]} { incr unread; continue }
  puts $handle "$pin $boundary [format %.3f $slack]"
}
close $handle
puts "$tag: PASS [dict size $pins] pins, $unread without a hold check, written to $output"
