// Store data queue: south port, write bus and the per-slot state in flops
//
// Store data is registered at the south port and written to the four data
// copies in the next cycle, and the slot's data-valid bit rises one cycle
// after that write so that no read on the write edge can see it. A slot's
// address-present bit and bank are set at the edge its bank writes the entry.
// Both bits of a slot are cleared when its SSN is allocated, and store data
// above the flush SSN is dropped before its data-valid bit is set.
module lsq_sdq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             lsq_ready,

  input  logic             std_valid,
  input  logic [15:0]      std_ssn,
  input  logic [63:0]      std_data,
  input  logic [7:0]       std_mask,

  input  logic             flush_valid,
  input  logic [15:0]      flush_ssn,
  input  logic             flush_prev_valid,
  input  logic [15:0]      flush_prev_ssn,

  input  logic [1:0]       allocate_valid,
  input  logic [1:0][5:0]  allocate_slot,

  input  logic [1:0]       written_valid,
  input  logic [1:0][5:0]  written_slot,
  input  logic [1:0][1:0]  written_bank,

  output logic             write_valid,
  output logic [5:0]       write_slot,
  output logic [63:0]      write_data,

  input  logic [2:0][5:0]  forward_slot,
  output logic [2:0]       forward_data_valid,

  input  logic [5:0]       drain_slot,
  output logic             drain_data_valid,
  output logic             drain_address_present,
  output logic [1:0]       drain_bank,
  input  logic [5:0]       drain_mask_slot,
  output logic [7:0]       drain_mask
);

  // South port registers
  logic        south_valid;
  logic [15:0] south_ssn;
  logic [63:0] south_data;
  logic [7:0]  south_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
    end else begin
      south_valid <= std_valid & lsq_ready;
    end
  end

  // Two copies of the gate: the data stands by the data queue columns at the
  // west end, the SSN and mask by the slot decode further east.
  logic [1:0] south_clk;

  for (genvar k = 0; k < 2; k++) begin : g_south_gate
    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (std_valid),
      .scan_en   (scan_en),
      .gated_clk (south_clk[k])
    );
  end

  always_ff @(posedge south_clk[0]) begin
    south_data <= std_data;
  end

  always_ff @(posedge south_clk[1]) begin
    south_ssn <= std_ssn;
    south_mask <= std_mask;
  end

  // Squashed data may still reach the copies, since its slot holds no live
  // store until it is allocated again and that allocation clears the bits.
  assign write_valid = south_valid;
  assign write_slot = south_ssn[5:0];
  assign write_data = south_data;

  // Data-valid one cycle after the write
  logic        south_squashed;
  logic        pending_valid;
  logic [15:0] pending_ssn;
  logic        pending_squashed;

  assign south_squashed = (flush_valid & (south_ssn > flush_ssn)) | (flush_prev_valid & (south_ssn > flush_prev_ssn));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= south_valid & !south_squashed;
    end
  end

  logic pending_clk;

  lsq_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (south_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_ssn <= south_ssn;
  end

  assign pending_squashed = flush_valid & (pending_ssn > flush_ssn);

  // Slot state
  logic [63:0]      data_valid;
  logic [63:0]      address_present;
  logic [63:0][1:0] slot_bank;
  logic [63:0][7:0] slot_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
      address_present <= '0;
    end else begin
      if (pending_valid & !pending_squashed) begin
        data_valid[pending_ssn[5:0]] <= 1'b1;
      end
      for (int j = 0; j < 2; j++) begin
        if (written_valid[j]) begin
          address_present[written_slot[j]] <= 1'b1;
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (allocate_valid[j]) begin
          data_valid[allocate_slot[j]] <= 1'b0;
          address_present[allocate_slot[j]] <= 1'b0;
        end
      end
    end
  end

  // Two bank bits a slot are too few to gate
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (written_valid[j]) begin
        slot_bank[written_slot[j]] <= written_bank[j];
      end
    end
  end

  for (genvar j = 0; j < 64; j++) begin : mask_slot
    logic mask_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (south_valid & (south_ssn[5:0] == 6'(j))),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      slot_mask[j] <= south_mask;
    end
  end

  // Lookups
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      forward_data_valid[p] = data_valid[forward_slot[p]];
    end
  end

  assign drain_data_valid = data_valid[drain_slot];
  assign drain_address_present = address_present[drain_slot];
  assign drain_bank = slot_bank[drain_slot];
  assign drain_mask = slot_mask[drain_mask_slot];

endmodule
