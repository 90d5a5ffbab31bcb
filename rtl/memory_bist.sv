// Memory test sequencer. A start that finds the chip idle runs March C- over
// every word of the eight SRAMs, one macro at a time, first with a solid and
// then with an alternating data background. Each operation goes to the collars
// as a registered command, and each collar keeps its own fail flag. The
// waveform banks get an idle cycle after every read, since their read takes two.
module memory_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [3:0] start_inject,
  input  logic chip_idle,
  input  logic [unfolder_pkg::BIST_MACROS-1:0] fail,
  output logic running,
  output logic [15:0] status,
  output logic [3:0] inject,
  output unfolder_pkg::bist_command_t command
);

  import unfolder_pkg::*;

  typedef enum logic [3:0] {
    Idle,
    Open,
    Clear,
    Claim,
    Raise,
    Wait,
    March,
    Tail,
    Lower,
    Hold,
    Drain
  } phase_t;

  phase_t phase;
  logic [2:0] macro;
  logic background;
  logic [2:0] element;
  logic [BIST_ADDRESS_BITS-1:0] address;
  logic [1:0] step;
  logic done;
  logic refused;
  logic accept;
  logic bist_clk;

  // Clock runs for a start and while the test runs, and one cycle more to
  // take the collars' clocks off. It also runs during reset, because the
  // simulator applies an asynchronous reset only at its edge or at a clock
  // edge, and a reset that starts low would leave these registers random.
  clock_gate u_gate (
    .clk(clk),
    .enable(start | running | command.clock_on | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(bist_clk)
  );

  assign accept = start & chip_idle & ~running;

  // Shape of the macro under test
  logic bank;
  logic [BIST_ADDRESS_BITS-1:0] last_address;

  always_comb begin
    case (macro)
      3'd4, 3'd5: last_address = BIST_ADDRESS_BITS'(255);
      3'd6: last_address = BIST_ADDRESS_BITS'(COEFFICIENT_WORDS - 1);
      3'd7: last_address = BIST_ADDRESS_BITS'(BUFFER_WORDS - 1);
      default: last_address = BIST_ADDRESS_BITS'(2 ** WAVE_ADDRESS_BITS - 1);
    endcase
  end

  assign bank = macro < 3'd4;

  // Operation at this step of the element. Elements 0 to 5 are
  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  logic down;
  logic [1:0] last_step;
  logic second_step;
  logic operation;
  logic operation_write;
  logic operation_value;

  assign down = element == 3'd3 || element == 3'd4;
  assign second_step = bank ? step == 2'd2 : step == 2'd1;

  always_comb begin
    if (element == 3'd0) begin
      last_step = 2'd0;
    end else if (element == 3'd5) begin
      last_step = bank ? 2'd1 : 2'd0;
    end else begin
      last_step = bank ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    if (element == 3'd0) begin
      operation = 1'b1;
      operation_write = 1'b1;
      operation_value = 1'b0;
    end else if (step == 2'd0) begin
      operation = 1'b1;
      operation_write = 1'b0;
      operation_value = element == 3'd2 || element == 3'd4;
    end else begin
      operation = second_step && element != 3'd5;
      operation_write = 1'b1;
      operation_value = element == 3'd1 || element == 3'd3;
    end
  end

  // An injected fault inverts the expected data of one macro
  logic invert;
  logic last_word;

  assign invert = ~operation_write & inject[3] & (inject[2:0] == macro);
  assign last_word = down ? address == '0 : address == last_address;

  // Sequence
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= Idle;
      macro <= 3'd0;
      background <= 1'b0;
      element <= 3'd0;
      address <= '0;
      step <= 2'd0;
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      inject <= 4'd0;
    end else begin
      if (start) begin
        if (accept) begin
          running <= 1'b1;
          done <= 1'b0;
          refused <= 1'b0;
          inject <= start_inject;
        end else begin
          refused <= 1'b1;
        end
      end

      case (phase)
        Idle: begin
          if (accept) begin
            phase <= Open;
          end
        end
        Open: begin
          phase <= Clear;
        end
        Clear: begin
          macro <= 3'd0;
          phase <= Claim;
        end
        Claim: begin
          phase <= Raise;
        end
        Raise: begin
          phase <= Wait;
        end
        Wait: begin
          background <= 1'b0;
          element <= 3'd0;
          address <= '0;
          step <= 2'd0;
          phase <= March;
        end
        March: begin
          if (step != last_step) begin
            step <= step + 2'd1;
          end else begin
            step <= 2'd0;
            if (!last_word) begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? last_address : '0;
            end else if (!background) begin
              background <= 1'b1;
              element <= 3'd0;
              address <= '0;
            end else begin
              phase <= Tail;
            end
          end
        end
        Tail: begin
          phase <= Lower;
        end
        Lower: begin
          phase <= Hold;
        end
        Hold: begin
          address <= '0;
          if (macro != 3'(BIST_MACROS - 1)) begin
            macro <= macro + 3'd1;
            phase <= Claim;
          end else begin
            phase <= Drain;
          end
        end
        default: begin
          // Drain: the last compares land before the collars' clocks stop
          if (address == BIST_ADDRESS_BITS'(3)) begin
            phase <= Idle;
            running <= 1'b0;
            done <= 1'b1;
          end else begin
            address <= address + 1'b1;
          end
        end
      endcase
    end
  end

  // Command register, one cycle behind the phase
  bist_command_t next_command;

  always_comb begin
    next_command = '0;
    next_command.clock_on = phase != Idle;
    next_command.clear = phase == Clear;
    next_command.select = macro;
    next_command.claim = phase inside {Claim, Raise, Wait, March, Tail, Lower, Hold};
    next_command.enable = phase inside {Raise, Wait, March, Tail};
    next_command.access = phase == March && operation;
    next_command.write = operation_write;
    next_command.address = address;
    next_command.data_even = operation_value ^ invert;
    next_command.data_odd = operation_value ^ background ^ invert;
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= next_command;
    end
  end

  assign status = {fail, 5'd0, refused, done, running};

endmodule
