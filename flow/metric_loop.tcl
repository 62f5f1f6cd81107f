source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# the metric loop ends at the banks' write data and the forwarded sums
set ends [concat [get_pins -hierarchical u_metric.g_bank*.u_bank.u_macro/wdata_in*] \
              [get_pins -hierarchical u_metric.forward_sum*/D]]
puts "metric loop: [llength $ends] ends"
report_checks -corner slow -path_delay max -to $ends -format full_clock_expanded -digits 1
report_checks -corner slow -path_delay max -to $ends -group_path_count 5 -format end -digits 1
report_checks -corner fast -path_delay min -to $ends -format end -group_path_count 3 -digits 1
