# ============================================================================
# clock_insertion.tcl : mean register clock insertion of one corner
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)
set view   $::env(INSERTION_VIEW)
set output $::env(INSERTION_OUTPUT)

read_physical_views
read_timing_views $corner
read_db $build_dir/$stage.odb

# As for the timing views, without a driver on the clock port, so that the
# slew at the port is the one set below.
set sdc_no_driver 1
set ::clock_tree_built 1
read_mode_constraints func
read_spef $build_dir/$stage.spef

# ============================================================================
# Slews of the view's clock tree paths
# ============================================================================

set stream [open $view]
set text [read $stream]
close $stream
set clock_pin_at [string first {pin("core_clk")} $text]
if {$clock_pin_at < 0} {
    error "clock insertion: no core_clk pin in $view"
}
if {![regexp -start $clock_pin_at {clock_tree_path;\s*cell_rise\(([^)]+)\)} $text -> template]} {
    error "clock insertion: no clock tree path on core_clk in $view"
}
if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews]} {
    error "clock insertion: no index of template $template in $view"
}
set slews [split $slews ,]

# ============================================================================
# Mean insertion at each slew
# ============================================================================

# The view's clock tree paths give the earliest and the latest register,
# derated. Port budgets and flat timing count from the mean of all
# registers, midway between early and late, so that mean is measured here
# with the sign-off helper that the constraints source, which leaves out
# macros and clock gates as the budgets do.
set means {}
foreach slew $slews {
    set_input_transition $slew [get_ports core_clk]
    lappend means [format %.2f [mean_clock_arrival core_clk]]
}
puts "Clock insertion $corner: slews $slews ps"
puts "Clock insertion $corner: mean insertion $means ps"

set stream [open $output w]
puts $stream "# Written by flow/clock_insertion.tcl from $build_dir/$stage.odb"
puts $stream "dict set partition_insertion $corner slews {$slews}"
puts $stream "dict set partition_insertion $corner means {$means}"
close $stream
