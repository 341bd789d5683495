# Detailed routing

source flow/libraries.tcl
source flow/settings/route.tcl
set build $::env(BUILD_DIR)

read_db $build/global_route.odb
if {![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $router_seed -verbose 1
write_db $build/routed.odb
