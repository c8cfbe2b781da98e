set period 40.0

# scan shift at 25 MHz, both clocks from their own ports
# case analysis: test mode holds the reset synchronizers in bypass, as the tester does for the whole pattern
set_case_analysis 1 [get_ports dft_test_mode]

source [file join [file dirname [info script]] rp3mux_common.sdc]
