source flow/khdr_part/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def [expr {[info exists env(PICTURE_DEF)] ? $env(PICTURE_DEF) : "$build/9_resize.def"}]

# um per pixel and the file, both with defaults for the build's own picture
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.1}]
set picture [expr {[info exists env(PICTURE)] ? $env(PICTURE) : "$build/khdr_part.png"}]
# supply straps, taps and fill hidden
set hidden {Nets/Power Nets/Ground Instances/Physical/*}
save_image -resolution $resolution {*}[concat {*}[lmap control $hidden {list -display_option [list $control false]}]] $picture
