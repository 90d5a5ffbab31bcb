// Free model of the 1024x16 macro: DOUT takes any word at a read and holds otherwise
module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  (* anyseq *) logic [15:0] any_word;

  // A_BIST_EN selects the port, and a write with REN low leaves DOUT, as in
  // the kit's model
  always_ff @(posedge A_CLK) begin
    if (A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN) begin
      A_DOUT <= any_word;
    end
  end

endmodule
