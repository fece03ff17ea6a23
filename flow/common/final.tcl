# ==============================================================================
# final.tcl  --  final database, DEF, netlist and parasitics of a level
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Every row is filled, with decap where it fits. Each Vt has its own implant,
# so a gap takes fill of the Vt of the cells around it.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db      $folder/final.odb
write_def     $folder/final.def
write_verilog $folder/final.v

# ASAP7 has one set of extraction rules, used at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/final.spef
