source [file join [file dirname [info script]] common.tcl]

load_stage 5_groute

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
run_hook route_begin
detailed_route -output_drc $reports/6_route.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

run_hook route_end
save_stage 6_route
