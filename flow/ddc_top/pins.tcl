# ==============================================================================
# pins.tcl  --  top pins by interface, clear of the supply straps
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl
source $::env(PROJECT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout_size 24.0

# ------------------------------------------------------------------------------
# Strap exclusions
# ------------------------------------------------------------------------------

# M6 straps run to the west and east die edges, where the stream pins sit on
# M6 too, so each strap's span is kept free of pins
set excludes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                continue
            }
            set y0 [format %.3f [expr {[$wire yMin] / double($dbu) - 0.1}]]
            set y1 [format %.3f [expr {[$wire yMax] / double($dbu) + 0.1}]]
            if {[$wire xMin] <= [$die xMin]} {
                lappend excludes left:$y0-$y1
            }
            if {[$wire xMax] >= [$die xMax]} {
                lappend excludes right:$y0-$y1
            }
        }
    }
}
set exclude_arguments {}
foreach interval [lsort -unique $excludes] {
    lappend exclude_arguments -exclude $interval
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# West and east pins fit only between the SRAMs that stand on those edges, so
# the placer picks their slots there. West: database, clock and reset,
# captured stream. East: defect output, south of the keep-out.
set west [concat [interface_pins {db_*}] [interface_pins {clk rst_n}] [interface_pins {cap_*}]]
set_io_pin_constraint -pin_names $west -region left:*

set defect [interface_pins {defect_*}]
set_io_pin_constraint -pin_names $defect \
    -region right:0-[format %.3f [expr {$die_height - $keepout_size - 2.0}]]

# North: APB over the west strip where the register file sits, test further east
set west_strip $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ddc_tile"} {
        set west_strip [expr {min($west_strip, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
# The top's own chains stay inside one strip: chain 32 and the pclk chain 35
# in the west, 33 and 34 in the east. Their pins stand over their strip.
set east_strip $west_strip
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ddc_tile"} {
        set east_strip [expr {max($east_strip, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set apb       [interface_pins {pclk presetn apb_*}]
set west_scan [interface_pins {scan_in[32] scan_out[32] scan_in[35] scan_out[35]}]
set east_scan [interface_pins {scan_in[33] scan_in[34] scan_out[33] scan_out[34]}]

# Tile k carries chains 4k to 4k+3 and stands in column k mod 4. The chains of
# the two west columns have their pins over the west strip, those of the two
# east columns over the east strip, each nearest the tiles. Over the tiles, a
# chain's port buffer was settled in a strip and drove a long wire back
# across them, which missed setup by 91.9 ps after repair (run top_route_03).
set west_tile_scan {}
set east_tile_scan {}
for {set chain 0} {$chain < 32} {incr chain} {
    set pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {($chain / 4) % 4 < 2} {
        lappend west_tile_scan {*}$pins
    } else {
        lappend east_tile_scan {*}$pins
    }
}
set test [interface_pins {test_mode scan_enable}]
place_groups top 2.0 [expr {$west_strip - 1.0}] 1.0 [list $apb $west_scan $west_tile_scan]
place_groups top [expr {$west_strip + 1.0}] [expr {$east_strip - 1.0}] 0.0 [list $test]
place_groups top [expr {$east_strip + 1.0}] [expr {$die_width - $keepout_size - 2.0}] 1.0 \
    [list $east_tile_scan $east_scan]

place_pins -hor_layers M6 -ver_layers M5 -min_distance 0.128 {*}$exclude_arguments

write_db $folder/pins.odb
