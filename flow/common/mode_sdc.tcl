# ==============================================================================
# mode_sdc.tcl  --  the SDC of one mode, as the timer reads it, for hand-off
# ==============================================================================
#
# The level's SDC is one script for every mode. For the hand-off views each
# mode is written out as plain constraints: SDC_MODE names the mode (func or
# shift), VIEW_SDC the file. Run on the final database, so that port budgets
# count from the routed tree's mean arrival.

source $::env(PROJECT)/flow/common/views.tcl

if {$::env(SDC_MODE) ni {func shift}} {
    error "mode_sdc: SDC_MODE must be func or shift, not $::env(SDC_MODE)"
}
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "mode_sdc: $::env(SDC_MODE) mode of $level written to $::env(VIEW_SDC)"
