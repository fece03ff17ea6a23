# ==============================================================================
# ddc_top.sdc  --  top constraints for every mode
# ==============================================================================

# Mode comes from sign-off, else from the flow. The flow mode keeps the func
# clocks and leaves scan_enable free, so that repair also sees the shift
# paths. The abstract mode is func without port drivers, because the
# timing model would count a driver into every arc.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode func
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set clk_period  10000
    set pclk_period 10000
} else {
    set clk_period  1000
    set pclk_period 5000
}
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation: test logic idle
if {$sdc_mode in {func abstract}} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_enable]
}

# The flow's own mode holds test_mode at 0 as well, so that it does not time
# the reset bypasses (rst_n to defect_valid, presetn to apb_pready) at the
# func period, which no sign-off mode does; shift mode times them at 10 ns,
# and the ECO's shift pass repairs their hold
if {$sdc_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift: scan_enable stays free so that the change to capture is timed
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both SRAM models have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The tile's timing model gives its latest clock-to-output, so hold reads
# its arcs at the lowest ratio of earliest path to model that the tile's
# abstract measured at any corner
set tile_cells [get_lib_cells -quiet */ddc_tile]
if {[llength $tile_cells] > 0} {
    if {[info exists ::env(BUILD)]} {
        set tile_folder $::env(BUILD)/ddc_tile
    } else {
        set tile_folder [file join [file dirname [file normalize [info script]]] ../../build/ddc_tile]
    }
    set tile_early 1.0
    foreach corner {slow typical fast} {
        set ratio_channel [open $tile_folder/ddc_tile_${corner}_early.txt]
        set tile_early [expr {min($tile_early, [lindex [read $ratio_channel] 0])}]
        close $ratio_channel
    }
    set_timing_derate -early $tile_early -cell_delay $tile_cells
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

if {$sdc_mode ne "abstract"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set apb     [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# clk: database and captured streams
# ------------------------------------------------------------------------------

set database_inputs [get_ports {db_valid db_data* db_swath_start db_zone*}]
set captured_inputs [get_ports {cap_valid cap_data* cap_swath_start}]

set_input_delay  {*}$compute -max 450 $database_inputs
set_input_delay  {*}$compute -min 0   $database_inputs
set_output_delay {*}$compute -max 400 [get_ports db_ready]
set_output_delay {*}$compute -min 0   [get_ports db_ready]

set_input_delay  {*}$compute -max 500 $captured_inputs
set_input_delay  {*}$compute -min 0   $captured_inputs
set_output_delay {*}$compute -max 400 [get_ports cap_ready]
set_output_delay {*}$compute -min 0   [get_ports cap_ready]

# ------------------------------------------------------------------------------
# clk: defect output
# ------------------------------------------------------------------------------

set defect_outputs [get_ports {defect_valid defect_row_start defect_swath_start defect_data*}]

set_output_delay {*}$compute -max 400 $defect_outputs
set_output_delay {*}$compute -min 0   $defect_outputs

# ------------------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb -max 2500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Test
# ------------------------------------------------------------------------------

# Chain 35 is the APB chain, every other chain is in clk
set compute_scan_in  {}
set compute_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend compute_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend compute_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in  [get_ports {scan_in[35]}]
set apb_scan_out [get_ports {scan_out[35]}]

set_input_delay  {*}$compute -max 300 $compute_scan_in
set_input_delay  {*}$compute -min 0   $compute_scan_in

# The scan inputs of the tile chains end inside a tile, where sign-off read
# the least hold of the top after the flow had repaired every path to 15 ps
# (+0.7 ps at FF in run signoff_07, -0.6 ps in run signoff_08). In the
# flow's own mode their hold counts from 15 ps before the clock.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$compute -min -15 $compute_scan_in
}
set_output_delay {*}$compute -max 300 $compute_scan_out
set_output_delay {*}$compute -min 0   $compute_scan_out
set_input_delay  {*}$apb     -max 300 $apb_scan_in
set_input_delay  {*}$apb     -min 0   $apb_scan_in
set_output_delay {*}$apb     -max 300 $apb_scan_out
set_output_delay {*}$apb     -min 0   $apb_scan_out

# scan_enable reaches registers of both clocks
# In the flow's own mode scan_enable is free only so that the shift paths get
# hold repair. Its setup belongs to shift mode at 10 ns, so there it has two
# compute periods from the tester, and setup repair spends nothing on a tree
# that crosses the die.
set scan_enable_max 300
if {$sdc_mode eq "flow"} {
    set scan_enable_max -1000
}
if {$sdc_mode ni {func abstract}} {
    set_input_delay {*}$compute -max $scan_enable_max [get_ports scan_enable]
    set_input_delay {*}$compute -min 0   [get_ports scan_enable]
    set_input_delay {*}$apb     -max $scan_enable_max [get_ports scan_enable] -add_delay
    set_input_delay {*}$apb     -min 0   [get_ports scan_enable] -add_delay

    # The tester changes scan_enable only while both clocks are stopped,
    # between shift and capture, so its delay against one clock is no hold
    # check at the other clock's registers
    set_false_path -hold -from [get_clocks pclk] -through [get_ports scan_enable] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -through [get_ports scan_enable] -to [get_clocks pclk]
}

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------

# Each APB access crosses by a toggle handshake with its address and data held
# until the toggle is synchronised, so only the settling of the held bits is
# bounded (one compute period) and hold across the crossing is no real check.
# The bounds start at the held registers alone, so that scan_enable, which has
# input delays on both clocks in shift, keeps its full budget.
set apb_held    [get_cells {u_apb/request_toggle* u_apb/held_*}]
set apb_answers [get_cells {u_apb/acknowledge_toggle* u_apb/answer_*}]
set_max_delay 1000 -from $apb_held    -to [get_clocks clk]  -ignore_clock_latency
set_max_delay 1000 -from $apb_answers -to [get_clocks pclk] -ignore_clock_latency
set_false_path -hold -from $apb_held    -to [get_clocks clk]
set_false_path -hold -from $apb_answers -to [get_clocks pclk]

# In function both resets are asynchronous pins that only reach their
# two-stage synchronisers, so a bound of one compute period replaces a budget.
# In test mode the synchronisers are bypassed and the tester drives the reset
# nets like any other input, so they get input delays there instead.
if {$sdc_mode in {func abstract}} {
    set_max_delay 1000 -from [get_ports {rst_n presetn}] -ignore_clock_latency
    set_false_path -hold -from [get_ports {rst_n presetn}]
} else {
    set_input_delay {*}$compute -max 300 [get_ports rst_n]
    set_input_delay {*}$compute -min 0   [get_ports rst_n]
    set_input_delay {*}$apb     -max 300 [get_ports presetn]
    set_input_delay {*}$apb     -min 0   [get_ports presetn]
}
