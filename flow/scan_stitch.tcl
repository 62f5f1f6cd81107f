set block [ord::get_db_block]
set chain_file $build/scan_chains.tsv

# scan flops by clock, chains 0 to 6 on clk and chain 7 on pclk
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[string match SDFL* $master]} {
        error "scan: [$inst getName] takes the falling edge; its chain would need a lockup latch"
    }
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    set clock_names [lsort -unique [lmap clock $clocks { get_name $clock }]]
    if {$clock_names eq "clk"} {
        lappend core_flops $inst
    } elseif {$clock_names eq "pclk"} {
        lappend apb_flops $inst
    } else {
        error "scan: [$inst getName] is clocked by '$clock_names'"
    }
}

# order by location in a snake of horizontal bands, 10 um high, west to east
# in even bands and back in odd ones. Cut into equal pieces, each chain then
# covers a compact stretch of the die.
proc snake_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / 10000}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]
}

set chains {}
set ordered [snake_order $core_flops]
set core_count [llength $ordered]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $core_count / 7}]
    set last [expr {($chain + 1) * $core_count / 7 - 1}]
    lappend chains [list $chain clk [lrange $ordered $first $last]]
}
lappend chains [list 7 pclk [snake_order $apb_flops]]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc remove_dead_drivers {net} {
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} {
            return
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {[llength $inputs] != 1} {
            return
        }
        set net [lindex $inputs 0]
    }
}

# SDFH has only QN, so each flop shifts in the complement of the one before:
# the chain file gives each flop's inversion from its scan input.
set out [open $chain_file w]
puts $out "chain\tclock\tposition\tinverted\tinstance"
foreach entry $chains {
    lassign $entry chain clock flops
    if {![llength $flops]} {
        error "scan: chain $chain on $clock is empty"
    }
    set source [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        puts $out "$chain\t$clock\t$position\t[expr {$position % 2}]\t[string map {\\ {}} [$inst getName]]"
        incr position
    }

    # the RTL ties the scan outputs low; the port buffer and tie cell go once
    # the port takes the chain's last flop.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $tied
    }
    $bterm connect $source
    puts "scan: chain $chain on $clock, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $out
