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
# The lane slices follow from the area of each slice after synthesis. Release 1.2's netlist gave
# 79.041333005 um, and a new base keeps that floorplan's macro places, so the width stays.
set base_lane_width 79.041333005
# Release 1.2's core, 372.6 x 74.52 um
set base_core_rows 276
set base_core_sites 6900

# Slot port fence
# The slot port registers and the gates next to them are fenced under the macro row at the east
# end. Rev A's slot pins are on the east edge beside the fence and rev B's on the north edge
# above it, over lane 3's east macro, so both reach the same registers over short wires.
set slot_port_pattern {^g_lane\\?\[[0-9]\\?\]\.u_slot_out\.}
set slot_fence_width 24.0
# The scan flops that replace the registers after the floorplan are a third larger, so the fence
# is sized for 40% of its rows and ends about 55% full.
set slot_fence_density 0.4
set slot_cone_depth 8
# Nets with more loads than this (the core reset) end the search for gates
set slot_cone_fanout 32

# Pins
# The floorplan places release 1.2's pins from flow/base_pins.tcl, and the floorplan check holds
# them to these spans.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_span 6.0
# Rev A slot pins: east edge, from the macro row down
set slot_pin_span 12.0
# Rev B slot pins: north edge, from the core's east end westward, on M5 tracks
set revb_slot_pin_span 16.0
set revb_slot_pin_pitch 0.384

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set macro_pin_layer M5
set macro_pin_strip 0.12

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 2.7
set m7_width 0.544
set m7_pitch 21.6
set macro_m5_pitch 2.7
set m6_m7_cut_pitch {0.34 0.08}
set m5_m6_via_rule M6_M5widePWR1p152
set macro_min_straps 2

# Scan
set scan_chains 16
set scan_apb_chain 15
set scan_exclude {u_core_reset_sync.* u_apb_reset_sync.*}
set sync_first_stage {*.stage1*}

# Spare cells
# One island holds these cells, regular Vt, with every input on a tie-low cell of its own row.
# The flop is the design's scan flop, which resets through its D input like every other flop.
set spare_prefix spare_
set spare_mix {
    SDFHx1_ASAP7_75t_R 4
    INVx2_ASAP7_75t_R 4
    NAND2x1_ASAP7_75t_R 3
    NOR2x1_ASAP7_75t_R 3
    AND2x2_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 1
    NAND3x1_ASAP7_75t_R 2
    NOR3x1_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_rows 4
# Islands stand on a staggered grid, at most 40 um apart along a line and 20 um between lines,
# each line shifted by half a step. The pitches are stretched to end on the core's edges, which
# leaves every point of this core within 18.6 um (Manhattan) of a grid point. An island that
# must move off its point to find free rows can open a gap in the reach, and such gaps get
# islands of their own.
set spare_reach 20.0
set spare_pitch_x 40.0
set spare_pitch_y 20.0
set spare_search 6.0
# The APB registers' box by the west pins gets islands halfway between the grid's lines as well.
set spare_register_pins apb_*
set spare_register_reach 40.0
# Islands keep this far from the pin edges of the register files and from the north edge, where
# the register files' pin logic, clock gates and branch buffers stand.
set spare_macro_clearance 5.0

# Placement
set place_density 0.62

# Repair
set setup_margin 0.0
set wns_goal -45

# Corners after the clock tree
# The register files have only a typical view, which stands in at both corners. The kit has a
# second, newer FF file of the RVT simple cells, and the older one is taken, as it matches the
# SS and TT views.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
lappend fast_libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

# Clock tree
# Clock wires are estimated as M5. The platform's figure for them is nearly three times as
# resistive.
set clock_estimate_layer M5
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx16f_ASAP7_75t_L
set macro_branch_cell BUFx16f_ASAP7_75t_L
# A macro clock pin loads 25 fF, which gave 385 ps of slew behind the synthesised ICGx1.
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set macro_gate_pattern {\.u_(rd|wr)_gate\.u_icg$}
set port_buffer_cell BUFx4_ASAP7_75t_R
# Registers that take an input port through a short path are clocked this far ahead of the
# mean arrival (ps, slow corner). Ahead of the tree their hold from the ports reads about -10 ps at
# the fast corner, their setup from the ports over 250 ps under rev B's budgets, and their own
# outputs reach the next registers with 20 ps or more of hold.
set port_register_lead 30
set port_hold_limit 15
# Leads of the registers behind them, tier by tier (ps, slow corner). r0_vertex, r1_vertex and
# r2_vertex share half the lead, so that they share leaves of the tree, and the step back to the
# mean falls on the paths into the staging bounds, which pass through their compare logic. With
# r1_vertex at the mean arrival, the tree put r0 and r1 some 15 ps apart at the fast corner, and
# hold repair buffered 269 of their 448 links in release 1.4; with r2_vertex there, 187 of the
# links from r1_vertex (trial c2).
set behind_leads {15 15 15}
set behind_hold_limit 25

# Repair after the tree
# Setup repair aims past zero, since the routes and the router's extraction still move the
# worst paths by some 20 ps either way. At 20 ps the base of release 1.4 kept +39.3 ps at
# sign-off and the vertex inputs +66.4 ps (trial l6), and at 35 ps +61.4 and +90.9 ps for 0.3%
# more cell area (trial t7). Hold repair keeps the same margin on the setup of the paths that it
# lengthens.
set clock_setup_margin 35
# Slew and load margins cover the step to sign-off's extraction, which read 14 pins up to
# 1.1% over the 320 ps limit with a slew margin of 10%.
set slew_margin 20
set cap_margin 10
# Most hold repair is on the vertex inputs, whose earliest data arrive with the mean clock. The
# kit's delay cells, barred with the other weak cells, do it with a third fewer cells.
set hold_margin 10
# After the tree, hold is repaired only where it fails. Cells that padded met paths on placement
# estimates were found at sign-off with 30 ps and more of slack in release 1.0.
set tree_hold_margin 0
# On the routed and extracted layout, hold is repaired to 12 ps. Sign-off read hold up to 6.8 ps
# worse than the router's extraction on release 1.0's layout (ports, and 4.8 ps elsewhere), and
# the 5.2 ps that release 1.0 kept at the fast corner is kept on top.
set routed_hold_margin 12
# Setup is repaired on the routed layout to 15 ps, so that rev B's ECO, which repairs to 10 ps,
# finds nothing to do on paths that the pin move leaves alone and adds no cell to the base layers.
set routed_setup_margin 15
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill, with a filler of each flavour so that every gap takes its neighbours' implant
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
