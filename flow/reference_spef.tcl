# ============================================================================
# reference_spef.tcl : parasitics of a routed DEF as sign-off extracts
# ============================================================================

# The layout tool's extraction of release 1.4's routed top read the clock
# tree's mean insertion 20 ps below OpenROAD's extraction of the same DEF
# with the same rules, and sign-off extracts with OpenROAD. This step
# extracts a routed stage's DEF as sign-off does: one pass with the kit's
# rules and the kit's cut resistances, whose SPEF serves every corner.
# Its output is the final SPEF of a level and the port clock step's
# reference of the routed top.

source flow/common.tcl

set stage  $::env(STAGE)
set output $::env(REFERENCE_SPEF)

read_physical_views
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
read_def $build_dir/$stage.def

# Cut resistances
# The technology LEF gives the cuts no resistance: each takes the kit's via
# value from setRC.tcl (kohm), and V9 takes V8's.
set tech [ord::get_db_tech]
set cuts [dict create]
set rules [open $platform/setRC.tcl]
while {[gets $rules line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        dict set cuts $layer [expr {$kohm * 1000.0}]
    }
}
close $rules
if {![dict exists $cuts V8]} {
    error "reference_spef: no via resistance for V8 in $platform/setRC.tcl"
}
dict set cuts V9 [dict get $cuts V8]
dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.tmp
file rename -force $output.tmp $output
puts "Reference extraction: [llength [[ord::get_db_block] getNets]] nets of $stage, cuts [dict keys $cuts], $output"
