# ==============================================================================
# cts.tcl  --  top clock trunk, trees, SRAM clocks and repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl
source $::env(PROJECT)/flow/ddc_top/hold.tcl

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
# therefore gets its own trunk: a root buffer beside the clk pin, two drivers
# at the ends of the channel for the eight tile clock pins, and one tree for
# each strip, built from a buffer at the middle of that strip's registers.
# The strip branches pass a chain of delay buffers first, so that the top's
# registers are clocked about when the tiles' own registers are, which
# already lie a tile's insertion delay behind the tile pin.
set strip_delay_stages 6

proc new_buffer {name master x y} {
    set block [ord::get_db_block]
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
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set tree_nets {}
if {$level eq "ddc_top"} {
    set dbu [$block getDbUnitsPerMicron]
    set middle [lindex [lsort -real -decreasing -index 0 [lmap blockage [$block getBlockages] {
        list [[$blockage getBBox] getDX] [$blockage getBBox]}]] 0 1]
    set west_x [$middle xMin]
    set east_x [$middle xMax]

    # Sinks of clk by place
    set clock_port [$block findBTerm clk]
    set clock_net  [$clock_port getNet]
    set sinks [dict create west {} east {} tiles {}]
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "ddc_tile"} {
            dict lappend sinks tiles $iterm
        } elseif {[lindex [$inst getLocation] 0] < $west_x} {
            dict lappend sinks west $iterm
        } else {
            dict lappend sinks east $iterm
        }
    }

    # Root beside the pin, tile branch at the channel's west end
    set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set channel_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set root [new_buffer clk_trunk_root BUFx16f_ASAP7_75t_L [expr {2 * $dbu}] $pin_y]
    set trunk [new_net clk_trunk]
    foreach iterm [dict get $sinks west] { $iterm disconnect }
    foreach iterm [dict get $sinks east] { $iterm disconnect }
    foreach iterm [dict get $sinks tiles] { $iterm disconnect }
    [buffer_pin $root in] connect $clock_net
    [buffer_pin $root out] connect $trunk

    # Each half of the channel has its own driver at the strip edge beside it,
    # since one wire along the whole channel spread the tiles' clocks by
    # more than 300 ps
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    foreach side {west east} edge_x [list [expr {$west_x - 4 * $dbu}] [expr {$east_x + 4 * $dbu}]] {
        set tile_driver [new_buffer clk_tile_${side}_root BUFx16f_ASAP7_75t_L $edge_x $channel_y]
        set tile_net [new_net clk_tiles_$side]
        [buffer_pin $tile_driver in] connect $trunk
        [buffer_pin $tile_driver out] connect $tile_net
        foreach iterm [dict get $sinks tiles] {
            set tile_x [lindex [[$iterm getInst] getLocation] 0]
            if {($side eq "west") == ($tile_x < $die_middle)} {
                $iterm connect $tile_net
            }
        }
    }

    # A strip branch: delay chain beside the root, then a buffer at the
    # middle of the strip's registers, whose net gets a tree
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
        set previous $trunk
        for {set stage 0} {$stage < $strip_delay_stages} {incr stage} {
            set delay [new_buffer clk_${strip}_delay_$stage BUFx4_ASAP7_75t_L \
                [expr {(4 + 2 * $stage) * $dbu}] $pin_y]
            set next [new_net clk_${strip}_delayed_$stage]
            [buffer_pin $delay in] connect $previous
            [buffer_pin $delay out] connect $next
            set previous $next
        }
        set strip_root [new_buffer clk_${strip}_root BUFx16f_ASAP7_75t_L $centre_x $centre_y]
        set strip_net [new_net clk_$strip]
        [buffer_pin $strip_root in] connect $previous
        [buffer_pin $strip_root out] connect $strip_net
        foreach iterm [dict get $sinks $strip] { $iterm connect $strip_net }
        lappend tree_nets clk_$strip
    }
    puts [format "Clock: trunk to %d west, %d east and %d tile clock pins" \
        [llength [dict get $sinks west]] [llength [dict get $sinks east]] [llength [dict get $sinks tiles]]]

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
# SRAM clock offset
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the input net of the leaf buffer nearest to it, one
# buffer stage ahead of the registers. The early clock adds to the hold margin
# at the SRAM inputs and to the setup margin of the read data. Only leaves of
# the free-running tree qualify, never those behind a clock gate.
# The clock port that a net reaches through buffers alone, else nothing
proc free_running {net} {
    while {[llength [$net getBTerms]] == 0} {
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

if {[llength $sram_pins] > 0} {
    set leaves [clock_leaves]
    foreach pair $sram_pins {
        lassign $pair iterm net
        set clock_port [[lindex [$net getBTerms] 0] getName]
        lassign [[$iterm getInst] getLocation] x y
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
        lassign $best inst input
        if {$best eq ""} {
            error "Clock: no leaf of $clock_port for [[$iterm getInst] getName]"
        }
        $iterm connect $input
        puts [format "Clock: %s/%s joins %s, %.1f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$input getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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

# Hold keeps 10 ps in hand because a tile reads 4 to 6 ps worse inside the top
# than alone, and the flow's placement parasitics are rougher than extraction
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 200 {*}$repair_options
repair_hold -hold_margin 10 -max_buffer_percent 30
settle_strip_cells
detailed_placement -max_displacement {2000 200}
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect

write_db $folder/cts.odb
