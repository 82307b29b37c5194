source [file join [file dirname [info script]] common.tcl]

load_stage_corners 5_1_global_route

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -droute_end_iter $route_iterations \
  -top_routing_layer $top_routing_layer

save_stage 5_2_route
write_route_metrics 5_2_route $reports/route_drc.rpt
