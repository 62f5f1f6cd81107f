set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set macro_masters {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}
set latency_limit 350.0
set pin_slew_limit 60.0
set tree_slew_limit 100.0

# One corner a session: with all three corners in one session the FF
# latency of release 1.0 came out at 225.7 ps, against 231.7 ps with the FF
# libraries alone.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
if {$corner ni {ss tt ff}} {
    puts "miss: CLOCK_CORNER is '$corner', not one of ss, tt and ff"
    exit 1
}
if {![info exists ::env(CLOCK_DEF)] || ![file exists $::env(CLOCK_DEF)]} {
    puts "miss: no layout, set CLOCK_DEF to the DEF of the clock tree or a later stage"
    exit 1
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    puts "miss: missing parasitics $spef"
    exit 1
}
if {![info exists ::env(CLOCK_TABLE)]} {
    puts "miss: no CLOCK_TABLE for the arrivals"
    exit 1
}

# technology, cells and macros
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
}

# Liberty of the corner. The first library read sets the units, so the
# cells come before the macros, whose one typical view serves every corner.
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

read_def $::env(CLOCK_DEF)

# Modes. The SDC's clock-path transition limits are caught on their way in,
# since the timer offers no query for them.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        foreach clock [lindex $words 1] {
            lappend ::clock_path_limits($::reading_mode,[get_name $clock]) [lindex $words 0]
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set modes {func shift}
foreach mode $modes {
    set reading_mode $mode
    read_sdc -mode $mode $root/constraints/sfa_$mode.sdc
}

# Without a SPEF the wires are estimated from placement and written to one,
# so that every scene reads the same parasitics. The estimate serves the
# current mode alone and passes over the nets of an ideal clock, so it is
# made once with the clocks propagated. Made in each scene before the
# propagation, it left the clock wires out.
if {$spef eq ""} {
    source $kit/setRC.tcl
    set_mode [lindex $modes 0]
    set_propagated_clock [all_clocks]
    set spef [file rootname $::env(CLOCK_TABLE)]_estimate.spef
    estimate_parasitics -placement -spef_file $spef
    set wires "wires estimated from placement"
} else {
    set wires "parasitics from $spef"
}

# scenes; a scene names parasitics that were read under a name of their own
set scenes {}
read_spef -name final $spef
set libraries [lmap library [get_libs *] { get_name $library }]
foreach mode $modes {
    set scene ${corner}_$mode
    define_scene $scene -mode $mode -liberty $libraries -spef final
    lappend scenes [list $scene $mode $corner]
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# early and late arrivals apart, as at sign-off
set_operating_conditions -analysis_type on_chip_variation

# The kit's clock gate loses its rising arc when its SE pin is held at 1, so
# in shift mode the constant goes on the scan flops' SE pins alone and the
# gated branches keep their edges.
set_mode shift
unset_case_analysis [get_ports scan_en]
set scan_flop_pins {}
foreach pin [get_pins */SE] {
    if {![string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        lappend scan_flop_pins $pin
    }
}
if {[llength $scan_flop_pins] == 0} {
    error "clock_figures: no scan flop SE pin found"
}
set_case_analysis 1 $scan_flop_pins

# The tree of a clock port: the pins of every cell that passes the clock on
# (buffers, inverters, gates and muxes) and the clock pins where it ends.
proc clock_tree {port} {
    set tree_pins {}
    set leaf_pins {}
    set buffers 0
    set gates 0
    set macro_pins {}
    set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[get_full_name $net] in $seen} continue
        lappend seen [get_full_name $net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            set name [get_name $cell]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr buffers
            } elseif {[string match ICG* $name]} {
                incr gates
            } elseif {[get_property $cell is_memory]} {
                lappend leaf_pins $pin
                lappend macro_pins $pin
                continue
            } elseif {[get_property $pin is_register_clock]} {
                lappend leaf_pins $pin
                continue
            } else {
                incr gates
            }
            lappend tree_pins $pin
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend tree_pins $output
                lappend nets {*}[get_nets -of_objects $output]
            }
        }
    }
    return [list $tree_pins $leaf_pins $macro_pins $buffers $gates]
}

# The arrival of a clock pin is that of its rising edge after the clock
# edge that starts it, so an inverting tree is measured too. It is taken
# midway between early and late, as the sign-off takes the mean clock
# arrival, and the insertion delay is that arrival without the on-chip
# variation derates. The late arrival is printed beside it.
proc pin_latency {pin scene clock period} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
    set report [string map [list "\n" " "] $report]
    set times {}
    foreach {source edge early late} [regexp -all -inline \
            "\\($clock (\\^|v)\\) r (\[-0-9.]+|---):(\[-0-9.]+|---)" $report] {
        if {$late eq "---"} continue
        if {$early eq "---"} {
            set early $late
        }
        set offset [expr {$edge eq "v" ? $period / 2.0 : 0.0}]
        if {![llength $times] || $late - $offset > [lindex $times 0]} {
            set times [list [expr {$late - $offset}] [expr {($early + $late) / 2.0 - $offset}]]
        }
    }
    return $times
}

# the worse of rise and fall, or nothing where the timer gives no number
proc pin_slew {pin scene} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max false 3]
            if {[string is double -strict $slew] && ($worst eq "" || $slew > $worst)} {
                set worst $slew
            }
        }
    }
    return $worst
}

set misses {}
set worst_latency 0.0
set worst_latency_pin ""
puts "clock figures, $wires"
puts [format "%-9s %-5s %6s %6s %6s %5s %11s %11s %11s %11s" scene clock leaves macros tree gates "latency ps" "late ps" \
    "tree slew" "pin slew"]
foreach clock_port {clk apb_pclk} {
    lassign [clock_tree $clock_port] tree_pins leaf_pins macro_pins buffers gates
    foreach pin $macro_pins {
        set is_macro_pin([get_full_name $pin]) 1
    }
    if {![llength $leaf_pins]} {
        lappend misses "$clock_port reaches no clock pin"
        continue
    }
    if {$buffers == 0} {
        lappend misses "$clock_port has no tree"
    }
    foreach entry $scenes {
        lassign $entry scene mode corner
        set_mode $mode
        set clock_name ""
        foreach clock [all_clocks] {
            if {$clock_port in [lmap source [get_property $clock sources] { get_full_name $source }]} {
                set clock_name [get_name $clock]
                set period [get_property $clock period]
            }
        }
        if {$clock_name eq ""} {
            lappend misses "$scene: no clock on $clock_port"
            continue
        }

        # insertion delay, mean arrival at the registers and arrival at
        # each macro pin
        set latency_max ""
        set latency_pin ""
        set unclocked {}
        set register_total 0.0
        set register_count 0
        foreach pin $leaf_pins {
            lassign [pin_latency $pin $scene $clock_name $period] latency arrival
            if {$latency eq ""} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            if {[info exists is_macro_pin([get_full_name $pin])]} {
                set macro_arrival($scene,[get_full_name $pin]) $arrival
            } else {
                set register_total [expr {$register_total + $arrival}]
                incr register_count
            }
            if {$latency_max eq "" || $arrival > $latency_max} {
                set latency_max $arrival
                set latency_late $latency
                set latency_pin [get_full_name $pin]
            }
        }
        if {[llength $unclocked]} {
            lappend misses "$scene: [llength $unclocked] clock pins see no rising edge of $clock_name,\
                such as [lindex $unclocked 0]"
        }
        if {$register_count} {
            set mean_arrival($scene,$clock_name) [expr {$register_total / $register_count}]
        }
        if {$clock_port eq "clk" && $corner eq "ss" && $latency_max ne ""} {
            if {$latency_max > $worst_latency} {
                set worst_latency $latency_max
                set worst_latency_pin $latency_pin
            }
            if {$latency_max > $latency_limit} {
                lappend misses "$scene: latency [format %.1f $latency_max] ps at $latency_pin"
            }
        }

        # slew at every pin of the tree, clock pins included, against the
        # clock-path limit, and at the clock pins against the 60 ps of the
        # typical corner
        set limit $tree_slew_limit
        if {![info exists clock_path_limits($mode,$clock_name)]} {
            lappend misses "$scene: the $mode constraints set no clock-path transition limit on $clock_name"
        } else {
            set sdc_limit [tcl::mathfunc::min {*}$clock_path_limits($mode,$clock_name)]
            if {$sdc_limit > $tree_slew_limit} {
                lappend misses "$scene: the $mode constraints limit the $clock_name clock path to $sdc_limit ps,\
                    above $tree_slew_limit ps"
            }
            set limit [expr {min($limit, $sdc_limit)}]
        }
        set tree_slew 0.0
        set over {}
        set unread {}
        foreach pin $tree_pins {
            set slew [pin_slew $pin $scene]
            if {$slew eq ""} {
                lappend unread [get_full_name $pin]
                continue
            }
            set tree_slew [expr {max($tree_slew, $slew)}]
            if {$slew > $limit} {
                lappend over [list $slew $pin]
            }
        }
        set leaf_slew 0.0
        set leaf_over 0
        set leaf_worst ""
        foreach pin $leaf_pins {
            set slew [pin_slew $pin $scene]
            if {$slew eq ""} {
                lappend unread [get_full_name $pin]
                continue
            }
            if {$slew > $leaf_slew} {
                set leaf_slew $slew
                set leaf_worst [get_full_name $pin]
            }
            if {$slew > $limit} {
                lappend over [list $slew $pin]
            }
            if {$corner eq "tt" && $slew > $pin_slew_limit} {
                incr leaf_over
            }
        }
        if {[llength $unread]} {
            lappend misses "$scene: no slew at [llength $unread] pins of the $clock_name tree, such as [lindex $unread 0]"
        }
        foreach entry [lsort -real -decreasing -index 0 $over] {
            lassign $entry slew pin
            lappend misses "$scene: $clock_name tree pin [get_full_name $pin] on net\
                [get_full_name [get_nets -of_objects $pin]] at [format %.1f $slew] ps, over the clock-path limit of\
                [format %g $limit] ps"
        }
        if {$leaf_over} {
            lappend misses "$scene: $leaf_over clock pins of $clock_name over $pin_slew_limit ps,\
                up to [format %.1f $leaf_slew] ps at $leaf_worst"
        }
        puts [format "%-9s %-5s %6d %6d %6d %5d %11s %11s %11.1f %11.1f" $scene $clock_name [llength $leaf_pins] \
            [llength $macro_pins] $buffers $gates [expr {$latency_max eq "" ? "none" : [format %.1f $latency_max]}] \
            [expr {$latency_max eq "" ? "none" : [format %.1f $latency_late]}] \
            [expr {max($tree_slew, $leaf_slew)}] $leaf_slew]
    }
}

# this corner's arrivals, in the reference table's form
set file [open $::env(CLOCK_TABLE) w]
foreach clock_name {clk pclk} {
    if {[info exists mean_arrival(${corner}_func,$clock_name)]} {
        puts $file [join [list mean $clock_name ${corner}_func \
            [format %.2f $mean_arrival(${corner}_func,$clock_name)]] \t]
    }
}
if {$corner in {ss ff}} {
    foreach key [lsort [array names macro_arrival ${corner}_func,*]] {
        puts $file [join [list macro [string range $key [string length ${corner}_func,] end] ${corner}_func \
            [format %.2f $macro_arrival($key)]] \t]
    }
}
close $file

foreach miss $misses {
    puts "miss: $miss"
}
if {$corner eq "ss"} {
    puts "latency: [format %.1f $worst_latency] $latency_limit $worst_latency_pin"
}
puts "session $corner: [llength $misses] misses"
exit [expr {[llength $misses] ? 1 : 0}]
