# ============================================================================
# libraries.tcl : kit and partition views of the top
# ============================================================================

# Kit LEFs and the partition's abstract
proc read_top_physical {} {
    read_physical_views
    read_lef $::env(PARTITION_LEF)
}

# Kit and partition Liberty of each corner, in one session for the repairs
proc read_top_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(LIBS_$corner) $::env(PARTITION_LIB_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
}
