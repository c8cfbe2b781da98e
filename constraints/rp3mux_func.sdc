set period 8.138

# functional mode, BIST included
# case analysis: the reset bypass of reset_sync is off outside test
set_case_analysis 0 [get_ports dft_test_mode]
# case analysis: scan shift and the test enables of the clock gates are off
set_case_analysis 0 [get_ports dft_scan_en]

source [file join [file dirname [info script]] rp3mux_common.sdc]
