# Estimates of the top's global routes

# Keep laypnr's estimates on the extraction rules after the platform's
# setRC.tcl has set its layer values (see flow/seg_top/grt_setup.tcl).
set_extraction_rules_file -flow [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
