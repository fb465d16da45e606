// Self-checking top-level testbench of Lavatera-LSQ
`timescale 1ns/1ps

module lsq_tb;

  import lsq_ref_pkg::*;
  import lsq_core_pkg::*;

  // APB register offsets
  localparam bit [11:0] REG_ID        = 12'h000;
  localparam bit [11:0] REG_CTRL      = 12'h004;
  localparam bit [11:0] REG_STATUS    = 12'h008;
  localparam bit [11:0] REG_WRAP      = 12'h00C;
  localparam bit [11:0] REG_CNT_LOADS = 12'h010;
  localparam bit [11:0] REG_CNT_FWD   = 12'h014;
  localparam bit [11:0] REG_CNT_WAIT  = 12'h018;
  localparam bit [11:0] REG_CNT_RETRY = 12'h01C;
  localparam bit [11:0] REG_CNT_DRAIN = 12'h020;
  localparam bit [11:0] REG_CNT_REX   = 12'h024;
  localparam bit [11:0] REG_CNT_FLUSH = 12'h028;
  localparam bit [31:0] ID_VALUE      = 32'h4C53_5101;

  // Clocks and resets
  real         period_ns = 1.176;
  logic        clk = 1'b0;
  bit          clk_held = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        scan_en = 1'b0;

  // Dispatch
  logic [1:0]  disp_st_count;
  logic [15:0] disp_ssn;
  logic        disp_ready;
  logic        disp_hold;
  logic        lsq_ready;

  // Load requests and results
  logic        ld0_req_valid, ld1_req_valid, ld2_req_valid;
  logic [6:0]  ld0_req_tag, ld1_req_tag, ld2_req_tag;
  logic [39:0] ld0_req_addr, ld1_req_addr, ld2_req_addr;
  logic [1:0]  ld0_req_size, ld1_req_size, ld2_req_size;
  logic [15:0] ld0_req_ssn, ld1_req_ssn, ld2_req_ssn;
  logic        ld0_rsp_valid, ld1_rsp_valid, ld2_rsp_valid;
  logic [6:0]  ld0_rsp_tag, ld1_rsp_tag, ld2_rsp_tag;
  logic [1:0]  ld0_rsp_kind, ld1_rsp_kind, ld2_rsp_kind;
  logic [63:0] ld0_rsp_data, ld1_rsp_data, ld2_rsp_data;
  logic [15:0] ld0_rsp_svw, ld1_rsp_svw, ld2_rsp_svw;

  // Store addresses and data
  logic        sta0_req_valid, sta1_req_valid;
  logic [39:0] sta0_req_addr, sta1_req_addr;
  logic [1:0]  sta0_req_size, sta1_req_size;
  logic [15:0] sta0_req_ssn, sta1_req_ssn;
  logic        sta_ready;
  logic        std_req_valid;
  logic [15:0] std_req_ssn;
  logic [63:0] std_req_data;
  logic [7:0]  std_req_mask;

  // Replay and drain
  logic        rpl_valid;
  logic [6:0]  rpl_tag;
  logic [63:0] rpl_data;
  logic        drn_valid;
  logic [36:0] drn_addr;
  logic [63:0] drn_data;
  logic [7:0]  drn_mask;
  logic        drn_ready;

  // Commit and checks
  logic [1:0]  cmt_st_count;
  logic        cmt_idle;
  logic        flush_valid;
  logic [15:0] flush_ssn;
  logic [15:0] cmt_ssn;
  logic        chk0_valid, chk1_valid, chk2_valid;
  logic [36:0] chk0_addr, chk1_addr, chk2_addr;
  logic [15:0] chk0_ssn, chk1_ssn, chk2_ssn;
  logic [15:0] chk0_svw, chk1_svw, chk2_svw;
  logic [6:0]  chk0_tag, chk1_tag, chk2_tag;
  logic        chk_rsp0_valid, chk_rsp1_valid, chk_rsp2_valid;
  logic [6:0]  chk_rsp0_tag, chk_rsp1_tag, chk_rsp2_tag;
  logic        chk_rsp0_rex, chk_rsp1_rex, chk_rsp2_rex;
  logic [4:0]  chk_credit;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  lsq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .disp_st_count  (disp_st_count),
    .disp_ssn       (disp_ssn),
    .disp_ready     (disp_ready),
    .disp_hold      (disp_hold),
    .lsq_ready      (lsq_ready),
    .ld0_req_valid  (ld0_req_valid),
    .ld0_req_tag    (ld0_req_tag),
    .ld0_req_addr   (ld0_req_addr),
    .ld0_req_size   (ld0_req_size),
    .ld0_req_ssn    (ld0_req_ssn),
    .ld1_req_valid  (ld1_req_valid),
    .ld1_req_tag    (ld1_req_tag),
    .ld1_req_addr   (ld1_req_addr),
    .ld1_req_size   (ld1_req_size),
    .ld1_req_ssn    (ld1_req_ssn),
    .ld2_req_valid  (ld2_req_valid),
    .ld2_req_tag    (ld2_req_tag),
    .ld2_req_addr   (ld2_req_addr),
    .ld2_req_size   (ld2_req_size),
    .ld2_req_ssn    (ld2_req_ssn),
    .sta0_req_valid (sta0_req_valid),
    .sta0_req_addr  (sta0_req_addr),
    .sta0_req_size  (sta0_req_size),
    .sta0_req_ssn   (sta0_req_ssn),
    .sta1_req_valid (sta1_req_valid),
    .sta1_req_addr  (sta1_req_addr),
    .sta1_req_size  (sta1_req_size),
    .sta1_req_ssn   (sta1_req_ssn),
    .sta_ready      (sta_ready),
    .std_req_valid  (std_req_valid),
    .std_req_ssn    (std_req_ssn),
    .std_req_data   (std_req_data),
    .std_req_mask   (std_req_mask),
    .ld0_rsp_valid  (ld0_rsp_valid),
    .ld0_rsp_tag    (ld0_rsp_tag),
    .ld0_rsp_kind   (ld0_rsp_kind),
    .ld0_rsp_data   (ld0_rsp_data),
    .ld0_rsp_svw    (ld0_rsp_svw),
    .ld1_rsp_valid  (ld1_rsp_valid),
    .ld1_rsp_tag    (ld1_rsp_tag),
    .ld1_rsp_kind   (ld1_rsp_kind),
    .ld1_rsp_data   (ld1_rsp_data),
    .ld1_rsp_svw    (ld1_rsp_svw),
    .ld2_rsp_valid  (ld2_rsp_valid),
    .ld2_rsp_tag    (ld2_rsp_tag),
    .ld2_rsp_kind   (ld2_rsp_kind),
    .ld2_rsp_data   (ld2_rsp_data),
    .ld2_rsp_svw    (ld2_rsp_svw),
    .rpl_valid      (rpl_valid),
    .rpl_tag        (rpl_tag),
    .rpl_data       (rpl_data),
    .drn_valid      (drn_valid),
    .drn_addr       (drn_addr),
    .drn_data       (drn_data),
    .drn_mask       (drn_mask),
    .drn_ready      (drn_ready),
    .cmt_st_count   (cmt_st_count),
    .cmt_idle       (cmt_idle),
    .flush_valid    (flush_valid),
    .flush_ssn      (flush_ssn),
    .cmt_ssn        (cmt_ssn),
    .chk0_valid     (chk0_valid),
    .chk0_addr      (chk0_addr),
    .chk0_ssn       (chk0_ssn),
    .chk0_svw       (chk0_svw),
    .chk0_tag       (chk0_tag),
    .chk1_valid     (chk1_valid),
    .chk1_addr      (chk1_addr),
    .chk1_ssn       (chk1_ssn),
    .chk1_svw       (chk1_svw),
    .chk1_tag       (chk1_tag),
    .chk2_valid     (chk2_valid),
    .chk2_addr      (chk2_addr),
    .chk2_ssn       (chk2_ssn),
    .chk2_svw       (chk2_svw),
    .chk2_tag       (chk2_tag),
    .chk_rsp0_valid (chk_rsp0_valid),
    .chk_rsp0_tag   (chk_rsp0_tag),
    .chk_rsp0_rex   (chk_rsp0_rex),
    .chk_rsp1_valid (chk_rsp1_valid),
    .chk_rsp1_tag   (chk_rsp1_tag),
    .chk_rsp1_rex   (chk_rsp1_rex),
    .chk_rsp2_valid (chk_rsp2_valid),
    .chk_rsp2_tag   (chk_rsp2_tag),
    .chk_rsp2_rex   (chk_rsp2_rex),
    .chk_credit     (chk_credit),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // clk_held, set at time 0, keeps clk at 0 from power-up
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk_held) clk = ~clk;
    end
  end

  // The APB clock runs at 10 ns with a phase that never lines up with clk
  initial begin
    #3.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ------------------------------------------------------------------
  // Models and run state
  // ------------------------------------------------------------------

  lsq_ref_model ref_model;
  lsq_core_model core;
  lsq_rand      rng;
  string        test_name = "random";
  int           seed = 1;
  int           cycle = 0;
  int           run_limit = 60000;
  int           bench_errors = 0;
  int           max_errors = 1;
  int           trace_from = -1;
  int           trace_to = -1;
  bit           garbage = 0;
  bit           rst_prev = 1'b1;
  event         cycle_done;

  // ------------------------------------------------------------------
  // Port access
  // ------------------------------------------------------------------

  function automatic lsq_out_t sample();
    lsq_out_t o;
    o.disp_ssn = disp_ssn;
    o.disp_ready = disp_ready;
    o.disp_hold = disp_hold;
    o.lsq_ready = lsq_ready;
    o.sta_ready = sta_ready;
    o.ld_valid[0] = ld0_rsp_valid;
    o.ld_valid[1] = ld1_rsp_valid;
    o.ld_valid[2] = ld2_rsp_valid;
    o.ld_tag[0] = ld0_rsp_tag;
    o.ld_tag[1] = ld1_rsp_tag;
    o.ld_tag[2] = ld2_rsp_tag;
    o.ld_kind[0] = ld0_rsp_kind;
    o.ld_kind[1] = ld1_rsp_kind;
    o.ld_kind[2] = ld2_rsp_kind;
    o.ld_data[0] = ld0_rsp_data;
    o.ld_data[1] = ld1_rsp_data;
    o.ld_data[2] = ld2_rsp_data;
    o.ld_svw[0] = ld0_rsp_svw;
    o.ld_svw[1] = ld1_rsp_svw;
    o.ld_svw[2] = ld2_rsp_svw;
    o.rpl_valid = rpl_valid;
    o.rpl_tag = rpl_tag;
    o.rpl_data = rpl_data;
    o.drn_valid = drn_valid;
    o.drn_addr = drn_addr;
    o.drn_data = drn_data;
    o.drn_mask = drn_mask;
    o.cmt_ssn = cmt_ssn;
    o.chk_valid[0] = chk_rsp0_valid;
    o.chk_valid[1] = chk_rsp1_valid;
    o.chk_valid[2] = chk_rsp2_valid;
    o.chk_tag[0] = chk_rsp0_tag;
    o.chk_tag[1] = chk_rsp1_tag;
    o.chk_tag[2] = chk_rsp2_tag;
    o.chk_rex[0] = chk_rsp0_rex;
    o.chk_rex[1] = chk_rsp1_rex;
    o.chk_rex[2] = chk_rsp2_rex;
    o.chk_credit = chk_credit;
    return o;
  endfunction

  task automatic drive(lsq_in_t in);
    disp_st_count = in.disp_st_count;
    ld0_req_valid = in.ld_valid[0];
    ld1_req_valid = in.ld_valid[1];
    ld2_req_valid = in.ld_valid[2];
    ld0_req_tag = in.ld_tag[0];
    ld1_req_tag = in.ld_tag[1];
    ld2_req_tag = in.ld_tag[2];
    ld0_req_addr = in.ld_addr[0];
    ld1_req_addr = in.ld_addr[1];
    ld2_req_addr = in.ld_addr[2];
    ld0_req_size = in.ld_size[0];
    ld1_req_size = in.ld_size[1];
    ld2_req_size = in.ld_size[2];
    ld0_req_ssn = in.ld_ssn[0];
    ld1_req_ssn = in.ld_ssn[1];
    ld2_req_ssn = in.ld_ssn[2];
    sta0_req_valid = in.sta_valid[0];
    sta1_req_valid = in.sta_valid[1];
    sta0_req_addr = in.sta_addr[0];
    sta1_req_addr = in.sta_addr[1];
    sta0_req_size = in.sta_size[0];
    sta1_req_size = in.sta_size[1];
    sta0_req_ssn = in.sta_ssn[0];
    sta1_req_ssn = in.sta_ssn[1];
    std_req_valid = in.std_valid;
    std_req_ssn = in.std_ssn;
    std_req_data = in.std_data;
    std_req_mask = in.std_mask;
    drn_ready = in.drn_ready;
    cmt_st_count = in.cmt_st_count;
    cmt_idle = in.cmt_idle;
    flush_valid = in.flush_valid;
    flush_ssn = in.flush_ssn;
    chk0_valid = in.chk_valid[0];
    chk1_valid = in.chk_valid[1];
    chk2_valid = in.chk_valid[2];
    chk0_addr = in.chk_addr[0];
    chk1_addr = in.chk_addr[1];
    chk2_addr = in.chk_addr[2];
    chk0_ssn = in.chk_ssn[0];
    chk1_ssn = in.chk_ssn[1];
    chk2_ssn = in.chk_ssn[2];
    chk0_svw = in.chk_svw[0];
    chk1_svw = in.chk_svw[1];
    chk2_svw = in.chk_svw[2];
    chk0_tag = in.chk_tag[0];
    chk1_tag = in.chk_tag[1];
    chk2_tag = in.chk_tag[2];
  endtask

  // Requests offered while the block must not take them
  function automatic void garbage_inputs(ref lsq_in_t in);
    core.clear_inputs(in);
    for (int p = 0; p < 3; p++) begin
      in.ld_valid[p] = rng.chance(70);
      in.ld_tag[p] = 7'(rng.next());
      in.ld_addr[p] = 40'(rng.next()) & ~40'h7;
      in.ld_size[p] = 2'd3;
      in.chk_valid[p] = (p == 0) ? rng.chance(60) : 1'b0;
      in.chk_addr[p] = 37'(rng.next());
      in.chk_tag[p] = 7'(rng.next());
    end
    in.sta_valid[0] = rng.chance(70);
    in.sta_addr[0] = 40'(rng.next()) & ~40'h7;
    in.sta_size[0] = 2'd3;
    in.sta_ssn[0] = 16'd1;
    in.std_valid = rng.chance(70);
    in.std_ssn = 16'd1;
    in.std_data = rng.next();
    in.std_mask = 8'hFF;
    in.drn_ready = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------

  initial begin : cycle_loop
    lsq_in_t  in;
    lsq_out_t out;
    bit       rst_now = 0;
    wait (core != null);
    core.clear_inputs(in);
    drive(in);
    forever begin
      @(negedge clk);
      cycle++;
      out = sample();
      rst_now = (rst_n === 1'b1);
      if (!rst_now && rst_prev) begin
        ref_model.core_reset_fall(cycle);
        core.reset();
      end
      if (rst_now && !rst_prev) ref_model.core_reset_rise(cycle);
      rst_prev = rst_now;

      // Outputs are judged once the reset has acted
      if (cycle > 2) ref_model.observe(cycle, out, rst_now);
      case_check(out);
      if (rst_now) core.observe(cycle, out);
      if (case_active) case_cycle(out, in);
      else if (garbage && out.lsq_ready !== 1'b1) garbage_inputs(in);
      else core.decide(cycle, out, in);
      drive(in);
      if (cycle >= trace_from && cycle <= trace_to) trace_cycle(in, out);
      ref_model.accept(cycle, in, out, rst_now);
      ref_model.advance(cycle, in, out, rst_now);

      if (ref_model.errors + core.errors + bench_errors >= max_errors) finish_run();
      if (cycle > run_limit) begin
        bench_fail($sformatf("watchdog: run passed %0d cycles", run_limit));
        finish_run();
      end
      ->cycle_done;
    end
  end

  // Port events of one cycle, for debugging a failing run
  function automatic void trace_cycle(lsq_in_t in, lsq_out_t o);
    string line = $sformatf("trace %0d:", cycle);
    if (in.disp_st_count != 0) line = {line, $sformatf(" disp %0d@%0d", in.disp_st_count, o.disp_ssn)};
    for (int p = 0; p < 3; p++) begin
      if (in.ld_valid[p] === 1'b1)
        line = {line, $sformatf(" ld%0d(t%0d %h s%0d ssn%0d)", p, in.ld_tag[p], in.ld_addr[p], in.ld_size[p], in.ld_ssn[p])};
      if (o.ld_valid[p] === 1'b1)
        line = {line, $sformatf(" RSP%0d(t%0d %s svw%0d %h)", p, o.ld_tag[p], kind_name(int'(o.ld_kind[p])), o.ld_svw[p],
                                o.ld_data[p])};
    end
    for (int q = 0; q < 2; q++)
      if (in.sta_valid[q] === 1'b1)
        line = {line, $sformatf(" sta%0d(%0d %h%s)", q, in.sta_ssn[q], in.sta_addr[q], (o.sta_ready === 1'b1) ? "" : " NR")};
    if (in.std_valid === 1'b1) line = {line, $sformatf(" std(%0d)", in.std_ssn)};
    if (in.cmt_st_count != 0) line = {line, $sformatf(" ret%0d", in.cmt_st_count)};
    if (in.flush_valid === 1'b1) line = {line, $sformatf(" FLUSH(%0d)", in.flush_ssn)};
    for (int r = 0; r < 3; r++) begin
      if (in.chk_valid[r] === 1'b1) line = {line, $sformatf(" chk%0d(t%0d ssn%0d svw%0d)", r, in.chk_tag[r], in.chk_ssn[r], in.chk_svw[r])};
      if (o.chk_valid[r] === 1'b1) line = {line, $sformatf(" ANS%0d(t%0d rex%0d)", r, o.chk_tag[r], o.chk_rex[r])};
    end
    if (o.rpl_valid === 1'b1) line = {line, $sformatf(" RPL(t%0d %h)", o.rpl_tag, o.rpl_data)};
    if (o.drn_valid === 1'b1) line = {line, $sformatf(" DRN(%h%s)", o.drn_addr, (in.drn_ready === 1'b1) ? "" : " held")};
    line = {line, $sformatf(" | cmt%0d disp%0d rdy%b%b%b hold%b cr%0d", o.cmt_ssn, o.disp_ssn, o.lsq_ready, o.disp_ready,
                            o.sta_ready, o.disp_hold, o.chk_credit)};
    $display("%s", line);
  endfunction

  // ------------------------------------------------------------------
  // Common routines
  // ------------------------------------------------------------------

  function automatic void bench_fail(string msg);
    bench_errors++;
    $display("%t cycle %0d ERROR: %s", $time, cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("%t cycle %0d: %s", $time, cycle, msg);
  endfunction

  task automatic step(int n = 1);
    repeat (n) @(cycle_done);
  endtask

  // Wait until nothing is left in flight, then let the model take exact timing again
  task automatic settle(int limit = 4000);
    int calm = 0;
    int start = cycle;
    while (calm < 6) begin
      step();
      if (core.idle() && ref_model.is_quiet() && core.data_pending.size() == 0) calm++;
      else calm = 0;
      if (cycle - start > limit) begin
        bench_fail($sformatf("block did not settle within %0d cycles (window %0d, cmt_ssn %0d, last %0d)", limit,
                             core.win.size(), ref_model.cmt_ssn, ref_model.last_alloc));
        return;
      end
    end
    ref_model.resync(cycle);
  endtask

  // Fresh doubleword in a given bank. Successive calls step the table index, so that
  // directed cases meet in a table entry or a row only where they are built to.
  int fresh_count = 0;
  function automatic bit [39:0] fresh_dw(int bank);
    bit [39:0] a = 40'h40_0000_0000;
    a[35:25] = 11'(fresh_count / 512);
    a[15:7] = 9'(fresh_count * 5);
    fresh_count++;
    return core.address_in_bank(bank, a);
  endfunction

  // Another doubleword with the same bank and index
  function automatic bit [39:0] bucket_twin(bit [39:0] a);
    bit [39:0] twin = a;
    twin[15:7] = twin[15:7] ^ 9'h155;
    twin[24:16] = twin[24:16] ^ 9'h155;
    return twin;
  endfunction

  // Another index of the same bank and table row
  function automatic bit [39:0] row_mate(bit [39:0] a);
    bit [39:0] mate = a;
    mate[7] = ~mate[7];
    return mate;
  endfunction

  function automatic lsq_op st_op(bit [39:0] addr, bit [1:0] size, string name);
    lsq_op op = core.new_store(addr, size, core.pick_data(), name);
    return op;
  endfunction

  function automatic lsq_op ld_op(bit [39:0] addr, bit [1:0] size, string name);
    return core.new_load(addr, size, name);
  endfunction

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  // A chained access starts its setup phase right after the previous access phase, with
  // apb_psel staying high, so it must be called in the cycle the previous access returned.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output int waits, input bit chained = 1'b0);
    logic [31:0] data;
    logic error;
    apb_transfer(write, addr, wdata, data, error, waits, chained);
    rdata = data;
    err = error;
  endtask

  // The same access with read data and error as sampled, unknown bits included
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output logic [31:0] rdata, output logic err, output int waits,
                              input bit chained = 1'b0);
    waits = 0;
    if (!chained) @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      #4.0;
      if (apb_pready === 1'b1) break;
      @(negedge apb_pclk);
      waits++;
      if (waits > 200) begin
        bench_fail($sformatf("APB access to %h did not complete", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_err = 1'b0);
    bit [31:0] rdata = 0;
    bit err = 0;
    int waits = 0;
    apb_access(1'b1, addr, data, rdata, err, waits);
    if (err !== expect_err) bench_fail($sformatf("APB write of %h: pslverr %b, expected %b", addr, err, expect_err));
    if (addr != REG_ID && waits > 16) bench_fail($sformatf("APB write of %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_err = 1'b0);
    bit err = 0;
    int waits = 0;
    apb_access(1'b0, addr, 32'h0, data, err, waits);
    if (err !== expect_err) bench_fail($sformatf("APB read of %h: pslverr %b, expected %b", addr, err, expect_err));
    if (expect_err && data !== 32'h0) bench_fail($sformatf("APB read of %h with pslverr gave %h", addr, data));
    if (addr == REG_ID && waits != 0) bench_fail($sformatf("ID read took %0d wait states", waits));
    if (addr != REG_ID && waits > 16) bench_fail($sformatf("APB read of %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_expect(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] data = 0;
    apb_read(addr, data);
    if (data !== value) bench_fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic set_wrap(int value);
    ref_model.wrap_unsure_until = 1 << 30;
    apb_write(REG_WRAP, 32'(value));
    step(2);
    ref_model.set_wrap(value, cycle);
  endtask

  // Counters start from zero at a quiet point
  task automatic start_counters();
    apb_write(REG_CTRL, 32'h3);
    step(2);
    ref_model.clear_counters();
    ref_model.count_enable = 1'b1;
  endtask

  task automatic check_counters();
    apb_expect(REG_CNT_LOADS, ref_model.cnt_loads);
    apb_expect(REG_CNT_FWD, ref_model.cnt_fwd);
    apb_expect(REG_CNT_WAIT, ref_model.cnt_wait);
    apb_expect(REG_CNT_RETRY, ref_model.cnt_retry);
    apb_expect(REG_CNT_DRAIN, ref_model.cnt_drain);
    apb_expect(REG_CNT_REX, ref_model.cnt_rex);
    apb_expect(REG_CNT_FLUSH, ref_model.cnt_flush);
    note($sformatf("counters match: loads %0d fwd %0d wait %0d retry %0d drain %0d rex %0d flush %0d",
                   ref_model.cnt_loads, ref_model.cnt_fwd, ref_model.cnt_wait, ref_model.cnt_retry,
                   ref_model.cnt_drain, ref_model.cnt_rex, ref_model.cnt_flush));
  endtask

  task automatic check_registers_idle();
    bit [31:0] data;
    bit err;
    int waits;
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h1);
    apb_read(12'h100, data, 1'b1);
    apb_write(12'h104, 32'hFFFF_FFFF, 1'b1);

    // ID is read-only and answered at once, whatever a write reports
    apb_access(1'b1, REG_ID, 32'h0, data, err, waits);
    if (waits != 0) bench_fail($sformatf("ID write took %0d wait states", waits));
    apb_expect(REG_ID, ID_VALUE);

    // Back-to-back accesses through the handshake
    apb_access(1'b0, REG_WRAP, 32'h0, data, err, waits);
    apb_access(1'b0, REG_STATUS, 32'h0, data, err, waits, 1'b1);
    if (err !== 1'b0 || data !== 32'h1 || waits > 16)
      bench_fail($sformatf("STATUS read right after another access: %h, pslverr %b, %0d wait states", data, err, waits));
  endtask

  // An access already in the handshake when rst_n falls may end either way, but it ends
  task automatic reset_during_access(int low_cycles);
    bit [31:0] data;
    bit err;
    int waits;
    fork
      apb_access(1'b0, REG_CTRL, 32'h0, data, err, waits);
      begin
        wait (apb_psel === 1'b1);
        @(posedge apb_pclk);
        core_reset(low_cycles);
      end
    join
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // rst_n falls shortly after a clock edge, so the cycle it falls in is known
  task automatic core_reset(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    #1ps;
    if (lsq_ready !== 1'b0 || sta_ready !== 1'b0 || disp_ready !== 1'b0 || chk_credit !== 5'd0)
      bench_fail("ready or credit output still high right after rst_n fell");
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit = 400);
    int start = cycle;
    while (lsq_ready !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        bench_fail("lsq_ready did not rise");
        return;
      end
    end
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    garbage = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    wait_ready();
    step(2);
  endtask

  // ------------------------------------------------------------------
  // Random traffic settings
  // ------------------------------------------------------------------

  task automatic random_traffic(int cycles, int flush_rate = 40, int drain_pct = 85);
    core.gen_mode = GEN_RANDOM;
    core.flush_per_10k = flush_rate;
    core.drn_mode = DRN_RANDOM;
    core.drn_ready_pct = drain_pct;
    step(cycles);
    core.gen_mode = GEN_IDLE;
    core.flush_per_10k = 0;
    core.drn_mode = DRN_HIGH;
    settle(6000);
  endtask

  // ------------------------------------------------------------------
  // Workload for throughput and power
  // ------------------------------------------------------------------

  task automatic test_workload();
    int unsigned loads0 = 0;
    int unsigned std0 = 0;
    int start = 0;
    int window = 2000;
    int first_sta = -1;
    int last_sta = -1;
    int sta_count = 0;
    real loads_rate;
    real data_rate;
    real sta_rate;

    start_counters();
    core.gen_mode = GEN_WORKLOAD;
    core.drn_mode = DRN_HIGH;
    core.check_delay_max = 0;
    core.max_loads = 120;
    core.max_window = 180;
    step(300);

    loads0 = ref_model.stat_kind[KIND_NONE] + ref_model.stat_kind[KIND_FWD] + ref_model.stat_kind[KIND_WAIT];
    std0 = core.cnt_std;
    start = cycle;
    step(window);
    loads_rate = real'(ref_model.stat_kind[KIND_NONE] + ref_model.stat_kind[KIND_FWD] +
                       ref_model.stat_kind[KIND_WAIT] - loads0) / real'(cycle - start);
    data_rate = real'(core.cnt_std - std0) / real'(cycle - start);
    core.gen_mode = GEN_IDLE;
    settle();

    // Burst of two store addresses a cycle from an empty queue
    core.burst_pairs = 24;
    core.burst_bank = 0;
    core.gen_mode = GEN_BURST;
    begin
      int start_burst = cycle;
      int seen = 0;
      while (cycle - start_burst < 200 && seen < 48) begin
        step();
        if (sta0_req_valid === 1'b1 && sta_ready === 1'b1) begin
          if (first_sta < 0) first_sta = cycle;
          last_sta = cycle;
          seen += (sta1_req_valid === 1'b1) ? 2 : 1;
        end
      end
      sta_count = seen;
    end
    core.gen_mode = GEN_IDLE;
    settle();
    sta_rate = (last_sta >= first_sta && first_sta >= 0) ? real'(sta_count) / real'(last_sta - first_sta + 1) : 0.0;

    $display("FIGURE loads_per_cycle %0.3f", loads_rate);
    $display("FIGURE store_data_per_cycle %0.3f", data_rate);
    $display("FIGURE store_addresses_per_cycle %0.3f", sta_rate);
    note($sformatf("workload window %0d cycles from cycle %0d, burst of %0d addresses in %0d cycles",
                   window, start, sta_count, last_sta - first_sta + 1));
    if (loads_rate < 2.97) bench_fail($sformatf("loads_per_cycle %0.3f below 2.97", loads_rate));
    if (data_rate < 0.97) bench_fail($sformatf("store_data_per_cycle %0.3f below 0.97", data_rate));
    if (sta_rate < 1.97) bench_fail($sformatf("store_addresses_per_cycle %0.3f below 1.97", sta_rate));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Forwarding
  // ------------------------------------------------------------------

  // One store and one load with the store's address, data and load request placed exactly
  // The store retires after the load's result, so that its drain cannot race the lookup.
  task automatic forward_case(string name, bit [39:0] st_addr, bit [1:0] st_size, bit [39:0] ld_addr,
                              bit [1:0] ld_size, int addr_off, int data_off, int pipe, int exp_kind,
                              int exp_rex = -1, int check_delay = 0);
    lsq_op s = st_op(st_addr, st_size, {name, " store"});
    lsq_op l = ld_op(ld_addr, ld_size, name);
    int base = cycle + 2;
    int r = base + 6;
    s.disp_at = base;
    l.disp_at = base;
    s.addr_at = r + addr_off;
    s.addr_exact = 1;
    s.data_at = r + data_off;
    s.data_exact = 1;
    s.retire_at = r + 8;
    l.req_at = r;
    l.req_pipe = pipe;
    l.req_exact = 1;
    l.exp_kind = exp_kind;
    l.exp_rex = exp_rex;
    if (check_delay > 0) l.check_at = r + LOAD_LATENCY + check_delay;
    core.push(s);
    core.push(l);
    step(2);
    if (exp_kind == KIND_FWD || exp_kind == KIND_WAIT) l.exp_svw = s.ssn;
    settle();
  endtask

  task automatic test_forward();
    bit [39:0] a = 0;

    // Plain forwards and byte coverage
    for (int p = 0; p < 3; p++) begin
      a = fresh_dw(p);
      forward_case("forward 8 of 8", a, 2'd3, a, 2'd3, -3, -2, p, KIND_FWD, 0);
    end
    a = fresh_dw(3);
    forward_case("forward 2 of 4", a + 4, 2'd2, a + 6, 2'd1, -3, -2, 0, KIND_FWD, 0);
    a = fresh_dw(1);
    forward_case("forward 1 of 8", a, 2'd3, a + 5, 2'd0, -4, -4, 1, KIND_FWD, 0);
    a = fresh_dw(2);
    forward_case("disjoint bytes", a + 4, 2'd2, a, 2'd2, -3, -2, 2, KIND_NONE, 1);
    a = fresh_dw(0);
    forward_case("partial overlap", a + 4, 2'd2, a, 2'd3, -3, -2, 0, KIND_RETRY);
    a = fresh_dw(3);
    forward_case("partial overlap small", a + 6, 2'd1, a + 4, 2'd2, -3, -3, 1, KIND_RETRY);

    // Store data around the cycle the load reads its slot (DR-4 a)
    for (int d = -1; d <= 6; d++) begin
      a = fresh_dw((d + 4) % 4);
      forward_case($sformatf("data at r%s%0d", (d < 0) ? "-" : "+", (d < 0) ? -d : d), a, 2'd3, a, 2'd3, -3, d, (d + 3) % 3,
                   (d <= 2) ? KIND_FWD : KIND_WAIT, 0);
    end
    note("DR-4: store data written on the edge of the load's slot read gives WAIT and a replay");

    // Store address around the load's table read (DR-4 b)
    for (int s = -2; s <= 1; s++) begin
      a = fresh_dw(2);
      forward_case($sformatf("address at r%s%0d", (s < 0) ? "-" : "+", (s < 0) ? -s : s), a, 2'd3, a, 2'd3, s, -4, 0, (s <= 0) ? KIND_FWD : KIND_NONE,
                   (s <= 0) ? 0 : 1);
    end
    a = fresh_dw(1);
    forward_case("row collision, other index", row_mate(a), 2'd3, a, 2'd3, 0, -4, 1, KIND_RETRY);
    a = fresh_dw(0);
    forward_case("row collision, same index", bucket_twin(a), 2'd3, a, 2'd3, 0, -4, 2, KIND_NONE);
    younger_collision();
    note("DR-4: store address written on the edge of the load's table read: bypass or RETRY");

    older_and_younger();
    hash_twin_case();
    same_cycle_pair();
    forward_after_drain();
  endtask

  // A younger store written into the load's row in the load's table-read cycle gives RETRY
  task automatic younger_collision();
    bit [39:0] a = fresh_dw(3);
    lsq_op l = ld_op(a, 2'd3, "row collision, younger store");
    lsq_op s = st_op(a, 2'd3, "younger store");
    int base = cycle + 2;
    int r = base + 4;
    l.disp_at = base;
    s.disp_at = base;
    l.req_at = r;
    l.req_pipe = 0;
    l.req_exact = 1;
    l.exp_kind = KIND_RETRY;
    s.addr_at = r;
    s.addr_exact = 1;
    s.data_at = r - 2;
    s.data_exact = 1;
    core.push(l);
    core.push(s);
    settle();
  endtask

  // The pointer names the last store: a younger one hides an older match
  task automatic older_and_younger();
    bit [39:0] a = fresh_dw(0);
    lsq_op s1 = st_op(a, 2'd3, "older store");
    lsq_op l = ld_op(a, 2'd3, "younger store hides older");
    lsq_op s2 = st_op(a, 2'd3, "younger store");
    int base = cycle + 2;
    int r = base + 8;
    s1.disp_at = base;
    l.disp_at = base;
    s2.disp_at = base + 1;
    s1.addr_at = base + 2;
    s1.addr_exact = 1;
    s2.addr_at = base + 3;
    s2.addr_exact = 1;
    s1.data_at = base + 2;
    s2.data_at = base + 3;
    l.req_at = r;
    l.req_pipe = 1;
    l.req_exact = 1;
    l.exp_kind = KIND_NONE;
    l.exp_rex = 1;
    core.push(s1);
    core.push(l);
    core.push(s2);
    settle();

    // Older store whose address comes after the lookup
    a = fresh_dw(2);
    s1 = st_op(a, 2'd3, "late older store");
    l = ld_op(a, 2'd3, "older store address late");
    base = cycle + 2;
    r = base + 3;
    s1.disp_at = base;
    l.disp_at = base;
    s1.addr_at = r + 3;
    s1.addr_exact = 1;
    s1.data_at = base + 1;
    l.req_at = r;
    l.req_pipe = 2;
    l.req_exact = 1;
    l.exp_kind = KIND_NONE;
    l.exp_rex = 1;
    core.push(s1);
    core.push(l);
    settle();
  endtask

  // A store with the load's bank and index but another doubleword is no candidate
  task automatic hash_twin_case();
    bit [39:0] a = fresh_dw(1);
    lsq_op s = st_op(bucket_twin(a), 2'd3, "hash twin store");
    lsq_op l = ld_op(a, 2'd3, "hash twin");
    int base = cycle + 2;
    s.disp_at = base;
    l.disp_at = base;
    s.addr_at = base + 1;
    s.data_at = base + 1;
    l.req_at = base + 5;
    l.req_pipe = 0;
    l.req_exact = 1;
    l.exp_kind = KIND_NONE;
    core.push(s);
    core.push(l);
    settle();
  endtask

  // Two loads of one bank in one cycle use both table copies
  task automatic same_cycle_pair();
    bit [39:0] a = fresh_dw(2);
    lsq_op s = st_op(a, 2'd3, "pair store");
    lsq_op l0 = ld_op(a, 2'd3, "pair lane 0");
    lsq_op l1 = ld_op(a + 4, 2'd2, "pair lane 1");
    int base = cycle + 2;
    s.disp_at = base;
    l0.disp_at = base;
    l1.disp_at = base;
    s.addr_at = base + 1;
    s.data_at = base + 1;
    s.retire_at = base + 14;
    l0.req_at = base + 5;
    l0.req_pipe = 0;
    l0.req_exact = 1;
    l1.req_at = base + 5;
    l1.req_pipe = 2;
    l1.req_exact = 1;
    l0.exp_kind = KIND_FWD;
    l1.exp_kind = KIND_FWD;
    core.push(s);
    core.push(l0);
    core.push(l1);
    settle();
  endtask

  // A store drained while the load is in flight is no longer forwarded
  task automatic forward_after_drain();
    for (int k = 0; k < 8; k++) begin
      bit [39:0] a = fresh_dw(k % 4);
      lsq_op s = st_op(a, 2'd3, $sformatf("draining store %0d", k));
      lsq_op l = ld_op(a, 2'd3, $sformatf("load during drain %0d", k));
      int base = cycle + 2;
      s.disp_at = base;
      s.addr_at = base + 1;
      s.data_at = base + 1;
      core.push(s);
      step(4);
      l.disp_at = cycle + 1;
      l.req_at = cycle + 1 + k;
      l.req_pipe = k % 3;
      l.req_exact = 1;
      core.push(l);
      settle();
    end
  endtask

  // ------------------------------------------------------------------
  // Replay
  // ------------------------------------------------------------------

  task automatic test_replay();
    bit [39:0] a [4];
    lsq_op s [4];
    lsq_op l [$];
    int base = 0;

    // Single WAIT and replay
    begin
      bit [39:0] x = fresh_dw(1);
      forward_case("wait then replay", x, 2'd3, x + 2, 2'd1, -3, 20, 1, KIND_WAIT, 0);
    end

    // Replay queue full, so the seventeenth waiting load gets RETRY
    for (int b = 0; b < 4; b++) begin
      a[b] = fresh_dw(b);
      s[b] = st_op(a[b], 2'd3, $sformatf("replay store %0d", b));
    end
    base = cycle + 2;
    for (int b = 0; b < 4; b++) begin
      s[b].disp_at = base;
      s[b].addr_at = base + 1 + b / 2;
      s[b].data_at = base + 60 + 3 * b;
      s[b].data_exact = 1;
      core.push(s[b]);
    end
    for (int k = 0; k < 21; k++) begin
      lsq_op x = ld_op(a[k % 4] + 8'(8'(k) & 8'h4), 2'd2, $sformatf("replay load %0d", k));
      x.disp_at = base + 1;
      x.req_at = base + 6 + k / 3;
      x.req_pipe = k % 3;
      x.req_exact = 1;
      x.exp_kind = (k < REPLAY_ENTRIES) ? KIND_WAIT : KIND_RETRY;
      l.push_back(x);
      core.push(x);
    end
    settle();
    note("replay queue full: loads past the sixteenth got RETRY");

    // WAITs whose data comes in another order than the loads
    base = cycle + 2;
    for (int b = 0; b < 4; b++) begin
      a[b] = fresh_dw(b);
      s[b] = st_op(a[b], 2'd3, $sformatf("late store %0d", b));
      s[b].disp_at = base;
      s[b].data_at = base + 30 - 5 * b;
      s[b].data_exact = 1;
      core.push(s[b]);
    end
    for (int k = 0; k < 12; k++) begin
      lsq_op x = ld_op(a[k % 4], 2'd3, $sformatf("ordered wait %0d", k));
      x.disp_at = base + 1;
      x.req_at = base + 6 + k / 3;
      x.req_pipe = k % 3;
      x.req_exact = 1;
      x.exp_kind = KIND_WAIT;
      core.push(x);
    end
    settle();

    replay_full_cases();

    // Random traffic with slow store data keeps the replay queue busy
    core.data_delay_max = 40;
    core.pool_pct = 90;
    core.make_pool(6);
    random_traffic(3000, 0, 95);
    core.data_delay_max = 10;
  endtask

  // Stores whose data waits until the case releases it, each in the bank after the last
  function automatic void held_data_stores(int count, int base, ref lsq_op s [$]);
    s.delete();
    for (int j = 0; j < count; j++) begin
      lsq_op x = st_op(fresh_dw(j % 4), 2'd3, $sformatf("store with held data %0d", j));
      x.disp_at = base;
      x.data_at = 1 << 30;
      core.push(x);
      s.push_back(x);
    end
  endfunction

  function automatic lsq_op waiting_load(lsq_op s, int req, int pipe, int exp_kind, string name);
    lsq_op l = ld_op(s.addr, 2'd3, name);
    l.disp_at = cycle + 2;
    l.req_at = req;
    l.req_pipe = pipe;
    l.req_exact = 1;
    l.exp_kind = exp_kind;
    core.push(l);
    return l;
  endfunction

  // n loads wait, three a cycle, then three more in one cycle. Entries are taken lowest first
  // in pipe order, so the last three meet the top entries with the ones below all taken.
  task automatic replay_fill(int n);
    lsq_op s [$];
    int base = cycle + 2;
    int groups = (n + 2) / 3;
    held_data_stores(n + 3, base, s);
    for (int j = 0; j < n + 3; j++) begin
      int group = (j < n) ? j / 3 : groups + 2;
      int pipe = (j < n) ? j % 3 : j - n;
      void'(waiting_load(s[j], base + 20 + group, pipe, (j < REPLAY_ENTRIES) ? KIND_WAIT : KIND_RETRY,
                         $sformatf("fill %0d, load %0d", n, j)));
    end
    step(45);
    foreach (s[j]) s[j].data_at = cycle + 1;
    settle();
  endtask

  // A full queue with one entry freed by its replay, then one more wait and one too many
  task automatic replay_hole(int hole);
    lsq_op s [$];
    int base = cycle + 2;
    held_data_stores(REPLAY_ENTRIES + 2, base, s);
    for (int j = 0; j < REPLAY_ENTRIES; j++)
      void'(waiting_load(s[j], base + 20 + j / 3, j % 3, KIND_WAIT, $sformatf("hole %0d, fill load %0d", hole, j)));
    void'(waiting_load(s[REPLAY_ENTRIES], base + 50, hole % 3, KIND_WAIT, $sformatf("hole %0d, load into the hole", hole)));
    void'(waiting_load(s[REPLAY_ENTRIES + 1], base + 54, (hole + 1) % 3, KIND_RETRY,
                       $sformatf("hole %0d, load past the full queue", hole)));
    step(38);
    s[hole].data_at = cycle + 1;
    step(30);
    foreach (s[j]) s[j].data_at = cycle + 1;
    settle();
  endtask

  task automatic replay_full_cases();
    for (int n = 10; n < REPLAY_ENTRIES; n++) replay_fill(n);
    note("replay queue filled to 10 to 15 entries, then three waits in one cycle took the last entries in pipe order");
    for (int hole = 0; hole < REPLAY_ENTRIES; hole++) replay_hole(hole);
    note("full replay queue with each entry freed in turn: the freed entry took the next wait, and the one after got RETRY");
  endtask

  // ------------------------------------------------------------------
  // Bank conflicts, store-address pairs, full banks
  // ------------------------------------------------------------------

  // Thirty live stores in one bank, looked up on both lanes, checked and drained, so that
  // every entry up to 29 is used, then four more stores that wait for room. The case needs a
  // bank of at least 31 entries. Room is not predicted past BANK_SAFE stores, so the addresses
  // go one every three cycles into an empty queue, and the lane 1 lookups wait until the
  // checks show every address written.
  task automatic deep_bank(int bank);
    localparam int DEPTH = 30;
    lsq_op stores [DEPTH];
    lsq_op early [DEPTH];
    lsq_op prompt [DEPTH];
    lsq_op waiting [4];
    int base = cycle + 2;
    int start = 0;
    int max_loads = core.max_loads;
    int max_window = core.max_window;

    // A squashed store leaves its entry free for the fill
    begin
      lsq_op squashed = st_op(fresh_dw(bank), 2'd3, "deep store squashed");
      squashed.disp_at = base;
      squashed.hold_retire = 1;
      core.push(squashed);
      flush_at(base + 8, 0);
      settle();
    end

    // Stores, each with a load that runs ahead of its address
    core.max_loads = 128;
    core.max_window = 200;
    base = cycle + 2;
    for (int k = 0; k < DEPTH; k++) begin
      bit [39:0] a = fresh_dw(bank);
      a[39:25] = 15'(core.rng.next());
      a[32] = 1'b1;
      a = core.address_in_bank(bank, a);
      stores[k] = st_op(a, 2'd3, $sformatf("deep store %0d", k));
      stores[k].disp_at = base;
      stores[k].addr_at = base + DEPTH / 2 + 1 + 3 * k;
      stores[k].addr_exact = 1;
      stores[k].hold_retire = 1;
      early[k] = ld_op(a, 2'd3, $sformatf("deep load ahead of store %0d", k));
      early[k].disp_at = base;
      core.push(stores[k]);
      core.push(early[k]);
    end

    // Lane 0 reads each entry right after its address write, before the next one
    for (int k = 0; k < DEPTH; k++) begin
      prompt[k] = ld_op(stores[k].addr, 2'd3, $sformatf("deep lookup of store %0d, lane 0", k));
      prompt[k].disp_at = base;
      prompt[k].req_at = stores[k].addr_at + 1;
      prompt[k].req_pipe = 0;
      prompt[k].req_exact = 1;
      prompt[k].exp_kind = KIND_FWD;
      prompt[k].exp_rex = 0;
      core.push(prompt[k]);
    end
    step(DEPTH / 2 + 1);
    foreach (stores[k]) prompt[k].exp_svw = stores[k].ssn;

    // Every address is in the bank once the youngest check is answered
    start = cycle;
    while (early[DEPTH - 1].rex < 0) begin
      step();
      if (cycle - start > 2000) begin
        bench_fail("deep bank: the stores did not reach their bank");
        break;
      end
    end
    foreach (early[k])
      if (early[k].first_kind == KIND_NONE && early[k].rex != 1)
        bench_fail($sformatf("deep bank: load ahead of store %0d answered rex %0d", k, early[k].rex));

    // Pairs of loads, so that each store is also looked up on lane 1
    base = cycle + 2;
    for (int k = 0; k < DEPTH; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int target = (k + lane) % DEPTH;
        lsq_op l = ld_op(stores[target].addr, 2'd3, $sformatf("deep lookup of store %0d, lane %0d", target, lane));
        l.disp_at = base;
        l.req_at = base + 1 + k;
        l.req_pipe = lane;
        l.req_exact = 1;
        l.exp_kind = KIND_FWD;
        l.exp_svw = stores[target].ssn;
        l.exp_rex = 0;
        core.push(l);
      end
    end

    // More stores than the bank holds, whose addresses must wait for drains
    foreach (waiting[k]) begin
      waiting[k] = st_op(fresh_dw(bank), 2'd3, $sformatf("deep store %0d", DEPTH + k));
      waiting[k].disp_at = base;
      waiting[k].addr_at = base + DEPTH + 4;
      waiting[k].hold_retire = 1;
      core.push(waiting[k]);
    end
    step(DEPTH + 20);

    // Retire and drain them all
    foreach (stores[k]) stores[k].hold_retire = 0;
    foreach (waiting[k]) waiting[k].hold_retire = 0;
    settle();
    core.max_loads = max_loads;
    core.max_window = max_window;
    note($sformatf("deep bank %0d: %0d live stores forwarded on both lanes, checked and drained", bank, DEPTH));
  endtask

  task automatic test_conflict();
    int base = 0;

    for (int bank = 0; bank < 4; bank++) deep_bank(bank);

    // Three loads of one bank in one cycle
    for (int k = 0; k < 4; k++) begin
      lsq_op l [3];
      base = cycle + 2;
      for (int p = 0; p < 3; p++) begin
        int bank = (k == 3 && p == 1) ? (k + 1) % 4 : k;
        l[p] = ld_op(fresh_dw(bank), 2'd3, $sformatf("bank %0d pipe %0d", k, p));
        l[p].disp_at = base;
        l[p].req_at = base + 1;
        l[p].req_pipe = p;
        l[p].req_exact = 1;
        l[p].exp_kind = (p == 2 && k != 3) ? KIND_RETRY : KIND_NONE;
        core.push(l[p]);
      end
      settle();
    end

    // Both store pipes to one bank, retired at once (DR-3)
    for (int k = 0; k < 40; k++) begin
      bit [39:0] a0 = fresh_dw(k % 4);
      bit [39:0] a1 = fresh_dw(k % 4);
      lsq_op s0 = st_op(a0, 2'd3, "pair store older");
      lsq_op s1 = st_op(a1, 2'd3, "pair store younger");
      lsq_op l = ld_op(a1, 2'd3, "load ahead of the pair's addresses");
      base = cycle + 2;
      s0.disp_at = base;
      s1.disp_at = base;
      l.disp_at = base;
      s0.data_at = base + 1;
      s1.data_at = base + 2;
      s0.addr_at = base + 5;
      s0.addr_exact = 1;
      s1.addr_at = base + 5;
      s1.addr_exact = 1;
      l.req_at = base + 2;
      l.req_pipe = k % 3;
      l.req_exact = 1;
      l.exp_kind = KIND_NONE;
      l.exp_rex = 1;
      l.hold_check = 1;
      core.push(s0);
      core.push(s1);
      core.push(l);
      step(14);
      l.hold_check = 0;
      settle();
    end
    note("DR-3: store pairs to one bank retired at once drain in order, and the load that ran ahead of them re-executes");

    // Full bank, forty stores to bank 1 with loads between them (second review, case 1)
    base = cycle + 2;
    for (int k = 0; k < 40; k++) begin
      lsq_op s = st_op(fresh_dw(1), 2'd3, $sformatf("full bank store %0d", k));
      lsq_op l = ld_op(fresh_dw(k % 4), 2'd3, $sformatf("full bank load %0d", k));
      s.disp_at = base + k / 2;
      s.data_at = base + k / 2 + 1;
      l.disp_at = base + k / 2;
      core.push(s);
      core.push(l);
    end
    settle(8000);
    note("full bank: forty stores to one bank drained without a deadlock");

    // Random traffic crowded onto few banks
    core.pool_pct = 95;
    core.make_pool(3);
    random_traffic(3000, 0, 90);
  endtask

  // ------------------------------------------------------------------
  // Checks and re-execution
  // ------------------------------------------------------------------

  task automatic test_check();
    int base = 0;

    // DR-5, a forwarded load is not re-executed by its own store
    for (int k = 0; k < 4; k++) begin
      bit [39:0] a = fresh_dw(k);
      forward_case("forwarded load checked after its store drained", a, 2'd3, a, 2'd3, -3, -2, k % 3, KIND_FWD, 0, 20);
    end
    note("DR-5: loads that forwarded from a drained store were answered rex 0");

    // DR-1, the younger store waits for the flagged load's re-execution
    begin
      bit [39:0] a = fresh_dw(2);
      lsq_op s10 = st_op(a, 2'd3, "S10");
      lsq_op l = ld_op(a, 2'd3, "L between S10 and S11");
      lsq_op s11 = st_op(fresh_dw(3), 2'd3, "S11");
      base = cycle + 2;
      s10.disp_at = base;
      l.disp_at = base;
      s11.disp_at = base + 1;
      s10.data_at = base + 1;
      s11.data_at = base + 2;
      s10.addr_at = base + 8;
      s10.addr_exact = 1;
      s11.addr_at = base + 9;
      l.req_at = base + 3;
      l.req_pipe = 0;
      l.req_exact = 1;
      l.exp_kind = KIND_NONE;
      l.exp_rex = 1;
      core.push(s10);
      core.push(l);
      core.push(s11);
      settle();
      if (!(s11.retire_cycle >= l.commit_cycle && l.commit_cycle > 0))
        bench_fail($sformatf("DR-1: S11 retired in cycle %0d, the flagged load committed in cycle %0d",
                             s11.retire_cycle, l.commit_cycle));
      note($sformatf("DR-1: flagged load re-executed in cycle %0d, S11 retired in cycle %0d",
                     l.commit_cycle, s11.retire_cycle));
    end

    // Drain transfer in the load's request cycle (second review, R2-4)
    for (int k = 0; k < 3; k++) begin
      bit [39:0] a = fresh_dw(k + 1);
      lsq_op s = st_op(a, 2'd3, "store drained in the request cycle");
      lsq_op l = ld_op(a, 2'd3, "load in the drain cycle");
      base = cycle + 2;
      s.disp_at = base;
      s.addr_at = base + 1;
      s.data_at = base + 1;
      core.hold_drn_low_until = base + 30;
      core.push(s);
      step(2);
      l.disp_at = base + 2;
      l.req_at = base + 31;
      l.req_pipe = k;
      l.req_exact = 1;
      l.exp_kind = KIND_NONE;
      l.exp_rex = 1;
      core.push(l);
      step(2);
      l.exp_svw = s.ssn - 1;
      settle();
    end
    note("R2-4: a drain in the load's request cycle is not in its stamp, and the load re-executes");

    // Checks that meet a drain's filter write on one row (DR-4 c)
    for (int k = 0; k < 2; k++) begin
      int bank = (k == 0) ? 3 : 0;
      for (int off = -4; off <= 4; off++) begin
        check_drain_meet(bank, off, 1'b0);
        check_drain_meet(bank, off, 1'b1);
      end
    end
    note("DR-4: check bank reads met drain filter writes of the same row and index");

    // Checks in order with one waiting for its store address
    begin
      bit [39:0] a = fresh_dw(0);
      lsq_op s = st_op(a, 2'd3, "slow address");
      lsq_op l0 = ld_op(a, 2'd3, "check waits for the pointer");
      base = cycle + 2;
      s.disp_at = base;
      s.data_at = base + 1;
      s.addr_at = base + 40;
      l0.disp_at = base;
      l0.req_at = base + 2;
      core.push(s);
      core.push(l0);
      for (int k = 0; k < 8; k++) begin
        lsq_op x = ld_op(fresh_dw(k % 4), 2'd3, $sformatf("check behind %0d", k));
        x.disp_at = base + 1;
        x.req_at = base + 2 + k / 3;
        core.push(x);
      end
      settle();
    end

    // DR-2 pattern, one store and one load a cycle
    begin
      int unsigned drains0;
      int start;
      real rate;
      core.gen_mode = GEN_IDLE;
      base = cycle + 2;
      for (int k = 0; k < 600; k++) begin
        lsq_op s = st_op(fresh_dw(k % 4), 2'd3, "");
        lsq_op l = ld_op(fresh_dw((k + 2) % 4), 2'd3, "");
        s.disp_at = base + k;
        s.addr_at = base + k + 1;
        s.data_at = base + k + 1;
        l.disp_at = base + k;
        core.push(s);
        core.push(l);
      end
      step(150);
      drains0 = ref_model.stat_drains;
      start = cycle;
      step(400);
      rate = real'(ref_model.stat_drains - drains0) / real'(cycle - start);
      settle();
      $display("FIGURE check_stores_per_cycle %0.3f", rate);
      note($sformatf("DR-2: store-load pattern drained %0.3f stores a cycle", rate));
      if (rate < 0.95) bench_fail($sformatf("DR-2: store-load pattern drains only %0.3f stores a cycle", rate));
    end

    // Random traffic with many stores to the same doublewords
    core.pool_pct = 90;
    core.make_pool(5);
    core.store_pct = 45;
    random_traffic(3000, 0, 80);
  endtask

  // A load's check reads its bank near the edge at which a drain writes the filter
  task automatic check_drain_meet(int bank, int offset, bit same_index);
    bit [39:0] a = fresh_dw(bank);
    bit [39:0] sa = same_index ? bucket_twin(a) : row_mate(a);
    lsq_op s = st_op(sa, 2'd3, "filter writer");
    lsq_op l = ld_op(a, 2'd3, "check meets drain");
    int base = cycle + 2;
    l.disp_at = base;
    s.disp_at = base;
    l.req_at = base + 1;
    l.req_pipe = 0;
    l.req_exact = 1;
    l.check_at = base + 30 + offset;
    s.addr_at = base + 2;
    s.data_at = base + 2;
    s.hold_retire = 1;
    core.push(l);
    core.push(s);
    step(20);
    s.retire_at = base + 30 - 3;
    s.hold_retire = 0;
    settle();
  endtask

  // Store n+1 at A drains while the check of a load at B (A with index bits flipped, so the
  // same bank and filter row) reads that row. The store is in the load's window but not at its
  // index, and B's filter entry stays at 0, so rex is 0. The control loads at A itself and
  // gets rex 1. Its store address comes after the load, so that the load gets NONE there too.
  task automatic row_drain_check(int bank, int offset, int flip, bit control = 1'b0);
    bit [39:0] a = fresh_dw(bank);
    bit [39:0] b = a ^ (40'(flip) << 7);
    lsq_op s = st_op(a, 2'd3, "store drained into the row");
    lsq_op l = ld_op(control ? a : b, 2'd3, $sformatf("row drain, index ^ %0d, answer at V+2%s%0d", control ? 0 : flip,
                                                     (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
    int t = cycle + 2;
    int retire = t + 20;
    bit [15:0] window_start = cmt_ssn;

    if (bank_of(b) != bank || bank_of(a) != bank || row_of(b) != row_of(a) || index_of(b) != (index_of(a) ^ flip))
      bench_fail($sformatf("row drain case: %h and %h are not neighbours in one filter row of bank %0d", a, b, bank));

    s.disp_at = t;
    s.addr_at = control ? t + 5 : t + 1;
    s.addr_exact = 1;
    s.data_at = t + 1;
    s.data_exact = 1;
    s.retire_at = retire;
    l.disp_at = t;
    l.req_at = t + 4;
    l.req_pipe = 0;
    l.req_exact = 1;
    l.exp_kind = KIND_NONE;
    l.exp_svw = int'(window_start);
    l.exp_rex = control ? 1 : 0;

    // Retired in cycle c, the store shows on drn_* in V = c+4 and writes its filter entry at the
    // edge that ends V-1. A check presented in k reads its bank at the edge that ends k+2.
    l.check_at = retire + 1 + offset;
    core.push(s);
    core.push(l);
    settle();

    if (ref_model.st[s.ssn].xfer != retire + 4 || l.chk_cycle != retire + 1 + offset)
      bench_fail($sformatf("row drain case: drain in cycle %0d and check in cycle %0d, planned %0d and %0d",
                           ref_model.st[s.ssn].xfer, l.chk_cycle, retire + 4, retire + 1 + offset));
    note($sformatf("store %0d drained in cycle %0d, check of ssn %0d svw %0d answered rex %0d", s.ssn,
                   ref_model.st[s.ssn].xfer, l.ssn, l.svw, l.rex));
  endtask

  task automatic test_drain_check_row();
    for (int k = 0; k < 16; k++) begin
      lsq_op s = st_op(fresh_dw(k % 4), 2'd3, "store ahead of the row cases");
      s.disp_at = cycle + 2;
      core.push(s);
    end
    settle();
    if (cmt_ssn !== 16'd16) bench_fail($sformatf("cmt_ssn %0d before the row cases, expected 16", cmt_ssn));

    // Store 17 and the check that reads its row at the drain's filter write edge
    row_drain_check(1, 0, 1);
    for (int bank = 0; bank < 4; bank++)
      if (bank != 1) row_drain_check(bank, 0, 1);
    row_drain_check(0, 0, 2);
    row_drain_check(3, 0, 3);

    // Check answers from V-2 to V+6
    for (int offset = -4; offset <= 4; offset++)
      if (offset != 0) row_drain_check((offset + 4) % 4, offset, 1);

    row_drain_check(2, 0, 1, 1'b1);
    note("checks that met a drain to another index of their filter row were answered rex 0");
  endtask

  // ------------------------------------------------------------------
  // Flush
  // ------------------------------------------------------------------

  task automatic flush_at(int c, int pos);
    core.flush_at = c;
    core.flush_pos = pos;
  endtask

  task automatic test_flush();
    int base = 0;

    play_case("tests/cases/flush_retire_boundary.txt");
    play_case("tests/cases/flush_sta_queue_head.txt");

    // Loads in every stage and in the replay queue when the flush comes (second review, case 2)
    for (int f_off = 0; f_off <= 9; f_off++) begin
      lsq_op keep [$];
      bit [39:0] a = fresh_dw(f_off % 4);
      lsq_op s = st_op(a, 2'd3, "slow store");
      base = cycle + 2;
      s.disp_at = base;
      s.addr_at = base + 1;
      s.data_at = base + 25;
      core.push(s);
      for (int k = 0; k < 24; k++) begin
        bit [39:0] x = (k % 4 == 0) ? a : fresh_dw(k % 4);
        lsq_op l = ld_op(x, 2'd3, $sformatf("flushed stream %0d", k));
        l.disp_at = base + 1;
        l.req_at = base + 4 + k / 3;
        l.req_pipe = k % 3;
        l.req_exact = 1;
        core.push(l);
      end
      step(4);
      flush_at(base + 6 + f_off, 1 + 12);
      settle();
    end
    note("second review case 2: a flush cancelled every load in stages 0 to 6 and emptied the replay queue");

    // DR-6, squashed store data in flight and in cycles f and f+1
    for (int f_off = -2; f_off <= 1; f_off++) begin
      lsq_op old [4];
      lsq_op keep;
      bit [39:0] a = fresh_dw(1);
      base = cycle + 2;
      keep = st_op(fresh_dw(0), 2'd3, "survivor");
      keep.disp_at = base;
      keep.addr_at = base + 1;
      keep.data_at = base + 1;
      core.push(keep);
      for (int k = 0; k < 4; k++) begin
        old[k] = st_op(a, 2'd3, $sformatf("squashed store %0d", k));
        old[k].disp_at = base;
        old[k].data_at = base + 8 + f_off + k - 1;
        old[k].data_exact = 1;
        old[k].leak_data = 1;
        core.push(old[k]);
      end
      core.flush_leak = 1;
      step(3);
      flush_at(base + 8, 1);
      step(12);
      core.flush_leak = 0;
      begin
        lsq_op fresh_store = st_op(a, 2'd3, "store reusing the SSN");
        lsq_op l = ld_op(a, 2'd3, "load after the flush");
        int b2 = cycle + 2;
        fresh_store.disp_at = b2;
        fresh_store.addr_at = b2 + 1;
        fresh_store.data_at = b2 + 12;
        fresh_store.data_exact = 1;
        l.disp_at = b2;
        l.req_at = b2 + 4;
        l.req_pipe = 0;
        l.req_exact = 1;
        l.exp_kind = KIND_WAIT;
        core.push(fresh_store);
        core.push(l);
      end
      settle();
    end
    note("DR-6: store data of squashed stores in flight and in cycles f and f+1 was dropped");

    // Checks in the queue and in the banks when the flush comes (second review, case 3)
    for (int f_off = 0; f_off <= 7; f_off++) begin
      base = cycle + 2;
      for (int k = 0; k < 15; k++) begin
        lsq_op l = ld_op(fresh_dw(k % 4), 2'd3, $sformatf("checked load %0d", k));
        l.disp_at = base;
        l.req_at = base + 1 + k / 3;
        l.check_at = base + 12;
        core.push(l);
      end
      step(4);
      flush_at(base + 12 + f_off, 10);
      settle();
    end
    note("second review case 3: a flush dropped the checks in the queue and in the banks and returned their credit");

    // Store addresses in the queue and in flight, and a second flush one cycle later
    for (int f_off = 0; f_off <= 3; f_off++) begin
      base = cycle + 2;
      for (int k = 0; k < 12; k++) begin
        lsq_op s = st_op(fresh_dw((k / 2) % 2), 2'd3, $sformatf("queued store %0d", k));
        s.disp_at = base + k / 2;
        s.addr_at = base + 1 + k / 2;
        s.data_at = base + 2 + k;
        core.push(s);
      end
      step(4);
      flush_at(base + 6 + f_off, 4);
      step(8 + f_off);
      if (f_off == 3) begin
        core.flush_at = cycle + 1;
        core.flush_pos = 1;
        step(1);
        core.flush_at = cycle + 1;
        core.flush_pos = 0;
      end
      settle();
    end
    note("flush dropped store addresses in the queue and in flight, and a flush in cycle f+1 acted one cycle later");

    // A surviving store address presented around the flush reaches its bank on time: an older
    // load of the same bank and index then finds it (NONE) instead of meeting its write (RETRY).
    for (int s_off = -1; s_off <= 1; s_off++) begin
      bit [39:0] a = fresh_dw(3);
      lsq_op l = ld_op(a, 2'd3, $sformatf("load after flush, store address at f%s%0d", (s_off < 0) ? "-" : "+",
                                          (s_off < 0) ? -s_off : s_off));
      lsq_op s = st_op(bucket_twin(a), 2'd3, "surviving store");
      lsq_op gone = st_op(fresh_dw(0), 2'd3, "squashed store");
      int f;
      base = cycle + 2;
      f = base + 4;
      l.disp_at = base;
      s.disp_at = base;
      gone.disp_at = base;
      s.addr_at = f + s_off;
      s.addr_exact = 1;
      s.data_at = base + 1;
      l.req_at = f + 1 + ((s_off > 0) ? s_off : 0);
      l.req_pipe = 1;
      l.req_exact = 1;
      l.exp_kind = KIND_NONE;
      core.push(l);
      core.push(s);
      core.push(gone);
      flush_at(f, 2);
      settle();
    end
    note("store addresses presented around a flush reached their banks at the usual edge");

    // Stores dispatched in the flush cycle are dropped, and allocation restarts after flush_ssn
    for (int k = 0; k < 2; k++) begin
      lsq_op keep = st_op(fresh_dw(2), 2'd3, "kept store");
      lsq_op late [2];
      base = cycle + 2;
      keep.disp_at = base;
      core.push(keep);
      for (int n = 0; n < 2; n++) begin
        late[n] = st_op(fresh_dw(n), 2'd3, "store dispatched in the flush cycle");
        late[n].disp_at = base + 4;
        core.push(late[n]);
      end
      core.dispatch_in_flush = 1;
      flush_at(base + 4, 1);
      step(8);
      core.dispatch_in_flush = 0;
      settle();
    end
    note("stores dispatched in the flush cycle were dropped and disp_ssn restarted after flush_ssn");

    flush_entry_cases();

    // Random traffic with frequent flushes
    core.make_pool(8);
    random_traffic(4000, 150, 85);
  endtask

  // A squashed store in each entry of one bank in turn. The bank fills its lowest free entry,
  // and held stores take the entries below, so round k squashes entry k. Once the flush has
  // released the entry, a new store takes the squashed SSN at another index, and a load at the
  // squashed doubleword with that SSN must get NONE. An entry that the flush left valid would
  // still match the old pointer and forward the new store's data, and the drain of the new
  // store would find both entries.
  task automatic flush_every_entry(int bank);
    localparam int LAST = 29;
    lsq_op kept [$];
    for (int entry = 0; entry <= LAST; entry++) begin
      lsq_op squashed [$];
      int base = cycle + 2;
      int pos = -1;

      // The last round puts two stores into entries 29 and 30, one cycle apart
      for (int n = 0; n < ((entry == LAST) ? 2 : 1); n++) begin
        bit [39:0] a = fresh_dw(bank);
        lsq_op s;
        a[37] = 1'b1;
        s = st_op(a, 2'd3, $sformatf("store squashed in entry %0d of bank %0d", entry + n, bank));
        s.disp_at = base;
        s.addr_at = base + 1 + n;
        s.data_at = base + 1;
        s.hold_retire = 1;
        core.push(s);
        squashed.push_back(s);
      end
      step(9);
      foreach (core.win[i]) if (core.win[i] == squashed[0]) pos = i;
      if (pos < 0 || squashed[$].addr_cycle < 0) begin
        bench_fail($sformatf("flush entry case, bank %0d entry %0d: the store to squash is not in place", bank, entry));
        break;
      end
      flush_at(cycle + 1, pos);
      step(4);

      base = cycle + 2;
      foreach (squashed[n]) begin
        lsq_op s = st_op(fresh_dw(bank), 2'd3, $sformatf("store reusing the SSN of entry %0d", entry + n));
        lsq_op l = ld_op(squashed[n].addr, 2'd3, $sformatf("load at the doubleword squashed in entry %0d of bank %0d",
                                                           entry + n, bank));
        s.disp_at = base;
        s.addr_at = base + 1;
        s.data_at = base + 1;
        s.hold_retire = 1;
        l.disp_at = base;
        l.req_at = base + 6 + n;
        l.req_pipe = (entry + n) % 3;
        l.req_exact = 1;
        l.exp_kind = KIND_NONE;
        core.push(s);
        core.push(l);
        kept.push_back(s);
      end
      step(18);
    end

    foreach (kept[k]) kept[k].hold_retire = 0;
    settle(8000);
    note($sformatf("bank %0d: stores squashed in entries 0 to 30 left no candidate for the stores that took their SSNs",
                   bank));
  endtask

  task automatic flush_entry_cases();
    for (int bank = 0; bank < 4; bank++) flush_every_entry(bank);
  endtask

  // ------------------------------------------------------------------
  // Wrap
  // ------------------------------------------------------------------

  task automatic test_wrap();
    play_case("tests/cases/wrap_hold_requests.txt");
    start_counters();
    set_wrap(40);
    apb_expect(REG_WRAP, 32'd40);
    core.make_pool(6);
    core.gen_mode = GEN_RANDOM;
    core.drn_mode = DRN_RANDOM;
    core.drn_ready_pct = 90;
    while (core.wraps < 3 && cycle < 40000) step();
    note($sformatf("DR-7: %0d wraps, dispatch held for %0d offers while disp_hold was high", core.wraps,
                   core.held_offers));
    core.gen_mode = GEN_IDLE;
    settle();

    // Values below 8 read back as written and act as 8
    set_wrap(3);
    apb_expect(REG_WRAP, 32'd3);
    ref_model.set_wrap(3, cycle);
    core.gen_mode = GEN_RANDOM;
    begin
      int wraps_before = core.wraps;
      while (core.wraps < wraps_before + 3 && cycle < 50000) step();
    end
    core.gen_mode = GEN_IDLE;
    settle();

    // After a restart a load carries ssn 0 and finds nothing from before the wrap. The wrap
    // point leaves room for exactly the nineteen stores below.
    set_wrap(int'(ref_model.last_alloc) + 20);
    begin
      bit [39:0] a = fresh_dw(2);
      lsq_op s;
      int wraps_before = core.wraps;
      for (int k = 0; k < 19; k++) begin
        s = st_op((k == 18) ? a : fresh_dw(k % 4), 2'd3, $sformatf("store before wrap %0d", k));
        s.disp_at = cycle + 2 + k;
        core.push(s);
      end
      while (core.wraps == wraps_before && cycle < 60000) step();
      begin
        lsq_op l = ld_op(a, 2'd3, "load after the restart");
        lsq_op s1 = st_op(a, 2'd3, "first store after the restart");
        lsq_op l2 = ld_op(a, 2'd3, "load after the first store");
        l.exp_kind = KIND_NONE;
        l.exp_svw = 0;
        l.exp_rex = 0;
        l2.req_at = cycle + 8;
        l2.exp_kind = KIND_FWD;
        s1.addr_at = cycle + 2;
        s1.data_at = cycle + 2;
        core.push(l);
        core.push(s1);
        core.push(l2);
      end
      settle();
    end
    note("DR-7: loads after the restart carried ssn 0 and saw no store from before the wrap");

    set_wrap(65535);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic test_core_reset();
    for (int k = 0; k < 3; k++) begin
      int low = (k == 0) ? 300 : (k == 1) ? 40 : 16;
      core.make_pool(6);
      core.gen_mode = GEN_RANDOM;
      core.flush_per_10k = 60;
      core.drn_mode = DRN_RANDOM;
      step(300 + 97 * k);
      if (k == 0) set_wrap(30000);
      step(20);

      // Reset in mid-traffic with requests still offered
      garbage = 1'b1;
      fork
        if (k == 1) reset_during_access(low);
        else core_reset(low);
        if (k == 0) begin
          bit [31:0] data;
          repeat (4) @(posedge apb_pclk);
          apb_read(REG_CTRL, data, 1'b1);
          apb_write(REG_WRAP, 32'd100, 1'b1);
          apb_read(REG_STATUS, data, 1'b1);
          apb_expect(REG_ID, ID_VALUE);
        end
      join
      ref_model.set_wrap(65535, cycle);
      note($sformatf("DR-8: core reset for %0d cycles in mid-traffic, ready and credit outputs fell at once", low));
      core.gen_mode = GEN_IDLE;
      core.flush_per_10k = 0;
      first_cycle_access();
      wait_ready();
      garbage = 1'b0;
      settle();
      apb_expect(REG_WRAP, 32'hFFFF);
      apb_expect(REG_CTRL, 32'h0);
      apb_expect(REG_CNT_LOADS, 32'h0);
    end
    core.drn_mode = DRN_HIGH;
    check_registers_idle();
  endtask

  // Loads, dispatch and store address and data queued for the first ready cycle
  task automatic first_cycle_access();
    lsq_op s0 = st_op(fresh_dw(0), 2'd3, "first store");
    lsq_op s1 = st_op(fresh_dw(1), 2'd3, "second store");
    lsq_op l [3];
    for (int p = 0; p < 3; p++) begin
      l[p] = ld_op(fresh_dw(p + 1), 2'd3, $sformatf("first load %0d", p));
      l[p].exp_kind = KIND_NONE;
      l[p].exp_svw = 0;
      core.push(l[p]);
    end
    core.push(s0);
    core.push(s1);
  endtask

  task automatic apb_reset(int low_cycles);
    @(posedge apb_pclk);
    #1.3;
    apb_presetn = 1'b0;
    #0.1;
    if (apb_pready !== 1'b0) bench_fail("apb_pready not low right after apb_presetn fell");
    repeat (low_cycles) begin
      @(posedge apb_pclk);
      #0.5;
      if (apb_pready !== 1'b0) bench_fail("apb_pready high during APB reset");
    end
    #1.0;
    apb_presetn = 1'b1;
  endtask

  task automatic test_apb_reset();
    set_wrap(50000);
    start_counters();
    apb_write(REG_CTRL, 32'h1);
    core.make_pool(6);
    core.gen_mode = GEN_RANDOM;
    core.flush_per_10k = 40;
    core.drn_mode = DRN_RANDOM;
    for (int k = 0; k < 3; k++) begin
      step(400 + 131 * k);

      // A select held through the reset gets no ready
      apb_paddr = REG_STATUS;
      apb_pwrite = 1'b0;
      apb_psel = 1'b1;
      apb_reset(5 + k);
      apb_psel = 1'b0;

      // The first access after the reset ends
      begin
        bit [31:0] data;
        bit err;
        int waits;
        apb_access(1'b0, REG_WRAP, 32'h0, data, err, waits);
        if (err !== 1'b0 || data !== 32'd50000 || waits > 16)
          bench_fail($sformatf("first APB access after the reset: WRAP %0d pslverr %b after %0d wait states", data,
                               err, waits));
      end
      apb_expect(REG_CTRL, 32'h1);
      note("APB reset in mid-traffic: the core kept running and its settings, the first access after it worked");
    end
    core.gen_mode = GEN_IDLE;
    core.flush_per_10k = 0;
    core.drn_mode = DRN_HIGH;
    settle(6000);
    check_counters();
    set_wrap(65535);
    check_registers_idle();
  endtask

  // ------------------------------------------------------------------
  // APB with the core held in reset
  // ------------------------------------------------------------------

  // One access while the core is in reset, judged in four states so that an unknown answer
  // fails. Its setup phase is sampled at the start-th apb_pclk edge after the call.
  task automatic held_access(input bit write, input bit [11:0] addr, input int start = 1);
    logic [31:0] data;
    logic err;
    int waits;
    repeat (start - 1) @(posedge apb_pclk);
    apb_transfer(write, addr, 32'h0000_0101, data, err, waits);
    if (addr == REG_ID) begin
      if (data !== ID_VALUE || err !== 1'b0)
        bench_fail($sformatf("ID read with the core in reset: %h, pslverr %b", data, err));
    end else if (err !== 1'b1 || data !== 32'h0 || waits > 16) begin
      bench_fail($sformatf("APB %s of %h with the core in reset: prdata %h, pslverr %b after %0d wait states",
                           write ? "write" : "read", addr, data, err, waits));
    end
  endtask

  // Power-up with rst_n low and clk stopped, so that the core side of the APB interface
  // never sees a clock edge until the accesses are over
  task automatic apb_core_held_power_up();
    bit [11:0] target [3] = '{REG_CTRL, REG_STATUS, REG_WRAP};
    int start [3] = '{1, 2, 4};

    clk_held = 1'b1;
    apb_presetn = 1'b0;

    // The synchronizers' asynchronous clear acts on an edge in simulation, and no clk
    // edge comes, so rst_n falls once at power-up. An unknown start value would give no
    // edge in a two-state simulator.
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    repeat (6) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    held_access(1'b0, REG_CTRL);
    held_access(1'b0, REG_STATUS);
    held_access(1'b1, REG_WRAP);
    held_access(1'b0, REG_ID);
    held_access(1'b1, REG_CTRL);
    held_access(1'b0, REG_WRAP);

    // APB resets, each followed by one access in its first cycles and one later
    foreach (start[i]) begin
      foreach (target[j]) begin
        bit [11:0] later = target[(j + 1) % 3];
        if (start[i] == 4) held_access(1'b0, REG_ID);
        apb_reset(5);
        held_access(target[j] == REG_WRAP, target[j], start[i]);
        held_access(later == REG_WRAP, later);
      end
    end
    note("APB accesses with clk stopped and the core in reset completed, ID as usual and the rest with pslverr");

    clk_held = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    wait_ready();
    step(2);
  endtask

  // The writes made during the reset were ignored
  task automatic test_apb_core_held();
    apb_expect(REG_WRAP, 32'hFFFF);
    apb_expect(REG_CTRL, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // rst_n edges inside an APB access
  // ------------------------------------------------------------------

  // A read with rst_n falling offset ns after apb_psel rises. The short reset lasts exactly
  // as long as core_reset(4), so it can be over before the APB side samples rst_n. The long
  // one lasts until the read has completed.
  task automatic read_across_reset(input bit [11:0] addr, input real offset, input bit short_reset,
                                   output logic [31:0] data, output logic err, output int waits);
    fork
      apb_transfer(1'b0, addr, 32'h0, data, err, waits);
      begin
        wait (apb_psel === 1'b1);
        #(offset);
        rst_n = 1'b0;
        #(4 * period_ns);
        if (short_reset) rst_n = 1'b1;
      end
    join
    rst_n = 1'b1;
  endtask

  // Undisturbed read, timed from apb_psel rising to the master's return
  task automatic timed_read(input bit [11:0] addr, output realtime span);
    bit [31:0] data;
    realtime start = 0;
    fork
      apb_read(addr, data, addr != REG_CTRL);
      begin
        wait (apb_psel === 1'b1);
        start = $realtime;
      end
    join
    span = $realtime - start;
  endtask

  // Reads of addr with the fall of rst_n stepped over the whole access. A read of an offset
  // without a register must end with pslverr and prdata 0 either way. CTRL, 1 before each
  // read, may give 1, or 0 with pslverr, and after a short reset also 0 without pslverr.
  task automatic reset_edge_sweep(input bit [11:0] addr, input bit short_reset, input real span,
                                  inout int points, inout int misses);
    string reset_kind = short_reset ? "a 4-cycle reset" : "rst_n low to the end";
    int with_error = 0;
    int kept = 0;
    int cleared = 0;
    int wrong = 0;
    int max_waits = 0;
    real offset;
    logic [31:0] data;
    logic err;
    int waits;

    for (int k = 0; k <= int'(span); k++) begin
      offset = real'(k);
      read_across_reset(addr, offset, short_reset, data, err, waits);
      if (waits > max_waits) max_waits = waits;
      if (waits <= 16 && err === 1'b1 && data === 32'h0) with_error++;
      else if (addr == REG_CTRL && waits <= 16 && err === 1'b0 && data === 32'h1) kept++;
      else if (addr == REG_CTRL && short_reset && waits <= 16 && err === 1'b0 && data === 32'h0) cleared++;
      else begin
        wrong++;
        note($sformatf("MISS: read of %h, %s falling at %0.1f ns: prdata %h, pslverr %b after %0d wait states",
                       addr, reset_kind, offset, data, err, waits));
      end

      // Back to CTRL 1 with the model following the reset
      ref_model.set_wrap(65535, cycle);
      ref_model.clear_counters();
      wait_ready();
      apb_write(REG_CTRL, 32'h1);
      ref_model.count_enable = 1'b1;
    end

    points += int'(span) + 1;
    misses += wrong;
    note($sformatf("read of %h, %s, %0d falls, 0 to %0d ns: %0d pslverr, %0d read 1, %0d read 0, %0d wrong",
                   addr, reset_kind, int'(span) + 1, int'(span), with_error, kept, cleared, wrong));
    note($sformatf("read of %h, %s: at most %0d wait states", addr, reset_kind, max_waits));
  endtask

  task automatic test_apb_reset_edge();
    bit [11:0] target [2] = '{12'h100, REG_CTRL};
    realtime longest = 0;
    realtime span;
    int points = 0;
    int misses = 0;

    apb_write(REG_CTRL, 32'h1);
    ref_model.count_enable = 1'b1;

    // Longest undisturbed access, over several phases of clk
    repeat (4) begin
      foreach (target[i]) begin
        timed_read(target[i], span);
        if (span > longest) longest = span;
      end
    end
    note($sformatf("undisturbed reads of 100 and CTRL take up to %0.1f ns from apb_psel rising", longest));

    // Every 1 ns from apb_psel rising to 5 ns past the longest access
    foreach (target[i]) begin
      reset_edge_sweep(target[i], 1'b0, longest + 5.0, points, misses);
      reset_edge_sweep(target[i], 1'b1, longest + 5.0, points, misses);
    end

    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_WRAP, 32'hFFFF);
    check_counters();
    if (misses > 0) bench_fail($sformatf("%0d of %0d reads across a fall of rst_n answered wrongly", misses, points));
  endtask

  // ------------------------------------------------------------------
  // Random runs
  // ------------------------------------------------------------------

  task automatic test_random();
    start_counters();
    core.make_pool(4 + seed % 8);
    core.store_pct = 25 + 10 * (seed % 3);
    core.data_delay_max = 4 + 8 * (seed % 3);
    core.addr_delay_max = 2 + 3 * (seed % 4);
    core.check_delay_max = 1 + seed % 3;
    core.retire_pct = 50 + 15 * (seed % 3);
    if (seed % 2 == 0) set_wrap(200 + 50 * seed);
    random_traffic(18000, 20 + 15 * (seed % 3), 70 + 10 * (seed % 3));
    check_counters();
    if (seed % 2 == 0) set_wrap(65535);
  endtask

  // ------------------------------------------------------------------
  // Cases from the protocol models
  // ------------------------------------------------------------------

  // Lines of the case being played, with cycles counted from its first ready cycle
  int        case_event_cycle [$];
  string     case_event_text [$];
  int        case_expect_kind [$];
  int        case_expect_cycle [$];
  string     case_expect_text [$];
  bit        case_expect_met [$];
  bit        case_active = 0;
  int        case_base = -1;
  int        case_end = 0;
  bit        case_drn_ready = 1'b1;
  string     case_name = "";
  int        case_tag_svw [128];
  string     case_apb_reg = "";
  bit [31:0] case_apb_data = 0;

  localparam int EXPECT_AT = 0;
  localparam int EXPECT_BY = 1;
  localparam int EXPECT_NEVER = 2;

  function automatic void split_words(string text, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte ch = text.getc(i);
      if (ch == "#") break;
      // Whitespace by code, because one simulator reads the escape for a carriage return as the letter r
      if (ch == " " || ch == 8'd9 || ch == 8'd10 || ch == 8'd13) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(ch)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic bit [63:0] case_number(string text);
    bit [63:0] value = 0;
    bit hex = text.len() > 2 && text.substr(0, 1) == "0x";
    for (int i = hex ? 2 : 0; i < text.len(); i++) begin
      byte ch = text.getc(i);
      if (ch == "_") continue;
      if (hex) begin
        if (ch >= "0" && ch <= "9") value = (value << 4) | 64'(ch - "0");
        else if (ch >= "a" && ch <= "f") value = (value << 4) | 64'(ch - "a" + 10);
        else if (ch >= "A" && ch <= "F") value = (value << 4) | 64'(ch - "A" + 10);
      end else begin
        value = value * 10 + 64'(ch - "0");
      end
    end
    return value;
  endfunction

  // Value of key=value in a list of words
  function automatic bit case_field(string words [$], string key, output string value);
    foreach (words[i]) begin
      if (words[i].len() > key.len() && words[i].substr(0, key.len()) == {key, "="}) begin
        value = words[i].substr(key.len() + 1, words[i].len() - 1);
        return 1;
      end
    end
    value = "";
    return 0;
  endfunction

  function automatic bit [63:0] case_value(string words [$], string key);
    string text;
    void'(case_field(words, key, text));
    return case_number(text);
  endfunction

  function automatic int kind_code(string text);
    case (text)
      "NONE":  return KIND_NONE;
      "FWD":   return KIND_FWD;
      "WAIT":  return KIND_WAIT;
      "RETRY": return KIND_RETRY;
      default: return -1;
    endcase
  endfunction

  task automatic load_case(string path);
    int fd;
    int previous = 0;
    string line;
    string words [$];
    case_event_cycle.delete();
    case_event_text.delete();
    case_expect_kind.delete();
    case_expect_cycle.delete();
    case_expect_text.delete();
    case_expect_met.delete();
    case_end = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_fail($sformatf("case file %s cannot be read", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      split_words(line, words);
      if (words.size() == 0) continue;
      if (words[0] == "never") begin
        case_expect_kind.push_back(EXPECT_NEVER);
        case_expect_cycle.push_back(-1);
        void'(words.pop_front());
      end else begin
        int kind = EXPECT_AT;
        int at;
        string when;
        bit expect_line = words[0] == "expect";
        if (expect_line) begin
          void'(words.pop_front());
          if (words[0] == "by") begin
            kind = EXPECT_BY;
            void'(words.pop_front());
          end
        end
        when = words.pop_front();
        at = (when.getc(0) == "+") ? previous + int'(case_number(when.substr(1, when.len() - 1))) :
                                     int'(case_number(when));
        previous = at;
        if (at > case_end) case_end = at;
        if (!expect_line) begin
          string text = "";
          foreach (words[i]) text = {text, words[i], " "};
          case_event_cycle.push_back(at);
          case_event_text.push_back(text);
          continue;
        end
        case_expect_kind.push_back(kind);
        case_expect_cycle.push_back(at);
      end
      begin
        string text = "";
        foreach (words[i]) text = {text, words[i], " "};
        case_expect_text.push_back(text);
        case_expect_met.push_back(1'b0);
      end
    end
    $fclose(fd);
  endtask

  // Inputs of one case cycle
  function automatic void case_cycle(lsq_out_t o, ref lsq_in_t in);
    int k;
    string words [$];
    string text;
    core.clear_inputs(in);
    if (case_base < 0) begin
      if (o.lsq_ready !== 1'b1) return;
      case_base = cycle;
    end
    k = cycle - case_base;
    for (int i = 0; i < case_event_cycle.size(); i++) begin
      string port;
      if (case_event_cycle[i] != k) continue;
      split_words(case_event_text[i], words);
      port = words[0];
      if (port == "disp") in.disp_st_count = 2'(case_value(words, "count"));
      else if (port == "cmt") in.cmt_st_count = 2'(case_value(words, "count"));
      else if (port == "idle") in.cmt_idle = case_value(words, "value") != 0;
      else if (port == "flush") begin
        in.flush_valid = 1'b1;
        in.flush_ssn = 16'(case_value(words, "ssn"));
      end else if (port == "drn_ready") case_drn_ready = case_value(words, "value") != 0;
      else if (port == "std") begin
        in.std_valid = 1'b1;
        in.std_ssn = 16'(case_value(words, "ssn"));
        in.std_data = case_value(words, "data");
        in.std_mask = 8'(case_value(words, "mask"));
      end else if (port == "apb") begin
        void'(case_field(words, "reg", case_apb_reg));
        case_apb_data = 32'(case_value(words, "data"));
      end else if (port.len() == 3 && port.substr(0, 1) == "ld") begin
        int p = port.getc(2) - "0";
        in.ld_valid[p] = 1'b1;
        in.ld_tag[p] = 7'(case_value(words, "tag"));
        in.ld_addr[p] = 40'(case_value(words, "addr"));
        in.ld_size[p] = 2'(case_value(words, "size"));
        in.ld_ssn[p] = 16'(case_value(words, "ssn"));
      end else if (port.len() == 4 && port.substr(0, 2) == "sta") begin
        int q = port.getc(3) - "0";
        in.sta_valid[q] = 1'b1;
        in.sta_addr[q] = 40'(case_value(words, "addr"));
        in.sta_size[q] = 2'(case_value(words, "size"));
        in.sta_ssn[q] = 16'(case_value(words, "ssn"));
      end else if (port.len() == 4 && port.substr(0, 2) == "chk") begin
        int r = port.getc(3) - "0";
        bit [39:0] addr = 40'(case_value(words, "addr"));
        in.chk_valid[r] = 1'b1;
        in.chk_addr[r] = addr[39:3];
        in.chk_tag[r] = 7'(case_value(words, "tag"));
        in.chk_ssn[r] = 16'(case_value(words, "ssn"));
        void'(case_field(words, "svw", text));
        in.chk_svw[r] = (text == "result") ? 16'(case_tag_svw[in.chk_tag[r]]) : 16'(case_number(text));
      end else begin
        bench_fail($sformatf("case %s: unknown port %s", case_name, port));
      end
    end
    in.drn_ready = case_drn_ready;
  endfunction

  // One output named in an expect or never line, as seen in this cycle
  function automatic bit case_output_matches(string text, lsq_out_t o);
    string words [$];
    string name;
    string value;
    split_words(text, words);
    name = words[0];
    if (name.len() == 7 && name.substr(0, 1) == "ld" && name.substr(4, 6) == "rsp") begin
      int p = name.getc(2) - "0";
      if (o.ld_valid[p] !== 1'b1) return 0;
      if (case_field(words, "tag", value) && o.ld_tag[p] != 7'(case_number(value))) return 0;
      if (case_field(words, "kind", value)) begin
        bit any = 0;
        string part = "";
        for (int i = 0; i <= value.len(); i++) begin
          if (i == value.len() || value.getc(i) == "|") begin
            if (kind_code(part) == int'(o.ld_kind[p])) any = 1;
            part = "";
          end else begin
            part = {part, string'(value.getc(i))};
          end
        end
        if (!any) return 0;
      end
      if (case_field(words, "data", value) && o.ld_data[p] != case_number(value)) return 0;
      if (case_field(words, "svw", value) && o.ld_svw[p] != 16'(case_number(value))) return 0;
      return 1;
    end
    if (name == "rpl") begin
      if (o.rpl_valid !== 1'b1) return 0;
      if (case_field(words, "tag", value) && o.rpl_tag != 7'(case_number(value))) return 0;
      if (case_field(words, "data", value) && o.rpl_data != case_number(value)) return 0;
      return 1;
    end
    if (name == "drn") begin
      if (o.drn_valid !== 1'b1) return 0;
      if (case_field(words, "addr", value) && o.drn_addr != 37'(case_number(value) >> 3)) return 0;
      if (case_field(words, "data", value) && o.drn_data != case_number(value)) return 0;
      if (case_field(words, "mask", value) && o.drn_mask != 8'(case_number(value))) return 0;
      return 1;
    end
    if (name.len() == 8 && name.substr(0, 6) == "chk_rsp") begin
      int r = name.getc(7) - "0";
      if (o.chk_valid[r] !== 1'b1) return 0;
      if (case_field(words, "tag", value) && o.chk_tag[r] != 7'(case_number(value))) return 0;
      if (case_field(words, "rex", value) && o.chk_rex[r] != case_number(value)) return 0;
      return 1;
    end
    if (name == "disp") begin
      if (case_field(words, "ssn", value) && o.disp_ssn != 16'(case_number(value))) return 0;
      if (case_field(words, "hold", value) && o.disp_hold != case_number(value)) return 0;
      return 1;
    end
    if (name == "cmt") begin
      if (case_field(words, "ssn", value) && o.cmt_ssn != 16'(case_number(value))) return 0;
      return 1;
    end
    bench_fail($sformatf("case %s: unknown output %s", case_name, name));
    return 0;
  endfunction

  function automatic void case_check(lsq_out_t o);
    int k;
    if (!case_active || case_base < 0) return;
    k = cycle - case_base;
    for (int p = 0; p < 3; p++)
      if (o.ld_valid[p] === 1'b1) case_tag_svw[o.ld_tag[p]] = int'(o.ld_svw[p]);
    foreach (case_expect_kind[i]) begin
      bit hit = case_output_matches(case_expect_text[i], o);
      case (case_expect_kind[i])
        EXPECT_AT: begin
          if (k == case_expect_cycle[i] && !hit)
            bench_fail($sformatf("case %s: expect %0d %s not met", case_name, case_expect_cycle[i], case_expect_text[i]));
        end
        EXPECT_BY: begin
          if (hit && k <= case_expect_cycle[i]) case_expect_met[i] = 1'b1;
          if (k == case_expect_cycle[i] && !case_expect_met[i])
            bench_fail($sformatf("case %s: expect by %0d %s not met", case_name, case_expect_cycle[i],
                                 case_expect_text[i]));
        end
        default: begin
          if (hit) bench_fail($sformatf("case %s: never %s seen in cycle %0d", case_name, case_expect_text[i], k));
        end
      endcase
    end
  endfunction

  // A case starts from a core reset, so that its SSNs start at 1
  task automatic play_case(string path);
    case_name = path;
    load_case(path);
    if (case_event_cycle.size() == 0) return;
    case_base = -1;
    case_drn_ready = 1'b1;
    case_apb_reg = "";
    foreach (case_tag_svw[t]) case_tag_svw[t] = 0;
    core_reset(6);
    ref_model.set_wrap(65535, cycle);
    case_active = 1'b1;
    while (case_base < 0 || cycle - case_base <= case_end + 2) begin
      step();
      if (case_apb_reg != "") begin
        string reg_name = case_apb_reg;
        bit [31:0] data = case_apb_data;
        case_apb_reg = "";
        fork
          begin
            bit [11:0] offset = (reg_name == "WRAP") ? REG_WRAP : (reg_name == "CTRL") ? REG_CTRL : 12'hFFF;
            ref_model.wrap_unsure_until = 1 << 30;
            apb_write(offset, data);
            if (reg_name == "WRAP") ref_model.set_wrap(int'(data), cycle + 2);
            else ref_model.wrap_unsure_until = cycle;
          end
        join_none
      end
    end
    case_active = 1'b0;
    note($sformatf("case %s played, %0d events and %0d expectations", path, case_event_cycle.size(),
                   case_expect_kind.size()));

    // Whatever the case left in flight goes with another reset
    core_reset(6);
    ref_model.set_wrap(65535, cycle);
    wait_ready();
    step(2);
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  function automatic void finish_run();
    int total = ref_model.errors + core.errors + bench_errors;
    $display("summary: test %s seed %0d cycles %0d", test_name, seed, cycle);
    $display("summary: results NONE %0d FWD %0d WAIT %0d RETRY %0d (bank %0d, row %0d, replay full %0d), cancelled %0d",
             ref_model.stat_kind[KIND_NONE], ref_model.stat_kind[KIND_FWD], ref_model.stat_kind[KIND_WAIT],
             ref_model.stat_kind[KIND_RETRY], ref_model.stat_bank_retry, ref_model.stat_collision,
             ref_model.stat_replay_full, ref_model.stat_cancelled);
    $display("summary: replays %0d checks %0d rex %0d golden %0d drains %0d flushes %0d wraps %0d inexact cycles %0d",
             ref_model.stat_rpl, ref_model.stat_checks, ref_model.stat_rex, ref_model.stat_golden,
             ref_model.stat_drains, core.cnt_flushes, core.wraps, ref_model.stat_loose_cycles);
    $display("FIGURE cycles %0d", cycle);
    // One simulator goes on past $finish inside a function, so each verdict returns
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL");
    $error("%0d errors", total);
    $finish;
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = new(seed + 7);
    ref_model = new();
    core = new(seed);
    if ($value$plusargs("print_limit=%d", ref_model.print_limit)) core.print_limit = ref_model.print_limit;
    core.make_pool(8);
    $timeformat(-9, 3, " ns", 12);
    $display("lsq_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    // This run leaves power-up with clk stopped instead of the usual reset
    if (test_name == "apb_core_held") apb_core_held_power_up();
    else initial_reset();
    check_registers_idle();

    case (test_name)
      "workload":      test_workload();
      "forward":       test_forward();
      "replay":        test_replay();
      "conflict":      test_conflict();
      "check":         test_check();
      "flush":         test_flush();
      "wrap":          test_wrap();
      "core_reset":    test_core_reset();
      "apb_reset":     test_apb_reset();
      "apb_core_held": test_apb_core_held();
      "apb_reset_edge": test_apb_reset_edge();
      "drain_check_row": test_drain_check_row();
      "random":        test_random();
      "replay_full":   replay_full_cases();
      "flush_entries": flush_entry_cases();
      default:         bench_fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    finish_run();
  end

  // Watchdog on simulated time
  initial begin
    #(2_000_000.0);
    bench_fail("watchdog: simulated time limit reached");
    finish_run();
  end

endmodule
