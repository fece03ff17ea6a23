# ==============================================================================
# eco.tcl  --  last timing and electrical fixes on the routed database
# ==============================================================================

set ::eco_script [file normalize [info script]]

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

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

# A wire as a list of steps that name their layers, vias and pins, so that
# another session can build it again. Points and vias keep their junction
# numbers, which later branches refer to.
proc wire_items {wire} {
    set patches [wire_patches $wire]
    set items {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set kind [lindex {path junction short vwire point point_ext via tech_via rect iterm bterm rule} $opcode]
        switch $kind {
            path {
                lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            junction - short - vwire {
                lappend items [list $kind [$decoder getJunctionValue] \
                    [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            point {
                lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            }
            point_ext {
                lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            via {
                lappend items [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            }
            tech_via {
                lappend items [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            rect {
                lappend items [list rect {*}[lindex $patches 0]]
                set patches [lrange $patches 1 end]
            }
            iterm {
                set iterm [$decoder getITerm]
                lappend items [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            bterm {
                lappend items [list bterm [[$decoder getBTerm] getName]]
            }
            rule {
                lappend items [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
            }
        }
    }
    return $items
}

# A path's rule follows it in the list
proc encode_wire {net items} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    for {set i 0} {$i < [llength $items]} {incr i} {
        set item [lindex $items $i]
        set kind [lindex $item 0]
        if {$kind in {path junction short vwire}} {
            set layer [$tech findLayer [lindex $item end-1]]
            set type  [lindex $item end]
            set rule  {}
            if {[lindex $items $i+1 0] eq "rule"} {
                set name [lindex $items $i+1 1]
                set ndr [$block findNonDefaultRule $name]
                if {$ndr eq "NULL"} {
                    set ndr [$tech findNonDefaultRule $name]
                }
                set rule [list [$ndr getLayerRule $layer]]
                incr i
            }
        }
        switch $kind {
            path {
                $encoder newPath $layer $type {*}$rule
            }
            junction {
                $encoder newPath [dict get $junctions [lindex $item 1]] $type {*}$rule
            }
            short {
                $encoder newPathShort [dict get $junctions [lindex $item 1]] $layer $type {*}$rule
            }
            vwire {
                $encoder newPathVirtualWire [dict get $junctions [lindex $item 1]] $layer $type {*}$rule
            }
            point {
                dict set junctions [lindex $item 1] [$encoder addPoint {*}[lrange $item 2 end]]
            }
            via {
                set via [$block findVia [lindex $item 2]]
                if {$via eq "NULL"} {
                    error "ECO: the router made via [lindex $item 2], which this database lacks"
                }
                dict set junctions [lindex $item 1] [$encoder addVia $via]
            }
            tech_via {
                dict set junctions [lindex $item 1] [$encoder addTechVia [$tech findVia [lindex $item 2]]]
            }
            rect {
                $encoder addRect {*}[lrange $item 1 end]
            }
            iterm {
                $encoder addITerm [[$block findInst [lindex $item 1]] findITerm [lindex $item 2]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $item 1]]
            }
        }
    }
    $encoder end
}

# Every operand of a wire, to show that an untouched net kept its own
proc wire_signature {wire} {
    set data {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return $data
}

# ------------------------------------------------------------------------------
# Extraction session
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, used at every corner
if {[info exists ::env(ECO_EXTRACT_DB)]} {
    read_db $::env(ECO_EXTRACT_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(ECO_EXTRACT_SPEF)
    exit
}

# ------------------------------------------------------------------------------
# Check session
# ------------------------------------------------------------------------------

# The router's design rule check over boxes around the routed edits, on a
# database file in a session of its own, as sign-off's routing check runs
# it. The routing session takes every other net as fixed special wiring,
# and its router does not hold new wires to the corner spacing rule against
# those: in run signoff_12's first ECO, sign-off found 8 corner spacings on
# M2 and M3 between new wires and held ones where the router reported none.
if {[info exists ::env(ECO_CHECK_DB)]} {
    read_db $::env(ECO_CHECK_DB)
    set block [ord::get_db_block]
    $block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    set handle [open $::env(ECO_CHECK_BOXES)]
    set boxes [split [string trim [read $handle]] \n]
    close $handle
    set handle [open $::env(ECO_CHECK_REPORT).part w]
    set markers 0
    set count 0
    foreach box $boxes {
        set file $::env(ECO_CHECK_REPORT).$count
        file delete $file
        drt::check_drc -box $box -output_file $file -marker_name eco_$count
        set found [[$block findMarkerCategory eco_$count] getMarkerCount]
        if {$found > 0} {
            set part [open $file]
            puts -nonewline $handle [read $part]
            close $part
        }
        file delete $file
        incr markers $found
        incr count
    }
    puts $handle "MARKERS $markers IN $count BOXES"
    close $handle
    file rename -force $::env(ECO_CHECK_REPORT).part $::env(ECO_CHECK_REPORT)
    exit
}

# ------------------------------------------------------------------------------
# Routing session
# ------------------------------------------------------------------------------

# The edited nets are routed in a session of their own, started by the route
# step below, that reads the patched design as DEF. Every other routed net there becomes
# special wiring, which the router takes as fixed shapes, like the supply
# grid. The session writes the edited nets' wires as steps.
if {[info exists ::env(ECO_ROUTE_DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$::env(LEVEL) eq "ddc_top"} {
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $::env(BUILD)/ddc_tile/ddc_tile.lef
    }
    read_def $::env(ECO_ROUTE_DEF)
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    # Edited nets and their guides
    set routed [dict create]
    set handle [open $::env(ECO_ROUTE_GUIDES)]
    while {[gets $handle line] >= 0} {
        lassign $line name layer via_layer x0 y0 x1 y1 on_term
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO route: no net $name"
        }
        dict set routed $name $net
        set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via \
            [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $guide setIsConnectedToTerm $on_term
    }
    close $handle

    # Held nets
    set held 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed [$net getName]]} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[llength $shape] == 7} {
                odb::dbSBox_create $special {*}[lrange $shape 0 2] NONE
            } else {
                odb::dbSBox_create $special {*}$shape NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "ECO route: [dict size $routed] nets to route, $held held as special wiring"

    # The passes stop at the eighth. In a trial on the routed top, the first
    # route of 38 edited nets had 4 violations left from its fourth pass on,
    # all against one held net, which only a second route frees.
    set top_layer [dict get {ddc_tile M5 ddc_top M7} $::env(LEVEL)]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter 8

    set handle [open $::env(ECO_ROUTE_WIRES).part w]
    dict for {name net} $routed {
        if {[$net getWire] ne "NULL"} {
            puts $handle [list $name [wire_items [$net getWire]]]
        }
    }
    close $handle
    file rename -force $::env(ECO_ROUTE_WIRES).part $::env(ECO_ROUTE_WIRES)
    exit
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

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

# Sign-off holds every register's clock pin to 60 ps of slew at TT. A clock
# net whose registers see more than the target here has its driver moved to
# the middle of its registers; the stage fails above the limit.
set clock_slew_limit  60.0
set clock_slew_target 54.0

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
#
# Port budgets count from the mean clock arrival, which the SDC measures
# when it is read, and views.tcl reads it before any parasitics: on the
# routed top of run signoff_11 it so took as reference a register at
# 443.7 ps at SS where sign-off, which reads the SPEF first, took one at
# 430.3 ps, and hold at the cap_data input registers read 13.4 ps better
# than sign-off's. The SDC is therefore read again with each SPEF.
proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(PROJECT)/flow/$::level/$::level.sdc
    set_propagated_clock [all_clocks]
}

# Each extraction runs in a session of its own, on a database file, because
# the extractor rewrites every wire in order and drops the router's patches
# on the way. In a trial on the routed top, all 59,112 patches of its 27,024
# patched nets were gone after it, and a database written then had none.
proc extract_and_read {database name} {
    global folder
    set log $folder/logs/eco_extract_$name.log
    if {[catch {
        exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$folder/$name.spef \
            openroad -exit -no_init -threads $::env(NUM_CORES) $::eco_script >& $log
    }]} {
        error "ECO: extraction of $database failed, see $log"
    }
    read_parasitics $folder/$name.spef
}

if {[info exists ::env(ECO_SPEF)]} {
    read_parasitics $::env(ECO_SPEF)
} else {
    extract_and_read $folder/$::env(PREVIOUS).odb eco_input
}

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at every corner loaded, slew
# and capacitance against the libraries' limits at every corner loaded. Each
# list holds {pin slack} pairs, worst first.
proc endpoint_violations {delay scenes floor} {
    set worst [dict create]
    foreach scene $scenes {
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene \
                              -slack_max [expr {-$floor}] -sort_by_slack \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set pin   [get_full_name [$path_end pin]]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$slack < -$floor && (![dict exists $worst $pin] || $slack < [dict get $worst $pin])} {
                dict set worst $pin $slack
            }
        }
    }
    set found {}
    dict for {pin slack} $worst {
        lappend found [list $pin $slack]
    }
    return [lsort -real -index 1 $found]
}

# Registers' clock pins over a slew at the typical corner, as {pin slew}
# pairs, worst first. Sign-off judges clock slew at TT alone, and at the
# flip-flops alone: the tiles and SRAMs, which the timer also counts as
# registers, are left out.
proc clock_slew_pins {limit} {
    if {"typical" ni $::corners} {
        error "ECO: clock slew is judged at the typical corner, which FLOW_CORNERS does not load"
    }
    sta::worst_slack_cmd max
    set scenes [list [sta::find_scene typical]]
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
            }
        }
        if {$slew > $limit} {
            lappend found [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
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
        hold        [endpoint_violations min $::corners [dict get $tolerance hold]] \
        clock_slew  [clock_slew_pins $::clock_slew_limit] \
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

# Clock nets to mend: those whose registers see more than the target at TT
proc clock_leaf_nets {target} {
    set nets [dict create]
    foreach item [clock_slew_pins $target] {
        set iterm [sta::sta_to_db_pin [get_pins [lindex $item 0]]]
        set net [$iterm getNet]
        dict set nets [$net getName] $net
    }
    return $nets
}
set leaf_nets [clock_leaf_nets $clock_slew_target]
if {[dict size $leaf_nets] > 0} {
    note [format "clock nets over %.0f ps at TT: %s" $clock_slew_target [join [dict keys $leaf_nets] {, }]]
}

# The stage repairs timing and clock slew. It repairs no signal slew or
# capacitance: on the routed top those misses lie on the long nets between
# the strips and the tiles, where the cause is their coupling and not a
# driver, and the stage only fails if its edits make them worse.
set to_repair [expr {[llength [dict get $before setup]] + [llength [dict get $before hold]] +
                     [dict size $leaf_nets]}]

# With nothing to repair the routed database passes through unchanged
if {$to_repair == 0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} {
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
set wiring_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
    if {[$net getWire] ne "NULL"} {
        dict set wiring_before [$net getName] [wire_signature [$net getWire]]
    }
}

global_route -start_incremental

# A clock net over the target has its driver moved to the middle of the
# net's registers, from where its wire to each is shortest. On the routed
# top of run signoff_11 the one such net, a leaf of the captured queue's
# gated read clock, had its BUFx12f 40 to 67 um south of its nine registers
# (18.7 ps at the driver, 62.1 ps at the far registers). The moved driver
# is legalised with the new cells below, and its nets route with the edits.
dict for {name net} $leaf_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            error "ECO: clock net $name also drives the macro [[$iterm getInst] getName]"
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "ECO: clock net $name has no buffer as driver to move"
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set master [$driver getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2}]
    note [format "clock net %s: driver %s moved from (%.1f, %.1f) to about (%.1f, %.1f) um, %d registers" \
        $name [$driver getName] {*}[lmap c [$driver getLocation] {expr {$c / 1000.0}}] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $sinks]]
    $driver setLocation $x $y
}
if {[llength [dict get $before setup]] > 0} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 50 -skip_buffer_removal {*}$repair_options
}

# A repeater that repair puts over the tiles cannot stay there, because the
# strip settle moves every cell of the channel beside its driver. In a trial
# on the routed top a BUFx2 so moved drove 246 um of M6 alone (wire4644/A
# from -90.4 to -223.7 ps of slew at SS). Such repeaters are removed again,
# and the cells that repair resized keep their new size.
if {[info procs strip_edges] ne ""} {
    lassign [strip_edges] west_x east_x
    set stranded {}
    foreach inst [$block getInsts] {
        set x [lindex [$inst getLocation] 0]
        if {![dict exists $cells_before [$inst getName]] && $x > $west_x && $x < $east_x &&
            [string match BUF* [[$inst getMaster] getName]]} {
            lappend stranded [$inst getName]
        }
    }
    # Given no instance that it finds, remove_buffers takes every buffer of
    # the design, so each name is matched first
    if {[llength $stranded] > 0} {
        if {[llength [get_cells -quiet $stranded]] != [llength $stranded]} {
            error "ECO: not every repeater over the tiles is found by name: $stranded"
        }
        note "[llength $stranded] repeaters over the tiles removed: [join $stranded {, }]"
        remove_buffers {*}$stranded
    }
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

# The incremental route takes the wire off every net that repair changed,
# even one whose pins are as before: in a trial, the two long nets that the
# removed repeaters had split lost theirs. Such a net routes with the edits.
set stripped 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wiring_before $name] && ![dict exists $touched $name] &&
        ([$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne [dict get $wiring_before $name])} {
        dict set touched $name $net
        incr stripped
    }
}
if {$stripped > 0} {
    note "$stripped more nets, whose wires the incremental route took off or changed, route with the edits"
}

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

# The router is given the edited nets alone, in the routing session above,
# and their wires are then written into this database. In this session
# itself, with every other net held as special wiring, the router routed
# the edits and then stopped inside detailed_route with a double free; with
# nothing held it routed every net again from its guides over the old wires
# (record top_trials_08).
proc route_edits {nets attempt} {
    global folder
    set block [ord::get_db_block]
    set base  $folder/eco_route
    set start [clock seconds]

    set handle [open $base.guides w]
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            puts $handle [list $name [[$guide getLayer] getName] \
                [expr {$via eq "NULL" ? "-" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
        }
    }
    close $handle
    write_def $base.def

    set log $folder/logs/eco_route_$attempt.log
    file delete -force $base.wires $folder/reports/eco_drc.rpt
    catch {
        exec env ECO_ROUTE_DEF=$base.def ECO_ROUTE_GUIDES=$base.guides ECO_ROUTE_WIRES=$base.wires \
            ECO_ROUTE_DRC=$folder/reports/eco_drc.rpt \
            openroad -exit -no_init -threads $::env(NUM_CORES) $::eco_script >& $log
    }
    file delete -force $base.def
    if {![file exists $base.wires]} {
        return "the routing session wrote no wires, see $log"
    }

    set handle [open $base.wires]
    while {[gets $handle line] >= 0} {
        lassign $line name items
        encode_wire [$block findNet $name] $items
    }
    close $handle
    set bare {}
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL"} {
            lappend bare $name
        }
    }
    note "route $attempt: [dict size $nets] nets in [expr {[clock seconds] - $start}] s"
    if {[llength $bare] > 0} {
        return "[llength $bare] nets got no wire, [lindex $bare 0] among them"
    }
    return ""
}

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

# The design rule check of the check session above, over boxes around the
# routed nets (1 um wider, merged where they come within 20 um). It returns
# the markers that touch a routed net, as {count nets}, where nets are the
# signal and clock nets that those markers name.
proc check_routed {nets round} {
    global folder
    set block [ord::get_db_block]
    set boxes {}
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach shape [wire_shapes $wire] {
            lassign [lrange $shape end-3 end] x0 y0 x1 y1
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
        lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - 1000}] [expr {[tcl::mathfunc::min {*}$ys] - 1000}] \
                            [expr {[tcl::mathfunc::max {*}$xs] + 1000}] [expr {[tcl::mathfunc::max {*}$ys] + 1000}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            set joined 0
            for {set i 0} {$i < [llength $result]} {incr i} {
                lassign [lindex $result $i] x0 y0 x1 y1
                lassign $box a0 b0 a1 b1
                if {$a0 <= $x1 + 20000 && $x0 <= $a1 + 20000 && $b0 <= $y1 + 20000 && $y0 <= $b1 + 20000} {
                    lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                                         [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} {
                lappend result $box
            }
        }
        set boxes $result
    }

    set database $folder/eco_check.odb
    set report   $folder/reports/eco_check_$round.rpt
    set log      $folder/logs/eco_check_$round.log
    write_db $database
    set handle [open $folder/eco_check.boxes w]
    puts $handle [join $boxes \n]
    close $handle
    file delete -force $report
    if {[catch {
        exec env ECO_CHECK_DB=$database ECO_CHECK_BOXES=$folder/eco_check.boxes ECO_CHECK_REPORT=$report \
            openroad -exit -no_init -threads $::env(NUM_CORES) $::eco_script >& $log
    }] || ![file exists $report]} {
        error "ECO: the check of round $round failed, see $log"
    }
    file delete -force $database

    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {MARKERS (\d+) IN (\d+) BOXES} $text -> total count] || $count != [llength $boxes]} {
        error "ECO: the check of round $round did not finish, see $report"
    }
    set found 0
    set named [dict create]
    foreach marker [lrange [regexp -all -inline -indices {violation type:} $text] 0 end] {
        set from [lindex $marker 0]
        set next [string first "violation type:" $text [expr {$from + 1}]]
        set body [string range $text $from [expr {$next < 0 ? "end" : $next - 1}]]
        set names [lmap {match name} [regexp -all -inline {net:(\S+)} $body] {set name}]
        set ours 0
        foreach name $names {
            if {[dict exists $nets $name]} {
                set ours 1
            }
        }
        if {!$ours} {
            continue
        }
        incr found
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set named $name $net
            }
        }
    }
    note [format "check %d: %d boxes, %d markers, %d of them on routed nets" $round [llength $boxes] $total $found]
    return [list $found $named]
}

file delete -force $folder/reports/eco_drc.rpt $folder/reports/eco_drc_first.rpt
set start [clock seconds]
set routed $touched
set failure ""
set markers 0
set checked 0
if {[dict size $routed] > 0} {
    set failure [route_edits $routed 1]
}

# What the router leaves, and what the check finds against a held net, is
# routed once more with the edits, with every net that the markers name,
# held ones too, so that the router sees both sides; at most four rounds.
set round 1
while {$failure eq "" && [dict size $routed] > 0} {
    set markers [marker_count $folder/reports/eco_drc.rpt]
    lassign [check_routed $routed $round] checked named
    if {$markers == 0 && $checked == 0} {
        break
    }
    set named [dict merge [marker_nets $folder/reports/eco_drc.rpt] $named]
    if {$round == 4} {
        break
    }
    note "round $round left $markers router violations and $checked check markers on [dict size $named] nets, which route again with the edits"
    if {[file exists $folder/reports/eco_drc.rpt]} {
        file copy -force $folder/reports/eco_drc.rpt $folder/reports/eco_drc_$round.rpt
    }
    set routed [dict merge $routed $named]
    incr round
    set failure [route_edits $routed $round]
}
set markers [expr {$markers + $checked}]

note "route: $markers violations left, [expr {[clock seconds] - $start}] s in all"
foreach name [dict keys $routed] {
    puts $::report "    $name"
}
if {$failure ne ""} {
    note "route failed: $failure"
    close $report
    exit 1
}

# ------------------------------------------------------------------------------
# Untouched wiring
# ------------------------------------------------------------------------------

set compared 0
set changed {}
dict for {name signature} $wiring_before {
    if {[dict exists $routed $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr compared
    if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
        lappend changed $name
    }
}
note "untouched wiring: $compared nets compared, [llength $changed] changed"
foreach name $changed {
    puts $::report "    $name"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $folder/$::env(STAGE).odb
extract_and_read $folder/$::env(STAGE).odb eco
set after [list_violations "after"]

# Timing and clock slew must pass; signal slew and capacitance must be no
# worse than before, in count and in worst slack
set left [expr {[llength [dict get $after setup]] + [llength [dict get $after hold]] +
                [llength [dict get $after clock_slew]]}]
set worse {}
foreach check {slew capacitance} {
    set old [dict get $before $check]
    set new [dict get $after $check]
    if {[llength $new] > [llength $old] ||
        ([llength $new] > 0 && ([llength $old] == 0 || [lindex $new 0 1] < [lindex $old 0 1] - 0.5))} {
        lappend worse $check
    }
}
set unrouted [expr {![design_is_routed]}]
close $report
if {$left > 0 || [llength $worse] > 0 || $markers > 0 || $unrouted || [llength $changed] > 0} {
    puts "ECO: $left timing and clock slew violations left, worse: [join $worse {, }],\
          $markers routing violations left, unrouted nets: $unrouted,\
          untouched nets changed: [llength $changed]"
    exit 1
}
