# ==============================================================================
# pin_patches.tcl  Tie-net relays and SRAM pin patches after routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Tie nets at the sample banks' west pins
# ------------------------------------------------------------------------------
# The router reaches the unused port-1 pins on the sample banks' die-side edge
# from above or below on the met4 track that crosses the pin, and that track
# runs 0.23 um from the bank's met4 obstruction beside the pin. The met4 of
# such a net is laid again from its via on met3: down the track outside the
# bank to the pin's centre line, then along that line to the router's access
# point in the pin. A rectangle of the pin's own height covers the wire from
# the track into the pin, so that no notch stays between wire and pin. The
# extraction reads the wire and not the rectangle.

# The decoder gives no patch rectangle to Tcl (its getRect takes output
# arguments), so the rectangles are read from the wire's raw data in order:
# opcode 14 and three operands, the corners relative to the last point.
proc decode_wire {wire} {
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }

    set paths {}
    set path {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                if {[llength $path]} { lappend paths $path }
                set path [list [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_POINT { lappend path [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend path [list point_ext {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend path [list via [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT {
                set rects [lassign $rects rect]
                lappend path [list rect {*}$rect]
            } \
            default { return {} }
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

proc encode_path {encoder path} {
    set items [lassign $path layer type]
    $encoder newPath $layer $type
    foreach item $items {
        switch [lindex $item 0] {
            point     { $encoder addPoint [lindex $item 1] [lindex $item 2] }
            point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
            via       { $encoder addTechVia [lindex $item 1] }
            rect      { $encoder addRect {*}[lrange $item 1 4] }
        }
    }
}

proc relay_tie_routes {label} {
    set block [ord::get_db_block]
    set met4  [[ord::get_db_tech] findLayer met4]
    set half  [expr {[$met4 getWidth] / 2}]
    set relaid 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
        set edge [[$inst getBBox] xMin]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] != $edge} continue
            set paths [decode_wire [$net getWire]]
            if {![llength $paths]} {
                puts "$label: [$net getName] keeps its route, which holds more than paths and tech vias"
                continue
            }

            # The met4 paths and the one via onto met4
            set kept {}
            set vias {}
            set met4_points {}
            foreach path $paths {
                set items [lassign $path layer type]
                if {$layer eq $met4} {
                    foreach item $items {
                        if {[lindex $item 0] in {point point_ext}} { lappend met4_points [lrange $item 1 2] }
                    }
                    continue
                }
                lappend kept $path
                set point {}
                foreach item $items {
                    if {[lindex $item 0] in {point point_ext}} { set point [lrange $item 1 2] }
                    if {[lindex $item 0] eq "via" && [[[lindex $item 1] getTopLayer] getName] eq "met4"} {
                        lappend vias $point
                    }
                }
            }
            if {[llength $vias] != 1 || ![llength $met4_points]} continue
            lassign [lindex $vias 0] via_x via_y
            set leaves 0
            foreach point $met4_points {
                lassign $point x y
                if {$x > [$pin xMax] || $x < $via_x - 2 * $half} { set leaves 1 }
            }
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set access [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach point $met4_points {
                lassign $point x y
                if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} { set access $x }
            }
            if {$leaves || $via_x + $half > $edge} {
                puts "$label: [$net getName] keeps its route, whose met4 leaves the bank's edge"
                continue
            }
            set inside [expr {$edge + 3 * $half}]

            odb::dbWire_destroy [$net getWire]
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            foreach path $kept { encode_path $encoder $path }
            if {$via_y != $centre} {
                $encoder newPath $met4 ROUTED
                $encoder addPoint $via_x $via_y
                $encoder addPoint $via_x $centre
            }
            $encoder newPath $met4 ROUTED
            $encoder addPoint $via_x $centre
            $encoder addPoint $access $centre
            $encoder newPath $met4 ROUTED
            $encoder addPoint $via_x $centre
            $encoder addRect [expr {-$half}] [expr {[$pin yMin] - $centre}] \
                [expr {$inside - $via_x}] [expr {[$pin yMax] - $centre}]
            $encoder end
            incr relaid
            puts [format "%s: %s relaid from the via at %.3f %.3f um to %s" $label [$net getName] \
                      [expr {$via_x / 1000.0}] [expr {$via_y / 1000.0}] [[$iterm getMTerm] getName]]
        }
    }
    return $relaid
}


# ------------------------------------------------------------------------------
# Macro pin patches
# ------------------------------------------------------------------------------
# The router reaches the sample banks' east pins on the met4 track that lies on
# the banks' edge, so each wire overlaps its pin by half a width, 0.15 um
# against the layer's 0.3 um, and the router's own check flags the overlap
# (NS Metal). Each such wire gets a patch of one width from the pin's outer
# edge to the wire's far side, over the pin's height, which neither widens the
# track nor reaches past the pin. Only the router's check is read here, on a
# strip along each macro edge. The check keeps the design that it first read,
# so the result is left to the sign-off's own routing check.
#
# A wire that jogs just outside a pin's top or bottom edge leaves a notch of
# its own net between the jog and the pin, which the sign-off's DRC flags as
# met4 spacing (r25: 0.05 um at spectrum bank 1's addr1[5]). Such a notch is
# filled by a patch over the marker's width, one wire width past each side.
proc macro_edge_markers {report} {
    set block [ord::get_db_block]
    set strip [expr {2 * [$block getDbUnitsPerMicron]}]
    set markers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        foreach edge [list [list [expr {$x1 - $strip}] $y1 [expr {$x1 + $strip}] $y2] \
                           [list [expr {$x2 - $strip}] $y1 [expr {$x2 + $strip}] $y2] \
                           [list $x1 [expr {$y1 - $strip}] $x2 [expr {$y1 + $strip}]] \
                           [list $x1 [expr {$y2 - $strip}] $x2 [expr {$y2 + $strip}]]] {
            file delete $report
            drt::check_drc -box $edge -output_file $report -marker_name pin_patches
            set channel [open $report]
            set type ""
            set nets {}
            while {[gets $channel line] >= 0} {
                if {[regexp {violation type: (.*)} $line -> type]} { set nets {}; continue }
                if {[regexp {srcs: (.*)} $line -> sources]} {
                    set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
                    continue
                }
                if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
                    lappend markers [list $type $layer $nets {*}[lmap value [list $bx1 $by1 $bx2 $by2] {
                        expr {round($value * [$block getDbUnitsPerMicron])}
                    }]]
                }
            }
            close $channel
        }
    }
    return [lsort -unique $markers]
}

proc patch_macro_pins {report label} {
    set block [ord::get_db_block]
    set markers [macro_edge_markers $report]
    set patched 0
    foreach marker $markers {
        lassign $marker type layer_name nets mx1 my1 mx2 my2
        if {$type ni {"NS Metal" "Metal Spacing"} || [llength $nets] != 1} continue
        set net   [$block findNet [lindex $nets 0]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set width [$layer getWidth]

        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set pin [$iterm getBBox]
            lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] px1 py1 px2 py2
            if {$type eq "Metal Spacing"} {
                if {$mx1 < $px1 || $mx2 > $px2 || ($my2 != $py1 && $my1 != $py2)} continue
                set patch [list $mx1 [expr {$my1 - $width}] $mx2 [expr {$my2 + $width}]]
            } elseif {$mx1 < $px1 || $mx2 > $px2 || $my1 < $py1 || $my2 > $py2} {
                continue
            } elseif {$mx2 == $px2 && $mx1 > $px1} {
                set patch [list [expr {$px2 - $width}] $py1 [expr {$mx1 + $width}] $py2]
            } elseif {$mx1 == $px1 && $mx2 < $px2} {
                set patch [list [expr {$mx2 - $width}] $py1 [expr {$px1 + $width}] $py2]
            } elseif {$my2 == $py2 && $my1 > $py1} {
                set patch [list $px1 [expr {$py2 - $width}] $px2 [expr {$my1 + $width}]]
            } elseif {$my1 == $py1 && $my2 < $py2} {
                set patch [list $px1 [expr {$my2 - $width}] $px2 [expr {$py1 + $width}]]
            } else {
                continue
            }
            lassign $patch x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            $encoder end
            incr patched
            break
        }
    }
    puts "$label: [llength $markers] router markers along the macro edges, $patched pins patched"
        return $patched
}
