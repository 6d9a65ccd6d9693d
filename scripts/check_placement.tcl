# openroad -exit scripts/check_placement.tcl with PLATFORM_DIR and PLACED_DEF set; exits 1 on any miss
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_def $::env(PLACED_DEF)
set misses 0

# every endpoint constrained, every constraint matching, in the functional mode
sta::redirect_string_begin
read_sdc constraints/scppm_channel_func.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]

# Spare flops have their clock on a tie cell, so check_setup lists them as unclocked; they alone are taken out of
# that finding (SPARES_LEFT_OUT=0 keeps them in).
proc tied_spare {pin} {
    if {![regexp {^(spare_\d+_sdfrbpq_1)/CLK$} $pin -> name]} { return 0 }
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return 0 }
    return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}
if {[regexp {Warning: There are (\d+) unclocked register/latch pins\.\n((?:  \S+\n?)+)} $findings block count pins]
    && [expr {[info exists ::env(SPARES_LEFT_OUT)] ? $::env(SPARES_LEFT_OUT) : 1}]} {
    set others [lmap pin [split [string trim $pins] \n] {
        set pin [string trim $pin]
        if {[tied_spare $pin]} continue
        set pin
    }]
    set left_out [expr {$count - [llength $others]}]
    if {[llength $others]} {
        set kept "Warning: There are [llength $others] unclocked register/latch pins.\n  [join $others "\n  "]\n"
    } else {
        set kept ""
    }
    set findings [string trim [string map [list $block $kept] $findings]]
    puts "note: $left_out spare flops with a tied clock left out of the unclocked pins"
}

# the reset ports reach only their synchronisers' first stages, which set_max_delay bounds; check_setup still
# counts those two endpoints as unconstrained, so they alone are taken out of its finding
set bounded {u_core_reset.stage[0]$_DFF_P_/D u_ctrl_reset.stage[0]$_DFF_P_/D}
set lines [split $findings \n]
if {[llength $lines] == 3 && [string match "Warning: There are 2 unconstrained endpoints." [lindex $lines 0]]
    && [lsort [lmap line [lrange $lines 1 end] { string trim $line }]] eq [lsort $bounded]} {
    puts "note: [join $bounded {, }] are bounded by set_max_delay from the reset ports"
    set findings ""
}
if {$findings ne ""} {
    puts "FAIL constraints:\n$findings"
    incr misses
} else {
    puts "PASS every endpoint constrained, every constraint matched"
}

# supplies in one piece, and every supply pin on a net of its kind
foreach net {VDD VSS} {
    if {[check_power_grid -net $net]} {
        puts "PASS supply $net in one piece"
    } else {
        puts "FAIL supply $net is not in one piece"
        incr misses
    }
}
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$loose < 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $kind net" }
            incr loose
        }
    }
}
if {$loose} {
    puts "FAIL $loose supply pins off their nets"
    incr misses
} else {
    puts "PASS every supply pin on its net"
}

# SRAMs inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] { list [[$inst getMaster] getType] $inst }] BLOCK]
set macros [lmap entry $macros { lindex $entry 1 }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL $name reaches outside the core"
        incr misses
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL $name is off the manufacturing grid"
        incr misses
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL $name is not fixed ([$inst getPlacementStatus])"
        incr misses
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "FAIL [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
            incr misses
        }
    }
}
puts "checked [llength $macros] SRAMs"

if {$misses} {
    puts "placement check: $misses failed"
    exit 1
}
puts "placement check: PASS"
