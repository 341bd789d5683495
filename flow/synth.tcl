# Synthesis of the tag engine with Yosys

yosys -import
source flow/settings/common.tcl
source flow/settings/synth.tcl
set build $::env(BUILD_DIR)

# Libraries as black boxes
set mapping_libs {}
foreach flavour $synth_flavours {
    lappend mapping_libs {*}[kit_libs $flavour SS]
}
foreach lib [concat $mapping_libs $macro_libs] {
    read_liberty -lib $lib
}

# RTL in the order of the design description
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Register arrays become flip-flops named by word and bit, as the RTL reads, before synthesis can
# merge their words into wider ones
yosys proc
memory_collect
memory_map

# A register named *_copy_q is one of several copies of a select, each of which drives its own
# group of data bits so that no one net crosses a wide row. Its bits become single flip-flops kept
# apart, since Yosys would otherwise merge copies with the same input into one. The attribute goes on
# the flip-flops alone: on the wires too, it kept an inverter on each copy's output that drove
# nothing once mapping had read the flip-flop's inverted output directly (122 on the fifth full pass).
techmap -map +/techmap.v w:*_copy_q %ci1:+\$dff\[Q\]
setattr -set keep 1 w:*_copy_q %ci1:+\$_DFF_P_\[Q\] w:* %d

# The write ID's top bits are the same on every load, and Yosys would tie off a flip-flop with a
# constant input and no reset. A zero start value for Yosys alone keeps them as the RTL's registers.
setattr -set init 6'b000000 w:u_axi.aw_id_q w:u_compaction.request_id_q

# Generic synthesis, flat. State registers keep the RTL's encoding (no FSM recoding), so that each
# one matches its RTL register.
synth -top $design -flatten -noabc -nofsm
chformal -remove

# Register names
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Enable-level clock gates: each group of flops that share an enable gets a gate, whose test enable is scan_en
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size $clock_gate_min_flops
yosys cd $design
foreach cell [tee -q -s result.string select -list t:$clock_gate_cell] {
    connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd

# Flip-flops from the primary flavour
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_libs [lindex $synth_flavours 0] SS] end] {*}$dont_use_args
opt

# Logic mapping at the slow corner
set liberty_args {}
foreach lib $mapping_libs {
    lappend liberty_args -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $clock_period_ps
opt_clean -purge

# Constants from tie cells
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# Reports and netlist
tee -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
