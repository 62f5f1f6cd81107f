source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_db $build/6_final.odb
set ::clock_tree_built 1
set_kit_parasitics
source flow/settings.tcl
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# the spares that the metal stage used, and every path through them, in
# both modes: setup at SS, hold at FF
set names {}
set listing [open $build/metal_spares.txt]
while {[gets $listing line] >= 0} {
    lappend names [lindex $line 0]
}
close $listing
if {![llength $names]} {
    error "metal paths: no spares listed"
}
set through [get_pins -of_objects [get_cells $names]]
set missed {}
foreach mode {func shift} {
    read_sdc constraints/sfa_$mode.sdc
    # the bad case adds its own constraints here
    if {[info exists ::env(METAL_PATHS_EXTRA_SDC)]} {
        read_sdc $::env(METAL_PATHS_EXTRA_SDC)
    }
    # one path a group comes back, so the worst is taken over all of them
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner slow -through $through] \
                                          { get_property $path slack }]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner fast -through $through] \
                                         { get_property $path slack }]]
    puts [format "figure: metal_%s_setup_ss_ps %.1f" $mode $setup]
    puts [format "figure: metal_%s_hold_ff_ps %.1f" $mode $hold]
    if {$setup < 0} {
        lappend missed [format "setup %.1f ps in the %s mode" $setup $mode]
    }
    if {$hold < 0} {
        lappend missed [format "hold %.1f ps in the %s mode" $hold $mode]
    }
    report_checks -corner slow -path_delay max -through $through -group_path_count 3 -format end -digits 1
    report_checks -corner fast -path_delay min -through $through -group_path_count 3 -format end -digits 1
}

if {[llength $missed]} {
    error "metal paths: negative slack, [join $missed {, }]"
}
puts "metal paths: every path through the spares meets setup and hold in both modes"
