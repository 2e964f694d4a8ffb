# ============================================================================
# config.tcl : settings of the slice's physical flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------
set design_name   tpe_slice
set build_dir     [env_or SLICE_BUILD_DIR build/tpe_slice]
set netlist_file  [env_or SLICE_NETLIST build/tpe_slice/synth/tpe_slice.v]
set sdc_file      [env_or SLICE_SDC constraints/tpe_slice_1ghz.func.sdc]
set thread_count  4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram7_64x256}

# Flavors that the netlist and the repairs may use; SLVT is capped at 35%
set cell_flavors  {R L SL}

set cell_lefs  {}
set cell_libs  {}
foreach flavor $cell_flavors {
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib} {
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}

set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Kit defaults that bar the weakest and fractional drives. The double-cell
# clock gates (0.70 um2 against 0.31 for ICGx4) are barred too: the tree
# sized 65 of the store's entry gates up to them, where a buffer behind an
# ICGx4 drives the same group for less area.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}

# The kit's delay cells fall under that bar. Hold repair alone may use
# them, so that setup and design repair never take them as buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width steps by 1.728 um, the least common multiple of the site width
# (0.054) and the vertical pitches of M1, M3, M5 and M7, so that the mirrored
# copies at the top stay on the site and track grid. The outline is frozen at
# 52 steps: the first routed pass needed 8,998 um2 of cells, taps and macros,
# which 52 steps by 697 core rows hold at 53%.
set site_name     asap7sc7p5t
set width_step    1.728
set row_height    0.27
set width_steps   52
set row_count     699

# The rows stop one row short of the south and north edges, so that the
# rails and strap ends stay inside the outline.
set core_margin_rows 1

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------
set macro_halo       2.0
set column_channel   4.0
set macro_orient     MY
set macro_status     FIRM

# Macro origins step by the M4 pitch so that the M4 pins land on tracks
set macro_grid       0.048

# Roles from the hierarchy names of the netlist
set store_master     fakeram7_64x256
set bank_pattern     {bank[^0-9]*([0-9]+)}
set counter_pattern  {counter}
set state_pattern    {state|msg}

# Rows above the store, from south to north, outer column first
set band_rows {
  {counter bank0}
  {state   bank1}
  {bank3   bank2}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer      M6
set pin_tracks     2
set pin_group_gap  1.0

# Four M7 pitches long, so that the top can land on a pin from M7
set pin_length     0.256

# Groups by anchor: south ones stack up from the south end, middle ones up
# from the clock pin at mid height, north ones down from the north end
set pin_groups {
  {south  rel    {rel_valid rel_ready rel_data}}
  {south  post   {post_valid post_ready post_data}}
  {middle clock  {clk rst_n}}
  {middle arr    {arr_valid arr_ready arr_data}}
  {middle cpl    {cpl_valid cpl_ready cpl_data}}
  {middle cfg    {cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata
                  cfg_rsp_valid cfg_rsp_rdata cfg_init_done}}
  {north  test   {scan_en test_mode scan_in scan_out}}
}

# ----------------------------------------------------------------------------
# Power grid and taps
# ----------------------------------------------------------------------------
set power_net       VDD
set ground_net      VSS
set rail_width      0.018

# Most of the drop in dense logic is along the rails between M5 straps, so
# the M5 pitch is half of the kit's usual one.
set m5_strap_width  0.12
set m5_strap_pitch  2.7
set m5_strap_offset 0.675
set m6_strap_width  0.288
set m6_strap_pitch  5.4
set m6_strap_offset 1.35
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set sram_power      0.003
set supply_voltage  0.63

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port   scan_en
set unscanned_patterns {*reset_sync*}
set scan_stitch_script flow/tpe_slice/scan_stitch.tcl
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chains        5
set scan_chain_limit   1200

# Once the tree stands, each chain is walked again in order of clock
# arrival: each next flop is clocked at most the window (ps at FF) after
# the one before it. A flop of the same leaf may lie up to the detour (um)
# further, since an unbounded preference added 3 mm of scan wire.
set scan_order_script  flow/tpe_slice/scan_order.tcl
set scan_order_window  8
set scan_order_detour  3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers     M2-M6
set port_buffer_cell  BUFx2_ASAP7_75t_R
set place_density     0.60

# Spare clusters stand on a grid over the logic area, east of the macro
# band's halos. They keep the gap (um) from the port buffers along the east
# edge and from the south and north rows.
set spare_columns     2
set spare_rows        8
set spare_port_gap    6.0
set spare_edge_gap    4.0

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------
# Repairs and reports look at the slow and the fast corner together
set timing_corners      {SS FF}
set shift_sdc_file      [env_or SLICE_SHIFT_SDC constraints/tpe_slice_1ghz.shift.sdc]

# Clock tree. Its wires are estimated on M5 (19 ohm/um), where the router
# lays much of the trunks, in place of the platform's 51 ohm/um.
set clock_layer         M5
set clock_root_cell     BUFx12_ASAP7_75t_L
set clock_tree_cells    {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Leaf clusters at the builder's own slew aim. Clusters of 40 at a 55 ps aim
# saved a third of the tree's buffers, but put the registers 26 ps later
# behind the slice pin, and the top's tree, which reaches each slice pin
# early by that much, then missed the boundary skew at SS. The span is
# 30 um because each store entry's 26 gated registers spread over 44 um
# (median), and 20 um clusters split every entry into 4 to 6 leaves.
set clock_cluster_size  24
set clock_cluster_span  30

# The SRAM clock pins take 25 fF each. Their branch leaves the clock port
# apart from the tree, passes each SRAM's clock gate ahead of its leaf
# buffer, and leads the registers at SS. The sizes of its root and leaf
# buffers are chosen from these lists.
#
# With the gate in it, the branch reaches its SRAM about 5 ps later at FF
# for the same lead at SS. At a lead of 50 ps the SRAM inputs took 361 hold
# cells at global route, where the same branch without the gates took 114.
# At 64 ps they take 165, and the gates' enables keep 98 ps of setup.
set sram_clock_lead     64
set sram_root_cells     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_clock_cells    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Repair margins after the tree (ps), and the share of each slew and load
# limit (%) that repairs keep in hand for the sign-off extraction
set cts_setup_margin    20
set cts_hold_margin     15
set slew_margin         10

# Scan shift is repaired to a hold margin of its own. It covers the hold
# that is lost from the estimate at global route to flat timing at FF, so
# that flat shift hold stays above zero.
set shift_hold_margin   10

# Global route. A share of each layer's tracks is left to the detailed
# router, and the stage stops when setup misses by more than the limit (ps).
# The 1.2 RTL's first routes overflow about 9,800 tracks, against 5,500
# before, and at a tenth one gcell edge near x 62, y 82 um stayed a track
# over in six of nine trials. With the builder's leaf clusters, 0.08 still
# left that edge a track over, and 0.06 routes it.
set route_adjustment    0.06
set route_rounds        100
set groute_setup_margin 10
set groute_hold_margin  15
set groute_slack_limit  -10

# Detailed route and extraction
set route_iterations    64
set route_hold_margin   5
set rc_rules            $platform_dir/rcx_patterns.rules

# Gaps take fillers of their neighbours' threshold voltage
set filler_cells {}
foreach flavor $cell_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
