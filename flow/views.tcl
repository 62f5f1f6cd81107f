set view_corner $::env(VIEW_CORNER)
if {$view_corner ne "common"} {
    set kit_corners [list $view_corner [dict get {slow SS typical TT fast FF} $view_corner]]
}
source flow/kit.tcl

set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
read_db $build/6_final.odb
set ::clock_tree_built 1
set_kit_parasitics

# abstract, netlist and the functional constraints as read on the layout
if {$view_corner eq "common"} {
    read_sdc constraints/sfa_func.sdc
    write_abstract_lef $views/sfa.lef
    write_verilog $views/sfa.v
    write_sdc $views/sfa.sdc
    exit
}

# One corner a session, since with several loaded the fast model takes the
# slow clock-to-output. The constraints drop the board's driving cell, which
# the model would otherwise add to every arc from the clock port.
read_sdc $views/sdc/sfa_func.sdc
read_spef $build/6_final.spef
write_timing_model -library_name sfa_$view_corner -cell_name sfa $views/sfa_$view_corner.lib
file copy -force $build/6_final.spef $views/sfa_$view_corner.spef
