source flow/kit.tcl

set build $::env(FLOW_BUILD)
read_verilog $build/1_synth.v
link_design sfa
read_sdc constraints/sfa.sdc
set_kit_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# instances of one macro master whose names match a pattern, in bank order;
# odb escapes the brackets of flat names, so they are matched without
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found [list $name $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was frozen at RTL freeze, so no later RTL change can move it.
# It came from the synthesized area at 53% utilization with taps and macros,
# 1.3:1.
set core_width 349.92
set core_height 269.46
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro rows, pin channels and east strip; each macro keeps a halo for the
# grid's via stacks
set halo 2.0
set big_width 33.25
set big_height 84.0
set channel_least 24.0
set channel_most 28.0
set strip_least 30.0
set strip_most 40.0
set strip_target 35.0
set channel [expr {26.0 + ($core_width - 6 * $big_width - 3 * 26.0 - $strip_target) / 3.0}]
set channel [expr {min($channel_most, max($channel_least, $channel))}]
set row_width [expr {6 * $big_width + 3 * $channel}]
set strip [expr {$core_width - $row_width}]
if {$strip < $strip_least} {
    error "floorplan: the east strip is $strip um, under $strip_least um"
}
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, channels %.2f um" \
          $core_width $core_height [expr {$core_width / $core_height}] $channel]
# width beyond the strip's share goes to the west end, where capture and the
# clock root sit.
set west_margin [expr {max(0.0, $strip - $strip_most)}]
set strip [expr {$strip - $west_margin}]

set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

# buffer A, north row: three facing pairs, pins at the bottom of each pin edge
set row_left [expr {$core_left + $west_margin}]
set pair_pitch [expr {2 * $big_width + $channel}]
# A flipped macro's M4 pins land on the M4 tracks (0.048 um from 0.012) when
# its origin sits 0.024 um off the track grid; keep it inside the core.
set north_y [expr {floor(($core_top - $big_height - 0.024) / 0.048) * 0.048 + 0.024}]
set south_y $core_bottom
set channels {}
set index 0
foreach inst [find_macros fakeram7_256x256 {g_buffer\[0\].*}] {
    set pair [expr {$index / 2}]
    set x [expr {$row_left + $pair * $pair_pitch}]
    if {$index % 2} {
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $big_width + $channel}] $north_y] -orientation MX
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R180
        lappend channels [expr {$x + $big_width}]
    }
    incr index
}
if {$index != 6} {
    error "floorplan: found $index buffer A macros, expected 6"
}

# buffer B, south row, mirrored
set index 0
foreach inst [find_macros fakeram7_256x256 {g_buffer\[1\].*}] {
    set pair [expr {$index / 2}]
    set x [expr {$row_left + $pair * $pair_pitch}]
    if {$index % 2} {
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $big_width + $channel}] $south_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MY
    }
    incr index
}
if {$index != 6} {
    error "floorplan: found $index buffer B macros, expected 6"
}

# logic band between the rows
set band_bottom [expr {$south_y + $big_height + $halo}]
set band_top [expr {$north_y - $halo}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set strip_left [expr {$row_left + $row_width}]
set band_length [expr {$strip_left - $core_left}]

# the metric cluster closes the band at the east strip, and the IDFT's three
# pairs of working banks stand west of it at the band's middle height.
set bank_width 8.36
set bank_height 33.6
set bank_channel 16.0
set bank_gap 14.0
set accumulator_width 20.0
set metric_gap 3.0
set accumulator_right [expr {$strip_left - 4.0 - $bank_width}]
set accumulator_left [expr {$accumulator_right - $accumulator_width}]
set metric_left [expr {$accumulator_left - $bank_width}]
set idft_right [expr {$metric_left - $bank_gap}]
set idft_left [expr {$idft_right - 3 * (2 * $bank_width + $bank_channel) - 2 * $bank_gap}]
if {$idft_left < $core_left + 0.25 * $band_length} {
    error "floorplan: the band is too short for the IDFT and metric banks"
}
if {2 * $bank_height + $metric_gap + 2 * $halo > $band_top - $band_bottom} {
    error "floorplan: the band is too low for the metric cluster"
}

# IDFT working banks in facing pairs
set bank_y [expr {$band_middle - $bank_height / 2.0}]
set index 0
foreach inst [find_macros fakeregfile_128x64 u_idft.*] {
    set pair [expr {$index / 2}]
    set x [expr {$idft_left + $pair * (2 * $bank_width + $bank_channel + $bank_gap)}]
    if {$index % 2} {
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $bank_width + $bank_channel}] $bank_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation MY
    }
    incr index
}
if {$index != 6} {
    error "floorplan: found $index IDFT working banks, expected 6"
}

# metric banks around the accumulator, pins facing it
set upper_y [expr {$band_middle + $metric_gap / 2.0}]
set lower_y [expr {$band_middle - $metric_gap / 2.0 - $bank_height}]
set metric_banks [find_macros fakeregfile_128x64 u_metric.*]
if {[llength $metric_banks] != 4} {
    error "floorplan: found [llength $metric_banks] metric banks, expected 4"
}
foreach inst $metric_banks x [list $metric_left $metric_left $accumulator_right $accumulator_right] \
        y [list $upper_y $lower_y $upper_y $lower_y] orientation {MY MY R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# east strip: channel estimates at the south end, twiddle table under the APB logic
set chest [find_macros fakeram_256x128 *]
set twiddle [find_macros fakeram7_256x32 *]
if {[llength $chest] != 1 || [llength $twiddle] != 1} {
    error "floorplan: expected one channel estimate macro and one twiddle table"
}
place_macro -macro_name [[lindex $chest 0] getName] \
    -location [list [expr {$core_right - 16.72}] $core_bottom] -orientation R0
place_macro -macro_name [[lindex $twiddle 0] getName] \
    -location [list [expr {$core_right - $bank_width}] $north_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# soft blockages keep the far two thirds of each pin channel for its vertical
# nets; the third at the band stays open for the read combine and registers.
set mouth [expr {$big_height / 3.0}]
foreach x $channels {
    create_blockage -soft -region [list $x [expr {$north_y + $mouth}] [expr {$x + $channel}] $core_top]
    create_blockage -soft -region [list $x $core_bottom [expr {$x + $channel}] [expr {$south_y + $big_height - $mouth}]]
}

# sites held free for the ECO's clamp beside the accumulator and for its flag
# beside the APB status multiplexer.
create_blockage -soft -region [list $accumulator_left [expr {$upper_y + $bank_height - 12.0}] \
                                  $accumulator_right [expr {$upper_y + $bank_height}]]
create_blockage -soft -region [list [expr {$strip_left + 2.0}] [expr {$core_top - 20.0}] \
                                  [expr {$strip_left + 14.0}] [expr {$core_top - 8.0}]]

# rows are cut around every macro with a halo for the grid's via stacks. Each
# row piece gets a tap at both ends; pieces under 10 um, which could miss the
# M9 straps of one net, are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 10.0

# pins
place_pin -pin_name clk -layer M6 -location [list 0 $band_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {re_* rst_n}] \
    -region left:[expr {$band_bottom + 10.0}]-[expr {$band_top - 10.0}]
set_io_pin_constraint -pin_names [get_ports rpt_*] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports apb_*] -region top:$strip_left-[expr {$core_right - $bank_width}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:$strip_left-[expr {$core_right - 18.72}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
