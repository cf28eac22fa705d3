# Clock feeds of hardened blocks
# A net into a hardened block's clock pin feeds the block's own tree and loads no register, latch or SRAM, so
# it is a trunk by the specification's rule, although the flow's own sort (clock_nets) takes a block's pin for
# a sink. Returns those of the given leaf nets that reach a pin of a block named in BLOCKS.
proc block_clock_feeds {leaf} {
    global BLOCKS
    set feeds {}
    foreach net $leaf {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $BLOCKS} {
                lappend feeds $net
                break
            }
        }
    }
    return $feeds
}
