set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set macro_masters {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}

# technology, cells and macros
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
}

# slow corner for setup, fast corner for hold; the macros have one typical
# view. A session that writes one corner's views loads that corner alone.
if {![info exists kit_corners]} {
    set kit_corners {slow SS fast FF}
}
define_corners {*}[dict keys $kit_corners]
foreach {corner tag} $kit_corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

proc set_kit_parasitics {} {
    source $::kit/setRC.tcl
    # the kit leaves M8 and M9 without resistance, which stops the grid's
    # drop analysis; these are the extraction rules' figures.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
