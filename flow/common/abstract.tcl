# ==============================================================================
# abstract.tcl  --  a level's LEF and one Liberty view per corner
# ==============================================================================

# Each session loads one corner, because with several loaded every view takes
# the slow clock-to-output. The constraints leave out the port drivers, which
# the timing model would otherwise count into every arc.
set ::env(SDC_MODE) abstract
source $::env(PROJECT)/flow/common/views.tcl

set corner [lindex $corners 0]
if {$::env(PREVIOUS) eq "final"} {
    read_spef $folder/final.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib

# The model's clock-to-output arcs follow the latest path through the
# level, while hold at the next level needs the earliest: flat timing read
# the tile's outputs 7 to 13 ps earlier than the view did. The ratio of the
# earliest arrival, with the early derate, to the model's arc is written here,
# and the next level's constraints derate the arcs by it.
proc model_arcs {library port} {
    set start [string first "pin(\"$port\")" $library]
    if {$start < 0} {
        return {}
    }
    set end [string first "pin(\"" $library [expr {$start + 1}]]
    set text [string range $library $start [expr {$end < 0 ? "end" : $end - 1}]]
    set arcs {}
    foreach {- loads values} [regexp -all -inline \
        {cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)} $text] {
        lappend arcs [list [split [string map {" " ""} $loads] ,] [split [string map {" " ""} $values] ,]]
    }
    return $arcs
}

# Every output is compared at each load of its table up to 100 fF, which
# covers the longest top wire
set model [open $folder/${level}_$corner.lib]
set library [read $model]
close $model
set early 1.0
set early_port ""
set compared 0
foreach port [get_ports -quiet [all_outputs]] {
    set name [get_full_name $port]
    set latest {}
    foreach arc [model_arcs $library $name] {
        lassign $arc loads values
        foreach load $loads value $values {
            if {$load <= 100.0 && (![dict exists $latest $load] || $value > [dict get $latest $load])} {
                dict set latest $load $value
            }
        }
    }
    dict for {load value} $latest {
        set_load $load $port
        sta::redirect_string_begin
        report_checks -to $port -path_delay min -format end -digits 3
        set report [sta::redirect_string_end]
        set arrival ""
        foreach line [split $report \n] {
            if {[lindex $line 0] eq $name && [lindex $line 1] eq "(output)"} {
                set arrival [lindex $line 3]
            }
        }
        if {![string is double -strict $arrival]} {
            continue
        }
        incr compared
        if {$arrival / $value < $early} {
            set early [expr {$arrival / $value}]
            set early_port "$name at $load fF"
        }
    }
}
if {$compared == 0} {
    error "Abstract: no output of the model could be compared with its earliest path"
}
set ratio [open $folder/${level}_${corner}_early.txt w]
puts $ratio [format "%.4f %s" $early $early_port]
close $ratio
puts [format "Earliest clock-to-output against the model: %.4f (%s), %d arcs compared" $early $early_port $compared]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}

# The mean clock latency of the registers at this corner, against which the
# top's clock trunk balances its own registers and the tile clock pins
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
if {$count == 0} {
    error "Abstract: no register clock pin has an arrival"
}
set latency [open $folder/${level}_${corner}_latency.txt w]
puts $latency [format "clk %.1f %d" [expr {$total / $count}] $count]
close $latency
