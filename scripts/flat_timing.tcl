# ==============================================================================
# flat_timing.tcl  --  top and tiles timed flat, one corner and mode
# ==============================================================================

# Run as: FLAT_CORNER=slow|typical|fast FLAT_MODE=func|shift FLAT_OUT=DIR
#         [FLAT_TILE_NETLIST=V] [FLAT_TOP_NETLIST=V] [FLAT_TILE_SPEF=F]
#         [FLAT_TOP_SPEF=F] [FLAT_PLACED_TOP=1] sta -no_init -exit scripts/flat_timing.tcl
# Writes its reports and result.txt into FLAT_OUT and exits 1 when it cannot
# time the design. In a path, {corner} stands for slow, typical or fast and
# {pvt} for SS, TT or FF, for SPEF files written per corner.
# FLAT_PLACED_TOP=1 takes a top without clock tree or SPEF. Its nets then get
# no parasitics and every clock stays ideal, which serves only to try the
# script before the top is routed.

set project  [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner       [setting FLAT_CORNER ""]
set mode         [setting FLAT_MODE ""]
set out          [setting FLAT_OUT ""]
set tile_netlist [setting FLAT_TILE_NETLIST $project/build/ddc_tile/final.v]
set top_netlist  [setting FLAT_TOP_NETLIST  $project/build/ddc_top/final.v]
set tile_spef    [setting FLAT_TILE_SPEF    $project/build/ddc_tile/final.spef]
set top_spef     [setting FLAT_TOP_SPEF     $project/build/ddc_top/final.spef]
set path_count   [setting FLAT_PATHS 20]
set placed_top   [expr {[setting FLAT_PLACED_TOP 0] eq "1"}]

set corner_suffix [dict create slow SS typical TT fast FF]
if {![dict exists $corner_suffix $corner]} {
    fail "FLAT_CORNER must be slow, typical or fast, not '$corner'"
}
set pvt [dict get $corner_suffix $corner]
foreach name {tile_netlist top_netlist tile_spef top_spef} {
    set $name [string map [list "{corner}" $corner "{pvt}" $pvt] [set $name]]
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not '$mode'"
}
if {$out eq ""} {
    fail "FLAT_OUT is not set"
}
set inputs [list $tile_netlist $top_netlist $tile_spef]
if {!$placed_top} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# One corner a session, because the ASAP7 corners differ in their arcs (the
# fast RVT SIMPLE library is a later release) and OpenSTA fits every later
# corner to the arcs of the first one read
if {[info commands suppress_message] ne ""} {
    source $platform/liberty_suppressions.tcl
}
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}

# Both SRAM views are typical only, so every corner reads the same file
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design ddc_top} message]} {
    fail "link: $message"
}

# Taps, decaps and fillers have no Liberty and stay black boxes. Any other
# black box is a cell or module that the netlists or libraries lack.
set missing {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
        continue
    }
    set name [get_property $cell ref_name]
    if {![string match TAPCELL_* $name] && ![string match DECAP* $name] && ![string match FILLER* $name]} {
        dict lappend missing $name [get_full_name $cell]
    }
}
if {[dict size $missing]} {
    fail "no Liberty or module for [dict keys $missing]"
}

set tiles [get_cells -quiet -filter "ref_name == ddc_tile" *]
set srams [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $tiles] != 8 || [llength $srams] != 10} {
    fail "the top holds [llength $tiles] tiles and [llength $srams] SRAMs, not 8 and 10"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# Each tile copy takes the tile's own SPEF under its instance name. The top's
# SPEF must come first, because a tile SPEF read after it joins each tile port
# net to the top net that it belongs to, while one read before it leaves the
# two apart and the boundary drivers only partly annotated.
proc read_parasitics {} {
    global tiles tile_spef top_spef placed_top
    if {!$placed_top} {
        read_spef $top_spef
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
}
read_parasitics

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC's set_load is timed wrongly on nets annotated before it, so every
# SPEF is read again after the constraints
set ::env(SIGNOFF_MODE) $mode
if {!$placed_top} {
    set ::clock_tree_built 1
}
read_sdc $project/flow/ddc_top/ddc_top.sdc
if {!$placed_top} {
    set_propagated_clock [all_clocks]
}
read_parasitics

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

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

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set handle [open $out/annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no driver counts in $out/annotation.rpt"
}

# Drivers stand one space in, the loads that a partial network lacks two.
# A driver without loads, such as a dummy load of a clock tree (clkload*),
# has nothing to annotate and is left out.
set listed 0
set unannotated 0
set in_tiles 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    incr listed
    if {![loaded $name]} {
        continue
    }
    incr unannotated
    if {[string match u_tile_* $name]} {
        incr in_tiles
    }
}
if {$listed != $bare + $partial} {
    fail "$out/annotation.rpt lists $listed drivers, not [expr {$bare + $partial}]"
}

# ------------------------------------------------------------------------------
# Clocks reach every register
# ------------------------------------------------------------------------------

# An unclocked register means that a tile's clock did not link through, so it
# fails the session. Unconstrained endpoints are listed for reading only.
proc warned_count {file} {
    set handle [open $file]
    set count 0
    foreach {match number} [regexp -all -inline {There (?:is|are) (\d+) } [read $handle]] {
        incr count $number
    }
    close $handle
    return $count
}
check_setup -verbose -no_clock > $out/unclocked.rpt
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set unclocked     [warned_count $out/unclocked.rpt]
set unconstrained [warned_count $out/unconstrained.rpt]
if {$unclocked} {
    fail "$unclocked register clock pins have no clock, see $out/unclocked.rpt"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 1000 -sort_by_slack -format end -digits 1 > $out/setup_end.rpt
report_checks -path_delay min -group_path_count 1000 -sort_by_slack -format end -digits 1 > $out/hold_end.rpt
report_clock_skew -digits 1 > $out/skew.rpt

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival over every register of the
# flat design, the tiles' included
set means {}
foreach clock {clk pclk} {
    lappend means [format %.1f [mean_clock_arrival $clock]]
}

set parasitics [expr {$placed_top ? "placed_top" : "extracted"}]
set result [format "%-6s %-8s setup_wns %9.1f setup_tns %11.1f hold_wns %9.1f hold_tns %11.1f unannotated %d in_tiles %d unconstrained %d mean_clk %s mean_pclk %s parasitics %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $in_tiles $unconstrained {*}$means $parasitics]
set handle [open $out/result.txt w]
puts $handle $result
close $handle
puts "flat_timing: $result"
