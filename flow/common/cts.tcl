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
