// Opens 64-sample windows on stitched samples over the threshold and writes
// them into the waveform store. Every sample passes a 16-entry delay line, and
// the decision for sample n marks the entry of the window's first sample F.
// The tail of the line writes the marked sample and the 63 after it, and at the
// first one it checks the slot and takes the timestamp and flags. The
// descriptor is requested after the last sample and held until it is granted.
module trigger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               stitched_valid,
  input  logic signed [15:0] stitched,
  input  logic               stitched_saturated,
  input  logic               stitched_sync,
  input  logic               stitched_seeding,
  output logic               over,
  input  logic               veto,
  input  logic               trigger_enable,
  input  logic [2:0]         set_select,
  input  logic [15:0]        threshold,
  input  logic [3:0]         pretrigger,
  input  logic               clear_counters,
  output logic               wave_write,
  output logic [unfolder_pkg::SLOT_BITS-1:0] wave_write_slot,
  output logic [5:0]         wave_write_index,
  output logic [15:0]        wave_write_data,
  output logic               desc_write_request,
  output logic [unfolder_pkg::SLOT_BITS-1:0] desc_write_slot,
  output logic [63:0]        desc_write_data,
  input  logic               desc_write_grant,
  output logic               window_available,
  output logic [unfolder_pkg::SLOT_BITS-1:0] window_slot,
  input  logic               window_release,
  output logic               busy,
  output logic               writing,
  output logic [unfolder_pkg::SLOT_COUNT_BITS-1:0] stored_windows,
  output logic [15:0]        dropped_windows,
  output logic [7:0]         sets_stored
);

  import unfolder_pkg::*;

  localparam int DEPTH = 16;

  logic              veto_synced;
  logic              decide;
  logic              head_over;
  logic              head_seeding;
  logic signed [6:0] distance;
  logic signed [6:0] distance_step;
  logic [5:0]        gap;
  logic              eligible;
  logic              continued;
  logic [3:0]        lead;
  logic              open;
  logic [2:0]        pending_set;
  logic              pending_continued;

  logic [15:0]       line_data [DEPTH];
  logic [DEPTH-1:0]  line_saturated;
  logic [DEPTH-1:0]  line_sync;
  logic [DEPTH-1:0]  line_start;

  logic              tail;
  logic [15:0]       tail_data;
  logic              tail_saturated;
  logic              tail_sync;
  logic              tail_start;
  logic [31:0]       timestamp;
  logic [31:0]       timestamp_next;
  logic              queue_full;
  logic [SLOT_BITS-1:0] allocate_slot;
  logic              opening;
  logic              dropping;
  logic              filling;
  logic              finishing;
  logic [31:0]       window_timestamp;
  logic [2:0]        window_set;
  logic              window_continued;
  logic              window_dropped;
  logic              window_saturated;
  logic              dropped_since;
  logic              store;

  // Threshold
  assign over = stitched > $signed(threshold);

  synchronizer u_veto_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(veto),
    .data_out(veto_synced)
  );

  // Delay line, shifted as each sample arrives
  always_ff @(posedge clk) begin
    if (stitched_valid) begin
      line_data[0] <= stitched;
      for (int stage = 1; stage < DEPTH; stage++) begin
        line_data[stage] <= line_data[stage - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_saturated <= '0;
      line_sync <= '0;
      line_start <= '0;
    end else if (stitched_valid) begin
      line_saturated <= {line_saturated[DEPTH-2:0], stitched_saturated};
      line_sync <= {line_sync[DEPTH-2:0], stitched_sync};
      line_start <= {line_start[DEPTH-2:0], 1'b0};
    end else if (open) begin
      line_start[lead] <= 1'b1;
    end
  end

  // Window decision, one cycle after the shift. distance is n - E of the last
  // sample, held at 63 when the previous window is far behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
      head_over <= 1'b0;
      head_seeding <= 1'b1;
    end else begin
      decide <= stitched_valid;
      if (stitched_valid) begin
        head_over <= over;
        head_seeding <= stitched_seeding;
      end
    end
  end

  assign distance_step = (distance == 7'sd63) ? distance : distance + 7'sd1;
  assign eligible = distance_step > 7'sd0;
  assign gap = 6'(distance_step - 7'sd1);
  assign continued = gap <= {2'd0, pretrigger};
  assign lead = continued ? gap[3:0] : pretrigger;
  assign open = decide & head_over & ~head_seeding & trigger_enable & ~veto_synced & eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= 7'sd63;
      pending_set <= 3'd0;
      pending_continued <= 1'b0;
    end else if (decide) begin
      if (open) begin
        distance <= $signed({3'd0, lead}) - 7'sd63;
        pending_set <= set_select;
        pending_continued <= continued;
      end else begin
        distance <= distance_step;
      end
    end
  end

  // Tail of the line, one cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 1'b0;
    end else begin
      tail <= decide;
    end
  end

  assign tail_data = line_data[DEPTH - 1];
  assign tail_saturated = line_saturated[DEPTH - 1];
  assign tail_sync = line_sync[DEPTH - 1];
  assign tail_start = line_start[DEPTH - 1];

  // Sample 0 reaches the tail after 15 empty entries, so the count starts at
  // -16 to give it timestamp 0.
  assign timestamp_next = tail_sync ? 32'd0 : timestamp + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 32'hffff_fff0;
    end else if (tail) begin
      timestamp <= timestamp_next;
    end
  end

  // Slot check at the first sample
  assign opening = tail & tail_start & ~queue_full;
  assign dropping = tail & tail_start & queue_full;
  assign finishing = tail & filling & (wave_write_index == 6'd62);
  assign store = desc_write_request & desc_write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      wave_write <= 1'b0;
      wave_write_slot <= '0;
      wave_write_index <= 6'd0;
      dropped_since <= 1'b0;
    end else begin
      wave_write <= opening | (tail & filling);
      if (opening) begin
        filling <= 1'b1;
        wave_write_slot <= allocate_slot;
        wave_write_index <= 6'd0;
        dropped_since <= 1'b0;
      end else if (tail && filling) begin
        wave_write_index <= wave_write_index + 6'd1;
        if (finishing) begin
          filling <= 1'b0;
        end
      end
      if (dropping) begin
        dropped_since <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail) begin
      wave_write_data <= tail_data;
    end
  end

  // Descriptor fields of the window being written
  always_ff @(posedge clk) begin
    if (opening) begin
      window_timestamp <= timestamp_next;
      window_set <= pending_set;
      window_continued <= pending_continued;
      window_dropped <= dropped_since;
      window_saturated <= tail_saturated;
    end else if (tail && filling) begin
      window_saturated <= window_saturated | tail_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write_request <= 1'b0;
    end else if (finishing) begin
      desc_write_request <= 1'b1;
    end else if (desc_write_grant) begin
      desc_write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      desc_write_slot <= wave_write_slot;
      desc_write_data <= {26'd0, window_dropped, window_continued, window_saturated | tail_saturated,
                          window_set, window_timestamp};
    end
  end

  // Dropped windows, cleared before a drop in the same cycle counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_windows <= 16'd0;
    end else if (clear_counters) begin
      dropped_windows <= {15'd0, dropping};
    end else if (dropping && dropped_windows != 16'hffff) begin
      dropped_windows <= dropped_windows + 16'd1;
    end
  end

  window_queue u_window_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(opening),
    .allocate_set(pending_set),
    .allocate_slot(allocate_slot),
    .full(queue_full),
    .store(store),
    .release_oldest(window_release),
    .set_select(set_select),
    .window_available(window_available),
    .window_slot(window_slot),
    .stored_windows(stored_windows),
    .sets_stored(sets_stored)
  );

  assign busy = queue_full;

  // A window decided, being written or waiting for its descriptor
  assign writing = (|line_start) | filling | desc_write_request;

  // Samples are at least two cycles apart, so the shift, the decision and the
  // tail never meet, and a descriptor is granted long before the next is due.
  assert property (@(posedge clk) disable iff (!rst_n) !stitched_valid || !decide);
  assert property (@(posedge clk) disable iff (!rst_n) !finishing || !desc_write_request);

endmodule
