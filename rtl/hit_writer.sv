// Hit writer: places each window in the circular output buffer as two header
// words followed by its hits. The header positions are reserved when the
// window begins and written last, once the hit count is known, and only then
// does the commit pointer move past the window for the framer. An item is
// taken only when its word has room, so a slow link stalls the solver.
module hit_writer (
  input  logic clk,
  input  logic rst_n,
  input  logic item_valid,
  output logic item_ready,
  input  logic [1:0] item_kind,
  // The gap between a begin item's slot and bit 38 is zero and carries nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] item_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic buffer_write_request,
  output logic [unfolder_pkg::BUFFER_ADDRESS_BITS-1:0] buffer_write_address,
  output logic [31:0] buffer_write_data,
  input  logic buffer_write_grant,
  output logic [unfolder_pkg::BUFFER_POINTER_BITS-1:0] commit_pointer,
  input  logic [unfolder_pkg::BUFFER_POINTER_BITS-1:0] read_pointer,
  output logic empty
);

  import unfolder_pkg::*;

  localparam logic [1:0] KindBegin = 2'd0;
  localparam logic [1:0] KindHit = 2'd1;
  localparam logic [1:0] KindEnd = 2'd2;

  typedef enum logic [1:0] {
    Items,
    HeaderTime,
    HeaderCount,
    Commit
  } state_t;

  state_t state;
  logic [BUFFER_POINTER_BITS-1:0] write_pointer;
  logic [BUFFER_POINTER_BITS-1:0] base;
  logic [7:0] hit_count;
  logic [2:0] kernel_set;
  logic [SLOT_BITS-1:0] slot;
  logic [2:0] flags;
  logic [31:0] timestamp;

  // Room for the word that the item needs; the header of a window without
  // hits needs the word behind its reserved pair.
  logic [BUFFER_POINTER_BITS-1:0] needed;
  logic room;
  logic take;

  assign needed = item_kind == KindEnd ? base + BUFFER_POINTER_BITS'(1) : write_pointer;
  assign room = needed - read_pointer < BUFFER_POINTER_BITS'(BUFFER_WORDS);
  assign item_ready = state == Items && !buffer_write_request && (item_kind == KindBegin || room);
  assign take = item_valid && item_ready;

  // Every word written has been read by the framer
  assign empty = state == Items && !buffer_write_request && write_pointer == read_pointer;

  // Window fields from the begin item
  always_ff @(posedge clk) begin
    if (take && item_kind == KindBegin) begin
      slot <= item_data[63 -: SLOT_BITS];
      flags <= item_data[37:35];
      kernel_set <= item_data[34:32];
      timestamp <= item_data[31:0];
    end
  end

  // Pending buffer write
  always_ff @(posedge clk) begin
    if (take && item_kind == KindHit) begin
      buffer_write_address <= write_pointer[BUFFER_ADDRESS_BITS-1:0];
      buffer_write_data <= {item_data[15:0], 9'd0, item_data[22:16]};
    end else if (take && item_kind == KindEnd) begin
      buffer_write_address <= needed[BUFFER_ADDRESS_BITS-1:0];
      buffer_write_data <= timestamp;
    end else if (state == HeaderTime && buffer_write_grant) begin
      buffer_write_address <= base[BUFFER_ADDRESS_BITS-1:0];
      // Slot bits 4:0 keep their place in 28:24 and bit 5 goes to bit 23,
      // which stays zero with 32 slots, so older receivers read the same header.
      buffer_write_data <= {kernel_set, slot[4:0], 1'(slot >> 5), 4'd0, flags, 8'd0, hit_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Items;
      buffer_write_request <= 1'b0;
      write_pointer <= '0;
      base <= '0;
      hit_count <= 8'd0;
      commit_pointer <= '0;
    end else begin
      case (state)
        Items: begin
          if (buffer_write_request && buffer_write_grant) begin
            buffer_write_request <= 1'b0;
          end
          if (take) begin
            case (item_kind)
              KindBegin: begin
                base <= write_pointer;
                write_pointer <= write_pointer + BUFFER_POINTER_BITS'(2);
                hit_count <= 8'd0;
              end
              KindHit: begin
                buffer_write_request <= 1'b1;
                write_pointer <= write_pointer + BUFFER_POINTER_BITS'(1);
                hit_count <= hit_count + 8'd1;
              end
              default: begin
                buffer_write_request <= 1'b1;
                state <= HeaderTime;
              end
            endcase
          end
        end
        HeaderTime: begin
          if (buffer_write_grant) begin
            state <= HeaderCount;
          end
        end
        HeaderCount: begin
          if (buffer_write_grant) begin
            buffer_write_request <= 1'b0;
            state <= Commit;
          end
        end
        default: begin
          commit_pointer <= write_pointer;
          state <= Items;
        end
      endcase
    end
  end

endmodule
