# =============================================================================
# clock_picture.tcl : picture of the clock trees over the floorplan
# =============================================================================

source [file dirname [info script]]/load.tcl
load_stage $::env(PICTURE_ODB)

save_image -width 1200 \
    -display_option {{Nets/*} false} \
    -display_option {{Nets/Clock} true} \
    -display_option {{Instances/StdCells/*} false} \
    -display_option {{Instances/StdCells/Clock tree/*} true} \
    -display_option {{Instances/Macro} true} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Shape Types/Routing/*} true} \
    $::env(PICTURE_FILE)
