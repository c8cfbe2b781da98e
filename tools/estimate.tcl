# every stage's wire estimate: the fitted layer values, then the layout tool's forecast of extraction from the
# kit's rules with sign-off's slow scale, which takes over from the layer values for every net
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set_extraction_rules_file $::env(ESTIMATE_RULES)
