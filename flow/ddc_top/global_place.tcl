# ==============================================================================
# global_place.tcl  --  the top's timing-driven global placement and repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl
source $::env(PROJECT)/flow/ddc_top/strips.tcl

# The settle puts every cell that it takes out of the channels on one line,
# 1 um inside the east strip's edge and 2 um inside the west strip's, at the
# height where the placer left it. The incremental placement that followed
# it moved nothing once every cell was placed (GPL-0156), and is gone, so
# legalisation alone spread that line: at the east strip's mouth of the channel between
# the tile rows it stacked 273 flip-flops of the tile buses and lanes within
# 5 um of the edge and 40 um of height, at up to 77% in 10 x 4 um windows
# and 130% in 2 um bins, and detailed routing of run signoff_03 left all its
# 296 markers just behind that wall. Unplaced and placed again by the
# incremental placement, they started at the core's centre and the placer
# diverged (GPL-0305); spread by a placement that started from the settled
# places, 976 cells went back into the channel. Each cell on a line now goes to the nearest bin of 2 x 2.16 um,
# from the line into its strip, that stays within the given density with
# it, counting the cells, macros and blockages already there: 55%, against
# the east strip's mean of 48% of its free rows.
proc spread_settled_cells {density} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set middle [lindex [lsort -real -decreasing -index 0 [lmap blockage [$block getBlockages] {
        list [[$blockage getBBox] getDX] [$blockage getBBox]}]] 0 1]
    set lines [dict create [expr {[$middle xMin] - 2000}] -1 [expr {[$middle xMax] + 1000}] 1]
    set core [$block getCoreArea]
    set bin_x [expr {2 * $dbu}]
    set bin_y [expr {round(2.16 * $dbu)}]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set columns [expr {([$core xMax] - $x0) / $bin_x}]
    set rows [expr {([$core yMax] - $y0) / $bin_y}]
    set capacity [expr {$density * $bin_x * $bin_y}]

    # Occupied area of each bin: the cells off the lines, the macros and the
    # blockages (the channels and the keep-out)
    set used [dict create]
    proc add_box {used_name box x0 y0 bin_x bin_y columns rows} {
        upvar $used_name used
        lassign $box xa ya xb yb
        for {set c [expr {max(0, ($xa - $x0) / $bin_x)}]} {$c <= min($columns - 1, ($xb - $x0) / $bin_x)} {incr c} {
            for {set r [expr {max(0, ($ya - $y0) / $bin_y)}]} {$r <= min($rows - 1, ($yb - $y0) / $bin_y)} {incr r} {
                set bx [expr {$x0 + $c * $bin_x}]
                set by [expr {$y0 + $r * $bin_y}]
                set dx [expr {min($xb, $bx + $bin_x) - max($xa, $bx)}]
                set dy [expr {min($yb, $by + $bin_y) - max($ya, $by)}]
                if {$dx > 0 && $dy > 0} {
                    dict incr used "$c $r" [expr {$dx * $dy}]
                }
            }
        }
    }
    set settled {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isCore] && ![$inst isFixed] && [dict exists $lines [lindex [$inst getLocation] 0]]} {
            lappend settled [list [lindex [$inst getLocation] 1] $inst]
            continue
        }
        add_box used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x0 $y0 $bin_x $bin_y $columns $rows
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        add_box used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x0 $y0 $bin_x $bin_y $columns $rows
    }

    # Bins by distance from a cell's own, into its strip only
    set offsets {}
    for {set c 0} {$c < 20} {incr c} {
        for {set r -8} {$r <= 8} {incr r} {
            lappend offsets [list [expr {$c * 2.0 + abs($r) * 2.16}] $c $r]
        }
    }
    set offsets [lsort -real -index 0 $offsets]

    set moved 0
    set deepest 0
    foreach pair [lsort -integer -index 0 $settled] {
        set inst [lindex $pair 1]
        lassign [$inst getLocation] x y
        set side [dict get $lines $x]
        set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        set column [expr {($x - $x0) / $bin_x}]
        set row [expr {min($rows - 1, max(0, ($y - $y0) / $bin_y))}]
        foreach offset $offsets {
            lassign $offset - c r
            set key "[expr {$column + $side * $c}] [expr {$row + $r}]"
            if {$row + $r < 0 || $row + $r >= $rows} {
                continue
            }
            set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
            if {$taken + $area <= $capacity} {
                lassign $key nc nr
                set nx [expr {$x0 + $nc * $bin_x + ($side > 0 ? 0 : $bin_x - [[$inst getMaster] getWidth])}]
                set ny [expr {$y0 + $nr * $bin_y + ($y - $y0) % $bin_y}]
                $inst setLocation $nx $ny
                dict set used $key [expr {$taken + $area}]
                set deepest [expr {max($deepest, $c)}]
                incr moved
                break
            }
        }
    }
    puts [format "Settled cells spread from the strips' edges: %d of %d, up to %.0f um deep" \
        $moved [llength $settled] [expr {$deepest * 2.0 + 2.0}]]
}

# The target density must exceed what the denser strip needs, or the placer
# moves that strip's cells out across the tiles into the other strip, and
# the settle stacks them at the strip's facing edge. The east strip's
# synthesized cells fill 48% of its free rows, about 57% with the placer's
# padding of one site on each side, so the top is placed at 0.62. At 0.55
# with the older strip widths, 4,691 east cells went west (attempt 11 of
# record top_route_11).
set density [dict get {ddc_tile 0.65 ddc_top 0.62} $level]

# The placer's timing-driven rounds run a virtual repair_design at overflows
# of 0.63 and 0.19, while the lanes are still spread, and by default keep its
# buffers. In attempt 9 of record top_route_10 those rounds kept 2,357
# buffers, 959 of them on the lanes' own adder and multiplier nets (354 in
# u_lane_0, against 162 in all lanes of run signoff_02), most of the lanes'
# growth of 14% in cells. The rounds now only weight the nets, and
# repair_design below buffers the legalised placement: without the kept
# buffers, setup after placement went from +2.9 to +189.8 ps (attempt 10 of
# record top_route_11).
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $density -pad_left 1 -pad_right 1

# The tile pins face the channel between the tile rows, which has no rows, and
# the placer leaves some of the cells that they pull on in the channel
settle_strip_cells
spread_settled_cells 0.55
detailed_placement -max_displacement {2000 200}

# The buses between the strips and the tiles, and the few nets from one strip
# to the other, are driven from strip registers with no repeaters, because a
# repeater has no row to stand in over the tiles or in the channels. Wide
# trees (reset, scan enable) keep their buffers in the strips.
if {$level eq "ddc_top"} {
    set block [ord::get_db_block]
    set middle [lindex [lsort -real -decreasing -index 0 [lmap blockage [$block getBlockages] {
        list [[$blockage getBBox] getDX] [$blockage getBBox]}]] 0 1]
    set bus_nets 0
    set bus_drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 20} {
            continue
        }
        set west 0
        set east 0
        set tile 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "ddc_tile"} {
                set tile 1
            }
            lassign [$inst getLocation] x y
            if {$x < [$middle xMin]} {
                set west 1
            }
            if {$x > [$middle xMax]} {
                set east 1
            }
        }
        if {$tile || ($west && $east)} {
            $net setDoNotTouch 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend bus_drivers [$iterm getInst]
                }
            }
            incr bus_nets
        }
    }
    puts "Unrepeated tile bus and strip-to-strip nets: $bus_nets"

    # An unrepeated net can take no buffer, so every driver of one gets a
    # BUFx16f beside it, which then drives the net: a flip-flop alone slews
    # past 320 ps beyond about 110 um, and a routed top had 105 pins of such
    # nets over the limit with registers and BUFx2 to BUFx12f as drivers
    set db [ord::get_db]
    set strong_master [$db findMaster BUFx16f_ASAP7_75t_L]
    set buffered 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [lsort -unique $bus_drivers] {
        if {![[$inst getMaster] isCore] || [regexp {^BUFx(16f|24)_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} {
                continue
            }

            # A register alone drives about 110 um within the slew limit
            set box [$net getTermBBox]
            if {[$box dx] + [$box dy] < 100 * $dbu} {
                continue
            }
            set buffer [odb::dbInst_create $block $strong_master bus_driver_$buffered]
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set inner [odb::dbNet_create $block bus_driver_${buffered}_in]
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $inner
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
            $net setDoNotTouch 1
            incr buffered
        }
    }
    puts "Drivers of unrepeated nets given a BUFx16f: $buffered"

    # A tile bus that runs over 210 um between its driver and its farthest
    # pin gets a second BUFx16f at the facing edge of the strip that it
    # leaves or enters, within 20 um of the channel on the side of the tile
    # row, so that the wire over the tiles starts or ends there. In run
    # signoff_08, 33 column-data pins of tiles 3, 6 and 7 read 321 to 597 ps
    # of slew at SS, each at the end of 220 to 335 um from a driver beside its
    # feeder register up to 95 um south of the channel; no net under 220 um
    # missed. The repeaters stand in bands at the two strips' edges, spread
    # evenly in height, and nets that stay inside 210 um keep one driver.
    set repeat_length [expr {210 * $dbu}]
    set band [expr {20 * $dbu}]
    set south_top ""
    set north_bottom ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ddc_tile"} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
        }
    }
    set channel_y [expr {($south_top + $north_bottom) / 2}]
    set groups [dict create]
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        set driver_inst [$driver getInst]
        lassign [$driver getAvgXY] found driver_x driver_y
        set tile_driver [expr {[[$driver_inst getMaster] getName] eq "ddc_tile"}]
        if {!$tile_driver && ![regexp {^BUFx(16f|24)_} [[$driver_inst getMaster] getName]]} {
            continue
        }
        set farthest 0
        set tile_pin ""
        set strip_x ""
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
            if {[[[$iterm getInst] getMaster] getName] eq "ddc_tile"} {
                set tile_pin [list $x $y]
            } elseif {$tile_driver} {
                set strip_x $x
            }
        }
        if {$farthest <= $repeat_length} {
            continue
        }
        # The strip edge and the tile row's side of the channel
        if {$tile_driver} {
            if {$strip_x eq ""} {
                continue
            }
            set edge_x $strip_x
            set row_y $driver_y
        } else {
            if {$tile_pin eq ""} {
                continue
            }
            set edge_x $driver_x
            set row_y [lindex $tile_pin 1]
        }
        if {$edge_x <= [$middle xMin]} {
            set side west
        } elseif {$edge_x >= [$middle xMax]} {
            set side east
        } else {
            continue
        }
        set half [expr {$row_y < $channel_y ? "south" : "north"}]
        dict lappend groups "$side $half" [list $net $driver $driver_y]
    }
    set repeated 0
    set repeater_master [$db findMaster BUFx16f_ASAP7_75t_L]
    dict for {group members} $groups {
        lassign $group side half
        set members [lsort -integer -index 2 $members]
        set count [llength $members]
        set x [expr {$side eq "west" ? [$middle xMin] - 2000 : [$middle xMax] + 1000}]
        set index 0
        foreach member $members {
            lassign $member net driver
            set offset [expr {round($band * ($index + 0.5) / $count)}]
            set y [expr {$half eq "south" ? $channel_y - $offset : $channel_y + $offset}]
            set repeater [odb::dbInst_create $block $repeater_master bus_repeater_$repeated]
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            set inner [odb::dbNet_create $block bus_repeater_${repeated}_in]
            $net setDoNotTouch 0
            $driver disconnect
            $driver connect $inner
            [$repeater findITerm A] connect $inner
            [$repeater findITerm Y] connect $net
            $net setDoNotTouch 1
            $inner setDoNotTouch 1
            incr index
            incr repeated
        }
        puts "Tile buses over 210 um given a repeater at the $side strip's edge, $half of the channel: $count"
    }

    # FLOW_DRIVER_BAND (um, off by default) moves the strong drivers of the
    # tile buses to their strip's facing edge within that distance of the
    # channel. At 40 um, setup at global routing ended at -259.4 ps on a
    # crossing whose launch registers stand at the same edge (record
    # top_trials_07), so it stays off.
    if {[info exists ::env(FLOW_DRIVER_BAND)] && $::env(FLOW_DRIVER_BAND) > 0} {
        set band [expr {round($::env(FLOW_DRIVER_BAND) * $dbu)}]
        set south_top ""
        set north_bottom ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "ddc_tile"} {
                continue
            }
            set box [$inst getBBox]
            if {[$inst getOrient] eq "R0"} {
                set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
            } else {
                set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
            }
        }
        set channel_y [expr {($south_top + $north_bottom) / 2}]
        set moved 0
        foreach net [$block getNets] {
            if {![$net isDoNotTouch]} {
                continue
            }
            set driver ""
            set tile_load 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                } elseif {[[$inst getMaster] getName] eq "ddc_tile"} {
                    set tile_load 1
                }
            }
            if {!$tile_load || $driver eq "" || ![regexp {^BUFx(16f|24)_} [[$driver getMaster] getName]]} {
                continue
            }
            lassign [$driver getLocation] x y
            set y [expr {min(max($y, $channel_y - $band), $channel_y + $band)}]
            if {$x < [$middle xMin]} {
                $driver setLocation [expr {[$middle xMin] - 2000}] $y
            } elseif {$x > [$middle xMax]} {
                $driver setLocation [expr {[$middle xMax] + 1000}] $y
            } else {
                continue
            }
            incr moved
        }
        puts "Tile bus drivers moved to their strip's facing edge near the channel: $moved"
        spread_settled_cells 0.55
    }
    detailed_placement -max_displacement {2000 200}
}

estimate_parasitics -placement
repair_design

# SLVT is capped at 28% of the cells, so every SLVT cell starts as LVT and
# timing repair brings back only what the paths need
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} {
        set lvt_master [$db findMaster $lvt_name]
        if {$lvt_master ne "NULL"} {
            $inst swapMaster $lvt_master
        }
    }
}
repair_timing -setup -setup_margin 0 -max_passes 200 {*}$repair_options
settle_strip_cells
home_repeater_trees
detailed_placement -max_displacement {2000 200}

report_worst_slack -max
report_tns

# Buffers added by repair need their supply pins
global_connect

write_db $folder/global_place.odb
