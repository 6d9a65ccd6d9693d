# block pins by port-name prefix: tags west beside channel J, frames east beside channel K,
# clocks, resets, AXI4-Lite and scan along the west part of the north edge
source [file join [file dirname [info script]] rows.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]

proc ports_by_prefix {block patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
            lappend group [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
        }
        foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] { lappend names [lindex $entry 2] }
    }
    return $names
}

# west: 2.52 um apart (six Metal3 tracks), centred on channel J
set tags [ports_by_prefix $block {tag_valid* tag_time*}]
set pitch 2.52
set centre [expr {([lindex $::floorplan(channel_j) 0] + [lindex $::floorplan(channel_j) 1]) / 2}]
set y [expr {round(($centre - $pitch * ([llength $tags] - 1) / 2) / 0.42) * 0.42}]
foreach name $tags {
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# east: the same pitch, centred on channel K
set frames [ports_by_prefix $block {frm_tready frm_tvalid frm_tlast frm_tuser* frm_tdata*}]
set centre [expr {([lindex $::floorplan(channel_k) 0] + [lindex $::floorplan(channel_k) 1]) / 2}]
set y [expr {round(($centre - $pitch * ([llength $frames] - 1) / 2) / 0.42) * 0.42}]
foreach name $frames {
    place_pin -pin_name $name -layer Metal3 -location [list $die_right $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# north: 4.80 um apart (ten Metal2 tracks) from x = 24 um, all west of x = 600 um
set north [ports_by_prefix $block {clk_core clk_ctrl rst_core_n rst_ctrl_n axil_aw* axil_w* axil_b* axil_ar* axil_r*
    scan_en scan_mode scan_in* scan_out*}]
set pitch 4.80
set x 24.0
foreach name $north {
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
if {$x - $pitch >= 600} { utl::error FLW 903 "north pins reach x = [expr {$x - $pitch}] um, past 600 um" }

set placed [expr {[llength $tags] + [llength $frames] + [llength $north]}]
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 904 "placed $placed pins of [llength [$block getBTerms]]"
}
