# the flow reads this file alone, with scan_en and scan_mode free, so that
# shift paths get hold repair too. The mode files hold them by case analysis.

set flow_read [expr {![info exists sfa_mode]}]
if {$flow_read} {
    set sfa_mode func
}

if {$sfa_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 943
}
set apb_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Clock edges are held to 100 ps on every tree pin. Liberty's 320 ps alone
# let a long trunk net reach 195 ps, where the arrival rests on the wire's
# RC more than on the cells.
set_max_transition -clock_path 100 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so their delays carry 10%.
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

if {$sfa_mode eq "shift"} {
    set element_delay 4000
    set report_delay 4000
    set scan_core_delay 4000
} else {
    set element_delay 380
    set report_delay 470
    set scan_core_delay [expr {0.4 * $core_period}]
}
set apb_delay 4000
set scan_apb_delay 4000

# element input
set element_ports [get_ports {re_valid re_i[*] re_q[*] re_symbol_start re_subframe_start}]
set_input_delay {*}$core_outside -max $element_delay $element_ports
set_input_delay {*}$core_outside -min 0 $element_ports

# report interface, rpt_ready included
set_input_delay {*}$core_outside -max $report_delay [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set report_ports [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -max $report_delay $report_ports
set_output_delay {*}$core_outside -min 0 $report_ports

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan: chains 0 to 6 shift on clk, chain 7 on pclk
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $scan_core_delay $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_input_delay {*}$apb_outside -max $scan_apb_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_output_delay {*}$apb_outside -max $scan_apb_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
if {$flow_read} {
    # scan_en and scan_mode are held by case analysis in both modes, so they
    # start no path at sign-off. The flow leaves them free and drops their
    # paths too, since their input budget moves with the tree and would send
    # repair after crossings into pclk that never switch.
    set_false_path -from [get_ports {scan_en scan_mode}]
}

# resets
set reset_ports [get_ports {rst_n apb_presetn}]
set_input_delay {*}$core_outside -max 0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 0 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]
# both resets are asserted asynchronously and released through sfa_reset_sync,
# so their ports get a wire bound of one core period instead of a clock relation.
set_max_delay 943 -ignore_clock_latency -from $reset_ports
# no hold relation exists for an asynchronous input.
set_false_path -hold -from $reset_ports

# clock domain crossings
# clk and pclk are asynchronous and meet only in sfa_sync and sfa_cdc_handshake.
# The held data must settle within one core period, before the synchronized
# request can select it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# same crossing in the other direction.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# same for the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
