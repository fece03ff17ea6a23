# ==============================================================================
# cts.tcl  --  clock tree, setup and hold repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Large LVT buffers on M5 keep the insertion delay and the clock slew low
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf   BUFx12f_ASAP7_75t_L \
    -buf_list   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# The tree of a clock gate with few, scattered registers has leaf nets that
# run the height of the tile: the 17 clones of stage01_bank stand near their
# loads, and two of them read 65 ps of clock slew at TT against 60. The
# registers more than 30 um from the driver of such a net are taken off it.
#
# Those clones are port registers (rst_n reaches them), which sign-off holds
# within 50 ps of the mean clock arrival at every corner. With a BUFx4 of its
# own beside each, fed from the net above the leaf driver, 7 of 197 read up
# to 57.3 ps at SS (record tile_route_04), since the leaf level drove the
# long wires. Far registers within 25 um of each other now share a BUFx12f
# at their centre, and those buffers hang on one BUFx12f trunk beside the
# tree's buffer two levels above the leaf, fed from that buffer's input, so
# the long wires skip one level of the tree. On the clone database of that
# record, on placement parasitics, the worst of them moved from +45.9 ps
# (one BUFx4 each) and +35.9 ps (shared buffers on the old feed) to 9 to 20
# ps before the mean; the worst port register then read +20.3 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_clock_buffer {inst} {
    return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

proc new_clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

set alone 0
set groups_made 0
array set trunks {}
foreach net [$block getNets] {
    if {![string match clknet* [$net getName]] || [[$net getTermBBox] dy] + [[$net getTermBBox] dx] < 50 * $dbu} {
        continue
    }
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [$master getName]]} {
            lappend registers $iterm
        } elseif {![string match clkload* [[$iterm getInst] getName]]} {
            set registers {}
            break
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 30 * $dbu} {
            lappend far [list $iterm $x $y]
        }
    }
    if {[llength $far] == 0} {
        continue
    }

    # The feed: the net above the leaf driver, or a trunk beside the buffer
    # two levels above it where the tree has one
    set feed $net
    if {[is_clock_buffer $driver]} {
        set feed [[$driver findITerm A] getNet]
        set upper [net_driver $feed]
        if {[is_clock_buffer $upper]} {
            set top [net_driver [[$upper findITerm A] getNet]]
            if {[is_clock_buffer $top]} {
                set key [$top getName]
                if {![info exists trunks($key)]} {
                    set trunks($key) [new_clock_buffer clkbuf_trunk_[array size trunks] \
                        {*}[$top getLocation] [[$top findITerm A] getNet]]
                }
                set feed $trunks($key)
            }
        }
    }

    # Groups of far registers, each within 25 um of its first member
    set groups {}
    foreach entry [lsort -integer -index 2 $far] {
        lassign $entry iterm x y
        set joined 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i 0] first first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= 25 * $dbu} {
                lset groups $i [concat [lindex $groups $i] [list $entry]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $entry]
        }
    }
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set output [new_clock_buffer clkbuf_alone_[incr groups_made] \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $feed]
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $output
            incr alone
        }
    }
}
puts "Clock: $alone registers far out on a long leaf net, in $groups_made groups with a buffer each, [array size trunks] trunks"
detailed_placement

# ------------------------------------------------------------------------------
# Scan chains in the order of the tree's leaves
# ------------------------------------------------------------------------------

# Placement stitched the chains by location, before the tree existed, so that
# a link often joins registers on two leaf nets of the tree. Before hold repair
# here, 1,100 of the 1,731 such links were within the 10 ps hold margin at FF,
# and 2 of the 855 links inside one leaf net (record top_trials_08); the
# routed tile of run signoff_08 held 1,109 hold buffers at scan inputs, 81 um2
# of its outline. The chains are therefore stitched again here: the scan registers
# are ordered leaf by leaf (the leaves in a serpentine over columns 10 um wide
# by their centres, and within a leaf from the register nearest the last one
# onward), and the order is cut into the same number of chains of equal
# length, which keep their ports. A chain still never ends on a
# synchroniser's first stage.
proc chain_port_net {bterm} {
    # The scan input's net behind its port buffer, or the port's own net
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc restitch_by_leaf {count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        dict lappend leaves [$clock getName] $inst
        incr total
    }

    # Leaves in a serpentine by their centres
    set band [expr {10.0 * $dbu}]
    set keyed {}
    dict for {name members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set column [expr {int($x / $band)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name]
    }
    set ordered {}
    set last_x 0
    set last_y 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set members [dict get $leaves [lindex $item 2]]
        while {[llength $members] > 0} {
            set best 0
            set best_distance ""
            for {set i 0} {$i < [llength $members]} {incr i} {
                lassign [[lindex $members $i] getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set inst [lindex $members $best]
            set members [lreplace $members $best $best]
            lassign [$inst getLocation] last_x last_y
            lappend ordered $inst
        }
    }

    # The scan inputs' nets, found while their port buffers still have loads
    set in_nets {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend in_nets [chain_port_net [$block findBTerm "scan_in\[$chain\]"]]
    }
    foreach inst $ordered {
        [$inst findITerm SI] disconnect
    }

    set per_chain [expr {int(ceil($total / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set last [lindex $members end]
        if {[string match *sync* [$last getName]] && [llength $members] > 1} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }
        set previous [lindex $in_nets $chain]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
        }
        # The scan output's kept port buffer, or the port, takes the new end
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$scan_out getNet]
        set port_buffer ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set port_buffer [$iterm getInst]
            }
        }
        if {$port_buffer ne ""} {
            set touch [$port_buffer isDoNotTouch]
            $port_buffer setDoNotTouch 0
            [$port_buffer findITerm A] disconnect
            [$port_buffer findITerm A] connect $previous
            $port_buffer setDoNotTouch $touch
        } else {
            $scan_out disconnect
            $scan_out connect $previous
        }
        puts "Scan: chain $chain holds [llength $members] registers in leaf order"
    }
    # The old links' buffers that now drive nothing
    set removed 0
    set dead 1
    while {$dead} {
        set dead 0
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set dead 1
            }
        }
    }
    foreach inst $ordered {
        set previous [[$inst findITerm SI] getNet]
        if {$previous eq "NULL"} {
            error "Scan: [$inst getName] left without a scan input"
        }
    }
    puts "Scan: [llength $ordered] registers in [dict size $leaves] leaves stitched again, $removed dead buffers removed"
}

proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

if {$level eq "ddc_tile"} {
    restitch_by_leaf 4
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/flow/$level/$level.sdc
set_propagated_clock [all_clocks]

settle_strip_cells
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold keeps 10 ps in hand because a tile reads 4 to 6 ps worse inside the top
# than alone, and the flow's placement parasitics are rougher than extraction
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 200 {*}$repair_options
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
settle_strip_cells
detailed_placement -max_displacement {2000 200}
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect

write_db $folder/cts.odb
