// Sends every committed window of the output buffer as one HDLC frame on a
// four-bit link, with flags in between. Words are prefetched into a two-word
// queue, an octet engine builds the frame one octet ahead (escaping, FCS), and
// the output stage shifts each octet out as two nibbles under a divide-by-2
// link clock that stops low at an octet boundary while the board is not ready.
module link_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_ready,
  input  logic [7:0]  chip_address,
  input  logic [unfolder_pkg::BUFFER_POINTER_BITS-1:0] commit_pointer,
  output logic [unfolder_pkg::BUFFER_POINTER_BITS-1:0] read_pointer,
  output logic        buffer_read_request,
  output logic [unfolder_pkg::BUFFER_ADDRESS_BITS-1:0] buffer_read_address,
  input  logic        buffer_read_grant,
  input  logic [31:0] buffer_read_data,
  input  logic        buffer_read_valid,
  output logic [3:0]  link_data,
  output logic        link_clk,
  input  logic        clear_counters,
  output logic [15:0] sent_frames,
  output logic        link_pause,
  output logic        idle
);

  import unfolder_pkg::*;

  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  typedef enum logic [2:0] {
    IDLE,
    ADDRESS,
    CONTROL,
    INFORMATION,
    FCS_LOW,
    FCS_HIGH,
    CLOSING
  } frame_state_t;

  // Prefetch
  logic        read_issued;
  logic        word_pop;
  logic [BUFFER_POINTER_BITS-1:0] next_read_pointer;
  logic [1:0]  credits;
  logic [1:0]  next_credits;

  // Word queue
  logic [31:0] head_word;
  logic        head_valid;
  logic [31:0] tail_word;
  logic        tail_valid;

  // Octet engine
  frame_state_t state;
  logic [1:0]  byte_index;
  logic        header_word;
  logic [7:0]  words_left;
  logic [2:0]  send_sequence;
  logic        escape_pending;
  logic [7:0]  escape_octet;
  logic [7:0]  raw_octet;
  logic        inside_frame;
  logic        needs_escape;
  logic        produce;
  logic        advance;
  logic        frame_sent;
  logic [15:0] crc;
  logic [7:0]  slot_octet;
  logic        slot_valid;
  logic        slot_closing;

  // Nibble output
  logic        ready;
  logic        second_nibble;
  logic [3:0]  high_nibble;
  logic        take;
  logic        link_started;

  // Prefetch, up to two words queued or in flight
  assign read_issued = buffer_read_request & buffer_read_grant;
  assign next_read_pointer = read_pointer + BUFFER_POINTER_BITS'(read_issued);
  assign next_credits = credits - {1'b0, read_issued} + {1'b0, word_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      credits <= 2'd2;
      buffer_read_request <= 1'b0;
    end else begin
      read_pointer <= next_read_pointer;
      credits <= next_credits;
      buffer_read_request <= (next_read_pointer != commit_pointer) & (next_credits != 2'd0);
    end
  end

  assign buffer_read_address = read_pointer[BUFFER_ADDRESS_BITS-1:0];

  // No frame on the link and no word queued or in flight
  assign idle = state == IDLE && credits == 2'd2;

  // Word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (word_pop & tail_valid) begin
      head_valid <= 1'b1;
      tail_valid <= buffer_read_valid;
    end else if (word_pop | ~head_valid) begin
      head_valid <= buffer_read_valid;
    end else if (buffer_read_valid) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop & tail_valid) begin
      head_word <= tail_word;
    end else if (word_pop | ~head_valid) begin
      head_word <= buffer_read_data;
    end
    if (buffer_read_valid & head_valid & (tail_valid | ~word_pop)) begin
      tail_word <= buffer_read_data;
    end
  end

  // Next raw octet of the frame
  always_comb begin
    case (state)
      ADDRESS: raw_octet = chip_address;
      CONTROL: raw_octet = {4'b0000, send_sequence, 1'b0};
      INFORMATION: begin
        case (byte_index)
          2'd0: raw_octet = head_word[31:24];
          2'd1: raw_octet = head_word[23:16];
          2'd2: raw_octet = head_word[15:8];
          default: raw_octet = head_word[7:0];
        endcase
      end
      FCS_LOW: raw_octet = ~crc[7:0];
      FCS_HIGH: raw_octet = ~crc[15:8];
      default: raw_octet = FLAG;
    endcase
  end

  assign inside_frame = (state != IDLE) & (state != CLOSING);
  assign needs_escape = inside_frame & ((raw_octet == FLAG) | (raw_octet == ESCAPE));

  // The engine fills the octet slot in the cycle after the output stage takes it
  assign produce = ~slot_valid;
  assign advance = produce & ~escape_pending;
  assign word_pop = advance & (state == INFORMATION) & (byte_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      byte_index <= 2'd0;
      header_word <= 1'b0;
      words_left <= 8'd0;
      send_sequence <= 3'd0;
      escape_pending <= 1'b0;
      escape_octet <= 8'd0;
    end else if (produce & escape_pending) begin
      escape_pending <= 1'b0;
    end else if (advance) begin
      escape_pending <= needs_escape;
      escape_octet <= raw_octet ^ 8'h20;
      case (state)
        IDLE: begin
          if (head_valid) begin
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          state <= CONTROL;
        end
        CONTROL: begin
          state <= INFORMATION;
          byte_index <= 2'd0;
          header_word <= 1'b1;
        end
        INFORMATION: begin
          byte_index <= byte_index + 2'd1;
          if (byte_index == 2'd3) begin
            header_word <= 1'b0;
            if (header_word) begin
              // header 1 and the hits follow header 0
              words_left <= head_word[7:0] + 8'd1;
            end else begin
              words_left <= words_left - 8'd1;
              if (words_left == 8'd1) begin
                state <= FCS_LOW;
              end
            end
          end
        end
        FCS_LOW: begin
          state <= FCS_HIGH;
        end
        FCS_HIGH: begin
          state <= CLOSING;
        end
        default: begin
          state <= IDLE;
          send_sequence <= send_sequence + 3'd1;
        end
      endcase
    end
  end

  crc16 u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .clear(advance & (state == IDLE)),
    .update(advance & (state inside {ADDRESS, CONTROL, INFORMATION})),
    .data(raw_octet),
    .crc(crc)
  );

  // Octet slot between engine and output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_octet <= 8'd0;
      slot_valid <= 1'b0;
      slot_closing <= 1'b0;
    end else if (produce) begin
      slot_octet <= escape_pending ? escape_octet : (needs_escape ? ESCAPE : raw_octet);
      slot_valid <= 1'b1;
      slot_closing <= advance & (state == CLOSING);
    end else if (take) begin
      slot_valid <= 1'b0;
    end
  end

  // Link output
  synchronizer u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(link_ready),
    .data_out(ready)
  );

  assign take = link_clk & second_nibble;

  // Reset leaves the low nibble of an octet 0x00 loaded, so the board sees one
  // zero octet before the first flag and every nibble change falls on a
  // falling edge of link_clk. A pause holds link_clk low with the low nibble
  // of the next octet on link_data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_clk <= 1'b0;
      link_data <= 4'd0;
      high_nibble <= 4'd0;
      second_nibble <= 1'b0;
    end else if (link_clk) begin
      link_clk <= 1'b0;
      second_nibble <= ~second_nibble;
      if (second_nibble) begin
        link_data <= slot_octet[3:0];
        high_nibble <= slot_octet[7:4];
      end else begin
        link_data <= high_nibble;
      end
    end else if (second_nibble | ready) begin
      link_clk <= 1'b1;
    end
  end

  // The link is paused in a cycle in which link_clk is low at an octet
  // boundary and stays low for a low synchronized link_ready, wherever the
  // octet lies: in a frame, in an escape pair or in flag fill. The wait from
  // reset to the first rising edge of link_clk is no pause, so that the
  // synchronizer's reset value does not count as one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_started <= 1'b0;
    end else if (link_clk) begin
      link_started <= 1'b1;
    end
  end

  assign link_pause = link_started & ~link_clk & ~second_nibble & ~ready;

  // A frame counts as sent when its closing flag goes out, a clear in the
  // same cycle acts first
  assign frame_sent = take & slot_closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_frames <= 16'd0;
    end else if (clear_counters) begin
      sent_frames <= {15'd0, frame_sent};
    end else if (frame_sent) begin
      sent_frames <= sent_frames + 16'd1;
    end
  end

  // Invariants of the prefetch, which also hold in reset. They are written
  // with !== so that the unknown state before the first reset edge passes.
  assert property (@(posedge clk) disable iff (!rst_n) (take & ~slot_valid) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n) (advance & (state == INFORMATION) & ~head_valid) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n) (buffer_read_valid & head_valid & tail_valid & ~word_pop) !== 1'b1);

endmodule
