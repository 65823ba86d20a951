# ============================================================================
# pnr_hooks.tcl : router settings beyond the OpenROAD command set
# ============================================================================

# Effort of sizing, buffering and placement steps
set_effort normal

# Tree builder options: skew bound and buffers only
proc clock_tree_options {} {
    list -max_skew $::cts_max_skew -no_inverters
}

# Opens, shorts and dangling wires after detailed route
proc wiring_faults {} {
    check_wiring
}

# Router markers of a routed design, written to a file, without routing
proc router_markers {file} {
    detailed_route -check_only -output_drc $file
}

# Estimates from the kit's extraction rules, which platform scripts keep
proc estimate_from_extraction_rules {} {
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
