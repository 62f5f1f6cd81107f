set block [ord::get_db_block]
set db [ord::get_db]

# instance paths of the synchronizers, read from the hierarchical netlist. The
# flat netlist has the same names, joined by dots.
set modules {}
set module ""
set netlist [open $build/1_synth_hier.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
        dict set modules $module {}
    } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][^\s]*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> child name]} {
        dict lappend modules $module [list $child [string trimleft $name \\]]
    }
}
close $netlist

proc module_kind {name} {
    regsub {(\$[0-9]+|__[0-9a-f]+)$} $name {} kind
    return $kind
}

proc sync_paths {module prefix} {
    set found {}
    foreach child [dict get $::modules $module] {
        lassign $child type name
        if {![dict exists $::modules $type]} continue
        set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
        set kind [module_kind $type]
        if {$kind in {sfa_sync sfa_reset_sync}} {
            lappend found [list $kind $path]
        } else {
            lappend found {*}[sync_paths $type $path]
        }
    }
    return $found
}
set synchronizers [sync_paths sfa ""]
puts "scan: [llength $synchronizers] synchronizers"

# odb escapes the brackets of flat names, the hierarchical netlist does not
proc inside {name path} {
    set name [string map {\\ {}} $name]
    return [string equal -length [string length "$path."] "$path." $name]
}

# A synchronizer's first stage has no flop of its own synchronizer in the
# logic before its D (a reset gate, inverters or buffers).
proc first_stage {inst path} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
                    if {[inside [$driver getName] $path]} {
                        return 0
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 1
}

# every flop becomes its scan twin but the reset synchronizers and the first
# stage of each synchronizer. odb cannot swap masters with other pins, so the
# twin is created in its place and takes over the name and the nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach entry $synchronizers {
        lassign $entry kind path
        if {[inside $name $path] && ($kind eq "sfa_reset_sync" || [first_stage $inst $path])} {
            set skip 1
            break
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] scan_twin_$swapped]
    foreach pin {CLK D QN} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept: [join $kept { }]"
