# Picture of the placed top, drawn from its DEF

source flow/common.tcl
read_layout_views
read_def $BUILD/detail_place.def

# The supply nets cover the whole die on TopMetal1 and TopMetal2, so they are left out to show the cells.
save_image -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $BUILD/placed.png
