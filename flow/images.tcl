# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Leave out the supply grid, which would hide the cells and the signal wires
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
