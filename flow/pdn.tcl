# SUPPLY NETS
set block [ord::get_db_block]
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The rails reach TopMetal1 through stacked vias. The Metal5 straps run along the middle of a row, clear of both
# rails, so that they block none of those stacks.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_offset_horizontal [expr {1.5 * $row_height - $strap_width_horizontal / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width $strap_width_horizontal \
    -pitch $strap_pitch_horizontal -offset $strap_offset_horizontal
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
    -pitch $strap_pitch_vertical -offset $strap_offset_vertical
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_horizontal $strap_layer_vertical]

# MACRO GRIDS
# The SRAM supply pins cover only bands of the macro height, so a regular strap pitch can miss one. Each instance
# gets its own straps, placed from its placed supply pin shapes so that every band of every pin is crossed.
proc supply_bands {inst nets} {
    set bands {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $nets || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            set box [lindex $shape end]
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    return [lsort -index 1 -integer [lsort -unique $bands]]
}

proc free_position {low high taken width spacing} {
    set best ""
    set best_room -1
    set edges [list $low]
    foreach position [lsort -integer $taken] {
        if {$position > $low && $position < $high} {
            lappend edges $position
        }
    }
    lappend edges $high
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set room [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]
        if {$room > $best_room} {
            set best_room $room
            set best [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 20 * 10}]
        }
    }
    if {$best_room < 2 * ($width + $spacing)} {
        return ""
    }
    return $best
}

set strap_width_dbu [dbu $macro_strap_width]
set strap_margin_dbu [dbu $macro_strap_margin]
set strap_spacing_dbu [dbu [expr {2 * $macro_strap_width}]]
foreach {key pattern} $macro_patterns {
    set inst [find_macro $pattern]
    set box [$inst getBBox]
    set taken {}
    set straps {}
    foreach net [list $power_net $ground_net] {
        set bands [supply_bands $inst $net]
        if {![llength $bands]} {
            error "macro [$inst getName] has no $net pin shapes"
        }
        set covered {}
        foreach band $bands {
            lassign $band low high
            set hit 0
            foreach position $covered {
                if {$position - $strap_width_dbu / 2 >= $low && $position + $strap_width_dbu / 2 <= $high} {
                    set hit 1
                }
            }
            if {$hit} {
                continue
            }
            set position [free_position [expr {$low + $strap_margin_dbu + $strap_width_dbu / 2}] \
                [expr {$high - $strap_margin_dbu - $strap_width_dbu / 2}] $taken $strap_width_dbu $strap_spacing_dbu]
            if {$position eq ""} {
                error "no room for a $net strap over band [microns $low]-[microns $high] of [$inst getName]"
            }
            lappend covered $position
            lappend taken $position
            lappend straps $net $position
        }
    }

    set grid macro_$key
    define_pdn_grid -name $grid -macro -instances [list "^[string map {. \\. [ \\[ ] \\]} [$inst getName]]\$"] \
        -voltage_domains CORE -halo [list $macro_halo]
    foreach {net position} $straps {
        set offset [microns [expr {$position - [$box yMin] - $strap_width_dbu / 2}]]
        add_pdn_stripe -grid $grid -layer $strap_layer_horizontal -width $macro_strap_width -nets $net \
            -offset $offset -pitch [microns [$box dy]] -number_of_straps 1
        puts [format "MACRO STRAP %s %s at y %.3f um" [$inst getName] $net [microns $position]]
    }
    add_pdn_connect -grid $grid -layers [list Metal4 $strap_layer_horizontal]
    add_pdn_connect -grid $grid -layers [list $strap_layer_horizontal $strap_layer_vertical]
}

pdngen
