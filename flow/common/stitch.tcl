# ==============================================================================
# stitch.tcl  --  scan chains by placed location, one clock each
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flip-flops of one clock, in a serpentine over columns 5 um wide, so
# that each chain runs between neighbours
proc located_flops {clock} {
    set band [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {int($x / $band)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# The net on a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low through buffers. Once the port moves to
# its chain, that tie and its buffers drive nothing and are removed, so that
# no netlist shows two drivers on a scan output.
proc remove_dead_cone {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# Link flops into chains of equal length, from scan_in[first] onward. SDFH has
# QN only, so every link inverts, which shift tests must allow for.
proc stitch {flops first count} {
    set block [ord::get_db_block]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        # A chain never ends on a synchroniser's first stage
        set last [lindex $members end]
        if {[string match *sync* [$last getName]] && [llength $members] > 1} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
        }
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL"} {
            remove_dead_cone $tied
        }
        puts "Stitch: chain $index holds [llength $members] flip-flops"
    }
}

# Tile: four chains. Top: three chains in clk and one in pclk after the tiles'
# 32 chains.
# Placement marks the unrepeated strip-to-strip nets as untouchable, which
# would also stop a chain from joining them, so the mark is lifted meanwhile
set untouchable {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend untouchable $net
        $net setDoNotTouch 0
    }
}

if {$level eq "ddc_tile"} {
    stitch [located_flops clk] 0 4
} else {
    # Each top chain stays inside one strip, because a link between the
    # strips is a long wire from a flip-flop: chain 32 in the west, 33 and 34
    # in the east
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set west_flops {}
    set east_flops {}
    foreach inst [located_flops clk] {
        if {[lindex [$inst getLocation] 0] < $middle} {
            lappend west_flops $inst
        } else {
            lappend east_flops $inst
        }
    }
    stitch $west_flops 32 1
    stitch $east_flops 33 2
    stitch [located_flops pclk] 35 1
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# Every port that switches meets a buffer first, the scan ports included, so
# this runs once the chains own their ports
buffer_ports -inputs -outputs

# A feedthrough is two buffers of its own: a BUFx2 at the input pin, fed
# from the port's net beside the port buffer of the tile's own loads, and a
# BUFx4f at the feedthrough's pin, which drives one hop of top wire to the
# next tile (3.7 to 11.3 fF in run signoff_08). Both and the net between
# them are kept through repair, and so is the port's net, so that neither
# the hold buffers of the tile's own registers nor any repair buffer lies
# on the feedthrough. The path that synthesis gave it (its assign's buffer,
# the port buffer and the hold buffer of the stage-0 register: 164 to
# 174 ps at SS in run signoff_08) is removed. Feeding it from the port
# with the first buffer left free (a trial) let repair upsize that buffer
# where it stood, and the wire to it raised the pin's capacitance from 1.7
# to 13.7 fF.
proc core_point {bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 270)}]
    return [list $x $y]
}

set thru_cells {}
set thru_nets {}
if {$level eq "ddc_tile"} {
    set db [ord::get_db]
    set input_master  [$db findMaster BUFx2_ASAP7_75t_L]
    set output_master [$db findMaster BUFx4f_ASAP7_75t_L]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(.+)_thru(.*)$} [$bterm getName] -> base index]} {
            continue
        }
        set source [$block findBTerm $base$index]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            error "Stitch: no input port $base$index for [$bterm getName]"
        }
        set port_net [$source getNet]
        set output_buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_buffer [$iterm getInst]
            }
        }
        if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
            error "Stitch: [$bterm getName] has no port buffer"
        }
        set old_net [[$output_buffer findITerm A] getNet]
        [$output_buffer findITerm A] disconnect
        remove_dead_cone $old_net
        $output_buffer swapMaster $output_master
        $output_buffer setLocation {*}[core_point $bterm]
        $output_buffer setPlacementStatus PLACED

        set input_buffer [odb::dbInst_create $block $input_master thru_input_$count]
        $input_buffer setLocation {*}[core_point $source]
        $input_buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block thru_$count]
        [$input_buffer findITerm A] connect $port_net
        [$input_buffer findITerm Y] connect $inner
        [$output_buffer findITerm A] connect $inner
        lappend thru_cells $input_buffer $output_buffer
        lappend thru_nets $port_net $inner
        incr count
    }
    puts "Feedthroughs given their own input and output buffers: $count"
}

# A tile output runs over 200 um of top wire to its register, so the port
# buffers of the tile are strong ones, kept through repair once their
# supply pins are connected
set port_buffers {}
if {$level eq "ddc_tile"} {
    set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[string match *_thru* [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] swapMaster $strong_buffer
                lappend port_buffers [$iterm getInst]
            }
        }
    }
    puts "Output port buffers made BUFx12f: [llength $port_buffers]"
}

foreach net [concat $untouchable $thru_nets] {
    $net setDoNotTouch 1
}

# The chain nets are new, so their slews and loads are repaired here
estimate_parasitics -placement
repair_design
settle_strip_cells
global_connect

# global_connect passes over a cell that is marked untouchable
foreach inst [concat $port_buffers $thru_cells] {
    $inst setDoNotTouch 1
}

write_db $folder/stitch.odb
