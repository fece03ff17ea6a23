# ==============================================================================
# abstract.tcl  --  a level's LEF and one Liberty view per corner
# ==============================================================================

# Each session loads one corner, because with several loaded every view takes
# the slow clock-to-output. The constraints leave out the port drivers, which
# the timing model would otherwise count into every arc.
set ::env(SDC_MODE) abstract
source $::env(PROJECT)/flow/common/views.tcl

set corner [lindex $corners 0]
if {$::env(PREVIOUS) eq "final"} {
    read_spef $folder/final.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}

# The mean clock latency of the registers at this corner, against which the
# top's clock trunk balances its own registers and the tile clock pins
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
if {$count == 0} {
    error "Abstract: no register clock pin has an arrival"
}
set latency [open $folder/${level}_${corner}_latency.txt w]
puts $latency [format "clk %.1f %d" [expr {$total / $count}] $count]
close $latency
