# odb escapes the brackets of flat names
proc db_inst {name} {
    foreach form [list [string map {[ \\[ ] \\]} $name] $name] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the database"
}

proc db_port_net {name} {
    foreach form [list [string map {[ \\[ ] \\]} $name] $name] {
        set bterm [$::block findBTerm $form]
        if {$bterm ne "NULL"} {
            return [$bterm getNet]
        }
    }
    error "no port $name in the database"
}

# Input ports are buffered and their nets held, so new loads take the port
# buffer's output.
proc source_net {driver pin} {
    if {$driver eq "port"} {
        set net [db_port_net $pin]
        if {[$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
            set buffered ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal]} {
                            set buffered [$output getNet]
                        }
                    }
                }
            }
            if {$buffered eq "" || $buffered eq "NULL"} {
                error "port $pin has a held net and no buffer"
            }
            set net $buffered
        }
        return $net
    }
    set net [[[db_inst $driver] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$driver/$pin drives no net"
    }
    return $net
}

# the clock port above a leaf net through buffers and inverters, or none
# behind a clock gate
proc ungated_root {net} {
    if {[dict exists $::root_of $net]} {
        return [dict get $::root_of $net]
    }
    set root ""
    if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            if {$input ne "NULL"} {
                set root [ungated_root $input]
            }
        }
    }
    dict set ::root_of $net $root
    return $root
}
set root_of {}
