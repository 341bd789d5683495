# Hand-off views for one corner: the timing model, and at the slow corner the LEF abstract

set liberty_corner $::env(CORNER)
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set out $build/handoff
file mkdir $out

read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# The model is written without the drivers of the block's own constraints: with them, the clock
# port's driving cell is counted into every arc, and a top that times hold from the model reads it
# about 25 ps too optimistic. The top applies its own drivers.
set_input_transition 0 [all_inputs]

# One corner a session, so the model carries only this corner's delays
write_timing_model -library_name tag_engine_[string tolower $liberty_corner] -cell_name tag_engine \
    $out/tag_engine_[string tolower $liberty_corner].lib
if {$liberty_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/tag_engine.lef
}
