# every cell's master, place and orientation, and every signal net's pins
proc layout_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $state
}
