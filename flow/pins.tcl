# PORT GROUPS
set block [ord::get_db_block]
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

set ingress_ports [port_names {s_axis_*}]
set response_ports [port_names {rsp_*}]
set clock_reset_ports [port_names {clk_core rst_*}]
set test_ports [port_names {scan_*}]
set scq_ports [port_names {scq_*}]
set ofdm_ports [port_names {ofdm_*}]
set grouped [concat $ingress_ports $response_ports $clock_reset_ports $test_ports $scq_ports $ofdm_ports]
set missing {}
foreach name [port_names *] {
    if {$name ni $grouped} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "ports without an edge: $missing"
}

# WEST EDGE
# Ingress sits beside the parser above the west bank column, clock and resets at the junction of the legs, responses
# above them, and the test ports beside the bank column.
set bank_top [microns [[[find_macro [dict get $macro_patterns bank2]] getBBox] yMax]]
set session_bottom [microns [[[find_macro [dict get $macro_patterns session]] getBBox] yMin]]
set clock_low [expr {$junction_y - 40.0}]
set clock_high [expr {$junction_y + 40.0}]
set region_ingress "left:[expr {$bank_top + $macro_halo}]-$clock_low"
set region_clock "left:$clock_low-$clock_high"
set region_response "left:$clock_high-$session_bottom"
set region_test "left:[expr {$core_y0 + $pin_corner_avoidance}]-$bank_top"
set_io_pin_constraint -pin_names $ingress_ports -region $region_ingress
set_io_pin_constraint -pin_names $clock_reset_ports -region $region_clock
set_io_pin_constraint -pin_names $response_ports -region $region_response
set_io_pin_constraint -pin_names $test_ports -region $region_test

# SOUTH EDGE
set band_x0 [microns [[[find_macro [dict get $macro_patterns bank0]] getBBox] xMax]]
set band_x1 [microns [[[find_macro [dict get $macro_patterns bank3]] getBBox] xMin]]
set_io_pin_constraint -pin_names $scq_ports -region "bottom:[expr {$band_x0 + $macro_halo}]-[expr {$band_x1 - $macro_halo}]"

# NOTCH EDGES
# The notch edges are inner edges of the die polygon, which the pin placer leaves to the last, so the OFDM pins are
# placed here one by one, outwards from the inner corner: half on the notch floor (vertical layer, pointing south)
# and half on its west side (horizontal layer, pointing west).
lassign [notch_box] corner_x corner_y
set tech [ord::get_db_tech]
set floor_pitch [expr {$ofdm_pin_tracks * [microns [[$tech findLayer $pin_layer_vertical] getPitch]]}]
set side_pitch [expr {$ofdm_pin_tracks * [microns [[$tech findLayer $pin_layer_horizontal] getPitch]]}]
set pin_length 1.0
# The router extends a wire one track past the end of a pin that touches the notch edge, into the notch, so each
# pin ends this far inside the die.
set pin_inset 0.5
set half [expr {([llength $ofdm_ports] + 1) / 2}]
set floor_x [snap_up [expr {[microns $corner_x] + $pin_corner_avoidance}] $floor_pitch]
set side_y [snap_up [expr {[microns $corner_y] + $pin_corner_avoidance}] $side_pitch]
foreach name [lrange $ofdm_ports 0 [expr {$half - 1}]] {
    set width [microns [[$tech findLayer $pin_layer_vertical] getWidth]]
    place_pin -pin_name $name -layer $pin_layer_vertical \
        -location [list $floor_x [expr {[microns $corner_y] - $pin_inset - $pin_length / 2.0}]] -pin_size [list $width $pin_length]
    set floor_x [expr {$floor_x + $floor_pitch}]
}
foreach name [lrange $ofdm_ports $half end] {
    set width [microns [[$tech findLayer $pin_layer_horizontal] getWidth]]
    place_pin -pin_name $name -layer $pin_layer_horizontal \
        -location [list [expr {[microns $corner_x] - $pin_inset - $pin_length / 2.0}] $side_y] -pin_size [list $pin_length $width]
    set side_y [expr {$side_y + $side_pitch}]
}

# PLACE
# Once the chip has placed the block, a new layout keeps every signal pin where the pin table of the hand-off puts it,
# shape and layer included, and a port that the table does not hold stops the floorplan.
if {[info exists ::env(FIXED_PINS)]} {
    set fixed_pins $::env(FIXED_PINS)
}
if {$fixed_pins eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -min_distance $pin_min_distance -min_distance_in_tracks -corner_avoidance $pin_corner_avoidance
} else {
    set handle [open $fixed_pins]
    set pin_lines [split [read $handle] "\n"]
    close $handle
    set shapes [dict create]
    set table [dict create]
    set edges {west|south|north|east|notch floor|notch side}
    set shape_row [string map [list EDGES $edges] {^(EDGES)\s+\d+\s+(\S+)\s+([\d.]+) x ([\d.]+)\s+[\d.]+\s*$}]
    set pin_row [string map [list EDGES $edges] {^(\S+)\s+(input|output|inout)\s+(\S+)\s+(EDGES)\s+([\d,.]+)\s+([\d,.]+)\s*$}]
    foreach line $pin_lines {
        if {[regexp $shape_row $line -> edge layer width height]} {
            dict set shapes $edge [list $width $height]
        } elseif {[regexp $pin_row $line -> name direction layer edge x y]} {
            dict set table $name [list $layer $edge [string map {, ""} $x] [string map {, ""} $y]]
        }
    }
    set ports [port_names *]
    if {[dict size $table] != [llength $ports]} {
        error "$fixed_pins holds [dict size $table] signal pins for [llength $ports] ports"
    }
    foreach name $ports {
        if {![dict exists $table $name]} { error "$name is not in $fixed_pins" }
        lassign [dict get $table $name] layer edge x y
        if {![dict exists $shapes $edge]} { error "$fixed_pins gives no pin shape for the $edge edge" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $shapes $edge]
    }
    puts "PINS [llength $ports] placed from $fixed_pins"
}
