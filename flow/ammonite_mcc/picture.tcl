# Picture of the placed top

foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_PNG)
puts "picture.tcl: wrote $env(PICTURE_PNG)"
