source flow/config.tcl
set platform $design(platform)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $design(vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $design(macros) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list "Layers/$layer" [expr {$layer in $::env(PICTURE_LAYERS)}]]
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
