# ECO settings

# Port registers further than this from the clock's mean arrival at SS are moved by the clock ECO,
# in ps; sign-off allows 50
set clock_eco_tolerance 25

# Clock pins with more slew than this at SS on the extracted layout get a buffer of their own, in
# ps; sign-off allows 60 at TT, and the wire sets most of it
set clock_slew_eco_limit 55
set clock_slew_eco_buffer BUFx12f_ASAP7_75t_L

# The leaf part of the clock ECO takes buffers out below leaf gates until no clk_mc port register
# is estimated later than this after the mean at either corner, in ps
set clock_leaf_eco_target 25
# A removed buffer's driver takes on its output wire and loads, which slows it: counted as a fixed
# loss from the buffer's own delay, in ps at SS and FF
set clock_leaf_eco_penalty_slow 6
set clock_leaf_eco_penalty_fast 4
# The leaf ECO moves a leaf up past a buffer with several loads only where the new driver stands
# within this distance of it, in um
set clock_leaf_eco_reach 25
# On the routed block the delay-buffer ECO runs after the leaf ECO and may leave port registers
# this early, in ps at SS and FF: the leaf ECO has taken the latest ones in by then, and sign-off
# allows 50
set clock_eco_early_routed 35

# Useful skew (flow/clock_eco.tcl): a register that starts at least this many of the worst setup
# misses, counted over this many endpoints, has its clock moved earlier by its worst miss and a
# margin, by at least the least shift and at most the largest, to a tree net within reach (ps, um).
# On the seventh pass the reset synchroniser's nearest tree net early enough stood 85 um away.
set clock_skew_eco_paths 500
set clock_skew_eco_min_paths 5
set clock_skew_eco_margin 20
set clock_skew_eco_min 20
set clock_skew_eco_max 100
set clock_skew_eco_reach 90
