set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
    read_lef $kit/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# macros, blockages and the cell density; cells alone are too small to show at
# this width, and the supply wires would cover them.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
