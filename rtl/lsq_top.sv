// Store-to-load disambiguation unit: four banks, the store data queue and the top's own logic
module lsq_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,
  // Bits 15:0 carry the bank chains; the top's own chains (eight core, one APB) are
  // stitched after placement, so bits 24:16 have no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0] scan_out,

  input  logic [1:0]  disp_st_count,
  output logic [15:0] disp_ssn,
  output logic        disp_ready,
  output logic        disp_hold,
  output logic        lsq_ready,

  input  logic        ld0_req_valid,
  input  logic [6:0]  ld0_req_tag,
  input  logic [39:0] ld0_req_addr,
  input  logic [1:0]  ld0_req_size,
  input  logic [15:0] ld0_req_ssn,
  input  logic        ld1_req_valid,
  input  logic [6:0]  ld1_req_tag,
  input  logic [39:0] ld1_req_addr,
  input  logic [1:0]  ld1_req_size,
  input  logic [15:0] ld1_req_ssn,
  input  logic        ld2_req_valid,
  input  logic [6:0]  ld2_req_tag,
  input  logic [39:0] ld2_req_addr,
  input  logic [1:0]  ld2_req_size,
  input  logic [15:0] ld2_req_ssn,

  input  logic        sta0_req_valid,
  input  logic [39:0] sta0_req_addr,
  input  logic [1:0]  sta0_req_size,
  input  logic [15:0] sta0_req_ssn,
  input  logic        sta1_req_valid,
  input  logic [39:0] sta1_req_addr,
  input  logic [1:0]  sta1_req_size,
  input  logic [15:0] sta1_req_ssn,
  output logic        sta_ready,

  input  logic        std_req_valid,
  input  logic [15:0] std_req_ssn,
  input  logic [63:0] std_req_data,
  input  logic [7:0]  std_req_mask,

  output logic        ld0_rsp_valid,
  output logic [6:0]  ld0_rsp_tag,
  output logic [1:0]  ld0_rsp_kind,
  output logic [63:0] ld0_rsp_data,
  output logic [15:0] ld0_rsp_svw,
  output logic        ld1_rsp_valid,
  output logic [6:0]  ld1_rsp_tag,
  output logic [1:0]  ld1_rsp_kind,
  output logic [63:0] ld1_rsp_data,
  output logic [15:0] ld1_rsp_svw,
  output logic        ld2_rsp_valid,
  output logic [6:0]  ld2_rsp_tag,
  output logic [1:0]  ld2_rsp_kind,
  output logic [63:0] ld2_rsp_data,
  output logic [15:0] ld2_rsp_svw,

  output logic        rpl_valid,
  output logic [6:0]  rpl_tag,
  output logic [63:0] rpl_data,

  output logic        drn_valid,
  output logic [36:0] drn_addr,
  output logic [63:0] drn_data,
  output logic [7:0]  drn_mask,
  input  logic        drn_ready,

  input  logic [1:0]  cmt_st_count,
  input  logic        cmt_idle,
  input  logic        flush_valid,
  input  logic [15:0] flush_ssn,
  output logic [15:0] cmt_ssn,

  input  logic        chk0_valid,
  input  logic [36:0] chk0_addr,
  input  logic [15:0] chk0_ssn,
  input  logic [15:0] chk0_svw,
  input  logic [6:0]  chk0_tag,
  input  logic        chk1_valid,
  input  logic [36:0] chk1_addr,
  input  logic [15:0] chk1_ssn,
  input  logic [15:0] chk1_svw,
  input  logic [6:0]  chk1_tag,
  input  logic        chk2_valid,
  input  logic [36:0] chk2_addr,
  input  logic [15:0] chk2_ssn,
  input  logic [15:0] chk2_svw,
  input  logic [6:0]  chk2_tag,
  output logic        chk_rsp0_valid,
  output logic [6:0]  chk_rsp0_tag,
  output logic        chk_rsp0_rex,
  output logic        chk_rsp1_valid,
  output logic [6:0]  chk_rsp1_tag,
  output logic        chk_rsp1_rex,
  output logic        chk_rsp2_valid,
  output logic [6:0]  chk_rsp2_tag,
  output logic        chk_rsp2_rex,
  output logic [4:0]  chk_credit,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  lsq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // The ready and credit gates take their own copy of the core reset, so the
  // ports stay clear of the reset tree of the core flops.
  logic ready_rst_n;

  lsq_reset_sync u_ready_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (ready_rst_n)
  );

  lsq_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .rst_n_out (apb_rst_n)
  );

  logic [3:0][3:0] bank_scan_out;

  assign scan_out[15:0] = bank_scan_out;
  assign scan_out[24:16] = '0;

  // Ready and credit outputs fall with the asynchronous reset assertion, and
  // all but lsq_ready itself stay low until lsq_ready rises
  logic        lsq_ready_q;
  logic        sta_room;
  logic        disp_ready_q;
  logic [4:0]  chk_credit_q;
  logic        apb_pready_q;
  logic        ready_open;

  assign ready_open = lsq_ready_q & ready_rst_n;
  assign lsq_ready = ready_open;
  assign sta_ready = sta_room & ready_open;
  assign disp_ready = disp_ready_q & ready_open;
  assign chk_credit = chk_credit_q & {5{ready_open}};
  assign apb_pready = apb_pready_q & apb_rst_n;

  // Commit: flush, retire and drain
  logic        flush_valid_q;
  logic [15:0] flush_ssn_q;
  logic        flush_prev_valid;
  logic [15:0] flush_prev_ssn;
  logic        cmt_idle_q;
  logic        restart;
  logic        drain_transfer;
  logic        drain_done;
  logic [5:0]  drain_slot;
  logic        drain_data_valid;
  logic        drain_address_present;
  logic [1:0]  drain_bank;
  logic        drain_read_enable;
  logic [5:0]  drain_read_row;
  logic [63:0] drain_read_data;
  logic [5:0]  drain_mask_slot;
  logic [7:0]  drain_mask;

  // Bank ports
  logic [3:0][1:0]        lookup_valid;
  logic [3:0][1:0][36:0]  lookup_addr;
  logic [3:0][1:0][7:0]   lookup_mask;
  logic [3:0][1:0][15:0]  lookup_ssn;
  logic [3:0][1:0][5:0]   candidate_slot;
  logic [3:0][1:0]        candidate_slot_valid;
  logic [3:0][1:0][1:0]   compare_kind;
  logic [3:0][1:0][15:0]  compare_ssn;
  logic [3:0]             bank_store_valid;
  logic [3:0][36:0]       bank_store_addr;
  logic [3:0][7:0]        bank_store_mask;
  logic [3:0][15:0]       bank_store_ssn;
  logic [3:0]             bank_store_room;
  logic [3:0]             bank_drain_valid;
  logic [3:0][15:0]       bank_drain_ssn;
  logic [3:0][36:0]       bank_drain_answer_addr;
  logic [3:0]             bank_check_valid;
  logic [3:0][36:0]       bank_check_addr;
  logic [3:0][15:0]       bank_check_ssn;
  logic [3:0][15:0]       bank_check_svw;
  logic [3:0]             bank_answer_rex;
  logic                   clear_valid;
  logic [6:0]             clear_row;

  // The drain takes its byte mask from the data queue, so the bank's copy
  // of the mask has no load. The bank's answers come at fixed latency behind
  // requests that the top tracks itself, and a flush clears both alike, so
  // their valid bits have no load either.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]        bank_drain_answer_mask;
  logic [3:0]             bank_drain_answer_valid;
  logic [3:0][1:0]        compare_valid;
  logic [3:0]             bank_answer_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  lsq_commit u_commit (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .restart                 (restart),
    .flush_valid_in          (flush_valid),
    .flush_ssn_in            (flush_ssn),
    .cmt_st_count            (cmt_st_count),
    .cmt_idle_in             (cmt_idle),
    .flush_valid             (flush_valid_q),
    .flush_ssn               (flush_ssn_q),
    .flush_prev_valid        (flush_prev_valid),
    .flush_prev_ssn          (flush_prev_ssn),
    .cmt_idle                (cmt_idle_q),
    .cmt_ssn                 (cmt_ssn),
    .drain_slot              (drain_slot),
    .drain_data_valid        (drain_data_valid),
    .drain_address_present   (drain_address_present),
    .drain_bank              (drain_bank),
    .bank_drain_valid        (bank_drain_valid),
    .bank_drain_ssn          (bank_drain_ssn),
    .bank_drain_answer_addr  (bank_drain_answer_addr),
    .drain_read_enable       (drain_read_enable),
    .drain_read_row          (drain_read_row),
    .drain_read_data         (drain_read_data),
    .drain_mask_slot         (drain_mask_slot),
    .drain_mask              (drain_mask),
    .drn_valid               (drn_valid),
    .drn_addr                (drn_addr),
    .drn_data                (drn_data),
    .drn_mask                (drn_mask),
    .drn_ready               (drn_ready),
    .drain_transfer          (drain_transfer),
    .drain_done              (drain_done)
  );

  // Allocation and clear
  logic            disp_hold_q;
  logic [15:0]     wrap_point;
  logic [1:0]      allocate_valid;
  logic [1:0][5:0] allocate_slot;

  assign disp_hold = disp_hold_q;

  lsq_alloc u_alloc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .disp_st_count  (disp_st_count),
    .disp_ssn       (disp_ssn),
    .disp_ready     (disp_ready_q),
    .disp_hold      (disp_hold_q),
    .lsq_ready      (lsq_ready_q),
    .flush_valid    (flush_valid_q),
    .flush_ssn      (flush_ssn_q),
    .cmt_ssn        (cmt_ssn),
    .drain_transfer (drain_transfer),
    .cmt_idle       (cmt_idle_q),
    .wrap_point     (wrap_point),
    .allocate_valid (allocate_valid),
    .allocate_slot  (allocate_slot),
    .clear_valid    (clear_valid),
    .clear_row      (clear_row),
    .restart        (restart)
  );

  // Load and store-address routing
  logic [2:0]       stage2_valid;
  logic             stage2_retry;
  logic [2:0][6:0]  stage2_tag;
  logic [2:0][1:0]  stage2_size;
  logic [2:0][2:0]  stage2_offset;
  logic [2:0][1:0]  stage2_bank;
  logic [2:1]       stage2_lane;
  logic [1:0]       written_valid;
  logic [1:0][15:0] written_ssn;
  logic [1:0][1:0]  written_bank;
  logic [15:0]      address_pointer;
  logic [15:0]      address_pointer_next;

  lsq_route u_route (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lsq_ready            (lsq_ready_q),
    .load_valid           ({ld2_req_valid, ld1_req_valid, ld0_req_valid}),
    .load_tag             ({ld2_req_tag, ld1_req_tag, ld0_req_tag}),
    .load_addr            ({ld2_req_addr, ld1_req_addr, ld0_req_addr}),
    .load_size            ({ld2_req_size, ld1_req_size, ld0_req_size}),
    .load_ssn             ({ld2_req_ssn, ld1_req_ssn, ld0_req_ssn}),
    .store_valid          ({sta1_req_valid, sta0_req_valid}),
    .store_addr           ({sta1_req_addr, sta0_req_addr}),
    .store_size           ({sta1_req_size, sta0_req_size}),
    .store_ssn            ({sta1_req_ssn, sta0_req_ssn}),
    .sta_room             (sta_room),
    .flush_valid          (flush_valid_q),
    .flush_ssn            (flush_ssn_q),
    .flush_prev_valid     (flush_prev_valid),
    .flush_prev_ssn       (flush_prev_ssn),
    .restart              (restart),
    .lookup_valid         (lookup_valid),
    .lookup_addr          (lookup_addr),
    .lookup_mask          (lookup_mask),
    .lookup_ssn           (lookup_ssn),
    .bank_store_valid     (bank_store_valid),
    .bank_store_addr      (bank_store_addr),
    .bank_store_mask      (bank_store_mask),
    .bank_store_ssn       (bank_store_ssn),
    .bank_store_room      (bank_store_room),
    .stage2_valid         (stage2_valid),
    .stage2_retry         (stage2_retry),
    .stage2_tag           (stage2_tag),
    .stage2_size          (stage2_size),
    .stage2_offset        (stage2_offset),
    .stage2_bank          (stage2_bank),
    .stage2_lane          (stage2_lane),
    .written_valid        (written_valid),
    .written_ssn          (written_ssn),
    .written_bank         (written_bank),
    .address_pointer      (address_pointer),
    .address_pointer_next (address_pointer_next)
  );

  // Store data queue
  logic            write_valid;
  logic [5:0]      write_slot;
  logic [63:0]     write_data;
  logic [2:0][5:0] stage5_slot;
  logic [2:0]      stage5_data_valid;

  lsq_sdq u_sdq (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .lsq_ready             (lsq_ready_q),
    .std_valid             (std_req_valid),
    .std_ssn               (std_req_ssn),
    .std_data              (std_req_data),
    .std_mask              (std_req_mask),
    .flush_valid           (flush_valid_q),
    .flush_ssn             (flush_ssn_q),
    .flush_prev_valid      (flush_prev_valid),
    .flush_prev_ssn        (flush_prev_ssn),
    .allocate_valid        (allocate_valid),
    .allocate_slot         (allocate_slot),
    .written_valid         (written_valid),
    .written_slot          ({written_ssn[1][5:0], written_ssn[0][5:0]}),
    .written_bank          (written_bank),
    .write_valid           (write_valid),
    .write_slot            (write_slot),
    .write_data            (write_data),
    .forward_slot          (stage5_slot),
    .forward_data_valid    (stage5_data_valid),
    .drain_slot            (drain_slot),
    .drain_data_valid      (drain_data_valid),
    .drain_address_present (drain_address_present),
    .drain_bank            (drain_bank),
    .drain_mask_slot       (drain_mask_slot),
    .drain_mask            (drain_mask)
  );

  // Data copies: one for each load pipe and one for the drain
  logic [2:0]       sdq_read_enable;
  logic [2:0][5:0]  sdq_read_row;
  logic [2:0][63:0] sdq_read_data;

  lsq_sram_64x64 u_sdq_forward0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (sdq_read_enable[0]),
    .read_row     (sdq_read_row[0]),
    .read_data    (sdq_read_data[0]),
    .write_enable (write_valid),
    .write_row    (write_slot),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  lsq_sram_64x64 u_sdq_forward1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (sdq_read_enable[1]),
    .read_row     (sdq_read_row[1]),
    .read_data    (sdq_read_data[1]),
    .write_enable (write_valid),
    .write_row    (write_slot),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  lsq_sram_64x64 u_sdq_forward2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (sdq_read_enable[2]),
    .read_row     (sdq_read_row[2]),
    .read_data    (sdq_read_data[2]),
    .write_enable (write_valid),
    .write_row    (write_slot),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  lsq_sram_64x64 u_sdq_drain (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (drain_read_enable),
    .read_row     (drain_read_row),
    .read_data    (drain_read_data),
    .write_enable (write_valid),
    .write_row    (write_slot),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  // Result stages and replay queue
  logic [2:0]      insert_valid;
  logic [2:0][3:0] insert_index;
  logic [2:0][6:0] insert_tag;
  logic [2:0][5:0] insert_slot;
  logic [2:0][1:0] insert_size;
  logic [2:0][2:0] insert_offset;
  logic [2:0][3:0] replay_free_index;
  logic [2:0]      replay_free_available;
  logic [4:0]      replay_occupancy;
  logic [2:0]       result_valid;
  logic [2:0][6:0]  result_tag;
  logic [2:0][1:0]  result_kind;
  logic [2:0][63:0] result_data;
  logic [2:0][15:0] result_svw;

  lsq_forward u_forward (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .flush_valid           (flush_valid_q),
    .cmt_ssn               (cmt_ssn),
    .stage2_valid          (stage2_valid),
    .stage2_retry          (stage2_retry),
    .stage2_tag            (stage2_tag),
    .stage2_size           (stage2_size),
    .stage2_offset         (stage2_offset),
    .stage2_bank           (stage2_bank),
    .stage2_lane           (stage2_lane),
    .candidate_slot        (candidate_slot),
    .candidate_slot_valid  (candidate_slot_valid),
    .compare_kind          (compare_kind),
    .compare_ssn           (compare_ssn),
    .sdq_read_enable       (sdq_read_enable),
    .sdq_read_row          (sdq_read_row),
    .sdq_read_data         (sdq_read_data),
    .stage5_slot           (stage5_slot),
    .stage5_data_valid     (stage5_data_valid),
    .replay_free_index     (replay_free_index),
    .replay_free_available (replay_free_available),
    .insert_valid          (insert_valid),
    .insert_index          (insert_index),
    .insert_tag            (insert_tag),
    .insert_slot           (insert_slot),
    .insert_size           (insert_size),
    .insert_offset         (insert_offset),
    .result_valid          (result_valid),
    .result_tag            (result_tag),
    .result_kind           (result_kind),
    .result_data           (result_data),
    .result_svw            (result_svw)
  );

  assign ld0_rsp_valid = result_valid[0];
  assign ld0_rsp_tag = result_tag[0];
  assign ld0_rsp_kind = result_kind[0];
  assign ld0_rsp_data = result_data[0];
  assign ld0_rsp_svw = result_svw[0];
  assign ld1_rsp_valid = result_valid[1];
  assign ld1_rsp_tag = result_tag[1];
  assign ld1_rsp_kind = result_kind[1];
  assign ld1_rsp_data = result_data[1];
  assign ld1_rsp_svw = result_svw[1];
  assign ld2_rsp_valid = result_valid[2];
  assign ld2_rsp_tag = result_tag[2];
  assign ld2_rsp_kind = result_kind[2];
  assign ld2_rsp_data = result_data[2];
  assign ld2_rsp_svw = result_svw[2];

  lsq_replay u_replay (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush_valid    (flush_valid_q),
    .insert_valid   (insert_valid),
    .insert_index   (insert_index),
    .insert_tag     (insert_tag),
    .insert_slot    (insert_slot),
    .insert_size    (insert_size),
    .insert_offset  (insert_offset),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .free_index     (replay_free_index),
    .free_available (replay_free_available),
    .rpl_valid      (rpl_valid),
    .rpl_tag        (rpl_tag),
    .rpl_data       (rpl_data),
    .occupancy      (replay_occupancy)
  );

  // Check queue
  logic [2:0]      answer_valid;
  logic [2:0][6:0] answer_tag;
  logic [2:0]      answer_rex;
  logic [4:0]      check_occupancy;

  lsq_check u_check (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lsq_ready            (lsq_ready_q),
    .flush_valid          (flush_valid_q),
    .address_pointer      (address_pointer),
    .address_pointer_next (address_pointer_next),
    .check_valid          ({chk2_valid, chk1_valid, chk0_valid}),
    .check_addr           ({chk2_addr, chk1_addr, chk0_addr}),
    .check_ssn            ({chk2_ssn, chk1_ssn, chk0_ssn}),
    .check_svw            ({chk2_svw, chk1_svw, chk0_svw}),
    .check_tag            ({chk2_tag, chk1_tag, chk0_tag}),
    .bank_check_valid     (bank_check_valid),
    .bank_check_addr      (bank_check_addr),
    .bank_check_ssn       (bank_check_ssn),
    .bank_check_svw       (bank_check_svw),
    .bank_answer_rex      (bank_answer_rex),
    .answer_valid         (answer_valid),
    .answer_tag           (answer_tag),
    .answer_rex           (answer_rex),
    .credit               (chk_credit_q),
    .occupancy            (check_occupancy)
  );

  assign chk_rsp0_valid = answer_valid[0];
  assign chk_rsp0_tag = answer_tag[0];
  assign chk_rsp0_rex = answer_rex[0];
  assign chk_rsp1_valid = answer_valid[1];
  assign chk_rsp1_tag = answer_tag[1];
  assign chk_rsp1_rex = answer_rex[1];
  assign chk_rsp2_valid = answer_valid[2];
  assign chk_rsp2_tag = answer_tag[2];
  assign chk_rsp2_rex = answer_rex[2];

  // APB registers
  lsq_apb u_apb (
    .apb_pclk         (apb_pclk),
    .apb_rst_n        (apb_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready_q),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lsq_ready        (lsq_ready_q),
    .disp_hold        (disp_hold_q),
    .clearing         (clear_valid),
    .replay_occupancy (replay_occupancy),
    .check_occupancy  (check_occupancy),
    .load_valid       (result_valid),
    .load_kind        (result_kind),
    .drain_done       (drain_done),
    .answer_valid     (answer_valid),
    .answer_rex       (answer_rex),
    .flush_valid      (flush_valid_q),
    .wrap_point       (wrap_point)
  );

  // Banks
  lsq_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (bank_scan_out[0]),
    .clr_valid      (clear_valid),
    .clr_row        (clear_row),
    .flush_valid    (flush_valid_q),
    .flush_ssn      (flush_ssn_q),
    .lk0_valid      (lookup_valid[0][0]),
    .lk0_addr       (lookup_addr[0][0]),
    .lk0_mask       (lookup_mask[0][0]),
    .lk0_ssn        (lookup_ssn[0][0]),
    .lk0_slot       (candidate_slot[0][0]),
    .lk0_slot_valid (candidate_slot_valid[0][0]),
    .lk0_rsp_valid  (compare_valid[0][0]),
    .lk0_rsp_kind   (compare_kind[0][0]),
    .lk0_rsp_ssn    (compare_ssn[0][0]),
    .lk1_valid      (lookup_valid[0][1]),
    .lk1_addr       (lookup_addr[0][1]),
    .lk1_mask       (lookup_mask[0][1]),
    .lk1_ssn        (lookup_ssn[0][1]),
    .lk1_slot       (candidate_slot[0][1]),
    .lk1_slot_valid (candidate_slot_valid[0][1]),
    .lk1_rsp_valid  (compare_valid[0][1]),
    .lk1_rsp_kind   (compare_kind[0][1]),
    .lk1_rsp_ssn    (compare_ssn[0][1]),
    .st_valid       (bank_store_valid[0]),
    .st_addr        (bank_store_addr[0]),
    .st_mask        (bank_store_mask[0]),
    .st_ssn         (bank_store_ssn[0]),
    .st_room        (bank_store_room[0]),
    .dr_valid       (bank_drain_valid[0]),
    .dr_ssn         (bank_drain_ssn[0]),
    .dr_rsp_valid   (bank_drain_answer_valid[0]),
    .dr_rsp_addr    (bank_drain_answer_addr[0]),
    .dr_rsp_mask    (bank_drain_answer_mask[0]),
    .ck_valid       (bank_check_valid[0]),
    .ck_addr        (bank_check_addr[0]),
    .ck_ssn         (bank_check_ssn[0]),
    .ck_svw         (bank_check_svw[0]),
    .ck_rsp_valid   (bank_answer_valid[0]),
    .ck_rsp_rex     (bank_answer_rex[0])
  );

  lsq_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (bank_scan_out[1]),
    .clr_valid      (clear_valid),
    .clr_row        (clear_row),
    .flush_valid    (flush_valid_q),
    .flush_ssn      (flush_ssn_q),
    .lk0_valid      (lookup_valid[1][0]),
    .lk0_addr       (lookup_addr[1][0]),
    .lk0_mask       (lookup_mask[1][0]),
    .lk0_ssn        (lookup_ssn[1][0]),
    .lk0_slot       (candidate_slot[1][0]),
    .lk0_slot_valid (candidate_slot_valid[1][0]),
    .lk0_rsp_valid  (compare_valid[1][0]),
    .lk0_rsp_kind   (compare_kind[1][0]),
    .lk0_rsp_ssn    (compare_ssn[1][0]),
    .lk1_valid      (lookup_valid[1][1]),
    .lk1_addr       (lookup_addr[1][1]),
    .lk1_mask       (lookup_mask[1][1]),
    .lk1_ssn        (lookup_ssn[1][1]),
    .lk1_slot       (candidate_slot[1][1]),
    .lk1_slot_valid (candidate_slot_valid[1][1]),
    .lk1_rsp_valid  (compare_valid[1][1]),
    .lk1_rsp_kind   (compare_kind[1][1]),
    .lk1_rsp_ssn    (compare_ssn[1][1]),
    .st_valid       (bank_store_valid[1]),
    .st_addr        (bank_store_addr[1]),
    .st_mask        (bank_store_mask[1]),
    .st_ssn         (bank_store_ssn[1]),
    .st_room        (bank_store_room[1]),
    .dr_valid       (bank_drain_valid[1]),
    .dr_ssn         (bank_drain_ssn[1]),
    .dr_rsp_valid   (bank_drain_answer_valid[1]),
    .dr_rsp_addr    (bank_drain_answer_addr[1]),
    .dr_rsp_mask    (bank_drain_answer_mask[1]),
    .ck_valid       (bank_check_valid[1]),
    .ck_addr        (bank_check_addr[1]),
    .ck_ssn         (bank_check_ssn[1]),
    .ck_svw         (bank_check_svw[1]),
    .ck_rsp_valid   (bank_answer_valid[1]),
    .ck_rsp_rex     (bank_answer_rex[1])
  );

  lsq_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (bank_scan_out[2]),
    .clr_valid      (clear_valid),
    .clr_row        (clear_row),
    .flush_valid    (flush_valid_q),
    .flush_ssn      (flush_ssn_q),
    .lk0_valid      (lookup_valid[2][0]),
    .lk0_addr       (lookup_addr[2][0]),
    .lk0_mask       (lookup_mask[2][0]),
    .lk0_ssn        (lookup_ssn[2][0]),
    .lk0_slot       (candidate_slot[2][0]),
    .lk0_slot_valid (candidate_slot_valid[2][0]),
    .lk0_rsp_valid  (compare_valid[2][0]),
    .lk0_rsp_kind   (compare_kind[2][0]),
    .lk0_rsp_ssn    (compare_ssn[2][0]),
    .lk1_valid      (lookup_valid[2][1]),
    .lk1_addr       (lookup_addr[2][1]),
    .lk1_mask       (lookup_mask[2][1]),
    .lk1_ssn        (lookup_ssn[2][1]),
    .lk1_slot       (candidate_slot[2][1]),
    .lk1_slot_valid (candidate_slot_valid[2][1]),
    .lk1_rsp_valid  (compare_valid[2][1]),
    .lk1_rsp_kind   (compare_kind[2][1]),
    .lk1_rsp_ssn    (compare_ssn[2][1]),
    .st_valid       (bank_store_valid[2]),
    .st_addr        (bank_store_addr[2]),
    .st_mask        (bank_store_mask[2]),
    .st_ssn         (bank_store_ssn[2]),
    .st_room        (bank_store_room[2]),
    .dr_valid       (bank_drain_valid[2]),
    .dr_ssn         (bank_drain_ssn[2]),
    .dr_rsp_valid   (bank_drain_answer_valid[2]),
    .dr_rsp_addr    (bank_drain_answer_addr[2]),
    .dr_rsp_mask    (bank_drain_answer_mask[2]),
    .ck_valid       (bank_check_valid[2]),
    .ck_addr        (bank_check_addr[2]),
    .ck_ssn         (bank_check_ssn[2]),
    .ck_svw         (bank_check_svw[2]),
    .ck_rsp_valid   (bank_answer_valid[2]),
    .ck_rsp_rex     (bank_answer_rex[2])
  );

  lsq_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (bank_scan_out[3]),
    .clr_valid      (clear_valid),
    .clr_row        (clear_row),
    .flush_valid    (flush_valid_q),
    .flush_ssn      (flush_ssn_q),
    .lk0_valid      (lookup_valid[3][0]),
    .lk0_addr       (lookup_addr[3][0]),
    .lk0_mask       (lookup_mask[3][0]),
    .lk0_ssn        (lookup_ssn[3][0]),
    .lk0_slot       (candidate_slot[3][0]),
    .lk0_slot_valid (candidate_slot_valid[3][0]),
    .lk0_rsp_valid  (compare_valid[3][0]),
    .lk0_rsp_kind   (compare_kind[3][0]),
    .lk0_rsp_ssn    (compare_ssn[3][0]),
    .lk1_valid      (lookup_valid[3][1]),
    .lk1_addr       (lookup_addr[3][1]),
    .lk1_mask       (lookup_mask[3][1]),
    .lk1_ssn        (lookup_ssn[3][1]),
    .lk1_slot       (candidate_slot[3][1]),
    .lk1_slot_valid (candidate_slot_valid[3][1]),
    .lk1_rsp_valid  (compare_valid[3][1]),
    .lk1_rsp_kind   (compare_kind[3][1]),
    .lk1_rsp_ssn    (compare_ssn[3][1]),
    .st_valid       (bank_store_valid[3]),
    .st_addr        (bank_store_addr[3]),
    .st_mask        (bank_store_mask[3]),
    .st_ssn         (bank_store_ssn[3]),
    .st_room        (bank_store_room[3]),
    .dr_valid       (bank_drain_valid[3]),
    .dr_ssn         (bank_drain_ssn[3]),
    .dr_rsp_valid   (bank_drain_answer_valid[3]),
    .dr_rsp_addr    (bank_drain_answer_addr[3]),
    .dr_rsp_mask    (bank_drain_answer_mask[3]),
    .ck_valid       (bank_check_valid[3]),
    .ck_addr        (bank_check_addr[3]),
    .ck_ssn         (bank_check_ssn[3]),
    .ck_svw         (bank_check_svw[3]),
    .ck_rsp_valid   (bank_answer_valid[3]),
    .ck_rsp_rex     (bank_answer_rex[3])
  );

endmodule
