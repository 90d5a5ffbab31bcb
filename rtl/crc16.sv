// HDLC FCS-16 register, one octet a cycle, least significant bit first
module crc16 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       update,
  input  logic [7:0] data,
  output logic [15:0] crc
);

  logic [15:0] next_crc;

  // Reflected x^16 + x^12 + x^5 + 1
  always_comb begin
    next_crc = crc ^ {8'h00, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next_crc = next_crc[0] ? ((next_crc >> 1) ^ 16'h8408) : (next_crc >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (clear) begin
      crc <= 16'hFFFF;
    end else if (update) begin
      crc <= next_crc;
    end
  end

endmodule
