# Picture of a placed stage

foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Show cells and macros, without rows, taps and the supply grid
save_image -width 1600 \
    -display_option {Rows/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Misc/Scale bar} true} \
    $env(PICTURE_PNG)
