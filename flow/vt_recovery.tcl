# Threshold recovery, sourced twice by the route stage with its rounds in
# vt_rounds and its name in vt_stage. The last repair at global route sizes
# all cells together for slack and area and takes many to SLVT on paths that
# already met: in run 009 it swapped 4,035 cells and the SLVT share rose
# from 9.7% to 16.9%. After that repair, cells with slack go back to LVT, or
# to RVT where the slack is ample. Synthesis and repair also leave LVT cells
# on paths with slack to spare, and an RVT cell draws about a tenth less
# internal power than its LVT twin at TT, so after detailed routing those
# with ample slack go to RVT as well. Taken at global route, those swaps
# changed the routes around them, and the sign-off's mean clk arrival at SS
# rose by 0.8 ps to 5.3 ps over release 1.0's (runs/018); on the routed
# database the flavours' shared footprint leaves every wire where it is.
# Slower cells only add to hold slack, and the clock tree keeps its cells.

set block [ord::get_db_block]
set db [ord::get_db]

proc setup_slack {name} {
    set slack ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}

# the slowest edge on a cell's output nets, at its output and loads
proc output_slew {name} {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
            set value [get_property $load slew_max]
            if {[string is double -strict $value]} {
                set slew [expr {max($slew, $value)}]
            }
        }
    }
    return $slew
}

proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
    }
    return $count
}

# The metric loop keeps its cells: the ECO revision adds its clamp to that
# loop, which then had 14.8 ps of slack.
set loop_ends [concat [get_pins -hierarchical u_metric.g_bank*.u_bank.u_macro/wdata_in*] \
                   [get_pins -hierarchical u_metric.forward_sum*/D]]
set kept {}
foreach cell [get_fanin -to $loop_ends -only_cells] {
    dict set kept [get_full_name $cell] 1
}
# After routing, the cells that feed the APB registers keep their flavour as
# well. Metal-only changes land there, beside the pclk spare groups, and a
# rewired pin makes new paths through them: with these cells free to go to
# RVT, the metal-only revision's path from rst_n into prdata[0], through the
# pin that its resubstitution took, missed setup by 6.2 ps in the shift mode
# (runs/018).
if {$vt_stage eq "routed"} {
    foreach cell [get_fanin -to [all_registers -clock pclk -data_pins] -only_cells] {
        dict set kept [get_full_name $cell] 1
    }
}

# each candidate with its base name and its flavour
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour_now]} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {[string match ICG* $master] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[dict exists $kept $name]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {$clock_cell} continue
    lappend candidates [list $inst $base $flavour_now]
}

set slvt_before [slvt_count]
set wns_before [worst_slack -max -corner slow]
set floor [expr {min($vt_recovery_margin, $wns_before)}]
puts [format "vt recovery ($vt_stage): %d SLVT cells, %d SLVT and LVT candidates, %d kept (metric loop, and APB inputs after routing), setup %.1f ps, floor %.1f ps" \
    $slvt_before [llength $candidates] [dict size $kept] $wns_before $floor]

# Rounds from the most slack down, each from one flavour to a slower one.
# A round swaps every candidate of its flavour whose slack reaches its
# threshold, then takes its swaps back one a path and pass along the paths
# that fell under the floor, and in the last pass all that are left on them.
# A cell taken to LVT stays a candidate for the rounds to RVT after it.
set swaps 0
set taken_back 0
foreach {from threshold flavour} $vt_rounds {
    set round {}
    set left {}
    foreach entry $candidates {
        lassign $entry inst base now
        if {$now ne $from} {
            lappend left $entry
            continue
        }
        set slack [setup_slack [$inst getName]]
        if {$slack eq "" || $slack < $threshold} {
            lappend left $entry
            continue
        }
        set master [$db findMaster ${base}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            lappend left $entry
            continue
        }
        dict set round [$inst getName] [list [$inst getMaster] $base $now]
        $inst swapMaster $master
    }
    set candidates $left
    set round_back 0
    for {set pass 0} {$pass <= $vt_recovery_passes} {incr pass} {
        set back 0
        foreach end [find_timing_paths -path_delay max -corner slow -slack_max $floor \
                         -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {$inst eq "NULL" || ![dict exists $round [$inst getName]]} continue
                set name [$inst getName]
                lassign [dict get $round $name] master base now
                $inst swapMaster $master
                lappend candidates [list $inst $base $now]
                dict unset round $name
                incr back
                if {$pass < $vt_recovery_passes} break
            }
        }
        incr round_back $back
        if {$back == 0} break
    }
    # A slower cell also has slower edges: those that came over the limit go
    # back for good.
    set slow_edges 0
    dict for {name entry} $round {
        if {[output_slew $name] > $vt_recovery_max_slew} {
            set inst [$block findInst $name]
            $inst swapMaster [lindex $entry 0]
            dict unset round $name
            incr slow_edges
        }
    }
    # the cells that keep their swap are candidates of their new flavour
    dict for {name entry} $round {
        lappend candidates [list [$block findInst $name] [lindex $entry 1] $flavour]
    }
    incr round_back $slow_edges
    incr swaps [dict size $round]
    incr taken_back $round_back
    puts [format "vt recovery ($vt_stage): %sVT at %.0f ps to %sVT, %d cells kept, %d taken back (%d for their edges), setup %.1f ps" \
        $from $threshold $flavour [dict size $round] $round_back $slow_edges [worst_slack -max -corner slow]]
}
set slvt_after [slvt_count]
puts [format "vt recovery ($vt_stage): %d cells swapped, SLVT cells %d to %d" $swaps $slvt_before $slvt_after]
puts "figure: vt_recovery_${vt_stage}_swaps $swaps"
puts "figure: vt_recovery_${vt_stage}_taken_back $taken_back"
puts [format "figure: vt_recovery_${vt_stage}_setup_ps %.1f" [worst_slack -max -corner slow]]
puts [format "figure: vt_recovery_${vt_stage}_hold_ff_ps %.1f" [worst_slack -min -corner fast]]
