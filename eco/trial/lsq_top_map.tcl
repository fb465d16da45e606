# Top trial: CTRL[2] (rex_all) makes every check answer rex 1

spare_register u_apb.rex_all spare_c47_dff_1

spare_wire {
    # instance           pin   net                    carries

    # rex_all
    # The decode outputs are x1 gates on the APB path of shift, so each takes a
    # single pin on the side of cluster 47 that faces them. count_enable's own
    # clock leaf carries M5, and rex_all takes the next leaf of clk instead.
    spare_c47_inv_2      A     u_apb._0347_           !(write of CTRL)
    spare_c47_inv_2      Y     eco_ctrl_write         write of CTRL
    spare_c47_nand2_1    A     eco_ctrl_write         write of CTRL
    spare_c47_nand2_1    B     net122604              !request_wdata[2]
    spare_c47_nand2_1    Y     eco_rex_all_load_n     !(write of CTRL) | request_wdata[2]
    spare_c47_oai21_1    A1    eco_ctrl_write         write of CTRL
    spare_c47_oai21_1    A2    eco_rex_all            rex_all
    spare_c47_oai21_1    B     eco_rex_all_load_n     !(write of CTRL) | request_wdata[2]
    spare_c47_oai21_1    Y     eco_rex_all_next_n     !(next rex_all before reset)
    spare_c47_nand2_2    A     net116034              core reset, low in reset
    spare_c47_nand2_2    B     spare_c47_hi           1
    spare_c47_nand2_2    Y     eco_core_reset         core reset, high in reset
    spare_c47_nor2_1     A     eco_rex_all_next_n     !(next rex_all before reset)
    spare_c47_nor2_1     B     eco_core_reset         core reset, high in reset
    spare_c47_nor2_1     Y     eco_rex_all_d          next rex_all
    spare_c47_dff_1      D     eco_rex_all_d          next rex_all
    spare_c47_dff_1      CLK   clknet_leaf_178_clk    clk, leaf of the answer registers
    spare_c47_dff_1      QN    eco_rex_all_n          !rex_all
    spare_c47_inv_1      A     eco_rex_all_n          !rex_all
    spare_c47_inv_1      Y     eco_rex_all            rex_all

    # Read data bit 2
    # The D net of read_data_core[2] carries M5, so the read of CTRL[2] enters
    # at the input of its driver, the INVx2 u_apb._1632_, as an AND with the
    # complement. The OA22 of cluster 11 beside that inverter does the AND.
    spare_c47_oa22_1     A1    eco_rex_all            rex_all
    spare_c47_oa22_1     A2    spare_c47_lo           0
    spare_c47_oa22_1     B1    net111343              !request_write
    spare_c47_oa22_1     B2    spare_c47_lo           0
    spare_c47_oa22_1     Y     eco_rex_all_read       rex_all & !request_write
    spare_c47_aoi21_1    A1    u_apb._0344_           request_addr == 0x004
    spare_c47_aoi21_1    A2    eco_rex_all_read       rex_all & !request_write
    spare_c47_aoi21_1    B     spare_c47_lo           0
    spare_c47_aoi21_1    Y     eco_ctrl2_read_n       !(read of CTRL[2])
    spare_c47_buf_1      A     eco_ctrl2_read_n       !(read of CTRL[2])
    spare_c47_buf_1      Y     eco_ctrl2_read_n_west  !(read of CTRL[2])
    spare_c11_oa22_1     A1    u_apb._0444_           !(old read data bit 2)
    spare_c11_oa22_1     A2    spare_c11_lo           0
    spare_c11_oa22_1     B1    eco_ctrl2_read_n_west  !(read of CTRL[2])
    spare_c11_oa22_1     B2    spare_c11_lo           0
    spare_c11_oa22_1     Y     eco_read_data2_n       !(read data bit 2)
    u_apb._1632_         A     eco_read_data2_n       !(read data bit 2)

    # rex_all to cluster 12, 12 um east
    spare_c47_bufx4_1    A     eco_rex_all            rex_all
    spare_c47_bufx4_1    Y     eco_rex_all_check      rex_all

    # Answer lanes
    # The AO33 in front of each answer_rex ANDs the core reset, the lane's valid
    # bit and the bank's rex, which an AO331 selects. rex_all is ORed into the C
    # input of that AO331, so it needs no reset term of its own.
    spare_c12_oa22_1     A1    u_check._06472_        C term of lane 0's select
    spare_c12_oa22_1     A2    eco_rex_all_check      rex_all
    spare_c12_oa22_1     B1    spare_c12_hi           1
    spare_c12_oa22_1     B2    spare_c12_hi           1
    spare_c12_oa22_1     Y     eco_answer_c0          C term | rex_all
    u_check._11524_      C     eco_answer_c0          C term | rex_all

    spare_c12_oai21_1    A1    u_check._06477_        C term of lane 1's select
    spare_c12_oai21_1    A2    eco_rex_all_check      rex_all
    spare_c12_oai21_1    B     spare_c12_hi           1
    spare_c12_oai21_1    Y     eco_answer_c1_n        !(C term | rex_all)
    spare_c12_inv_2      A     eco_answer_c1_n        !(C term | rex_all)
    spare_c12_inv_2      Y     eco_answer_c1          C term | rex_all
    u_check._11529_      C     eco_answer_c1          C term | rex_all

    spare_c12_aoi21_1    A1    u_check._06482_        C term of lane 2's select
    spare_c12_aoi21_1    A2    spare_c12_hi           1
    spare_c12_aoi21_1    B     eco_rex_all_check      rex_all
    spare_c12_aoi21_1    Y     eco_answer_c2_n        !(C term | rex_all)
    spare_c12_inv_1      A     eco_answer_c2_n        !(C term | rex_all)
    spare_c12_inv_1      Y     eco_answer_c2          C term | rex_all
    u_check._11534_      C     eco_answer_c2          C term | rex_all
}
