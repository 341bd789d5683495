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
# Where no buffer can go, a late leaf moves up to a higher tree net of its gate within this distance,
# in um, and the longer wire costs this much per um at SS and FF (ps). Leaves fed from a gate's
# first buffer over 35 to 39 um arrived about 10 ps later than those within 8 um.
set clock_leaf_eco_lift_reach 45
set clock_leaf_eco_lift_slow 0.35
set clock_leaf_eco_lift_fast 0.2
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

# A tree net is neither the source nor the target of a useful-skew move where it also feeds port
# registers (flow/clock_eco.tcl)

# Slew ECO (flow/slew_eco.tcl): load pins at or over this slew on the extracted layout, at the worse
# of SS and FF, in ps, move to a buffer of their own, one per group of loads within the reach (um).
# The kit's limit is 320 ps; nets that the round's repairs touch are routed again, so those near the
# limit move too. A dry run on the seventh pass's third-round views found 51 input pins over 320 ps,
# 526 at or over 300 and 1,943 over 270.
set slew_eco_limit 305
set slew_eco_reach 20
set slew_eco_buffer BUFx6f_ASAP7_75t_L

# Setup repair in the ECO keeps this margin, in ps: in the seventh pass's third round the stage's
# own estimate after repair read +0.5 ps and sign-off -51.5 ps on the same database, most of it on
# nets that the round had changed, which are timed on placement estimates until they are routed
set eco_setup_margin 10
