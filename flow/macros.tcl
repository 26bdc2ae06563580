# GEOMETRY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
lassign [lmap value [notch_box] {microns $value}] notch_x0 notch_y0
set die [$block getDieArea]
set junction_y [expr {$notch_y0 - ($core_y0 - [microns [$die yMin]])}]

set macros [dict create]
foreach {key pattern} $macro_patterns {
    dict set macros $key [find_macro $pattern]
}

proc macro_size {key} {
    set master [[dict get $::macros $key] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Every macro sits on the site and row grid, which is also on the manufacturing grid.
proc put_macro {key x y orient} {
    set inst [dict get $::macros $key]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-8s %-40s %s at (%.2f, %.2f)" $key [$inst getName] $orient $x $y]
}

# BANK COLUMNS
# The lower two banks of a column face each other across a channel for their capture registers (MX puts the pins on
# top, R0 at the bottom), and the top bank faces north.
lassign [macro_size bank0] bank_width bank_height
set channel [expr {2 * $macro_halo + $bank_channel_rows * $macro_y_step}]
set bank_rows [list $core_y0 \
    [snap_up [expr {$core_y0 + $bank_height + $channel}] $macro_y_step] \
    [snap_up [expr {$core_y0 + 2 * $bank_height + $channel + 2 * $macro_halo}] $macro_y_step]]
set bank_orients {MX R0 MX}
set west_x [snap_up $core_x0 $macro_x_step]
set east_x [snap_down [expr {$core_x1 - $bank_width}] $macro_x_step]
foreach index {0 1 2} {
    put_macro bank$index $west_x [lindex $bank_rows $index] [lindex $bank_orients $index]
    put_macro bank[expr {$index + 3}] $east_x [lindex $bank_rows $index] [lindex $bank_orients $index]
}
set column_top [expr {[lindex $bank_rows 2] + $bank_height}]

# NORTH ROW
lassign [macro_size rstate] rstate_width rstate_height
lassign [macro_size rdesc] rdesc_width rdesc_height
set rstate_y [snap_down [expr {$core_y1 - $rstate_height}] $macro_y_step]
put_macro rstate $west_x $rstate_y R0
# u_rdesc ends the row of the outline derivation (north_row_width, halo included), two halos east of u_rstate.
set rdesc_x [expr {$north_row_width - $macro_halo - $rdesc_width}]
put_macro rdesc $rdesc_x [snap_down [expr {$core_y1 - $rdesc_height}] $macro_y_step] R0
if {$north_row_width > $notch_x0 + 1e-6} {
    error [format "u_rdesc with its halo reaches %.2f um, past the notch at %.2f um" $north_row_width $notch_x0]
}

# SESSION TABLE
lassign [macro_size session] session_width session_height
# The state SRAM's pins face south, so rows are left between the two halos for its capture registers.
put_macro session $west_x \
    [snap_down [expr {$rstate_y - 2 * $macro_halo - $rstate_capture_rows - $session_height}] $macro_y_step] R0

# LINK MEMORY
# Centred over the band between the bank columns with its top at the junction of the legs, pins south to the queue.
lassign [macro_size link] link_width link_height
set band_x0 [expr {$west_x + $bank_width + $macro_halo}]
set band_x1 [expr {$east_x - $macro_halo}]
set link_x [snap_down [expr {($band_x0 + $band_x1 - $link_width) / 2.0}] $macro_x_step]
set link_y [snap_down [expr {$junction_y - $link_height}] $macro_y_step]
put_macro link $link_x $link_y R0

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
