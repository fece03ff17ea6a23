# ==============================================================================
# strips.tcl  --  repeater trees kept in the strip of their driver and sinks
# ==============================================================================

# Repair puts buffers along a net's Steiner tree, and at the top a tree built
# while a sink still stood in the other strip or the channel leaves repeaters
# there: a first top placement had three buffers of the east strip's reset tree
# in the west strip, with 230 and 320 ps of wire into them. Every tree of
# buffers and inverters whose driver and sinks all lie in one strip is moved
# into that strip here, ahead of a legalisation. Clock nets, trees that reach
# a macro and trees driven from a port are left alone.

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc home_repeater_trees {} {
    set block [ord::get_db_block]
    set middle [lindex [lsort -real -decreasing -index 0 [lmap blockage [$block getBlockages] {
        list [[$blockage getBBox] getDX] [$blockage getBBox]}]] 0 1]
    set west_x [$middle xMin]
    set east_x [$middle xMax]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [is_repeater $driver] || ![[$driver getMaster] isCore]} {
            continue
        }
        set x [lindex [$driver getLocation] 0]
        if {$x <= $west_x} {
            set side west
        } elseif {$x >= $east_x} {
            set side east
        } else {
            continue
        }

        # The repeaters below the driver, and whether every sink lies on its side
        set repeaters {}
        set queue [list $net]
        set one_side 1
        while {$one_side && [llength $queue] > 0} {
            set queue [lassign $queue current]
            if {[llength [$current getBTerms]] > 0} {
                set one_side 0
                break
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {![[$load getMaster] isCore]} {
                    set one_side 0
                    break
                }
                if {[is_repeater $load]} {
                    lappend repeaters $load
                    foreach output [$load getITerms] {
                        set next [$output getNet]
                        if {[$output isOutputSignal] && $next ne "NULL"} {
                            if {[$next getSigType] ne "SIGNAL"} {
                                set one_side 0
                            }
                            lappend queue $next
                        }
                    }
                    continue
                }
                set load_x [lindex [$load getLocation] 0]
                if {($side eq "west" && $load_x > $west_x) || ($side eq "east" && $load_x < $east_x)} {
                    set one_side 0
                    break
                }
            }
        }
        if {!$one_side} {
            continue
        }
        foreach repeater $repeaters {
            lassign [$repeater getLocation] x y
            if {$side eq "west" && $x > $west_x} {
                $repeater setLocation [expr {$west_x - 2000}] $y
                incr moved
            } elseif {$side eq "east" && $x < $east_x} {
                $repeater setLocation [expr {$east_x + 1000}] $y
                incr moved
            }
        }
    }
    puts "Repeaters moved to the strip of their tree: $moved"

    # A last repeater whose loads all lie in the other strip goes to the edge
    # of that strip, level with its loads, so that the long wire runs into
    # its one input pin. Left beside its driver, the scan-enable repeater of
    # u_prediction_rows drove 256 um of wire and 34 pins, 597 ps of slew at
    # SS in run top_route_08.
    set moved 0
    foreach repeater [$block getInsts] {
        if {![is_repeater $repeater] || [string match clk* [$repeater getName]]} {
            continue
        }
        set output ""
        foreach iterm [$repeater getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        # The strong buffer at the start of a crossing (an untouchable net)
        # stays beside its launch register. Moved to the capture register's
        # strip, it left the launch register to drive the 240 um crossing
        # alone, and the next stage's repair_design put two long-wire
        # BUFx16f ahead of it: 225 such chains ended in the east strip's
        # first 10 um beside the tiles in attempt 10 of record top_route_11,
        # where that strip overflowed on M2 and M4.
        if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "SIGNAL" ||
            [llength [$output getBTerms]] > 0 || [$output isDoNotTouch]} {
            continue
        }
        set sides {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {![[$load getMaster] isCore] || [is_repeater $load] || [$iterm getSigType] eq "CLOCK"} {
                set sides {mixed}
                break
            }
            lassign [$load getLocation] load_x load_y
            if {$load_x <= $west_x} {
                lappend sides west
            } elseif {$load_x >= $east_x} {
                lappend sides east
            } else {
                lappend sides channel
            }
            lappend ys $load_y
        }
        set sides [lsort -unique $sides]
        if {[llength $sides] != 1 || $sides ni {west east}} {
            continue
        }
        set x [lindex [$repeater getLocation] 0]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {$sides eq "east" && $x < $east_x} {
            $repeater setLocation [expr {$east_x + 1000}] $y
            incr moved
        } elseif {$sides eq "west" && $x > $west_x} {
            $repeater setLocation [expr {$west_x - 2000}] $y
            incr moved
        }
    }
    puts "Repeaters moved to the strip of their loads: $moved"
}
