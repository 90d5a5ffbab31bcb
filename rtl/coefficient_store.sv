// Coefficient memory: the solver's coefficient words and the window
// descriptors share one SRAM, a descriptor at word SLOTS + slot. The solver
// always wins, and a descriptor write from the trigger goes in a cycle when the
// solver does not request.
module coefficient_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic solver_request,
  input  logic solver_write,
  input  logic [unfolder_pkg::COEFFICIENT_ADDRESS_BITS-1:0] solver_address,
  input  logic [63:0] solver_write_data,
  output logic [63:0] solver_read_data,
  output logic solver_read_valid,
  input  logic desc_write_request,
  input  logic [unfolder_pkg::SLOT_BITS-1:0] desc_write_slot,
  input  logic [63:0] desc_write_data,
  output logic desc_write_grant,
  input  unfolder_pkg::bist_command_t bist_command,
  output logic bist_fail
);

  import unfolder_pkg::*;

  logic [COEFFICIENT_ADDRESS_BITS-1:0] address;
  logic [63:0] write_data;
  logic [2:0] read_pipe;

  assign desc_write_grant = desc_write_request && !solver_request;
  assign address = solver_request ? solver_address : COEFFICIENT_ADDRESS_BITS'({1'b1, desc_write_slot});
  assign write_data = solver_request ? solver_write_data : desc_write_data;

  // Macro chosen by module name, so that the instance keeps its released name
`ifdef UNFOLDER_W64
  sram_256x64
`else
  sram_64x64
`endif
  #(
    .BIST_MACRO(BIST_COEFFICIENT_STORE)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(solver_request || desc_write_request),
    .write(solver_request ? solver_write : 1'b1),
    .address(address),
    .write_data(write_data),
    .read_data(solver_read_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail)
  );

  // Read data leaves the wrapper three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], solver_request && !solver_write};
    end
  end

  assign solver_read_valid = read_pipe[2];

endmodule
