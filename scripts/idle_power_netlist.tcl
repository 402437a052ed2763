# ==============================================================================
# idle_power_netlist.tcl  Logic netlist of a stage for simulation
# ==============================================================================

source flow/setup.tcl

set stage   $::env(POWER_STAGE)
set netlist $::env(POWER_NETLIST)

read_libraries
read_db $build_dir/$stage/$stage.odb

# Taps, decaps, fillers and antenna diodes have no model behaviour, so every
# master without a signal pin or of antenna class stays out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name in $physical} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals || [$master getType] eq "CORE_ANTENNACELL"} { lappend physical $name }
}
puts "idle_power_netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $netlist
