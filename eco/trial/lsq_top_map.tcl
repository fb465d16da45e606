# Top trial: CTRL[2] (rex_all) makes every check answer rex 1

spare_register u_apb.rex_all spare_c47_dff_1

spare_wire {
    # instance           pin   net                    carries

    # rex_all. Only the inverted write data bit is at hand, so the AO22 gives
    # the inverted next state.
    spare_c47_ao22_1     A1    u_apb._0346_           write of CTRL
    spare_c47_ao22_1     A2    net122604              !request_wdata[2]
    spare_c47_ao22_1     B1    u_apb._0347_           !(write of CTRL)
    spare_c47_ao22_1     B2    eco_rex_all_n          !rex_all
    spare_c47_ao22_1     Y     eco_rex_all_next_n     !(next rex_all before reset)
    spare_c47_nor2_1     A     eco_rex_all_next_n     !(next rex_all before reset)
    spare_c47_nor2_1     B     eco_core_reset         core reset, high in reset
    spare_c47_nor2_1     Y     eco_rex_all_d          next rex_all
    spare_c47_dff_1      D     eco_rex_all_d          next rex_all
    spare_c47_dff_1      CLK   clknet_leaf_201_clk    clk
    spare_c47_dff_1      QN    eco_rex_all_n          !rex_all
    spare_c47_inv_1      A     eco_rex_all_n          !rex_all
    spare_c47_inv_1      Y     eco_rex_all            rex_all

    # Every copy of the core reset near the cluster has it high when running,
    # and those of the other polarity carry M5, so the XOR2 inverts it.
    spare_c47_xor2_1     A     net116034              core reset, high when running
    spare_c47_xor2_1     B     spare_c47_hi           1
    spare_c47_xor2_1     Y     eco_core_reset         core reset, high in reset

    # rex_all & reset high, buffered for the three lanes
    spare_c47_nor2_2     A     eco_rex_all_n          !rex_all
    spare_c47_nor2_2     B     eco_core_reset         core reset, high in reset
    spare_c47_nor2_2     Y     eco_rex_all_run_a      rex_all & reset high
    spare_c47_bufx4_1    A     eco_rex_all_run_a      rex_all & reset high
    spare_c47_bufx4_1    Y     eco_rex_all_run        rex_all & reset high

    # Read data bit 2. The inverter u_apb._1632_ in front of the register
    # takes the new value inverted, since its output net carries M5.
    spare_c11_nand3_1    A     net122625              !request_write
    spare_c11_nand3_1    B     u_apb._0344_           request_addr == 0x004
    spare_c11_nand3_1    C     eco_rex_all            rex_all
    spare_c11_nand3_1    Y     eco_read_ctrl2_n       !(CTRL[2] read)
    spare_c11_oa22_1     A1    u_apb._0444_           !(old read data bit 2)
    spare_c11_oa22_1     B1    eco_read_ctrl2_n       !(CTRL[2] read)
    spare_c11_oa22_1     Y     eco_read_data2_n       !(read data bit 2)
    u_apb._1632_         A     eco_read_data2_n       !(read data bit 2)

    # Answer lane 0. The AO33 in front of each answer_rex gives its old next
    # state.
    spare_c47_aoi21_1    A1    u_check._01429_        group_valid[2][0]
    spare_c47_aoi21_1    A2    eco_rex_all_run        rex_all & reset high
    spare_c47_aoi21_1    B     u_check._06474_        old next answer_rex[0]
    spare_c47_aoi21_1    Y     eco_answer_rex0_n      !(next answer_rex[0])
    spare_c47_inv_2      A     eco_answer_rex0_n      !(next answer_rex[0])
    spare_c47_inv_2      Y     eco_answer_rex0        next answer_rex[0]
    {u_check.answer_rex[0]$_SDFFE_PP0P_}   D   eco_answer_rex0   next answer_rex[0]

    # Answer lane 1
    spare_c11_inv_1      A     u_check._01295_        !group_valid[2][1]
    spare_c11_inv_1      Y     eco_answer_valid1      group_valid[2][1]
    spare_c11_ao22_1     A1    u_check._06479_        old next answer_rex[1]
    spare_c11_ao22_1     A2    spare_c11_hi           1
    spare_c11_ao22_1     B1    eco_answer_valid1      group_valid[2][1]
    spare_c11_ao22_1     B2    eco_rex_all_run        rex_all & reset high
    spare_c11_ao22_1     Y     eco_answer_rex1_a      next answer_rex[1]
    spare_c11_bufx4_1    A     eco_answer_rex1_a      next answer_rex[1]
    spare_c11_bufx4_1    Y     eco_answer_rex1        next answer_rex[1]
    {u_check.answer_rex[1]$_SDFFE_PP0P_}   D   eco_answer_rex1   next answer_rex[1]

    # Answer lane 2. The new state enters in front of the hold buffer
    # hold132661, which stays on the path into the register.
    spare_c47_nand2_1    A     u_check._06066_        group_valid[2][2]
    spare_c47_nand2_1    B     eco_rex_all_run        rex_all & reset high
    spare_c47_nand2_1    Y     eco_answer_set2_n      !(group_valid[2][2] & rex_all & reset high)
    spare_c47_nand2_2    A     u_check._06484_        old next answer_rex[2]
    spare_c47_nand2_2    B     spare_c47_hi           1
    spare_c47_nand2_2    Y     eco_answer_old2_n      !(old next answer_rex[2])
    spare_c47_oai21_1    A1    eco_answer_old2_n      !(old next answer_rex[2])
    spare_c47_oai21_1    B     eco_answer_set2_n      !(group_valid[2][2] & rex_all & reset high)
    spare_c47_oai21_1    Y     eco_answer_rex2        next answer_rex[2]
    hold132661           A     eco_answer_rex2        next answer_rex[2]
}
