set sfa_mode shift

# shift mode holds the chains in shift
set_case_analysis 1 [get_ports scan_en]
# shift mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] sfa.sdc]
