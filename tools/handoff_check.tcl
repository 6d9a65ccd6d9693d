lassign $argv handoff def netlist outline lef design
if {$design eq ""} { set design scppm_channel }
if {$lef eq ""} { set lef $handoff/$design.lef }
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# every file of the manifest, present and not empty
set channel [open $handoff/manifest.txt]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} { continue }
    regexp {^(\S+)} $line -> name
    set path $handoff/$name
    if {![file isfile $path]} {
        fail "$name is missing"
    } elseif {[file size $path] == 0} {
        fail "$name is empty"
    } else {
        puts [format "%-40s %12d bytes" $name [file size $path]]
    }
}
close $channel

# die and pins of the routed block, in database units
set def_pins [dict create]
set def_layers {}
set section ""
set channel [open $def]
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
    if {[regexp {^(PINS|NETS|SPECIALNETS) } $line -> section]} { continue }
    if {[regexp {^END (PINS|NETS|SPECIALNETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "PINS"} {
        if {[regexp {^\s*- (\S+)} $line -> pin]} {
            dict set def_pins $pin {}
            set shapes {}
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
            lappend shapes [list $layer $a $b $c $d]
        }
        if {[regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orientation]} {
            foreach shape $shapes {
                lassign $shape layer a b c d
                set corners {}
                foreach {u v} [list $a $b $c $d] {
                    switch $orientation {
                        N  { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
                        S  { lappend corners [expr {$x - $u}] [expr {$y - $v}] }
                        W  { lappend corners [expr {$x - $v}] [expr {$y + $u}] }
                        E  { lappend corners [expr {$x + $v}] [expr {$y - $u}] }
                        FN { lappend corners [expr {$x - $u}] [expr {$y + $v}] }
                        FS { lappend corners [expr {$x + $u}] [expr {$y - $v}] }
                        FW { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
                        FE { lappend corners [expr {$x - $v}] [expr {$y - $u}] }
                    }
                }
                lassign $corners p q r t
                dict lappend def_pins $pin [list $layer [expr {min($p, $r)}] [expr {min($q, $t)}] \
                    [expr {max($p, $r)}] [expr {max($q, $t)}]]
            }
            set shapes {}
        }
    } elseif {$section ne "" && [regexp {(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)} $line -> layer]} {
        if {$layer ni $def_layers} { lappend def_layers $layer }
    }
}
close $channel
if {![info exists x1] || ![info exists units]} {
    fail "no DIEAREA in $def"
    exit 1
}
if {[dict size $def_pins] == 0} { fail "no pins in $def" }
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]

# outline frozen at RTL freeze
set channel [open $outline]
set frozen ""
while {[gets $channel line] >= 0} { regexp {^export DIE_AREA = (.*)$} $line -> frozen }
close $channel
if {[llength $frozen] != 4} {
    fail "no DIE_AREA in $outline"
} else {
    lassign $frozen fx0 fy0 fx1 fy1
    puts "outline: frozen [expr {$fx1 - $fx0}] by [expr {$fy1 - $fy0}] um, layout $die_width by $die_height um"
    if {round($fx0 * $units) != $x0 || round($fy0 * $units) != $y0 || round($fx1 * $units) != $x1 || round($fy1 * $units) != $y1} {
        fail "the layout's die is not the frozen outline"
    }
}

# outline, pins and obstructions of the abstract
set lef_pins [dict create]
set power_pins {}
set obstructions [dict create]
set pin ""
set in_obstruction 0
set channel [open $lef]
while {[gets $channel line] >= 0} {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> lef_width lef_height
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set lef_pins $pin {}
        continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} { lappend power_pins $pin }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { continue }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
        set box [list $layer [expr {round($a * $units)}] [expr {round($b * $units)}] \
            [expr {round($c * $units)}] [expr {round($d * $units)}]]
        if {$pin ne ""} {
            dict lappend lef_pins $pin $box
        } elseif {$in_obstruction} {
            dict lappend obstructions $layer [lrange $box 1 end]
        }
    }
}
close $channel
if {![info exists lef_width]} {
    fail "the abstract has no SIZE"
} else {
    puts "lef: SIZE $lef_width BY $lef_height, die $die_width by $die_height"
    if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
        fail "the abstract's SIZE is not the die"
    }
}

# every pin of the abstract where the routed block has it
set moved 0
foreach pin [lsort -unique [concat [dict keys $def_pins] [dict keys $lef_pins]]] {
    if {![dict exists $lef_pins $pin]} {
        fail "pin $pin of the layout is not in the abstract"
    } elseif {![dict exists $def_pins $pin]} {
        fail "pin $pin of the abstract is not in the layout"
    } elseif {[lsort [dict get $lef_pins $pin]] ne [lsort [dict get $def_pins $pin]]} {
        if {[incr moved] <= 5} {
            fail "pin $pin: the abstract has [lrange [lsort [dict get $lef_pins $pin]] 0 1], the layout\
                [lrange [lsort [dict get $def_pins $pin]] 0 1]"
        }
    }
}
if {$moved > 5} { fail "and [expr {$moved - 5}] more pins with other shapes or layers" }
puts "lef: [dict size $lef_pins] pins against the layout's [dict size $def_pins], $moved with other shapes or layers"

# edges: tags west, frames east, the rest north within x < 600 um
set edges [dict create]
set wrong 0
dict for {pin shapes} $lef_pins {
    if {$pin in $power_pins} continue
    if {[string match tag_* $pin]} {
        set want west
    } elseif {[string match frm_* $pin]} {
        set want east
    } elseif {[regexp {^(axil_|scan_|clk_core$|clk_ctrl$|rst_core_n$|rst_ctrl_n$)} $pin]} {
        set want north
    } else {
        set want none
    }
    set sides {}
    foreach shape $shapes {
        lassign $shape layer a b c d
        if {$a == $x0} { lappend sides west }
        if {$c == $x1} { lappend sides east }
        if {$d == $y1} { lappend sides north }
        if {$b == $y0} { lappend sides south }
        if {$want eq "north" && $c > 600 * $units} { lappend sides "east of 600 um" }
    }
    set sides [lsort -unique $sides]
    dict incr edges [join $sides +]
    if {$sides ne [list $want]} {
        if {[incr wrong] <= 5} { fail "pin $pin is on [expr {$sides eq {} ? "no edge" : $sides}], not $want" }
    }
}
if {$wrong > 5} { fail "and [expr {$wrong - 5}] more pins on the wrong edge" }
puts "lef: signal pins by edge: $edges"

# supply pins on TopMetal1 only; every layer that the layout routes on is blocked over the die, TopMetal2 is free
foreach pin $power_pins {
    set layers [lsort -unique [lmap shape [dict get $lef_pins $pin] { lindex $shape 0 }]]
    puts "lef: $pin on $layers, [llength [dict get $lef_pins $pin]] shapes"
    if {$layers ne "TopMetal1"} { fail "supply pin $pin is on $layers, not TopMetal1 alone" }
}
if {[llength $power_pins] == 0} { fail "the abstract has no supply pins" }
puts "def: layers in use [lsort $def_layers]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $def_layers} continue
    set whole 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $box a b c d
        if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} { set whole 1 }
    }
    if {!$whole} { fail "$layer is in use but not blocked over the whole die" }
}
foreach layer $def_layers {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} { fail "the layout uses $layer" }
}
if {[dict exists $obstructions TopMetal2]} { fail "TopMetal2 is blocked in the abstract" }
foreach shape [concat {*}[dict values $lef_pins]] {
    if {[lindex $shape 0] eq "TopMetal2"} { fail "a pin shape lies on TopMetal2" }
}
puts "lef: obstructions on [lsort [dict keys $obstructions]]"

# ports of the netlist, one bit each
set lef_signal_pins [lmap pin [dict keys $lef_pins] { if {$pin in $power_pins} continue; set pin }]
set ports {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);} $line -> direction high low name]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ports "$name\[$bit\]" }
    } elseif {[regexp {^\s*(input|output|inout)\s+(\S+);} $line -> direction name]} {
        lappend ports $name
    } elseif {[llength $ports] > 0 && [regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        break
    }
}
close $channel
set missing {}
foreach port $ports { if {$port ni $lef_signal_pins} { lappend missing $port } }
set extra {}
foreach pin $lef_signal_pins { if {$pin ni $ports} { lappend extra $pin } }
puts "lef: [llength $lef_signal_pins] signal pins for the netlist's [llength $ports] ports,\
    [llength $missing] missing, [llength $extra] extra"
if {[llength $ports] == 0} { fail "no ports read from $netlist" }
if {[llength $missing] > 0} { fail "ports without a pin: [lrange $missing 0 9]" }
if {[llength $extra] > 0} { fail "pins that are no port: [lrange $extra 0 9]" }

# clock-to-output of the late arcs, at the first point of each table
proc clock_to_output {path} {
    set delays [dict create]
    set pin ""
    set in_arc 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} { continue }
        if {[regexp {^\s*bus\(} $line]} { set pin "" }
        if {$pin ne "" && [regexp {^\s*direction\s*:\s*output} $line]} { lappend ::outputs $pin }
        if {[regexp {^\s*timing\(\)} $line]} {
            set arc [dict create]
            set in_arc 1
            continue
        }
        if {!$in_arc} { continue }
        if {[regexp {^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?} $line -> key value]} {
            dict set arc $key $value
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            gets $channel values
            if {[dict exists $arc sdf_cond] || [dict get $arc timing_type] ne "rising_edge"} { continue }
            regexp {values\("\s*([-0-9.eE]+)} $values -> delay
            set key "$pin [dict get $arc related_pin]"
            if {![dict exists $delays $key] || $delay > [dict get $delays $key]} { dict set delays $key $delay }
        }
    }
    close $channel
    return $delays
}

foreach corner {slow fast} {
    set outputs {}
    set delays($corner) [clock_to_output $handoff/${design}_$corner.lib]
    set values [lsort -real [dict values $delays($corner)]]
    if {[llength $values] == 0} {
        fail "no clock-to-output arcs in ${design}_$corner.lib"
        continue
    }
    set worst [lindex $values end]
    dict for {key delay} $delays($corner) { if {$delay == $worst} { set worst_arc $key } }
    set timed [lsort -unique [lmap key [dict keys $delays($corner)] { lindex $key 0 }]]
    set untimed [lmap output [lsort -unique $outputs] { if {$output in $timed} continue; set output }]
    puts [format "lib %s: clock-to-output %.3f to %.3f ns over %d arcs, worst %s from %s; outputs without one: %s" \
        $corner [lindex $values 0] $worst [llength $values] {*}$worst_arc [expr {$untimed eq {} ? "none" : $untimed}]]
}
if {[info exists delays(slow)] && [info exists delays(fast)]} {
    set faster 0
    dict for {key delay} $delays(slow) {
        if {[dict exists $delays(fast) $key] && [dict get $delays(fast) $key] < $delay} { incr faster }
    }
    puts "lib: fast below slow on $faster of [dict size $delays(slow)] clock-to-output arcs"
    if {$faster != [dict size $delays(slow)] || [dict size $delays(fast)] != [dict size $delays(slow)]} {
        fail "the fast view is not faster than the slow view on every clock-to-output arc"
    }
}

if {$failures > 0} {
    puts "handoff: $failures failures"
    exit 1
}
puts "handoff: every view present, abstract and timing models checked"
