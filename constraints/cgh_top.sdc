# Tilefish-CGH top-level constraints

source /opt/signoff/sdc.tcl

# Select the mode
# func and shift are the sign-off modes. The flow reads the file with no mode
# set and gets the functional clocks with scan_en and test_mode left free.
# The views for the chip take the flow's constraints without driving cells
# (views), and the shift views the shift constraints without them
# (shift_views), since write_timing_model would count the clock driver into
# every arc.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow views shift_views}} {
  error "cgh_top.sdc: unknown mode $mode"
}

# Units are ps and fF, as in the ASAP7 Liberty


# ---------------------------------------------------------------- core_clk

if {$mode in {shift shift_views}} {
  set core_period 10000
} else {
  set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]


# ---------------------------------------------------------------- axi_clk

# The outside divider makes axi_clk from core_clk, so it is declared as
# generated on its own port and every crossing to the core is timed. In
# shift both pins carry the same 100 MHz tester clock.
if {$mode in {shift shift_views}} {
  set axi_divide 1
} else {
  set axi_divide 2
}
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by $axi_divide [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Model the divider's pin skew between the two clocks
# The specification allows the axi_clk pin 20 ps either side of core_clk. A
# source latency on a generated clock would replace the measured one, so
# the skew is added to the uncertainty of every path between the clocks.
set divider_skew 20
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup [expr {30 + $divider_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {10 + $divider_skew}] -from [get_clocks $from] -to [get_clocks $to]
}


# ---------------------------------------------------------------- variation

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05


# ---------------------------------------------------------------- test mode

# Hold the scan controls off in the functional mode
# The flow leaves them free so that hold repair covers the shift paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Hold the scan flops in shift at their own SE pins
# Both scan controls also drive the SE of the BIST sequencer's clock gate and
# of the partitions' gates, and OpenSTA passes no rising edge through an ICG
# whose SE is held at 1, so case analysis on the ports left every register
# behind a gate without a clock. The ports stay free here, so the gates pass
# the clock and their test enables are checked against it. test_mode reaches
# nothing else, so it needs no value of its own.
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
# axi_clk has twice the period, so its registers take half the cycles. Both
# counts are of the capturing clock.
if {$mode in {flow views}} {
  set_multicycle_path -setup -end 10 -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
  set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
  set_multicycle_path -setup -end 5 -from [get_ports {scan_en test_mode}] -to [get_clocks axi_clk]
  set_multicycle_path -hold -end 4 -from [get_ports {scan_en test_mode}] -to [get_clocks axi_clk]
}


# ---------------------------------------------------------------- port drive

if {$mode ni {views shift_views}} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk axi_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# Hold the outputs to the cells' slew limit
# The output budgets assume a driven edge. Without a limit the flow's repair
# left up to 730 ps at the phase outputs (top-route-3).
set_max_transition 320 [all_outputs]


# ---------------------------------------------------------------- resets

# Both reset pins are asynchronous and reach only their two-flop
# synchronisers. The input delay gives each pin its clock, and the bound of
# one core period with no hold check replaces the budget.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $core_period
set_false_path -hold -from $reset_ports


# ---------------------------------------------------------------- video streams

set core_outside [at_mean_arrival core_clk]

# Target in from the video pipeline
set_input_delay {*}$core_outside -max 425 [get_ports {target_valid target_data[*] target_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {target_valid target_data[*] target_last}]
set_output_delay {*}$core_outside -max 470 [get_ports target_ready]
set_output_delay {*}$core_outside -min 0 [get_ports target_ready]

# Phase out to the panel driver
set_output_delay {*}$core_outside -max 470 [get_ports {phase_valid phase_data[*] phase_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {phase_valid phase_data[*] phase_last}]
set_input_delay {*}$core_outside -max 425 [get_ports phase_ready]
set_input_delay {*}$core_outside -min 0 [get_ports phase_ready]


# ---------------------------------------------------------------- AXI4-Lite

set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 850 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 850 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs


# ---------------------------------------------------------------- scan

set scan_budget [expr {round(0.25 * $core_period)}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
