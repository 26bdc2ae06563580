# RESERVE
# Placeholder cells hold stretches of free sites in every row while the decap cells go in, and are removed
# after. The stretches are staggered from row to row, so that a cell of the later repairs finds one nearby.
set block [ord::get_db_block]
set reserve_master [[ord::get_db] findMaster $decap_reserve_cell]
set reserve_width [$reserve_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc find_occupied {} {
    set ::occupied [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Free stretches of a row as {start end} pairs in database units.
proc row_gaps {row} {
    set box [$row getBBox]
    set start [$box xMin]
    set gaps {}
    set taken [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x1 <= $start || $x0 >= [$box xMax]} continue
        if {$x0 > $start} { lappend gaps [list $start $x0] }
        set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} { lappend gaps [list $start [$box xMax]] }
    return $gaps
}

proc free_sites {} {
    find_occupied
    set count 0
    foreach row [[ord::get_db_block] getRows] {
        foreach gap [row_gaps $row] {
            incr count [expr {([lindex $gap 1] - [lindex $gap 0]) / $::site_width}]
        }
    }
    return $count
}

find_occupied
set placeholders {}
set row_index 0
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set gaps [row_gaps $row]
    set stretches [expr {max(1, round([$box dx] / ($decap_reserve_pitch * [$block getDefUnits])))}]
    set pitch [expr {double([$box dx]) / $stretches}]
    set phase [expr {($row_index % 8 + 0.5) / 8.0}]
    set held 0
    for {set stretch 0} {$stretch < $stretches} {incr stretch} {
        set target [expr {[$box xMin] + ($stretch + $phase) * $pitch}]
        set best ""
        foreach gap $gaps {
            lassign $gap x0 x1
            if {$x1 - $x0 < $decap_reserve_sites * $site_width} continue
            set x [expr {min(max($x0, int($target) - ((int($target) - $x0) % $site_width)), \
                $x1 - $decap_reserve_sites * $site_width)}]
            if {$best eq "" || abs($x - $target) < abs([lindex $best 0] - $target)} {
                set best [list $x $gap]
            }
        }
        if {$best eq ""} continue
        lassign $best x gap
        set end [expr {$x + $decap_reserve_sites * $site_width}]
        for {set left $x} {$left < $end} {incr left $reserve_width} {
            set inst [odb::dbInst_create $block $reserve_master RESERVE_[llength $placeholders]]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus PLACED
            lappend placeholders $inst
        }
        incr held $decap_reserve_sites
        set index [lsearch -exact $gaps $gap]
        lassign $gap x0 x1
        set gaps [lreplace $gaps $index $index]
        if {$x > $x0} { lappend gaps [list $x0 $x] }
        if {$end < $x1} { lappend gaps [list $end $x1] }
    }
    if {$held < $stretches * $decap_reserve_sites} { incr short_rows }
    incr row_index
}
puts "DECAP reserve [llength $placeholders] placeholders in $row_index rows, $short_rows rows with fewer stretches"

# DECAP CELLS
# The decap cells go first where the IR drop is largest. The analysis must follow the placeholders, since
# insert_decap takes a changed design as one without IR data. It warns that the placeholders draw no current.
set free_before [free_sites]
analyze_power_grid -net $power_net
insert_decap -target_cap $decap_target_cap -cells $decap_cells

# FILL OF THE SMALL GAPS
# The routed repair checks that every gap it leaves can be filled, with the spacer cells that the design already
# holds. With decap cells alone, gaps of 1 to 3, 5 or 6 sites fail that check (DPL-0002) and the repair round is
# undone, as a probe with 3,067 hold buffers showed. The gaps too small for a decap cell therefore take fill cells
# now, while the placeholders still hold the reserve free.
filler_placement $fill_cells
foreach inst $placeholders {
    odb::dbInst_destroy $inst
}
global_connect

# KEEP
# The later repairs take the sites of spacer cells as free: they place their cells over decap cells, delete
# those, and fill the gaps again, even with the decap cells fixed or held untouched. The decap masters are
# therefore made core cells in this database and the decap cells fixed, so that the repairs use the reserve and
# the sites of fill cells instead.
foreach name [dict keys $decap_cells] {
    [[ord::get_db] findMaster $name] setType CORE
}
foreach inst [$block getInsts] {
    if {[dict exists $decap_cells [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

set decap_count 0
set decap_sites 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decap_count
        incr decap_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    }
}
puts "DECAP inserted $decap_count cells on $decap_sites sites, free sites $free_before before and [free_sites] after"
