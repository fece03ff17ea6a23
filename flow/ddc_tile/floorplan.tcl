# ==============================================================================
# floorplan.tcl  --  tile outline, rows and channel-side pins
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl
source $::env(PROJECT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cell area with every flip-flop already counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The outline is frozen: the routed tile's cell area at 60%, two high by one wide
set core_width  49.896
set core_height 99.900
set margin      1.08
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "Tile: %.1f um2 of cells with scan, core %.3f x %.3f um, %.1f%% before the tree and repair" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every pin is on the north edge, which faces the channel between tile rows.
# The inputs that every tile of a row shares enter at the west end and leave
# again through the feedthroughs at the east end, bit for bit in the same
# order and spacing, so that the top's net from one tile to the next in the
# row is one short parallel hop across the channel between them. The clock
# and reset sit in the middle, between the inputs and the outputs.
set shared {}
set shared_thru {}
foreach name [interface_pins {col_valid col_row_start col_swath_start coef_bank coef_word* coef_data* cfg_*}] {
    if {![string match *_thru* $name]} {
        lappend shared $name
        regexp {^([^\[]+)(.*)$} $name -> base index
        lappend shared_thru ${base}_thru$index
    }
}
set coefficient   [interface_pins {coef_write}]
set column        [interface_pins {col_data*}]
set clock_reset   [interface_pins {clk rst_n}]
set prediction    [interface_pins {pred_*}]
set test          [interface_pins {scan_enable scan_in* scan_out*}]
foreach name $shared_thru {
    if {[get_ports -quiet $name] eq ""} {
        error "Floorplan: no feedthrough port $name"
    }
}

place_groups top 1.0 [expr {$die_width - 1.0}] 0.5 \
    [list $shared $coefficient $column $clock_reset $prediction $test $shared_thru]
place_pins -hor_layers M4 -ver_layers M3 -min_distance 0.144

write_db $folder/floorplan.odb
