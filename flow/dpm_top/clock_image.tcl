# Picture of the clock nets over the placement, from a routed DEF, without a window
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

save_image -width 1600 \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Clock} true} \
    -display_option {{Misc/Instances/Names} false} \
    $::env(IMAGE_OUT)
