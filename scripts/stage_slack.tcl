# ==============================================================================
# stage_slack.tcl  --  worst setup slack of each tile stage
# ==============================================================================

# Run as: STAGE_DB=DATABASE STAGE_REPORT=FILE [STAGE_ROUTED=1] [STAGE_SPEF=FILE]
#         openroad -exit -no_init scripts/stage_slack.tcl
# Every failure, a missing input included, exits with status 1.

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set balance_limit 120.0
set arithmetic_stages {2 3 4 5 6 7 8 9 10 11 12 13}

proc fail {message} {
    puts "stage_slack: FAIL $message"
    exit 1
}

foreach name {STAGE_DB STAGE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(STAGE_DB)
set report   $::env(STAGE_REPORT)
set routed   [expr {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED) eq "1"}]
if {![file readable $database]} {
    fail "cannot read $database"
}

# ------------------------------------------------------------------------------
# Libraries, design and constraints
# ------------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

if {[catch {read_db $database} message]} {
    fail "cannot open $database: $message"
}
if {[[ord::get_db_block] getName] ne "ddc_tile"} {
    fail "$database holds [[ord::get_db_block] getName], not ddc_tile"
}

# A routed tile has its clock tree, whose latencies the port budgets follow
set ::env(SDC_MODE) func
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $project/flow/ddc_tile/ddc_tile.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {!$routed} {
    estimate_parasitics -placement
} elseif {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set wired 1
            break
        }
    }
    if {!$wired} {
        fail "$database has no signal wires to extract; give STAGE_SPEF"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# ------------------------------------------------------------------------------
# Endpoints by stage
# ------------------------------------------------------------------------------

# The scan pins SI and SE carry only the chain and the shift enable, which
# func mode holds idle, so only functional data pins are stage endpoints.
set worst [dict create]
set total [dict create]
set count [dict create]
set untimed {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] in {SI SE}} {
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {(?:^|[./])stage([0-9]{2})_} $instance -> number]} {
        set stage [format %02d [scan $number %d]]
    } else {
        set stage other
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend untimed [get_full_name $pin]
        continue
    }
    dict incr count $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
    }
    if {![dict exists $total $stage]} {
        dict set total $stage 0.0
    }
    if {$slack < 0} {
        dict set total $stage [expr {[dict get $total $stage] + $slack}]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Worst setup slack by stage, func mode, slow corner (SS), [expr {$routed ? {routed} : {placed}}]"
lappend lines "Database: [file normalize $database]"
lappend lines ""
lappend lines [format "%-8s %10s %18s %12s" stage endpoints "worst slack ps" "TNS ps"]
foreach stage [lsort [dict keys $worst]] {
    lappend lines [format "%-8s %10d %18.1f %12.1f" $stage [dict get $count $stage] \
        [dict get $worst $stage] [dict get $total $stage]]
}
lappend lines ""

# ------------------------------------------------------------------------------
# Balance of the arithmetic stages
# ------------------------------------------------------------------------------

set missing {}
set slacks {}
foreach number $arithmetic_stages {
    set stage [format %02d $number]
    if {[dict exists $worst $stage]} {
        lappend slacks [dict get $worst $stage]
    } else {
        lappend missing $stage
    }
}

set status 0
if {[llength $missing] > 0} {
    lappend lines "Arithmetic stages without timed endpoints: $missing"
    set status 1
} else {
    set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
    lappend lines [format "Spread of worst slack over stages 02 to 13: %.1f ps (limit %.0f ps)" $spread $balance_limit]
    if {!$routed} {
        lappend lines "The balance rule applies to the routed tile and is not judged here."
    } elseif {$spread > $balance_limit} {
        lappend lines "Balance rule FAILS."
        set status 1
    } else {
        lappend lines "Balance rule passes."
    }
}

# A data pin without a path is tied off by synthesis; the flow's own check
# reports pins that lack a constraint.
foreach pin $untimed {
    lappend lines "Untimed data pin (no path): $pin"
}

set text [join $lines \n]
puts $text
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle $text
close $handle

if {$status != 0} {
    fail "see $report"
}
