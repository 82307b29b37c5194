# views
set macro_masters {fakeram7_64x256 fakeram_256x128}
set block_masters {}
# clock gates: the rtl's ICGx1 and the drives up to 5 in LVT and RVT, which repair may size it to
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx*DC_ASAP7* ICG*_ASAP7_75t_SL}

# floorplan
set target_utilization 0.54
set repair_growth 0.06
set die_height 173.88
set core_margin 1.08
# the core grows by whole sites that are also whole M5 tracks
set width_step 0.432
set site_name asap7sc7p5t
set signal_layers M2-M5
set clock_layers M2-M5
set top_routing_layer M5

# macros
# slots are taken in the order of the instance names of each master; x and y are
# offsets of the macro's lower left from the core's lower left, and pins names
# the side that carries the macro's pins once placed
# the tag memories face each other across the compare logic at the west end;
# the descriptor memories stand at the south edge and face each other across the
# select and port logic, the first back to back with the inner tag column so
# that no pocket opens between them
set macro_halo 2.0
# the router could not close the lower pin corners of the north tag memories with 2 um
set pin_side_halo 4.0
set narrow_gap 20.0
set compare_gap 40.0
set macro_slots {
  {fakeram7_64x256 {0} {0} east}
  {fakeram7_64x256 {0} {$core_h - $height(fakeram7_64x256)} east}
  {fakeram7_64x256 {$width(fakeram7_64x256) + $compare_gap} {0} west}
  {fakeram7_64x256 {$width(fakeram7_64x256) + $compare_gap} {$core_h - $height(fakeram7_64x256)} west}
  {fakeram_256x128 {2 * $width(fakeram7_64x256) + $compare_gap + 2 * $macro_halo} {0} east}
  {fakeram_256x128 {$core_w - $width(fakeram_256x128)} {0} west}
}

# pins
# every port faces the centre column; the clock pin is the tree's tap and
# sits in the middle of the ports
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  {* east}
}
set clock_port clk

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_pitch 2.88
set strap_offset 1.44
set supply_pin_layers M5
set upper_straps {}
set upper_connections {}
set memory_connections {}
set block_connections {}

# scan
set scan_chains {
  {clk {0 1 2 3}}
}
set scan_first_stages {}
set scan_band_rows 20

# placement
set place_density 0.45
set port_buffer BUFx4f_ASAP7_75t_R

# clock tree
# every partition builds its tree to one insertion delay at the slow corner, so that the
# top's taps need no skew; the tree is padded at its root up to it. Behind the clock gates the
# bank's tree alone reaches 318 ps before its pad, so the common target is 330 ps
set clock_target_latency 330
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 30

# repair after the tree
# the memories' inputs need 50 ps of hold, so hold repair may use the kit's delay cells
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing and the repair round on the routed database
set bottom_routing_layer M2
# the router stops after this many iterations; the repair round routes the nets of any
# marker left again
set route_iterations 24
set eco_setup_margin 0
set eco_hold_margin 5
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# pictures
set picture_resolution 0.25
set density_resolution 0.5
