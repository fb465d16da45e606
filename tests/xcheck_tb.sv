// Four-state check: no control output of the top is unknown once reset has acted
`timescale 1ns/1ps
module xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;

  logic [1:0]  disp_st_count = '0;
  logic [15:0] disp_ssn;
  logic        disp_ready;
  logic        disp_hold;
  logic        lsq_ready;

  logic        ld_req_valid [3];
  logic [6:0]  ld_req_tag [3];
  logic [39:0] ld_req_addr [3];
  logic [1:0]  ld_req_size [3];
  logic [15:0] ld_req_ssn [3];
  logic        ld_rsp_valid [3];
  logic [6:0]  ld_rsp_tag [3];
  logic [1:0]  ld_rsp_kind [3];
  logic [63:0] ld_rsp_data [3];
  logic [15:0] ld_rsp_svw [3];

  logic        sta_req_valid [2];
  logic [39:0] sta_req_addr [2];
  logic [1:0]  sta_req_size [2];
  logic [15:0] sta_req_ssn [2];
  logic        sta_ready;

  logic        std_req_valid = 1'b0;
  logic [15:0] std_req_ssn = '0;
  logic [63:0] std_req_data = '0;
  logic [7:0]  std_req_mask = '0;

  logic        rpl_valid;
  logic [6:0]  rpl_tag;
  logic [63:0] rpl_data;
  logic        drn_valid;
  logic [36:0] drn_addr;
  logic [63:0] drn_data;
  logic [7:0]  drn_mask;
  logic        drn_ready = 1'b1;

  logic [1:0]  cmt_st_count = '0;
  logic        cmt_idle = 1'b0;
  logic        flush_valid = 1'b0;
  logic [15:0] flush_ssn = '0;
  logic [15:0] cmt_ssn;

  logic        chk_valid [3];
  logic [36:0] chk_addr [3];
  logic [15:0] chk_ssn [3];
  logic [15:0] chk_svw [3];
  logic [6:0]  chk_tag [3];
  logic        chk_rsp_valid [3];
  logic [6:0]  chk_rsp_tag [3];
  logic        chk_rsp_rex [3];
  logic [4:0]  chk_credit;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [24:0] scan_out;

  lsq_top u_dut (
    .clk (clk), .rst_n (rst_n), .apb_pclk (apb_pclk), .apb_presetn (apb_presetn),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .disp_st_count (disp_st_count), .disp_ssn (disp_ssn), .disp_ready (disp_ready),
    .disp_hold (disp_hold), .lsq_ready (lsq_ready),
    .ld0_req_valid (ld_req_valid[0]), .ld0_req_tag (ld_req_tag[0]), .ld0_req_addr (ld_req_addr[0]),
    .ld0_req_size (ld_req_size[0]), .ld0_req_ssn (ld_req_ssn[0]),
    .ld1_req_valid (ld_req_valid[1]), .ld1_req_tag (ld_req_tag[1]), .ld1_req_addr (ld_req_addr[1]),
    .ld1_req_size (ld_req_size[1]), .ld1_req_ssn (ld_req_ssn[1]),
    .ld2_req_valid (ld_req_valid[2]), .ld2_req_tag (ld_req_tag[2]), .ld2_req_addr (ld_req_addr[2]),
    .ld2_req_size (ld_req_size[2]), .ld2_req_ssn (ld_req_ssn[2]),
    .sta0_req_valid (sta_req_valid[0]), .sta0_req_addr (sta_req_addr[0]),
    .sta0_req_size (sta_req_size[0]), .sta0_req_ssn (sta_req_ssn[0]),
    .sta1_req_valid (sta_req_valid[1]), .sta1_req_addr (sta_req_addr[1]),
    .sta1_req_size (sta_req_size[1]), .sta1_req_ssn (sta_req_ssn[1]),
    .sta_ready (sta_ready),
    .std_req_valid (std_req_valid), .std_req_ssn (std_req_ssn), .std_req_data (std_req_data),
    .std_req_mask (std_req_mask),
    .ld0_rsp_valid (ld_rsp_valid[0]), .ld0_rsp_tag (ld_rsp_tag[0]), .ld0_rsp_kind (ld_rsp_kind[0]),
    .ld0_rsp_data (ld_rsp_data[0]), .ld0_rsp_svw (ld_rsp_svw[0]),
    .ld1_rsp_valid (ld_rsp_valid[1]), .ld1_rsp_tag (ld_rsp_tag[1]), .ld1_rsp_kind (ld_rsp_kind[1]),
    .ld1_rsp_data (ld_rsp_data[1]), .ld1_rsp_svw (ld_rsp_svw[1]),
    .ld2_rsp_valid (ld_rsp_valid[2]), .ld2_rsp_tag (ld_rsp_tag[2]), .ld2_rsp_kind (ld_rsp_kind[2]),
    .ld2_rsp_data (ld_rsp_data[2]), .ld2_rsp_svw (ld_rsp_svw[2]),
    .rpl_valid (rpl_valid), .rpl_tag (rpl_tag), .rpl_data (rpl_data),
    .drn_valid (drn_valid), .drn_addr (drn_addr), .drn_data (drn_data), .drn_mask (drn_mask),
    .drn_ready (drn_ready),
    .cmt_st_count (cmt_st_count), .cmt_idle (cmt_idle), .flush_valid (flush_valid),
    .flush_ssn (flush_ssn), .cmt_ssn (cmt_ssn),
    .chk0_valid (chk_valid[0]), .chk0_addr (chk_addr[0]), .chk0_ssn (chk_ssn[0]),
    .chk0_svw (chk_svw[0]), .chk0_tag (chk_tag[0]),
    .chk1_valid (chk_valid[1]), .chk1_addr (chk_addr[1]), .chk1_ssn (chk_ssn[1]),
    .chk1_svw (chk_svw[1]), .chk1_tag (chk_tag[1]),
    .chk2_valid (chk_valid[2]), .chk2_addr (chk_addr[2]), .chk2_ssn (chk_ssn[2]),
    .chk2_svw (chk_svw[2]), .chk2_tag (chk_tag[2]),
    .chk_rsp0_valid (chk_rsp_valid[0]), .chk_rsp0_tag (chk_rsp_tag[0]), .chk_rsp0_rex (chk_rsp_rex[0]),
    .chk_rsp1_valid (chk_rsp_valid[1]), .chk_rsp1_tag (chk_rsp_tag[1]), .chk_rsp1_rex (chk_rsp_rex[1]),
    .chk_rsp2_valid (chk_rsp_valid[2]), .chk_rsp2_tag (chk_rsp_tag[2]), .chk_rsp2_rex (chk_rsp_rex[2]),
    .chk_credit (chk_credit),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata),
    .apb_pready (apb_pready), .apb_pslverr (apb_pslverr)
  );

  // Clocks, unrelated periods
  always #0.588 clk = ~clk;
  always #5.0 apb_pclk = ~apb_pclk;

  // Watch the control outputs
  // Checking starts on the third edge of each clock after its reset falls, by
  // which time the synchronizer and the synchronous resets have acted.
  int core_edges_in_reset = 0;
  int apb_edges_in_reset = 0;
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int unknown = 0;

  task automatic report_unknown(string name, string value);
    unknown++;
    if (unknown <= 20) begin
      $display("XCHECK %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset++;
      if (core_edges_in_reset >= 3) core_watch <= 1'b1;
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_edges_in_reset++;
      if (apb_edges_in_reset >= 3) apb_watch <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (core_watch) begin
      core_cycles++;
      for (int p = 0; p < 3; p++) begin
        if ($isunknown(ld_rsp_valid[p])) report_unknown($sformatf("ld%0d_rsp_valid", p), $sformatf("%b", ld_rsp_valid[p]));
        if ($isunknown(ld_rsp_kind[p])) report_unknown($sformatf("ld%0d_rsp_kind", p), $sformatf("%b", ld_rsp_kind[p]));
        if ($isunknown(chk_rsp_valid[p])) report_unknown($sformatf("chk_rsp%0d_valid", p), $sformatf("%b", chk_rsp_valid[p]));
        if ($isunknown(chk_rsp_rex[p])) report_unknown($sformatf("chk_rsp%0d_rex", p), $sformatf("%b", chk_rsp_rex[p]));
      end
      if ($isunknown(rpl_valid)) report_unknown("rpl_valid", $sformatf("%b", rpl_valid));
      if ($isunknown(drn_valid)) report_unknown("drn_valid", $sformatf("%b", drn_valid));
      if ($isunknown(sta_ready)) report_unknown("sta_ready", $sformatf("%b", sta_ready));
      if ($isunknown(disp_ready)) report_unknown("disp_ready", $sformatf("%b", disp_ready));
      if ($isunknown(disp_hold)) report_unknown("disp_hold", $sformatf("%b", disp_hold));
      if ($isunknown(lsq_ready)) report_unknown("lsq_ready", $sformatf("%b", lsq_ready));
      if ($isunknown(chk_credit)) report_unknown("chk_credit", $sformatf("%b", chk_credit));
      if ($isunknown(disp_ssn)) report_unknown("disp_ssn", $sformatf("%b", disp_ssn));
      if ($isunknown(cmt_ssn)) report_unknown("cmt_ssn", $sformatf("%b", cmt_ssn));
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // Traffic
  // A small core model: stores are dispatched, get their address and data once
  // each in SSN order, retire in order and drain; loads and checks go to a few
  // doublewords so that some of them meet the stores.
  int dispatched = 0;
  int addressed = 0;
  int with_data = 0;
  int retired = 0;
  int loads = 0;
  int load_results = 0;
  int drains = 0;
  int checks = 0;
  int check_answers = 0;
  bit traffic = 1'b0;

  function automatic logic [39:0] store_address(int ssn);
    return 40'h1000 + 40'((ssn % 12) * 8);
  endfunction

  task automatic idle_inputs();
    disp_st_count = '0;
    std_req_valid = 1'b0;
    cmt_st_count = '0;
    for (int p = 0; p < 3; p++) begin
      ld_req_valid[p] = 1'b0;
      ld_req_tag[p] = '0;
      ld_req_addr[p] = '0;
      ld_req_size[p] = '0;
      ld_req_ssn[p] = '0;
      chk_valid[p] = 1'b0;
      chk_addr[p] = '0;
      chk_ssn[p] = '0;
      chk_svw[p] = '0;
      chk_tag[p] = '0;
    end
    for (int q = 0; q < 2; q++) begin
      sta_req_valid[q] = 1'b0;
      sta_req_addr[q] = '0;
      sta_req_size[q] = '0;
      sta_req_ssn[q] = '0;
    end
  endtask

  always @(negedge clk) begin
    if (traffic) begin
      logic ready;
      ready = (lsq_ready === 1'b1);
      idle_inputs();
      if (ready && disp_ready === 1'b1 && disp_hold === 1'b0 && dispatched - retired < 40) begin
        disp_st_count = 2'($urandom_range(0, 2));
        dispatched += disp_st_count;
      end
      if (ready && sta_ready === 1'b1 && addressed < dispatched) begin
        sta_req_valid[0] = 1'b1;
        sta_req_ssn[0] = 16'(addressed + 1);
        sta_req_addr[0] = store_address(addressed + 1);
        sta_req_size[0] = 2'd3;
        addressed++;
      end
      if (ready && with_data < dispatched && $urandom_range(0, 3) != 0) begin
        std_req_valid = 1'b1;
        std_req_ssn = 16'(with_data + 1);
        std_req_data = {$urandom, $urandom};
        std_req_mask = 8'hff;
        with_data++;
      end
      if (retired < addressed && retired < with_data && $urandom_range(0, 1) == 1) begin
        cmt_st_count = 2'd1;
        retired++;
      end
      for (int p = 0; p < 3; p++) begin
        if (ready && $urandom_range(0, 2) == 0) begin
          ld_req_valid[p] = 1'b1;
          ld_req_tag[p] = 7'(loads);
          ld_req_addr[p] = store_address($urandom_range(0, 11));
          ld_req_size[p] = 2'd3;
          ld_req_ssn[p] = 16'(dispatched);
          loads++;
        end
      end
      if (ready && !$isunknown(chk_credit) && chk_credit > 0 && addressed > 0 && $urandom_range(0, 2) == 0) begin
        chk_valid[0] = 1'b1;
        chk_addr[0] = store_address(addressed) >> 3;
        chk_ssn[0] = 16'(addressed);
        chk_svw[0] = '0;
        chk_tag[0] = 7'(checks);
        checks++;
      end
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (ld_rsp_valid[p] === 1'b1) load_results++;
      if (chk_rsp_valid[p] === 1'b1) check_answers++;
    end
    if (drn_valid === 1'b1 && drn_ready === 1'b1) drains++;
  end

  // APB read of one register
  task automatic apb_read(logic [11:0] address);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_ready();
    for (int cycle = 0; cycle < 1000 && lsq_ready !== 1'b1; cycle++) begin
      @(posedge clk);
    end
  endtask

  initial begin
    idle_inputs();
    repeat (4) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_ready();
    traffic = 1'b1;
    fork
      repeat (300) @(posedge clk);
      begin
        apb_read(12'h000);
        apb_read(12'h008);
      end
    join

    // core reset alone, in traffic
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    traffic = 1'b0;
    dispatched = 0;
    addressed = 0;
    with_data = 0;
    retired = 0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    traffic = 1'b1;
    apb_read(12'h008);

    // APB reset alone
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    apb_read(12'h000);
    repeat (100) @(posedge clk);

    $display("XCHECK TRAFFIC loads %0d results %0d drains %0d checks %0d answers %0d",
             loads, load_results, drains, checks, check_answers);
    $display("XCHECK RESULT core_cycles %0d apb_cycles %0d unknown %0d", core_cycles, apb_cycles, unknown);
    $finish;
  end

endmodule
