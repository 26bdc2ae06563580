# CELL AREA
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap_map [$master getName]]} {
        set twin [$db findMaster [dict get $scan_swap_map [$master getName]]]
        set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
set needed_core [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2, macros %.0f um2, L core needed %.0f um2" \
    $cell_area $scan_growth $macro_area $needed_core]

# OUTLINE
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin_x $core_margin
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Die of width W and height aspect_ratio * W with the notch corner snapped outwards, so the notch is never smaller.
proc outline {width} {
    global aspect_ratio notch_width_fraction notch_height_fraction site_width row_height margin_x margin_y
    set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
    set height [expr {ceil($aspect_ratio * $width / $row_height - 1e-6) * $row_height + 2 * $margin_y}]
    set notch_x [expr {floor((1.0 - $notch_width_fraction) * $width / $site_width + 1e-6) * $site_width}]
    set notch_y [expr {floor((1.0 - $notch_height_fraction) * $height / $row_height + 1e-6) * $row_height}]
    set core_area [expr {($width - 2 * $margin_x) * ($notch_y - 2 * $margin_y) \
        + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
    return [list $width $height $notch_x $notch_y $core_area]
}

# Smallest width on the site grid whose outline satisfies the test, by bisection.
proc smallest_width {test} {
    set low 100.0
    set high 20000.0
    while {$high - $low > $::site_width / 2.0} {
        set middle [expr {($low + $high) / 2.0}]
        if {[{*}$test [outline $middle]]} {
            set high $middle
        } else {
            set low $middle
        }
    }
    return [lindex [outline $high] 0]
}

proc holds_area {shape} {
    expr {[lindex $shape 4] >= $::needed_core}
}
set width_for_area [smallest_width holds_area]

proc macro_master_size {key} {
    set master [[find_macro [dict get $::macro_patterns $key]] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The north-west leg carries u_rstate at the core edge and u_rdesc two halos east of it, and the halo of u_rdesc
# must stay west of the notch corner. The macro placement checks its row against this same figure.
set north_row_width [expr {ceil($margin_x / $macro_x_step - 1e-9) * $macro_x_step}]
set north_row_width [expr {ceil(($north_row_width + [lindex [macro_master_size rstate] 0] + 2 * $macro_halo) \
    / $macro_x_step - 1e-9) * $macro_x_step}]
set north_row_width [expr {$north_row_width + [lindex [macro_master_size rdesc] 0] + $macro_halo}]

proc holds_north_row {shape} {
    expr {[lindex $shape 2] >= $::north_row_width - 1e-6}
}
set width_for_macros [smallest_width holds_north_row]

lassign [outline [expr {max($width_for_area, $width_for_macros)}]] derived_width derived_height derived_notch_x \
    derived_notch_y derived_core_area
puts [format "FLOORPLAN width for area %.2f um, width for the north macro row %.2f um (row %.2f um to the notch)" \
    $width_for_area $width_for_macros $north_row_width]
puts [format "FLOORPLAN derived die %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization %.1f%%" \
    $derived_width $derived_height [expr {$derived_width - $derived_notch_x}] \
    [expr {$derived_height - $derived_notch_y}] $derived_core_area \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $derived_core_area}]]

# LAID-OUT OUTLINE
if {[llength $fixed_outline]} {
    lassign $fixed_outline die_width die_height notch_width notch_height
    set notch_x [expr {$die_width - $notch_width}]
    set notch_y [expr {$die_height - $notch_height}]
    set outline_source fixed
} else {
    set die_width $derived_width
    set die_height $derived_height
    set notch_x $derived_notch_x
    set notch_y $derived_notch_y
    set outline_source derived
}
set core_l_area [expr {($die_width - 2 * $margin_x) * ($notch_y - 2 * $margin_y) \
    + ($notch_x - 2 * $margin_x) * ($die_height - $notch_y)}]
puts [format "FLOORPLAN laid out %s die %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization %.1f%%" \
    $outline_source $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    $core_l_area [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_l_area}]]
puts [format "FLOORPLAN fixed_outline {%.2f %.2f %.2f %.2f}" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
if {$notch_x < $north_row_width - 1e-6} {
    error [format "notch corner at %.2f um leaves no room for the north macro row of %.2f um" $notch_x $north_row_width]
}

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_polygon [list $margin_x $margin_y $core_right $margin_y $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $margin_x $core_top]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
make_tracks

# NOTCH KEEP-OUT
# Rows follow the L already. The blockages keep later steps (repair, fill, routing) out of the notch as well. Each
# starts one spacing of its layer inside the notch, so that the OFDM pins on the notch edges stay legal.
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set tech [ord::get_db_tech]
foreach layer_name $blocked_layers {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    odb::dbObstruction_create $block $layer [expr {$notch_x0 + $spacing}] [expr {$notch_y0 + $spacing}] $notch_x1 $notch_y1
}
odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1

set_routing_layers -signal $signal_layers
