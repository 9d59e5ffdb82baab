# ============================================================================
# scan_chains.tcl
# Scan shift simulation through every chain of a netlist
# ============================================================================

# tclsh scripts/scan_chains.tcl LEVEL WORK_DIR NETLIST [PARTITION_NETLIST..]
# with the simulator hook in SIMULATE and the kit in FLOW_HOME

proc fail {message} {
  puts "scan_chains $::level: FAIL $message"
  exit 1
}

lassign $argv level work_dir
set netlists [lrange $argv 2 end]
if {[llength $argv] < 3} {
  set level ?
  fail "usage: scan_chains.tcl LEVEL WORK_DIR NETLIST \[PARTITION_NETLIST..\]"
}
foreach name {SIMULATE FLOW_HOME} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file $netlists {
  if {![file exists $file]} { fail "netlist $file is missing" }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set model_dir $platform/verilog/stdcell
set models [concat [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]] [glob -nocomplain $model_dir/empty.v]]
if {[llength $models] != 6} { fail "kit cell models not found in $model_dir" }

# ----------------------------------------------------------------------------
# Pin directions of the kit's cells and macros
# ----------------------------------------------------------------------------

set lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]
set outputs [dict create]
foreach lef $lefs {
  set handle [open $lef]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*DIRECTION\s+OUTPUT} $line]} { dict set outputs $macro $pin 1 }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

# Bit names of a connection: a net, a bus slice or a concatenation
proc expand_bits {module text} {
  set text [string trim $text]
  if {[regexp {^\{(.*)\}$} $text -> inner]} {
    set bits {}
    foreach part [split $inner ,] { lappend bits {*}[expand_bits $module $part] }
    return $bits
  }
  if {[dict exists $::ranges $module $text]} {
    lassign [dict get $::ranges $module $text] msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set i $msb} {$i != $lsb + $step} {incr i $step} { lappend bits "$text\[$i\]" }
    return $bits
  }
  return [list $text]
}

set ranges [dict create]
set ports [dict create]
set drivers [dict create]
set instances [dict create]
foreach file $netlists {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+)\s*\(} $chunk -> module]} continue
    set statements [split $chunk ";"]
    foreach statement $statements {
      set statement [string trim [string map {\n " "} $statement]]
      if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$} $statement -> kind msb lsb names]} {
        foreach name [split $names ,] {
          set name [string trim $name]
          if {$msb ne ""} { dict set ranges $module $name [list $msb $lsb] }
          if {$kind in {input output}} { dict lappend ports $module [list $kind $name] }
        }
      } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> lhs rhs]} {
        foreach bit [expand_bits $module $lhs] source [expand_bits $module $rhs] {
          dict set drivers $module $bit [list assign $source]
        }
      } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst pins]} {
        if {$master eq "module"} continue
        set connections [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\\\S+|\w+)\s*\(([^()]*)\)} $pins] {
          dict set connections $pin $net
        }
        dict set instances $module $inst [list $master $connections]
      }
    }
  }
}
if {![dict exists $ports $level]} { fail "module $level not found in [join $netlists]" }
set top $level

# Output pins of instances drive their nets
dict for {module members} $instances {
  dict for {inst record} $members {
    lassign $record master connections
    dict for {pin net} $connections {
      if {[dict exists $ports $master]} {
        set direction [lsearch -exact -inline -index 1 [dict get $ports $master] $pin]
        if {[lindex $direction 0] ne "output"} continue
        foreach bit [expand_bits $module $net] port_bit [expand_bits $master $pin] {
          dict set drivers $module $bit [list block $inst $port_bit]
        }
      } elseif {[dict exists $outputs $master $pin]} {
        dict set drivers $module [string trim $net] [list cell $inst $pin]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain trace, from each scan output back to its scan input
# ----------------------------------------------------------------------------

# Returns {input_port_bit flops inversions} or fails with the break
proc trace {module bit chain} {
  set flops 0
  set inversions 0
  for {set steps 0} {$steps < 200000} {incr steps} {
    set input [lsearch -exact -inline -index 1 [dict get $::ports $module] [regsub {\[\d+\]$} $bit {}]]
    if {[lindex $input 0] eq "input"} {
      return [list $bit $flops $inversions]
    }
    if {![dict exists $::drivers $module $bit]} {
      fail "chain $chain: net $bit in $module has no driver"
    }
    set driver [dict get $::drivers $module $bit]
    switch [lindex $driver 0] {
      assign {
        set bit [string trim [lindex $driver 1]]
        if {[regexp {^\d+'[bh]} $bit]} { fail "chain $chain: $module ties $bit into the chain" }
      }
      block {
        lassign $driver - inst port_bit
        lassign [dict get $::instances $module $inst] master connections
        lassign [trace $master $port_bit $chain] inner_bit inner_flops inner_inversions
        incr flops $inner_flops
        incr inversions $inner_inversions
        set pin [regsub {\[\d+\]$} $inner_bit {}]
        set index [lsearch -exact [expand_bits $master $pin] $inner_bit]
        set bit [lindex [expand_bits $module [dict get $connections $pin]] $index]
      }
      cell {
        lassign $driver - inst pin
        lassign [dict get $::instances $module $inst] master connections
        if {[regexp {^SDFH} $master]} {
          incr flops
          incr inversions
          set next SI
        } elseif {[regexp {^(INV|CKINVDC)} $master]} {
          incr inversions
          set next A
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set next A
        } else {
          fail "chain $chain: $inst ($master) in $module breaks the chain"
        }
        if {![dict exists $connections $next]} { fail "chain $chain: $inst ($master) has no $next" }
        set bit [string trim [dict get $connections $next]]
        if {[regexp {^\d+'[bh]} $bit]} { fail "chain $chain: $inst ($master) in $module has $next tied to $bit" }
      }
    }
  }
  fail "chain $chain: no scan input reached from $module"
}

set chains {}
foreach bit [expand_bits $top scan_out] {
  regexp {\[(\d+)\]} $bit -> index
  lassign [trace $top $bit $index] input flops inversions
  if {$input ne "scan_in\[$index\]"} { fail "chain $index: scan_out\[$index\] leads back to $input" }
  if {$flops == 0} { fail "chain $index: no scan flop between scan_in and scan_out" }
  lappend chains [list $index $flops [expr {$inversions % 2}]]
}
if {![llength $chains]} { fail "$top has no scan_out port" }

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

file mkdir $work_dir

exec tclsh scripts/cell_flavors.tcl $work_dir/flavors.v {*}$netlists

set longest [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 1 }]]
set cycles [expr {$longest + 256}]
set bench [open $work_dir/scan_shift_tb.sv w]
puts $bench "`timescale 1ns/1ps\nmodule scan_shift_tb;"
puts $bench "  logic clock = 1'b0;\n  int edges = 0;\n  int errors = 0;"
set connections {}
foreach port [dict get $ports $top] {
  lassign $port kind name
  set width [llength [expand_bits $top $name]]
  if {$kind eq "output"} {
    puts $bench "  wire \[$width-1:0\] pin_$name;"
  } elseif {$name in {clk pclk}} {
    puts $bench "  wire pin_$name = clock;"
  } elseif {$name in {scan_en test_mode rst_n presetn}} {
    puts $bench "  wire pin_$name = 1'b1;"
  } elseif {$name eq "scan_in"} {
    puts $bench "  logic \[$width-1:0\] pin_$name = '0;"
  } else {
    puts $bench "  wire \[$width-1:0\] pin_$name = '0;"
  }
  lappend connections ".$name\(pin_$name\)"
}
puts $bench "  $top dut ([join $connections {, }]);\n"
puts $bench {  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain) * 32'h85EB_CA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[17];
  endfunction

  always #5 clock = ~clock;
}
puts $bench "  always @(negedge clock) begin"
foreach chain $chains {
  lassign $chain index flops inverted
  puts $bench "    if (edges >= $flops && pin_scan_out\[$index\] !== (pattern($index, edges - $flops) ^ 1'b$inverted)) begin"
  puts $bench "      if (errors < 10) \$display(\"chain $index: bit %0d left as %b\", edges - $flops, pin_scan_out\[$index\]);"
  puts $bench "      errors++;\n    end"
  puts $bench "    pin_scan_in\[$index\] <= pattern($index, edges);"
}
puts $bench "    edges++;"
puts $bench "    if (edges == $cycles) begin"
puts $bench "      \$display(\"SHIFT %s %0d errors\", errors == 0 ? \"PASS\" : \"FAIL\", errors);\n      \$finish;\n    end"
puts $bench "  end\nendmodule"
close $bench

set file_list [open $work_dir/files.f w]
puts $file_list [join [concat $models $netlists [glob rtl/macros/*.sv] [list $work_dir/flavors.v $work_dir/scan_shift_tb.sv]] \n]
close $file_list

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set log $work_dir/simulation.log
set status [catch {exec {*}$::env(SIMULATE) $work_dir/files.f scan_shift_tb 1 > $log 2>@1} message]
if {![file exists $log]} { fail "the simulator did not run: $message" }
set handle [open $log]
set output [read $handle]
close $handle
if {![regexp {SHIFT (PASS|FAIL) (\d+) errors} $output -> verdict errors]} {
  fail "no result in $log"
}
if {$verdict ne "PASS"} { fail "$errors bits wrong over [llength $chains] chains (see $log)" }
if {$status} { fail "the simulator ended with an error (see $log)" }
set lengths [lsort -integer [lmap chain $chains { lindex $chain 1 }]]
puts "scan_chains $level: PASS [llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops in [lindex $netlists 0], $cycles cycles shifted through each"
