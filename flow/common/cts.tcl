# ==============================================================================
# cts.tcl  --  clock trees, SRAM clock offset, setup and hold repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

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
    -balance_levels \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM clock offset
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the input net of the leaf buffer nearest to it, one
# buffer stage ahead of the registers. The early clock adds to the hold margin
# at the SRAM inputs and to the setup margin of the read data.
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
        set sinks 0
        foreach iterm [$output getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves [list $inst $input]
        }
    }
    return $leaves
}

if {[llength $sram_pins] > 0} {
    set leaves [clock_leaves]
    foreach pair $sram_pins {
        lassign $pair iterm net
        lassign [[$iterm getInst] getLocation] x y
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf inst input
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        lassign $best inst input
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
