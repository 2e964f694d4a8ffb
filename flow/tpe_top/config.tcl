# ============================================================================
# config.tcl : settings of the top's physical flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------
set design_name   tpe_top
set build_dir     [env_or TOP_BUILD_DIR build/tpe_top]
set netlist_file  [env_or TOP_NETLIST build/tpe_top/synth/tpe_top.v]
set sdc_file      [env_or TOP_SDC constraints/tpe_top_1ghz.func.sdc]
set slice_views   [env_or SLICE_VIEWS build/tpe_slice/views]
set thread_count  4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set slice_master  tpe_slice

# Flavors that the netlist and the repairs may use; signoff caps SLVT at 35%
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

# The slice is a hardened block, read through its abstract and slow view.
# Its routed database, SRAMs and constraints give its port registers' clock.
set slice_srams   {fakeram_256x64 fakeram7_64x256}
set slice_sdc     constraints/tpe_slice_1ghz.func.sdc
set macro_lefs [list $slice_views/$slice_master.lef]
set macro_libs [list $slice_views/${slice_master}_SS.lib]

# Kit defaults that bar the weakest and fractional drives
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Slice origins step by 1.728 um across (site width and vertical pitches)
# and 8.64 um up (row height and horizontal pitches), so that all four
# copies, mirrored or not, stay on the site and track grid.
set site_name     asap7sc7p5t
set row_height    0.27
set origin_step_x 1.728
set origin_step_y 8.64
set spine_steps   28

# The spine's rows start two rows up. The M5 straps stop short of the south
# pins, so a rail below 0.54 um would hang from a single via stack and carry
# its cells' current along the rail.
set row_floor     0.54

# The plain channel between the pairs is the least one on the 8.64 um grid
# that holds the channel mouths' pins.
set channel_min   8.0
set channel_max   12.0

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Index from the instance name, column and pair from the index. East copies
# are mirrored so that every slice's port edge faces the spine.
set slice_pattern {^u_slice([0-9]+)$}
set slice_places {
  0 {west near R0}
  1 {east near MY}
  2 {west far  R0}
  3 {east far  MY}
}
# The database's FIRM is written as FIXED in the DEF
set slice_status  FIRM

# Rows and cells keep this far from a slice
set slice_halo    1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South field: pins alternate between the two layers, each pin of a layer
# on every second track of the upper one.
set south_layers    {M5 M7}
set south_order     {arr cpl post rel}
set south_group_bits 8
set pin_length      0.256
set centre_ports    {clk rst_n}
set centre_gap      0.512

# East and west channel mouths, from south to north
set mouth_layers    {M4 M6}
set mouth_margin    1.0
set east_ports {hclk hresetn ahb_sel ahb_trans ahb_write ahb_size ahb_addr ahb_wdata
                ahb_ready ahb_readyout ahb_resp ahb_rdata}
set west_ports {scan_en test_mode scan_in scan_out}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# The foot reaches this far up from the south edge, and the mid region this
# far either side of the channel's centre line. Members are found by the
# prefixes of their instance names. The egress stations (g_egress) join no
# region and stay beside their slice's output pins: held at mid height, the
# south pair's 320-bit outputs overflowed the global route.
set foot_depth    30.0
set mid_reach     45.0
set foot_prefixes {u_io_south}
set mid_prefixes  {u_arr_dispatch u_post_dispatch u_cpl_merge u_rel_merge
                   u_cfg u_bridge u_ahb_slave}

# ----------------------------------------------------------------------------
# Power grid and taps
# ----------------------------------------------------------------------------
set power_net       VDD
set ground_net      VSS
set rail_width      0.018
set m5_strap_width  0.12
set m5_strap_pitch  5.4
set m5_strap_offset 1.35
set m6_strap_width  0.288
set m6_strap_pitch  5.4
set m6_strap_offset 1.35
set m7_strap_width  0.544
set m7_strap_pitch  10.8
set m7_strap_offset 2.7
set mesh_width      1.6
set m8_strap_pitch  20.0
set m9_strap_pitch  40.0
set bump_pitch      40.0
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# Cut pitches that keep pdngen's via arrays within the kit's cut spacing
set v6_cut_pitch    0.078
set v8_cut_pitch    0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port   scan_en
set unscanned_patterns {u_reset_sync.*}

# ----------------------------------------------------------------------------
# Spares and revision byte
# ----------------------------------------------------------------------------
# Cells that every stage must still hold, by name pattern. The spine's
# clusters stand at equal steps up its length, alternately at one third and
# two thirds of its width. Each ID bit's two ties stand side by side next
# to the bit's read data register and mux.
set revision_cells    {*u_revision* 16}
set spare_cells_kept  {spare_* 120}
set spare_clusters    8
set revision_bits     8
set revision_ties     {u_ahb_slave.u_revision.g_bit[%d].u_high u_ahb_slave.u_revision.g_bit[%d].u_low}
set revision_register {u_ahb_slave.ahb_rdata[%d]$_DFF_P_}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers     M2-M7
set place_density     0.60
set ocv_derate        0.05

# ----------------------------------------------------------------------------
# Scan stitching and port buffers
# ----------------------------------------------------------------------------
# The top's own chains by clock, on scan_in and scan_out bits 20 to 25
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_chains       {clk {20 21 22 23 24} hclk {25}}
set scan_chain_limit  1200
set sync_first_stage  {*_sync.meta*}
set port_buffer_cell  BUFx2_ASAP7_75t_R
set control_buffer_cell BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers without the weakest drives keep the insertion delay, and with
# it the derated part of the skew, short. Wires are estimated on M5, where
# the trunks are routed.
set clock_buffers     {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer  M5
set clock_max_skew    20
set clock_cluster     {20 30}

# Delay buffers go ahead of a slice pin while each one lowers the worst
# pair skew of SS and FF between the slice's port registers and the spine
# registers that face them. A BUFx4f step is about 13 ps at SS and 8 at
# FF. On the routed tree the slices' side came 2 to 7 ps later against the
# spine than on the clock stage's estimate, so the rule judges it that much
# later (ps). Boundary ports are found by name.
set slice_delay_cell   BUFx4f_ASAP7_75t_SL
set slice_delay_most   4
set slice_route_lag    5

# The top's tree drives the slice pins at about 31 ps of slew, which the
# slice's port registers are measured behind (ps). Behind the slice's own
# clock port driver they came 9 ps earlier at SS and 4 ps at FF.
set slice_pin_slew     31
set boundary_ports     {^(arr|post|cpl|rel|cfg|rst)_}

# The post and arrival stations' clock gates move to taps of their own,
# which clock the stations' registers about 25 ps earlier at FF (ps). A
# tap may lead by at most south_tap_lead_most at SS, since the stations'
# registers must stay within 50 ps of the mean arrival of the port
# registers at 1 GHz; a lead of 63.8 ps put them 51.2 ps early.
set south_tap_gates     {u_io_south.u_post_station.g_gated.* u_io_south.u_arr_station.g_gated.*}
set south_tap_buffer    BUFx8_ASAP7_75t_SL
set south_tap_lead      25
set south_tap_lead_most 45

# After the tree each chain keeps its flops and is stitched again in order
# of clock arrival at FF, latest first, in steps of this many ps, each step
# in the order of the walk by location.
set scan_arrival_step  3

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold is repaired after the tree on estimates, and in the hold stage on
# the extracted routes. The global route's estimate read hold at the egress
# skid registers some 30 ps short, so no hold repair runs there. Scan shift
# hops take a margin of their own over the 8 ps uncertainty, since flat
# timing of the slice read shift hold at FF 8.3 ps under its repair's
# estimate. The shift margin may not exceed the functional one, which the
# shift pass would otherwise add to every functional end.
set hold_margin       10
set shift_hold_margin 10

# Options of the router's own that repair only the ends under the margin,
# as the make include of tools/ hands them over; empty for another router
set hold_repair_options [env_or HOLD_REPAIR_OPTIONS ""]

# The kit's delay cells are barred with the other weak drives, and freed
# around each hold repair alone, so that no setup or design repair takes
# them as buffers. Each stands for several buffers at the south inputs.
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The platform holds back a quarter of each layer for detailed routing. The
# vertical layers keep their whole capacity, because every wire between the
# foot and the spine above crosses the foot's top edge, which a quarter less
# leaves short by about 1%. Holding back less on the horizontal layers too
# left detailed routing with violations it could not clear.
set route_adjustment  {M2 0.25 M3 0.0 M4 0.25 M5 0.0 M6 0.25 M7 0.0}
set route_seed        1
set route_calls_most  6

# ----------------------------------------------------------------------------
# Fill and extraction
# ----------------------------------------------------------------------------
# Each flavor's gaps take fill of the same implant. The spine's rows are
# four fifths empty, and decaps fill them with a tenth of the instances that
# plain fillers need.
set filler_cells {}
foreach flavor $cell_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}
set rc_rules          $platform_dir/rcx_patterns.rules
