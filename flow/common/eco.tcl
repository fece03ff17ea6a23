# ==============================================================================
# eco.tcl  --  last timing fixes on the routed database
# ==============================================================================

# The fixes are judged in a sign-off mode, func unless ECO_MODE names shift,
# since the flow's own mode times scan_enable at the func period
if {[info exists ::env(ECO_MODE)]} {
    set ::env(SDC_MODE) $::env(ECO_MODE)
} else {
    set ::env(SDC_MODE) func
}
set ::clock_tree_built 1
source $::env(PROJECT)/flow/common/views.tcl
if {[file exists $::env(PROJECT)/flow/$level/hold.tcl]} {
    source $::env(PROJECT)/flow/$level/hold.tcl
} else {
    proc repair_hold {args} {
        repair_timing -hold {*}$args
    }
}

set block [ord::get_db_block]
if {[file exists $::env(PROJECT)/flow/$level/long_nets.tcl]} {
    source $::env(PROJECT)/flow/$level/long_nets.tcl
}

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

# Extracted parasitics reach timing only through a SPEF, read once for each
# corner: the sign-off tool's closing notes (ASAP7 at size) report fast-corner
# hold 6 ps off when a routed block's SPEF was read once for all corners
proc extract_and_read {} {
    global platform folder corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $folder/$::env(STAGE).spef
    foreach corner $corners {
        read_spef -corner $corner $folder/$::env(STAGE).spef
    }
}

define_process_corner -ext_model_index 0 X
extract_and_read

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: before, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Each cell's master and place before the edits, so that the nets of every
# new, resized or moved cell can be routed again
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0 -max_passes 50 -skip_buffer_removal {*}$repair_options
}
if {$hold_before < 0} {
    repair_hold -hold_margin 2 -max_buffer_percent 5
}
settle_strip_cells
detailed_placement -max_displacement {2000 200}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: [dict size $touched] nets touched"

global_route -end_incremental
global_connect

# A long net that the edits touched goes back onto M6 and M7
if {[info procs long_nets] ne "" && [dict size $touched] > 0} {
    set lifted {}
    foreach name [long_nets] {
        if {[dict exists $touched $name]} {
            lappend lifted $name
        }
    }
    if {[llength $lifted] > 0} {
        lift_long_nets $folder $lifted
    }
}

# Every signal wire goes and all nets are routed again along their guides,
# the router bounded at 24 passes, so that the stage ends and any marker left
# is judged by sign-off. Routing only the touched nets again does not work
# here: in run top_route_07 the router's track assignment took every net
# over the kept wires, and its first pass counted 1,021,122 markers before it
# was stopped. ECO_REROUTE=touched still selects that way, for trials.
set reroute_all [expr {!([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "touched")}]
if {[dict size $touched] > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {!$reroute_all && ![dict exists $touched [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# ------------------------------------------------------------------------------
# Route the edits
# ------------------------------------------------------------------------------

# With nothing to fix the routed database passes through unchanged
if {[dict size $touched] > 0} {
    set top_layer [dict get {ddc_tile M5 ddc_top M7} $level]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    if {$reroute_all} {
        detailed_route -output_drc $folder/reports/eco_drc.rpt -verbose 1 -droute_end_iter 24
    } elseif {[catch {detailed_route -output_drc $folder/reports/eco_drc.rpt -verbose 1} message]} {
        puts "ECO: routing the touched nets failed: $message"
        exit 1
    }

    if {![design_is_routed]} {
        error "ECO: unrouted nets remain"
    }

    extract_and_read
}
puts [format "ECO: after, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $folder/$::env(STAGE).odb
