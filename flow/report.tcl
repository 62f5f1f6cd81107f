set reports $build/reports
file mkdir $reports

# parasitics as the stage left them: estimated from placement or global
# routes, or read from extraction
if {![info exists parasitics_source]} {
    set parasitics_source placement
}
if {$parasitics_source ne "extracted"} {
    estimate_parasitics -$parasitics_source
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_latency -corner slow -include_internal_latency > $reports/${stage}_latency_slow.rpt
    report_clock_latency -corner fast -include_internal_latency > $reports/${stage}_latency_fast.rpt
    report_clock_skew -setup -corner slow > $reports/${stage}_skew_slow.rpt
    report_clock_skew -hold -corner fast > $reports/${stage}_skew_fast.rpt
}

# spares keep the master they were made with: repair must never take one
set spare_masters [concat $spare_gates [list $spare_tie $spare_flop]]
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni $spare_masters} {
        error "report: spare [$inst getName] is now [[$inst getMaster] getName]"
    }
    incr spare_count
}

set cell_area 0.0
set cells 0
set vt_counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
set figures [dict create \
    setup_wns_ps [worst_slack -max -corner slow] \
    setup_tns_ps [total_negative_slack -max -corner slow] \
    hold_ss_ps [worst_slack -min -corner slow] \
    hold_ff_ps [worst_slack -min -corner fast] \
    cells $cells \
    spare_cells $spare_count \
    cell_area_um2 [format %.1f $cell_area] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $vt_counts SL] / $cells}]]]
set out [open $reports/${stage}_figures.txt w]
dict for {key value} $figures {
    puts $out "$key $value"
    puts "figure: $key $value"
}
close $out
