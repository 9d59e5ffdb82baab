# ============================================================================
# partition.sdc
# Clock, modes and port budgets shared by the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow reads this file with scan_en and test_mode free, so that shift
# paths get hold repair. Sign-off reads it through the per-mode files.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
}
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set clk_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

switch $::sdc_mode {
  func {
    # Functional mode: scan enable and clock gate test enable held low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Shift mode: chains shift and every clock gate is held open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

# Timing views are written without a driver on the clock port, because the
# view would otherwise count that driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Partition budgets count from the mean clock arrival at the registers:
# 500 ps from an input pin to its first register, 300 ps from a register
# to an output pin, both inside the 1250 ps period less 40 ps uncertainty.
set outside     [at_mean_arrival clk]
set input_max   710
set output_max  910

# ----------------------------------------------------------------------------
# Interface: reset and test
# ----------------------------------------------------------------------------

set control_names {rst_n scan_in*}
if {$::sdc_mode eq "flow"} {
  lappend control_names scan_en test_mode
}
set control_inputs [get_ports $control_names]
set_input_delay  {*}$outside -max $input_max $control_inputs
set_input_delay  {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
