// Output buffer: the framer's read always wins, a colliding hit-writer write waits a cycle
module output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [unfolder_pkg::BUFFER_ADDRESS_BITS-1:0] write_address,
  input  logic [31:0] write_data,
  output logic        write_grant,
  input  logic        read_request,
  input  logic [unfolder_pkg::BUFFER_ADDRESS_BITS-1:0] read_address,
  output logic        read_grant,
  output logic [31:0] read_data,
  output logic        read_valid,
  input  unfolder_pkg::bist_command_t bist_command,
  output logic        bist_fail
);

  logic [2:0] read_pipe;

  // Arbiter
  assign read_grant = read_request;
  assign write_grant = write_request & ~read_request;

  // Macro chosen by module name, so that the instance keeps its released name
`ifdef UNFOLDER_W64
  sram_512x32
`else
  sram_256x32
`endif
  #(
    .BIST_MACRO(unfolder_pkg::BIST_OUTPUT_BUFFER)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(read_request | write_request),
    .write(~read_request),
    .address(read_request ? read_address : write_address),
    .write_data(write_data),
    .read_data(read_data),
    .bist_command(bist_command),
    .bist_fail(bist_fail)
  );

  // Read data three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'b000;
    end else begin
      read_pipe <= {read_pipe[1:0], read_request};
    end
  end

  assign read_valid = read_pipe[2];

endmodule
