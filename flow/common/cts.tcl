# ==============================================================================
# cts.tcl  --  clock tree, setup and hold repair
# ==============================================================================

source $::env(PROJECT)/flow/common/views.tcl

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Large LVT buffers on M5 keep the insertion delay and the clock slew low
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf   BUFx12f_ASAP7_75t_L \
    -buf_list   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/flow/$level/$level.sdc
set_propagated_clock [all_clocks]

settle_strip_cells
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold keeps 10 ps in hand because a tile reads 4 to 6 ps worse inside the top
# than alone, and the flow's placement parasitics are rougher than extraction
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 200 {*}$repair_options
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
settle_strip_cells
detailed_placement -max_displacement {2000 200}
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect

write_db $folder/cts.odb
