# routing layers: signals and clocks on M2 to M7, supplies above
set_routing_layers -signal M2-M7 -clock M2-M7

# the synthesis dont-use list; scan flops and clock gates come only from the
# scan swap and the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# placement
set place_density 0.55
