# ==============================================================================
# clock_report.tcl  --  clock insertion delay and skew of a level
# ==============================================================================

# Run as: CLOCK_LEVEL=ddc_tile|ddc_top CLOCK_DB=DATABASE CLOCK_SPEF=FILE|estimate
#         [CLOCK_REPORT=FILE] [CLOCK_TILE_LIBS=DIR] [CLOCK_CORNERS=LIST]
#         openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_SPEF=estimate takes placement estimates in place of extraction. Each
# corner is timed in a session of its own, started from this one.

set project  [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level     [setting CLOCK_LEVEL ""]
set database  [setting CLOCK_DB ""]
set spef      [setting CLOCK_SPEF ""]
set report    [setting CLOCK_REPORT $project/build/$level/reports/clock_tree.txt]
set tile_libs [setting CLOCK_TILE_LIBS $project/build/ddc_tile]
set corners   [setting CLOCK_CORNERS {slow typical fast}]

set corner_suffix [dict create slow SS typical TT fast FF]
if {$level ni {ddc_tile ddc_top}} {
    fail "CLOCK_LEVEL must be ddc_tile or ddc_top, not '$level'"
}
if {![file readable $database]} {
    fail "cannot read the database '$database'"
}
if {$spef ne "estimate" && ![file readable $spef]} {
    fail "cannot read the SPEF '$spef'"
}
foreach corner $corners {
    if {![dict exists $corner_suffix $corner]} {
        fail "unknown corner $corner"
    }
    if {$level eq "ddc_top" && ![file readable $tile_libs/ddc_tile_$corner.lib]} {
        fail "cannot read $tile_libs/ddc_tile_$corner.lib"
    }
}

# ------------------------------------------------------------------------------
# One session per corner
# ------------------------------------------------------------------------------

if {![info exists ::env(CLOCK_CORNER)]} {
    set sections {}
    set failed {}
    foreach corner $corners {
        set section [file rootname $report]_$corner.log
        file mkdir [file dirname $section]
        set ::env(CLOCK_CORNER) $corner
        set ::env(CLOCK_SECTION) $section.table
        set status [catch {exec openroad -exit -no_init -no_splash -threads [ord::thread_count] \
            [info script] > $section 2>@1}]
        unset ::env(CLOCK_CORNER)
        if {$status || ![file readable $section.table]} {
            lappend failed $corner
            puts "clock_report: $corner failed, see $section"
            continue
        }
        set handle [open $section.table]
        lappend sections [read -nonewline $handle]
        close $handle
        file delete $section.table
    }
    if {[llength $failed]} {
        file delete $report
        fail "corners $failed"
    }

    set handle [open $report w]
    puts $handle "Clock insertion delay and skew of $level"
    puts $handle "Database: [file normalize $database]"
    puts $handle "Parasitics: [expr {$spef eq {estimate} ? {placement estimates, not extracted} : [file normalize $spef]}]"
    puts $handle ""
    puts $handle "Latency is the arrival of the rising clock edge at each pin, in the late"
    puts $handle "(setup) analysis of func mode, with the SDC's OCV derates removed. Skew is"
    puts $handle "the maximum less the minimum over the registers."
    puts $handle ""
    puts $handle [join $sections "\n\n"]
    close $handle
    puts "clock_report: written to $report"
    exit 0
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set pvt [dict get $corner_suffix $corner]
# The top's SDC loops over the corners with a variable of the same name, so
# the report's header takes this copy
set session_corner $corner
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
if {$level eq "ddc_top"} {
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $tile_libs/ddc_tile_$corner.lib
}

read_db $database
if {[[ord::get_db_block] getName] ne $level} {
    fail "$database holds [[ord::get_db_block] getName], not $level"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/flow/$level/$level.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# A driver with some load, through the hierarchy. A name that is neither a
# pin nor a port counts as loaded, so that it is never passed over.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            return 1
        }
        set pin [sta::get_port_pin $port]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && [$other is_load]} {
            incr loads
        }
    }
    $connected finish
    return [expr {$loads > 0}]
}

if {$spef eq "estimate"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $spef
    set annotation_file [file rootname $::env(CLOCK_SECTION)].annotation
    report_parasitic_annotation -report_unannotated > $annotation_file
    set handle [open $annotation_file]
    set annotation [read $handle]
    close $handle
    file delete $annotation_file

    # A driver without loads, such as a dummy load of the tree (clkload*),
    # has nothing to annotate
    set bare {}
    foreach line [split $annotation \n] {
        if {[regexp {^ (\S+)$} $line -> name] && [loaded $name]} {
            lappend bare $name
        }
    }
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        fail "no driver counts from report_parasitic_annotation"
    }
    if {[llength $bare]} {
        fail "$spef leaves [llength $bare] drivers without full parasitics: [lrange $bare 0 4]"
    }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set macro_sinks {}
foreach inst [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
            lappend macro_sinks SRAMs $pin
        }
    }
}
foreach inst [get_cells -quiet -filter "ref_name == ddc_tile" *] {
    lappend macro_sinks tiles [get_pins [get_full_name $inst]/clk]
}

# A register hangs from a built tree when a buffer or an inverter drives its
# clock net. Before the tree is built, the port or a clock gate drives it.
proc tree_driven {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Latency by clock
# ------------------------------------------------------------------------------

proc latency {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        return ""
    }
    return $arrival
}

proc summary_line {clock group pins skew} {
    set values {}
    foreach pin $pins {
        set value [latency $pin]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return [list [format "%-6s %-10s %6d %9s %9s %9s %9s" $clock $group 0 - - - -] 0]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [format %9s -]
    if {$skew} {
        set spread [format %9.1f [expr {$high - $low}]]
    }
    set untimed [expr {[llength $pins] - [llength $values]}]
    return [list [format "%-6s %-10s %6d %9.1f %9.1f %9.1f %s" $clock $group [llength $values] $low $mean $high $spread] $untimed]
}

set lines {}
lappend lines "Corner $session_corner ($pvt)"
lappend lines [format "%-6s %-10s %6s %9s %9s %9s %9s" clock sinks pins "min ps" "mean ps" "max ps" "skew ps"]
set problems {}
set tree_lines {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {[get_property $clock is_virtual]} {
        continue
    }
    set registers [all_registers -rise_clock $name -clock_pins]
    set falling [all_registers -fall_clock $name -clock_pins]
    if {![llength $registers]} {
        lappend problems "$name reaches no register"
        continue
    }
    if {[llength $falling]} {
        lappend problems "$name reaches [llength $falling] registers on its falling edge"
    }
    set from_tree 0
    foreach pin $registers {
        incr from_tree [tree_driven $pin]
    }
    if {!$from_tree} {
        lappend problems "$name has no clock tree: no register clock net is driven by a buffer or an inverter"
    }

    lassign [summary_line $name registers $registers 1] line untimed
    lappend lines $line
    if {$untimed} {
        lappend problems "$untimed register clock pins of $name have no arrival"
    }
    foreach group {SRAMs tiles} {
        set pins {}
        foreach {kind pin} $macro_sinks {
            if {$kind eq $group && $name in [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} {
                lappend pins $pin
            }
        }
        if {[llength $pins]} {
            lappend lines [lindex [summary_line $name $group $pins 0] 0]
        }
    }
    lappend tree_lines [format "%-6s %6d of %d" $name $from_tree [llength $registers]]
}
lappend lines ""
lappend lines "Registers whose clock net a buffer or an inverter drives"
lappend lines {*}$tree_lines

# Sign-off's clock slew check reads the registers' clock pins alone, so the
# transitions at the macros' clock pins are reported here, not judged
lappend lines ""
lappend lines "Transition at the macros' clock pins, the larger of rise and fall"
lappend lines [format "%-10s %6s %9s %9s  %s" sinks pins "min ps" "max ps" "worst pin"]
foreach group {SRAMs tiles} {
    set values {}
    foreach {kind pin} $macro_sinks {
        if {$kind eq $group} {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                lappend problems "no transition at [get_full_name $pin]"
                continue
            }
            lappend values [list [get_full_name $pin] $slew]
        }
    }
    if {[llength $values]} {
        set values [lsort -real -index 1 $values]
        lappend lines [format "%-10s %6d %9.1f %9.1f  %s" $group [llength $values] \
            [lindex $values 0 1] [lindex $values end 1] [lindex $values end 0]]
    }
}

puts [join $lines \n]
if {[llength $problems]} {
    foreach problem $problems {
        puts "clock_report: $problem"
    }
    fail "$session_corner: [llength $problems] problems"
}

set handle [open $::env(CLOCK_SECTION) w]
puts $handle [join $lines \n]
close $handle
