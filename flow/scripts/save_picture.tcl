# Layout picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the signal wires, which at this size hide everything else
save_image -width 900 -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
