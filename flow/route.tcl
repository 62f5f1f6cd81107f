source flow/kit.tcl

set build $::env(FLOW_BUILD)
set reports $build/reports
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl

# global route, signals and clocks on M2 to M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -guide_file $build/route.guide -congestion_report_file $reports/5_1_congestion.rpt \
    -congestion_iterations 100

# repair on global routes, then the touched nets are routed again
estimate_parasitics -global_routing
global_route -start_incremental
if {$cts_tree eq "trunk"} {
    source flow/trunk_balance.tcl
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin
# Hold buffers load the nets beside them, which can cost a setup path some
# picoseconds, so setup is repaired once more after them and hold checked
# again without padding.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
# hold buffers come after the electrical repair, and one of them drove its
# net at 346 ps against the 320 ps limit, so slew is repaired once more
repair_design -slew_margin 10
set vt_stage grt
set vt_rounds $vt_recovery_rounds
source flow/vt_recovery.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
set stage 5_1_grt
set parasitics_source global_routing
source flow/report.tcl

# detailed routing starts only from a clean and nearly met global route
set grt_setup [worst_slack -max -corner slow]
if {$grt_setup < $route_setup_floor} {
    error "route: setup misses by [format %.1f [expr {-$grt_setup}]] ps at global route"
}

# the technology LEF has no antenna rules, so none may be found
set antenna_count [check_antennas -report_file $reports/5_1_antenna.rpt]
puts "figure: antenna_violations $antenna_count"
if {$antenna_count != 0} {
    error "route: $antenna_count antenna violations at global route"
}

# The register files' M4 pins stand 0.024 um from their own supply bars. A
# via dropped onto a pin from M5 gets a min-area patch that runs into a bar,
# so V4 is blocked over these macros while routing and the pins are reached
# along M4 from outside. The blockages go once the wires are in.
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V4]
set via_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend via_blockages [odb::dbObstruction_create $block $cut_layer \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
foreach blockage $via_blockages {
    odb::dbObstruction_destroy $blockage
}

# LVT cells with ample slack go to RVT on the routed database, timed on the
# global routes as the recovery before routing was
estimate_parasitics -global_routing
set vt_stage routed
set vt_rounds $vt_recovery_routed_rounds
source flow/vt_recovery.tcl

# Fill and decap go into every gap after routing, as their only metal is the
# rails. The taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's checker over the filled layout
file delete $reports/5_route_drc_check.rpt
detailed_route -check_only -output_drc $reports/5_route_drc_check.rpt
if {![file exists $reports/5_route_drc_check.rpt]} {
    error "route: the router's check wrote no report"
}
set drc_file [open $reports/5_route_drc_check.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "figure: router_violations $drc_count"

write_db $build/5_route.odb
write_def $build/5_route.def
write_verilog $build/5_route.v
if {$drc_count != 0} {
    error "route: $drc_count violations left after detailed routing"
}
