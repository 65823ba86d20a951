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

# Mean register clock insertion of the partition at each corner, measured
# on its routed layout, as a dict of slews and means by corner
proc read_partition_insertion {corners} {
    global partition_insertion
    set partition_insertion {}
    foreach corner $corners {
        source $::env(PARTITION_INSERTION_$corner)
    }
}

# The partition's view with both clock tree paths of its clock pin, rising
# and falling, replaced by the measured mean plus the lead. The view's own
# paths are its earliest and latest register, derated.
proc write_tree_view {corner lead file} {
    global partition_insertion
    set means [lmap mean [dict get $partition_insertion $corner means] {format %.2f [expr {$mean + $lead}]}]
    set table "values(\"[join $means ,]\");"

    set stream [open $::env(PARTITION_LIB_$corner)]
    set text [read $stream]
    close $stream
    set start [string first {pin("core_clk")} $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
        error "tree view: no core_clk pin in $::env(PARTITION_LIB_$corner)"
    }
    set pin [string range $text $start [expr {$end - 1}]]
    set count [regsub -all {(clock_tree_path;\s*cell_rise\([^)]+\) \{\s*)values\([^)]*\);(\s*\}\s*cell_fall\([^)]+\) \{\s*)values\([^)]*\);} \
        $pin "\\1$table\\2$table" pin]
    if {$count != 2} {
        error "tree view: $count clock tree paths on core_clk, 2 expected"
    }
    file mkdir [file dirname $file]
    set stream [open $file w]
    puts -nonewline $stream "[string range $text 0 [expr {$start - 1}]]$pin[string range $text $end end]"
    close $stream
}

# Kit Liberty and the partition's view for the tree builder, one corner each
proc read_tree_corners {corners lead} {
    global build_dir
    read_partition_insertion $corners
    define_corners {*}$corners
    foreach corner $corners {
        set view $build_dir/tree/bfd_core_$corner.lib
        write_tree_view $corner $lead $view
        foreach lib [concat $::env(LIBS_$corner) $view] {
            read_liberty -corner $corner $lib
        }
    }
}
