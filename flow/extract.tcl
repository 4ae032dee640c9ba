source [file join [file dirname [info script]] settings.tcl]

# Extraction for the hold repair and the final timing. The router's own
# extraction read up to 9 ps more hold slack than the sign-off's on some
# paths, so this stage extracts as the sign-off does: OpenROAD's engine, the
# kit's rules and the kit's resistance for every cut layer.
read_technology
read_libraries
read_def $::env(EXTRACT_DEF)
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
