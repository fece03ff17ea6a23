# ==============================================================================
# lib_vs_flat.tcl  --  a few port paths of a level timed flat, for the Liberty
#                      comparison of the integration notes
# ==============================================================================
#
# Run with LEVEL, PREVIOUS=final, SDC_MODE=abstract and FLOW_CORNERS=<corner>:
# the session of the level's Liberty view at that corner (abstract.tcl), with
# the routed SPEF. Each listed input is given an input delay of 0 against
# its clock and each listed output an output delay of 0 and the load of the
# view's second table index, so that the setup and hold constraints of an
# input are the period less the setup slack and minus the hold slack, and
# the clock-to-output time of an output is the period less its setup slack,
# as a view's arcs state them. The clock uncertainty is set to 0, as a view
# holds none. scripts/lib_vs_flat.py compares them with the
# view. One line a figure: LVF <port> <setup|hold|clock_to_output> <corner> <ps>.

source $::env(PROJECT)/flow/common/views.tcl
set corner [lindex $corners 0]
read_spef $folder/final.spef

# A view holds no clock uncertainty, which the chip's own constraints add
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

set inputs  [split $::env(LVF_INPUTS) " "]
set outputs [split $::env(LVF_OUTPUTS) " "]
set load    $::env(LVF_LOAD)

proc port_clock {port} {
    # the clock of the port's registers, as the SDC names it
    return [expr {[string match apb_* $port] ? "pclk" : "clk"}]
}

proc period_of {clock} {
    return [get_property [get_clocks $clock] period]
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "Liberty against flat: no path for $args"
    }
    return [get_property [lindex $paths 0] slack]
}

foreach port $inputs {
    set clock [port_clock $port]
    set_input_delay 0 -clock $clock [get_ports $port]
    set setup [expr {[period_of $clock] - [worst_slack -from [get_ports $port] -path_delay max]}]
    set hold  [expr {-[worst_slack -from [get_ports $port] -path_delay min]}]
    puts [format "LVF %s setup %s %.2f" $port $corner $setup]
    puts [format "LVF %s hold %s %.2f" $port $corner $hold]
}
foreach port $outputs {
    set clock [port_clock $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $load [get_ports $port]
    set arrival [expr {[period_of $clock] - [worst_slack -to [get_ports $port] -path_delay max]}]
    puts [format "LVF %s clock_to_output %s %.2f" $port $corner $arrival]
}
