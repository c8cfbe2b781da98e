set period 8.138

# functional timing for synthesis and layout, with the scan enable left free so that its buffer tree,
# the shift paths and the test enables of the clock gates are built and repaired at the core period
# case analysis: the reset bypass of reset_sync is off outside test
set_case_analysis 0 [get_ports dft_test_mode]

source [file join [file dirname [info script]] rp3mux_common.sdc]
