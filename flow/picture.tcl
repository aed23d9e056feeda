# ------------------------------------------------------------------
# picture.tcl  Image of a saved layout, from its DEF
# ------------------------------------------------------------------
# Run by openroad with QT_QPA_PLATFORM=offscreen; PICTURE_DEF names the
# layout, PICTURE_PNG the image and PICTURE_RESOLUTION its microns a pixel.

source [file join [file dirname [info script]] setup.tcl]
load_lefs
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so its wires are dropped from this copy.
foreach rail {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $rail] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
gui::set_display_controls "Instances/Physical/*" visible false
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(PICTURE_PNG)
