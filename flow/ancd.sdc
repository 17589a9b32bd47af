# ancd constraints

# The mode comes from ANCD_MODE (a Tcl or environment variable that the signoff modes set).
# Without it the flow's own mode applies: func timing with scan_en and test_mode left free,
# so that placement and repair also see the shift paths, including their hold.
if {[info exists ::ANCD_MODE]} {
    set mode $::ANCD_MODE
} elseif {[info exists ::env(ANCD_MODE)]} {
    set mode $::env(ANCD_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "ancd.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Clock
set period [dict get {func 6.781 flow 6.781 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the test pins in the signoff modes. In func the scan muxes and the
# clock gates' test enables are off and the reset synchronizer is in use.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# In shift every chain shifts, the bus stages included, and the reset
# bypasses its synchronizer.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Timing views leave the clock pin undriven, because a driving cell there would be
# counted into every arc of the model.
if {[info exists ::ANCD_VIEW] && $::ANCD_VIEW} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Port budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set west [get_ports {smp_in[*] res_in[*]}]
set east [get_ports {smp_out[*] res_out[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# West and east buses, scan ports
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 10.0 [concat $west $scan_inputs]
    set_input_delay {*}$outside -min 0.0 [concat $west $scan_inputs]
    set_output_delay {*}$outside -max 10.0 [concat $east $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $east $scan_outputs]
} else {
    set_input_delay {*}$outside -max 3.7 [concat $west $scan_inputs]
    set_input_delay {*}$outside -min 0.0 [concat $west $scan_inputs]
    set_output_delay {*}$outside -max 3.7 [concat $east $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $east $scan_outputs]
}

# Instance strap, tied at the chip level and static while the clock runs.
# It is timed from the clock edge so that its paths stay bounded in every mode.
set_input_delay {*}$outside -max 0.5 [get_ports {inst_tag[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {inst_tag[*]}]

# Test pins, held steady by the tester around each capture edge
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# rst_n may change at any time, and the synchronizer samples both of its edges.
# It must reach the synchronizer (and, through the test bypass, every register)
# within one period, and it has no hold check of its own.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
