# Settings of ECO lost_blocks, by stage

# Patch
# A trunk net at the tree's leaf level costs a via stack and a trunk route, so a leaf net up to this many um
# farther away is taken first.
set ECO_TRUNK_PENALTY 150
set ECO_SCAN_CHAINS {16 17}
set ECO_MAX_DISPLACEMENT {60 30}

# A leaf net with a free place is taken for a new flop only this many um from the flop's logic, by the centre of
# its flops.
set ECO_CLOCK_REACH 60
set ECO_MAX_DISPLACEMENT_NOTE 40
set ECO_PLACE_SEARCH 150
