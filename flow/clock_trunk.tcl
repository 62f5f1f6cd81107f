# The trunk of the core clock is placed by hand. A root buffer at the clk
# port feeds the middle of the band, and from there the trunk runs west and
# east along the band's middle to a column buffer at each pin channel and
# one in the east strip. Each column buffer branches up to a tap at the
# channel's north mouth, down to one at its south mouth, and to one in the
# band beside it. Registers move to their nearest tap, and the tree builder
# then grows the tree below the taps and the clock gates only.

set trunk_buffer [[ord::get_db] findMaster $cts_trunk_root]
set column_buffer [[ord::get_db] findMaster $cts_column_buffer]
set tap_buffer [[ord::get_db] findMaster $cts_tap_buffer]

# geometry from the placed macros: pin channels between the north pairs,
# band between the rows, east strip beyond the rows
set north_bottom 1e9
set south_top 0
set row_east 0
set north_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    set row_east [expr {max($row_east, [$box xMax])}]
    if {[$box yMin] > [[$block getCoreArea] yCenter]} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        lappend north_macros [list [$box xMin] [$box xMax]]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set north_macros [lsort -integer -index 0 $north_macros]
set columns {}
foreach left [lrange $north_macros 0 end-1] right [lrange $north_macros 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > [dbu 10.0]} {
        lappend columns [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    }
}
if {[llength $columns] != 3} {
    error "clock trunk: found [llength $columns] pin channels, expected 3"
}
lappend columns [expr {$row_east + [dbu $cts_strip_column_offset]}]

set core [$block getCoreArea]
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set band_middle [[$clk_port getBBox] yCenter]
set north_mouth [expr {$north_bottom + [dbu $cts_mouth_offset]}]
set south_mouth [expr {$south_top - [dbu $cts_mouth_offset]}]

# sinks of clk before the trunk takes them
set sinks {}
foreach iterm [$clk_net getITerms] {
    lappend sinks $iterm
}

# Root and trunk. The feed runs from the root through one repeater to the
# middle between the outer columns, where one driver takes the trunk west
# and one takes it east. Every branch then passes the same cells and nearly
# the same wire, so that the taps stay balanced at every corner: a trunk with
# a repeater before each column, balanced at SS by buffers at the western
# taps, ran 50 ps apart at FF, where wire and cells scale differently. The
# repeater and the split keep the trunk's edges near 60 ps at SS, where one
# wide net of 200 um had 115 ps.
#
# Two more drivers at the split take the register gates, one each side, so
# that each half carries its two columns alone. With the gates on the halves
# too, each half ran 290 to 360 um to 11 to 15 pins, and its far pins had
# 195 ps edges at sign-off against the 100 ps limit. The middle then ends in
# four buffer inputs and the feed in one, so the repeater stands nearer the
# split. One driver for all 22 gates came 11 ps later than two and made its
# latest register the latest of all.
set root_x [expr {[$core xMin] + [dbu 1.0]}]
set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set root [place_cell $trunk_buffer clock_root $root_x $band_middle]
set feed_net [clock_net clock_feed]
join_cell $root $clk_net $feed_net
set repeater_x [expr {round($root_x + $cts_repeater_share * ($middle - $root_x))}]
set repeater [place_cell $trunk_buffer clock_repeater $repeater_x $band_middle]
set middle_net [clock_net clock_middle]
join_cell $repeater $feed_net $middle_net
set trunk_cells [list $root $repeater]
set trunk_nets [list $clk_net $feed_net $middle_net]

# The west half's driver stands where the middle passes the nearer west
# column, which the middle runs past anyway. From the split, the west half
# took 121 um to its far column through the IDFT's rows and had 87 to 89 ps
# edges at sign-off. The west columns then come some 10 ps before the east
# ones, which their balance buffers take up, as they do between the nearer
# columns, 27 and 67 um from the split.
set west_x [tcl::mathfunc::max {*}[lmap x $columns { expr {$x < $middle ? $x : [continue]} }]]
if {$west_x < $repeater_x} {
    set west_x $middle
}
set halves {}
set gate_feeds {}
foreach side {west east} offset {-3.0 3.0} gate_offset {-6.0 6.0} {
    set x [expr {$side eq "west" ? $west_x : $middle}]
    set driver [place_cell $trunk_buffer clock_trunk_$side $x [expr {$band_middle + [dbu $offset]}]]
    set half_net [clock_net clock_trunk_${side}_half]
    join_cell $driver $middle_net $half_net
    set gate_driver [place_cell $trunk_buffer clock_gates_$side $middle [expr {$band_middle + [dbu $gate_offset]}]]
    set gate_net [clock_net clock_gates_${side}_feed]
    join_cell $gate_driver $middle_net $gate_net
    lappend trunk_cells $driver $gate_driver
    lappend trunk_nets $half_net $gate_net
    dict set halves $side $half_net
    dict set gate_feeds $side $gate_net
}

proc trunk_half {x} {
    return [dict get $::halves [expr {$x < $::middle ? "west" : "east"}]]
}

proc gate_feed {x} {
    return [dict get $::gate_feeds [expr {$x < $::middle ? "west" : "east"}]]
}

# the column buffers branch to the channels' mouths and the band
set taps {}
set index 0
foreach x $columns {
    set column_net [clock_net clock_branch_$index]
    set column [place_cell $column_buffer clock_column_$index $x [expr {$band_middle - [dbu 3.0]}]]
    join_cell $column [trunk_half $x] $column_net
    lappend trunk_cells $column
    lappend trunk_nets $column_net
    foreach {place y} [list north $north_mouth band [expr {$band_middle + [dbu 3.0]}] south $south_mouth] {
        set tap_net [clock_net clock_leg_${index}_$place]
        set tap [place_cell $tap_buffer clock_tap_${index}_$place $x $y]
        join_cell $tap $column_net $tap_net
        lappend trunk_cells $tap
        lappend taps [list $x $y $tap_net $tap]
    }
    incr index
}

# The clock gates hang on their own drivers, as early as the columns, and
# take a stronger size. Below a column their branches, of 900 to 2,600
# registers, ended 80 ps after the free taps.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
set gate_cells {}

# A gate moves to the centre of its registers' extent, so that its tree
# starts there. The placer left the detector's gate beside its enable, at
# the east end of 1,022 registers that run 237 um along the band, and that
# branch ended 36 ps after every other, which were all padded to it.
proc place_gate {gate} {
    set xs {}
    set ys {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} return
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $gate setLocation $x $y
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    place_gate $inst
    $iterm disconnect
    $iterm connect [gate_feed [lindex [$inst getLocation] 0]]
    lappend gate_cells $inst
}

# Every register goes to its nearest tap that has room. A tap of over about
# 900 registers needs one more level of tree.
set free_sinks {}
foreach iterm $sinks {
    if {[$iterm getNet] ne $clk_net} continue
    lassign [[$iterm getInst] getLocation] x y
    set distances {}
    foreach tap $taps {
        lassign $tap tap_x tap_y tap_net
        lappend distances [list [expr {abs($x - $tap_x) + abs($y - $tap_y)}] $tap_net]
    }
    set distances [lsort -integer -index 0 $distances]
    # registers with the least to lose by a second choice are placed last
    set regret [expr {[lindex $distances 1 0] - [lindex $distances 0 0]}]
    lappend free_sinks [list $regret $iterm $distances]
}
# The room counts the registers behind the clock gates too. With most
# registers gated, a share of the free ones alone gave each tap 144, and the
# rest went to taps across the block, whose latest register then set the
# balance target 20 ps late.
set gated_sinks 0
foreach inst $gate_cells {
    incr gated_sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
}
set room [expr {int(ceil($cts_tap_share * ([llength $free_sinks] + $gated_sinks) / [llength $taps]))}]
set load {}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $free_sinks] {
    lassign $entry regret iterm distances
    foreach choice $distances {
        set tap_net [lindex $choice 1]
        if {![dict exists $load $tap_net] || [dict get $load $tap_net] < $room} break
    }
    dict incr load $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    incr moved
}
puts "clock trunk: [llength $columns] columns, [llength $taps] taps, [llength $gate_cells] clock gates, $moved sinks moved"
foreach tap $taps {
    set net [lindex $tap 2]
    puts "clock trunk: [$net getName] [expr {[llength [$net getITerms]] - 1}] sinks"
}

foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]

# The router takes the wide trunk nets round the grid's via stacks. Between
# two builds a net grew by 30 um that way, and the mean arrival at sign-off
# by 18 ps, which no estimate before routing shows. Each trunk net is held
# to a little over the spanning tree of its pins.
proc spanning_length {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    set tree [list [lindex $points 0]]
    set left [lrange $points 1 end]
    set length 0
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach point $left {
            foreach joined $tree {
                set distance [expr {abs([lindex $point 0] - [lindex $joined 0]) + abs([lindex $point 1] - [lindex $joined 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        incr length $best_distance
        lappend tree [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $length
}
foreach net $trunk_nets {
    set limit [expr {$cts_trunk_length_share * [spanning_length $net] / [dbu 1.0] + $cts_trunk_length_slack}]
    set_net_routing -max_length $limit [get_nets [$net getName]]
}

# legal places for the trunk, which then stays where it is
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}

# nets that the tree builder grows: the taps and the gated branches
set tree_nets [lmap tap $taps { [lindex $tap 2] getName }]
foreach inst $gate_cells {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}

# The tree builder grows the trees below the taps and gates only. It may
# make a tree later to spare hold buffers. Without that the latest register
# came 16 ps earlier, but routing added 2,200 more hold buffers and left
# 11 ps less setup slack.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_slew $cts_max_slew -max_skew $cts_max_skew -apply_ndr none

# pclk has a tree of its own. Grown in the same call as the taps, it came out
# two levels deeper and 13 ps later at sign-off than release 1.0's.
clock_tree_synthesis -clk_nets [[[$block findBTerm apb_pclk] getNet] getName] -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -max_slew $cts_max_slew -max_skew $cts_max_skew -apply_ndr none

# The tree builder balances each tap's tree on its own, and the taps lie one
# to seven trunk stages from the root. Buffers go in front of every tap or
# clock gate whose latest register is early, until all end within one
# buffer's delay of the latest.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[registers_below [$output getNet]]
                }
            }
        } else {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

set tap_ends {}
# A tap that took no registers is left out, since its latest register reads
# 0 ps and drew a chain of 19 buffers in every round.
foreach tap $taps {
    set inst [lindex $tap 3]
    set pins [registers_below [lindex $tap 2]]
    if {[llength $pins]} {
        dict set tap_ends [$inst getName] [list [$inst findITerm A] $pins]
    }
}
foreach inst $gate_cells {
    dict set tap_ends [$inst getName] [list [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]]
}
set pad_master [[ord::get_db] findMaster $cts_pad_buffer]
foreach inst $trunk_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
    unset_dont_touch [get_nets [$net getName]]
}

source flow/clock_pads.tcl

# A gate's buffers are spread evenly along its way from the split, first
# along the band and then across it, so that each drives an equal share of
# the wire and the gates' nets end near the split. With the buffers beside
# the gates, those nets ran up to 150 um and had 89 ps edges at sign-off.
proc spread_chain {gate} {
    set pads {}
    set pin [$gate findITerm CLK]
    while {1} {
        set driver [driver_of [$pin getNet]]
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} break
        set pads [linsert $pads 0 $driver]
        set pin [$driver findITerm A]
    }
    lassign [$gate getLocation] gate_x gate_y
    set along [expr {abs($gate_x - $::middle)}]
    set across [expr {$gate_y - $::band_middle}]
    set way [expr {$along + abs($across)}]
    set step 0
    foreach pad $pads {
        incr step
        set share [expr {$way * $step / ([llength $pads] + 1.0)}]
        if {$share <= $along} {
            set x [expr {$::middle + ($gate_x < $::middle ? -$share : $share)}]
            set y $::band_middle
            set leg along
        } else {
            set x $gate_x
            set y [expr {$::band_middle + ($across < 0 ? $along - $share : $share - $along)}]
            set leg across
        }
        if {$leg eq "along"} {
            set span [list [expr {min($gate_x, $::middle)}] [expr {max($gate_x, $::middle)}]]
        } else {
            set span [list [expr {min($gate_y, $::band_middle)}] [expr {max($gate_y, $::band_middle)}]]
        }
        $pad setLocation {*}[pad_spot $x $y $leg {*}$span]
    }
}

set pads 0
for {set round 0} {$round < $cts_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set latest {}
    dict for {name ends} $tap_ends {
        dict set latest $name [latest_arrival [lindex $ends 1]]
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    if {$round == 0} {
        set first_target $target
    }
    set target [expr {min($target, $first_target)}]
    if {$round == 0} {
        dict for {name arrival} $latest {
            set input [lindex [dict get $tap_ends $name] 0]
            set at [get_property [get_pins "$name/[[$input getMTerm] getName]"] arrival_max_rise]
            puts [format "cts: before balance %s input %.1f ps, latest register %.1f ps" $name $at $arrival]
        }
        foreach inst $trunk_cells {
            puts [format "cts: trunk %s output %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
        }
    }
    set added 0
    dict for {name arrival} $latest {
        set deficit [expr {$target - $arrival}]
        if {$deficit < 0.7 * $cts_pad_step} continue
        set input [lindex [dict get $tap_ends $name] 0]
        lassign [[$input getInst] getLocation] x y
        for {set step 0} {$step < max(1, int($deficit / $cts_pad_step))} {incr step} {
            set pad [odb::dbInst_create $block $pad_master clock_pad_$pads]
            set pad_net [clock_net clock_pad_${pads}_net]
            set net [$input getNet]
            $input disconnect
            join_cell $pad $net $pad_net
            $input connect $pad_net
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            lappend trunk_cells $pad
            lappend trunk_nets $pad_net
            incr pads
            incr added
        }
    }
    puts [format "cts: balance round %d, latest %.1f ps, %d buffers added" $round $target $added]
    if {$added == 0} break
    foreach inst $gate_cells {
        spread_chain $inst
    }
    detailed_placement
}
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}
dict for {name arrival} $latest {
    puts [format "cts: %s ends at %.1f ps" $name $arrival]
}

