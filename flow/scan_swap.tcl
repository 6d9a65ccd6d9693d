# scan flops in place of plain ones; the chains are stitched after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { utl::error FLW 911 "no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$twin findITerm SCE] connect $scan_enable

    # until stitching, each flop shifts its own output, which needs no new cells
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}__q"]
        [$twin findITerm Q] connect $output
    }
    [$twin findITerm SCD] connect $output

    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
