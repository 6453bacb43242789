# Layout settings of nechako_vtc, by stage

# Kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeregfile_64x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
lappend slow_libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DHL* DLL*}
# Repairs add no SLVT cells, which the specification caps at 32% of all cells
set repair_dont_use {*_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan
set target_utilization 0.47
set aspect_ratio 5.0
set core_margin 2.16
set lane_count 4
# Flattened names keep the hierarchy, with the generate index escaped or not
set lane_pattern {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.}
set lane_macro_pattern {^g_lane\\?\[%d\\?\]\.u_lane\.%s\.u_macro$}
# Macro rows cut at this margin; the back-to-back gap between pairs is covered by it
set macro_halo 1.08
set back_gap [expr {2 * $macro_halo}]
# Rows beside a macro shorter than 14 um get no tap cell, so a pin channel keeps at least this much row
set channel_min_row 16.0
set tap_distance 25
set lane_macros {u_stage_xy u_stage_zw u_remap u_tri}
set lane_orients {MY R0 MY R0}
set fifo_macros {{^u_writer\.u_fifo_lo\.u_macro$} {^u_writer\.u_fifo_hi\.u_macro$}}
set fifo_orients {MY R0}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_span 6.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 21.6
set macro_m5_pitch 2.7
set m6_m7_cut_pitch {0.34 0.08}
set macro_min_straps 2

# Scan
set scan_chains 16
set scan_apb_chain 15
set scan_exclude {u_core_reset_sync.* u_apb_reset_sync.*}
set sync_first_stage {*.stage1*}

# Placement
set place_density 0.62

# Repair
set setup_margin 0.0
set wns_goal -45
