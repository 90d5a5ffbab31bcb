// Residual ring of the solver.
// Eighty 18-bit registers rotate towards position 0, so that the 16 head
// registers always hold the positions of the current column. The lanes write
// one group of head registers a cycle, and an advance in the same cycle moves
// the written values one place on. A window is loaded one sample a cycle
// through the tail from a four-sample buffer. Every head position, head group
// and bank takes its shift and write from its own copy of the command
// register.
module solver_ring (
  input  logic clk,
  input  logic scan_en,
  input  logic quad_load,
  input  logic [63:0] quad_data,
  input  logic load_shift,
  input  logic load_zero,
  input  logic [unfolder_pkg::TAPS-1:0] head_shift,
  input  logic [unfolder_pkg::TAPS-1:0] head_write,
  input  logic [unfolder_pkg::GROUPS-1:0] head_enable,
  input  logic [3:0] bank_shift,
  input  logic [unfolder_pkg::LANES-1:0][17:0] write_data,
  output logic [15:0][17:0] head
);

  import unfolder_pkg::*;

  localparam int Positions = RING_POSITIONS;
  localparam int BankSize = TAPS;
  localparam int Banks = Positions / BankSize;

  logic [Positions-1:0][17:0] ring;
  logic [TAPS-1:0][17:0] updated;
  logic [17:0] tail_in;

  // Load buffer
  logic [3:0][15:0] quad;
  logic quad_clk;

  clock_gate u_quad_gate (
    .clk(clk),
    .enable(quad_load | load_shift),
    .scan_en(scan_en),
    .gated_clk(quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    if (quad_load) begin
      quad <= quad_data;
    end else begin
      quad <= {16'd0, quad[3:1]};
    end
  end

  // Head values after this cycle's group write
  for (genvar k = 0; k < TAPS; k++) begin : gen_updated
    assign updated[k] = head_write[k] ? write_data[k % LANES] : ring[k];
  end

  always_comb begin
    if (load_shift) begin
      tail_in = load_zero ? 18'd0 : {quad[0], 2'b00};
    end else begin
      tail_in = updated[0];
    end
  end

  // Head groups
  for (genvar g = 0; g < GROUPS; g++) begin : gen_head
    logic head_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(head_enable[g]),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : gen_position
      localparam int K = g * LANES + l;

      logic [17:0] shifted;

      if (K + 1 < TAPS) begin : gen_inner
        assign shifted = updated[K + 1];
      end else begin : gen_last
        assign shifted = ring[K + 1];
      end

      logic [17:0] value;

      always_ff @(posedge head_clk) begin
        if (head_shift[K]) begin
          value <= shifted;
        end else begin
          value <= write_data[l];
        end
      end

      assign ring[K] = value;
    end
  end

  // Body and guard banks, which move only on a shift
  for (genvar b = 1; b < Banks; b++) begin : gen_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(bank_shift[b - 1]),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    for (genvar i = b * BankSize; i < (b + 1) * BankSize; i++) begin : gen_position
      logic [17:0] value;
      logic [17:0] next;

      if (i == Positions - 1) begin : gen_tail
        assign next = tail_in;
      end else begin : gen_body
        assign next = ring[i + 1];
      end

      always_ff @(posedge bank_clk) begin
        value <= next;
      end

      assign ring[i] = value;
    end
  end

  assign head = ring[TAPS-1:0];

endmodule
