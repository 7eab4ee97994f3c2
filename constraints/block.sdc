# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# The macros have a typical view alone, so their own delays carry 10% either way.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# mode registers
proc register_output {name} {
  set found {}
  foreach cell [all_registers -cells] {
    set full [get_full_name $cell]
    if {$full eq $name || [string first "$name\$" $full] == 0} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  get_pins -of_objects [lindex $found 0] -filter "direction == output"
}

proc held_value {pin value} {
  expr {[string match */QN [get_full_name $pin]] ? 1 - $value : $value}
}

set mode_registers [list \
  u_tap.test_mode $test_mode \
  u_sync_test_clk.stage2_q $test_mode \
  u_sync_test_ring.stage2_q $test_mode]
if {$bist_running} {
  lappend mode_registers u_mbist.state\[0\] 1 u_mbist.state\[1\] 0
}
foreach {register value} $mode_registers {
  set pin [register_output $register]
  # Test mode is a static TAP register, copied into each domain by a synchronizer,
  # and BIST running is state RUN (code 01) of its controller, so each mode holds them.
  set_case_analysis [held_value $pin $value] $pin
}
# The flow may read shift with scan enable free (free_scan_enable), which
# also times scan enable itself. Held at 1, it stops the rising clock edge at
# every clock gate in OpenSTA with the kit's Liberty, but not in the router's
# timer, which clocks the registers behind the gates in both readings.
if {!$scan_enable || ![info exists ::free_scan_enable] || !$::free_scan_enable} {
  # The tester holds scan enable for the whole mode.
  set_case_analysis $scan_enable [get_ports scan_en]
} elseif {[info exists ::tap_gate_open] && $::tap_gate_open} {
  # Sign-off and the hand-off views hold the test enable of the TAP's data
  # shift gate at 1, as it stays through the whole shift. Its path from
  # scan_en crosses to tck, and a bound from the port would include the
  # 4 ns scan budget. The TAP is off the chains, so a late scan enable
  # there affects no shifted bit.
  set_case_analysis 1 [get_pins u_tap.u_gate_dr_shift.u_cell/SE]
} else {
  # The TAP's clock gates take scan enable as well, but the TAP is off the
  # chains and tck is asynchronous to the shift clocks, so that path has no
  # timing in shift. The layout keeps this reading, so that the released
  # layouts rebuild unchanged.
  set_false_path -from [get_ports scan_en] -to [get_clocks tck]
}

# environment
# Timing models are written without the driver, which would count in every arc.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]
set test [at_mean_arrival tck]

# window fill, west
set fill_inputs [get_ports {win_valid win_addr[*] win_last win_data[*]}]
set_input_delay {*}$core -max 425 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs

# jobs, north
set job_inputs [get_ports {job_valid job_last job_data[*]}]
set_input_delay {*}$core -max 380 $job_inputs
set_input_delay {*}$core -min 0 $job_inputs

# results, east
set result_inputs [get_ports res_ready]
set_input_delay {*}$core -max 425 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs

# handshake and result outputs
set core_outputs [get_ports {win_ready job_ready res_valid res_last res_data[*]}]
set_output_delay {*}$core -max 470 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# configuration ring, south
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# functional ports in shift
if {$scan_enable} {
  # The tester holds the functional inputs while shifting, and their budgets are met in the other modes.
  set_false_path -from [concat $fill_inputs $job_inputs $result_inputs $ring_inputs]
  # The tester ignores the functional outputs while shifting, and their budgets are met in the other modes.
  set_false_path -to [concat $core_outputs $ring_outputs]
}

# test access port, south
set tap_budget [expr {0.4 * $tck_period}]
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -max $tap_budget $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max $tap_budget [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# scan, south
set shift_period 10000
set scan_budget [expr {0.4 * $shift_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
if {!$scan_enable} {
  # Outside shift the scan inputs are held low, so the chain heads capture nothing from them.
  set_case_analysis 0 [get_ports scan_in[*]]
  # The tester strobes scan_out only while shifting, never at speed.
  set_false_path -to [get_ports scan_out[*]]
}

# crossings
set crossing_bound 943
if {!$ring_in_phase} {
  # Ring writes reach the core through a four-phase handshake with held data.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
  # The handshake makes hold across this crossing meaningless.
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
  # Acknowledge and status go to the ring through synchronizers.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
  # Synchronizers leave no hold relation across this crossing.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
}
# The BIST request enters the core through a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# A synchronizer leaves no hold relation across this crossing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done is synchronized into tck and qualifies the held status.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Status is held steady while done is synchronized, so hold is moot.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# asynchronous resets
# Each reset is given a clock only so that the timer starts its paths. The
# bound below replaces the single-cycle check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
# Both resets are sampled by a reset synchronizer, and bypass it only in test mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
