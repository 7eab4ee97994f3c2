source [file join [file dirname [info script]] settings.tcl]

open_stage route_global 1
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

save_stage route_detail 1
