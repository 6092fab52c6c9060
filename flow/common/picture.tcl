# ----------------------------------------------------------------------------
# picture.tcl: PNG of a placed level from its DEF
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
read_physical
read_def $::env(DEF_IN)

save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_OUT)
