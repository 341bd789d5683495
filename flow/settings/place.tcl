# Placement and scan settings

set place_density 0.60

# Stripes of blocked rows east of the banks during global placement, in um: 3 of every 5 um, kept
# 8 um clear of the staging and walk macros and of the east core edge, where the AXI pins land
set east_stripe_pitch 5.0
set east_stripe_width 3.0
set east_stripe_margin 8.0

# Scan chains by clock domain; the constraints of the shift mode give the same split
set scan_chains {clk_mc {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} hclk {15}}
set scan_enable_port scan_en
set scan_enable_fanout 32

# Inputs that a synchroniser samples directly
set asynchronous_inputs {rst_mc_n}

# Flops and their scan twins, by drive
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Cells the repair may not use beyond the kit-wide list
set place_dont_use {ICG* DFFHQx4_ASAP7_75t_*}

# Setup margin of the repair after placement, in ps
set place_setup_margin 0
