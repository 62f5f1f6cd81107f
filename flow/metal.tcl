source flow/kit.tcl

set build $::env(FLOW_BUILD)
set base $::env(METAL_BASE)
set reports $build/reports
file mkdir $reports
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the start: every cell, fill included, keeps its master and its place
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source flow/eco_common.tcl

# The patch's edits are collected first and mapped onto spares after.
set new_nets {}
set cells {}
set pins {}
set rewires {}
proc eco_net {name} {
    dict set ::new_nets $name ""
}

proc eco_cell {master name} {
    dict set ::cells $name $master
}

proc eco_join_base {name pin driver driver_pin} {
    lappend ::pins [list $name $pin base [source_net $driver $driver_pin]]
}

proc eco_join_new {name pin net_name} {
    lappend ::pins [list $name $pin new $net_name]
}

proc eco_tie {name pin value} {
    lappend ::pins [list $name $pin constant $value]
}

proc eco_rewire {name pin kind args} {
    if {$name eq "port"} {
        error "metal: the patch changes output port $pin, which is frozen"
    }
    if {$kind eq "base"} {
        set value [source_net {*}$args]
    } else {
        set value [lindex $args 0]
    }
    lappend ::rewires [list $name $pin $kind $value]
}

source $build/metal_edits.tcl
puts "metal: [dict size $cells] cells, [dict size $new_nets] nets and [llength $rewires] rewired pins in the patch"

# free spares: every input still on the group's tie net and no load on a
# gate's output
proc spare_free {inst} {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
            if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [spare_free $inst]} {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set master "$master [ungated_root [[$inst findITerm CLK] getNet]]"
        }
        dict lappend free $master $inst
    }
}

# what each patched cell needs: a new register a spare flop on the ungated
# tree of its clock, a gate a spare of its own type
set needs {}
set clock_of {}
foreach entry $pins {
    lassign $entry name pin kind value
    if {$pin eq "CLK" && $kind eq "base"} {
        set root [ungated_root $value]
        if {$root eq ""} {
            error "metal: the clock of $name is gated, and no spare flop is"
        }
        dict set clock_of $name $root
    }
}
dict for {name master} $cells {
    if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} $master]} {
        if {![dict exists $clock_of $name]} {
            error "metal: register $name has no clock"
        }
        dict set needs $name "$spare_flop [dict get $clock_of $name]"
    } elseif {$master in $spare_gates} {
        dict set needs $name $master
    } else {
        error "metal: $name is a $master, which no spare group holds"
    }
}

# where each patched cell would sit: the mean of the base cells and ports it
# connects to, and of the patched cells beside it
proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return {}
}
set fixed {}
set neighbours {}
dict for {name master} $cells {
    dict set fixed $name {}
    dict set neighbours $name {}
}
set users {}
foreach entry $pins {
    lassign $entry name pin kind value
    if {$kind eq "new"} {
        dict lappend users $value $name
    }
}
foreach entry $pins {
    lassign $entry name pin kind value
    if {$kind eq "base" && $pin ne "CLK"} {
        set point [net_point $value]
        if {[llength $point]} {
            dict lappend fixed $name $point
        }
    } elseif {$kind eq "new"} {
        foreach other [dict get $users $value] {
            if {$other ne $name} {
                dict lappend neighbours $name $other
            }
        }
    }
}
foreach entry $rewires {
    lassign $entry name pin kind value
    if {$kind ne "new"} continue
    foreach other [dict get $users $value] {
        dict lappend fixed $other [[db_inst $name] getLocation]
    }
}
set estimate {}
proc estimate_point {name} {
    set points [dict get $::fixed $name]
    foreach other [dict get $::neighbours $name] {
        if {[dict exists $::estimate $other]} {
            lappend points [dict get $::estimate $other]
        }
    }
    if {![llength $points]} {
        return {}
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 6} {incr round} {
    dict for {name master} $cells {
        set point [estimate_point $name]
        if {[llength $point]} {
            dict set estimate $name $point
        }
    }
}

# Registers first, since a group holds two flops, then the gates with the
# most fixed connections; each takes the nearest free spare of its kind, and
# the cells after it see where it went.
set order {}
dict for {name master} $cells {
    set rank [expr {[string match SDF* [dict get $needs $name]] ? 1000 : 0}]
    lappend order [list [expr {$rank + [llength [dict get $fixed $name]]}] $name]
}
set mapped {}
set used {}
foreach entry [lsort -integer -decreasing -index 0 $order] {
    set name [lindex $entry 1]
    set point [estimate_point $name]
    if {![llength $point]} {
        error "metal: $name has no connection to place it by"
    }
    lassign $point x y
    set need [dict get $needs $name]
    if {![dict exists $free $need]} {
        error "metal: no free spare for $name ($need)"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $need] {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: the spares of $need are used up at $name"
    }
    dict set free $need [lsearch -all -inline -exact -not [dict get $free $need] $best]
    dict set mapped $name $best
    dict set estimate $name [$best getLocation]
    dict incr used [lindex $need 0]
    puts [format "metal: %s (%s) on %s, %.1f um from its connections" $name [dict get $cells $name] [$best getName] \
              [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# nets: a patched net driven by a spare gate is a new net, one driven by a
# spare flop is that flop's own output net, which keeps its scan load
set net_of {}
set touched {}
foreach entry $pins {
    lassign $entry name pin kind value
    if {$kind ne "new"} continue
    set iterm [[dict get $mapped $name] findITerm $pin]
    if {![$iterm isOutputSignal]} continue
    if {[dict exists $net_of $value]} {
        error "metal: net $value has two drivers"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "metal_net_[dict size $net_of]"]
        $iterm connect $net
    }
    dict set net_of $value $net
}
dict for {name value} $new_nets {
    if {![dict exists $net_of $name]} {
        error "metal: net $name has no driver in the patch"
    }
}

# inputs come off the tie net; a constant 0 stays on it
foreach entry $pins {
    lassign $entry name pin kind value
    set inst [dict get $mapped $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: [$inst getName] has no pin $pin"
    }
    if {$pin eq "CLK" || [$iterm isOutputSignal]} continue
    if {$kind eq "constant"} {
        if {$value != 0} {
            error "metal: $name/$pin is tied high, and the groups tie low only"
        }
        continue
    }
    set net [expr {$kind eq "base" ? $value : [dict get $net_of $value]}]
    # the tie net is held against repair; its pins change here only
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    dict set touched [$tie getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
}

# the changed endpoints take their new nets; a net left without loads goes,
# and its driver stays in place with an open output
set dropped 0
foreach entry $rewires {
    lassign $entry name pin kind value
    set iterm [[db_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$kind eq "new"} {
        set net [dict get $net_of $value]
    } elseif {$kind eq "base"} {
        set net $value
    } else {
        error "metal: $name/$pin would be tied to $value"
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
    if {$old eq "NULL"} continue
    set loads 0
    foreach other [$old getITerms] {
        incr loads [$other isInputSignal]
    }
    if {$loads == 0 && ![llength [$old getBTerms]]} {
        foreach other [$old getITerms] {
            $other disconnect
        }
        odb::dbNet_destroy $old
        incr dropped
    } else {
        dict set touched [$old getName] 1
    }
}
# A used spare flop keeps its name, so its output net takes the register's
# name from the patch with _n, by which the crossings know it. The output is
# QN, the register's state inverted: named as the register itself, the net
# was read as that register with its polarity reversed, and the sign-off's
# RTL comparison found the four new registers and the flag different.
dict for {name inst} $mapped {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set register "[regsub {\$_\w+_$} $name ""]_n"
    set net [[$inst findITerm QN] getNet]
    if {[$block findNet $register] ne "NULL"} {
        error "metal: a net $register is already in the database"
    }
    dict set touched $register 1
    $net rename $register
    puts "metal: [$inst getName] output net now $register"
}
puts "metal: [dict size $mapped] spares used, [llength $rewires] endpoints rewired, $dropped nets left without loads removed"
dict for {master count} $used {
    puts "figure: metal_spares_[regsub {_ASAP7_75t_\w+$} $master {}] $count"
}
puts "figure: metal_spares_used [dict size $mapped]"
set listing [open $build/metal_spares.txt w]
dict for {name inst} $mapped {
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t$name"
}
close $listing

# only the nets whose pins changed are routed again
global_route -start_incremental
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
puts "figure: metal_nets_rerouted $rerouted"

estimate_parasitics -global_routing
set spare_pins [get_pins -of_objects [get_cells [lmap inst [dict values $mapped] { $inst getName }]]]
report_checks -path_delay max -corner slow -through $spare_pins -group_path_count 5 -format end
report_checks -path_delay min -corner fast -through $spare_pins -group_path_count 5 -format end

# as in routing, V4 is blocked over the register files while the router runs
set cut_layer [[ord::get_db_tech] findLayer V4]
set via_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend via_blockages [odb::dbObstruction_create $block $cut_layer \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_route -output_drc $reports/metal_route_drc.rpt -verbose 1
foreach blockage $via_blockages {
    odb::dbObstruction_destroy $blockage
}
global_connect

file delete $reports/metal_route_drc_check.rpt
detailed_route -check_only -output_drc $reports/metal_route_drc_check.rpt
if {![file exists $reports/metal_route_drc_check.rpt]} {
    error "metal: the router's check wrote no report"
}
set drc_file [open $reports/metal_route_drc_check.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "figure: router_violations $drc_count"

# every cell of the start, fill included, where it was with its master
set changed 0
dict for {name entry} $start {
    lassign $entry master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location ||
        [$inst getOrient] ne $orient} {
        puts "metal: $name changed"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    puts "metal: [expr {[llength [$block getInsts]] - [dict size $start]}] cells more than at the start"
    incr changed
}
puts "figure: metal_cells_changed $changed"

write_db $build/5_route.odb
write_def $build/5_route.def
write_verilog $build/5_route.v
file copy -force $base/scan_chains.tsv $build/scan_chains.tsv
if {$drc_count != 0} {
    error "metal: $drc_count violations left after detailed routing"
}
if {$changed != 0} {
    error "metal: $changed cells of the start changed"
}
