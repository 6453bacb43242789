# Picture of a routed layout with its clock nets alone
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.4 -display_option {"Nets/Signal" false} -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} $::env(IMAGE)
