# a match bank whose settings break the floorplan and scan targets: routed up to M7, a keep-out
# wider than the one placed, and three chains
source flow/settings_tme_bank.tcl
set signal_layers M2-M7
set top_routing_layer M7
set macro_halo 5.0
set scan_chains {
  {clk {0 1 2}}
}
