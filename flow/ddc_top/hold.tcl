# ==============================================================================
# hold.tcl  --  hold repair across the top's unrepeated nets
# ==============================================================================

# Hold repair puts its buffers beside the pin that needs them, which is always
# in a strip, so the unrepeated nets are opened to it meanwhile
proc repair_hold {args} {
    set untouchable {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend untouchable $net
            $net setDoNotTouch 0
        }
    }
    repair_timing -hold {*}$args
    foreach net $untouchable {
        if {![catch {$net getName}]} {
            $net setDoNotTouch 1
        }
    }
}
