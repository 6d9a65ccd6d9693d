# worst setup and hold slack of every timing endpoint at each corner, for comparison with sign-off's
proc write_endpoint_slack {path} {
    set channel [open $path w]
    puts $channel [join {endpoint corner check slack} \t]
    foreach corner $::env(CORNERS) {
        foreach {check delay} {setup max hold min} {
            foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$slack eq "INF"} continue
                puts $channel [join [list [get_full_name [get_property $end endpoint]] $corner $check [format %.4f $slack]] \t]
            }
        }
    }
    close $channel
}
