// Link framer: windows from a 256-word buffer decoded off link_data and link_clk, with pauses,
// escapes in every field and the frame check sequence computed here
`timescale 1ns / 1ps
module link_framer_tb;

  localparam realtime HALF = 4.1665ns;
  localparam int WINDOWS = 300;
  localparam int STALL_LIMIT = 20000;
  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;
  // an address that must itself be escaped
  localparam logic [7:0] ADDRESS = 8'h7D;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_ready = 1'b1;
  logic [8:0]  commit_pointer = '0;
  logic [8:0]  read_pointer;
  logic        buffer_read_request;
  logic [7:0]  buffer_read_address;
  logic        buffer_read_grant;
  logic [31:0] buffer_read_data;
  logic        buffer_read_valid;
  logic [3:0]  link_data;
  logic        link_clk;
  logic [15:0] sent_frames;
  logic        link_pause;

  link_framer dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_ready(link_ready),
    .chip_address(ADDRESS),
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

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("link_framer: %s at %0t", message, $realtime);
    end
  endtask

  // Output buffer: reads always granted, data three cycles after the request
  logic [31:0] buffer[256];
  logic [2:0]  valid_pipe = '0;
  logic [31:0] data_pipe[3];

  assign buffer_read_grant = buffer_read_request;
  assign buffer_read_valid = valid_pipe[2];
  assign buffer_read_data = data_pipe[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], buffer_read_request};
      data_pipe[0] <= buffer[buffer_read_address];
      data_pipe[1] <= data_pipe[0];
      data_pipe[2] <= data_pipe[1];
    end
  end

  // FCS-16 as the HDLC family defines it, reflected
  function automatic logic [15:0] fcs(input logic [7:0] octets[$]);
    logic [15:0] crc = 16'hffff;
    foreach (octets[i]) begin
      crc ^= 16'(octets[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Expected frames, oldest first: the octets between address and FCS
  typedef logic [7:0] octets_t[$];

  octets_t expected[$];
  int      frames_written = 0;

  // A word with a flag or escape octet in a random place, or a random word
  function automatic logic [31:0] awkward_word();
    logic [31:0] word = $urandom;
    if ($urandom_range(2) == 0) word[8 * $urandom_range(3) +: 8] = $urandom_range(1) ? FLAG : ESCAPE;
    return word;
  endfunction

  // Writer side: whole windows into free space, then the commit pointer moves
  logic [8:0] write_pointer = '0;

  task automatic write_window();
    logic [31:0] words[$];
    octets_t     octets;
    int          hits;
    case ($urandom_range(5))
      0: hits = 0;
      1: hits = 128;
      default: hits = $urandom_range(1, 10);
    endcase
    words.push_back({3'($urandom), 5'($urandom), 5'd0, 3'($urandom), 8'd0, 8'(hits)});
    words.push_back(awkward_word());
    for (int hit = 0; hit < hits; hit++) begin
      logic [31:0] word = awkward_word();
      words.push_back({word[31:16], 9'd0, word[6:0]});
    end
    while (int'(9'(write_pointer - read_pointer)) + words.size() > 256) begin
      @(negedge clk);
    end
    foreach (words[i]) begin
      buffer[8'(write_pointer + i)] = words[i];
      for (int byte_index = 3; byte_index >= 0; byte_index--) octets.push_back(words[i][8 * byte_index +: 8]);
    end
    expected.push_back(octets);
    write_pointer = write_pointer + 9'(words.size());
    @(negedge clk);
    commit_pointer <= write_pointer;
    frames_written++;
  endtask

  // Receiver: nibbles at rising edges of link_clk, low nibble first, from the
  // zero octet that reset leaves
  bit      high_nibble = 1'b0;
  logic [3:0] low_nibble;
  int      octets_seen = 0;
  bit      in_frame = 1'b0;
  bit      escaped = 1'b0;
  octets_t frame;
  int      frames_received = 0;
  int      escapes = 0;
  int      pauses = 0;

  task automatic check_frame(input octets_t received);
    octets_t body;
    octets_t information;
    logic [15:0] check;
    if (received.size() < 4) begin
      fail($sformatf("frame %0d of %0d octets", frames_received, received.size()));
      return;
    end
    if (expected.size() == 0) begin
      fail("frame received with no window committed");
      return;
    end
    information = expected.pop_front();
    body = received[0:received.size() - 3];
    check = fcs(body);
    if (received[0] !== ADDRESS) fail($sformatf("frame %0d address %h", frames_received, received[0]));
    if (received[1] !== {4'd0, 3'(frames_received), 1'b0}) begin
      fail($sformatf("frame %0d control %h", frames_received, received[1]));
    end
    if (body.size() - 2 != information.size()) begin
      fail($sformatf("frame %0d carries %0d information octets, %0d expected", frames_received, body.size() - 2,
                     information.size()));
    end else begin
      foreach (information[i]) begin
        if (body[i + 2] !== information[i]) begin
          fail($sformatf("frame %0d information octet %0d is %h, %h expected", frames_received, i, body[i + 2],
                         information[i]));
          break;
        end
      end
    end
    if ({received[received.size() - 1], received[received.size() - 2]} !== check) begin
      fail($sformatf("frame %0d FCS %h%h, %h expected", frames_received, received[received.size() - 1],
                     received[received.size() - 2], check));
    end
    frames_received++;
  endtask

  task automatic take_octet(input logic [7:0] octet);
    if (octets_seen == 0 && octet !== 8'h00) fail($sformatf("first octet after reset %h", octet));
    octets_seen++;
    if (octet === FLAG) begin
      if (escaped) fail("escape octet before a flag");
      if (in_frame && frame.size() > 0) check_frame(frame);
      frame.delete();
      in_frame = 1'b1;
      escaped = 1'b0;
    end else if (!in_frame) begin
      if (octets_seen > 1) fail($sformatf("octet %h before the first flag", octet));
    end else if (escaped) begin
      if ((octet ^ 8'h20) !== FLAG && (octet ^ 8'h20) !== ESCAPE) fail($sformatf("escape of %h", octet ^ 8'h20));
      frame.push_back(octet ^ 8'h20);
      escaped = 1'b0;
      escapes++;
    end else if (octet === ESCAPE) begin
      escaped = 1'b1;
    end else begin
      frame.push_back(octet);
    end
    // the longest window, escaped throughout, stays below this
    if (frame.size() > 1100) begin
      fail("frame longer than any window");
      $error("link_framer: FAIL, stuck in a frame");
      $finish;
    end
  endtask

  always @(posedge link_clk) begin
    if (rst_n) begin
      if (!high_nibble) begin
        low_nibble = link_data;
      end else begin
        take_octet({link_data, low_nibble});
      end
      high_nibble = !high_nibble;
    end
  end

  // Pins: link_data moves only where link_clk falls, link_clk is high for one
  // cycle at a time, at most four rising edges of link_clk follow a fall of
  // link_ready, and the link resumes within six cycles of its rise.
  logic [3:0] last_data = '0;
  logic       last_clk = 1'b0;
  int         edges_since_fall = 0;
  int         cycles_since_rise = -1;

  always @(negedge clk) begin
    if (rst_n) begin
      if (link_data !== last_data && !(last_clk === 1'b1 && link_clk === 1'b0)) begin
        fail($sformatf("link_data moved from %h to %h without a falling edge of link_clk", last_data, link_data));
      end
      if (last_clk === 1'b1 && link_clk === 1'b1) fail("link_clk high for two cycles");
      if (!link_ready && link_clk && !last_clk) begin
        edges_since_fall++;
        if (edges_since_fall > 4) fail("link_clk rose a fifth time after link_ready fell");
      end
      if (cycles_since_rise >= 0) begin
        if (link_clk === 1'b1) begin
          cycles_since_rise = -1;
        end else begin
          cycles_since_rise++;
          if (cycles_since_rise > 6) begin
            fail("link not resumed six cycles after link_ready rose");
            cycles_since_rise = -1;
          end
        end
      end
    end
    last_data = link_data;
    last_clk = link_clk;
  end

  // No frame for this long while windows wait means the framer is stuck
  int cycles_without_frame = 0;
  int frames_before = 0;

  always @(negedge clk) begin
    if (frames_received != frames_before || expected.size() == 0) begin
      cycles_without_frame = 0;
      frames_before = frames_received;
    end else if (++cycles_without_frame == STALL_LIMIT) begin
      fail($sformatf("no frame for %0d cycles with %0d windows waiting", STALL_LIMIT, expected.size()));
      $error("link_framer: FAIL, stuck");
      $finish;
    end
  end

  // Board: link_ready low now and then, for a few cycles or for many
  initial begin
    @(posedge rst_n);
    forever begin
      repeat ($urandom_range(20, 400)) @(negedge clk);
      link_ready <= 1'b0;
      edges_since_fall = 0;
      pauses++;
      repeat ($urandom_range(3) == 0 ? $urandom_range(1, 4) : $urandom_range(5, 60)) @(negedge clk);
      link_ready <= 1'b1;
      cycles_since_rise = 0;
    end
  end

  initial begin
    string      text;
    logic [7:0] sample[$];
    text = "123456789";
    foreach (text[i]) sample.push_back(text[i]);
    if (fcs(sample) !== 16'h906e) fail($sformatf("the testbench's FCS gives %h over \"123456789\"", fcs(sample)));

    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    for (int count = 0; count < WINDOWS; count++) begin
      write_window();
      repeat ($urandom_range(3) == 0 ? $urandom_range(20, 300) : $urandom_range(0, 3)) @(negedge clk);
    end

    fork
      begin
        while (frames_received < frames_written) @(negedge clk);
      end
      begin
        repeat (STALL_LIMIT) @(negedge clk);
      end
    join_any
    disable fork;
    repeat (40) @(negedge clk);

    if (frames_received != WINDOWS) fail($sformatf("%0d frames received of %0d", frames_received, WINDOWS));
    if (sent_frames !== 16'(frames_received)) begin
      fail($sformatf("sent_frames %0d, %0d frames received", sent_frames, frames_received));
    end
    if (escapes < 100 || pauses < 50) fail($sformatf("too little covered: %0d escapes, %0d pauses", escapes, pauses));
    $display("link_framer: %0d frames received and checked, %0d octets, %0d escaped, %0d pauses",
             frames_received, octets_seen, escapes, pauses);
    if (errors == 0) begin
      $display("link_framer: PASS");
    end else begin
      $error("link_framer: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
