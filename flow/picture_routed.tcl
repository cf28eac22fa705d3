# Picture of a routed level, drawn by OpenROAD from its final DEF

source flow/common.tcl
read_layout_views
read_def $BUILD/final/$DESIGN_NAME.def

# The supply straps cover the whole level, so they are left out, and so is the fill, to show the cells and the
# signal wires.
save_image -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $BUILD/routed.png
