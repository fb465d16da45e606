# Top trial: CTRL[2] (rex_all) makes every check answer rex 1

spare_register u_apb.rex_all spare_c55_dff_1

spare_wire {
    # instance           pin   net                    carries

    # rex_all, on the clock leaf of u_apb.count_enable, which loads on the same
    # write. Only the inverted write data bit is at hand, so the AO22 gives the
    # inverted next state.
    spare_c55_ao22_1     A1    u_apb._0346_           write of CTRL
    spare_c55_ao22_1     A2    net100188              !request_wdata[2]
    spare_c55_ao22_1     B1    u_apb._0347_           !(write of CTRL)
    spare_c55_ao22_1     B2    eco_rex_all_n          !rex_all
    spare_c55_ao22_1     Y     eco_rex_all_next_n     !(next rex_all before reset)
    spare_c55_inv_1      A     eco_rex_all_next_n     !(next rex_all before reset)
    spare_c55_inv_1      Y     eco_rex_all_next       next rex_all before reset
    spare_c55_nand2_1    A     net93547               core reset, high when running
    spare_c55_nand2_1    B     eco_rex_all_next       next rex_all before reset
    spare_c55_nand2_1    Y     eco_rex_all_d_n        !(next rex_all)
    spare_c55_inv_2      A     eco_rex_all_d_n        !(next rex_all)
    spare_c55_inv_2      Y     eco_rex_all_d          next rex_all
    spare_c55_dff_1      D     eco_rex_all_d          next rex_all
    spare_c55_dff_1      CLK   clknet_leaf_115_clk    clk, leaf of u_apb.count_enable
    spare_c55_dff_1      QN    eco_rex_all_n          !rex_all

    # B of the NOR2 stays on the tie net
    spare_c55_nor2_1     A     eco_rex_all_n          !rex_all
    spare_c55_nor2_1     Y     eco_rex_all            rex_all

    # Read data bit 2, through the AND3 in front of the bit's output inverter
    spare_c55_nand3_1    A     net100208              !request_write
    spare_c55_nand3_1    B     u_apb._0344_           request_addr == 0x004
    spare_c55_nand3_1    C     eco_rex_all            rex_all
    spare_c55_nand3_1    Y     eco_read_ctrl2_n       !(CTRL[2] read)
    spare_c55_nand2_2    A     u_apb._0444_           !(old read data bit 2)
    spare_c55_nand2_2    B     eco_read_ctrl2_n       !(CTRL[2] read)
    spare_c55_nand2_2    Y     eco_read_data2         read data bit 2
    {u_apb.read_data_core[2]$_DFF_P_}   D   eco_read_data2   read data bit 2

    # rst & rex_all, A2 and B2 of the OA22 on the tie net
    spare_c55_oa22_1     A1    net93547               core reset, high when running
    spare_c55_oa22_1     B1    eco_rex_all            rex_all
    spare_c55_oa22_1     Y     eco_rex_all_run        rex_all & reset high

    # Answer lane 0. The AO33 in front of each answer_rex gives its old next
    # state. Two nets on B1 and B2 of this AO22 broke the end-of-line rule on
    # M2, so the old state takes both.
    spare_c12_ao22_1     A1    u_check._01429_        group_valid[2][0]
    spare_c12_ao22_1     A2    eco_rex_all_run        rex_all & reset high
    spare_c12_ao22_1     B1    u_check._06474_        old next answer_rex[0]
    spare_c12_ao22_1     B2    u_check._06474_        old next answer_rex[0]
    spare_c12_ao22_1     Y     eco_answer_rex0_a      next answer_rex[0]
    spare_c12_bufx4_1    A     eco_answer_rex0_a      next answer_rex[0]
    spare_c12_bufx4_1    Y     eco_answer_rex0        next answer_rex[0]
    {u_check.answer_rex[0]$_SDFFE_PP0P_}   D   eco_answer_rex0   next answer_rex[0]

    # Answer lane 1. The valid bit comes from the buffer behind the register's
    # QN, since the inverter that gives it drove 11 um at 78 ps of slew.
    spare_c11_inv_1      A     net86734               !group_valid[2][1]
    spare_c11_inv_1      Y     eco_answer_valid1      group_valid[2][1]
    spare_c11_ao22_1     A1    u_check._06479_        old next answer_rex[1]
    spare_c11_ao22_1     A2    spare_c11_hi           1
    spare_c11_ao22_1     B1    eco_answer_valid1      group_valid[2][1]
    spare_c11_ao22_1     B2    eco_rex_all_run        rex_all & reset high
    spare_c11_ao22_1     Y     eco_answer_rex1_a      next answer_rex[1]
    spare_c11_bufx4_1    A     eco_answer_rex1_a      next answer_rex[1]
    spare_c11_bufx4_1    Y     eco_answer_rex1        next answer_rex[1]
    {u_check.answer_rex[1]$_SDFFE_PP0P_}   D   eco_answer_rex1   next answer_rex[1]

    # Answer lane 2
    spare_c12_inv_1      A     net86735               !group_valid[2][2]
    spare_c12_inv_1      Y     eco_answer_valid2      group_valid[2][2]
    spare_c12_aoi21_1    A1    eco_answer_valid2      group_valid[2][2]
    spare_c12_aoi21_1    A2    eco_rex_all_run        rex_all & reset high
    spare_c12_aoi21_1    B     u_check._06484_        old next answer_rex[2]
    spare_c12_aoi21_1    Y     eco_answer_rex2_n      !(next answer_rex[2])
    spare_c12_inv_2      A     eco_answer_rex2_n      !(next answer_rex[2])
    spare_c12_inv_2      Y     eco_answer_rex2        next answer_rex[2]
    {u_check.answer_rex[2]$_SDFFE_PP0P_}   D   eco_answer_rex2   next answer_rex[2]
}
