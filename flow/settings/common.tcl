# Kit and design names for every stage

set design tag_engine
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# Cell libraries of one flavour at one corner (SS, TT or FF), primary Vt first
set vt_flavours {RVT LVT SLVT}
proc kit_libs {flavour corner} {
    set dir $::platform/lib/NLDM
    return [list \
        $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}

# SRAM macros by kit name
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $platform/lib/NLDM/$master.lib
    lappend macro_lefs $platform/lef/$master.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set site asap7sc7p5t
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_master TAPCELL_ASAP7_75t_R

# Small cells are hard to reach on M1, and DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Routing layers: signals up to M7, M8 and M9 for the supply alone
set signal_top_layer M7
set supply_only_layers {M8 M9}
