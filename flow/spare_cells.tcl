# Spare cells for metal-only changes: groups on a square grid over the
# standard-cell area, each a row of gates with its own tie-low cell and a row
# of two scan flops. The spares are left unmarked, since a dont_touch cell
# stops the tree builder, the chain restitch and every later rewiring.

set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# blocked area: the macros with their halo
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($spare_halo * $dbu_per_um)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# rows by their height, each with its segments
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc spare_free {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# a group's footprint must lie clear of the macros as a whole
set gate_width 0
foreach name [concat $spare_gates [list $spare_tie]] {
    incr gate_width [[[ord::get_db] findMaster $name] getWidth]
}
set flop_width [expr {2 * [[[ord::get_db] findMaster $spare_flop] getWidth]}]
set row_height [[[ord::get_db] findMaster $spare_flop] getHeight]
set group_half_width [expr {max($gate_width, $flop_width) / 2 + round(1.0 * $dbu_per_um)}]
set group_half_height [expr {$row_height + round(1.0 * $dbu_per_um)}]

proc row_covers {y x0 x1} {
    set y [expr {$y - ($y - [$::core yMin]) % $::row_height}]
    if {![dict exists $::rows $y]} {
        return 0
    }
    foreach segment [dict get $::rows $y] {
        if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
            return 1
        }
    }
    return 0
}

proc spare_fits {x y} {
    if {$x - $::group_half_width < [$::core xMin] || $x + $::group_half_width > [$::core xMax] ||
        $y - $::group_half_height < [$::core yMin] || $y + $::group_half_height > [$::core yMax]} {
        return 0
    }
    set x0 [expr {$x - $::group_half_width}]
    set x1 [expr {$x + $::group_half_width}]
    if {![row_covers $y $x0 $x1] || ![row_covers [expr {$y - $::row_height}] $x0 $x1]} {
        return 0
    }
    foreach dx [list -$::group_half_width 0 $::group_half_width] {
        foreach dy [list -$::group_half_height 0 $::group_half_height] {
            if {![spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return 0
            }
        }
    }
    return 1
}

# sample points of the standard-cell area, every 1 um
set step [expr {round(1.0 * $dbu_per_um)}]
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {[spare_free $x $y]} {
            lappend samples [list $x $y]
        }
    }
}

# grid points at the pitch where a whole group fits
set pitch [expr {round($spare_pitch * $dbu_per_um)}]
set centres {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[spare_fits $x $y]} {
            lappend centres [list $x $y]
        }
    }
}
set grid_groups [llength $centres]

# Channels and strips narrower than the pitch leave sites out of reach.
# Each round adds the group, within half a pitch of the farthest sample,
# that brings the most samples into reach, until every one is.
set reach [expr {round($spare_reach * $dbu_per_um)}]
set nearest {}
foreach sample $samples {
    lassign $sample x y
    set distance 1e18
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend nearest $distance
}
set search_step [expr {2 * $step}]
while {1} {
    set uncovered {}
    set worst ""
    set worst_distance -1
    foreach sample $samples distance $nearest {
        if {$distance > $reach} {
            lappend uncovered $sample
        }
        if {$distance > $worst_distance} {
            set worst $sample
            set worst_distance $distance
        }
    }
    if {![llength $uncovered]} break
    lassign $worst x y
    set best ""
    set best_count 0
    set radius [expr {$pitch / 2}]
    for {set dy [expr {-$radius}]} {$dy <= $radius} {incr dy $search_step} {
        for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $search_step} {
            if {abs($dx) + abs($dy) > $radius} continue
            set cx [expr {$x + $dx}]
            set cy [expr {$y + $dy}]
            if {![spare_fits $cx $cy]} continue
            set count 0
            foreach sample $uncovered {
                lassign $sample sx sy
                if {abs($sx - $cx) + abs($sy - $cy) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best [list $cx $cy]
                set best_count $count
            }
        }
    }
    if {$best eq ""} {
        error "spares: no room for a group near ([expr {$x / double($dbu_per_um)}], [expr {$y / double($dbu_per_um)}]) um"
    }
    lappend centres $best
    lassign $best cx cy
    set nearest [lmap sample $samples distance $nearest {
        lassign $sample x y
        expr {min($distance, abs($x - $cx) + abs($y - $cy))}
    }]
}
set farthest [tcl::mathfunc::max {*}$nearest]
puts [format "spares: %d groups, %d on the grid and %d added for reach, farthest sample %.1f um" \
          [llength $centres] $grid_groups [expr {[llength $centres] - $grid_groups}] \
          [expr {$farthest / double($dbu_per_um)}]]

# The groups nearest the centre of the APB scan flops carry a pclk flop in
# place of their second clk flop.
set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach iterm [[[$block findBTerm apb_pclk] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
}
if {$apb_count == 0} {
    error "spares: apb_pclk reaches no register"
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
set by_apb {}
set index 0
foreach centre $centres {
    lassign $centre x y
    lappend by_apb [list [expr {abs($x - $apb_x) + abs($y - $apb_y)}] $index]
    incr index
}
set pclk_groups [lmap entry [lrange [lsort -real -index 0 $by_apb] 0 [expr {$spare_pclk_groups - 1}]] { lindex $entry 1 }]

# The groups go on legal sites, clear of the taps, and are held there, so
# that no later legalizing moves them off the grid.
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc spare_cell {master name x y} {
    set master [[ord::get_db] findMaster $master]
    set width [$master getWidth]
    set y [expr {$y - ($y - [$::core yMin]) % $::row_height}]
    set segment ""
    foreach entry [expr {[dict exists $::rows $y] ? [dict get $::rows $y] : {}}] {
        lassign $entry x0 x1
        if {$x >= $x0 && $x < $x1} {
            set segment $entry
        }
    }
    if {$segment eq ""} {
        error "spares: no row under $name"
    }
    lassign $segment x0 x1 orient site
    set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}] {
            lassign $span t0 t1
            if {$x < $t1 && $x + $width > $t0} {
                set x [expr {$x0 + (($t1 - $x0 + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
    }
    if {$x + $width > $x1} {
        error "spares: $name runs off its row"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    return $inst
}
proc next_x {inst} {
    return [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}]
}

# the groups: gates and tie in one row, the flops in the row below
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm apb_pclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set counts {}
set index 0
foreach centre $centres {
    lassign $centre x y
    set group [format spare_%02d $index]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    set x [expr {$x - $gate_width / 2}]
    set tie [spare_cell $spare_tie ${group}_tie $x $y]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $low
    set x [next_x $tie]
    dict incr counts $spare_tie
    set kinds {}
    foreach master $spare_gates {
        regexp {^([A-Z]+[0-9]*)} $master -> kind
        set name ${group}_[string tolower $kind]
        if {[dict exists $kinds $kind]} {
            append name _[dict get $kinds $kind]
        }
        dict incr kinds $kind
        set inst [spare_cell $master $name $x $y]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        set x [next_x $inst]
        dict incr counts $master
    }
    set x [expr {[lindex $centre 0] - $flop_width / 2}]
    set y [expr {$y - $row_height}]
    foreach flop {0 1} {
        set clock [expr {$flop == 1 && $index in $pclk_groups ? "pclk" : "clk"}]
        set inst [spare_cell $spare_flop ${group}_flop_$flop $x $y]
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm QN] connect [odb::dbNet_create $block ${group}_flop_${flop}_qn]
        set x [next_x $inst]
        dict incr counts $spare_flop
        dict incr counts "$spare_flop on $clock"
    }
    incr index
}
global_connect
dict for {master count} $counts {
    puts "spares: $count $master"
}
puts "figure: spare_groups [llength $centres]"
puts "figure: spare_cells [expr {[llength $centres] * ([llength $spare_gates] + 3)}]"
