diff --git a/tb/link_monitor.sv b/tb/link_monitor.sv
index a2e35ba..89bdfca 100644
--- a/tb/link_monitor.sv
+++ b/tb/link_monitor.sv
@@ -238,15 +238,22 @@ module link_monitor
     end
   endtask
 
+  // Stimulus can be timed from these: each comes in the time step of the
+  // clk edge at which link_clk rose with the nibble.
+  event low_nibble_taken;
+  event octet_taken;
+
   always @(posedge link_clk)
     if (rst_n) begin
       if (!nibble_high) begin
         low_nibble = link_data;
         octet_cycle = cycle;
         nibble_high = 1;
+        -> low_nibble_taken;
       end else begin
         nibble_high = 0;
         take_octet({link_data, low_nibble}, octet_cycle);
+        -> octet_taken;
       end
     end
 
@@ -336,6 +343,38 @@ module link_monitor
     end
   end
 
+  // STATUS.link_paused as the pins define it
+  // A pause cycle is a clk cycle with link_clk low at an octet boundary and
+  // the synchronized link_ready low, once link_clk has risen after reset.
+  // The two flops below take link_ready at the same clk edges as the chip's
+  // synchronizer, because the bench never moves link_ready near an edge.
+  // pause_cycles counts over the whole run, so the bench can tell whether a
+  // pause fell between two moments.
+  logic ready_first = 1'b0;
+  logic ready_synced = 1'b0;
+  bit   link_started = 0;
+  int   pause_cycles = 0;
+
+  always @(posedge clk or negedge rst_n)
+    if (!rst_n) begin
+      ready_first <= 1'b0;
+      ready_synced <= 1'b0;
+    end else begin
+      ready_first <= link_ready;
+      ready_synced <= ready_first;
+    end
+
+  always @(negedge rst_n)
+    link_started = 0;
+
+  always @(posedge link_clk)
+    if (rst_n && reset_seen)
+      link_started = 1;
+
+  always @(negedge clk)
+    if (rst_n && link_started && link_clk === 1'b0 && !nibble_high && ready_synced === 1'b0)
+      pause_cycles++;
+
   // link_clk edges after link_ready falls, and the resume time
   int  rises_while_low = 0;
   bit  resume_pending = 0;
diff --git a/tb/unfolder_tb.sv b/tb/unfolder_tb.sv
index 1631cc2..7acba95 100644
--- a/tb/unfolder_tb.sv
+++ b/tb/unfolder_tb.sv
@@ -110,6 +110,14 @@ module unfolder_tb;
     #(adc_phase_ns) adc_clk = ~adc_clk;
   end
 
+  // adc_clk at the frequency of clk, twice what the core drains
+  bit adc_fast = 0;
+
+  always @(negedge clk)
+    if (adc_fast) begin
+      #(adc_phase_ns) adc_clk = ~adc_clk;
+    end
+
   // Checks on the other outputs
 
   always @(negedge clk)
@@ -146,9 +154,17 @@ module unfolder_tb;
   // Registers
 
   task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
+    int pauses_before;
+    pauses_before = link.pause_cycles;
     spi.write(address, data);
     if (address == REG_CHIP_ADDRESS)
       link.chip_address = data[7:0];
+    if (address == REG_CONTROL)
+      selected_set = data[3:1];
+    if (address == REG_CLEAR && data[1]) begin
+      paused_open = link.pause_cycles != pauses_before;
+      pauses_at_clear = link.pause_cycles;
+    end
   endtask
 
   task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
@@ -162,6 +178,77 @@ module unfolder_tb;
       fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, want));
   endtask
 
+  // STATUS
+  // link_paused is predicted from the monitor's pause cycles. The chip takes
+  // a command up to eight clk cycles after its last SPI clock, so a pause
+  // during a clearing write leaves the bit open until the next pause, and a
+  // pause during a read of a clear bit leaves that read open. The clear
+  // state is taken at every reset.
+
+  int selected_set = 0;
+  bit overflow_expected = 0;
+  int pauses_at_clear = 0;
+  bit paused_open = 0;
+
+  always @(negedge rst_n) begin
+    selected_set = 0;
+    overflow_expected = 0;
+    pauses_at_clear = link.pause_cycles;
+    paused_open = 0;
+  end
+
+  // 1 or 0, or -1 while open
+  function automatic int paused_prediction();
+    if (link.pause_cycles != pauses_at_clear)
+      return 1;
+    return paused_open ? -1 : 0;
+  endfunction
+
+  // STATUS with no window pending and link_paused clear
+  function automatic logic [15:0] status_want(input bit busy_bit, input bit settled);
+    return {8'(1 << selected_set), 4'h0, 1'b0, overflow_expected, settled, busy_bit};
+  endfunction
+
+  task automatic status_read(output logic [15:0] value, output int paused);
+    int pauses_before;
+    paused = paused_prediction();
+    pauses_before = link.pause_cycles;
+    reg_read(REG_STATUS, value);
+    if (link.pause_cycles != pauses_before && paused != 1)
+      paused = -1;
+  endtask
+
+  // Every bit is compared but those in skip. paused is the read's own
+  // prediction of link_paused, which an open prediction leaves out.
+  task automatic status_compare(input logic [15:0] value, input int paused, input logic [15:0] want,
+                                input logic [15:0] skip, input string what);
+    if (paused < 0)
+      skip[STATUS_PAUSED] = 1'b1;
+    else
+      want[STATUS_PAUSED] = paused == 1;
+    if ((value & ~skip) !== (want & ~skip))
+      fail($sformatf("%s: STATUS reads %04h, expected %04h%s", what, value, want & ~skip,
+                     skip != 16'h0000 ? $sformatf(" in bits %04h", ~skip) : ""));
+  endtask
+
+  task automatic status_expect(input logic [15:0] want, input string what);
+    logic [15:0] value;
+    int paused;
+    status_read(value, paused);
+    status_compare(value, paused, want, 16'h0000, what);
+  endtask
+
+  // For the directed tests: link_paused must read exactly paused_want, and
+  // the prediction, where it is not open, must agree.
+  task automatic status_expect_paused(input bit paused_want, input string what);
+    logic [15:0] value;
+    int paused;
+    status_read(value, paused);
+    if (paused >= 0 && paused != int'(paused_want))
+      fail($sformatf("%s: the bench predicts link_paused %0d, the test %0d", what, paused, paused_want));
+    status_compare(value, int'(paused_want), status_want(1'b0, 1'b1), 16'h0000, what);
+  endtask
+
   task automatic check_defaults(input string what);
     logic [15:0] value;
     for (int address = 0; address < REGISTER_COUNT + 8; address++) begin
@@ -181,9 +268,7 @@ module unfolder_tb;
                        reset_value(address)));
       end
     end
-    reg_read(REG_STATUS, value);
-    if (value[15:8] !== 8'h01 || value[STATUS_BUSY] !== 1'b0 || value[STATUS_OVERFLOW] !== 1'b0)
-      fail($sformatf("%s: STATUS reads %04h after reset", what, value));
+    status_expect(status_want(1'b0, 1'b1), what);
   endtask
 
   // Resets
@@ -431,9 +516,7 @@ module unfolder_tb;
     for (int address = 0; address < 32; address++)
       if (was_written[address])
         reg_expect(7'(address), written[address] & writable_mask(7'(address)), "setting");
-    reg_read(REG_STATUS, value);
-    if (!value[STATUS_SETTLED])
-      fail($sformatf("%s: baseline not settled after setup, STATUS %04h", name, value));
+    status_expect(status_want(1'b0, 1'b1), $sformatf("%s: after setup", name));
     reg_expect(REG_MEAN_HG, {4'h0, adc.samples[0][23:12]}, "seeded mean");
     reg_expect(REG_MEAN_LG, {4'h0, adc.samples[0][11:0]}, "seeded mean");
   endtask
@@ -441,6 +524,7 @@ module unfolder_tb;
   // Writes that the stream asks for, in quiet gaps
   task automatic run_events();
     logic [15:0] value;
+    int paused;
     int set;
     while (!adc.done || adc.events_raised > events_done) begin
       wait (adc.events_raised > events_done || adc.done);
@@ -462,7 +546,8 @@ module unfolder_tb;
         end
         OP_EVENT_TABLE: begin
           set = script[event_pointer][23:16] / 32;
-          reg_read(REG_STATUS, value);
+          status_read(value, paused);
+          status_compare(value, paused, status_want(1'b0, 1'b1), 16'hFF00, "before a reload");
           if (value[8 + set])
             fail($sformatf("set %0d in use before its reload, STATUS %04h", set, value));
           // taps and reciprocals of a set go in one event
@@ -485,7 +570,9 @@ module unfolder_tb;
 
   task automatic check_sets_before_switch(input int set);
     logic [15:0] value;
-    reg_read(REG_STATUS, value);
+    int paused;
+    status_read(value, paused);
+    status_compare(value, paused, status_want(1'b0, 1'b1), 16'hFF00, "before the switch");
     old_set = link.frames_logged > 0 ? link.expected_set(link.frame_window[link.frames_logged - 1]) : 0;
     if (value[8 + set])
       fail($sformatf("set %0d in use before the switch, STATUS %04h", set, value));
@@ -493,8 +580,10 @@ module unfolder_tb;
 
   task automatic check_sets_after_switch(input int set);
     logic [15:0] value;
+    int paused;
     int waiting;
-    reg_read(REG_STATUS, value);
+    status_read(value, paused);
+    status_compare(value, paused, status_want(1'b0, 1'b1), 16'hFF00, "after the switch");
     waiting = 0;
     for (int i = link.next_window; i < link.window_count; i++)
       if (link.expected_set(i) != set)
@@ -539,20 +628,21 @@ module unfolder_tb;
     reg_expect(REG_SOLVED_WINDOWS, 16'(link.frames), "solved windows");
     reg_expect(REG_SENT_FRAMES, 16'(link.frames), "sent frames");
     reg_expect(REG_DROPPED_WINDOWS, 16'(link.windows_skipped), "dropped windows");
-    reg_read(REG_STATUS, value);
-    if (value[STATUS_BUSY] || value[STATUS_OVERFLOW] || !value[STATUS_SETTLED])
-      fail($sformatf("%s: STATUS %04h at the end", case_name, value));
+    status_expect(status_want(1'b0, 1'b1), $sformatf("%s: at the end", case_name));
     if (busy !== 1'b0)
       fail("busy high at the end");
 
-    // counters clear
-    reg_write(REG_CLEAR, 16'h0001);
+    // counters clear, link_paused stays, and then clears alone
+    reg_write(REG_CLEAR, CLEAR_COUNTERS);
     reg_expect(REG_SOLVED_WINDOWS, 16'h0000, "cleared counter");
     reg_expect(REG_SENT_FRAMES, 16'h0000, "cleared counter");
     reg_expect(REG_DROPPED_WINDOWS, 16'h0000, "cleared counter");
     reg_expect(REG_UPDATE_CYCLES, 16'h0000, "cleared counter");
     reg_expect(REG_WINDOW_CYCLES, 16'h0000, "cleared counter");
     reg_expect(REG_CLEAR, 16'h0000, "CLEAR");
+    status_expect(status_want(1'b0, 1'b1), "after a clear of the counters");
+    reg_write(REG_CLEAR, CLEAR_PAUSED);
+    status_expect(status_want(1'b0, 1'b1), "after a clear of link_paused");
   endtask
 
   // The baseline seeds on the input present when reset ends, so the
@@ -713,6 +803,29 @@ module unfolder_tb;
     spi.hold_ns = 10.0;
     spi.jitter_ns = period_ns;
 
+    // at 1 MHz: every writable register, table words and STATUS
+    spi.half_period_ns = 500.0;
+    for (int address = 0; address < REGISTER_COUNT + 8; address++) begin
+      if (writable_mask(7'(address)) == 16'h0000)
+        continue;
+      value = 16'($urandom);
+      if (address == REG_THRESHOLD)
+        value[15] = 1'b0;
+      reg_write(7'(address), value);
+      reg_expect(7'(address), value & writable_mask(7'(address)), "register at 1 MHz");
+    end
+    reg_write(REG_TABLE_ADDRESS, 16'h01FE);
+    for (int i = 0; i < 3; i++) begin
+      data[i] = 16'($urandom);
+      reg_write(REG_TABLE_DATA, data[i]);
+    end
+    reg_write(REG_TABLE_ADDRESS, 16'h01FE);
+    for (int i = 0; i < 3; i++)
+      reg_expect(REG_TABLE_DATA, data[i], "table word at 1 MHz");
+    reg_expect(REG_TABLE_ADDRESS, 16'h0101, "table address at 1 MHz");
+    status_expect(status_want(1'b0, 1'b1), "at 1 MHz");
+    spi.half_period_ns = 25.0;
+
     // a transfer begun in reset and finished after it is ignored whole
     reg_write(REG_SCRATCH, 16'h1234);
     @(posedge clk);
@@ -744,6 +857,7 @@ module unfolder_tb;
 
   task automatic test_link_pause();
     bit stop = 0;
+    link_paused_directed();
     preload("link_pause");
     pulse_reset(odd_eighth());
     #(10.0 * period_ns);
@@ -777,6 +891,7 @@ module unfolder_tb;
   // and those of windows whose frames have not yet arrived
   task automatic check_sets_in_use(input int selected, output bit only_selected);
     logic [15:0] value;
+    int paused;
     logic [7:0] allowed;
     int first;
     first = link.next_window;
@@ -784,7 +899,8 @@ module unfolder_tb;
     for (int i = first; i < link.window_count; i++)
       allowed[link.expected_set(i)] = 1'b1;
     only_selected = allowed == 8'd1 << selected;
-    reg_read(REG_STATUS, value);
+    status_read(value, paused);
+    status_compare(value, paused, status_want(1'b0, 1'b1), 16'hFF00, "sets in use");
     if (!value[8 + selected] || (value[15:8] & ~allowed) != 8'h00)
       fail($sformatf("STATUS %04h with set %0d selected and window %0d next, sets allowed %02h", value,
                      selected, first, allowed));
@@ -815,9 +931,7 @@ module unfolder_tb;
     if (polls < 4)
       fail($sformatf("only %0d STATUS reads while the solver had set 1 alone", polls));
     drain(8000);
-    reg_read(REG_STATUS, value);
-    if (value[15:8] !== 8'h02)
-      fail($sformatf("sets_in_use %02h once only set 1 is selected", value[15:8]));
+    status_expect(status_want(1'b0, 1'b1), "once only set 1 is selected");
     final_checks();
   endtask
 
@@ -827,6 +941,7 @@ module unfolder_tb;
     logic [15:0] previous;
     logic [15:0] dropped;
     logic [15:0] status;
+    int paused;
     int steady;
     bit full;
 
@@ -845,7 +960,7 @@ module unfolder_tb;
     for (int attempt = 0; attempt < 20 && !full; attempt++) begin
       wait (busy === 1'b1 || adc.done);
       reg_read(REG_STORED_WINDOWS, stored);
-      reg_read(REG_STATUS, status);
+      status_read(status, paused);
       if (busy === 1'b1 && stored == 32 && status[STATUS_BUSY])
         full = 1;
       else
@@ -854,6 +969,9 @@ module unfolder_tb;
     $display("%0.3f ns tb: busy with %0d stored, STATUS %04h at sample %0d", $realtime, stored, status, adc.sample);
     if (!full || stored != 32 || !status[STATUS_BUSY])
       fail($sformatf("store not full with the link paused: %0d stored, STATUS %04h", stored, status));
+    else
+      status_compare(status, paused, status_want(1'b1, 1'b1), 16'h0000,
+                     "store full, link_ready low from reset");
 
     // the solver stalls on the full output buffer
     previous = 16'hFFFF;
@@ -912,6 +1030,7 @@ module unfolder_tb;
     end
     drain(8000);
     final_checks();
+    fifo_overflow();
   endtask
 
   task automatic test_resets_spi();
@@ -1012,12 +1131,309 @@ module unfolder_tb;
     run_case("trigger");
   endtask
 
+  // STATUS.link_paused and STATUS.fifo_overflow
+
+  // The first access after a reset, before the baseline can have settled:
+  // sample 0 is captured at the third adc_clk edge after reset and settled
+  // rises 64 samples later, over 1.1 us after the release, while this read
+  // fetches its data within 0.9 us of it.
+  task automatic status_after_reset(input string what);
+    real jitter;
+    jitter = spi.jitter_ns;
+    spi.jitter_ns = 0.0;
+    #(4.0 * period_ns);
+    status_expect(16'h0100, what);
+    spi.jitter_ns = jitter;
+  endtask
+
+  // Called in the time step of a clk edge E. link_ready is low at the edges
+  // E + 1 to E + cycles, so the synchronized value is low in the clk cycles
+  // that begin at E + 2 to E + cycles + 1.
+  task automatic ready_low_after_edge(input int cycles);
+    #(period_ns * 3.0 / 8.0);
+    link_ready = 1'b0;
+    repeat (cycles) @(posedge clk);
+    #(period_ns * 3.0 / 8.0);
+    link_ready = 1'b1;
+  endtask
+
+  // A pause of `cycles` clk cycles at the next octet boundary that can be
+  // reached, from the edge at which an octet was taken
+  task automatic pause_link(input int cycles);
+    @(link.octet_taken);
+    repeat (3) @(posedge clk);
+    ready_low_after_edge(cycles);
+    wait_cycles(8);
+  endtask
+
+  // Lengths of the low levels of link_clk over the next `cycles` clk cycles
+  task automatic link_clk_lows(input int cycles, output int longest, output int held);
+    int run;
+    longest = 0;
+    held = 0;
+    run = 0;
+    repeat (cycles) begin
+      @(negedge clk);
+      if (link_clk === 1'b0) begin
+        run++;
+      end else begin
+        if (run > longest)
+          longest = run;
+        if (run > 1)
+          held++;
+        run = 0;
+      end
+    end
+  endtask
+
+  // From the edge E at which an octet was taken, link_clk is high in the
+  // cycles from E and E + 2, low between the nibbles from E + 1 and low at
+  // the octet boundary from E + 3. One cycle of low synchronized link_ready
+  // is put in each of them in turn, and only the last is a pause, which
+  // holds link_clk low for one more cycle.
+  task automatic pause_phases();
+    int longest;
+    int held;
+    for (int phase = 0; phase < 4; phase++) begin
+      @(link.octet_taken);
+      repeat (phase) @(posedge clk);
+      fork
+        ready_low_after_edge(1);
+        link_clk_lows(16, longest, held);
+      join
+      if (held != (phase == 3) || longest > 2)
+        fail($sformatf("one cycle of low link_ready %0d cycles after an octet: %0d held low levels of link_clk, the longest %0d cycles",
+                       phase + 2, held, longest));
+      status_expect_paused(phase == 3, $sformatf("one cycle of low link_ready %0d cycles after an octet", phase + 2));
+    end
+  endtask
+
+  // A write that starts a quarter cycle after clk edge S, with no jitter, has
+  // its last rising spi_sclk edge a quarter cycle after edge S + 141, and
+  // its other edges away from clk's edges too. The chip acts on it in the
+  // cycle that begins PAUSE_CLEAR_CYCLES after edge S + 142. The
+  // specification bounds that only by eight cycles, so the figure was
+  // measured on the RTL with a probe on the register file's write strobe, in
+  // a scratch copy of this bench that reaches inside the chip. A change of
+  // the SPI path fails the sweep below.
+  localparam int PAUSE_CLEAR_CYCLES = 2;
+
+  // CLEAR bit 1 against a one-cycle pause that moves over the cycle of the
+  // write. The bit is set before each clear. It must read 0 for a pause
+  // before that cycle and 1 for one in it or later, since the pause wins.
+  task automatic clear_against_pause();
+    int start;
+    int pause;
+    int write_clock;
+    int pauses_before;
+    logic [15:0] value;
+    int paused;
+    bit read [0:15];
+    real jitter;
+    jitter = spi.jitter_ns;
+    spi.jitter_ns = 0.0;
+    write_clock = $rtoi((period_ns / 4.0 + spi.setup_ns + 46.0 * spi.half_period_ns) / period_ns) + 1;
+    for (int offset = -3; offset <= 10; offset++) begin
+      pause_link(3);
+      status_expect_paused(1'b1, "before a clear against a pause");
+
+      // boundary cycles begin at E + 1 + 4m for the octet edge E
+      @(link.octet_taken);
+      pause = 1 + 4 * ((write_clock + offset + 3) / 4);
+      start = pause - offset - write_clock;
+      pauses_before = link.pause_cycles;
+      fork
+        begin
+          repeat (start) @(posedge clk);
+          #(period_ns / 4.0);
+          reg_write(REG_CLEAR, CLEAR_PAUSED);
+        end
+        begin
+          repeat (pause - 2) @(posedge clk);
+          ready_low_after_edge(1);
+        end
+      join
+      if (link.pause_cycles != pauses_before + 1)
+        fail($sformatf("clear against a pause %0d cycles after the write: %0d pause cycles", offset,
+                       link.pause_cycles - pauses_before));
+      status_read(value, paused);
+      status_compare(value, paused, status_want(1'b0, 1'b1), 16'h0008,
+                     $sformatf("clear against a pause %0d cycles after the write", offset));
+      read[offset + 3] = value[STATUS_PAUSED];
+      if (value[STATUS_PAUSED] !== (offset >= PAUSE_CLEAR_CYCLES))
+        fail($sformatf("link_paused reads %0d after a clear with a pause %0d clk cycles after the write, whose command is taken at %0d",
+                       value[STATUS_PAUSED], offset, PAUSE_CLEAR_CYCLES));
+    end
+    spi.jitter_ns = jitter;
+    $write("clear against a pause at offsets -3 to 10:");
+    for (int i = 0; i < 14; i++)
+      $write(" %0d", read[i]);
+    $write("\n");
+  endtask
+
+  // One pause in a frame octet or between the two octets of an escape pair,
+  // timed from the low nibble of the octet, with link_paused cleared first
+  task automatic pause_in_frame(input bit in_escape, output bit placed);
+    int frame_pauses;
+    int escape_pauses;
+    reg_write(REG_CLEAR, CLEAR_PAUSED);
+    status_expect_paused(1'b0, "cleared before a pause in a frame");
+    frame_pauses = link.pauses_in_frame;
+    escape_pauses = link.pauses_in_escape;
+    forever begin
+      @(link.low_nibble_taken);
+      if (in_escape && link.low_nibble == 4'hD && !link.escape_pending)
+        break;
+      if (!in_escape && link.in_frame && !link.escape_pending && link.length > 1 && link.low_nibble != 4'hD
+          && link.low_nibble != 4'hE)
+        break;
+    end
+    @(posedge clk);
+    ready_low_after_edge(1);
+    wait_cycles(8);
+    placed = in_escape ? link.pauses_in_escape > escape_pauses : link.pauses_in_frame > frame_pauses;
+    status_expect_paused(1'b1, in_escape ? "pause inside an escape pair" : "pause inside a frame");
+    status_expect_paused(1'b1, "read again");
+    status_expect_paused(1'b1, "read a third time");
+  endtask
+
+  task automatic link_paused_directed();
+    logic [15:0] counters [0:3];
+    int placed_frame;
+    int placed_escape;
+    bit placed;
+    logic [6:0] others [5] = '{REG_SCRATCH, REG_STATUS, REG_CLEAR | 7'h40, REG_CLEAR | 7'h10, REG_CLEAR | 7'h20};
+
+    // power-up, link_ready high
+    preload("status");
+    pulse_reset(odd_eighth());
+    status_after_reset("first access after power-up");
+    check_defaults("power-up");
+
+    // flag fill: where a pause is, held through reads and writes elsewhere
+    pause_phases();
+    status_expect_paused(1'b1, "read again");
+    foreach (others[i]) begin
+      reg_write(others[i], 16'hFFFF);
+      status_expect_paused(1'b1, $sformatf("write of FFFF to %02h", others[i]));
+    end
+    reg_write(REG_SCRATCH, 16'h0000);
+    reg_write(REG_CLEAR, CLEAR_COUNTERS);
+    status_expect_paused(1'b1, "CLEAR bit 0 alone");
+    reg_write(REG_CLEAR, CLEAR_PAUSED);
+    status_expect_paused(1'b0, "CLEAR bit 1");
+    status_expect_paused(1'b0, "read again");
+    pause_link(20);
+    status_expect_paused(1'b1, "pause of 20 cycles in flag fill");
+    reg_write(REG_CLEAR, 16'hFFFE);
+    status_expect_paused(1'b0, "CLEAR FFFE");
+
+    // a low of five cycles at the pad reaches a boundary from any phase
+    for (int phase = 0; phase < 4; phase++) begin
+      @(link.octet_taken);
+      repeat (phase) @(posedge clk);
+      ready_low_after_edge(5);
+      wait_cycles(8);
+      status_expect_paused(1'b1, $sformatf("link_ready low for five cycles from %0d after an octet", phase + 1));
+      reg_write(REG_CLEAR, CLEAR_PAUSED);
+      status_expect_paused(1'b0, "cleared after a low of five cycles");
+    end
+
+    clear_against_pause();
+
+    // reset with the bit set
+    pause_link(2);
+    status_expect_paused(1'b1, "before reset");
+    pulse_reset(odd_eighth());
+    status_after_reset("first access after a reset with link_paused set");
+
+    // pauses in frames and escape pairs
+    setup_case("status", 0);
+    placed_frame = 0;
+    placed_escape = 0;
+    fork
+      stream_case();
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        pause_in_frame(attempt % 2 == 0, placed);
+        if (placed && attempt % 2 == 0)
+          placed_escape++;
+        if (placed && attempt % 2 == 1)
+          placed_frame++;
+      end
+    join
+    drain(8000);
+    $display("%0d pauses placed in escape pairs and %0d in frames", placed_escape, placed_frame);
+    if (placed_escape == 0 || placed_frame == 0)
+      fail("no directed pause inside an escape pair or inside a frame");
+
+    // CLEAR bit 1 leaves the counters, and bit 0 leaves link_paused in the
+    // final checks
+    pause_link(2);
+    reg_read(REG_SOLVED_WINDOWS, counters[0]);
+    reg_read(REG_SENT_FRAMES, counters[1]);
+    reg_read(REG_UPDATE_CYCLES, counters[2]);
+    reg_read(REG_WINDOW_CYCLES, counters[3]);
+    if (counters[1] != 16'(link.frames) || counters[0] != 16'(link.frames) || counters[2] == 0 || counters[3] == 0)
+      fail($sformatf("counters %0d solved, %0d sent, %0d and %0d cycles after %0d frames", counters[0],
+                     counters[1], counters[2], counters[3], link.frames));
+    reg_write(REG_CLEAR, CLEAR_PAUSED);
+    status_expect_paused(1'b0, "CLEAR bit 1 with counters running");
+    reg_expect(REG_SOLVED_WINDOWS, counters[0], "counter after CLEAR bit 1");
+    reg_expect(REG_SENT_FRAMES, counters[1], "counter after CLEAR bit 1");
+    reg_expect(REG_UPDATE_CYCLES, counters[2], "counter after CLEAR bit 1");
+    reg_expect(REG_WINDOW_CYCLES, counters[3], "counter after CLEAR bit 1");
+    pause_link(1);
+    final_checks();
+
+    // link_ready low from reset: no pause until the link has run
+    #(period_ns * real'(odd_eighth()) / 8.0);
+    link_ready = 1'b0;
+    pulse_reset(odd_eighth());
+    status_after_reset("first access with link_ready low from reset");
+    wait_cycles(1000);
+    status_expect_paused(1'b0, "link_ready low from reset");
+    if (link.link_started)
+      fail("link_clk rose with link_ready low from reset");
+    #(period_ns * real'(odd_eighth()) / 8.0);
+    link_ready = 1'b1;
+    wait_cycles(100);
+    status_expect_paused(1'b0, "link_ready raised after reset");
+    pause_link(1);
+    status_expect_paused(1'b1, "first pause after the link ran");
+  endtask
+
+  // adc_clk at the rate of clk for 100 cycles on the constant first sample,
+  // then back at half. fifo_overflow stays set through reads and clears
+  // until the next reset, and the stream that follows must arrive whole.
+  task automatic fifo_overflow();
+    preload("status");
+    pulse_reset(odd_eighth());
+    status_after_reset("first access before the overflow");
+    setup_case("status", 0);
+    @(posedge clk);
+    adc_fast = 1;
+    wait_cycles(100);
+    adc_fast = 0;
+    wait_cycles(20);
+    overflow_expected = 1;
+    $display("%0.3f ns tb: adc_clk ran at the rate of clk for 100 cycles", $realtime);
+    status_expect(status_want(1'b0, 1'b1), "after adc_clk ran at the rate of clk");
+    status_expect(status_want(1'b0, 1'b1), "read again");
+    reg_write(REG_CLEAR, 16'hFFFF);
+    status_expect(status_want(1'b0, 1'b1), "overflow after CLEAR FFFF");
+    stream_case();
+    drain(8000);
+    final_checks();
+    pulse_reset(odd_eighth());
+    status_after_reset("first access after the overflow");
+  endtask
+
   // Watchdog and dispatch
 
   initial begin
     real limit_us;
     #1;
-    limit_us = test == "busy" ? 4000.0 : test == "full_store" ? 3000.0 : 1500.0;
+    limit_us = test == "busy" ? 4000.0 : test inside {"full_store", "spi", "link_pause", "resets"} ? 3000.0 : 1500.0;
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: %s still running after %0.0f us", test, limit_us));
     finish_run();
diff --git a/tb/unfolder_tb_pkg.sv b/tb/unfolder_tb_pkg.sv
index c018ca2..54adb54 100644
--- a/tb/unfolder_tb_pkg.sv
+++ b/tb/unfolder_tb_pkg.sv
@@ -68,6 +68,11 @@ package unfolder_tb_pkg;
   localparam int STATUS_BUSY     = 0;
   localparam int STATUS_SETTLED  = 1;
   localparam int STATUS_OVERFLOW = 2;
+  localparam int STATUS_PAUSED   = 3;
+
+  // CLEAR bits
+  localparam logic [15:0] CLEAR_COUNTERS = 16'h0001;
+  localparam logic [15:0] CLEAR_PAUSED   = 16'h0002;
 
   // Vector files
   localparam int SAMPLE_WORDS = 32768;
