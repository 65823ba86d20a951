# ============================================================================
# reference_spef.tcl : parasitics of a routed top stage as sign-off extracts
# ============================================================================

# The port registers' clock is judged against the mean clock arrival that
# sign-off computes on its own extraction of the final DEF. The layout
# tool's extraction of the routed top of release 1.4 read that mean 20 ps
# early, and each port leaf's offset from it from 6 ps below to 7 ps above
# sign-off's, region by region, which is as much as the plan's 10 ps. This
# step extracts a routed stage's DEF with OpenROAD's extractor, the kit's
# rules and the kit's cut resistances, for the port clock step of the ECO.

source flow/common.tcl
source flow/top/settings.tcl

set stage $::env(STAGE)

read_physical_views
read_lef $::env(PARTITION_LEF)
read_def $build_dir/$stage.def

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/${stage}_reference.spef
puts "Reference extraction: [llength [[ord::get_db_block] getNets]] nets of $stage, cuts [dict keys $cuts]"
