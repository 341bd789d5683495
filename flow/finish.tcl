# Filler, supply connections and the final views: database, DEF, netlist and parasitics

source flow/libraries.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
set build $::env(BUILD_DIR)
set source_db $::env(SOURCE_DB)

read_db $source_db
set block [ord::get_db_block]

filler_placement $filler_cells
global_connect
check_placement -verbose

# Every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are unconnected"
}

# The database and DEF are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# One RC set in the kit, so one parasitics file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
