yosys -import

set rtl $::env(LOOP_RTL)
set lib $::env(LOOP_LIB)

read_liberty -lib $lib/fakeregfile_128x64.lib
read_slang $rtl/sfa_pkg.sv $rtl/sfa_rf_128x64.sv $rtl/sfa_metric.sv --top sfa_metric
hierarchy -top sfa_metric

# every register is kept, as in the project's synthesis, and the adders are
# parallel prefix trees that the mapping below keeps
synth -top sfa_metric -flatten -noabc -run begin:coarse
yosys proc
setattr -set keep 1 {t:$dff} {t:$sdff} {t:$dffe} {t:$sdffe} {t:$sdffce}
synth -top sfa_metric -flatten -noabc -run coarse:fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
setattr -set keep 1 {t:$_DFF*} {t:$_SDFF*}
synth -top sfa_metric -noabc -run fine:

dfflibmap -liberty $lib/SEQ_RVT_SS.lib -dont_use *ASRHQN* -dont_use DHL* -dont_use DLL* -dont_use ICG* -dont_use SDF* -dont_use DFFL*
set cell_libs {}
foreach group {SIMPLE INVBUF AO OA} {
    foreach vt {RVT LVT} {
        lappend cell_libs -liberty $lib/${group}_${vt}_SS.lib
    }
}
abc -script $::env(LOOP_MAP) {*}$cell_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat
write_verilog -noattr $::env(LOOP_NETLIST)
