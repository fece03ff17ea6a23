# ==============================================================================
# cts.tcl  --  top clock trunk, trees, SRAM clocks and repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl
source $::env(PROJECT)/flow/ddc_top/hold.tcl
source $::env(PROJECT)/flow/ddc_top/strips.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts SRAMs and the tiles on one macro tree, which clocks the
# SRAMs far from their registers. Their clock pins leave the tree here and
# join the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "Clock: [llength $sram_pins] SRAM clock pins held off the tree"

# ------------------------------------------------------------------------------
# Top clock trunk
# ------------------------------------------------------------------------------

# At the top the registers lie in two strips 250 um apart, with the tiles and
# channels between them and no rows there. A tree built over all of them is
# centred over the tiles, so its buffers land far from their wires. The top
# therefore gets its own trunk: a root buffer beside the clk pin, a branch
# buffer at each end of the channel, and behind each branch a driver for its
# half of the tile clock pins and a tree for its strip, built from a buffer
# at the middle of that strip's registers. The east branch is fed over the
# tiles, about 300 um of wire with no row to repeat it in, so every group of
# sinks starts with a chain of delay buffers, whose lengths are set once the
# trees are built so that all groups are clocked together (see Balance).
set delay_master BUFx4_ASAP7_75t_L
set first_stages [dict create tiles_west_near 7 tiles_west_far 6 tiles_east_far 0 tiles_east_near 1 west 6 east 2]

# A netlist has one name space for nets and instances, so a name that the
# other kind already holds is refused (the netlist of run top_route_04 had
# clk_branch_east as both, which no netlist reader takes)
proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "Clock: $name is a net already"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" && [$iterm isInputSignal]} {
            return $iterm
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc new_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "Clock: $name is an instance already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A group's chain ends in the driver of its sinks. Each new stage goes in
# just ahead of that driver, beside the last stage.
set chains [dict create]
proc add_delay_stage {group} {
    global chains delay_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [dict get $chains $group] input count x y
    set previous [$input getNet]
    set stage [new_buffer clk_${group}_delay_$count $delay_master \
        [expr {$x + 2 * $dbu * (($count % 4) - 1.5)}] [expr {$y + 0.27 * $dbu * (1 + $count / 4)}]]
    set next [new_net clk_${group}_delayed_$count]
    $input disconnect
    [buffer_pin $stage in] connect $previous
    [buffer_pin $stage out] connect $next
    $input connect $next
    dict set chains $group [list $input [expr {$count + 1}] $x $y]
}

set tree_nets {}
if {$level eq "ddc_top"} {
    set dbu [$block getDbUnitsPerMicron]
    set middle [lindex [lsort -real -decreasing -index 0 [lmap blockage [$block getBlockages] {
        list [[$blockage getBBox] getDX] [$blockage getBBox]}]] 0 1]
    set west_x [$middle xMin]
    set east_x [$middle xMax]
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

    # Sinks of clk by place
    set clock_port [$block findBTerm clk]
    set clock_net  [$clock_port getNet]
    # Each half of the tile array has two tile groups, the column next to
    # its strip (near) and the column beyond it (far), each with its own
    # driver: with one driver for both, the far column's clock pins saw 134
    # to 158 ps of transition at SS in run signoff_09 (72 to 102 ps at the
    # near column), and inside the top those tiles lost up to 6.5 ps of hold
    # at their scan inputs against the tile alone
    set sinks [dict create west {} east {} tiles_west_near {} tiles_west_far {} tiles_east_far {} tiles_east_near {}]
    set tile_centres {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "ddc_tile"} {
            lappend tile_centres [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
        }
    }
    set columns [lsort -integer -unique $tile_centres]
    if {[llength $columns] != 4} {
        error "Clock: [llength $columns] tile columns, the trunk is built for four"
    }
    set column_group [dict create [lindex $columns 0] tiles_west_near [lindex $columns 1] tiles_west_far \
                                  [lindex $columns 2] tiles_east_far  [lindex $columns 3] tiles_east_near]
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        set x [lindex [$inst getLocation] 0]
        if {[[$inst getMaster] getName] eq "ddc_tile"} {
            # By the tile's centre: by its origin, the tiles of the third
            # column joined the west half, whose driver then fed six clock
            # pins up to 162 um away (run signoff_05)
            set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
            dict lappend sinks [dict get $column_group $centre] $iterm
        } elseif {$x < $west_x} {
            dict lappend sinks west $iterm
        } else {
            dict lappend sinks east $iterm
        }
    }
    foreach group [dict keys $sinks] {
        foreach iterm [dict get $sinks $group] { $iterm disconnect }
    }

    # Root beside the pin, branch buffers at the ends of the channel
    set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set channel_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set root [new_buffer clk_trunk_root BUFx16f_ASAP7_75t_L [expr {2 * $dbu}] $pin_y]
    set trunk [new_net clk_trunk]
    [buffer_pin $root in] connect $clock_net
    [buffer_pin $root out] connect $trunk
    set branch_x [dict create west [expr {$west_x - 8 * $dbu}] east [expr {$east_x + 6 * $dbu}]]
    foreach side {west east} {
        set branch [new_buffer clk_branch_${side}_buf BUFx16f_ASAP7_75t_L [dict get $branch_x $side] $channel_y]
        set branch_net($side) [new_net clk_branch_$side]
        [buffer_pin $branch in] connect $trunk
        [buffer_pin $branch out] connect $branch_net($side)
    }

    # Each half of the channel has its own drivers at the strip edge beside it,
    # since one wire along the whole channel spread the tiles' clocks by
    # more than 300 ps, and each tile column of that half its own driver
    # there, one above the other
    foreach side {west east} edge_x [list [expr {$west_x - 4 * $dbu}] [expr {$east_x + 3 * $dbu}]] {
        foreach reach {near far} offset {-1 1} {
            set group tiles_${side}_$reach
            set tile_driver [new_buffer clk_tile_${side}_${reach}_root BUFx16f_ASAP7_75t_L $edge_x \
                [expr {$channel_y + $offset * $dbu}]]
            set tile_net [new_net clk_tiles_${side}_$reach]
            [buffer_pin $tile_driver in] connect $branch_net($side)
            [buffer_pin $tile_driver out] connect $tile_net
            foreach iterm [dict get $sinks $group] {
                $iterm connect $tile_net
            }
            dict set chains $group [list [buffer_pin $tile_driver in] 0 [dict get $branch_x $side] \
                [expr {$channel_y + (2 + ($reach eq "far" ? 2 : 0)) * $dbu}]]
        }
    }

    # A strip's tree starts at a buffer at the middle of its registers
    foreach strip {west east} {
        set xs {}
        set ys {}
        foreach iterm [dict get $sinks $strip] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set strip_root [new_buffer clk_${strip}_root BUFx16f_ASAP7_75t_L $centre_x $centre_y]
        set strip_net [new_net clk_$strip]
        [buffer_pin $strip_root in] connect $branch_net($strip)
        [buffer_pin $strip_root out] connect $strip_net
        foreach iterm [dict get $sinks $strip] { $iterm connect $strip_net }
        lappend tree_nets clk_$strip
        dict set chains $strip [list [buffer_pin $strip_root in] 0 [dict get $branch_x $strip] [expr {$channel_y - 4 * $dbu}]]
    }
    dict for {group stages} $first_stages {
        for {set stage 0} {$stage < $stages} {incr stage} {
            add_delay_stage $group
        }
    }
    puts [format "Clock: trunk to %d west, %d east and %d + %d + %d + %d tile clock pins" \
        [llength [dict get $sinks west]] [llength [dict get $sinks east]] \
        [llength [dict get $sinks tiles_west_near]] [llength [dict get $sinks tiles_west_far]] \
        [llength [dict get $sinks tiles_east_far]] [llength [dict get $sinks tiles_east_near]]]

    # pclk and every gated branch get trees of their own
    lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend tree_nets [$gated getName]
            }
        }
    }
    settle_strip_cells
    detailed_placement -max_displacement {2000 200}
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Large LVT buffers on M5 keep the insertion delay and the clock slew low
set_wire_rc -clock -layer M5
set tree_options {}
if {[llength $tree_nets] > 0} {
    set tree_options [list -clk_nets $tree_nets]
}
clock_tree_synthesis \
    -root_buf   BUFx12f_ASAP7_75t_L \
    -buf_list   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    {*}$tree_options

# ------------------------------------------------------------------------------
# Wide trunk
# ------------------------------------------------------------------------------

# The east branch is fed over the tiles by one net of about 260 um with no row
# to repeat it in. At minimum width, global routing estimated 256 ps on it at
# SS and extraction read 7,184 ohm (221 ps at FF), against 95 ps from
# placement, so the strips parted by the corners. The wide rule keeps its
# neighbours away; sign-off's extraction reads the wire at its layer's
# minimum-width resistance whatever its width (3,452 ohm for 248 um of M6 in
# run signoff_05, 11.9 ohm/um), so the balance below counts it at that rate.
# The rule covers M6 and M7 only, where the feed crosses the tiles. On M4 and
# M5 its wide end at the repair buffer in the west strip's edge left the
# routing and the deck with markers that detailed routing could not clear
# (Rect Only on M4, M4.AUX.3 and M4.W.3 at 36.6, 110.7 um, run signoff_09).
if {$level eq "ddc_top"} {
    set east_feed [[[$block findInst clk_branch_east_buf] findITerm A] getNet]
    create_ndr -name clk_trunk_wide \
        -width   {M6 0.16  M7 0.16} \
        -spacing {M6 0.072 M7 0.072}
    assign_ndr -ndr clk_trunk_wide -net [$east_feed getName]
    puts "Clock: [$east_feed getName] to the east branch takes the wide rule"
}

# ------------------------------------------------------------------------------
# SRAM clock offset
# ------------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, fed from the net one level above
# the leaf buffer nearest to it, so that its clock pins arrive about one
# buffer stage ahead of the registers. The early clock adds to the hold margin
# at the SRAM inputs and to the setup margin of the read data. Only leaves of
# the free-running tree qualify, never those behind a clock gate. Joined
# straight to a leaf's input net, as a first run did, a register file's two
# 25 fF clock pins slowed every leaf below that net by up to 100 ps.
# The clock port that a net reaches through buffers alone, else nothing
proc free_running {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    if {$net eq "NULL"} {
        return ""
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output ""
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set port [free_running $input]
        if {$port eq ""} {
            continue
        }
        set sinks 0
        foreach iterm [$output getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves [list $inst $input $port]
        }
    }
    return $leaves
}

# The net that feeds the buffer driving a net, or the net itself at the root
proc feeding_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                return [[buffer_pin $driver in] getNet]
            }
        }
    }
    return $net
}

if {[llength $sram_pins] > 0} {
    set leaves [clock_leaves]
    set dbu [$block getDbUnitsPerMicron]
    set macros [dict create]
    foreach pair $sram_pins {
        lassign $pair iterm net
        dict lappend macros [[$iterm getInst] getName] $pair
    }
    set count 0
    dict for {macro pairs} $macros {
        lassign [lindex $pairs 0] iterm net
        set clock_port [[lindex [$net getBTerms] 0] getName]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf inst input port
            if {$port ne $clock_port} {
                continue
            }
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "Clock: no leaf of $clock_port for $macro"
        }
        lassign $best inst input
        lassign [$inst getLocation] leaf_x leaf_y
        set feed [feeding_net $input]
        set driver [new_buffer clk_sram_${count}_buf BUFx8_ASAP7_75t_L \
            [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]]
        set sram_net [new_net clk_sram_$count]
        [buffer_pin $driver in] connect $feed
        [buffer_pin $driver out] connect $sram_net
        foreach pair $pairs {
            [lindex $pair 0] connect $sram_net
        }
        puts [format "Clock: %s takes clk_sram_%d from %s, above the leaf %s %.1f um away" \
            $macro $count [$feed getName] [$inst getName] [expr {$best_distance / double($dbu)}]]
        incr count
    }
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Every group of clk sinks is brought to one mean arrival at the slow corner:
# the two strips' registers, and each half of the tile clock pins plus the
# routed tile's own mean register latency from its view session. Each round
# measures the groups on placement estimates and sets the chain lengths so
# that the latest group, less its own chain, sets the target.
proc remove_delay_stage {group} {
    global chains
    lassign [dict get $chains $group] input count x y
    set count [expr {$count - 1}]
    set stage [[ord::get_db_block] findInst clk_${group}_delay_$count]
    set before [[buffer_pin $stage in] getNet]
    set after [[buffer_pin $stage out] getNet]
    foreach iterm [$after getITerms] {
        if {[$iterm getInst] ne $stage} {
            $iterm disconnect
            $iterm connect $before
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $after
    dict set chains $group [list $input $count $x $y]
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "Clock: no arrival at [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

# Placement estimates give every clock net the M5 rate, so the east feed's
# delay is measured once more at the rate of M6, where the long nets' routing
# session takes it (long_nets.tcl), and the difference is added to every
# group behind the east branch. The rate is M6's at minimum width, as
# sign-off's extraction reads it: counted at the wide rule's width (a fifth of
# that), the feed was put at 77 ps at SS in run signoff_05, sign-off read
# 120 ps, and the east strip's registers were clocked 66 ps after the west
# strip's at FF, which the crossings' hold misses came from.
proc east_feed_delay {} {
    global east_feed
    set driver ""
    foreach iterm [$east_feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set start [get_property [get_pins $driver/A] arrival_max_rise]
    set end   [get_property [get_pins clk_branch_east_buf/Y] arrival_max_rise]
    return [expr {$end - $start}]
}

proc east_correction {} {
    set_wire_rc -clock -resistance 1.18619e-02 -capacitance 1.76146e-01
    estimate_parasitics -placement
    set wide [east_feed_delay]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set narrow [east_feed_delay]
    puts [format "Clock: east feed %.1f ps at the M5 rate, %.1f ps at the M6 rate" $narrow $wide]
    return [expr {$wide - $narrow}]
}

proc group_arrivals {} {
    global sinks tile_latency west_x east_x east_shift
    set block [ord::get_db_block]
    set arrivals [dict create]
    foreach group {tiles_west_near tiles_west_far tiles_east_far tiles_east_near} {
        set pins {}
        foreach iterm [dict get $sinks $group] {
            lappend pins [get_pins [[$iterm getInst] getName]/clk]
        }
        dict set arrivals $group [expr {[mean_arrival $pins] + $tile_latency}]
    }
    foreach group {tiles_east_far tiles_east_near} {
        dict set arrivals $group [expr {[dict get $arrivals $group] + $east_shift}]
    }
    # Registers of clk only, as the SDC's port budgets count them; the APB
    # registers in the west strip are on pclk
    set strip_pins [dict create west {} east {}]
    lassign [::clock_arrival::measure clk] name register_pins means
    dict for {pin corners} $register_pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set side [expr {[lindex [$inst getLocation] 0] < $west_x ? "west" : "east"}]
        dict lappend strip_pins $side $pin
    }
    foreach side {west east} {
        dict set arrivals $side [mean_arrival [dict get $strip_pins $side]]
    }
    dict set arrivals east [expr {[dict get $arrivals east] + $east_shift}]
    return $arrivals
}

# The register clock pins that a gated clock net reaches through buffers and
# further gates, as timing pins
proc registers_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[buffer_pin $inst out] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend queue $gated
                }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $found
}

if {$level eq "ddc_top"} {
    set latency_file [open $::env(BUILD)/ddc_tile/ddc_tile_slow_latency.txt]
    set tile_latency [lindex [gets $latency_file] 1]
    close $latency_file
    puts [format "Clock: the tile's registers lie %.1f ps behind its clock pin at SS" $tile_latency]

    set ::clock_tree_built 1
    read_sdc $::env(PROJECT)/flow/$level/$level.sdc
    set_propagated_clock [all_clocks]
    set stage_delay 28.0
    estimate_parasitics -placement
    # Sink groups. The tree builder balances no gated branch against the
    # free-running tree, and its leaves spread too: in a first routed top the
    # registers of one strip lay between about 380 and 700 ps at SS, and every
    # early register's paths took hold buffers, up to 16 on one output. Each
    # leaf buffer that drives registers, and each gate of clk, is a group. A
    # group whose registers' mean is early by half a stage or more takes delay
    # stages ahead of its clock pin; one that is late by a stage or more first
    # loses its own delay stages, then moves its clock pin up the tree one
    # level at a time, never above its strip's root.
    proc sink_groups {} {
        set block [ord::get_db_block]
        set groups [dict create]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set input [$inst findITerm CLK]
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[string match clkbuf* [$inst getName]] && [string match BUF* $master]} {
                set input [buffer_pin $inst in]
                set output [[buffer_pin $inst out] getNet]
            } else {
                continue
            }
            if {$output eq "NULL" || [free_running [$input getNet]] ne "clk"} {
                continue
            }
            if {[string match ICG* $master]} {
                set pins [registers_behind $output]
            } else {
                set pins {}
                foreach iterm [$output getITerms] {
                    set load [$iterm getInst]
                    if {[string match SDFH* [[$load getMaster] getName]] &&
                        [[$iterm getMTerm] getName] eq "CLK"} {
                        lappend pins [get_pins [$load getName]/CLK]
                    }
                }
            }
            if {[llength $pins] > 0} {
                dict set groups [$inst getName] [list $input $pins]
            }
        }
        return $groups
    }

    proc move_up {input} {
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match clk_* [$driver getName]] ||
            ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set above [[buffer_pin $driver in] getNet]
        $input disconnect
        $input connect $above
        return 1
    }

    set east_shift 0.0
    set stage_delay 28.0
    estimate_parasitics -placement
    for {set round 1} {$round <= 4} {incr round} {
        set groups [sink_groups]
        set strip_pins [dict create west {} east {}]
        dict for {name group} $groups {
            set inst [$block findInst $name]
            set side [expr {[lindex [$inst getLocation] 0] < $west_x ? "west" : "east"}]
            dict lappend strip_pins $side {*}[lindex $group 1]
        }
        set strip_mean [dict create]
        foreach side {west east} {
            dict set strip_mean $side [mean_arrival [dict get $strip_pins $side]]
        }
        set early 0
        set late 0
        set spread [dict create west {} east {}]
        dict for {name group} $groups {
            lassign $group input pins
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            set side [expr {$x < $west_x ? "west" : "east"}]
            set offset [expr {[mean_arrival $pins] - [dict get $strip_mean $side]}]
            dict lappend spread $side $offset
            set key group_[string map {/ _ \[ _ \] _ $ _} $name]
            if {![dict exists $chains $key]} {
                dict set chains $key [list $input 0 $x [expr {$y - 0.27 * $dbu}]]
            }
            if {$offset <= -0.5 * $stage_delay} {
                for {set stages [expr {round(-$offset / $stage_delay)}]} {$stages > 0} {incr stages -1} {
                    add_delay_stage $key
                    incr early
                }
            } elseif {$offset >= $stage_delay} {
                if {[lindex [dict get $chains $key] 1] > 0} {
                    remove_delay_stage $key
                    incr late
                } elseif {[move_up $input]} {
                    incr late
                }
            }
        }
        set line [format "Clock: sink round %d, %d groups, strip means west %.1f east %.1f ps" \
            $round [dict size $groups] [dict get $strip_mean west] [dict get $strip_mean east]]
        foreach side {west east} {
            set offsets [lsort -real [dict get $spread $side]]
            append line [format ", %s offsets %.1f to %.1f" $side [lindex $offsets 0] [lindex $offsets end]]
        }
        puts "$line; $early stages added, $late groups moved earlier"
        if {$early + $late == 0} {
            break
        }
        settle_strip_cells
        detailed_placement -max_displacement {2000 200}
        estimate_parasitics -placement
    }

    for {set round 1} {$round <= 4} {incr round} {
        settle_strip_cells
        detailed_placement -max_displacement {2000 200}
        set east_shift [east_correction]
        set arrivals [group_arrivals]

        # Delay of one stage, from the chains as they stand
        set delays {}
        foreach inst [$block getInsts] {
            if {[string match clk_*_delay_* [$inst getName]]} {
                set name [$inst getName]
                lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - \
                                      [get_property [get_pins $name/A] arrival_max_rise]}]
            }
        }
        set stage_delay [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 26.0}]

        set target 0.0
        dict for {group arrival} $arrivals {
            set bare [expr {$arrival - [lindex [dict get $chains $group] 1] * $stage_delay}]
            set target [expr {max($target, $bare)}]
        }
        set changed 0
        set line [format "Clock: round %d, %.1f ps a stage, target %.1f ps:" $round $stage_delay $target]
        dict for {group arrival} $arrivals {
            set change [expr {round(($target - $arrival) / $stage_delay)}]
            append line [format " %s %.1f (%d stages%+d)" $group $arrival \
                [lindex [dict get $chains $group] 1] $change]
            for {} {$change > 0} {incr change -1} {
                add_delay_stage $group
                incr changed
            }
            for {} {$change < 0} {incr change} {
                remove_delay_stage $group
                incr changed
            }
        }
        puts $line
        if {$changed == 0} {
            break
        }
    }

    # Port registers. Sign-off holds the registers on the clk ports' paths
    # within 50 ps of their mean arrival. At the tree of run top_route_06 the
    # west strip's input registers lay 26 ps ahead of that mean and the
    # output registers behind their gate 12 to 18 ps after it, and once
    # routed (run top_route_04) the inputs were up to 68 ps ahead. Each group
    # that clocks port registers is brought to within half a stage of their
    # mean here, with the same delay stages.
    proc port_clock_pins {} {
        set ports [get_ports {db_* cap_* defect_*}]
        set pins {}
        foreach path [find_timing_paths -from $ports -group_path_count 10000 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $path endpoint]]
        }
        foreach path [find_timing_paths -to $ports -group_path_count 10000 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $path startpoint]]
        }
        set clock_pins [dict create]
        foreach pin [lsort -unique $pins] {
            dict set clock_pins [file dirname $pin]/CLK 1
        }
        return $clock_pins
    }

    for {set round 1} {$round <= 3} {incr round} {
        set port_pins [port_clock_pins]
        set grouped [dict create]
        dict for {name group} [sink_groups] {
            set pins {}
            foreach pin [lindex $group 1] {
                if {[dict exists $port_pins [get_full_name $pin]]} {
                    lappend pins $pin
                }
            }
            if {[llength $pins] > 0} {
                dict set grouped $name [list [lindex $group 0] $pins]
            }
        }
        set east_shift [east_correction]
        set group_mean [dict create]
        set total 0.0
        set count 0
        dict for {name group} $grouped {
            set pins [lindex $group 1]
            set mean [mean_arrival $pins]
            if {[lindex [[$block findInst $name] getLocation] 0] >= $east_x} {
                set mean [expr {$mean + $east_shift}]
            }
            dict set group_mean $name $mean
            set total [expr {$total + $mean * [llength $pins]}]
            incr count [llength $pins]
        }
        set port_mean [expr {$total / $count}]
        set all_pins {}
        set changed 0
        set offsets {}
        dict for {name group} $grouped {
            lassign $group input pins
            lappend all_pins {*}$pins
            set offset [expr {[dict get $group_mean $name] - $port_mean}]
            lappend offsets $offset
            set key group_[string map {/ _ \[ _ \] _ $ _} $name]
            if {![dict exists $chains $key]} {
                set inst [$block findInst $name]
                lassign [$inst getLocation] x y
                dict set chains $key [list $input 0 $x [expr {$y - 0.27 * $dbu}]]
            }
            if {$offset <= -0.5 * $stage_delay} {
                for {set stages [expr {round(-$offset / $stage_delay)}]} {$stages > 0} {incr stages -1} {
                    add_delay_stage $key
                    incr changed
                }
            } elseif {$offset >= 0.5 * $stage_delay && [lindex [dict get $chains $key] 1] > 0} {
                remove_delay_stage $key
                incr changed
            }
        }
        set offsets [lsort -real $offsets]
        puts [format "Clock: port round %d, %d registers in %d groups, mean %.1f ps, offsets %.1f to %.1f; %d stages changed" \
            $round [llength $all_pins] [dict size $grouped] $port_mean [lindex $offsets 0] [lindex $offsets end] $changed]
        if {$changed == 0} {
            break
        }
        settle_strip_cells
        detailed_placement -max_displacement {2000 200}
        estimate_parasitics -placement
    }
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

# Setup repair keeps 40 ps in hand at the tree, since global routing read a
# few paths up to 300 ps worse than placement estimates in the first runs,
# and removes no buffer, since those it took out were the hold buffers. Hold
# keeps 10 ps in hand because a tile reads 4 to 6 ps worse inside the top
# than alone, and the flow's placement parasitics are rougher than extraction.
repair_design
repair_timing -setup -setup_margin 40 -max_passes 200 -skip_buffer_removal {*}$repair_options
repair_hold -hold_margin 10 -max_buffer_percent 30
settle_strip_cells
home_repeater_trees
detailed_placement -max_displacement {2000 200}
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect

write_db $folder/cts.odb
