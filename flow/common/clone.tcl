# ==============================================================================
# clone.tcl  --  register cloning from placed timing
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

estimate_parasitics -placement
set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Clone: before, worst setup slack %.1f ps, TNS %.1f ps" $wns_before $tns_before]

# ------------------------------------------------------------------------------
# Fanout trees
# ------------------------------------------------------------------------------

# The loads of a register are found through the buffers behind it, which
# repair may place in any module, and through the inverters of its own module,
# with the number of inversions on the way. An inverter of another module (a
# clock gate) ends the walk, so that no other module loses logic. The SI pins
# and scan_out ports seen at the output polarity are its scan successor. A
# port or an untouchable net marks the tree as fixed.
proc fanout_tree {net module polarity tree} {
    if {[$net isDoNotTouch]} {
        dict set tree fixed "untouchable net [$net getName]"
    }
    foreach bterm [$net getBTerms] {
        if {$polarity == 0 && [string match scan_out* [$bterm getName]]} {
            dict lappend tree successors $bterm
        } else {
            dict set tree fixed "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]

        # The kept port buffer of a scan output ends the chain like the port
        if {[$inst isDoNotTouch]} {
            set port_net [[$inst findITerm Y] getNet]
            if {$polarity == 0 && [string match BUF* $master] && $port_net ne "NULL" &&
                [llength [lsearch -all -inline [lmap bterm [$port_net getBTerms] {$bterm getName}] scan_out*]] > 0} {
                dict lappend tree successors $iterm
            } else {
                dict set tree fixed "untouchable cell [$inst getName]"
            }
            continue
        }
        if {[string match BUF* $master] || ([string match INV* $master] && [$inst getModule] eq $module)} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            dict lappend tree cells $inst
            dict lappend tree nets $output
            set tree [fanout_tree $output $module \
                [expr {[string match INV* $master] ? 1 - $polarity : $polarity}] $tree]
        } elseif {[[$iterm getMTerm] getName] eq "SI" && $polarity == 0} {
            dict lappend tree successors $iterm
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            dict set tree fixed "inverted scan path to [$inst getName]"
        } else {
            lassign [$iterm getAvgXY] found x y
            dict lappend tree loads [list $iterm $x $y $polarity]
        }
    }
    return $tree
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_slack {pin_names} {
    set worst 1e9
    foreach name $pin_names {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Tile: the bank select and the stage valids. Top: the valids, tags and bank
# select that leave one unit for several lanes or tiles.
set patterns [dict get {
    ddc_tile {stage01_bank* stage??_valid* pred_valid*}
    ddc_top  {u_prediction_rows/lane_valid* u_prediction_rows/lane_result*
              u_prediction_rows/lane_row_start* u_prediction_rows/lane_swath_start*
              u_feeder/col_valid* u_kernel_fetch/coef_bank* u_db_input/beat_valid*}
} $level]

# A group holds at most 32 loads, about 16 at each polarity, which a clone
# (SDFHx1) and its inverter drive with no buffer between. A register with more
# loads than one group is always split.
set group_limit 32

# Routed wires and the clock tree usually take a few tens of picoseconds from
# the placed estimate, so a register with less than 50 ps at its worst load is
# split as well, into two groups at least
set slack_limit 50.0

set picked {}
foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
        if {![string match SDFH* [get_property $cell ref_name]]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set tree [fanout_tree [[$inst findITerm QN] getNet] [$inst getModule] 0 \
            [dict create cells {} nets {} loads {} successors {}]]
        set loads [dict get $tree loads]
        set slack [worst_slack [lmap load $loads {pin_name [lindex $load 0]}]]
        set line [format "Clone: %-40s %4d loads, %3d tree cells, worst slack %s" \
            $name [llength $loads] [llength [dict get $tree cells]] \
            [expr {[llength $loads] > 0 ? [format "%.1f ps" $slack] : "none"}]]
        if {[dict exists $tree fixed]} {
            puts "$line, kept: [dict get $tree fixed]"
        } elseif {[llength [dict get $tree successors]] != 1} {
            puts "$line, kept: not linked in one scan chain"
        } elseif {[llength $loads] > $group_limit || ([llength $loads] > 1 && $slack < $slack_limit)} {
            puts "$line, picked"
            dict set tree slack $slack
            lappend picked $inst $tree
        } else {
            puts "$line, kept"
        }
    }
}

# ------------------------------------------------------------------------------
# Load groups
# ------------------------------------------------------------------------------

# Split along the longer side of the bounding box, in proportion to the number
# of groups on each side, until no group holds more than the limit
proc split_loads {loads groups} {
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set left  [expr {$groups / 2}]
    set split [expr {int(round([llength $loads] * double($left) / $groups))}]
    return [concat [split_loads [lrange $sorted 0 $split-1] $left] \
                   [split_loads [lrange $sorted $split end] [expr {$groups - $left}]]]
}

proc centroid {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {int($x / [llength $loads])}] [expr {int($y / [llength $loads])}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Angle of a point about a centre, with both axes scaled to the box
proc bearing {point centre_x centre_y width height} {
    expr {atan2(([lindex $point 1] - $centre_y) / $height, ([lindex $point 0] - $centre_x) / $width)}
}

# Loads at the output polarity join the driver net. The others take an
# inverter beside their own centroid, because every clone gives the output of
# its original.
proc drive_group {net group module name} {
    set block [ord::get_db_block]
    set inverted {}
    foreach load $group {
        if {[lindex $load 3] == 0} {
            [lindex $load 0] connect $net
        } else {
            lappend inverted $load
        }
    }
    if {[llength $inverted] == 0} {
        return 0
    }
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_L] ${name}_q_inverter]
    if {$module ne [$block getTopModule]} {
        $module addInst $inverter
    }
    $inverter setLocation {*}[centroid $inverted]
    $inverter setPlacementStatus PLACED
    set true_net [odb::dbNet_create $block ${name}_q]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $true_net
    foreach load $inverted {
        [lindex $load 0] connect $true_net
    }
    return [llength $inverted]
}

# ------------------------------------------------------------------------------
# Clones
# ------------------------------------------------------------------------------

# A clone takes its scan enable from the nearest flop on an end leaf of the
# scan_enable tree, one that drives no further buffer, so that the tree stays
# local. The leaf of the original would run to every clone across the die, and
# a leaf that feeds more buffers would slow every flop behind them.
set block [ord::get_db_block]
set enable_leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set end_leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set end_leaf 0
        }
    }
    if {$end_leaf} {
        lappend enable_leaves [list {*}[$inst getLocation] $net]
    }
}

proc nearest_leaf {place leaves} {
    set best ""
    foreach leaf $leaves {
        set length [distance $place $leaf]
        if {$best eq "" || $length < $best} {
            set best $length
            set net [lindex $leaf 2]
        }
    }
    return $net
}

# The original keeps the group nearest to it and a clone is placed at the
# centroid of every other group. The scan chain runs from the original through
# its clones, in order of angle about their centre so that the last clone lies
# near the flop that followed the original and takes the chain back to it.
# SDFH shifts through QN, so each clone inverts the rest of its chain once more.
set top [$block getTopModule]
set cloned {}
foreach {inst tree} $picked {
    set name   [$inst getName]
    set module [$inst getModule]
    set master [$inst getMaster]
    set output [[$inst findITerm QN] getNet]
    set loads  [dict get $tree loads]
    set count  [expr {max(2, int(ceil([llength $loads] / double($group_limit))))}]
    set groups [split_loads $loads $count]
    set successors [dict get $tree successors]
    set kept {}
    foreach successor $successors {
        if {![catch {$successor getInst} owner] && [$owner isDoNotTouch]} {
            $owner setDoNotTouch 0
            lappend kept $owner
        }
    }

    # Old tree
    foreach cell [dict get $tree cells] {
        odb::dbInst_destroy $cell
    }
    foreach net [dict get $tree nets] {
        odb::dbNet_destroy $net
    }
    foreach item [concat $successors [lmap load $loads {lindex $load 0}]] {
        $item disconnect
    }

    # Original and its own group
    set place   [$inst getLocation]
    set nearest [lindex [lsort -integer -index 0 [lmap group $groups {
        list [distance $place [centroid $group]] $group}]] 0 1]
    set others  [lsearch -all -inline -not -exact $groups $nearest]
    set drivers [list [list $name [llength $nearest] [drive_group $output $nearest $module $name]]]

    # Chain order
    set centres [lmap group $others {centroid $group}]
    set xs [lmap centre [concat [list $place] $centres] {lindex $centre 0}]
    set ys [lmap centre [concat [list $place] $centres] {lindex $centre 1}]
    set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    set width    [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height   [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set start    [bearing $place $centre_x $centre_y $width $height]
    set tour {}
    foreach group $others centre $centres {
        set turn [expr {[bearing $centre $centre_x $centre_y $width $height] - $start}]
        lappend tour [list [expr {$turn < 0 ? $turn + 2 * acos(-1) : $turn}] $group]
    }

    # Clones in chain order
    set previous $output
    set index 0
    foreach item [lsort -real -index 0 $tour] {
        set group [lindex $item 1]
        set place [centroid $group]
        set clone_name ${name}_clone[incr index]
        set clone [odb::dbInst_create $block $master $clone_name]
        if {$module ne $top} {
            $module addInst $clone
        }
        $clone setLocation {*}$place
        $clone setPlacementStatus PLACED
        foreach pin {CLK D} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm SE] connect [nearest_leaf $place $enable_leaves]
        [$clone findITerm SI] connect $previous
        set previous [odb::dbNet_create $block ${clone_name}_qn]
        [$clone findITerm QN] connect $previous
        lappend drivers [list $clone_name [llength $group] [drive_group $previous $group $module $clone_name]]
    }
    foreach successor $successors {
        $successor connect $previous
    }
    foreach owner $kept {
        $owner setDoNotTouch 1
    }

    lappend cloned [list $name [$output getName] [llength $loads] [dict get $tree slack] \
        [llength [dict get $tree cells]] [lmap load $loads {pin_name [lindex $load 0]}] \
        [lmap successor $successors {$successor getName}] $drivers]
    set sizes [lmap driver $drivers {lindex $driver 1}]
    puts "Clone: $name split into $count groups of [join $sizes {, }] loads"
}

# ------------------------------------------------------------------------------
# Legalisation and repair
# ------------------------------------------------------------------------------

# With no clone the database passes through unchanged, so that this stage
# never repairs what an earlier stage left
if {[llength $cloned] > 0} {
    settle_strip_cells
    detailed_placement -max_displacement {2000 200}
    global_connect

    estimate_parasitics -placement
    repair_design
    settle_strip_cells
    detailed_placement -max_displacement {2000 200}

    # Timing repair runs only when setup fails and is worse than at the input
    estimate_parasitics -placement
    set wns_repaired [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "Clone: after repair_design, worst setup slack %.1f ps" $wns_repaired]
    if {$wns_repaired < min(0.0, $wns_before)} {
        repair_timing -setup -setup_margin 0 -max_passes 200 -skip_pin_swap
        settle_strip_cells
        detailed_placement -max_displacement {2000 200}
        estimate_parasitics -placement
    }
}
check_placement -verbose

# Buffers added by repair need their supply pins
global_connect

set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Clone: after, worst setup slack %.1f ps, TNS %.1f ps" $wns_after $tns_after]

# ------------------------------------------------------------------------------
# Hand-off list
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
file mkdir $folder/reports
set list [open $folder/reports/cloned_registers.txt w]
puts $list "# Generated by flow/common/clone.tcl from $::env(PREVIOUS).odb of $level"
puts $list "# Loads through an inverter are counted under inverted. Each clone is linked"
puts $list "# into its chain after the original and its earlier clones, so every flop"
puts $list "# beyond it in that chain shifts through one more inversion."
if {[llength $cloned] == 0} {
    puts $list ""
    puts $list "No register was cloned."
}
foreach entry $cloned {
    lassign $entry name net fanout slack tree_cells pins successors drivers
    puts $list ""
    puts $list [format "%-20s %s" "register" $name]
    puts $list [format "%-20s %s" "driver net" $net]
    puts $list [format "%-20s %d" "fanout before" $fanout]
    puts $list [format "%-20s %d" "tree cells removed" $tree_cells]
    puts $list [format "%-20s %.1f ps" "slack before" $slack]
    puts $list [format "%-20s %.1f ps" "slack after" [worst_slack $pins]]
    puts $list [format "%-20s %s" "chain successor" [join $successors {, }]]
    puts $list [format "%-20s %d" "inversions added" [expr {[llength $drivers] - 1}]]
    puts $list [format "  %-48s %6s %9s %10s %10s" "driver" "loads" "inverted" "x um" "y um"]
    foreach driver $drivers {
        lassign $driver driver_name loads inverted
        lassign [[$block findInst $driver_name] getLocation] x y
        puts $list [format "  %-48s %6d %9d %10.3f %10.3f" $driver_name $loads $inverted \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $list

write_db $folder/clone.odb
