# supplies: one VDD and one VSS; the memories' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and supply pins: Metal1 rails under TopMetal1 straps north-south, each rail tied to every strap
# of its net by a via stack; TopMetal2 stays free for the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen
pdngen -reset

# Metal5 straps over the rows, added to the finished rails in a second pass. Metal5 runs east-west like
# the rails, and a strap built with them blocks the via stacks of the rails beside it, which the grid
# generator cannot repair (PDN-0179). Each strap lies in the middle of a row, clear of both rails'
# stacks, and is tied to TopMetal1 only.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -existing
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $::env(CORE_STRAP_WIDTH) -pitch $::env(CORE_STRAP_PITCH) \
  -spacing [expr {$::env(ROW_HEIGHT) - $::env(CORE_STRAP_WIDTH)}] -offset [expr {$::env(ROW_HEIGHT) / 2.0}] \
  -starts_with GROUND
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins, tied to the TopMetal1 straps above
define_pdn_grid -name memories -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -cells [list $::env(BUFFER_MACRO) $::env(MAP_MACRO)]
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.24 -offset 10.08
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
