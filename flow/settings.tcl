# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set vt_flavors {R L SL}
set tap_master TAPCELL_ASAP7_75t_R
# Repair keeps off SLVT, whose share of cells synthesis already spends, and off
# flops without a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASR* DFFL* *_SL}
set thread_count 4

# FLOORPLAN: OUTLINE
# The core is sized from the base's cell area at the target utilization,
# measured over the core less macros and halos (flops at their scan twins,
# taps estimated as tapcell places them), and is frozen at the figures that
# the floorplan stage printed with core_width_frozen 0 on the base netlist
# (plan, section Core size). Both revisions use the frozen core; set
# core_width_frozen to 0 to let the stage size it again. The die is at most
# the chip's allotment of 33,650 um2 (the locked limits), with the plan's
# margin of 1.08 um on all sides.
set core_utilization 0.50
set core_aspect 4.0
set core_margin 1.08                    ;# die to core, all sides: 20 sites, 4 rows
set core_width_frozen 354.618           ;# 6,567 sites
set core_height_frozen 88.83            ;# 329 rows
set band_height 14.0                    ;# pin register band above and below the macro row

# FLOORPLAN: MACRO ROW
set macro_halo 2.0
set tag_master fakeram_256x64
set buffer_master fakeram7_64x256
set register_corner_width 8.0           ;# west of T0
set tag_channel 6.0                     ;# between the pins of a facing pair
set tag_back_gap [expr {2 * $macro_halo}]
set buffer_channel 12.0                 ;# read mux and write register of the buffer pair
set response_field_width 18.0           ;# tracker and response logic, east tag group to buffer pair
set cluster_min_width 20.0              ;# west and east logic clusters
set tag_orientations {MY R0 MY R0 MY R0 MY R0}
set buffer_orientations {R180 MX}

# FLOORPLAN: PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_track_offset 0.012               ;# M4 and M5 tracks alike
set pin_track_pitch 0.048
set pin_width 0.024
set pin_length 0.240
set pin_max_pitch 2.0
# Each entry names a region of the edge and the port prefixes placed there in
# order, west to east on the long edges and north to south on the west edge.
# The long edges are split at the east tag group and at the buffer pair, the
# west edge at clk_core.
set pin_plan(north) {
  {west lnk_snp lnk_req lnk_gnt}
  {response lnk_rsp}
  {data lnk_dat}
}
set pin_plan(south) {
  {west l2_req l2_gnt}
  {response l2_snp l2_rsp}
  {data l2_dat}
}
set pin_plan(west) {
  {north reg_ clk_reg rst_reg_n}
  {centre clk_core}
  {south rst_core_n scan_en test_mode scan_in scan_out}
}
set pin_edges {north lnk_ south l2_ west {reg_ clk_ rst_ scan_ test_mode}}

# FLOORPLAN: TAPS
set tap_distance 25

# SCAN
set scan_swap_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_twin_format SDFHx%s_ASAP7_75t_%s
set scan_enable_port scan_en
set scan_chain_count 16

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
# The M5 offset puts a strap of each net in the channel between the buffer
# pair, whose rows would otherwise reach VDD only through M6 (checked after
# the grid is built). At a 21.6 um pitch above M6, a tag RAM that no strap of
# a net crossed dropped 38 mV on that net (runs/ir_drop.rst).
set strap_m5 {0.12 10.8 channel}        ;# width pitch offset (channel: see pdn_grid.tcl)
set strap_m6 {0.288 10.8 0.513}
set strap_m7 {0.544 10.8 2.0}
set strap_m8 {1.6 10.8 4.0}
set strap_m9 {1.6 10.8 8.0}
set macro_strap_m5 {0.12 2.7 1.0}
# V6 and V7 cuts want 45 nm of space and V8 57, which pdngen's default arrays miss.
set cut_pitch_v6 0.078
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114
set power_pin_layer M9

# ROUTING LAYERS
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4

# PLACEMENT
# At 0.62 the bands beside the buffer pair filled up, and after the clock tree
# and its repairs global routing overflowed at the macros' edges.
set place_density 0.55

# SPARE CELLS (plan, section Spare cells)
# Each group: the gates that a control fix takes, with their count, one scan
# flop of the core registers' type and one tie cell, all in RVT.
set spare_gates {NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 INVx1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1 BUFx2 1 HB1xp67 1}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_flavor R
set spare_pitch_um {21.0 17.8}          ;# grid pitch, x and y, every other line shifted by half
set spare_reach_um 15.0                 ;# every clk_core register within this of a group's centre
set spare_aim_um 14.0                   ;# fill-in aims nearer, for legalization's moves
set spare_search_um 8.0                 ;# farthest a group moves from its place
# Register sets whose control a late change is expected to join: one more
# group at each set's centre. The walker exists in the final only.
set spare_focus {
  register-file {u_reg_file.ctrl_* u_reg_file.flush_* u_reg_file.rdata*}
  flush-walker {g_flush.u_flush_walker.busy* g_flush.u_flush_walker.walking* g_flush.u_flush_walker.done*}
}
