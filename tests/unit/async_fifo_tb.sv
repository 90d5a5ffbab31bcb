// ADC FIFO against a queue model, write clock 60 MHz and read clock 120 MHz with drifting phase
`timescale 1ns / 1ps
module async_fifo_tb;

  localparam int WIDTH = 25;
  localparam int DEPTH = 8;

  // The read period is 2 ps long of half the write period, so the edges of the
  // two clocks slide past each other by a full read period every 4,200 writes.
  localparam realtime WRITE_HALF = 8.333ns;
  localparam realtime READ_HALF = 4.167ns;
  localparam int WRITE_CYCLES_MIN = 20000;
  localparam int WRITE_CYCLES_MAX = 80000;

  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_enable = 1'b0;
  logic             full;
  logic [WIDTH-1:0] read_data;
  logic             empty;

  async_fifo #(
    .WIDTH(WIDTH)
  ) dut (
    .scan_en(1'b0),
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_enable(write_enable),
    .write_data(write_data),
    .full(full),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_enable(read_enable),
    .read_data(read_data),
    .empty(empty)
  );

  always #(WRITE_HALF) write_clk = ~write_clk;

  initial begin
    #(1.3ns);
    forever #(READ_HALF) read_clk = ~read_clk;
  end

  // Model and coverage
  logic [WIDTH-1:0] model[$];
  int      errors = 0;
  int      pushes = 0;
  int      pops = 0;
  int      rejected = 0;
  int      write_cycles = 0;
  bit      started = 1'b0;
  realtime last_push = 0;
  realtime last_pop = 0;
  bit      push_at_pointer[16];
  bit      pop_at_pointer[16];
  bit      full_at_entry[DEPTH];
  bit      push_at_level[DEPTH];
  bit      pop_at_level[DEPTH + 1];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("async_fifo: %s", message);
    end
  endtask

  // Traffic shape: the push and pop chances of the current segment, in percent
  int push_chance = 90;
  int pop_chance = 50;

  // Write side
  always @(posedge write_clk) begin
    if (started) begin
      write_cycles++;
      if (write_enable && full === 1'b0) begin
        if (model.size() >= DEPTH) begin
          fail($sformatf("push accepted with %0d words held", model.size()));
        end
        push_at_pointer[pushes % 16] = 1'b1;
        push_at_level[model.size() % DEPTH] = 1'b1;
        model.push_back(write_data);
        pushes++;
        last_push = $realtime;
      end else if (write_enable && full === 1'b1) begin
        full_at_entry[pushes % DEPTH] = 1'b1;
        rejected++;
      end else if (full !== 1'b0 && full !== 1'b1) begin
        fail($sformatf("full is %b", full));
      end
      // Without a pop for four write cycles the read pointer has crossed, so
      // full is no longer pessimistic and must match the model exactly.
      if ($realtime - last_pop > 8 * WRITE_HALF && $realtime - last_push > 2 * WRITE_HALF) begin
        if (full !== (model.size() == DEPTH)) begin
          fail($sformatf("full %b with %0d words held and no pop for four cycles", full, model.size()));
        end
      end
    end
  end

  always @(negedge write_clk) begin
    if (started) begin
      write_enable <= $urandom_range(99) < push_chance;
      write_data <= WIDTH'({$urandom, $urandom});
    end
  end

  // Read side
  always @(posedge read_clk) begin
    if (started) begin
      if (empty === 1'b0) begin
        if (model.size() == 0) begin
          fail("empty low with no word written");
        end else if (read_data !== model[0]) begin
          fail($sformatf("word %0d reads %h, %h written", pops, read_data, model[0]));
        end
        if (read_enable) begin
          pop_at_pointer[pops % 16] = 1'b1;
          pop_at_level[model.size() % (DEPTH + 1)] = 1'b1;
          if (model.size() > 0) begin
            void'(model.pop_front());
          end
          pops++;
          last_pop = $realtime;
        end
      end else if (empty !== 1'b1) begin
        fail($sformatf("empty is %b", empty));
      end else if ($realtime - last_push > 8 * READ_HALF && model.size() != 0) begin
        fail($sformatf("empty with %0d words held and no push for four read cycles", model.size()));
      end
    end
  end

  always @(negedge read_clk) begin
    if (started) begin
      read_enable <= $urandom_range(99) < pop_chance;
    end
  end

  // Segments: steady flow, a fill through full with pushes refused, a drain
  // through empty with pops refused, and random mixes in between
  function automatic bit covered();
    foreach (push_at_pointer[i]) if (!push_at_pointer[i] || !pop_at_pointer[i]) return 1'b0;
    foreach (full_at_entry[i]) if (!full_at_entry[i]) return 1'b0;
    foreach (push_at_level[i]) if (!push_at_level[i]) return 1'b0;
    foreach (pop_at_level[i]) if (i > 0 && !pop_at_level[i]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    repeat (4) @(posedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    if (full !== 1'b0 || empty !== 1'b1) begin
      fail($sformatf("after reset full %b empty %b", full, empty));
    end
    @(negedge write_clk);
    started = 1'b1;

    while (write_cycles < WRITE_CYCLES_MAX && (write_cycles < WRITE_CYCLES_MIN || !covered())) begin
      case ($urandom_range(3))
        0: begin push_chance = 100; pop_chance = $urandom_range(10); end
        1: begin push_chance = $urandom_range(10); pop_chance = 100; end
        2: begin push_chance = $urandom_range(100); pop_chance = $urandom_range(100); end
        default: begin push_chance = 100; pop_chance = 50; end
      endcase
      repeat ($urandom_range(4, 40)) @(posedge write_clk);
    end

    // drain
    push_chance = 0;
    pop_chance = 100;
    repeat (40) @(posedge write_clk);
    started = 1'b0;

    if (model.size() != 0) begin
      fail($sformatf("%0d words never read", model.size()));
    end
    foreach (push_at_pointer[i]) begin
      if (!push_at_pointer[i]) fail($sformatf("no push at write pointer %0d", i));
      if (!pop_at_pointer[i]) fail($sformatf("no pop at read pointer %0d", i));
    end
    foreach (full_at_entry[i]) begin
      if (!full_at_entry[i]) fail($sformatf("never full with the write pointer at entry %0d", i));
    end
    foreach (push_at_level[i]) begin
      if (!push_at_level[i]) fail($sformatf("no push with %0d words held", i));
    end
    for (int level = 1; level <= DEPTH; level++) begin
      if (!pop_at_level[level]) fail($sformatf("no pop with %0d words held", level));
    end

    $display("async_fifo: %0d words through, %0d pushes refused while full, %0d write cycles",
             pops, rejected, write_cycles);
    if (errors == 0) begin
      $display("async_fifo: PASS");
    end else begin
      $error("async_fifo: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
