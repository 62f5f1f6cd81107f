source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_db $build/3_place.odb
read_sdc constraints/sfa.sdc
set_kit_parasitics
source flow/settings.tcl
set block [ord::get_db_block]

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc join_cell {inst input_net output_net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The nets nearest the clock ports run on M6 and M7 at 0.16 um, the next
# width in their tables after the least, since double width is not among
# them.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}

# Every macro clock pin has a clock gate of its own from the RTL. These gates
# leave the tree builder's view, since it would put them on a macro tree of
# their own that reaches them far earlier than the registers, and are hung on
# the register tree once it is built. They keep their strong cell.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    set macro_loads 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            incr macro_loads [[[$iterm getInst] getMaster] isBlock]
        }
    }
    if {![llength $loads] || $macro_loads < [llength $loads]} continue
    set clock_pin [$inst findITerm CLK]
    lappend macro_gates [list $inst [[$clock_pin getNet] getName] $loads]
    $clock_pin disconnect
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [lsearch -exact -index 0 $macro_gates $driver] < 0} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
        }
    }
}
puts "cts: [llength $macro_gates] macro clock gates taken off the tree"

# clock wires on M5 with the tree's own cells
set_wire_rc -clock -layer M5
if {$cts_tree eq "trunk"} {
    source flow/clock_trunk.tcl
    set wide_ports apb_pclk
    set wide_count [llength $trunk_nets]
} elseif {$cts_tree eq "builder"} {
    estimate_parasitics -placement
    clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
        -max_slew $cts_max_slew -max_skew $cts_max_skew -apply_ndr none
    set wide_ports {clk apb_pclk}
    set wide_count 0
} else {
    error "cts: cts_tree is '$cts_tree', not trunk or builder"
}

# the levels nearest the ports that the trunk does not cover on its wide rule
foreach port $wide_ports {
    set level_nets [list [[$block findBTerm $port] getNet]]
    for {set level 0} {$level < $cts_trunk_levels} {incr level} {
        set next_nets {}
        foreach net $level_nets {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr wide_count
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set level_nets $next_nets
    }
}
puts "cts: $wide_count clock nets on the wide rule"

# Latency match: a tree that is faster than release 1.0's gets buffers between
# its port and its root, so that the port budgets of the block's users still
# hold. Each buffer takes the size that brings the mean arrival nearest the
# release at both corners, and none goes in that would not bring it nearer.
# It runs before the macro gates are hung, whose targets must see the root
# buffers.
proc mean_error {clock targets} {
    estimate_parasitics -placement
    set worst 0.0
    dict for {corner target} $targets {
        set error [expr {[mean_clock_arrival $clock $corner] - $target}]
        if {abs($error) > abs($worst)} {
            set worst $error
        }
    }
    return $worst
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set root_pads 0
dict for {clock targets} $cts_release_arrival {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set port_net [[$block findBTerm $port] getNet]
    set added 0
    set error [mean_error $clock $targets]
    while {$error < -0.5 * $cts_arrival_window && $added < $cts_pad_rounds} {
        set loads {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set kept {}
        foreach iterm $loads {
            if {[[$iterm getInst] isDoNotTouch]} {
                lappend kept [[$iterm getInst] getName]
                unset_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
        unset_dont_touch [get_nets [$port_net getName]]
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        set pad [place_cell [[ord::get_db] findMaster [lindex $cts_root_pad_buffers 0]] clock_root_pad_$root_pads $x $y]
        set pad_net [clock_net clock_root_pad_${root_pads}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $pad_net
        }
        join_cell $pad $port_net $pad_net

        set best ""
        foreach size $cts_root_pad_buffers {
            $pad swapMaster [[ord::get_db] findMaster $size]
            set trial [mean_error $clock $targets]
            if {$best eq "" || abs($trial) < abs($best_error)} {
                set best $size
                set best_error $trial
            }
        }
        set better [expr {abs($best_error) < abs($error)}]
        if {$better} {
            $pad swapMaster [[ord::get_db] findMaster $best]
            assign_ndr -ndr clock_trunk -net [$pad_net getName]
            set_dont_touch [get_nets [$pad_net getName]]
            lappend kept [$pad getName]
            set error $best_error
            incr root_pads
            incr added
        } else {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $port_net
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
        }
        foreach name $kept {
            set_dont_touch [get_cells $name]
        }
        set_dont_touch [get_nets [$port_net getName]]
        if {!$better} break
    }
    estimate_parasitics -placement
    dict for {corner target} $targets {
        set mean [mean_clock_arrival $clock $corner]
        puts [format "cts: %s mean arrival at %s %.1f ps, aim %.1f ps, %d root buffers" \
            $clock $corner $mean $target $added]
        puts [format "figure: mean_arrival_%s_%s_ps %.1f" $clock $corner $mean]
    }
}
detailed_placement

# The leaf drivers of the tree, each with the nets above it, so that a macro
# can be hung on a leaf of its own clock or gated branch.
proc clock_ancestry {net} {
    set names [list [$net getName]]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        # a branch behind a clock gate ends at the gate: registers and macros
        # on the free clock must never be hung below it
        if {[string match ICG* [[$driver getMaster] getName]]} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SE"} {
                set candidate [$iterm getNet]
                if {[$candidate getSigType] ne "SCAN" && [llength [$candidate getITerms]] > 0} {
                    set input $candidate
                    if {[[$iterm getMTerm] getName] in {A CLK}} break
                }
            }
        }
        if {$input eq ""} break
        set net $input
        lappend names [$net getName]
    }
    return $names
}

set leaf_drivers {}
foreach net [$block getNets] {
    set clock_loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr clock_loads
        }
    }
    if {$clock_loads == 0 || $driver eq ""} continue
    set driver_master [[$driver getMaster] getName]
    if {![string match BUF* $driver_master]} continue
    set input_net ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_net [$iterm getNet]
        }
    }
    lappend leaf_drivers [list $driver $input_net [clock_ancestry $net]]
}
puts "cts: [llength $leaf_drivers] leaf buffers"

# Each macro gate hangs above the nearest leaf buffer of its own branch, on
# the row of its pin and off the macro's halo. A register file's two gates
# share one feed and sit side by side.
set feed_choices {}
set feed_gates {}
set beside {}
foreach entry $macro_gates {
    lassign $entry gate net_name loads
    set macro [[lindex $loads 0] getInst]
    set box [[lindex $loads 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $feed_choices [$macro getName]]} {
        set best ""
        set best_distance 0
        foreach leaf $leaf_drivers {
            lassign $leaf driver input_net ancestry
            if {$net_name ni $ancestry} continue
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no leaf of $net_name for [$gate getName]"
        }
        lassign $best driver input_net ancestry
        set choices {}
        foreach name [lrange $ancestry 1 end] {
            lappend choices [$block findNet $name]
            if {[string match clock_branch_* $name]} break
        }
        dict set feed_choices [$macro getName] $choices
    }
    dict lappend feed_gates [$macro getName] $gate

    set width [[$gate getMaster] getWidth]
    set side [expr {[dict exists $beside [$macro getName]] ? [dict get $beside [$macro getName]] : 0}]
    dict set beside [$macro getName] [expr {$side + 1}]
    if {[$macro getOrient] in {R0 MX}} {
        set x [expr {$pin_x - [dbu 2.5] - ($side + 1) * $width}]
    } else {
        set x [expr {$pin_x + [dbu 2.5] + $side * $width}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
}

# Each macro's target is its earliest pin in release 1.0's table less the
# drift from this stage to the final layout. Taps that carry few registers
# now are padded late, so the leaf's own input, which served as the
# reference before the register gates, left macros up to 48 ps later than in
# release 1.0.
set macro_targets {}
set reference [open $cts_macro_reference]
while {[gets $reference line] >= 0} {
    lassign [split $line \t] kind name scene arrival
    if {$kind eq "macro" && $scene eq "ss_func"} {
        dict set macro_targets $name [expr {$arrival - $cts_macro_drift}]
    }
}
close $reference
set feed_targets {}
dict for {name gates} $feed_gates {
    set target ""
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![dict exists $macro_targets $pin]} {
                error "cts: $pin is not in $cts_macro_reference"
            }
            set pin_target [dict get $macro_targets $pin]
            if {$target eq "" || $pin_target < $target} {
                set target $pin_target
            }
        }
    }
    dict set feed_targets $name $target
}
# the trunk's nets are held while the gates try them
set held {}
dict for {name choices} $feed_choices {
    foreach net $choices {
        if {[$net isDoNotTouch] && [$net getName] ni $held} {
            lappend held [$net getName]
            unset_dont_touch [get_nets [$net getName]]
        }
    }
}
global_connect
detailed_placement
# Each macro is fed from its column through a chain of buffers of its own
# beside its gates, as many as keep the gates on time. Hung on the balance
# buffers in front of a tap, six gates slowed that chain and its 320
# registers came 377 ps late.
set macro_pad_master [[ord::get_db] findMaster $cts_macro_pad_buffer]
set macro_pads 0

proc macro_chain {gates feed count} {
    set net $feed
    set pads {}
    lassign [[lindex $gates 0] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set pad [place_cell $::macro_pad_master clock_macro_pad_$::macro_pads $x $y]
        set pad_net [clock_net clock_macro_pad_${::macro_pads}_net]
        join_cell $pad $net $pad_net
        incr ::macro_pads
        lappend pads $pad
        set net $pad_net
    }
    foreach gate $gates {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
    }
    return $pads
}

proc macro_latest {gates} {
    estimate_parasitics -placement
    set latest 0.0
    foreach gate $gates {
        set latest [expr {max($latest, [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise])}]
    }
    return $latest
}

# Each macro's chain is sized with only the gates that already hang on the
# feed. With every gate of a column on the column net at once, the first
# measurement read them 30 to 46 ps late, so that none took a buffer and
# eleven gates stayed on one wide net, whose edges reached 169 ps at the
# sign-off.
set chain_lengths {}
dict for {name gates} $feed_gates {
    set feed [lindex [dict get $feed_choices $name] end]
    set target [dict get $feed_targets $name]
    macro_chain $gates $feed 0
    set latest [macro_latest $gates]
    set count [expr {max(0, int(floor(($target - $latest) / $cts_macro_pad_step)))}]
    set pads [macro_chain $gates $feed $count]
    set latest [macro_latest $gates]
    while {$latest > $target && $count > 0} {
        macro_chain $gates $feed 0
        foreach pad $pads {
            set pad_net [[$pad findITerm Y] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
        }
        incr count -1
        set pads [macro_chain $gates $feed $count]
        set latest [macro_latest $gates]
    }
    puts [format "cts: macro %s fed from %s through %d buffers, gates at %.1f ps, target %.1f ps" \
        $name [$feed getName] $count $latest $target]
    foreach gate $gates {
        set_dont_touch [get_cells [$gate getName]]
    }
    foreach pad $pads {
        set_dont_touch [get_cells [$pad getName]]
        set_dont_touch [get_nets [[[$pad findITerm Y] getNet] getName]]
    }
    lappend chain_lengths $count
}
foreach name $held {
    set_dont_touch [get_nets $name]
}
detailed_placement
puts "cts: [llength $macro_gates] macro gates hung on the trunk, [dict size $feed_gates] feeds, [tcl::mathop::+ {*}$chain_lengths] buffers in their chains"

source flow/scan_order.tcl

# timing with the built tree: the port budgets move with the mean arrival
set ::clock_tree_built 1
read_sdc constraints/sfa.sdc
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/4_cts_skew_before_repair.rpt

repair_timing -setup -setup_margin $setup_margin
# Hold buffers load the nets beside them, which can cost a setup path some
# picoseconds, so setup is repaired once more after them and hold checked
# again without padding.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

detailed_placement
check_placement -verbose

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_verilog $build/4_cts.v

set stage 4_cts
source flow/report.tcl
