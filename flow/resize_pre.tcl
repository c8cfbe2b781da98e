# The design repair after global placement sizes and buffers every net to this transition at slow, far under
# the library's 2.5 ns. Without it, 1x cells drove nets of 40 to 100 fF at 0.8 to 1.1 ns (run 014): their
# delay then moved by up to 1.5 ns from placement to sign-off and by 0.34 ns between the global-route estimate
# and extraction, as the routes' lengths and coupling changed. The limit holds in this step only: the stages
# after it read 2_floorplan.sdc or the SDC of placement, and keep the library's limits, so that the repairs
# after the tree and at global route do not rebuild long nets that meet timing.
set_max_transition $::env(PLACE_MAX_TRANSITION) [current_design]
utl::info FLW 1014 "transitions within $::env(PLACE_MAX_TRANSITION) ns in the design repair after global placement"
