# ==============================================================================
# views.tcl  --  libraries, design and constraints of a stage
# ==============================================================================

set level    $::env(LEVEL)
set folder   $::env(BUILD)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Sign-off names SS, TT and FF by their roles; the flow keeps those names
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
} else {
    set corners {slow}
}
set corner_suffix [dict create slow SS typical TT fast FF]

# Both SRAM views are typical only, so every corner reads the same file
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib]

source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    set pvt [dict get $corner_suffix $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    if {$level eq "ddc_top"} {
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::env(BUILD)/ddc_tile/ddc_tile_$corner.lib
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$::env(PREVIOUS) eq "synth"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "ddc_top"} {
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $::env(BUILD)/ddc_tile/ddc_tile.lef
    }
    read_verilog $folder/synth.v
    link_design $level
} else {
    read_db $folder/$::env(PREVIOUS).odb
}

# ------------------------------------------------------------------------------
# Constraints and parasitic estimates
# ------------------------------------------------------------------------------

if {![info exists ::env(SDC_MODE)]} {
    set ::env(SDC_MODE) flow
}
# Stages after the clock tree time it as built, and port budgets then count
# from its mean arrival
if {$::env(PREVIOUS) in {cts global_route detail_route eco final}} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT)/flow/$level/$level.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
set_wire_rc -clock -layer M5

# Timing repair keeps pin order. At the top it clones no gates, because a
# clone would join the unrepeated bus nets, which placement marks untouchable.
set repair_options {-skip_pin_swap}
if {$level eq "ddc_top"} {
    lappend repair_options -skip_gate_cloning
}

# From the clock tree on, setup repair in the tile works to a margin of
# 300 ps. The bank-select stage otherwise ends about 220 ps below the gain
# stages, and every arithmetic stage must end within 120 ps of every other.
# At 280 ps the tile of commit 991b896 spread its stages by 125.7 ps, set by
# stage 13 (413.9 ps) against stage 02 (288.2 ps); at 300 ps a trial on the
# same clone database spread them by 104.2 ps (trial record tile_trials_01).
set setup_margin [dict get {ddc_tile 312 ddc_top 10} $level]

# The top's strips fill densest where the channel meets them, as the cells
# that the placer leaves in the channel are settled at its mouth. Two sites
# of padding on each side at every legalisation there kept the densest
# 10 um square at 65% of its area, against 83% without.
if {$level eq "ddc_top"} {
    set_placement_padding -global -left 2 -right 2
}

# No scan twin, latches, or cells the platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQNx1_* DHL* DLL* ICG* SDFL*}

# ------------------------------------------------------------------------------
# Strip assignment
# ------------------------------------------------------------------------------

# At the top, the tile pins face the channel between the tile rows, which has
# no rows, and the placer and timing repair leave cells there. Before each
# legalisation every such cell moves to the edge of the strip that holds its
# unit, or for glue and buffers the strip that most of its placed neighbours
# lie in, so that a unit is never split across the die. A unit's cells that
# the placer put in the other strip move home as well.
# The tile has no channel and nothing moves.
proc settle_strip_cells {} {
    set block [ord::get_db_block]
    set west_x ""
    set east_x ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$west_x eq "" || [$box getDX] > $east_x - $west_x} {
            set west_x [$box xMin]
            set east_x [$box xMax]
        }
    }
    if {$west_x eq "" || [[$block getDieArea] dx] - ($east_x - $west_x) > [[$block getDieArea] dx] / 2} {
        return
    }
    # A buffer or gate in the channel first follows the cell that drives it,
    # once that cell stands in a strip, so that a repeater chain stays on its
    # driver's side. A first top placement without this put two buffers of
    # the east strip's reset tree in the west strip, 300 um from both ends.
    set moved 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set followed 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x <= $west_x || $x >= $east_x} {
                continue
            }
            set side ""
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set driver [$other getInst]
                    if {![$other isOutputSignal] || ![[$driver getMaster] isCore]} {
                        continue
                    }
                    set driver_x [lindex [$driver getLocation] 0]
                    if {$driver_x >= $east_x} {
                        set side east
                    } elseif {$driver_x <= $west_x} {
                        set side west
                    }
                }
                if {$side ne ""} {
                    break
                }
            }
            if {$side eq "east"} {
                $inst setLocation [expr {$east_x + 1000}] $y
            } elseif {$side eq "west"} {
                $inst setLocation [expr {$west_x - 2000}] $y
            } else {
                continue
            }
            incr followed
            incr moved
        }
        if {$followed == 0} {
            break
        }
    }

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        set name [$inst getName]
        set home ""
        foreach pattern {u_prediction_rows/* u_captured_queue/* u_lane_* u_output/* u_east_reset/*
                         g_lane_reset* u_output_reset_sync/*} {
            if {[string match $pattern $name]} {
                set home east
            }
        }
        foreach pattern {u_db_input/* u_cap_input/* u_row_delay/* u_feeder/* u_kernel_fetch/* u_apb/* u_regs/*
                         u_kernel_table/* u_west_reset/* u_reset_sync/* g_tile_reset*} {
            if {[string match $pattern $name]} {
                set home west
            }
        }

        # A crossing's capture rank, which synthesis names after the output,
        # stands in its destination strip with the cells that it drives (the
        # inverter after a register's QN), and the rest of it, the launch
        # rank and its reset gate, in its source strip. Homed by name alone,
        # the output inverter of each capture register went to the source
        # strip, so that its data crossed the tiles twice: 1.2 ns of wire on
        # u_cross_east_queue_write and -469 ps of setup after global routing
        # (attempt 12 of record top_route_11).
        set capture [expr {[string match */out* $name] || [string match */capture* $name] ||
                           [driven_by_capture $inst]}]
        if {[string match u_cross_east_* $name]} {
            set home [expr {$capture ? "east" : "west"}]
        } elseif {[string match u_cross_west_* $name]} {
            set home [expr {$capture ? "west" : "east"}]
        }

        # A unit's cell that the placer left in the other strip goes home too
        if {$home eq "east" && $x <= $west_x} {
            $inst setLocation [expr {$east_x + 1000}] $y
            incr moved
            continue
        }
        if {$home eq "west" && $x >= $east_x} {
            $inst setLocation [expr {$west_x - 2000}] $y
            incr moved
            continue
        }
        if {$x <= $west_x || $x >= $east_x} {
            continue
        }

        set east [expr {$home eq "east" ? 1000 : 0}]
        set west [expr {$home eq "west" ? 1000 : 0}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 50} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set other_x [lindex [$neighbour getLocation] 0]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
                    continue
                }
                if {$other_x >= $east_x} {
                    incr east
                } elseif {$other_x <= $west_x} {
                    incr west
                }
            }
        }
        if {$east > $west || ($east == $west && $x - $west_x > $east_x - $x)} {
            $inst setLocation [expr {$east_x + 1000}] $y
        } else {
            $inst setLocation [expr {$west_x - 2000}] $y
        }
        incr moved
    }
    puts "Strip cells settled: $moved moved"
    settle_edge_registers $west_x $east_x
}

# Whether a cell's input comes from a crossing's capture register, directly
# or through buffers
# A scan input is left out: stitched by location, a crossing's launch
# register can follow a capture register of the other direction in its
# strip's chain, and was then taken for a capture register and moved to the
# other strip (u_cross_east_queue_data/launch[41], whose scan input came from
# u_cross_west_queue_read/out: setup -588 ps at global routing, record
# top_trials_08)
proc driven_by_capture {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] ||
            [[$iterm getMTerm] getName] in {SI SE}} {
            continue
        }
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![[$driver getMaster] isCore]} {
                break
            }
            set driver_name [$driver getName]
            if {[string match u_cross_* $driver_name] && [is_register $driver]} {
                if {[string match */out* $driver_name] || [string match */capture* $driver_name]} {
                    return 1
                }
                break
            }
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return 0
}

# A net that leaves a strip, for a tile or for the other strip, starts at a
# register and its strong buffer at the strip's edge that faces the tiles,
# and ends at a register at the far strip's facing edge or at the tile pins,
# so that no crossing is longer than the tile span. The registers, and the
# buffers and inverters between a register and such a net, are found by
# their nets and moved to that edge before each legalisation.
proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc edge_cells {west_x east_x} {
    set block [ord::get_db_block]
    set cells {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] > 20 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set tile 0
        set west 0
        set east 0
        set clock 0
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[$iterm getSigType] eq "CLOCK"} {
                set clock 1
            }
            if {[[$inst getMaster] getName] eq "ddc_tile"} {
                set tile 1
                continue
            }
            set x [lindex [$inst getLocation] 0]
            if {$x <= $west_x} {
                set west 1
            } elseif {$x >= $east_x} {
                set east 1
            }
        }
        if {$clock || !($tile || ($west && $east))} {
            continue
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isCore]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                if {[is_register $inst]} {
                    lappend cells $inst
                }
                continue
            }

            # Back from the driver through buffers and inverters to a register
            set chain [list $inst]
            while {![is_register $inst] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set input ""
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} {
                        set input [$pin getNet]
                    }
                }
                set next ""
                if {$input ne "" && $input ne "NULL" && [llength [$input getITerms]] == 2} {
                    foreach pin [$input getITerms] {
                        if {[$pin isOutputSignal]} {
                            set next [$pin getInst]
                        }
                    }
                }
                if {$next eq "" || ![[$next getMaster] isCore]} {
                    break
                }
                set inst $next
                lappend chain $inst
            }
            lappend cells {*}$chain
        }
    }
    return [lsort -unique $cells]
}

# Edge cells stand within 25 um of their strip's edge, at the height that
# placement gave them. Spread evenly over 150 um of height instead, they
# stood far from their own logic, and global routing's demand rose by 43%
# over that of run signoff_02 and overflowed (record top_route_10).
set ::edge_depth 25000

proc settle_edge_registers {west_x east_x} {
    set moved 0
    foreach inst [edge_cells $west_x $east_x] {
        if {[$inst isFixed]} {
            continue
        }
        set ::edge_placed($inst) 1
        lassign [$inst getLocation] x y
        if {$x <= $west_x && $x < $west_x - $::edge_depth} {
            $inst setLocation [expr {$west_x - $::edge_depth / 2}] $y
            incr moved
        } elseif {$x >= $east_x && $x > $east_x + $::edge_depth} {
            $inst setLocation [expr {$east_x + $::edge_depth / 2}] $y
            incr moved
        }
    }
    puts "Edge registers settled: $moved moved to the strips' edges"
}
