# Bank trial: a flush that meets a store address takes st_room away for a cycle

spare_register store_flushed spare_c16_dff_1

spare_wire {
    # instance           pin   net                    carries

    # store_flushed, beside st_room and on its clock leaf
    spare_c16_nand2_1    A     net9774                rst_n
    spare_c16_nand2_1    B     net1728                st_valid
    spare_c16_nand2_1    Y     eco_store_flushed_a    !(rst_n & st_valid)
    spare_c16_nor2_1     A     net1376                !flush_valid
    spare_c16_nor2_1     B     eco_store_flushed_a    !(rst_n & st_valid)
    spare_c16_nor2_1     Y     eco_store_flushed_d    flush_valid & st_valid & rst_n
    spare_c16_dff_1      D     eco_store_flushed_d    flush_valid & st_valid & rst_n
    spare_c16_dff_1      CLK   clknet_leaf_84_clk     clk, leaf of st_room
    spare_c16_dff_1      QN    eco_store_flushed_n    !store_flushed

    # st_room's reset enters its next state as !rst_n on B1 and B2 of the AO32
    # _21393_, which clears it. That pair takes !rst_n | store_flushed, and the
    # path into st_room's D keeps its gates.
    spare_c16_nand2_2    A     net9774                rst_n
    spare_c16_nand2_2    B     eco_store_flushed_n    !store_flushed
    spare_c16_nand2_2    Y     eco_room_clear         !rst_n | store_flushed
    _21393_              B1    eco_room_clear         !rst_n | store_flushed
    _21393_              B2    eco_room_clear         !rst_n | store_flushed
}
