source flow/kit.tcl

set build $::env(FLOW_BUILD)
set base $::env(ECO_BASE)
set reports $build/reports
file mkdir $reports
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the start, for the counts of moved, resized and removed cells
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

source flow/eco_common.tcl

# edits from the patched netlist; registers keep their names and become
# scan flops, gates and nets get names of their own
set new_nets {}
set new_cells {}
set new_registers {}
set clock_pins {}
set old_nets {}
proc eco_net {name} {
    set net [odb::dbNet_create $::block "eco_net_[dict size $::new_nets]"]
    dict set ::new_nets $name $net
}

proc eco_cell {master name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        # the scan enable joins the neighbour's buffered copy later
        set inst [odb::dbInst_create $::block [$::db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
        lappend ::new_registers $inst
    } else {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco_cell_[dict size $::new_cells]"]
    }
    if {$inst eq "NULL"} {
        error "eco: could not create $name ($master)"
    }
    dict set ::new_cells $name $inst
}

proc new_iterm {name pin} {
    return [[dict get $::new_cells $name] findITerm $pin]
}

proc eco_join_base {name pin driver driver_pin} {
    set net [source_net $driver $driver_pin]
    # a new register's clock joins a leaf of the tree later
    if {$pin eq "CLK" && [$net getSigType] eq "CLOCK"} {
        lappend ::clock_pins [list [new_iterm $name $pin] $net]
        return
    }
    [new_iterm $name $pin] connect $net
}

proc eco_join_new {name pin net_name} {
    [new_iterm $name $pin] connect [dict get $::new_nets $net_name]
}

set ties 0
proc eco_tie {name pin value} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco_tie_$::ties"]
    set net [odb::dbNet_create $::block "eco_tie_net_$::ties"]
    incr ::ties
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    [new_iterm $name $pin] connect $net
    dict set ::new_cells "tie $::ties" $tie
}

proc eco_rewire {name pin kind args} {
    if {$name eq "port"} {
        error "eco: the patch changes output port $pin, which is frozen"
    }
    set iterm [[db_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$kind eq "new"} {
        set net [dict get $::new_nets [lindex $args 0]]
    } else {
        set net [source_net {*}$args]
    }
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
        lappend ::old_nets [$old getName]
    }
}

source $build/eco_edits.tcl
puts "eco: [dict size $new_cells] cells and [dict size $new_nets] nets added, [llength $new_registers] registers,\
      [llength $old_nets] pins rewired"

# dead logic behind the rewired pins
set removed 0
set stack $old_nets
while {[llength $stack]} {
    set net [$block findNet [lindex $stack end]]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads || [llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]] || [$inst isDoNotTouch]} continue
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr outputs
        }
    }
    if {$outputs > 1} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "eco: $removed dead cells removed"

# New cells start at the mean of what they connect to, a few rounds so that
# cells between new cells settle too, then legalize alone.
proc mean_location {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set added [dict values $new_cells]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set location [mean_location $inst]
        if {[llength $location]} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no connection to place it by"
    }
}

# Each new register joins the leaf net of the nearest register on the same
# ungated branch of its clock.
set root_of {}
foreach entry $clock_pins {
    lassign $entry iterm port_net
    set port [[lindex [$port_net getBTerms] 0] getName]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_registers} continue
        set leaf [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance >= $best_distance || [ungated_root $leaf] ne $port} continue
        set best $leaf
        set best_inst $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco: no leaf of $port for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    [[$iterm getInst] findITerm SE] connect [[$best_inst findITerm SE] getNet]
    puts "eco: [[$iterm getInst] getName] on leaf [$best getName] with the scan enable of [$best_inst getName],\
          [expr {$best_distance / 1000.0}] um away"
}

# scan: each new register follows the nearest flop of a chain on its clock,
# core registers on chains 0 to 6 and APB registers on chain 7, never at a
# chain's end, so that no chain ends on a synchronizer's first stage. The
# flop it follows must drive the next one's scan input directly. The chains
# come from the base revision's chain file.
set chains {}
set clock_of {}
set chain_of {}
set chains_in [open $base/scan_chains.tsv]
gets $chains_in
while {[gets $chains_in line] >= 0} {
    lassign [split $line \t] chain clock position inverted name
    dict lappend chains $chain $name
    dict set clock_of $chain $clock
    dict set chain_of $name $chain
}
close $chains_in
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}
foreach inst $new_registers {
    set leaf [[$inst findITerm CLK] getNet]
    set port [ungated_root $leaf]
    set want [expr {$port eq "clk" ? "core" : "apb"}]
    lassign [$inst getLocation] x y

    # the core chains stay within one flop of each other, so a core
    # register joins one of the shortest
    set shortest 1e9
    dict for {chain members} $chains {
        if {$chain < 7 && [llength $members] < $shortest} {
            set shortest [llength $members]
        }
    }
    set candidates {}
    foreach other [$block getInsts] {
        if {![string match SDF* [[$other getMaster] getName]] || $other in $new_registers} continue
        set name [plain_name $other]
        if {![dict exists $chain_of $name]} continue
        set chain [dict get $chain_of $name]
        if {($want eq "core") != ($chain < 7) || [lindex [dict get $chains $chain] end] eq $name} continue
        if {$want eq "core" && [llength [dict get $chains $chain]] > $shortest} continue
        lassign [$other getLocation] other_x other_y
        lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        set previous [lindex $candidate 1]
        set name [plain_name $previous]
        set chain [dict get $chain_of $name]
        set link [[$previous findITerm QN] getNet]
        if {$link eq "NULL" || [llength [$link getBTerms]]} continue
        set next {}
        foreach iterm [$link getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend next $iterm
            }
        }
        set members [dict get $chains $chain]
        set index [lsearch -exact $members $name]
        # a spare flop keeps the scan input it was built with, so that the
        # metal-only revision rewires only its D and QN
        if {[string match spare_* [lindex $members [expr {$index + 1}]]]} continue
        if {[llength $next] != 1 || [plain_name [[lindex $next 0] getInst]] ne [lindex $members [expr {$index + 1}]]} {
            continue
        }
        [$inst findITerm SI] connect $link
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "eco_scan_[$inst getId]"]
            [$inst findITerm QN] connect $output
        }
        [lindex $next 0] disconnect
        [lindex $next 0] connect $output
        dict set chains $chain [linsert $members [expr {$index + 1}] [plain_name $inst]]
        dict set chain_of [plain_name $inst] $chain
        puts "eco: [$inst getName] joins chain $chain after [$previous getName]"
        set placed 1
        break
    }
    if {!$placed} {
        error "eco: no chain for [$inst getName]"
    }
}

# the chain file of the patched layout: each flop inverts once more
set chains_out [open $build/scan_chains.tsv w]
puts $chains_out "chain\tclock\tposition\tinverted\tinstance"
dict for {chain members} $chains {
    set position 0
    foreach name $members {
        puts $chains_out "$chain\t[dict get $clock_of $chain]\t$position\t[expr {$position % 2}]\t$name"
        incr position
    }
    puts "eco: chain $chain on [dict get $clock_of $chain], $position flops"
}
close $chains_out

# the new cells are legalized with every other cell held where it is
set held {}
set held_names {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        lappend held_names [$inst getName]
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are routed anew, and so are
# the nets that lost a rewired pin.
proc reroute_changed {} {
    set touched {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $::start $name] || [lindex [dict get $::start $name] 1] ne [$inst getLocation]
                || [lindex [dict get $::start $name] 0] ne [[$inst getMaster] getName]} {
                dict set touched [$net getId] $net
                break
            }
        }
    }
    foreach name $::old_nets {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            dict set touched [$net getId] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted [$net getName] 1
    }
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt
}
set rerouted {}
global_connect
reroute_changed

# Timing on global routes. Only the new cells may be sized or buffered: every
# cell of the base revision is held, so that repair moves and resizes none.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_cell_*]] -format end -group_path_count 5
set released {}
foreach name $held_names {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}
foreach name $held_names {
    [$block findInst $name] setPlacementStatus LOCKED
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent 1
foreach inst $released {
    $inst setDoNotTouch 0
}

# cells added by repair are legalized alone
detailed_placement
foreach name $held_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
reroute_changed
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "figure: eco_nets_rerouted [dict size $rerouted]"

# as in routing, V4 is blocked over the register files while the router runs
set cut_layer [[ord::get_db_tech] findLayer V4]
set via_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend via_blockages [odb::dbObstruction_create $block $cut_layer \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
foreach blockage $via_blockages {
    odb::dbObstruction_destroy $blockage
}

filler_placement $fill_cells
global_connect
check_placement -verbose
file delete $reports/eco_route_drc_check.rpt
detailed_route -check_only -output_drc $reports/eco_route_drc_check.rpt
if {![file exists $reports/eco_route_drc_check.rpt]} {
    error "eco: the router's check wrote no report"
}
set drc_file [open $reports/eco_route_drc_check.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "figure: router_violations $drc_count"

# counts against the start: fill is left out, since it is placed anew
set moved 0
set resized 0
set removed_cells 0
dict for {name entry} $start {
    lassign $entry master location orient
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed_cells
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "eco: $name moved from $location to [$inst getLocation]"
        incr moved
    }
}
set added_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $start [$inst getName]] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
        incr added_cells
    }
}
puts "figure: eco_cells_added $added_cells"
puts "figure: eco_cells_removed $removed_cells"
puts "figure: eco_cells_moved $moved"
puts "figure: eco_cells_resized $resized"

write_db $build/5_route.odb
write_def $build/5_route.def
write_verilog $build/5_route.v
if {$drc_count != 0} {
    error "eco: $drc_count violations left after detailed routing"
}
if {$moved + $resized > $::env(ECO_CHANGE_LIMIT)} {
    error "eco: [expr {$moved + $resized}] cells moved or resized, more than $::env(ECO_CHANGE_LIMIT)"
}
