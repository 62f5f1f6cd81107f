# The chains on clk are stitched again in the order of the clock tree, so
# that a link joins two flops of one leaf wherever it can, and leaves its
# clock branch only where a subtree ends. A link between branches can see
# the skew of the whole trunk: run 009's worst hold path was such a scan
# link, with the capture clock 50 ps after the launch at FF. Chain 7 on pclk
# stays as the placement stage stitched it.

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc clock_passes {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

# Repair buffers scan links with buffers and with pairs of inverters, clock
# inverters among them, and the chains are walked through both.
proc repeats {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# snake of 10 um bands over {x y item} entries, west to east in even bands
proc snake {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y item
        set band [expr {int($y) / 10000}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# scan flops below a clock net, each subtree kept together and the
# subtrees of a net taken in a snake of their centres
proc tree_order {net} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend groups [list {*}[$inst getLocation] [list $inst]]
            }
            continue
        }
        if {![clock_passes $inst]} continue
        set below [output_net $inst]
        if {$below eq ""} continue
        set flops [tree_order $below]
        if {![llength $flops]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend groups [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
    }
    return [concat {*}[snake $groups]]
}

# the first scan input that a net reaches through buffers
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[repeats [$iterm getInst]]} {
                lappend nets [output_net [$iterm getInst]]
            }
        }
    }
    return ""
}

# The pin that ends a chain: the port itself, or the input of one of the
# cells that repeat the last flop's output to it alone. Where repair split
# the old last flop's output into an inverter tree, those cells can invert an
# odd number of times, so the chain ends at the farthest of them from which
# the port is reached through an even number of inverters. The repeaters
# before it then feed only the cut link and go.
proc chain_end {port} {
    set end [$::block findBTerm $port]
    set net [$end getNet]
    set best $end
    set inversions 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![repeats $driver] ||
            [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            return $best
        }
        incr inversions [inverts $driver]
        set end [$driver findITerm A]
        if {$inversions % 2 == 0} {
            set best $end
        }
        set net [$end getNet]
    }
}

# The net that starts a chain: the first scan input's net reached from the
# port through repeaters, which must invert an even number of times.
proc chain_head {port} {
    set nets [list [list [[$::block findBTerm $port] getNet] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inversions
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$inversions % 2} {
                    error "scan: $port reaches its chain through an odd number of inverters"
                }
                return $net
            }
            set inst [$iterm getInst]
            if {[repeats $inst]} {
                lappend nets [list [output_net $inst] \
                    [expr {$inversions + [inverts $inst]}]]
            }
        }
    }
    error "scan: $port reaches no scan input"
}

set core_flops [tree_order [[$block findBTerm clk] getNet]]
set chain_count 7
set heads {}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [chain_head "scan_in\[$chain\]"]
    lappend ends [chain_end "scan_out\[$chain\]"]
}
foreach end $ends {
    if {[$end getNet] eq "NULL"} {
        error "scan: a chain end is not connected"
    }
}

# cut the old links first, then join the new ones, then drop the repeaters
# that fed only a cut link
set cut_nets {}
foreach inst $core_flops {
    set iterm [$inst findITerm SI]
    lappend cut_nets [[$iterm getNet] getName]
    $iterm disconnect
}
foreach end $ends {
    lappend cut_nets [[$end getNet] getName]
    $end disconnect
}
set chains {}
set core_count [llength $core_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lrange $core_flops [expr {$chain * $core_count / $chain_count}] \
                   [expr {($chain + 1) * $core_count / $chain_count - 1}]]
    set source [lindex $heads $chain]
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    [lindex $ends $chain] connect $source
    lappend chains [list $chain clk $flops]
}
set removed 0
foreach name [lsort -unique $cut_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set driver [driver_of $net]
        if {$loads || $driver eq "" || ![repeats $driver]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

# chain 7 as it stands, from its port
set flops {}
set link [next_scan_input [[$block findBTerm "scan_in\[$chain_count\]"] getNet]]
while {$link ne ""} {
    set inst [$link getInst]
    lappend flops $inst
    set link [next_scan_input [[$inst findITerm QN] getNet]]
}
lappend chains [list $chain_count pclk $flops]

set out [open $build/scan_chains.tsv w]
puts $out "chain\tclock\tposition\tinverted\tinstance"
foreach entry $chains {
    lassign $entry chain clock flops
    set position 0
    foreach inst $flops {
        puts $out "$chain\t$clock\t$position\t[expr {$position % 2}]\t[string map {\\ {}} [$inst getName]]"
        incr position
    }
    puts "scan: chain $chain on $clock, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $out
puts "scan: [llength $core_flops] flops on clk stitched in the order of the clock tree, $removed link repeaters removed"
