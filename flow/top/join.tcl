# ============================================================================
# join.tcl : added cells join the regions of the logic they serve
# ============================================================================

# Cells that repairs add join no group, and the placer keeps them
# out of every region, so they crowd the region edges. Each one that stands
# within reach of the region of a cell it drives, or else of the cell that
# drives it, joins that region, and legalization moves it in. Repeaters far
# out on the wires between regions stay where they are. A buffer tree joins
# from its leaves upward, one level a pass, since a buffer that drives only
# buffers has no region until they join: left out, the scan enable's inner
# buffers were pushed out of the west zone into the edge strips.
proc join_regions {} {
    set joined 0
    while {[set pass [join_regions_pass]] > 0} {
        incr joined $pass
    }
    puts "Region: $joined added cells joined a region"
}

proc join_regions_pass {} {
    global block dbu join_distance
    set reach [expr {int($join_distance * $dbu)}]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set loads {}
        set drivers {}
        set all_loads {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {$output && [$other isInputSignal]} {
                    lappend all_loads $other
                }
                set group [[$other getInst] getGroup]
                if {$group eq "NULL"} continue
                if {$output && [$other isInputSignal]} {
                    lappend loads $group
                } elseif {!$output && [$other isOutputSignal]} {
                    lappend drivers $group
                }
            }
        }
        # A logic cell whose every load is in one region joins it from three
        # times as far: the placer had pushed it out of that region's own
        # logic. Buffers keep the shorter reach, or the repeaters of a long
        # wire follow each other into the region at its end.
        lassign [$inst getLocation] x y
        set load_groups [lsort -unique $loads]
        set buffer [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
        if {!$buffer && [llength $load_groups] == 1 && [llength $loads] == [llength $all_loads]} {
            set group [lindex $load_groups 0]
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] - 3 * $reach && $x < [$box xMax] + 3 * $reach &&
                    $y >= [$box yMin] - 3 * $reach && $y < [$box yMax] + 3 * $reach} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} continue
        }

        foreach group [concat $loads $drivers] {
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach &&
                    $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    return $joined
}
