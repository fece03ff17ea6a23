# ==============================================================================
# global_route.tcl  --  global routing and repair on routed parasitics
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The tile routes up to M5 and the top up to M7; M1 holds the cells' pins only.
# Clocks keep to the upper layers, which have the lowest resistance.
set top_layer [dict get {ddc_tile M5 ddc_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# M2 and M3 carry most pin access, so they are derated more than the upper
# layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_layer 0.20

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $folder/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 100 {*}$repair_options
# Hold is repaired to 12 ps. Extraction took 2.7 ps of an 8 ps margin in
# run signoff_09 (+5.3 ps at FF), and inside the top the tiles whose clock
# pins saw the slowest transitions lost up to 6.5 ps more at their scan
# inputs (flat timing of that run: -1.2 ps at stage00_coef_word[1]/SI in
# tile 5). A 12 ps margin had taken 186 more hold buffers and 14 um2 when
# the tile held 1,567 of them (record tile_route_04); with the chains
# stitched by clock leaf the tile holds 362.
repair_timing -hold -hold_margin 12 -max_buffer_percent 30

# Moved and new cells are legalised and only their nets routed again
global_route -start_incremental
settle_strip_cells
detailed_placement -max_displacement {2000 200}
global_route -end_incremental -congestion_report_file $folder/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

write_guides $folder/global_route.guide
write_db $folder/global_route.odb
