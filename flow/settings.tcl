# routing layers: signals on M2 to M7, supplies above; clock nets that reach
# no register on M4 to M7, and the clock trunk on M6 and M7 by a rule of its
# own
set_routing_layers -signal M2-M7 -clock M4-M7

# the synthesis dont-use list; scan flops and clock gates come only from the
# scan swap and the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# placement
set place_density 0.55

# spare cells: a group every 28 um, and no site over 30 um from the centre
# of one (Manhattan). The groups are placed for 28.5 um, since the placement
# samples the area every 1 um and legalizing moves their cells a little. All
# in RVT for their leakage.
set spare_pitch 28.0
set spare_reach 28.5
set spare_halo 2.0
set spare_gates {}
foreach cell {INVx2 INVx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO21x1 OA21x2 XOR2x1 BUFx4f} {
    lappend spare_gates ${cell}_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set spare_pclk_groups 6

# clock tree: the hand-placed trunk (trunk) or the tree builder's own tree
# from the west port (builder); CTS_TREE in the environment overrides it
set cts_tree [expr {[info exists ::env(CTS_TREE)] ? $::env(CTS_TREE) : "trunk"}]

# clock tree: SLVT buffers, since the insertion delay is capped at 350 ps at SS
set cts_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
# The clock-pin slew limit is 60 ps at TT. Aiming at it at SS leaves the
# other corners well inside.
set cts_max_slew 60
set cts_max_skew 30
set cts_trunk_levels 3
# share of the way from the root to the split at which the trunk's repeater
# stands. The middle ends in four buffer inputs and the feed in one, and the
# middle's far end also runs through the crowded split, where the router
# narrows the wide rule. At 0.55 the middle ran 86 um and its far pins had
# 102.6 ps edges at FF on the sign-off's parasitics, against 50.9 ps at the
# repeater's input; at 0.65 the two nets' edges come nearer each other.
set cts_repeater_share 0.65
# hand-placed trunk: column buffers at the channels and in the east strip,
# taps a little inside each channel mouth
set cts_trunk_root BUFx24_ASAP7_75t_SL
set cts_column_buffer BUFx16f_ASAP7_75t_SL
set cts_gate_cell ICGx4_ASAP7_75t_SL
# share of the mean count of registers that a tap may take
set cts_tap_share 1.2
set cts_tap_buffer BUFx12f_ASAP7_75t_SL
set cts_strip_column_offset 6.0
set cts_mouth_offset 3.0
# longest trunk net: this share of its pins' spanning tree plus this many um
set cts_trunk_length_share 1.1
set cts_trunk_length_slack 5.0
# Buffers in front of early taps, about 16 ps each at SS. They serve as
# delay alone: BUFx3 keeps BUFx4f's delay and its scaling from SS to FF into
# a pad of its own size, at four fifths of its internal energy and half its
# input load. BUFx4f pads drew 0.59 mW of the base's 16.77 mW of standard
# cells on the first layout of the allocation mend. BUFx2 draws half, but
# its pads left this stage's mean 4.4 ps after the aim at SS and 4.4 ps
# before it at FF, where BUFx4f left 1.6 and 3.5 ps and BUFx3 3.1 and 3.8.
set cts_pad_buffer BUFx3_ASAP7_75t_SL
set cts_pad_step 16.0
# The macros' feed chains only delay their gates up to a target, so they take
# the smallest buffer, about 18 ps each at SS (0.38 mW in BUFx4f on that
# layout).
set cts_macro_pad_buffer BUFx2_ASAP7_75t_SL
set cts_macro_pad_step 18.0
set cts_pad_rounds 6
# Release 1.0's arrival at each macro clock pin on its final layout, and the
# drift taken off it for this stage. Release 1.0's clk mean moved by 20.5 ps
# at SS from this stage to its final layout, and the macros keep 4.5 ps more.
# The macros' feeds leave the columns, whose trunk moves up to 5 ps more
# than the gated registers' since the gates have drivers of their own.
set cts_macro_reference tests/cases/clock_reference/release_1_0_flow.tsv
set cts_macro_drift 30.0
# passes of the balance on the global routes
set cts_balance_passes 2
# The balance on the global routes aims at the branches' mean at its first
# pass plus this offset at SS, and in proportion at FF. Balanced around a
# mean that each pass measured again, the mean fell 5.1 ps as late branches
# gave back buffers, and the sign-off read the clk means 2.6 / 5.7 / 7.6 ps
# before release 1.0's at SS / TT / FF (runs/021). The tree stage's root
# buffers are too coarse to move them by a few picoseconds: a second one
# overshot at SS. Offsets of +1.5, +0.5 and -0.5 ps left every branch with
# the same buffers, and the routes alone put the SS mean at +5.0, +7.0 and
# +4.1 ps, so the means stand about 3 ps apart from one routing to another.
set cts_balance_offset -0.5

# The mean clock arrival at the registers that this stage aims at, on
# placement estimates. The sign-off's extraction, with via resistance, read
# 322.2 / 261.8 / 230.3 ps for clk at SS / TT / FF and 90.2 / 68.1 / 56.2 ps
# for pclk on release 1.0 (run 009), which this stage had measured as 281.4
# and 186.0 ps for clk at SS and FF. The trunk whose clock gates take
# drivers of their own, and stand at the centre of their registers, gains
# less from here to the sign-off: a build of the level-step mend read 287.2
# and 186.8 ps here and 319.5 and 222.6 ps at the sign-off (runs/021). The
# clk aims take that gain off release 1.0's sign-off means.
# Buffers of these sizes go between port and root until the new tree's mean
# is within the window at both corners.
set cts_release_arrival {clk {slow 289.9 fast 194.5} pclk {slow 89.4 fast 51.8}}
set cts_arrival_window 5.0
set cts_root_pad_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# timing repair after the tree
set setup_margin 0
# At global route the repair aims 10 ps above zero: with the spare groups
# in the base, detailed routing and extraction took 14 ps off the worst
# port path (rpt_ready into the report unit) in one build. Aiming at 0, 10
# and 20 ps left the final flow slack at +15.5, +25.6 and +31.8 ps with
# 1,458, 1,455 and 1,478 hold buffers.
set route_setup_margin 10
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
    set route_setup_margin $::env(ROUTE_SETUP_MARGIN)
}
# The ECO sizes and buffers its own cells alone, and its paths read about
# 7 ps worse at sign-off than on the router's estimates (run 010), so its
# repair aims higher.
set eco_setup_margin 15
set hold_margin 5
# The same holds for hold: the ECO's new scan link into the flag's flop
# read +5 ps or more on the router's estimates and -4.5 ps at sign-off at FF
# (runs/016).
set eco_hold_margin 15

# threshold recovery: the setup slack kept at SS; rounds of flavour,
# threshold and new flavour at global route and after detailed routing; and
# passes that take swaps back
set vt_recovery_margin 20
set vt_recovery_rounds {SL 150 R SL 90 L SL 60 L SL 40 L}
# SLVT cells with slack go to LVT after routing as well: on the layout of
# the level-step mend the repairs after the last round at global route left
# 6.2% SLVT against the 6% aim (runs/021).
set vt_recovery_routed_rounds {SL 40 L SL 20 L L 80 R L 40 R}
set vt_recovery_passes 8
# the slowest edge a swapped cell may leave: Liberty's 320 ps less a tenth,
# as the repair before it keeps
set vt_recovery_max_slew 288

# routing
set route_adjustment 0.25
set route_setup_floor -15
# each threshold voltage has its own implant, so every gap gets fill of the
# flavour beside it
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
