# ==============================================================================
# detail_route.tcl  --  detailed routing
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

set top_layer [dict get {ddc_tile M5 ddc_top M7} $level]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The router's passes are bounded at 32. The top of the clean clone at commit
# 991b896 fell to 4 violations (spacing and a short in u_prediction_rows on
# M2 and M3) by the 23rd pass and stayed there past the 41st, with passes of
# over 15 minutes among them; the router's default of 64 passes would have
# taken an hour or more beyond that. What remains is in the last report.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route \
    -output_drc           $folder/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      32 \
    -verbose 1

if {![design_is_routed]} {
    error "Route: unrouted nets remain"
}

write_db $folder/detail_route.odb
