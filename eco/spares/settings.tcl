# Settings of the spare cells of release 1.2, by stage

# Cluster
# Each cluster holds the functions that the design's netlists use most, at drive 1 or 2: the scan flop with
# reset that every register uses, inverters, nand2, nor2, and-or-invert, or-and-invert, xnor2, mux2 and a
# buffer. Roles name the cells inside a cluster.
set SPARE_CLUSTER {
    flop sg13g2_sdfrbpq_1 2
    inv sg13g2_inv_1 2
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 1
    aoi sg13g2_a22oi_1 1
    oai sg13g2_o21ai_1 1
    xnor sg13g2_xnor2_1 1
    mux sg13g2_mux2_1 1
    buf sg13g2_buf_2 1
}
set SPARE_SHARE 0.02
set SPARE_PREFIX spare

# Ties
# The flops' reset is tied inactive, so a spare flop holds no reset state of its own; every other input,
# the clock included, is tied low.
set SPARE_TIE_HIGH_PINS {RESET_B}

# Placement
# Cluster centres come from rounds of k-medians over the registers of the level, and each cell takes
# the nearest free stretch of a row within the search distance of its centre.
set SPARE_KMEANS_ROUNDS 60
set SPARE_PLACE_SEARCH 120
