# Trunk balance on the global routes. Before routing the estimates price
# the trunk's long nets badly: at sign-off the branches that the tree stage
# had balanced were 36 ps apart, and the latest register came 30 ps after
# the mean. The global routes show the branches' offsets to within 4 ps rms,
# so each tap and gate is balanced once more here, around the mean of all
# its registers and at both corners: an early branch gets buffers in front,
# and a late one gives back buffers that it has.

proc branch_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[branch_registers [$output getNet]]
                }
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# the buffers in front of a branch, nearest the branch first
proc branch_pads {input} {
    set pads {}
    while {1} {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} break
        lappend pads $driver
        set input [$driver findITerm A]
    }
    return $pads
}

proc keep {inst} {
    set_dont_touch [get_cells [$inst getName]]
}

proc free {inst} {
    unset_dont_touch [get_cells [$inst getName]]
}

# taps and register gates, each with its input pin and its registers
set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # a tap that the register gates left empty has nothing to balance
    if {[string match clock_tap_* [$inst getName]]} {
        set registers [branch_registers [[$inst findITerm Y] getNet]]
        if {[llength $registers]} {
            dict set branches [$inst getName] [list [$inst findITerm A] $registers]
        }
    } elseif {[string match ICG* $master]} {
        set registers [branch_registers [[$inst findITerm GCLK] getNet]]
        if {[llength $registers]} {
            dict set branches [$inst getName] [list [$inst findITerm CLK] $registers]
        }
    }
}

source flow/clock_pads.tcl

# A gate's buffers are spread evenly along its way from the split, as at
# the clock tree stage, once their count has changed.
set split_x [lindex [[$block findInst clock_gates_west] getLocation] 0]
set band_y [[[$block findBTerm clk] getBBox] yCenter]

proc spread_chain {gate pads} {
    lassign [$gate getLocation] gate_x gate_y
    set along [expr {abs($gate_x - $::split_x)}]
    set across [expr {$gate_y - $::band_y}]
    set way [expr {$along + abs($across)}]
    set step [llength $pads]
    foreach pad $pads {
        set share [expr {$way * $step / ([llength $pads] + 1.0)}]
        if {$share <= $along} {
            set x [expr {$::split_x + ($gate_x < $::split_x ? -$share : $share)}]
            set y $::band_y
            set leg along
        } else {
            set x $gate_x
            set y [expr {$::band_y + ($across < 0 ? $along - $share : $share - $along)}]
            set leg across
        }
        if {$leg eq "along"} {
            set span [list [expr {min($gate_x, $::split_x)}] [expr {max($gate_x, $::split_x)}]]
        } else {
            set span [list [expr {min($gate_y, $::band_y)}] [expr {max($gate_y, $::band_y)}]]
        }
        $pad setLocation {*}[pad_spot $x $y $leg {*}$span]
        incr step -1
    }
}

# Each pass measures again, and a second pass takes what the first left
# over half a buffer.
set pad_master [[ord::get_db] findMaster $cts_pad_buffer]
set next_pad 0
set added 0
set removed 0
for {set pass 0} {$pass < $cts_balance_passes} {incr pass} {
    set changes [expr {$added + $removed}]
    # mean arrival of each branch at each corner, and of all of them
    set latency {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        dict for {pin value} $pins {
            dict set latency $corner [get_full_name $pin] $value
        }
    }
    set means {}
    set targets {}
    foreach corner {slow fast} {
        set total 0.0
        set count 0
        dict for {name entry} $branches {
            set sum 0.0
            set found 0
            foreach pin [lindex $entry 1] {
                if {[dict exists $latency $corner $pin]} {
                    set sum [expr {$sum + [dict get $latency $corner $pin]}]
                    incr found
                }
            }
            if {!$found} {
                error "trunk balance: no register of $name has a latency at $corner"
            }
            dict set means $name $corner [expr {$sum / $found}]
            set total [expr {$total + $sum}]
            incr count $found
        }
        dict set targets $corner [expr {$total / $count}]
    }

    # A buffer is worth cts_pad_step at the slow corner, and as much less at the
    # fast corner as the clock's mean arrival is there.
    set steps [dict create slow $cts_pad_step fast \
                   [expr {$cts_pad_step * [dict get $targets fast] / [dict get $targets slow]}]]

    # the first pass fixes the aim, the mean moved by the offset in buffers'
    # worth, and later passes keep it
    if {$pass == 0} {
        set aims {}
        foreach corner {slow fast} {
            dict set aims $corner [expr {[dict get $targets $corner] \
                + $cts_balance_offset * [dict get $steps $corner] / $cts_pad_step}]
        }
    }
    set targets $aims
    dict for {name entry} $branches {
        set input [lindex $entry 0]
        set share 0.0
        foreach corner {slow fast} {
            set deficit [expr {[dict get $targets $corner] - [dict get $means $name $corner]}]
            set share [expr {$share + $deficit / [dict get $steps $corner] / 2.0}]
        }
        set change [expr {round($share)}]
        set pads [branch_pads $input]
        set change [expr {max($change, -[llength $pads])}]
        puts [format "trunk balance: %s mean %.1f / %.1f ps, %d buffers in front, %+d" $name \
                  [dict get $means $name slow] [dict get $means $name fast] [llength $pads] $change]
        if {$change == 0} continue

        set branch [$input getInst]
        set kept [$branch isDoNotTouch]
        free $branch
        foreach pad $pads {
            free $pad
        }
        for {set step 0} {$step < -$change} {incr step} {
            set pad [lindex $pads $step]
            set inner [$input getNet]
            set outer [[$pad findITerm A] getNet]
            unset_dont_touch [get_nets [list [$inner getName] [$outer getName]]]
            $input disconnect
            [$pad findITerm A] disconnect
            $input connect $outer
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $inner
            set_dont_touch [get_nets [$outer getName]]
            incr removed
        }
        lassign [$branch getLocation] x y
        for {set step 0} {$step < $change} {incr step} {
            set outer [$input getNet]
            while {[$block findInst clock_pad_$next_pad] ne "NULL"} {
                incr next_pad
            }
            set pad [odb::dbInst_create $block $pad_master clock_pad_$next_pad]
            set inner [odb::dbNet_create $block clock_pad_${next_pad}_net]
            $inner setSigType CLOCK
            unset_dont_touch [get_nets [$outer getName]]
            $input disconnect
            [$pad findITerm A] connect $outer
            [$pad findITerm Y] connect $inner
            $input connect $inner
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            set_dont_touch [get_nets [list [$outer getName] [$inner getName]]]
            keep $pad
            incr next_pad
            incr added
        }
        foreach pad [branch_pads $input] {
            keep $pad
        }
        if {[string match ICG* [[$branch getMaster] getName]]} {
            spread_chain $branch [branch_pads $input]
        }
        if {$kept} {
            keep $branch
        }
    }
    puts [format "trunk balance: pass %d, aims %.1f / %.1f ps, %d buffers added, %d removed in all" \
              $pass [dict get $targets slow] [dict get $targets fast] $added $removed]
    if {$added + $removed == $changes} break
}
puts "figure: trunk_balance_added $added"
puts "figure: trunk_balance_removed $removed"
