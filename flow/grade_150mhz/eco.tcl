# Routed repair of a level of release 2.0, then its clock feeds and trunks under the trunk rule again
#
# The repairs of the routed layout route the nets that they touch again, and their neighbours with them. The
# router narrowed the feed of u_chan3 there anew in the first 2.0 builds (four patches at minimum width after
# the shift-mode repair), so the feeds are routed again under the rule on the last routed stage, and narrowed
# trunks are widened as after detailed routing.

source flow/eco.tcl
source flow/grade_150mhz/trunk_widen.tcl

lassign [clock_nets] trunk leaf
set feeds [route_feeds_under_rule $leaf $BUILD/reports/eco_feeds_drc.rpt]
widen_trunks $trunk $feeds
save_stage eco
