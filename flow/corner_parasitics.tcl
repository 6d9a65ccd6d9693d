# Sign-off extracts the DEF in OpenROAD with the kit's nominal rules and scales the capacitance for each corner
# through the SPEF's C_UNIT line (1.12 at the slow corner, 0.88 at the fast one), with the resistance left at
# nominal. The layout engine's own extraction of the same DEF reads 4% more capacitance on average and up to 30%
# more on single nets, so the routed stages extract as sign-off does and read the corners the same way.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_corner_parasitics {stem} {
    write_def $stem.def
    set ::env(EXTRACT_DEF) $stem.def
    set ::env(EXTRACT_SPEF) $stem.spef
    exec openroad -threads 4 -no_init -exit $::extract_script > $stem.extract.log 2>@1
    read_corner_parasitics $stem.spef
}

proc read_corner_parasitics {spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} { error "no C_UNIT line in $spef" }
    foreach corner $::env(CORNERS) {
        set scale $::env(CAP_SCALE_[string toupper $corner])
        set path [file rootname $spef]_$corner.spef
        set channel [open $path w]
        puts -nonewline $channel [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
        close $channel
        read_spef -corner $corner $path
    }
}
