# MODE
# Sign-off names its mode in SIGNOFF_MODE. The layout flow sets none and gets
# the functional clocks with scan_en and scan_mode left free, so that shift
# paths are timed and repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "fbc.sdc: unknown mode $mode"
}

# CLOCKS
# Each speed grade names its core period in ps in CLK_PERIOD_PS, as a Tcl or
# environment variable. Without one the period is that of 1.188 GHz.
if {[info exists ::CLK_PERIOD_PS]} {
  set grade_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set grade_period $::env(CLK_PERIOD_PS)
} else {
  set grade_period 841.7
}
if {![string is double -strict $grade_period] || $grade_period <= 0} {
  error "fbc.sdc: CLK_PERIOD_PS is not a period in ps: $grade_period"
}
if {$mode eq "shift"} {
  set core_period 10000.0
  set ring_period 10000.0
} else {
  set core_period $grade_period
  set ring_period 5000.0
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional mode: scan shift is off and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset bypass is off.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the resets come straight from the pins.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Layout flow: scan_mode is static and changes only between test sessions,
  # so it is held at 0 here. Otherwise the reset bypass, a path of shift mode
  # at 10 ns, is timed from rst_n at the functional period. scan_en stays free
  # so that shift paths get hold repair. Sign-off holds both in each mode.
  set_case_analysis 0 [get_ports scan_mode]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both SRAM macros have a typical view only, so their arcs carry twice the
# margin of the standard cells.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# The hand-off timing views are written without drivers, since a timing
# model would count the driver into every arc.
if {![info exists ::env(FBC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set pixel_outputs [get_ports s_axis_tready]
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat $core_scan_in {scan_en scan_mode}]]
set core_scan_outputs [get_ports $core_scan_out]
set ring_scan_inputs [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]

# The blender's 3 fF holds in the functional modes only, and the tester
# loads every pin with 5 fF.
if {$mode eq "shift"} {
  set_load 5 $pixel_outputs
} else {
  set_load 3 $pixel_outputs
}
set_load 10 $stream_outputs
set_load 5 $ring_outputs
set_load 5 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# In shift every port gets a quarter of its clock, and in the functional
# modes the streams and the ring get the outside delays of their neighbours.
if {$mode eq "shift"} {
  set pixel_budget [expr {0.25 * $core_period}]
  set stream_budget [expr {0.25 * $core_period}]
  set ring_budget [expr {0.25 * $ring_period}]
} else {
  set pixel_budget 320
  set stream_budget 420
  set ring_budget 2250
}
set core_test_budget [expr {0.25 * $core_period}]
set ring_test_budget [expr {0.25 * $ring_period}]

# Pixel input, west edge
set_input_delay {*}$core -max $pixel_budget $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max $pixel_budget $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# Compressed output, east edge
set_input_delay {*}$core -max $stream_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Register ring, north edge
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan and test, south edge
set_input_delay {*}$core -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max $ring_test_budget $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max $ring_test_budget $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

if {$mode eq "func"} {
  # The chains are observed only in shift, so their ends carry no functional
  # timing, and the last flop of a chain is no port register in this mode.
  set_false_path -to [get_ports {scan_out[*]}]
}

# RESETS
set_input_delay {*}$core -max $core_test_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $ring_test_budget [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Both resets are asynchronous to either clock. Their assertion must reach
# the reset synchronizers' clear pins, and in shift every reset load through
# the scan bypass, within one period of their own clock. Release is
# resynchronized, so no hold relation exists.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# Ring reset: bounded as the core reset, by the ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set ring_reset_in_core [expr {$ring_test_budget + $core_period - $core_test_budget}]
# Ring reset into the core's own synchronizer: its input delay counts from
# ring_clk, so the bound adds it to what rst_n has inside the block.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk] $ring_reset_in_core
# Asynchronous resets: see the bounds above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Every path between clk and ring_clk ends in a two-flop synchronizer or in
# held data that a synchronized toggle qualifies. The bound of one core period
# lets the data settle before the toggle is seen, and hold between the two
# unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# Crossing from the core to the ring: bounded above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossing from the ring to the core: bounded as the other way.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# Crossing from the ring to the core: bounded above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
