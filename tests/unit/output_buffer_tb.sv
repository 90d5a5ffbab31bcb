// Output buffer with the hit writer and the link framer as the core connects them: the buffer filled to its depth, wrapped and read back
`timescale 1ns / 1ps
module output_buffer_tb;

  import unfolder_pkg::SLOTS;
  import unfolder_pkg::BUFFER_WORDS;

  localparam realtime HALF = 4.1665ns;
  localparam int WINDOWS = 120;
  localparam int STALL_LIMIT = 40000;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ADDRESS_BITS = $clog2(BUFFER_WORDS);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  localparam logic [1:0] KindBegin = 2'd0;
  localparam logic [1:0] KindHit = 2'd1;
  localparam logic [1:0] KindEnd = 2'd2;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    item_valid = 1'b0;
  logic                    item_ready;
  logic [1:0]              item_kind = KindBegin;
  logic [63:0]             item_data = '0;
  logic                    link_ready = 1'b0;
  logic                    buffer_write_request;
  logic [ADDRESS_BITS-1:0] buffer_write_address;
  logic [31:0]             buffer_write_data;
  logic                    buffer_write_grant;
  logic                    buffer_read_request;
  logic [ADDRESS_BITS-1:0] buffer_read_address;
  logic                    buffer_read_grant;
  logic [31:0]             buffer_read_data;
  logic                    buffer_read_valid;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0]              link_data;
  logic                    link_clk;
  logic [15:0]             sent_frames;
  logic                    link_pause;

  hit_writer u_hit_writer (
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

  // The memory test stays idle here
  logic bist_fail;

  output_buffer u_output_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_request(buffer_write_request),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .write_grant(buffer_write_grant),
    .read_request(buffer_read_request),
    .read_address(buffer_read_address),
    .read_grant(buffer_read_grant),
    .read_data(buffer_read_data),
    .read_valid(buffer_read_valid),
    .bist_command('0),
    .bist_fail(bist_fail)
  );

  link_framer u_link_framer (
    .clk(clk),
    .rst_n(rst_n),
    .link_ready(link_ready),
    .chip_address(8'h5A),
    .commit_pointer(commit_pointer),
    .read_pointer(read_pointer),
    .buffer_read_request(buffer_read_request),
    .buffer_read_address(buffer_read_address),
    .buffer_read_grant(buffer_read_grant),
    .buffer_read_data(buffer_read_data),
    .buffer_read_valid(buffer_read_valid),
    .link_data(link_data),
    .link_clk(link_clk),
    .clear_counters(1'b0),
    .sent_frames(sent_frames),
    .link_pause(link_pause)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  // Only the first few reports of each check are printed, so that one
  // failure cannot hide the others.
  int reported[string];

  task automatic fail(input string check, input string message);
    errors++;
    if (!reported.exists(check)) reported[check] = 0;
    reported[check]++;
    if (reported[check] <= 3) begin
      $error("output_buffer: %s at %0t", message, $realtime);
    end
  endtask

  // Model. Words are counted by their place in the stream of all windows
  // (position), from which the buffer address follows. The hit writer has
  // reserved every position below `reserved`, and the framer has fetched
  // every position below `fetched`, so the difference is the number of words
  // pending. A hit may take its word only while fewer than BUFFER_WORDS are
  // pending, and the header of a window without hits only while its second
  // word is within BUFFER_WORDS of the framer. A begin item writes nothing
  // and is taken whenever the writer is free.
  logic [31:0] stream[$];
  int          stream_start = 0;
  int          window_sizes[$];
  int          reserved = 0;
  int          fetched = 0;
  int          committed = 0;
  int          base = 0;
  bit          closing = 1'b0;
  int          read_positions[$];
  int          write_positions[$];
  logic [31:0] write_words[$];
  logic [31:0] window_header;
  logic [31:0] window_timestamp;
  bit          unread[BUFFER_WORDS];
  int          written_count[BUFFER_WORDS];
  int          read_count[BUFFER_WORDS];

  int refused_full = 0;
  int taken_one_less = 0;
  int most_pending = 0;
  int write_wraps = 0;
  int read_wraps = 0;
  int words_checked = 0;
  int committed_windows = 0;
  int cycles_since_commit = 0;
  logic [ADDRESS_BITS-1:0] last_write_address = '0;

  function automatic int address_of(input int position);
    return position % BUFFER_WORDS;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // commits, each of the oldest finished window and whole
      if (commit_pointer !== POINTER_BITS'(committed)) begin
        if (window_sizes.size() == 0) begin
          fail("commit", $sformatf("commit pointer moved to %0d with no window finished", commit_pointer));
        end else begin
          committed += window_sizes.pop_front();
          committed_windows++;
          closing = 1'b0;
          if (commit_pointer !== POINTER_BITS'(committed)) begin
            fail("commit", $sformatf("commit pointer at %0d, %0d expected", commit_pointer, POINTER_BITS'(committed)));
          end
        end
        cycles_since_commit = 0;
      end else if (window_sizes.size() > 0) begin
        cycles_since_commit++;
        if (cycles_since_commit == STALL_LIMIT) begin
          fail("stuck", $sformatf("no commit for %0d cycles with %0d windows finished", STALL_LIMIT, window_sizes.size()));
          $error("output_buffer: FAIL, stuck");
          $finish;
        end
      end

      // the room rule, for the item offered in this cycle
      if (item_valid) begin
        bit free;
        bit ready;
        int pending;
        free = !buffer_write_request && !closing;
        pending = reserved - fetched;
        ready = free && (item_kind == KindBegin || (item_kind == KindHit && pending < BUFFER_WORDS)
                         || (item_kind == KindEnd && base + 1 - fetched < BUFFER_WORDS));
        if (item_ready !== ready) begin
          fail("room", $sformatf("item_ready %b for a %s item with %0d words pending, %b expected", item_ready,
                         item_kind == KindBegin ? "begin" : (item_kind == KindHit ? "hit" : "end"), pending, ready));
        end
        if (free && item_kind == KindHit) begin
          if (pending == BUFFER_WORDS) refused_full++;
          if (pending == BUFFER_WORDS - 1 && item_ready === 1'b1) taken_one_less++;
        end
        if (item_ready === 1'b1) begin
          case (item_kind)
            KindBegin: begin
              base = reserved;
              reserved += 2;
            end
            KindHit: begin
              write_positions.push_back(reserved);
              write_words.push_back({item_data[15:0], 9'd0, item_data[22:16]});
              reserved++;
            end
            default: begin
              write_positions.push_back(base + 1);
              write_words.push_back(window_timestamp);
              write_positions.push_back(base);
              write_words.push_back(window_header);
              closing = 1'b1;
            end
          endcase
          if (reserved - fetched > most_pending) most_pending = reserved - fetched;
        end
      end

      // read data, three cycles after the read
      if (buffer_read_valid === 1'b1) begin
        if (read_positions.size() == 0) begin
          fail("read data", "read data with no read issued");
        end else begin
          int position;
          logic [31:0] expected;
          position = read_positions.pop_front();
          expected = stream[position - stream_start];
          words_checked++;
          if (buffer_read_data !== expected) begin
            fail("read word", $sformatf("word %0d of the stream (address %0d) reads %h, %h expected", position,
                           address_of(position), buffer_read_data, expected));
          end
        end
      end

      // framer reads, in order and of committed words only
      if (buffer_read_request === 1'b1 && buffer_read_grant === 1'b1) begin
        if (fetched >= committed) begin
          fail("read order", $sformatf("framer reads word %0d of the stream, %0d committed", fetched, committed));
        end
        if (buffer_read_address !== ADDRESS_BITS'(address_of(fetched))) begin
          fail("read address", $sformatf("framer reads address %0d for word %0d of the stream, address %0d expected",
                         buffer_read_address, fetched, address_of(fetched)));
        end
        if (address_of(fetched) == 0 && fetched > 0) read_wraps++;
        unread[buffer_read_address] = 1'b0;
        read_count[buffer_read_address]++;
        read_positions.push_back(fetched);
        while (stream_start < fetched - 8) begin
          void'(stream.pop_front());
          stream_start++;
        end
        fetched++;
      end

      // writes in the order of their items, the headers last, never on a
      // word that the framer has not fetched
      if (buffer_write_request === 1'b1 && buffer_write_grant === 1'b1) begin
        if (buffer_read_request === 1'b1) fail("arbiter", "write granted beside a read");
        if (write_positions.size() == 0) begin
          fail("write order", "buffer write with no word due");
        end else begin
          int          position;
          logic [31:0] word;
          position = write_positions.pop_front();
          word = write_words.pop_front();
          if (buffer_write_address !== ADDRESS_BITS'(address_of(position)) || buffer_write_data !== word) begin
            fail("write word", $sformatf("word %0d of the stream written as %h at address %0d, %h at address %0d expected", position,
                           buffer_write_data, buffer_write_address, word, address_of(position)));
          end
        end
        if (unread[buffer_write_address]) begin
          fail("overwrite", $sformatf("address %0d written again before the framer read it", buffer_write_address));
        end
        if (buffer_write_address == '0 && last_write_address == ADDRESS_BITS'(BUFFER_WORDS - 1)) write_wraps++;
        last_write_address = buffer_write_address;
        written_count[buffer_write_address]++;
      end
    end
  end

  // A write taken at an edge leaves its word unread until the framer reads it
  always @(posedge clk) begin
    if (rst_n && buffer_write_request === 1'b1 && buffer_write_grant === 1'b1) begin
      unread[buffer_write_address] <= 1'b1;
    end
  end

  // Solver side: items held until taken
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
  endtask

  int largest = 0;

  task automatic send_window(input int hits);
    logic [SLOT_BITS-1:0] slot = SLOT_BITS'($urandom);
    logic [2:0]  set = 3'($urandom);
    logic [2:0]  flags = 3'($urandom);
    logic [31:0] timestamp = $urandom;
    logic [63:0] begin_item = '0;
    logic [31:0] header = '0;
    logic [31:0] words[$];

    // header 0 keeps slot bits 4:0 in 28:24 and takes a sixth bit in 23
    header[31:29] = set;
    header[28:24] = slot[4:0];
    header[23] = SLOT_BITS > 5 ? slot[SLOT_BITS-1] : 1'b0;
    header[18:16] = flags;
    header[7:0] = 8'(hits);
    words.push_back(header);
    words.push_back(timestamp);
    window_header = header;
    window_timestamp = timestamp;
    begin_item[63 -: SLOT_BITS] = slot;
    begin_item[37:35] = flags;
    begin_item[34:32] = set;
    begin_item[31:0] = timestamp;
    send(KindBegin, begin_item);
    for (int hit = 0; hit < hits; hit++) begin
      logic [5:0]  column = 6'($urandom);
      logic        phase = 1'($urandom);
      logic [15:0] amplitude = 16'($urandom_range(1, 65535));
      words.push_back({amplitude, 9'd0, column, phase});
      send(KindHit, {41'd0, column, phase, amplitude});
    end
    foreach (words[index]) stream.push_back(words[index]);
    window_sizes.push_back(words.size());
    send(KindEnd, '0);
    if (hits > largest) largest = hits;
  endtask

  function automatic int pick_hits();
    case ($urandom_range(9))
      0: return 0;
      1: return 128;
      2: return $urandom_range(100, 127);
      default: return $urandom_range(1, 30);
    endcase
  endfunction

  // Link: long pauses fill the buffer, and runs of a few thousand cycles
  // let it drain part way or empty
  bit link_running = 1'b1;

  initial begin
    @(posedge rst_n);
    while (link_running) begin
      link_ready <= 1'b0;
      repeat ($urandom_range(200, 3000)) @(negedge clk);
      link_ready <= 1'b1;
      repeat ($urandom_range(500, 6000)) @(negedge clk);
    end
    link_ready <= 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    for (int count = 0; count < WINDOWS; count++) begin
      send_window(pick_hits());
      if ($urandom_range(7) == 0) repeat ($urandom_range(100, 4000)) @(negedge clk);
    end

    // everything committed and fetched, then the last frame sent
    link_running = 1'b0;
    fork
      begin
        while (window_sizes.size() > 0 || fetched != committed || sent_frames != 16'(WINDOWS)) @(negedge clk);
      end
      begin
        repeat (STALL_LIMIT) @(negedge clk);
      end
    join_any
    disable fork;
    repeat (8) @(negedge clk);
    if (window_sizes.size() > 0 || fetched != committed || sent_frames != 16'(WINDOWS)) begin
      fail("drain", $sformatf("%0d windows never committed, %0d words never read, %0d frames sent", window_sizes.size(),
                     committed - fetched, sent_frames));
    end
    if (read_positions.size() != 0 || write_positions.size() != 0) begin
      fail("drain", $sformatf("%0d reads never returned, %0d words never written", read_positions.size(), write_positions.size()));
    end

    foreach (written_count[address]) begin
      if (written_count[address] == 0 || read_count[address] == 0) begin
        fail("address coverage", $sformatf("address %0d written %0d times and read %0d times", address, written_count[address],
                       read_count[address]));
      end
    end
    if (most_pending < BUFFER_WORDS || refused_full < 20 || taken_one_less < 20 || write_wraps < 3 || read_wraps < 3
        || largest != 128) begin
      fail("coverage", $sformatf("too little covered: at most %0d words pending, %0d cycles with a hit refused at %0d, %0d hits taken at %0d, %0d and %0d wraps of the write and read addresses, largest window %0d hits",
                     most_pending, refused_full, BUFFER_WORDS, taken_one_less, BUFFER_WORDS - 1, write_wraps,
                     read_wraps, largest));
    end
    $display("output_buffer: %0d words deep, %0d windows committed and sent, %0d words read back and checked, %0d cycles with a hit refused at %0d words pending and %0d hits taken at %0d, at most %0d pending, %0d wraps of the write address and %0d of the read address",
             BUFFER_WORDS, committed_windows, words_checked, refused_full, BUFFER_WORDS, taken_one_less,
             BUFFER_WORDS - 1, most_pending, write_wraps, read_wraps);
    if (errors == 0) begin
      $display("output_buffer: PASS");
    end else begin
      $error("output_buffer: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
