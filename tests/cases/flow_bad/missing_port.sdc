source constraints/sfa.sdc

# names a port that the design lacks, so the flow check must fail
set_input_delay -clock clk -max 100 [get_ports re_missing]
