source [file join [file dirname [info script]] settings.tcl]

# Every net is regular here, as in the final layout, so the router's checks
# see the rules that the scratch session's held nets escape (line-end and
# corner spacing against a special wire).
read_technology
read_def $::env(SPARE_CHECK_DEF)
detailed_route -check_only -output_drc $::env(SPARE_CHECK_REPORT) -verbose 1
