lassign $argv handoff def netlist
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

# die of the routed block
set channel [open $def]
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} { break }
}
close $channel
if {![info exists x1] || ![info exists units]} {
    fail "no DIEAREA in $def"
    exit 1
}
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]

# outline and pins of the abstract
set lef_pins {}
set power_pins {}
set pin ""
set channel [open $handoff/scppm_channel.lef]
while {[gets $channel line] >= 0} {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> lef_width lef_height
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { continue }
    if {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
        if {$use in {POWER GROUND}} { lappend power_pins $pin } else { lappend lef_pins $pin }
        set pin ""
    }
}
close $channel
if {![info exists lef_width]} {
    fail "scppm_channel.lef has no SIZE"
} else {
    puts "lef: SIZE $lef_width BY $lef_height, die $die_width by $die_height"
    if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
        fail "the abstract's SIZE is not the die"
    }
}

# ports of the netlist, one bit each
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
foreach port $ports { if {$port ni $lef_pins} { lappend missing $port } }
set extra {}
foreach pin $lef_pins { if {$pin ni $ports} { lappend extra $pin } }
puts "lef: [llength $lef_pins] signal pins for the netlist's [llength $ports] ports,\
    [llength $missing] missing, [llength $extra] extra; supply pins [lsort -unique $power_pins]"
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
    set delays($corner) [clock_to_output $handoff/scppm_channel_$corner.lib]
    set values [lsort -real [dict values $delays($corner)]]
    if {[llength $values] == 0} {
        fail "no clock-to-output arcs in scppm_channel_$corner.lib"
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
