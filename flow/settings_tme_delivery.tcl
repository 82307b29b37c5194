# views
set macro_masters {fakeram7_64x256}
set block_masters {}
# clock gates: the rtl's ICGx1 and the drives up to 5 in LVT and RVT, which repair may size it to
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx*DC_ASAP7* ICG*_ASAP7_75t_SL}

# floorplan
set target_utilization 0.54
set repair_growth 0.06
set die_width 148.608
set core_margin 1.08
# the core grows by pairs of rows
set height_step 0.54
# the die height is a whole number of the top's M6 pitches within 8 nm, so that the top's M6
# tracks pass 48 to 56 nm below the top edge of the north pins, as they pass 16 nm above the
# bottom edge of the south pins; with a track 24 nm below that edge the router put the vias of
# neighbouring north pins on one track and left cut-spacing markers it could not clear
set height_track_pitch 0.064
set height_track_tolerance 0.008
set site_name asap7sc7p5t
set signal_layers M2-M5
set clock_layers M2-M5
set top_routing_layer M5

# macros
# the staging memories stand in the four corners, pins towards the middle: the
# payload enters between the west pair and host writes leave between the east pair
set macro_halo 2.0
set narrow_gap 20.0
set macro_slots {
  {fakeram7_64x256 {0} {0} east}
  {fakeram7_64x256 {$core_w - $width(fakeram7_64x256)} {0} west}
  {fakeram7_64x256 {0} {$core_h - $height(fakeram7_64x256)} east}
  {fakeram7_64x256 {$core_w - $width(fakeram7_64x256)} {$core_h - $height(fakeram7_64x256)} west}
}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  {pay_* west}
  {hwr_* east}
  {cpl_* south}
  {unx_* south}
  {* north}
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
# sign-off's extraction read 6 ps more than the flow's on the completion-ready paths
# (delivery-route-3), so the repair round keeps 15 ps in hand
set eco_setup_margin 15
set eco_hold_margin 5
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# pictures
set picture_resolution 0.25
set density_resolution 0.5
