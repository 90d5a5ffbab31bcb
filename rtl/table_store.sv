// Kernel library or reciprocal table: the solver's reads always win, the host port waits
module table_store #(
  parameter int BIST_MACRO = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        solver_read_request,
  input  logic [7:0]  solver_read_address,
  output logic [15:0] solver_read_data,
  output logic        solver_read_valid,
  input  logic        host_request,
  input  logic        host_write,
  input  logic [7:0]  host_address,
  input  logic [15:0] host_write_data,
  output logic        host_grant,
  output logic [15:0] host_read_data,
  output logic        host_read_valid,
  input  unfolder_pkg::bist_command_t bist_command,
  output logic        bist_fail
);

  logic [15:0] read_data;
  logic [2:0]  solver_pipe;
  logic [2:0]  host_pipe;

  // Arbiter
  assign host_grant = host_request & ~solver_read_request;

  sram_256x16 #(
    .BIST_MACRO(BIST_MACRO)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(solver_read_request | host_request),
    .write(~solver_read_request & host_write),
    .address(solver_read_request ? solver_read_address : host_address),
    .write_data(host_write_data),
    .read_data(read_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail)
  );

  // Read data three cycles after the granted request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_pipe <= 3'b000;
      host_pipe <= 3'b000;
    end else begin
      solver_pipe <= {solver_pipe[1:0], solver_read_request};
      host_pipe <= {host_pipe[1:0], host_grant & ~host_write};
    end
  end

  assign solver_read_data = read_data;
  assign solver_read_valid = solver_pipe[2];
  assign host_read_data = read_data;
  assign host_read_valid = host_pipe[2];

endmodule
