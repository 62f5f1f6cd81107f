# Scan chain tails, on the routed database. The chain file states that each
# scan output shows its chain's last flop's QN as it is. The clock stage
# joins the last flop of a restitched chain to the cells that repeated the
# old last flop's output to the port alone, and where repair had split that
# output into an inverter tree those cells invert an odd number of times.
# Such a tail loses one of its inverters here: the cell behind it takes its
# load, and only that net is routed again, so that nothing else of the
# routed layout changes.

source flow/kit.tcl

set build $::env(FLOW_BUILD)
set reports $build/reports
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl

set block [ord::get_db_block]

proc inverters_of {cells} {
    set found {}
    foreach inst $cells {
        if {[string match INV* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# From the port back to the chain's last flop: the cells of the tail, port
# side first. Each must be a buffer or an inverter with one input.
proc tail_cells {port last} {
    set net [[$::block findBTerm $port] getNet]
    set cells {}
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            error "scan tail: $port has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        if {[$inst getName] eq [$last getName]} {
            if {[[$driver getMTerm] getName] ne "QN"} {
                error "scan tail: $port is driven by [$inst getName]/[[$driver getMTerm] getName], not its QN"
            }
            return $cells
        }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            error "scan tail: $port reaches [$inst getName] ($master) before the chain's last flop"
        }
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
}

# the last flop of each chain, from the chain file
set last_of {}
set chains_in [open $build/scan_chains.tsv]
gets $chains_in
while {[gets $chains_in line] >= 0} {
    lassign [split $line \t] chain clock position inverted name
    dict set last_of $chain $name
}
close $chains_in
if {[dict size $last_of] != 8} {
    error "scan tail: the chain file lists [dict size $last_of] chains, not 8"
}

remove_fillers
global_route -start_incremental
set changed_nets {}
set removed 0
dict for {chain name} $last_of {
    set last [$block findInst $name]
    if {$last eq "NULL"} {
        error "scan tail: chain $chain's last flop $name is not in the layout"
    }
    set cells [tail_cells "scan_out\[$chain\]" $last]
    set inverters [inverters_of $cells]
    puts "scan tail: chain $chain, [llength $cells] cells to the port, [llength $inverters] inverters"
    if {[llength $inverters] % 2 == 0} continue

    # the inverter nearest the port goes; its load joins its input net
    set inverter [lindex $inverters 0]
    set input [[$inverter findITerm A] getNet]
    set output [[$inverter findITerm Y] getNet]
    set loads [$output getBTerms]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inverter} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "scan tail: [$inverter getName] drives [llength $loads] loads, not the tail alone"
    }
    set load [lindex $loads 0]
    puts "scan tail: chain $chain loses [$inverter getName] ([[$inverter getMaster] getName])"
    $load disconnect
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
    $load connect $input
    dict set changed_nets [$input getName] $input
    incr removed
}
puts "figure: scan_tail_inverters_removed $removed"

foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# as in routing, V4 is blocked over the register files while the router runs
set cut_layer [[ord::get_db_tech] findLayer V4]
set via_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend via_blockages [odb::dbObstruction_create $block $cut_layer \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_route -output_drc $reports/5_3_scan_tail_drc.rpt -verbose 1
foreach blockage $via_blockages {
    odb::dbObstruction_destroy $blockage
}

filler_placement $fill_cells
global_connect
check_placement -verbose
file delete $reports/5_3_scan_tail_drc_check.rpt
detailed_route -check_only -output_drc $reports/5_3_scan_tail_drc_check.rpt
if {![file exists $reports/5_3_scan_tail_drc_check.rpt]} {
    error "scan tail: the router's check wrote no report"
}
set drc_file [open $reports/5_3_scan_tail_drc_check.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "figure: router_violations $drc_count"

# every tail now inverts an even number of times
dict for {chain name} $last_of {
    set cells [tail_cells "scan_out\[$chain\]" [$block findInst $name]]
    set count [llength [inverters_of $cells]]
    if {$count % 2} {
        error "scan tail: chain $chain still inverts $count times to its port"
    }
}

write_db $build/5_3_scan_tail.odb
write_def $build/5_3_scan_tail.def
write_verilog $build/5_3_scan_tail.v
if {$drc_count != 0} {
    error "scan tail: $drc_count violations left after detailed routing"
}
