set sfa_mode func

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] sfa.sdc]
