# Layout picture from a DEF, without a window
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
save_image -width 1600 $::env(IMAGE_OUT)
