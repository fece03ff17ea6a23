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
