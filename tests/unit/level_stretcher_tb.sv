// busy stretcher at 8 cycles: each level held for 8 cycles, then the input's state again
`timescale 1ns / 1ps
module level_stretcher_tb;

  localparam realtime HALF = 4.1665ns;
  localparam int HOLD = 8;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic level_in = 1'b0;
  logic level_out;

  level_stretcher #(
    .CYCLES(HOLD)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .level_in(level_in),
    .level_out(level_out)
  );

  always #(HALF) clk = ~clk;

  // Model: the output takes the input one edge late, and not before HOLD
  // edges have passed since its last change.
  logic expected = 1'b0;
  int   since_change = HOLD;
  int   errors = 0;
  int   changes = 0;
  int   short_levels = 0;
  int   held_levels = 0;
  int   run = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("level_stretcher: %s at %0t", message, $realtime);
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 1'b0;
      since_change <= HOLD;
    end else if (since_change >= HOLD && level_in != expected) begin
      expected <= level_in;
      since_change <= 1;
      changes++;
    end else begin
      since_change <= since_change + 1;
    end
  end

  // The input's own runs, to count the levels that the output must stretch
  always @(posedge clk) begin
    if (rst_n) begin
      if (level_in == expected) run = 0;
      else run++;
      if (run == 1 && since_change < HOLD) held_levels++;
    end
  end

  always @(negedge clk) begin
    if (level_out !== expected) begin
      fail($sformatf("level_out %b, %b expected", level_out, expected));
    end
  end

  task automatic level_for(input logic value, input int cycles);
    @(negedge clk);
    level_in <= value;
    if (cycles < HOLD) short_levels++;
    repeat (cycles - 1) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    // full for one cycle: busy high for 8 cycles, then low for at least 8
    repeat (4) @(negedge clk);
    level_for(1'b1, 1);
    level_for(1'b0, 30);

    for (int count = 0; count < CYCLES / 12; count++) begin
      level_for(~level_in, $urandom_range(3) == 0 ? $urandom_range(1, 3) : $urandom_range(1, 24));
      if ($urandom_range(199) == 0) begin
        #(1ns) rst_n = 1'b0;
        @(negedge clk);
        #(1ns) rst_n = 1'b1;
      end
    end
    level_for(1'b0, 20);

    if (changes < 500 || short_levels < 100 || held_levels < 100) begin
      fail($sformatf("too little covered: %0d output changes, %0d short input levels, %0d held back",
                     changes, short_levels, held_levels));
    end
    $display("level_stretcher: %0d output changes, %0d input levels shorter than %0d cycles, %0d changes held back",
             changes, short_levels, HOLD, held_levels);
    if (errors == 0) begin
      $display("level_stretcher: PASS");
    end else begin
      $error("level_stretcher: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
