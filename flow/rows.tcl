# SRAM rows and channels from the core outline, for the macro and pin scripts
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

set sram_width 784.48
set sram_height 191.34
set row_height 3.78
set column_gap $::env(SRAM_COLUMN_GAP)
set back_gap $::env(SRAM_BACK_GAP)

# two columns flush with the east edge of the core, the west column takes the rest
set ::floorplan(east_x) [expr {$core_right - $sram_width}]
set ::floorplan(west_x) [expr {$::floorplan(east_x) - $column_gap - $sram_width}]
set ::floorplan(west_column) [expr {$::floorplan(west_x) - $core_left}]

# five rows from the top: R1 | J | R2 R3 | K | R4 R5 | L, channel heights in the ratio CHANNEL_SHARES
lassign $::env(CHANNEL_SHARES) share_j share_k share_l
set free [expr {$core_top - $core_bottom - 5 * $sram_height - 2 * $back_gap}]
set unit [expr {$free / ($share_j + $share_k + $share_l)}]
set channel_j [expr {round($unit * $share_j / $row_height) * $row_height}]
set channel_k [expr {round($unit * $share_k / $row_height) * $row_height}]

set r1 [expr {$core_top - $sram_height}]
set r2 [expr {$r1 - $channel_j - $sram_height}]
set r3 [expr {$r2 - $back_gap - $sram_height}]
set r4 [expr {$r3 - $channel_k - $sram_height}]
set r5 [expr {$r4 - $back_gap - $sram_height}]
set ::floorplan(channel_l) [expr {$r5 - $core_bottom}]

# each row's pins face its channel: R0 has them on the south edge, MX on the north
set ::floorplan(rows) [list \
    [list $r1 R0 u_di0 u_di1] \
    [list $r2 MX u_cb0 u_cb1] \
    [list $r3 R0 u_ex0 u_ex1] \
    [list $r4 MX u_ex2 u_ex3] \
    [list $r5 R0 u_cb2 u_cb3]]
set ::floorplan(channel_j) [list [expr {$r1 - $channel_j}] $r1]
set ::floorplan(channel_k) [list [expr {$r3 - $channel_k}] $r3]
set ::floorplan(channel_l_span) [list $core_bottom $r5]
