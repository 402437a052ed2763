# ==============================================================================
# scan_replace.tcl  Swap every flop for its scan twin
# ==============================================================================

# Each sky130_fd_sc_hd flop has a twin with an s before its name and the extra
# pins SCD and SCE. The instance is rebuilt under its own name, because odb
# swaps masters only between cells with the same pins. SCE joins scan_en at
# once and SCD stays open until the chains are stitched after placement.
set db          [ord::get_db]
set scan_enable [[ord::get_db_block] findNet scan_en]
set swapped     0

foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> function]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$function]
    if {$scan_master eq "NULL"} { error "scan_replace: no scan twin for $master_name" }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create [ord::get_db_block] $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_replace: $swapped flops swapped for scan flops"
