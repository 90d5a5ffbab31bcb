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
  // Bits 58:38 of a begin item are zero and carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] item_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic buffer_write_request,
  output logic [7:0] buffer_write_address,
  output logic [31:0] buffer_write_data,
  input  logic buffer_write_grant,
  output logic [8:0] commit_pointer,
  input  logic [8:0] read_pointer
);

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
  logic [8:0] write_pointer;
  logic [8:0] base;
  logic [7:0] hit_count;
  logic [2:0] kernel_set;
  logic [4:0] slot;
  logic [2:0] flags;
  logic [31:0] timestamp;

  // Room for the word that the item needs; the header of a window without
  // hits needs the word behind its reserved pair.
  logic [8:0] needed;
  logic room;
  logic take;

  assign needed = item_kind == KindEnd ? base + 9'd1 : write_pointer;
  assign room = needed - read_pointer < 9'd256;
  assign item_ready = state == Items && !buffer_write_request && (item_kind == KindBegin || room);
  assign take = item_valid && item_ready;

  // Window fields from the begin item
  always_ff @(posedge clk) begin
    if (take && item_kind == KindBegin) begin
      slot <= item_data[63:59];
      flags <= item_data[37:35];
      kernel_set <= item_data[34:32];
      timestamp <= item_data[31:0];
    end
  end

  // Pending buffer write
  always_ff @(posedge clk) begin
    if (take && item_kind == KindHit) begin
      buffer_write_address <= write_pointer[7:0];
      buffer_write_data <= {item_data[15:0], 9'd0, item_data[22:16]};
    end else if (take && item_kind == KindEnd) begin
      buffer_write_address <= needed[7:0];
      buffer_write_data <= timestamp;
    end else if (state == HeaderTime && buffer_write_grant) begin
      buffer_write_address <= base[7:0];
      buffer_write_data <= {kernel_set, slot, 5'd0, flags, 8'd0, hit_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Items;
      buffer_write_request <= 1'b0;
      write_pointer <= 9'd0;
      base <= 9'd0;
      hit_count <= 8'd0;
      commit_pointer <= 9'd0;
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
                write_pointer <= write_pointer + 9'd2;
                hit_count <= 8'd0;
              end
              KindHit: begin
                buffer_write_request <= 1'b1;
                write_pointer <= write_pointer + 9'd1;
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
