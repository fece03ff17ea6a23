# ==============================================================================
# clone_report.tcl  --  cloned registers and their loads in a database
# ==============================================================================

# Run as: CLONE_DB=DATABASE CLONE_REPORT=FILE openroad -exit -no_init scripts/clone_report.tcl
# Every failure, a missing input or a database without clones included,
# exits with status 1 and leaves no report.

proc fail {message} {
    puts "clone_report: FAIL $message"
    exit 1
}

foreach name {CLONE_DB CLONE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database [file normalize $::env(CLONE_DB)]
set report   $::env(CLONE_REPORT)
file delete $report
if {![file readable $database]} {
    fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
    fail "cannot open $database: $message"
}
set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clones by name
# ------------------------------------------------------------------------------

# The cloning step names the copies of register R as R_clone1, R_clone2 and so
# on, and the inverter of a group's inverted loads as R_cloneN_q_inverter.
# Timing repair names its own gate copies cloneN with no register before them,
# so those never match.
set originals [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(.+)_clone([0-9]+)$} [$inst getName] -> original index]} {
        continue
    }
    if {[$block findInst $original] eq "NULL"} {
        fail "[$inst getName] has no original $original in $database"
    }
    dict lappend originals $original [list $index $inst]
}
if {[dict size $originals] == 0} {
    fail "no cloned register (name ending _cloneN) in $database"
}

# ------------------------------------------------------------------------------
# Loads of a driver
# ------------------------------------------------------------------------------

# The walk goes through every buffer, and through the inverters of the
# driver's own module, as the cloning step does. An SI pin reached at the
# register's own polarity is the next flop of its scan chain, not a load.
proc walk_loads {net module polarity depth result} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set buffer [string match BUF* $master]
        set invert [expr {[string match INV* $master] && [$inst getModule] eq $module}]
        if {$buffer || $invert} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set result [walk_loads [$output getNet] $module \
                        [expr {$invert ? 1 - $polarity : $polarity}] [expr {$depth + 1}] $result]
                }
            }
        } elseif {$pin eq "SI" && $polarity == 0} {
            dict lappend result successors "[$inst getName]/SI"
        } else {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            dict lappend result loads [list $x $y $polarity $depth]
        }
    }
    foreach bterm [$net getBTerms] {
        dict lappend result ports [$bterm getName]
    }
    return $result
}

proc driver_row {inst} {
    global dbu
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        fail "[$inst getName] has no connected QN output"
    }
    set walk [walk_loads [$output getNet] [$inst getModule] 0 0 \
        [dict create loads {} successors {} ports {}]]
    set loads [dict get $walk loads]
    if {[llength $loads] == 0} {
        fail "[$inst getName] drives no load"
    }
    set xs [lmap load $loads {expr {[lindex $load 0] / double($dbu)}}]
    set ys [lmap load $loads {expr {[lindex $load 1] / double($dbu)}}]
    lassign [$inst getLocation] x y
    return [dict create \
        name       [$inst getName] \
        cell       [[$inst getMaster] getName] \
        x          [expr {$x / double($dbu)}] \
        y          [expr {$y / double($dbu)}] \
        loads      [llength $loads] \
        inverted   [llength [lsearch -all -index 2 $loads 1]] \
        depth      [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 3}]] \
        centroid   [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
        box        [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                         [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
        successors [dict get $walk successors] \
        ports      [dict get $walk ports]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "# Generated by scripts/clone_report.tcl from $database"
lappend lines "Cloned registers of $level"
lappend lines ""
lappend lines "Loads are counted through buffers and through the inverters of the"
lappend lines "driver's module. Inverted counts the loads reached through an odd number"
lappend lines "of inverters, depth the most buffers and inverters before a load."

set clone_count 0
set load_total  0
foreach original [lsort -dictionary [dict keys $originals]] {
    set copies [lsort -integer -index 0 [dict get $originals $original]]
    set drivers [list [$block findInst $original]]
    foreach copy $copies {
        lappend drivers [lindex $copy 1]
    }
    set rows [lmap driver $drivers {driver_row $driver}]
    set loads [tcl::mathop::+ {*}[lmap row $rows {dict get $row loads}]]
    incr clone_count [llength $copies]
    incr load_total $loads

    # The cloning step links each clone into the chain after the driver
    # before it, so a chain in clone order leaves only the last successor
    set chain "original, then clone 1 to [llength $copies]"
    set names [lmap row $rows {dict get $row name}]
    set ports {}
    foreach row $rows next [lrange $names 1 end] {
        set successors [dict get $row successors]
        lappend ports {*}[dict get $row ports]
        if {$next ne "" && $successors ne [list $next/SI]} {
            set chain "not in clone order"
        }
    }
    set last [dict get [lindex $rows end] successors]
    set module [[[$block findInst $original] getModule] getName]

    lappend lines ""
    lappend lines [format "%-16s %s" "register" $original]
    lappend lines [format "%-16s %s" "level" $level]
    lappend lines [format "%-16s %s" "module" $module]
    lappend lines [format "%-16s %d, %d loads in all" "clones" [llength $copies] $loads]
    lappend lines [format "%-16s %s" "scan chain" $chain]
    lappend lines [format "%-16s %s" "chain successor" [expr {[llength $last] ? [join $last {, }] : "none"}]]
    if {[llength $ports] > 0} {
        lappend lines [format "%-16s %s" "ports" [join $ports {, }]]
    }
    lappend lines ""
    lappend lines [format "  %-36s %-20s %8s %8s %6s %9s %6s %17s %35s" \
        driver cell "x um" "y um" loads inverted depth "centroid x, y um" "load box x0, y0, x1, y1 um"]
    foreach row $rows {
        lassign [dict get $row centroid] centre_x centre_y
        lassign [dict get $row box] x0 y0 x1 y1
        lappend lines [format "  %-36s %-20s %8.3f %8.3f %6d %9d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
            [dict get $row name] [dict get $row cell] [dict get $row x] [dict get $row y] \
            [dict get $row loads] [dict get $row inverted] [dict get $row depth] \
            $centre_x $centre_y $x0 $y0 $x1 $y1]
    }
}
lappend lines ""
lappend lines [format "Clones %d, registers cloned %d, loads %d" $clone_count [dict size $originals] $load_total]

set text [join $lines \n]
puts $text
file mkdir [file dirname $report]
set handle [open $report.partial w]
puts $handle $text
close $handle
file rename -force $report.partial $report
