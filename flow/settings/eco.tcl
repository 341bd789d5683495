# ECO settings

# Port registers further than this from the clock's mean arrival at SS are moved by the clock ECO,
# in ps; sign-off allows 50
set clock_eco_tolerance 25

# Clock pins with more slew than this at SS on the extracted layout get a buffer of their own, in
# ps; sign-off allows 60 at TT, and the wire sets most of it
set clock_slew_eco_limit 55
set clock_slew_eco_buffer BUFx12f_ASAP7_75t_L
