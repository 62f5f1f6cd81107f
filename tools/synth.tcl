set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

# slow corner, LVT and RVT first; the macros come last because the first
# library sets the units
foreach vt {L R SL} {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt_name}_SS_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_SS_nldm_220122.lib.gz \
                       $lib_dir/asap7sc7p5t_OA_${vt_name}_SS_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_SS_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib]
}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef

# every flop must have a scan twin (SDFH, SDFL), so the Q-output, set-reset and
# latch cells stay out. Scan flops and clock gates come only from the flow and
# the RTL's own sfa_clock_gate.
# A synthesis for the spare cells maps onto their types alone, so every
# other standard cell is barred by name.
set only_cells {}
set barred {}
if {[info exists ::env(SYNTH_ONLY_CELLS)]} {
    set only_cells $::env(SYNTH_ONLY_CELLS)
}
if {[llength $only_cells]} {
    foreach vt {L R SL} {
        set lef [open $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
        foreach {line name} [regexp -all -inline -line {^MACRO (\S+)} [read $lef]] {
            if {$name ni $only_cells} {
                lappend barred $name
            }
        }
        close $lef
    }
}
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
                   DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* \
                   SDF* ICG* \
                   {*}$::env(SYNTH_EXTRA_DONT_USE) {*}$barred]

set_thread_count $::env(NUM_CORES)

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)

# keep registers by name for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/sfa.v
write_netlist $out/sfa_hier.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_checks -path_count 20 > $out/checks.txt
