# Tilefish-CGH partition constraints

source /opt/signoff/sdc.tcl

# Select the mode
# func and shift are the sign-off modes. The flow reads the file with no mode
# set and gets the functional clock with scan_en and test_mode left free, so
# that placement and repair see the shift paths at the functional period.
# The views for the top take the flow's constraints without driving cells
# (views), and the shift views the shift constraints without them
# (shift_views), since write_timing_model would count the clock driver into
# every arc.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow views shift_views}} {
  error "cgh_partition.sdc: unknown mode $mode"
}

# Units are ps and fF, as in the ASAP7 Liberty


# ---------------------------------------------------------------- core_clk

if {$mode in {shift shift_views}} {
  set period 10000
} else {
  set period 943
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells


# ---------------------------------------------------------------- test mode

# Hold the scan controls off in the functional mode
# The flow leaves them free so that hold repair covers the shift paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Hold the scan flops in shift at their own SE pins
# Both scan controls also drive the clock gate's SE, and OpenSTA passes no
# rising edge through an ICG whose SE is held at 1, so case analysis on the
# ports left every register behind the gate without a clock. The ports stay
# free here, so the gate passes the clock and its test enable is checked
# against it. test_mode reaches nothing else, so it needs no value of its own.
if {$mode in {shift shift_views}} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  }
}

# Give the free scan controls the shift period in the flow
# The functional sign-off mode holds them by case analysis, and shift times
# them at its own period. At the functional period repair would chase
# scan_en to every flop and clock gate in one cycle.
if {$mode in {flow views}} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}


# ---------------------------------------------------------------- port drive

if {$mode ni {views shift_views}} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]


# ---------------------------------------------------------------- spine budgets

# Every port is registered beside its pin, and the top's last spine stage
# is one hop away. The specification gives the outside 60% of the period
# and the inside path from pin to port register the rest.
set outside [at_mean_arrival core_clk]
set budget [expr {round(0.6 * $period)}]
set launch_min 0

# Hold every output 40 ps past the mean clock arrival
# The top's registers that take the partition's outputs are clocked up to
# 5% of the period from the mean, and with a hold budget of 0 the top's
# sign-off missed hold by 17.5 ps at FF on the exchange outputs (run top-2)
# and flat timing by 25.2 ps (u_part7/xchg_out_data[25]), while the top's
# flow read +15 ps there. The partition now gives the top 40 ps of that
# margin on every output.
set hold_min -40

# Reset and slot number
set_input_delay {*}$outside -max $budget [get_ports {rst_n slot_id[*]}]
set_input_delay {*}$outside -min $launch_min [get_ports {rst_n slot_id[*]}]

# Sequencer and status
set_input_delay {*}$outside -max $budget [get_ports {seq_*}]
set_input_delay {*}$outside -min $launch_min [get_ports {seq_*}]
set_output_delay {*}$outside -max $budget [get_ports {stat_*}]
set_output_delay {*}$outside -min $hold_min [get_ports {stat_*}]

# Exchange
set_input_delay {*}$outside -max $budget [get_ports {xchg_in_*}]
set_input_delay {*}$outside -min $launch_min [get_ports {xchg_in_*}]
set_output_delay {*}$outside -max $budget [get_ports {xchg_out_*}]
set_output_delay {*}$outside -min $hold_min [get_ports {xchg_out_*}]

# Target load
set_input_delay {*}$outside -max $budget [get_ports {load_*}]
set_input_delay {*}$outside -min $launch_min [get_ports {load_*}]

# Phase readout
set_input_delay {*}$outside -max $budget [get_ports {phase_ready phase_buf}]
set_input_delay {*}$outside -min $launch_min [get_ports {phase_ready phase_buf}]
set_output_delay {*}$outside -max $budget [get_ports {phase_valid phase_data[*]}]
set_output_delay {*}$outside -min $hold_min [get_ports {phase_valid phase_data[*]}]

# Memory BIST
set_input_delay {*}$outside -max $budget [get_ports {bist_active bist_valid bist_write bist_read bist_addr[*] bist_invert bist_checker bist_clear bist_inject bist_inject_sel[*]}]
set_input_delay {*}$outside -min $launch_min [get_ports {bist_active bist_valid bist_write bist_read bist_addr[*] bist_invert bist_checker bist_clear bist_inject bist_inject_sel[*]}]
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min $hold_min [get_ports {bist_fail[*]}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min $launch_min [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $hold_min [get_ports {scan_out[*]}]
