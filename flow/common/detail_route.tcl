# ==============================================================================
# detail_route.tcl  --  detailed routing
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

set top_layer [dict get {ddc_tile M5 ddc_top M7} $level]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route \
    -output_drc           $folder/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

if {![design_is_routed]} {
    error "Route: unrouted nets remain"
}

write_db $folder/detail_route.odb
