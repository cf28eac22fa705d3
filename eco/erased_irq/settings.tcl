# Settings of the erased-period interrupt, release 1.3, by stage

# Netlist edit
# Every pin that the change connects, as instance, pin and net. The spares come from cluster c11, beside the
# register file's interrupt and read logic, and c25, beside its address decode. Nets that begin with erased_
# are new, and the new registers' outputs take the RTL's register names. The nets of 1.2 that the change
# taps were found in 1.2's routed netlist: each is named below by what it carries.
#   eco_net01387     write_status nand (STATUS write strobe, active low)
#   _04326_          decided nand decided_erased (the erased-decision event, active low)
#   eco_net03925     write_irq_mask
#   eco_net01385     reg_addr == STATUS
#   eco_net03463     reg_addr == IRQ_MASK
#   _03886_          reg_addr == ID
#   eco_net10423     a22oi of the lost and rp_error interrupt terms into irq_status's nand
#   eco_net03681     read data bit 8 into its load buffer
#   eco_net03644     read data bit 6 into resp_rdata[6]'s hold mux
set ERASED_CONNECTIONS {
    spare_c11_flop0 CLK     clknet_leaf_202_clk
    spare_c11_flop0 RESET_B net8457
    spare_c11_flop0 SCE     net7080
    spare_c11_flop0 SCD     u_regfile.cfg_seed_a1[7]
    spare_c11_flop0 D       erased_status_next
    spare_c11_flop0 Q       u_regfile.status_period_erased

    spare_c11_inv0  A       u_ring_core.reg_wdata[6]
    spare_c11_inv0  Y       erased_wdata6_n
    spare_c11_oai0  A1      eco_net01387
    spare_c11_oai0  A2      erased_wdata6_n
    spare_c11_oai0  B1      u_regfile.status_period_erased
    spare_c11_oai0  Y       erased_status_kept_n
    spare_c11_nand0 A       erased_status_kept_n
    spare_c11_nand0 B       _04326_
    spare_c11_nand0 Y       erased_status_next

    spare_c11_flop1 CLK     clknet_leaf_206_clk
    spare_c11_flop1 RESET_B net8457
    spare_c11_flop1 SCE     net7080
    spare_c11_flop1 SCD     u_regfile.status_period_erased
    spare_c11_flop1 D       erased_mask_next
    spare_c11_flop1 Q       u_regfile.irq_mask_erased
    spare_c11_mux0  A0      u_regfile.irq_mask_erased
    spare_c11_mux0  A1      u_ring_core.reg_wdata[6]
    spare_c11_mux0  S       eco_net03925
    spare_c11_mux0  X       erased_mask_next

    u_ring_core.resp_rdata[21]$_DFFE_PP_ SCD u_regfile.irq_mask_erased

    spare_c11_nand1 A       u_regfile.status_period_erased
    spare_c11_nand1 B       u_regfile.irq_mask_erased
    spare_c11_nand1 Y       erased_irq_pair_n
    spare_c11_xnor0 A       erased_irq_pair_n
    spare_c11_xnor0 B       spare_c11_tielo0/L_LO
    spare_c11_xnor0 Y       erased_irq_pair
    spare_c11_inv1  A       eco_net10423
    spare_c11_inv1  Y       erased_irq_other_n
    spare_c11_nor0  A       erased_irq_other_n
    spare_c11_nor0  B       erased_irq_pair
    spare_c11_nor0  Y       erased_irq_term_n
    eco_cell20518   B       erased_irq_term_n

    spare_c25_aoi0  A1      eco_net01385
    spare_c25_aoi0  A2      u_regfile.status_period_erased
    spare_c25_aoi0  B1      eco_net03463
    spare_c25_aoi0  B2      u_regfile.irq_mask_erased
    spare_c25_aoi0  Y       erased_read6_n
    spare_c25_mux0  A0      spare_c25_tiehi0/L_HI
    spare_c25_mux0  A1      eco_net03644
    spare_c25_mux0  S       erased_read6_n
    spare_c25_mux0  X       erased_read6
    eco_cell13740   B1      erased_read6

    spare_c25_nor0  A       eco_net03681
    spare_c25_nor0  B       _03886_
    spare_c25_nor0  Y       erased_read8_n
    spare_c25_nand0 A       erased_read8_n
    spare_c25_nand0 B       erased_read8_n
    spare_c25_nand0 Y       erased_read8
    load_slew10014  A       erased_read8
}

# The chain that takes the two new flops, in order after the named member
set ERASED_CHAIN_AFTER {u_regfile.cfg_seed_a1[7]$_DFF_PP0_}
set ERASED_CHAIN_FLOPS {spare_c11_flop0 spare_c11_flop1}

# Loads a net may drive after the change: the library's fanout limit
set ERASED_MAX_LOADS 8

# Routing
# New wiring stays on Metal2 to Metal4, and every layer from Via4 up is held. The router lays the touched
# nets and the released ones alone. u_detector.erased_limit[5] is released because its Metal2 wire covers the
# only access points of spare_c25_aoi0/Y; it has no shape from Via4 up. Cluster c11's a22oi is left unused
# for the same reason, where the blocking wire (u_ring_core.reg_addr[2]) has shapes on Metal5.
set ERASED_RELEASED {u_detector.erased_limit[5]}
set ERASED_ROUTING_LAYERS Metal2-Metal4
set ERASED_HELD_LAYERS {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
