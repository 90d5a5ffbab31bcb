// Hit writer: windows of begin, hit and end items into a 256-word buffer read by a stalling framer
`timescale 1ns / 1ps
module hit_writer_tb;

  localparam realtime HALF = 4.1665ns;
  localparam int WINDOWS = 400;
  localparam int STALL_LIMIT = 5000;

  localparam logic [1:0] KindBegin = 2'd0;
  localparam logic [1:0] KindHit = 2'd1;
  localparam logic [1:0] KindEnd = 2'd2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        item_valid = 1'b0;
  logic        item_ready;
  logic [1:0]  item_kind = KindBegin;
  logic [63:0] item_data = '0;
  logic        buffer_write_request;
  logic [7:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_write_grant;
  logic [8:0]  commit_pointer;
  logic [8:0]  read_pointer = '0;

  hit_writer dut (
    .clk(clk),
    .rst_n(rst_n),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_data(item_data),
    .buffer_write_request(buffer_write_request),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .buffer_write_grant(buffer_write_grant),
    .commit_pointer(commit_pointer),
    .read_pointer(read_pointer)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("hit_writer: %s at %0t", message, $realtime);
    end
  endtask

  // Output buffer. A read of the framer takes the cycle, so a write waits.
  logic [31:0] buffer[256];
  bit          framer_reading = 1'b0;

  assign buffer_write_grant = buffer_write_request & ~framer_reading;

  always @(posedge clk) begin
    if (buffer_write_grant === 1'b1) begin
      buffer[buffer_write_address] = buffer_write_data;
    end
  end

  // Words of each window as the specification lays them out, oldest window first
  typedef logic [31:0] words_t[$];

  words_t windows[$];
  logic [31:0] committed[$];
  int          committed_windows = 0;
  int          largest = 0;

  // Commits and the framer, in the middle of each cycle. A window must become
  // visible whole, headers included, and the framer reads the committed words
  // in order, with stalls long enough to fill the buffer.
  logic [8:0] last_commit = '0;
  int         cycles_since_commit = 0;
  int         stall = 0;
  int         words_read = 0;

  always @(negedge clk) begin
    framer_reading <= 1'b0;
    if (rst_n) begin
      if (commit_pointer !== last_commit) begin
        words_t window;
        if (windows.size() == 0) begin
          fail($sformatf("commit pointer moved to %0d with no window finished", commit_pointer));
        end else begin
          window = windows.pop_front();
          if (9'(commit_pointer - last_commit) != 9'(window.size())) begin
            fail($sformatf("commit pointer moved by %0d, window of %0d words", 9'(commit_pointer - last_commit), window.size()));
          end
          foreach (window[i]) begin
            if (buffer[8'(last_commit + i)] !== window[i]) begin
              fail($sformatf("word %0d of window %0d is %h at commit, %h expected", i, committed_windows,
                             buffer[8'(last_commit + i)], window[i]));
            end
            committed.push_back(window[i]);
          end
          committed_windows++;
        end
        last_commit = commit_pointer;
        cycles_since_commit = 0;
      end else if (windows.size() > 0) begin
        cycles_since_commit++;
        if (cycles_since_commit == STALL_LIMIT) begin
          fail($sformatf("no commit for %0d cycles with %0d windows finished", STALL_LIMIT, windows.size()));
          $error("hit_writer: FAIL, stuck");
          $finish;
        end
      end

      if (stall > 0) begin
        stall--;
      end else if (read_pointer != commit_pointer) begin
        framer_reading <= 1'b1;
        if (committed.size() == 0) begin
          fail("framer finds a word that was never committed");
        end else begin
          if (buffer[read_pointer[7:0]] !== committed[0]) begin
            fail($sformatf("framer reads %h at %0d, %h expected", buffer[read_pointer[7:0]], read_pointer, committed[0]));
          end
          void'(committed.pop_front());
        end
        read_pointer <= read_pointer + 9'd1;
        words_read++;
        if ($urandom_range(99) == 0) stall = $urandom_range(100, 600);
        else if ($urandom_range(3) == 0) stall = $urandom_range(1, 4);
      end
    end
  end

  // Items held back for want of room, from the writer's own room test
  int room_stalls = 0;

  always @(posedge clk) begin
    if (rst_n && item_valid && item_kind != KindBegin && dut.room === 1'b0) room_stalls++;
  end

  // Solver side: items held until taken
  // item_ready is read a nanosecond after the falling edge, where it has
  // settled to the value that the next rising edge takes.
  task automatic send(input logic [1:0] kind, input logic [63:0] data);
    @(negedge clk);
    item_valid <= 1'b1;
    item_kind <= kind;
    item_data <= data;
    #(1ns);
    while (item_ready !== 1'b1) begin
      @(negedge clk);
      #(1ns);
    end
    @(negedge clk);
    item_valid <= 1'b0;
    item_kind <= 2'($urandom);
    item_data <= {$urandom, $urandom};
    repeat ($urandom_range(3) == 0 ? $urandom_range(1, 12) : 0) @(negedge clk);
  endtask

  task automatic send_window();
    logic [4:0]  slot = 5'($urandom);
    logic [2:0]  set = 3'($urandom);
    logic [2:0]  flags = 3'($urandom);
    logic [31:0] timestamp = $urandom;
    int          hits;
    words_t      window;
    case ($urandom_range(9))
      0: hits = 0;
      1: hits = 128;
      2: hits = $urandom_range(100, 128);
      default: hits = $urandom_range(1, 12);
    endcase
    window.push_back({set, slot, 5'd0, flags, 8'd0, 8'(hits)});
    window.push_back(timestamp);
    send(KindBegin, {slot, 21'd0, flags, set, timestamp});
    for (int hit = 0; hit < hits; hit++) begin
      logic [5:0]  column = 6'($urandom);
      logic        phase = 1'($urandom);
      logic [15:0] amplitude = 16'($urandom_range(1, 65535));
      window.push_back({amplitude, 9'd0, column, phase});
      send(KindHit, {41'd0, column, phase, amplitude});
    end
    windows.push_back(window);
    send(KindEnd, '0);
    if (hits > largest) largest = hits;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    for (int count = 0; count < WINDOWS; count++) begin
      send_window();
    end

    // everything committed and read
    fork
      begin
        while (windows.size() > 0 || committed.size() > 0 || read_pointer != commit_pointer) @(negedge clk);
      end
      begin
        repeat (STALL_LIMIT) @(negedge clk);
      end
    join_any
    disable fork;
    if (windows.size() > 0 || committed.size() > 0) begin
      fail($sformatf("%0d windows never committed, %0d words never read", windows.size(), committed.size()));
    end

    $display("hit_writer: %0d windows committed and %0d words read, largest window %0d hits, %0d cycles without room",
             committed_windows, words_read, largest, room_stalls);
    if (committed_windows != WINDOWS || largest != 128 || room_stalls == 0) begin
      fail("not every window committed, no window of 128 hits, or the buffer never full");
    end
    if (errors == 0) begin
      $display("hit_writer: PASS");
    end else begin
      $error("hit_writer: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
