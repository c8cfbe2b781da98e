set period 8.138

# functional timing for synthesis and layout, with the scan enable left free so that its buffer tree,
# the shift paths and the test enables of the clock gates are built and repaired at the core period
# case analysis: the reset bypass of reset_sync is off outside test
set_case_analysis 0 [get_ports dft_test_mode]

source [file join [file dirname [info script]] rp3mux_common.sdc]

# the layout's repairs keep every transition within 0.5 ns at slow, so that a long net behind a small
# cell moves its delay little when detailed routing gives it more or less coupling than its global routes
# (run 014); sign-off's modes keep the library's limits
set_max_transition 0.5 [current_design]
