# Power grid settings, lengths in um

set supply_volts 0.7

# Cell rails
set rail_width 0.018

# Lower straps. M5 is wider than the kit's usual 0.12 um to give each stacked via from M8 more cuts.
set m5_width 0.216
set m5_spacing 0.144
set m5_pitch 5.4
set m5_offset 0.30
set m6_width 0.288

# Upper straps, sized by the IR run on the floorplan. M8 and M9 are at the deck's widest (2 um, M8.W.5
# and M9.W.5) with its 1 um spacing between wide straps, so both make a mesh of VDD and VSS straps in
# turn. Each 16 um pad covers at least two M9 straps of its own net.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
set m8_offset 2.0
set m9_width 2.0
set m9_gap 1.0
set m9_straps_per_net 2

# M6 straps run in the gaps between the M8 straps, one net in each gap. Where an M6 strap ran under an
# M8 strap, pdngen left out the stacks from M5 to that M8 strap, and every second M8 strap had none.
set m6_pitch $m8_pitch
set m6_spacing [expr {$m8_pitch / 2 - $m6_width}]
set m6_offset [expr {$m8_offset + $m8_width / 2 + $m8_spacing / 2}]

# Bumps from the die origin: VDD where i + j is even, VSS where odd
set bump_pitch 50.0
set bump_first 25.0
set pad_size 16.0

# Cut pitches that keep the stacked vias apart as the rules ask
set m5_m8_cut_pitch 0.078
# Rows of cuts in the M5 to M8 stacks: the M6 landing of a stack under a 2 um M8 strap was 1.93 um
# tall, and the deck allows M6 no more than 0.64 um across its direction (M6.W.2)
set m5_m8_max_rows 6
set m8_m9_cut_pitch 0.114

# Sheet resistance in ohm per square and via resistance in ohm per cut, for the drop analysis
set layer_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# IR budget at full load, in percent of the supply
set ir_limit_pct 2.4
set macro_watts 0.002

# Cell power estimate for the drop: toggles per clock at full load, and the tree's share on top
set full_load_activity 0.2
set clock_tree_share 0.3
