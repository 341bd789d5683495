# Clock tree settings

# Clock nets are estimated on M5, which the tree routes on, rather than at the platform's average
set clock_wire_layer M5

# Tree buffers, low Vt for a short insertion delay
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Clusters of up to 20 sinks within 30 um, and no buffer further than 40 um from the next: with 30
# sinks within 60 um, the first full pass's leaf nets reached 215 ps of slew at TT against 60, worst
# where one buffer fed sinks spread over 150 um
set clock_sink_cluster 20
set clock_sink_diameter 30
set clock_buffer_distance 40
# Clock wires longer than this get buffers once every clock pin is on the tree, in um
set clock_max_wire 60

# Group and branch balancing after the tree: one step is a delay buffer at SS, in ps
set branch_delay_buffer BUFx4_ASAP7_75t_L
set branch_delay_step 20

# Macro clock pins hang on their group's tree this much ahead of the group's registers, in ps at SS
set macro_clock_lead 50
set macro_clock_driver BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx4_ASAP7_75t_L

# Estimates at SS for the first choice: the driver with its wire, and each further buffer in ps. The
# wire estimate is kept high, because an early feed is mended by the chain and a late one is not: at
# 0.15 ps/um the staging macros' write clocks came out 83 ps late.
set macro_clock_base 30
set macro_clock_per_um 0.4
set macro_clock_step 20

# Clock pin slew after the tree, in ps at SS on the kit's average clock wire: the sign-off limit is
# 60 at TT, and routed leaf nets came out slower than this estimate
set clock_slew_target 50
set clock_slew_rounds 4
set clock_slew_buffer BUFx12f_ASAP7_75t_L
set clock_slew_largest BUFx16f

# Port registers sit on their own leaf buffers where their leaf is off the clock's mean arrival by
# more than the tolerance, in ps at SS or FF. Delays are estimates at SS for the first choice, whose
# error is learnt and corrected from the timing; a delay buffer costs about 0.6 as much at FF.
set port_register_ports {^(req|rsp|axi|ahb)_}
set port_tolerance 8
set port_feed_reach 150
set port_leaf_split 12
set port_leaf_small BUFx8_ASAP7_75t_L
set port_leaf_large BUFx12f_ASAP7_75t_L
set port_tap_distance 15
set port_tap_spacing 40
set port_tap_buffer BUFx8_ASAP7_75t_L
set port_tap_delay 30
set port_delay_buffer BUFx2_ASAP7_75t_L
set port_leaf_delay 30
set port_wire_delay 0.3
set port_delay_step 22
set port_fast_ratio 0.58
set port_chain_limit 16
set port_corrections 2

# Repair margins in ps
set setup_margin 0
set hold_margin 15
