# SWAP
# Each register is rebuilt on its scan twin under the same name, with the same connections and the scan enable on
# SCE. SCD stays open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap_map $master_name]} {
        continue
    }
    if {[clock_domain $inst] eq ""} {
        lappend skipped [$inst getName]
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap_map $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}
puts "SCAN swapped $swapped registers to scan twins"
if {[llength $skipped]} {
    puts "SCAN [llength $skipped] registers left as they are, their clock reaches no functional clock mux:"
    foreach name $skipped {
        puts "  $name"
    }
}
