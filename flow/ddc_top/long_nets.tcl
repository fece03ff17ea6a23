# ==============================================================================
# long_nets.tcl  --  the top's long nets routed on M5 to M7 (M6 over the tiles)
# ==============================================================================
#
# The nets between the strips, and between a strip and a far tile, run without
# repeaters, since the tiles and the channels hold no cells. The plan allows
# that on M6 (about 12 ohm/um). Left to itself the global router took the
# channel between the tile rows on M2 (46 ohm/um): in run top_route_04 a
# settings net crossing the die ran 254 um there, and 400 pins of such nets
# reached 0.5 to 1.3 ns of slew at SS after detailed routing, against the
# library's 320 ps. Neither a per-net layer range nor a reroute inside an
# incremental route is offered by the router, so:
#
#   lift_long_nets        in the stage's session: writes the database, routes
#                         the long nets alone on M5 to M7 in a session of its
#                         own (this file run as a script), and puts the guides
#                         of that session on the long nets in place of their
#                         own. Detailed routing then follows them.
#
# The other nets' global routes stay as they are. Timing repair in the stage
# saw the long nets on their M2 routes, which is pessimistic for them.

set ::long_nets_script [file normalize [info script]]

# A long net: a signal net of two pins or more, off the clock network, whose
# pins span at least $threshold um (half perimeter). With the 1,075 nets from
# 60 um lifted, detailed routing of run top_route_06 began at 51,290 markers,
# mostly shorts and end-of-line keep-outs on M5 and M6 where the nets climb,
# and was still at 188 after eleven passes. From 150 um about half of them
# are lifted, every net that crosses the tile array among them.
proc long_nets {{threshold 150.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} {
                set clock 1
                break
            }
        }
        if {$clock} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] >= $threshold * $dbu} {
            lappend names [$net getName]
        }
    }
    return $names
}

# The trunk's nets that cross the die: the feed of the east branch and the
# nets from the channel's drivers to the tile clock pins. The global router
# put the east feed on M2 in the channel despite its clock layers: in the
# routed trial of records top_trials_03 it ran 252 um there at minimum width
# (8,065 ohm extracted), and the east strip's clock came about 100 ps later
# than the tree's balance had allowed for. Lifted with the long nets, the
# feed takes its wide rule on M6 and M7. The tile clock pins' nets are found
# from the pins up through any buffers to the channel's drivers: the tree's
# repair had put a BUFx24 behind the west driver in run signoff_05, so the
# driver's own net was one short hop, the net to six tile clock pins was left
# to the router, which ran it 161 um on M2, and the tiles' clock pins saw
# 427 ps of transition at SS.
proc trunk_clock_nets {} {
    set block [ord::get_db_block]
    set names {}
    set feed [$block findInst clk_branch_east_buf]
    if {$feed ne "NULL"} {
        set net [[$feed findITerm A] getNet]
        if {$net eq "NULL"} {
            error "Long nets: clk_branch_east_buf/A has no net"
        }
        lappend names [$net getName]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ddc_tile"} {
            continue
        }
        set net [[$inst findITerm clk] getNet]
        if {$net eq "NULL"} {
            error "Long nets: [$inst getName]/clk has no net"
        }
        # Up through buffers to the channel's driver of this half
        while {1} {
            lappend names [$net getName]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "Long nets: the clock net [$net getName] of [$inst getName] has no driver"
            }
            if {[string match clk_tile_*_root [$driver getName]]} {
                break
            }
            if {![string match BUF* [[$driver getMaster] getName]]} {
                error "Long nets: [$driver getName] drives [$inst getName]'s clock and is no buffer"
            }
            set net ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# The drivers of long nets. Placement gives each crossing a BUFx16f
# (global_place.tcl), but later hold buffers come to drive some of them, and
# some long nets stay inside a strip. Every other driver of a long net, a
# register included, gets a BUFx12f beside it, which then drives the net; a
# tile's output pin is left as the tile drives it. The
# resizer makes the buffers (insert_buffer), so that timing repair can run
# after them: made in the database, they left the estimator's state
# inconsistent (EST-0104 in the next repair, in a trial).
proc strip_edges {} {
    set block [ord::get_db_block]
    set middle [lindex [lsort -real -decreasing -index 0 [lmap blockage [$block getBlockages] {
        list [[$blockage getBBox] getDX] [$blockage getBBox]}]] 0 1]
    return [list [$middle xMin] [$middle xMax]]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "Long nets: [$inst getName] has no output"
}

proc buffer_weak_long_drivers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [strip_edges] west_x east_x
    set added 0
    foreach name [long_nets] {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            # An input port that drives a long net gets the strong buffer
            # beside its pin: test_mode ran from its pin to six loads in both
            # strips over about 500 um of wire, 374 ps of slew at SS in run
            # signoff_05
            set port [lindex [$net getBTerms] 0]
            if {$port eq "" || [$port getIoType] ne "INPUT"} {
                continue
            }
            # A port over the tiles has no row beside it; its loads get a
            # buffer in each strip instead (split_far_loads)
            set box [$port getBBox]
            if {[$box xMin] > $west_x && [$box xMin] < $east_x} {
                continue
            }
            set touch [$net isDoNotTouch]
            $net setDoNotTouch 0
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
                -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                -buffer_name long_driver_$added -net_name long_driver_${added}_net
            $net setDoNotTouch $touch
            incr added
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isCore] || [regexp {^BUFx(12f|16f|24)_} $master]} {
            continue
        }
        lassign [$inst getLocation] x y
        # A port's buffer stands at its pin, which may lie far from every
        # load: in run signoff_08 the reset port's buffer at 44 um drove its
        # loads at 114 um in its own strip and 254 um on to the east strip's
        # edge, 433.5 ps of slew at SS at the far buffer. The strong buffer
        # of a port's net goes level with the loads in the driver's strip, or
        # with all loads where none is there.
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
            set near {}
            set all {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                lassign [[$iterm getInst] getLocation] load_x load_y
                lappend all $load_y
                if {($x <= $west_x && $load_x <= $west_x) || ($x >= $east_x && $load_x >= $east_x)} {
                    lappend near $load_y
                }
            }
            set ys [expr {[llength $near] > 0 ? $near : $all}]
            if {[llength $ys] > 0} {
                set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            }
            set port_buffer $inst
        }
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name long_driver_$added -net_name long_driver_${added}_net
        $net setDoNotTouch $touch

        # The port's own buffer then drives the wire from the pin to the
        # strong buffer, so a second strong buffer goes beside it: in run
        # signoff_09 two BUFx2 port buffers at the top edge drove 214 um of
        # M5 to their strong buffers level with the loads at the bottom
        # (320.2 and 298.5 ps of slew at SS)
        if {[info exists port_buffer]} {
            lassign [$port_buffer getLocation] port_x port_y
            set wire [[buffer_output $port_buffer] getNet]
            set box [$wire getTermBBox]
            if {[$box dx] + [$box dy] >= 60 * $dbu} {
                insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$wire getName]] \
                    -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]] \
                    -buffer_name long_driver_${added}_port -net_name long_driver_${added}_port_net
            }
            unset port_buffer
        }
        incr added
    }
    puts "Long nets: $added weak drivers given a strong buffer"
    return $added
}

# A long net with loads in both strips (a reset, test_mode) has the far
# strip's loads behind a BUFx12f of their own, which the settle then puts at
# that strip's facing edge (strips.tcl), so that the wire across the die ends
# in one input pin. In run signoff_05 the reset net to u_output_reset_sync ran
# 414 um to four loads in both strips from one BUFx12f (466 ps of slew at SS).
# A net driven from over the tiles (test_mode's and scan_enable's ports sit
# on the top edge there) has each strip's loads behind a buffer at that
# strip's edge, level with the driver.
proc split_far_loads {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [strip_edges] west_x east_x
    set added 0
    foreach name [long_nets] {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getLocation]
            }
        }
        foreach port [$net getBTerms] {
            set driver [list [[$port getBBox] xMin] [[$port getBBox] yMin]]
        }
        if {$driver eq ""} {
            continue
        }
        lassign $driver driver_x driver_y
        if {$driver_x <= $west_x} {
            set far_sides {east}
        } elseif {$driver_x >= $east_x} {
            set far_sides {west}
        } elseif {[llength [$net getBTerms]] > 0} {
            set far_sides {west east}
        } else {
            # A tile's output: its loads are the strips' capture registers
            continue
        }
        set groups [dict create west {} east {}]
        set ys [dict create west {} east {}]
        set near 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            lassign [$load getLocation] x y
            set side [expr {$x <= $west_x ? "west" : ($x >= $east_x ? "east" : "middle")}]
            if {[[$load getMaster] isCore] && $side in $far_sides} {
                dict lappend groups $side [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                dict lappend ys $side $y
            } else {
                incr near
            }
        }
        foreach side $far_sides {
            set pins [dict get $groups $side]
            # A net whose loads all lie in the far strip gets the buffer too
            # when it has several: in the routed trial of commit d253165 a
            # repair buffer in the west strip drove the east reset tree's six
            # loads over 253 um (339 to 342 ps at SS); a crossing's one
            # capture register is left as it is
            if {[llength $pins] == 0 || ([llength $far_sides] == 1 && $near == 0 && [llength $pins] < 2)} {
                continue
            }
            set x [expr {$side eq "east" ? $east_x + 1000 : $west_x - 2000}]
            if {[llength $far_sides] == 2} {
                set y $driver_y
            } else {
                set side_ys [dict get $ys $side]
                set y [expr {[tcl::mathop::+ {*}$side_ys] / [llength $side_ys]}]
            }
            set touch [$net isDoNotTouch]
            $net setDoNotTouch 0
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name far_loads_$added -net_name far_loads_${added}_net
            $net setDoNotTouch $touch
            puts "Long nets: $name has [llength $pins] loads in the $side strip behind far_loads_$added"
            incr added
        }
    }
    puts "Long nets: $added groups of far loads given a buffer of their own"
}

# Inverters of the smallest size that drive 70 um or more take the size of
# three. In run signoff_06 sign-off read 351 to 407 ps at SS at the ends of
# three tile inputs of 97 to 111 um (col_data[232], [233] and [79], which
# are untouchable nets, so repair leaves their INVx1 drivers in u_feeder
# alone) and 326 ps on captured[53] (92 um) in the east strip. On that
# database, with its sign-off parasitics, an INVx3 in their place read 157
# to 167 ps at SS, and hold at FF at those tile inputs fell from 86 to 93 ps
# to 58 to 65 ps. Of the 42 INVx1 that drive 70 um or more there, 12 read
# over 250 ps. At global routing of run signoff_07's tree database, the 42
# made INVx3 left setup and hold after the repair as they were (+82.2 and
# +15.0 ps) and took the estimate's slew misses from 84 to 81 (trial record
# top_trials_06).
proc upsize_weak_inverters {{threshold 70.0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $threshold * $dbu} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^INVx1_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] - flavour]} {
                continue
            }
            if {[$inst isDoNotTouch]} {
                puts "Weak inverters: [$inst getName] is untouchable and stays an INVx1"
                continue
            }
            set master [$db findMaster INVx3_$flavour]
            if {$master eq "NULL"} {
                error "Weak inverters: no INVx3_$flavour"
            }
            $inst swapMaster $master
            incr resized
        }
    }
    puts "Weak inverters: $resized INVx1 that drive $threshold um or more made INVx3"
    return $resized
}

proc lift_long_nets {folder {nets {}}} {
    set block [ord::get_db_block]
    if {[llength $nets] == 0} {
        set nets [concat [long_nets] [trunk_clock_nets]]
    }
    set list_file  $folder/long_nets.txt
    set guide_file $folder/long_nets.guides
    set db_file    $folder/long_nets.odb
    set handle [open $list_file w]
    puts $handle [join $nets \n]
    close $handle
    file delete -force $guide_file
    write_db $db_file

    set log $folder/logs/long_nets.log
    exec env LONG_NETS_DB=$db_file LONG_NETS_LIST=$list_file LONG_NETS_GUIDES=$guide_file \
        openroad -exit -no_init -threads $::env(NUM_CORES) $::long_nets_script >& $log
    if {![file exists $guide_file]} {
        error "Long nets: the routing session wrote no guides, see $log"
    }

    # Each long net takes the guides of that session in place of its own
    set tech [ord::get_db_tech]
    set guides [dict create]
    set handle [open $guide_file]
    while {[gets $handle line] >= 0} {
        dict lappend guides [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    set replaced 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "Long nets: no net $name"
        }
        if {![dict exists $guides $name]} {
            error "Long nets: no guides for $name"
        }
        $net clearGuides
        foreach guide [dict get $guides $name] {
            lassign $guide layer via_layer x0 y0 x1 y1 on_term
            set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
            set new [odb::dbGuide_create $net [$tech findLayer $layer] $via \
                [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            $new setIsConnectedToTerm $on_term
        }
        incr replaced
    }
    file delete -force $db_file
    puts "Long nets: $replaced routed on M5 to M7, [llength [trunk_clock_nets]] of them the trunk's clock nets"
    if {[info exists ::env(FLOW_LONG_SPACING)] && $::env(FLOW_LONG_SPACING) eq "1"} {
        space_long_nets $nets
    }
}

# Over the tiles the long nets run side by side on M6, and at minimum spacing
# their neighbours give most of their capacitance: in run signoff_05 the
# crossing u_cross_east_queue_data/launch[56] (252 um of M6, 3,276 ohm) had
# 67 fF, 59.6 fF of it to the two nets beside it, and 476.6 ps of slew at SS,
# while sign-off's extraction reads any wider wire at the minimum width's
# resistance. With FLOW_LONG_SPACING=1 the long nets of 200 um or more keep
# twice the spacing on M6, given to the detailed router once their guides
# are in place (over the tiles the session puts at most six long nets in a
# gcell row of 15 M6 tracks). It is off by default: given to the long nets'
# own global routing session, the rule stopped it with GRT-0228 at its start
# (a trial on the global-route database of run signoff_05), and given to the
# detailed router alone (425 nets), its first pass ran about four times
# slower than without it, with 8,667 markers at 30% against 2,391, and the
# run was stopped after 24 minutes at 40% (commit d253165).
proc space_long_nets {nets {threshold 200.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[$block findNonDefaultRule long_spaced] eq "NULL"} {
        create_ndr -name long_spaced -spacing {M6 0.064}
    }
    set rule [$block findNonDefaultRule long_spaced]
    set spaced 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] >= $threshold * $dbu} {
            $net setNonDefaultRule $rule
            incr spaced
        }
    }
    puts "Long nets: $spaced of them take twice the spacing on M6"
}

# ------------------------------------------------------------------------------
# The routing session
# ------------------------------------------------------------------------------

if {[info exists ::env(LONG_NETS_DB)] && ![info exists ::long_nets_child]} {
    set ::long_nets_child 1
    read_db $::env(LONG_NETS_DB)
    set block [ord::get_db_block]
    set handle [open $::env(LONG_NETS_LIST)]
    set names [split [string trim [read $handle]] \n]
    close $handle

    # The long nets alone, on the layers above the tiles, the trunk's clock
    # nets too; each keeps its via stack down to its pins
    # M6 and M7 are derated as in the top's own global routing (5%), and M5
    # (20%) serves the vertical steps to the pins inside the strips, since
    # M5 is blocked over the tiles. With M6 and M7 alone, the 512 long nets
    # of attempt 13 of record top_route_11 ended their 50 iterations with 46
    # overflow (49 at 5%), at gcells where the straps leave no room for a
    # pin's via stack, and stopped the stage; with M5 they routed with none.
    set_routing_layers -signal M5-M7 -clock M5-M7
    set_global_routing_layer_adjustment M5 0.20
    set_global_routing_layer_adjustment M6-M7 0.05
    # Each listed net is handed to the router as a database net, since a name
    # with escaped brackets does not match in get_nets, and its old guides go
    # first, so that a net that the router leaves out has none and stops the
    # session. Without both, in a trial on the global-route database of run
    # top_route_04 the router took 801 of 1,116 listed nets, and the rest
    # kept their M2 guides unnoticed (so did active_height[0], 280 um, in
    # run top_route_05).
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "Long nets: no net $name"
        }
        $net clearGuides
        grt::add_net_to_route $net
    }
    global_route -verbose

    set handle [open $::env(LONG_NETS_GUIDES).part w]
    set routed 0
    foreach name $names {
        set net [$block findNet $name]
        set guides [$net getGuides]
        if {[llength $guides] == 0} {
            error "Long nets: $name has no route"
        }
        foreach guide $guides {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            puts $handle [list $name [[$guide getLayer] getName] \
                [expr {$via eq "NULL" ? "-" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
        }
        incr routed
    }
    close $handle
    file rename -force $::env(LONG_NETS_GUIDES).part $::env(LONG_NETS_GUIDES)
    puts "Long nets: $routed routed"
}
