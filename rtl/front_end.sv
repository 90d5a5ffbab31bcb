module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [11:0] sample_hg,
  input  logic [11:0] sample_lg,
  input  logic        sample_sync,
  input  logic        veto,
  input  logic        trigger_enable,
  input  logic [2:0]  set_select,
  input  logic [15:0] threshold,
  input  logic [11:0] saturation_level,
  input  logic [11:0] gain_ratio,
  input  logic [3:0]  pretrigger,
  input  logic [3:0]  baseline_shift,
  input  logic [7:0]  baseline_holdoff,
  input  logic [15:0] baseline_stuck,
  input  logic        clear_counters,
  output logic        wave_write,
  output logic [unfolder_pkg::SLOT_BITS-1:0] wave_write_slot,
  output logic [5:0]  wave_write_index,
  output logic [15:0] wave_write_data,
  output logic        desc_write_request,
  output logic [unfolder_pkg::SLOT_BITS-1:0] desc_write_slot,
  output logic [63:0] desc_write_data,
  input  logic        desc_write_grant,
  output logic        window_available,
  output logic [unfolder_pkg::SLOT_BITS-1:0] window_slot,
  input  logic        window_release,
  output logic        busy,
  output logic        window_writing,
  output logic [unfolder_pkg::SLOT_COUNT_BITS-1:0] stored_windows,
  output logic [15:0] dropped_windows,
  output logic [7:0]  sets_stored,
  output logic        baseline_settled,
  output logic [11:0] mean_hg,
  output logic [11:0] mean_lg
);

  logic signed [12:0] free_hg;
  logic signed [12:0] free_lg;
  logic               seeding;
  logic               stitched_valid;
  logic signed [15:0] stitched;
  logic               stitched_saturated;
  logic               stitched_sync;
  logic               stitched_seeding;
  logic               over;

  baseline u_baseline (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_hg(sample_hg),
    .sample_lg(sample_lg),
    .compare_valid(stitched_valid),
    .compare_over(over),
    .baseline_shift(baseline_shift),
    .baseline_holdoff(baseline_holdoff),
    .baseline_stuck(baseline_stuck),
    .free_hg(free_hg),
    .free_lg(free_lg),
    .seeding(seeding),
    .settled(baseline_settled),
    .mean_hg(mean_hg),
    .mean_lg(mean_lg)
  );

  stitcher u_stitcher (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_hg(sample_hg),
    .sample_sync(sample_sync),
    .seeding(seeding),
    .free_hg(free_hg),
    .free_lg(free_lg),
    .saturation_level(saturation_level),
    .gain_ratio(gain_ratio),
    .stitched_valid(stitched_valid),
    .stitched(stitched),
    .stitched_saturated(stitched_saturated),
    .stitched_sync(stitched_sync),
    .stitched_seeding(stitched_seeding)
  );

  trigger u_trigger (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stitched_valid(stitched_valid),
    .stitched(stitched),
    .stitched_saturated(stitched_saturated),
    .stitched_sync(stitched_sync),
    .stitched_seeding(stitched_seeding),
    .over(over),
    .veto(veto),
    .trigger_enable(trigger_enable),
    .set_select(set_select),
    .threshold(threshold),
    .pretrigger(pretrigger),
    .clear_counters(clear_counters),
    .wave_write(wave_write),
    .wave_write_slot(wave_write_slot),
    .wave_write_index(wave_write_index),
    .wave_write_data(wave_write_data),
    .desc_write_request(desc_write_request),
    .desc_write_slot(desc_write_slot),
    .desc_write_data(desc_write_data),
    .desc_write_grant(desc_write_grant),
    .window_available(window_available),
    .window_slot(window_slot),
    .window_release(window_release),
    .busy(busy),
    .writing(window_writing),
    .stored_windows(stored_windows),
    .dropped_windows(dropped_windows),
    .sets_stored(sets_stored)
  );

endmodule
