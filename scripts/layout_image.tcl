# ==============================================================================
# layout_image.tcl  Picture of a stage database, straps hidden
# ==============================================================================

read_db $::env(IMAGE_DB)

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_CONGESTION)] && $::env(IMAGE_CONGESTION)} {
    lappend options -display_option {{Heat Maps/Routing Congestion} true}
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
