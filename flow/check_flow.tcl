source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_db $build/3_1_global.odb
set block [ord::get_db_block]
set failures {}

# every constraint must name something: the reader's warnings are failures.
# The main sign-off mode is read, since the flow's own reading frees the scan
# ports and drops their paths.
set sdc_file constraints/sfa_func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "constraints: $line"
    }
}
set_kit_parasitics
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# no unconstrained endpoint, unclocked register or loop
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
foreach line [split $setup_messages \n] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

# macros: placed, inside the core, on the manufacturing grid, never turned
# by 90 degrees, no overlap
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: status [$inst getPlacementStatus]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
        lappend failures "macro $name: off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name: turned to [$inst getOrient]"
    }
    foreach other $boxes {
        lassign $other other_name a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend failures "macro $name: overlaps $other_name"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
if {[llength $boxes] != 24} {
    lappend failures "macros: [llength $boxes] found, 24 expected"
}

# every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
# the cells are not legal yet, so the grid is checked with the macros alone
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures"
    exit 1
}
puts "check_flow: constraints, endpoints, macros and supplies pass"
