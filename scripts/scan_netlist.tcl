# ==============================================================================
# scan_netlist.tcl  Logic netlist and traced scan chains of a stage
# ==============================================================================

source flow/setup.tcl

set stage    $::env(SCAN_STAGE)
set output   $::env(SCAN_OUT)
set database $build_dir/$stage/$stage.odb
set chains   16

if {![file exists $database]} {
    puts "scan_netlist: FAIL, no database $database"
    exit 1
}
read_libraries
read_technology
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain source of a net
# ------------------------------------------------------------------------------
# A net is followed back through buffers and inverters to the flop output or
# port that drives it. The result is the kind, the name and the inversions.
proc chain_source {net} {
    set inversions 0
    while 1 {
        if {$net eq "NULL"} { return [list open "" $inversions] }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port [$term getName] $inversions] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list open [$net getName] $inversions] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            if {[[$driver getMTerm] getName] eq "Q_N"} { incr inversions }
            return [list flop [$inst getName] $inversions]
        }
        switch -glob $master {
            *__buf_* - *__clkbuf_* - *__dlygate* - *__dlymetal* - *__clkdlybuf* {}
            *__inv_* - *__clkinv_* { incr inversions }
            default { return [list logic [$inst getName] $inversions] }
        }
        set net [[$inst findITerm A] getNet]
    }
}

# ------------------------------------------------------------------------------
# Clock port of a flop
# ------------------------------------------------------------------------------
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        switch -glob [[$driver getMaster] getName] {
            *__sdlclkp_* - *__dlclkp_* { set iterm [$driver findITerm CLK] }
            *__buf_* - *__clkbuf_* - *__dlygate* - *__clkdlybuf* { set iterm [$driver findITerm A] }
            default { return "" }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan links
# ------------------------------------------------------------------------------
# Each scan input and scan_out port is a sink of exactly one source, so the
# chains are followed forward from the sinks listed under each source.
set sinks     {}
set scan_list {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    lappend scan_list [$inst getName]
    lassign [chain_source [$scan_data getNet]] kind name inversions
    dict lappend sinks "$kind $name" [list flop [$inst getName] $inversions]
}
for {set index 0} {$index < $chains} {incr index} {
    set term [$block findBTerm "scan_out\[$index\]"]
    if {$term eq "NULL"} continue
    lassign [chain_source [$term getNet]] kind name inversions
    dict lappend sinks "$kind $name" [list port [$term getName] $inversions]
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
set problems {}
set owner    {}
set table    {}
for {set index 0} {$index < $chains} {incr index} {
    set want_clock [expr {$index < 15 ? "clk_core" : "clk_reg"}]
    set source     "port scan_in\[$index\]"
    set inversions 0
    set flops      {}
    set strangers  {}
    while 1 {
        if {![dict exists $sinks $source]} {
            lappend problems "chain $index stops at $source, which feeds no scan input"
            break
        }
        set next [dict get $sinks $source]
        if {[llength $next] > 1} {
            lappend problems "chain $index forks at $source into [join [lmap sink $next { lindex $sink 1 }] " and "]"
            break
        }
        lassign [lindex $next 0] kind name step
        incr inversions $step
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$index\]"} { lappend problems "chain $index ends on $name" }
            break
        }
        if {[dict exists $owner $name]} {
            lappend problems "$name is on chain [dict get $owner $name] and chain $index"
            break
        }
        dict set owner $name $index
        set clock [clock_port [$block findInst $name]]
        if {$clock ne $want_clock} { lappend strangers "$name ($clock)" }
        lappend flops [list $name $inversions]
        set source "flop $name"
    }
    if {![llength $flops]} { lappend problems "chain $index holds no flops" }
    if {[llength $strangers]} {
        lappend problems "chain $index holds [llength $strangers] flops not on $want_clock, first [lindex $strangers 0]"
    }
    lappend table [list $index $want_clock [llength $flops] $inversions $flops]
}

set loose [lmap name $scan_list { expr {[dict exists $owner $name] ? [continue] : $name} }]
if {[llength $loose]} {
    lappend problems "[llength $loose] scan flops on no chain, first [join [lrange $loose 0 2] ", "]"
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "scan_netlist: $problem" }
    puts "scan_netlist: FAIL, [llength $problems] problems in $database"
    exit 1
}

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------
# The summary holds chain, length and inversions between scan_in and
# scan_out, one chain a line, for the testbench. The full table lists every
# flop with the inversions ahead of it.
file mkdir $output
set summary [open $output/scan_lengths.txt w]
set report  [open $output/scan_chains.txt w]
foreach chain $table {
    lassign $chain index clock length inversions flops
    puts $summary "$index $length $inversions"
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $clock $length $inversions"
    foreach flop $flops { puts $report "  [lindex $flop 1] [lindex $flop 0]" }
    puts [format "scan_netlist: chain %2d %-8s %5d flops %d inversions" $index $clock $length $inversions]
}
close $summary
close $report

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Taps, fills and decaps have supply pins only and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
        }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $output/capoeira_cr.v

puts "scan_netlist: PASS, [llength $scan_list] scan flops on $chains chains, netlist $output/capoeira_cr.v"
