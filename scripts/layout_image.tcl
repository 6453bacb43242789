# Picture of a layout, whole or of an area given as AREA="x0 y0 x1 y1" in um
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    save_image -area $::env(AREA) -resolution 0.12 $::env(IMAGE)
} else {
    save_image -resolution 0.5 $::env(IMAGE)
}
