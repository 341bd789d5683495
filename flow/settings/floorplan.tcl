# Floorplan settings, all lengths in um

# Outline
set utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16

# Placed standard-cell area over synthesized area: scan, taps and repair.
# The first placement measured this; the outline is sized from it.
set placed_growth 1.23

# Macro arrangement, west to east
set west_logic 20.0
set summary_channel 18.0
# The bank channel carries the 1,024-bit merge to four macros' pins; at 28 um the trial routing
# overflowed there by up to 10 tracks a tile
set tag_block_channel 40.0
# Stacked macros stand apart by this much: abutting, the first full pass's router left M4 spacing
# faults between the pins near one macro's top edge and the next one's bottom edge
set stack_gap 0.96
set walk_channel 5.8
set stage_channel 5.8
set east_logic 5.8
set east_keepout 16.0

# Std-cell keep-out around every macro
set halo_x 3.0
set halo_y 2.0

# Taps at most 25 apart in a row keep every cell within 30 of one
set tap_distance 25

# Root clock gates and their enables
set clock_bank_pattern *u_clock_bank*
# The synchroniser's output opens the root gates through reset. Its register hangs at the end of the
# ungated tree, 450 ps after the root gates' clocks, so it sits beside them: placed freely, it landed
# 200 um away and the gate enables missed setup by up to 249 ps.
set clock_bank_members [list $clock_bank_pattern *u_reset_sync*]
set clock_bank_size 12.0

# Pin layers by edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
