# ==============================================================================
# eco.tcl  --  last timing and electrical fixes on the routed database
# ==============================================================================

# The fixes are judged in the mode that ECO_MODE names, func unless it is
# set. The flow runs one ECO in its own mode (flow), whose func clocks with
# scan_enable free let hold repair see the shift paths too; there
# scan_enable's setup is left to shift mode by a negative input delay.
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
if {[file exists $::env(PROJECT)/flow/$level/long_nets.tcl]} {
    source $::env(PROJECT)/flow/$level/long_nets.tcl
}

set block [ord::get_db_block]
file mkdir $folder/reports
set report [open $folder/reports/eco.rpt w]

proc note {line} {
    puts "ECO: $line"
    puts $::report "ECO: $line"
    flush $::report
}

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# Repair targets. Slew and capacitance margins are percent of the library
# limit, the others ps.
set setup_margin 10
set hold_margin  5
set slew_margin  10
set cap_margin   10

# A violation counts when its slack is below minus its tolerance (ps, or fF
# for capacitance). Sign-off allows none, so every tolerance is 0; the
# variables exist for trials of the stage itself.
set tolerance [dict create setup 0 hold 0 slew 0 capacitance 0]
foreach check [dict keys $tolerance] {
    set name ECO_[string toupper $check]_TOLERANCE
    if {[info exists ::env($name)]} {
        dict set tolerance $check $::env($name)
    }
}

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------

# One SPEF, read once for each corner: the sign-off tool's closing notes
# (ASAP7 at size) report fast-corner hold 6 ps off when a routed block's SPEF
# was read once for all corners. ECO_SPEF names a SPEF to read in place of
# the stage's own extraction.
define_process_corner -ext_model_index 0 X

proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

proc extract_and_read {name} {
    global platform folder
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $folder/$name.spef
    read_parasitics $folder/$name.spef
}

if {[info exists ::env(ECO_SPEF)]} {
    read_parasitics $::env(ECO_SPEF)
} else {
    extract_and_read eco_input
}

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, slew and
# capacitance against the libraries' limits at every corner loaded. Each
# list holds {pin slack} pairs, worst first.
proc endpoint_violations {delay scene floor} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene \
                          -slack_max [expr {-$floor}] -sort_by_slack \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < -$floor} {
            lappend found [list [get_full_name [$path_end pin]] $slack]
        }
    }
    return $found
}

# The checks' own report is parsed, one line a pin ending in (VIOLATED)
proc limit_violations {check floor} {
    global folder
    set flag [dict get {slew -max_slew capacitance -max_capacitance} $check]
    set file $folder/reports/eco_$check.txt
    set worst [dict create]
    foreach scene $::corners {
        report_check_types $flag -violators -scenes $scene > $file
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {![string match "*(VIOLATED)" $line]} {
                continue
            }
            set pin   [lindex $line 0]
            set slack [lindex $line end-1]
            if {$slack >= -$floor} {
                continue
            }
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
        close $handle
    }
    set found {}
    dict for {pin slack} $worst {
        lappend found [list $pin $slack]
    }
    return [lsort -real -index 1 $found]
}

proc list_violations {title} {
    global tolerance
    set violations [dict create \
        setup       [endpoint_violations max slow [dict get $tolerance setup]] \
        hold        [endpoint_violations min fast [dict get $tolerance hold]] \
        slew        [limit_violations slew [dict get $tolerance slew]] \
        capacitance [limit_violations capacitance [dict get $tolerance capacitance]]]
    note [format "%s: worst setup %.1f ps, worst hold %.1f ps" $title \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    dict for {check items} $violations {
        set unit [expr {$check eq "capacitance" ? "fF" : "ps"}]
        if {[llength $items] == 0} {
            note [format "  %-12s none" $check]
            continue
        }
        note [format "  %-12s %d, worst %.1f %s" $check [llength $items] [lindex $items 0 1] $unit]
        foreach item $items {
            puts $::report [format "    %-60s %9.1f" {*}$item]
        }
    }
    return $violations
}

proc violation_count {violations} {
    set count 0
    dict for {check items} $violations {
        incr count [llength $items]
    }
    return $count
}

if {[lsort -unique [dict values $tolerance]] ne "0"} {
    note [format "tolerances: setup %s ps, hold %s ps, slew %s ps, capacitance %s fF" \
        {*}[dict values $tolerance]]
}
set before [list_violations "before"]

# With nothing to repair the routed database passes through unchanged
if {[violation_count $before] == 0} {
    note "nothing to repair"
    close $report
    write_db $folder/$::env(STAGE).odb
    exit 0
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Each cell's master and place, and each net's pins, before the edits
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

if {[llength [dict get $before slew]] > 0 || [llength [dict get $before capacitance]] > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {[llength [dict get $before setup]] > 0} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 50 -skip_buffer_removal {*}$repair_options
}
if {[llength [dict get $before hold]] > 0 || [sta::worst_slack_cmd min] < 0} {
    repair_hold -hold_margin $hold_margin -max_buffer_percent 5
}

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Every unchanged cell is locked before new cells are settled in their strips
# and legalised, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
settle_strip_cells
detailed_placement -max_displacement {2000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set changed_cells $name $inst
    }
}
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            dict set touched $name $net
            break
        }
    }
}
note "edits: [dict size $changed_cells] cells new, resized or moved, [dict size $touched] nets to route"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# With the unchanged cells locked, the new cells sit where there was room,
# and the incremental route stopped twice on congestion (GRT-0116) in trials
global_route -end_incremental -allow_congestion
global_connect

# A long net that the edits touched goes back onto M6 and M7
if {[info procs long_nets] ne ""} {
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

# ------------------------------------------------------------------------------
# Route the edits
# ------------------------------------------------------------------------------

# The router has no region of its own. Given the routed database, it visits
# every net of the die in its first pass whatever was removed, and it
# stopped with DRT-1231 on an untouched pin even with nothing removed. Every
# routed net but the edited ones is therefore held as special wiring
# meanwhile, which the router takes as fixed shapes, like the supply grid.
# Each held net keeps its own wire and guides, set aside, and gets them back
# after the route. Nets near the edits were left free in a trial, so that
# the router could move them aside; after the incremental global route it
# reported them open (pin not visited) and aborted.

# The wire walk gives no patches (RECT), so they are read from the wire's
# own operands, in order, against the decoder's current point and layer
proc wire_patches {wire} {
    set patches {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                                 [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            incr i 3
        }
    }
    return $patches
}

# Each shape is {layer x0 y0 x1 y1}, or {via x y x0 y0 x1 y1}
proc wire_shapes {wire} {
    set shapes {}
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    set walk  [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set point [$shape cget -point]
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                lappend shapes [list $via [$point x] [$point y] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend shapes [list [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set patches [wire_patches $wire]
    if {[llength $patches] > 0} {
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                lassign $point x y
                lassign [lindex $patches 0] dx0 dy0 dx1 dy1
                set patches [lrange $patches 1 end]
                lappend shapes [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
    }
    return $shapes
}

proc hold_wiring {touched} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        set shapes [wire_shapes $wire]
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[llength $shape] == 7} {
                odb::dbSBox_create $special {*}[lrange $shape 0 2] NONE
            } else {
                odb::dbSBox_create $special {*}$shape NONE
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $special $guides]
    }
    return $held
}

proc release_wiring {held} {
    foreach entry $held {
        lassign $entry net wire special guides
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via box connected
            [odb::dbGuide_create $net $layer $via $box 0] setIsConnectedToTerm $connected
        }
    }
}

# The router's output is kept, so that a DRT-1231 can be traced to its pin.
# Its passes stop at the eighth: on the trial top the edits' first route
# fell from 404 violations to 50 by then and held there, while each later
# pass on larger tiles took 7 minutes.
proc route_edits {log} {
    global folder
    utl::teeFileBegin $log
    file delete -force $folder/reports/eco_drc.rpt
    set failed [catch {
        detailed_route -output_drc $folder/reports/eco_drc.rpt -verbose 1 -droute_end_iter 8
    } message]
    utl::teeFileEnd
    return [expr {$failed ? $message : ""}]
}

set top_layer [dict get {ddc_tile M5 ddc_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The router's report of what it left: its count, and the nets it names
proc marker_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

proc marker_nets {file} {
    set names [dict create]
    if {![file exists $file]} {
        return $names
    }
    set handle [open $file]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set names $name $net
        }
    }
    close $handle
    return $names
}

# Each route holds every other routed net, and the nets that it is given
# lose their wires first
proc route_nets {nets log} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set start [clock seconds]
    set held [hold_wiring $nets]
    note "held [llength $held] routed nets as special wiring in [expr {[clock seconds] - $start}] s"
    set failure [route_edits $log]
    release_wiring $held
    return $failure
}

set start [clock seconds]
set failure [route_nets $touched $folder/logs/eco_route_1.log]

# A pin without access point: its net routes again with the edits
if {[string match *DRT-1231* $failure]} {
    set handle [open $folder/logs/eco_route_1.log]
    set text [read $handle]
    close $handle
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            note "first route stopped with DRT-1231 on $pin"
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set failure [route_nets $touched $folder/logs/eco_route_2.log]
}

# What the router leaves is mostly a new wire against a held one. The nets
# that its report names, held ones too, are routed once more by themselves.
set markers [expr {$failure eq "" ? [marker_count $folder/reports/eco_drc.rpt] : 0}]
if {$markers > 0} {
    set named [marker_nets $folder/reports/eco_drc.rpt]
    note "route left $markers violations on [dict size $named] nets, which route again"
    file copy -force $folder/reports/eco_drc.rpt $folder/reports/eco_drc_first.rpt
    set failure [route_nets $named $folder/logs/eco_route_3.log]
    set markers [expr {$failure eq "" ? [marker_count $folder/reports/eco_drc.rpt] : 0}]
}

note "route: $markers violations left, [expr {([clock seconds] - $start + 30) / 60}] min in all"
if {$failure ne ""} {
    note "route failed: $failure"
    close $report
    exit 1
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_and_read eco
set after [list_violations "after"]
write_db $folder/$::env(STAGE).odb

set left [violation_count $after]
set unrouted [expr {![design_is_routed]}]
close $report
if {$left > 0 || $markers > 0 || $unrouted} {
    puts "ECO: $left violations and $markers routing violations left, unrouted nets: $unrouted"
    exit 1
}
