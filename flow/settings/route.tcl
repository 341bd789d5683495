# Routing settings

set signal_layers M2-M7
set clock_layers M4-M7

# Share of each layer's tracks kept back from global routing
set layer_adjustments {M2 0.50 M3 0.35 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 40

set detail_route_iterations 64
set router_seed 42

# Repair margins in ps
set setup_margin 0
set hold_margin 10
# Extra hold asked of the scan inputs in the shift-mode rounds, in ps (their minimum input delay is
# lowered by this much for the flow's repair alone)
set scan_input_hold_margin 75

# Filler cells, widest first; decap after routing can break spacing to wires
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
