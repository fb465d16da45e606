// APB3 registers, with the register file in the core clock domain
//
// The ID register is answered in the APB domain. Every other access goes to
// the core domain through a four-phase request and acknowledge handshake, with
// the address and write data held while the request is high and the read data
// and error held while the acknowledge is high. An access that finds the core in
// reset completes with PSLVERR, and the event counters count in the core domain.
module lsq_apb (
  input  logic            apb_pclk,
  input  logic            apb_rst_n,
  input  logic            scan_en,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  // Bits 31:16 are reserved in every writable register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  input  logic            clk,
  input  logic            rst_n,
  input  logic            lsq_ready,
  input  logic            disp_hold,
  input  logic            clearing,
  input  logic [4:0]      replay_occupancy,
  input  logic [4:0]      check_occupancy,
  input  logic [2:0]      load_valid,
  input  logic [2:0][1:0] load_kind,
  input  logic            drain_done,
  input  logic [2:0]      answer_valid,
  input  logic [2:0]      answer_rex,
  input  logic            flush_valid,
  output logic [15:0]     wrap_point
);

  localparam logic [31:0] ID_VALUE = 32'h4c53_5101;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_BUSY = 2'd1;
  localparam logic [1:0] STATE_RESPOND = 2'd2;

  // Crossings
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_first_stage;
  logic        acknowledge_apb;
  logic        core_running_first_stage;
  logic        core_running_apb;
  logic        core_in_reset_apb;
  logic [11:0] request_addr;
  logic [15:0] request_wdata;
  logic        request_write;
  logic [31:0] read_data_core;
  logic        error_core;

  // The core reset leaves the handshake alone (request synchronizer,
  // acknowledge, read data and error), so that an access the core has already
  // answered completes with its own answer, whether or not the APB side sees a
  // short core reset. The APB reset clears the request, which clears the rest.
  lsq_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  // The core reset and the acknowledge are sampled without an APB reset, so
  // that after one they still show the core side as it is. The core reset
  // falls without clk edges.
  always_ff @(posedge apb_pclk) begin
    core_running_first_stage <= rst_n;
    core_running_apb <= core_running_first_stage;
    acknowledge_first_stage <= acknowledge;
    acknowledge_apb <= acknowledge_first_stage;
  end

  assign core_in_reset_apb = !core_running_apb;

  // APB side. A transfer is taken in either phase, since its setup phase may
  // fall in the last cycles of an APB reset, and PREADY stays high until the
  // access phase has seen it.
  logic [1:0] state;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (apb_psel) begin
            if (apb_paddr == 12'h000) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
              state <= STATE_RESPOND;
            end else if (core_in_reset_apb) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              state <= STATE_RESPOND;
            end else if (!acknowledge_apb) begin
              request <= 1'b1;
              state <= STATE_BUSY;
            end
          end
        end
        STATE_BUSY: begin
          if (core_in_reset_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= STATE_RESPOND;
          end else if (acknowledge_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= error_core;
            state <= STATE_RESPOND;
          end
        end
        default: begin
          if (apb_psel & apb_penable) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Read data, loaded with each response and cleared by the APB reset
  logic        prdata_load;
  logic [31:0] prdata_next;
  logic        prdata_clk;

  always_comb begin
    prdata_load = 1'b0;
    prdata_next = '0;
    if (!apb_rst_n) begin
      prdata_load = 1'b1;
    end else if (state == STATE_IDLE) begin
      if (apb_psel & (apb_paddr == 12'h000)) begin
        prdata_load = 1'b1;
        prdata_next = apb_pwrite ? 32'd0 : ID_VALUE;
      end else if (apb_psel & core_in_reset_apb) begin
        prdata_load = 1'b1;
      end
    end else if (state == STATE_BUSY) begin
      if (core_in_reset_apb) begin
        prdata_load = 1'b1;
      end else if (acknowledge_apb) begin
        prdata_load = 1'b1;
        prdata_next = read_data_core;
      end
    end
  end

  lsq_clock_gate u_prdata_gate (
    .clk       (apb_pclk),
    .enable    (prdata_load),
    .scan_en   (scan_en),
    .gated_clk (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    apb_prdata <= prdata_next;
  end

  // Address and write data for the core side, held while the request is high
  logic request_clk;

  lsq_clock_gate u_request_gate (
    .clk       (apb_pclk),
    .enable    (state == STATE_IDLE),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= apb_paddr;
    request_wdata <= apb_pwdata[15:0];
    request_write <= apb_pwrite;
  end

  // Core side registers
  logic              count_enable;
  logic [6:0][31:0]  counter;
  logic              access;
  logic              unmapped;
  logic [31:0]       selected;
  logic              counter_clear;

  assign access = request_core & !acknowledge & rst_n;

  always_comb begin
    unmapped = 1'b0;
    case (request_addr)
      12'h004: selected = {31'd0, count_enable};
      12'h008: selected = {19'd0, check_occupancy, replay_occupancy, clearing, disp_hold, lsq_ready};
      12'h00c: selected = {16'd0, wrap_point};
      12'h010: selected = counter[0];
      12'h014: selected = counter[1];
      12'h018: selected = counter[2];
      12'h01c: selected = counter[3];
      12'h020: selected = counter[4];
      12'h024: selected = counter[5];
      12'h028: selected = counter[6];
      default: begin
        selected = '0;
        unmapped = 1'b1;
      end
    endcase
  end

  assign counter_clear = access & request_write & (request_addr == 12'h004) & request_wdata[1];

  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
    end else if (access & request_write & (request_addr == 12'h004)) begin
      count_enable <= request_wdata[0];
    end
  end

  // Read data and error, taken by the APB side only while the acknowledge
  // that the same access raised is high
  logic read_clk;

  lsq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_core <= request_write ? 32'd0 : selected;
    error_core <= unmapped;
  end

  // WRAP, reset to 0xFFFF through its gate
  logic wrap_load;
  logic wrap_clk;

  assign wrap_load = !rst_n | (access & request_write & (request_addr == 12'h00c));

  lsq_clock_gate u_wrap_gate (
    .clk       (clk),
    .enable    (wrap_load),
    .scan_en   (scan_en),
    .gated_clk (wrap_clk)
  );

  always_ff @(posedge wrap_clk) begin
    wrap_point <= rst_n ? request_wdata[15:0] : 16'hffff;
  end

  // Event counters: loads other than RETRY, FWD, WAIT, RETRY, drains, REX, flushes
  logic [6:0][1:0] increment;

  always_comb begin
    increment = '0;
    for (int p = 0; p < 3; p++) begin
      if (load_valid[p]) begin
        increment[0] = increment[0] + 2'(load_kind[p] != 2'd3);
        increment[1] = increment[1] + 2'(load_kind[p] == 2'd1);
        increment[2] = increment[2] + 2'(load_kind[p] == 2'd2);
        increment[3] = increment[3] + 2'(load_kind[p] == 2'd3);
      end
      increment[5] = increment[5] + 2'(answer_valid[p] & answer_rex[p]);
    end
    increment[4] = 2'(drain_done);
    increment[6] = 2'(flush_valid);
  end

  // The events of a cycle are summed first and added in the next cycle, so a
  // read sees the counts one cycle late, which the handshake hides. A clear
  // also drops the sum of its own cycle.
  logic [6:0][1:0] increment_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else if (count_enable & !counter_clear) begin
      increment_q <= increment;
    end else begin
      increment_q <= '0;
    end
  end

  // Each counter is clocked only in a cycle that adds to it, clears it or
  // resets it.
  for (genvar i = 0; i < 7; i++) begin : g_counter
    logic        counter_load;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_load = !rst_n | counter_clear | (increment_q[i] != 2'd0);

    lsq_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_load),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      count <= (!rst_n | counter_clear) ? 32'd0 : count + 32'(increment_q[i]);
    end

    assign counter[i] = count;
  end

endmodule
