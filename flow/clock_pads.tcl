# A pad spot on a gate's way that no row covers (a macro, its halo, or a
# channel too narrow for rows) moves along the same leg to the nearest row.
# Left there, the legalizer pushed such pads up to 25 um aside: the chains of
# five gates whose way crosses the IDFT's register files ran twice their
# length and came 35 to 50 ps late at sign-off, which the estimates before
# legalizing had not seen.
set pad_rows {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend pad_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The spot keeps to the leg's own span from first to last (low, high) where
# a row meets it there, so that a pad never runs past the gate.
proc pad_spot {x y leg low high} {
    set best ""
    foreach bounded {1 0} {
        foreach row $::pad_rows {
            lassign $row xl yl xh yh
            if {$leg eq "along"} {
                if {$y < $yl || $y >= $yh} continue
                set from $xl
                set to [expr {$xh - 1}]
                set free $x
            } else {
                if {$x < $xl || $x >= $xh} continue
                set from $yl
                set to [expr {$yh - 1}]
                set free $y
            }
            if {$bounded} {
                set from [expr {max($from, $low)}]
                set to [expr {min($to, $high)}]
                if {$from > $to} continue
            }
            set value [expr {min(max($free, $from), $to)}]
            set distance [expr {abs($value - $free)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [expr {$leg eq "along" ? [list $value $y] : [list $x $value]}]
                set best_distance $distance
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        set best [list $x $y]
    }
    return [lmap value $best { expr {round($value)} }]
}
