# ==============================================================================
# global_place.tcl  --  timing-driven global placement and repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

set density [dict get {ddc_tile 0.65 ddc_top 0.60} $level]

global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# The tile pins face the channel between the tile rows, which has no rows, and
# the placer leaves some of the cells that they pull on in the channel
settle_strip_cells
detailed_placement -max_displacement {2000 200}

estimate_parasitics -placement
repair_design

# SLVT is capped at 28% of the cells, so every SLVT cell starts as LVT and
# timing repair brings back only what the paths need
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} {
        set lvt_master [$db findMaster $lvt_name]
        if {$lvt_master ne "NULL"} {
            $inst swapMaster $lvt_master
        }
    }
}
repair_timing -setup -setup_margin 0 -max_passes 200 {*}$repair_options
settle_strip_cells
detailed_placement -max_displacement {2000 200}

report_worst_slack -max
report_tns

# Buffers added by repair need their supply pins
global_connect

write_db $folder/global_place.odb
