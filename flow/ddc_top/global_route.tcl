# ==============================================================================
# global_route.tcl  --  top global routing and repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl
source $::env(PROJECT)/flow/ddc_top/hold.tcl
source $::env(PROJECT)/flow/ddc_top/strips.tcl
source $::env(PROJECT)/flow/ddc_top/long_nets.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The tile routes up to M5 and the top up to M7; M1 holds the cells' pins only.
# Clocks keep to the upper layers, which have the lowest resistance.
set top_layer [dict get {ddc_tile M5 ddc_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# M2 and M3 carry most pin access, so they are derated more than the upper
# layers. At the top, M6 and M7 hold no pins: over the tiles they carry only
# the crossings and the top's straps, which global routing already sees as
# blockages, so they are derated by 5% only. At 20% the crossings overflowed
# M6 over the tiles by one track in 1,738 places (attempt 10 of record
# top_route_11; a probe of the same database at 5% read 258 on M6 and 418 on
# M4 against 710 and 1,379).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
if {$level eq "ddc_top"} {
    set_global_routing_layer_adjustment M4-M5 0.20
    set_global_routing_layer_adjustment M6-M7 0.05
} else {
    set_global_routing_layer_adjustment M4-$top_layer 0.20
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $folder/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

# Each repair step runs outside the incremental route, as hold repair inside
# it crashed the router's pin access twice (signal 11 under
# FlexPA::genPatternsGC, run top_route_03). Each step's new cells are then
# settled in their strips and legalised inside an incremental route of their
# own, so that the router follows every move, and the legaliser inside
# repair_hold finds rows for the buffers that repair_design puts over the
# tiles (DPL-0036 in a run).
proc settle_and_legalise {{report {}}} {
    global_route -start_incremental
    settle_strip_cells
    home_repeater_trees
    detailed_placement -max_displacement {2000 200}
    if {$report eq ""} {
        global_route -end_incremental
    } else {
        global_route -end_incremental -congestion_report_file $report
    }
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}

# Slew is repaired to 10% under the limit: in run signoff_08 sign-off read
# 321 to 330 ps at SS on seven nets inside the east strip that this repair
# had left under 320 ps on its estimate
repair_design -slew_margin 10
settle_and_legalise
# Setup and hold repair alternate, each followed by a settle, until both are
# met. Setup repair removes no buffer: in the first runs the 232 it took out
# here were mostly hold buffers, which hold repair then put back. Hold repair
# moved 61 of the tree's hold buffers into the channel on a trial of this
# run's tree database, and settling them back cost setup: in run top_route_07,
# with one setup repair ahead of three hold rounds, setup ended at -341.7 ps.
# The same trial with alternating repairs met both in two rounds (+10.8 ps
# setup, +7.7 ps hold, at 3 threads).
#
# Setup repair here works to 80 ps. The worst lane paths lose about 70 ps
# from this stage to sign-off on the routed database: in the routed trial of
# records top_trials_03, stage 3 to stage 4 of u_lane_2 went from -46 ps to
# -120 ps; in run signoff_02, with a margin of 40 ps, the stage ended at
# +37.8 ps and sign-off read -31.0 ps at SS (u_lane_5, a settings register
# on a gated clock to stage 4's product).
set setup_margin 80

# Hold repair works to 15 ps, as extraction took 6.5 ps from the 8 ps margin
# here in run signoff_02 (+1.5 ps at FF in sign-off)
set hold_margin 15
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 100 -skip_buffer_removal {*}$repair_options
    settle_and_legalise
    repair_hold -hold_margin $hold_margin -max_buffer_percent 30
    settle_and_legalise $folder/reports/congestion_repair.rpt
    if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0} {
        break
    }
}

# Hold repair puts its buffers beside the pin that needs them, and at a tile
# pin that stands in the channel, so the settle moves them to the driver's
# strip, where the last of them drives the long net: in the routed trial of
# records top_trials_03, 90 of the 174 nets over the slew limit had a BUFx2
# hold buffer driving 160 to 290 um. Each weak driver of a long net now gets
# a strong buffer beside it, which keeps the hold buffers' delay.
# The strong buffers take away hold delay that the weak drivers' slow edges
# on the long nets gave: in the clean clone at commit 406be4d, 10 such
# buffers took hold from +8.0 to -29.3 ps. Hold is repaired once more with
# every long net closed to it, so that its buffers go ahead of the strong
# ones, in the strip, and no weak buffer comes to drive a long net again.
#
# The settle after that hold repair can move a hold buffer from beside a far
# pin into its strip, so that it drives a long net after all: in run
# signoff_09 three BUFx2 hold buffers drove 116 to 231 um to tile pins (366
# to 405 ps of slew at SS). Strong buffers and the hold repair behind them
# therefore alternate until no weak driver of a long net is left, three
# rounds at most.
buffer_weak_long_drivers
split_far_loads
upsize_weak_inverters
settle_and_legalise
for {set round 1} {$round <= 3} {incr round} {
    if {[sta::worst_slack_cmd min] < 0.0} {
        set closed {}
        foreach name [long_nets] {
            set net [$block findNet $name]
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend closed $net
            }
        }
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
        foreach net $closed {
            $net setDoNotTouch 0
        }
        settle_and_legalise
    }
    if {[buffer_weak_long_drivers] == 0} {
        break
    }
    settle_and_legalise
}

# Hold repair works on the net that drives the endpoint, so the last round,
# with the long nets closed, cannot add delay to a crossing or tile bus whose
# capture register is clocked late: the routed top of run signoff_04 missed
# hold by up to 13.1 ps at FF on ten crossings (launch 248 ps, capture
# 339 ps) and by 7.4 ps at SS on two tile outputs. Each such endpoint on an
# untouchable net gets a BUFx2 beside its pin, fed by the long net, and the
# hold repair then adds what the short net after it needs.
#
# Hold here reads each long net on its route of this stage, mostly M2 and M3,
# whose wire delay the lifted route on M6 loses: the crossing
# u_cross_east_active_threshold/launch[9] passed this stage with the rest
# and sign-off read -7.9 ps at FF on it (run signoff_09), with 30.5 ps of
# wire on 245 um of M6. An endpoint's slack is therefore judged with the
# long net's present wire delay at the fast corner replaced by an estimate of
# the lifted one, 0.2 r c L^2 at M6's rates over the net's half perimeter
# (25 ps for 245 um, under the 30.5 that sign-off read, so that the estimate
# errs towards more delay added).
set ::capture_correction [dict create]
proc lifted_correction {pin} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        return 0.0
    }
    set wire [expr {min([get_property $pin arrival_min_rise] - [get_property $driver arrival_min_rise], \
                        [get_property $pin arrival_min_fall] - [get_property $driver arrival_min_fall])}]
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set lifted [expr {0.2 * 1.18619e-02 * 1.76146e-01 * $length * $length}]
    return [expr {max(0.0, $wire - $lifted)}]
}

proc capture_hold_buffers {margin} {
    set block [ord::get_db_block]

    # Endpoints and slacks first, since any later query or edit invalidates
    # the path ends
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin + 300}] \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [list [$path_end pin] [get_property $path_end slack]]
    }
    set candidates {}
    foreach end $ends {
        lassign $end pin slack
        set name [get_full_name $pin]
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm $name]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]} {
            continue
        }
        # Registers in the strips only: a buffer at a tile or SRAM pin would
        # be settled into a strip and drive the long wire itself
        if {![[[$iterm getInst] getMaster] isCore]} {
            continue
        }
        set correction [lifted_correction $pin]
        if {$slack - $correction < $margin} {
            lappend candidates [list $pin $name $iterm $correction]
        }
    }

    set added 0
    foreach candidate $candidates {
        lassign $candidate pin name iterm correction
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name capture_hold_$added -net_name capture_hold_${added}_net
        $net setDoNotTouch 1
        lappend ::capture_pins $pin
        dict set ::capture_correction $name $correction
        incr added
    }
    puts "Hold at the ends of untouchable nets: $added capture pins given a BUFx2"
    return $added
}
# The margin at these endpoints is larger: repair here sees the long nets on
# their M2 routes, slower than the M6 that they take once lifted, and on the
# crossings hold fell by 21 ps (run signoff_04, +8.3 to -13.1 ps at FF) and
# 29 ps (run signoff_05, +14.7 to -14.0 ps) from this stage to sign-off.
# The lifted estimate above stands in for that loss, so the margin is 20 ps,
# the stage's own 15 and 5 for the estimate (45 ps without the estimate
# up to run signoff_09). Every endpoint of an untouchable net within it
# gets its BUFx2, and then one more BUFx2 ahead of its pin in each round
# while it stays within that margin, up to four rounds. Hold repair itself cannot be held to
# these pins: with every other net closed it found the worst endpoint
# unrepairable and stopped without a change (a trial of this stage).
proc pad_capture_hold {margin} {
    set block [ord::get_db_block]
    set added 0
    for {set round 1} {$round <= 4} {incr round} {
        set short {}
        foreach pin $::capture_pins {
            set path [find_timing_paths -path_delay min -to $pin]
            if {[llength $path] == 0} {
                error "Hold at the ends of untouchable nets: no hold path to [get_full_name $pin]"
            }
            set correction [dict get $::capture_correction [get_full_name $pin]]
            if {[get_property $path slack] - $correction < $margin} {
                lappend short $pin
            }
        }
        puts "Hold at the ends of untouchable nets: round $round, [llength $short] of [llength $::capture_pins] pins within $margin ps"
        if {[llength $short] == 0} {
            break
        }
        foreach pin $short {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name capture_pad_$added -net_name capture_pad_${added}_net
            incr added
        }
        settle_and_legalise
    }
    puts "Hold at the ends of untouchable nets: $added more BUFx2 ahead of capture pins"
}
set capture_margin 20
set ::capture_pins {}
if {[capture_hold_buffers $capture_margin] > 0} {
    settle_and_legalise
    pad_capture_hold $capture_margin
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "Max slew violations: [sta::max_slew_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

# The slews above still see the long nets on their M2 routes. Their guides
# now move to M6 and M7, which detailed routing follows. They keep the
# minimum width: with the longest of them (167 nets of 270 um or more, or
# 420 of 200 um or more) on a rule of 0.16 um, the long nets' routing session
# stopped with GRT-0228 (edge usage 906 and 910 against the router's limit of
# 800) in trials, and so did it with three times the spacing on the nets of
# 200 um or more (usage 806); given after that session, for the detailed
# router alone, the rules made its first pass five times slower, with 14,169
# markers at 30% against 2,600 (trial record top_trials_05). Twice the
# spacing on M6 alone for the nets of 200 um or more, after that session, is
# an option (FLOW_LONG_SPACING, long_nets.tcl), off by default. Closing
# every other M6 track over the tiles, with the session given half of M6
# there, pushed the long nets into the channel and onto M5 in the strips:
# in run signoff_10 132 long nets read over 320 ps at SS (21 in run
# signoff_09), up to 774.6 ps, and the east clock feed ran 453 um in place
# of 260 (record top_trials_09).
lift_long_nets $folder

write_guides $folder/global_route.guide
write_db $folder/global_route.odb
