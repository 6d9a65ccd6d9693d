# SRAM placement by row plan; instances are found by the name of their wrapper
source [file join [file dirname [info script]] rows.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $units)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}

foreach row $::floorplan(rows) {
    lassign $row y orientation west east
    foreach wrapper [list $west $east] x [list $::floorplan(west_x) $::floorplan(east_x)] {
        set found [lmap inst $macros {
            if {![string match "*$wrapper?u_macro" [$inst getName]]} continue
            set inst
        }]
        if {[llength $found] != 1} { utl::error FLW 901 "expected one SRAM named *$wrapper.u_macro, found [llength $found]" }
        set inst [lindex $found 0]
        set left [expr {round($x * $units)}]
        set bottom [expr {round($y * $units)}]
        $inst setOrient $orientation
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM

        # keep-out for cells around every SRAM
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts [format "placed %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
    }
}
if {[llength $macros] != 10} { utl::error FLW 902 "expected ten SRAMs, found [llength $macros]" }

# Channel L keeps a band of rows under the half B pins for their ports and read registers. Below it a soft blockage
# keeps other logic out during global placement, so that the channel stays free for the routes to those pins.
if {[info exists ::env(CHANNEL_L_PORT_BAND)] && $::env(CHANNEL_L_PORT_BAND) ne ""} {
    lassign $::floorplan(channel_l_span) bottom top
    set open [expr {$top - [lindex $::env(MACRO_PLACE_HALO) 1] - $::env(CHANNEL_L_PORT_BAND)}]
    set core [$block getCoreArea]
    set blockage [odb::dbBlockage_create $block [expr {round($::floorplan(west_x) * $units)}] [$core yMin] \
        [$core xMax] [expr {round($open * $units)}]]
    $blockage setSoft
    puts [format "channel L: soft blockage below y = %.2f um, %.2f um of rows left open under the pins" $open \
        $::env(CHANNEL_L_PORT_BAND)]
}
