# ==============================================================================
# ddc_tile.sdc  --  tile constraints for every mode
# ==============================================================================

# Mode comes from sign-off, else from the flow. The flow mode keeps the func
# clock and leaves scan_enable free, so that repair also sees the shift paths. The abstract mode is func without port drivers, because the
# timing model would count a driver into every arc.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode func
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation: scan idle. In shift, scan_enable stays free so that
# the change to capture is timed.
if {$sdc_mode in {func abstract}} {
    set_case_analysis 0 [get_ports scan_enable]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Every output drives up to about 240 um of top wire on M6 and M7, measured
# at up to 0.25 fF/um where buses run side by side, to a top register
if {$sdc_mode ne "abstract"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 60 $outputs

# A feedthrough drives one hop of top wire to the next tile in its row: 3.7
# to 11.3 fF of wire in run signoff_08, and about 1.5 fF of pin
set_load 15 [get_ports *_thru*]

# ------------------------------------------------------------------------------
# Column, coefficient, configuration and prediction ports
# ------------------------------------------------------------------------------

# Budgets against the top registers around the tile, at SS with 5% derate:
#   input   top LVT clock-to-output about 95 ps, 250 um of M6 about 50 ps, slew
#           degradation and skew across the spine about 60 ps; 300 ps keeps
#           40 ps in hand
#   output  250 um of M6 about 50 ps, top setup about 30 ps, uncertainty 30 ps
#           and skew about 60 ps; 300 ps keeps over 100 ps in hand
# Least input delays:
#   col_*, coef_*, cfg_*  a top register at the strip's edge through a
#           BUFx16f, over 35 ps at FF, directly or through the feedthroughs
#           of the tiles before it in its row, which only add delay: 30 ps.
#           Hold beyond that is repaired once at the top, not in each tile.
#   scan_in, scan_enable  straight from the top's ports, whose least input
#           delay is 0: 0.
#   rst_n   a reset-stage register beside the tile, with no buffer that the
#           top has to keep: 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In the flow's own mode scan_enable is free only so that the shift paths get
# hold repair. Its setup belongs to shift mode at 10 ns, so there it has no
# budget of its own, and setup repair spends nothing on its tree.
set scan_enable_max 300
if {$sdc_mode eq "flow"} {
    set scan_enable_max 0
}
set data_inputs {}
set direct_inputs {}
foreach port $inputs {
    set name [get_full_name $port]
    if {$name eq "scan_enable"} {
        continue
    } elseif {$name eq "rst_n" || [string match {scan_in*} $name]} {
        lappend direct_inputs $port
    } else {
        lappend data_inputs $port
    }
}

set_input_delay  {*}$outside -max 300 $data_inputs
set_input_delay  {*}$outside -min 30  $data_inputs
set_input_delay  {*}$outside -max 300 $direct_inputs
set_input_delay  {*}$outside -min 0   $direct_inputs
set_input_delay  {*}$outside -max $scan_enable_max [get_ports scan_enable]
set_input_delay  {*}$outside -min 0   [get_ports scan_enable]
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0   $outputs

# The feedthroughs are timed at the top, where tiles 3 and 7 take their
# shared inputs through three of them. In the flow's own mode they keep
# 100 ps of output budget only, or setup repair spends the stage margin on
# them: at 300 ps it upsized 1,161 cells and swapped 767 to a faster Vt,
# against 260 and 506 without feedthroughs.
if {$sdc_mode eq "flow"} {
    set_output_delay {*}$outside -max 100 [get_ports *_thru*]
}
