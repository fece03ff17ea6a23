# ==============================================================================
# floorplan.tcl  --  top outline, strips, tiles, SRAMs and keep-out
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances whose master matches a name, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_name [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set tiles        [instances_of ddc_tile]
set tile_master  [[lindex $tiles 0] getMaster]
set tile_width   [microns [$tile_master getWidth]]
set tile_height  [microns [$tile_master getHeight]]

# The channel between the tile rows is 37 rows (9.99 um), so the north row
# stays on the row grid. Tiles are placed on a 0.036 um grid, which rounded
# 9.99 um columns up to 10.008 um, so the column channels are 277 steps of it.
set channel      [expr {37 * 0.27}]
set column_gap   [expr {277 * 0.036}]
set edge_margin  2.16
set keepout_size 24.0

# Tiles stand in two rows of four with plain channels between them. The
# outline is frozen, and the strips take what the tiles leave of its width.
set tile_span_x  [expr {4 * $tile_width + 3 * $column_gap}]
set die_width    333.576
set die_height   218.700
set core_height  [expr {$die_height - 2 * $edge_margin}]
# The strips share the rest as their contents need it. At 45.360 um for the
# west strip, the east strip's synthesized cells filled 60% of its free rows
# and the west strip's 20%, so the timing-driven placement at 0.55 put 4,691
# east cells in the west strip, and the settle then stacked them at the east
# strip's facing edge, at 70 to 84% of the area, where global routing
# overflowed (attempt 11 of record top_route_11). At 38.016 um (88 steps of
# 0.432 um, so that the tiles keep the site, M3 and M5 grids) the east strip
# holds its cells at 48% and the west strip at 29%.
set west_width   38.016
set east_width   [expr {$die_width - $west_width - $tile_span_x}]
if {$core_height < 2 * $tile_height + $channel || $east_width < 45.0} {
    error [format "Top: tiles of %.3f x %.3f um do not fit the frozen outline" $tile_width $tile_height]
}

puts [format "Top: die %.3f x %.3f um, west strip %.3f um, east strip %.3f um" \
    $die_width $die_height $west_width $east_width]

# Rows reach the west and east die edges, where the SRAMs stand
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $edge_margin $die_width [expr {$edge_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# Tiles 0 to 3 form the south row (R0) and 4 to 7 the north row (MX), so every
# tile's pins face the channel between the rows
set south_y $edge_margin
set north_y [expr {$edge_margin + $tile_height + $channel}]
set column 0
foreach tile $tiles {
    set x [expr {$west_width + ($column % 4) * ($tile_width + $column_gap)}]
    if {$column < 4} {
        place_macro -macro_name [$tile getName] -location [list $x $south_y] -orientation R0
    } else {
        place_macro -macro_name [$tile getName] -location [list $x $north_y] -orientation MX
    }
    incr column
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# SRAM pins lie on the west side of each macro. The west strip mirrors them
# (MY) to face the logic, the east strip keeps R0.
proc stack_macros {macros x orientation bottom top} {
    set heights 0.0
    foreach macro $macros {
        set heights [expr {$heights + [microns [[$macro getMaster] getHeight]]}]
    }
    set gap [expr {($top - $bottom - $heights) / ([llength $macros] + 1)}]
    set y [expr {$bottom + $gap}]
    foreach macro $macros {
        set y [expr {round($y / 0.27) * 0.27}]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
        set y [expr {$y + [microns [[$macro getMaster] getHeight]] + $gap}]
    }
}

set west_macros {}
set east_macros {}
foreach macro [instances_of fakeregfile_128x64] {
    if {[string match *u_row_delay* [$macro getName]]} {
        lappend west_macros $macro
    } else {
        lappend east_macros $macro
    }
}
lappend west_macros {*}[instances_of fakeram_256x64]

set core_top [expr {$edge_margin + $core_height}]
stack_macros $west_macros 0.0 MY $edge_margin $core_top

# The rows end on the site grid, 18 nm short of the frozen die's east edge
set core_east [microns [[[ord::get_db_block] getCoreArea] xMax]]
set east_x [expr {$core_east - [microns [[$db findMaster fakeregfile_128x64] getWidth]]}]
stack_macros $east_macros $east_x R0 $edge_margin [expr {$die_height - $keepout_size}]

# ------------------------------------------------------------------------------
# Rows in the strips only
# ------------------------------------------------------------------------------

# The tiles and the channels between them hold no cells, and rows in the
# keep-out would also bring rails into it
set west_end    [expr {$west_width - 1.0}]
set east_start  [expr {$west_width + $tile_span_x + 1.0}]
set keepout_x   [expr {$die_width - $keepout_size}]
set keepout_y   [expr {$die_height - $keepout_size}]

foreach row [$block getRows] {
    set site        [$row getSite]
    set site_width  [$site getWidth]
    set orientation [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_top     [expr {$origin_y + [$site getHeight]}]
    set name        [$row getName]
    set row_end     [[$row getBBox] xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {int($west_end * $dbu - $origin_x) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL \
        $west_sites $site_width

    set east_x0 [expr {int(ceil($east_start * $dbu / $site_width)) * $site_width}]
    set east_x1 $row_end
    if {$row_top > $keepout_y * $dbu} {
        set east_x1 [expr {int($keepout_x * $dbu)}]
    }
    set east_sites [expr {($east_x1 - $east_x0) / $site_width}]
    odb::dbRow_create $block ${name}_east $site $east_x0 $origin_y $orientation HORIZONTAL \
        $east_sites $site_width
}

# The global placer does not read rows, so the tiles and channels also get a
# placement blockage
odb::dbBlockage_create $block [expr {int($west_end * $dbu)}] 0 \
    [expr {int($east_start * $dbu)}] [expr {int($die_height * $dbu)}]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The monitor site takes no cells and no wires on M1 to M4
set keepout [list [expr {int($keepout_x * $dbu)}] [expr {int($keepout_y * $dbu)}] \
                  [expr {int($die_width * $dbu)}] [expr {int($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

write_db $folder/floorplan.odb
