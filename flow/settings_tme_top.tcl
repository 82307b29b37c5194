# views
set macro_masters {fakeram7_64x256 fakeram7_128x64}
set block_masters {tme_bank tme_delivery}
# clock gates: the rtl's ICGx1 and the drives up to 5 in LVT and RVT, which repair may size it to
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx*DC_ASAP7* ICG*_ASAP7_75t_SL}

# floorplan
# the die is built from the partitions: two bank columns, the centre column as
# wide as the delivery partition, channels between them and a strip along the
# south edge for the port buffers
set target_utilization 0.54
set repair_growth 0.06
# the specification allows channels of 12 um; the die's rounding to whole sites and the macros'
# shift onto the tracks add up to 0.3 um, so the plan aims below it and centres the delivery
# partition between the bank columns
set channel 11.7
set strip 11.7
set core_margin 0.0
# the die grows by whole sites that are also whole M5 tracks, and by pairs of rows
set width_step 0.432
set height_step 0.54
set site_name asap7sc7p5t
set signal_layers M2-M7
set clock_layers M6-M7
set top_routing_layer M7

# macros
# the banks keep their ports towards the centre column through their
# orientation; the wildcard memories stand at the north edge of the top region
# with their pins towards the select logic between them
set macro_halo 2.0
set narrow_gap 20.0
set macro_slots {
  {tme_bank {0} {$strip} R0}
  {tme_bank {0} {$strip + $height(tme_bank) + $channel} MX}
  {tme_bank {$core_w - $width(tme_bank)} {$strip} MY}
  {tme_bank {$core_w - $width(tme_bank)} {$strip + $height(tme_bank) + $channel} R180}
  {tme_delivery {($core_w - $width(tme_delivery)) / 2} {$strip} R0}
  {fakeram7_128x64 {$width(tme_bank) + $channel + $width(tme_delivery) - $width(fakeram7_128x64)} {$core_h - 2 * $height(fakeram7_128x64) - 2 * $macro_halo} west}
  {fakeram7_128x64 {$width(tme_bank) + $channel + $width(tme_delivery) - $width(fakeram7_128x64)} {$core_h - $height(fakeram7_128x64)} west}
  {fakeram7_64x256 {$width(tme_bank) + $channel} {$core_h - $height(fakeram7_64x256)} east}
}

# pins
# the south edge carries the wide ports in the order of the neighbouring
# blocks, each bus from its least significant bit; the handshake pins of the
# payload and host write ports stand at the end of their group nearer the
# delivery partition. Clocks, resets, the APB and scan enter at the middle of
# the north edge, the core clock exactly there
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 4.0
set south_order {
  pay_data pay_valid pay_last pay_ready
  hdr_valid hdr_data hdr_ready
  unx_valid unx_data unx_ready
  post_valid post_data post_ready
  cpl_valid cpl_data cpl_ready
  hwr_valid hwr_last hwr_ready hwr_data hwr_addr hwr_strb
}
set north_order {
  scan_in scan_en apb_paddr apb_pwdata apb_psel apb_penable apb_pwrite pclk presetn
  clk
  rst_n apb_prdata apb_pready apb_pslverr apb_irq scan_out
}
set north_pitch_tracks 4
set clock_port clk

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
# vias from the upper straps down to M5 stack through M6 and M7, whose default
# cut arrays break the kit's cut spacing, so the connections set a cut pitch
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_pitch 2.88
set strap_offset 1.44
set supply_pin_layers {M9}
# the partitions' supply pins are their M5 straps, 0.12 um wide, joined to M8 by via stacks where
# the top's M8 straps cross them; at a pitch of 8.64 um each partition's current ran so far along
# those narrow pins that the static drop read 2.6% at u_delivery (signoff-1), so M8 and M9 run at
# half that pitch, which doubles the stacks on every partition pin
set upper_straps {
  {M8 0.48 4.32 2.16}
  {M9 0.48 4.32 2.16}
}
set upper_connections {
  {M5 M8 {0.34 0.08}}
  {M8 M9 {}}
}
set memory_connections {}
set block_connections {
  {M5 M8 {0.34 0.08}}
}

# scan
set scan_chains {
  {clk {20 21 22 23}}
  {pclk {24}}
}
set scan_first_stages {*sync*stage\\\[0\\\]*}
set scan_band_rows 40

# placement
set place_density 0.5
set port_buffer BUFx4f_ASAP7_75t_R
set repair_placed_setup 1

# clock tree
# the core clock runs from its pin down the centre column to an H-tree whose leaves drive one
# tap on each partition and a sixth leaf for the top's own registers; wire and buffer masters
# are the same on every branch
set clock_wire_layer M6
set htree_layers M6-M7
set htree_rule htree_double
set htree_root_buffer BUFx16f_ASAP7_75t_L
set htree_branch_buffer BUFx12f_ASAP7_75t_L
set htree_leaf_buffer BUFx8_ASAP7_75t_L
# on routed wires the bank branches, which run through the channels, come 12 to 16 ps after the
# delivery branch; a smaller buffer on the delivery branch (BUFx6f) evened the slow corner only,
# and moved the partitions' latest registers 12 ps later, so the branches keep one master
set htree_delivery_buffer $htree_branch_buffer
# the delivery branch buffer stands this much further north, which lengthens the delivery and
# sixth leaves' wire by twice as much; on top-route-6 the routed bank taps came 15.4 to 19.1 ps
# after the delivery tap at the slow corner and 12.2 to 15.4 ps at the fast one, and the wire
# delay, unlike the buffers', is the same at both corners
set htree_delivery_extension 18.0
# the centre buffer stands this far into the top region above the delivery partition, and
# each leaf this far from its tap
set htree_centre_clearance 5.5
set htree_leaf_offset 3.0
# the routed partitions reach their registers this late after the tap at the slow corner, the
# four banks weighing four times: extracted, bank 322.4 ps and delivery 315.8 ps on the gated
# partitions built to the common target of 330 ps (make route-LEVEL at four threads); before the
# clock gates, 273.4 ps in bank-route-5 and 286.9 ps in delivery-route-4
set partition_clock_latency 321
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
# skew limit of the top's own register trees. The tree builder keeps back a reserve for what cells,
# legalizing and routing may add; where that reserve takes up the whole limit it balances the tree
# with extra levels. At 30 ps, on top-route-19's placement, it kept back 45 ps and built the core
# tree 13 levels deep (380 to 396 ps); at 53 ps, the limit that it gave as leaving room, the tree
# stage on that placement built 10 levels (296 to 319 ps, skew 23.1 ps), and at 40, 45 and 60 ps
# 10 levels as well
set clock_max_skew 53
# buffer of each SRAM clock pin on the top's register tree. An SRAM clock pin is 25 fF; on
# top-route-21 the leaf's BUFx4 that drove the wildcard descriptor SRAM's took 74.8 ps, against
# about 30 ps for a leaf, and made the latest arrival of the block (605.6 ps against the limit of
# 600). In the tree stage on that placement, BUFx8 took 60.5 ps and BUFx12f 47.7 ps
set memory_clock_buffer BUFx12f_ASAP7_75t_L
# slew aim of the leaves of the top's register trees, the 33 ps that the tree builder took from the
# libraries on top-route-15; on top-route-17 it took 37.5 ps, built a tree of 13 levels in
# place of 9, and the top's registers came 38 ps later, past the insertion limit
set clock_leaf_slew 33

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
# the core ports' budgets are timed harder in every stage (tme_top.sdc), by 50 ps for setup and
# 30 ps for hold, since a shift of the reference register's arrival at the slow corner comes to
# about 0.6 of it at the fast one; delay cells behind input ports whose setup slack is then under
# the reserve are taken out while their hold keeps the margin and an allowance for the wire that
# the router adds
set ::env(SDC_PORT_GUARD_LATE) 50
set ::env(SDC_PORT_GUARD_EARLY) 30
set port_setup_reserve 30
set port_hold_allowance 10
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# pictures
set picture_resolution 0.25
set density_resolution 0.5
