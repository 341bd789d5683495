# Detailed routing

source flow/libraries.tcl
source flow/settings/route.tcl
set build $::env(BUILD_DIR)

read_db $build/global_route.odb
if {![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $detail_route_iterations \
    -or_seed $router_seed -verbose 1
write_db $build/routed.odb
