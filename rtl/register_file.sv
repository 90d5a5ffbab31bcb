// Settings, status and counters behind the SPI commands, and the host port
// into the kernel library and reciprocal table. A TABLE_DATA access is held as
// a request until the table grants it, then TABLE_ADDRESS[7:0] steps on; read
// data returns three cycles after the grant.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        trigger_enable,
  output logic [2:0]  set_select,
  output logic [7:0]  chip_address,
  output logic [15:0] threshold,
  output logic [11:0] saturation_level,
  output logic [11:0] gain_ratio,
  output logic [3:0]  pretrigger,
  output logic [3:0]  baseline_shift,
  output logic [7:0]  baseline_holdoff,
  output logic [15:0] baseline_stuck,
  output logic        clear_counters,
  input  logic        busy,
  input  logic        baseline_settled,
  input  logic        fifo_overflow,
  input  logic        link_pause,
  input  logic [7:0]  sets_stored,
  input  logic        solver_active,
  input  logic [2:0]  active_set,
  input  logic [unfolder_pkg::SLOT_COUNT_BITS-1:0] stored_windows,
  input  logic [15:0] dropped_windows,
  input  logic [15:0] solved_windows,
  input  logic [15:0] sent_frames,
  input  logic [7:0]  update_cycles_max,
  input  logic [15:0] window_cycles_max,
  input  logic [11:0] mean_hg,
  input  logic [11:0] mean_lg,
  output logic        kernel_request,
  output logic        kernel_write,
  output logic [7:0]  kernel_address,
  output logic [15:0] kernel_write_data,
  input  logic        kernel_grant,
  input  logic [15:0] kernel_read_data,
  input  logic        kernel_read_valid,
  output logic        recip_request,
  output logic        recip_write,
  output logic [7:0]  recip_address,
  output logic [15:0] recip_write_data,
  input  logic        recip_grant,
  input  logic [15:0] recip_read_data,
  input  logic        recip_read_valid,
  output logic        bist_start,
  output logic [3:0]  bist_start_inject,
  input  logic        bist_running,
  input  logic [3:0]  bist_inject,
  input  logic [15:0] bist_status
);

  // Register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] CHIP_ADDRESS = 7'h02;
  localparam logic [6:0] THRESHOLD = 7'h03;
  localparam logic [6:0] SATURATION_LEVEL = 7'h04;
  localparam logic [6:0] GAIN_RATIO = 7'h05;
  localparam logic [6:0] PRETRIGGER = 7'h06;
  localparam logic [6:0] BASELINE_SHIFT = 7'h07;
  localparam logic [6:0] BASELINE_HOLDOFF = 7'h08;
  localparam logic [6:0] BASELINE_STUCK = 7'h09;
  localparam logic [6:0] TABLE_ADDRESS = 7'h0A;
  localparam logic [6:0] TABLE_DATA = 7'h0B;
  localparam logic [6:0] CLEAR = 7'h0C;
  localparam logic [6:0] STATUS = 7'h0D;
  localparam logic [6:0] STORED_WINDOWS = 7'h0E;
  localparam logic [6:0] DROPPED_WINDOWS = 7'h0F;
  localparam logic [6:0] SOLVED_WINDOWS = 7'h10;
  localparam logic [6:0] SENT_FRAMES = 7'h11;
  localparam logic [6:0] UPDATE_CYCLES = 7'h12;
  localparam logic [6:0] WINDOW_CYCLES = 7'h13;
  localparam logic [6:0] MEAN_HG = 7'h14;
  localparam logic [6:0] MEAN_LG = 7'h15;
  localparam logic [6:0] SCRATCH = 7'h16;
  localparam logic [6:0] LANES = 7'h17;
  localparam logic [6:0] BIST_CONTROL = 7'h18;
  localparam logic [6:0] BIST_STATUS = 7'h19;

  logic [15:0] scratch;
  logic [8:0]  table_address;
  logic        table_request;
  logic        table_write;
  logic [15:0] table_write_data;
  logic        table_grant;
  logic        table_access;
  logic [7:0]  sets_in_use;
  logic [15:0] read_value;
  logic        link_paused;

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_enable <= 1'b0;
      set_select <= 3'd0;
      chip_address <= 8'h03;
      threshold <= 16'h0064;
      saturation_level <= 12'hFA0;
      gain_ratio <= 12'h100;
      pretrigger <= 4'h8;
      baseline_shift <= 4'h6;
      baseline_holdoff <= 8'h10;
      baseline_stuck <= 16'h0400;
      scratch <= 16'h0000;
    end else if (reg_write) begin
      case (reg_address)
        CONTROL: begin
          trigger_enable <= reg_write_data[0];
          set_select <= reg_write_data[3:1];
        end
        CHIP_ADDRESS: chip_address <= reg_write_data[7:0];
        THRESHOLD: threshold <= reg_write_data;
        SATURATION_LEVEL: saturation_level <= reg_write_data[11:0];
        GAIN_RATIO: gain_ratio <= reg_write_data[11:0];
        PRETRIGGER: pretrigger <= reg_write_data[3:0];
        BASELINE_SHIFT: baseline_shift <= reg_write_data[3:0];
        BASELINE_HOLDOFF: baseline_holdoff <= reg_write_data[7:0];
        BASELINE_STUCK: baseline_stuck <= reg_write_data;
        SCRATCH: scratch <= reg_write_data;
        default: begin
        end
      endcase
    end
  end

  // Counter clear pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= reg_write & (reg_address == CLEAR) & reg_write_data[0];
    end
  end

  // STATUS.link_paused: set by every cycle of a link pause, cleared by a
  // write of CLEAR with bit 1 set; a pause in the cycle of that write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_paused <= 1'b0;
    end else if (link_pause) begin
      link_paused <= 1'b1;
    end else if (reg_write & (reg_address == CLEAR) & reg_write_data[1]) begin
      link_paused <= 1'b0;
    end
  end

  // Memory test start
  assign bist_start = reg_write & (reg_address == BIST_CONTROL) & reg_write_data[0];
  assign bist_start_inject = reg_write_data[4:1];

  // Table port, waits while the solver reads. An access during a memory test
  // is dropped, since the test owns both tables.
  assign table_grant = table_address[8] ? recip_grant : kernel_grant;
  assign table_access = (reg_write | reg_read) & (reg_address == TABLE_DATA) & ~bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= 9'd0;
      table_request <= 1'b0;
      table_write <= 1'b0;
    end else if (reg_write & (reg_address == TABLE_ADDRESS)) begin
      table_address <= reg_write_data[8:0];
    end else if (table_access) begin
      table_request <= 1'b1;
      table_write <= reg_write;
    end else if (table_request & table_grant) begin
      table_request <= 1'b0;
      table_address[7:0] <= table_address[7:0] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write & (reg_address == TABLE_DATA)) begin
      table_write_data <= reg_write_data;
    end
  end

  assign kernel_request = table_request & ~table_address[8];
  assign kernel_write = table_write;
  assign kernel_address = table_address[7:0];
  assign kernel_write_data = table_write_data;
  assign recip_request = table_request & table_address[8];
  assign recip_write = table_write;
  assign recip_address = table_address[7:0];
  assign recip_write_data = table_write_data;

  // Sets named by stored windows, the solver's window and set_select
  assign sets_in_use = sets_stored | (solver_active ? (8'd1 << active_set) : 8'd0) | (8'd1 << set_select);

  // Read data
  always_comb begin
    case (reg_address)
      ID: read_value = unfolder_pkg::CHIP_ID;
      CONTROL: read_value = {12'd0, set_select, trigger_enable};
      CHIP_ADDRESS: read_value = {8'd0, chip_address};
      THRESHOLD: read_value = threshold;
      SATURATION_LEVEL: read_value = {4'd0, saturation_level};
      GAIN_RATIO: read_value = {4'd0, gain_ratio};
      PRETRIGGER: read_value = {12'd0, pretrigger};
      BASELINE_SHIFT: read_value = {12'd0, baseline_shift};
      BASELINE_HOLDOFF: read_value = {8'd0, baseline_holdoff};
      BASELINE_STUCK: read_value = baseline_stuck;
      TABLE_ADDRESS: read_value = {7'd0, table_address};
      STATUS: read_value = {sets_in_use, 4'd0, link_paused, fifo_overflow, baseline_settled, busy};
      STORED_WINDOWS: read_value = 16'(stored_windows);
      DROPPED_WINDOWS: read_value = dropped_windows;
      SOLVED_WINDOWS: read_value = solved_windows;
      SENT_FRAMES: read_value = sent_frames;
      UPDATE_CYCLES: read_value = {8'd0, update_cycles_max};
      WINDOW_CYCLES: read_value = window_cycles_max;
      MEAN_HG: read_value = {4'd0, mean_hg};
      MEAN_LG: read_value = {4'd0, mean_lg};
      SCRATCH: read_value = scratch;
      LANES: read_value = 16'(unfolder_pkg::LANES);
      BIST_CONTROL: read_value = {11'd0, bist_inject, 1'b0};
      BIST_STATUS: read_value = bist_status;
      default: read_value = 16'd0;
    endcase
  end

  // The SPI side samples reg_read_data without a handshake, so it changes
  // only on a read command or when a table word returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= 16'd0;
    end else if (reg_read) begin
      reg_read_data <= read_value;
    end else if (kernel_read_valid) begin
      reg_read_data <= kernel_read_data;
    end else if (recip_read_valid) begin
      reg_read_data <= recip_read_data;
    end
  end

endmodule
