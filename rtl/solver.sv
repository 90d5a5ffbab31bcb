// Window solver: unfolds each stored window into hits by projected coordinate
// descent over 128 coefficients. The residual ring and the lanes form the
// datapath, the projection turns each dot product into a clamped coefficient
// step, and the control sequences loads, sweeps and the item stream.
module solver (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic window_available,
  input  logic [unfolder_pkg::SLOT_BITS-1:0] window_slot,
  output logic window_release,
  output logic wave_read_request,
  output logic [unfolder_pkg::SLOT_BITS-1:0] wave_read_slot,
  output logic [3:0] wave_read_quad,
  input  logic wave_read_grant,
  input  logic [63:0] wave_read_data,
  input  logic wave_read_valid,
  output logic coef_request,
  output logic coef_write,
  output logic [unfolder_pkg::COEFFICIENT_ADDRESS_BITS-1:0] coef_address,
  output logic [63:0] coef_write_data,
  input  logic [63:0] coef_read_data,
  input  logic coef_read_valid,
  output logic kernel_read_request,
  output logic [7:0] kernel_read_address,
  input  logic [15:0] kernel_read_data,
  input  logic kernel_read_valid,
  output logic recip_read_request,
  output logic [7:0] recip_read_address,
  input  logic [15:0] recip_read_data,
  input  logic recip_read_valid,
  output logic item_valid,
  input  logic item_ready,
  output logic [1:0] item_kind,
  output logic [63:0] item_data,
  input  logic clear_counters,
  output logic active,
  output logic [2:0] active_set,
  output logic [15:0] solved_windows,
  output logic [7:0] update_cycles_max,
  output logic [15:0] window_cycles_max
);

  import unfolder_pkg::*;

  logic kernel_write;
  logic [4:0] kernel_write_index;
  logic load_shift;
  logic load_zero;
  logic [TAPS-1:0] head_shift;
  logic [TAPS-1:0] head_write;
  logic [GROUPS-1:0] head_enable;
  logic [3:0] bank_shift;
  logic [1:0] lane_group;
  logic lane_residual;
  logic lane_phase;
  logic lane_issue;
  logic lane_prepare;
  logic [5:0] column;
  logic accumulate;
  logic first;
  logic scale;
  logic combine;
  logic round;
  logic clamp;
  logic store;
  logic [1:0] field;
  logic first_sweep;
  logic word_load;
  logic [15:0] coefficient;
  logic [16:0] delta;
  logic [27:0] dot_shifted;
  logic [1:0][15:0][15:0] taps;
  logic [15:0][17:0] head;
  logic [LANES-1:0][33:0] products;
  logic [LANES-1:0][17:0] write_data;

  solver_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window_available(window_available),
    .window_slot(window_slot),
    .window_release(window_release),
    .wave_read_request(wave_read_request),
    .wave_read_slot(wave_read_slot),
    .wave_read_quad(wave_read_quad),
    .wave_read_grant(wave_read_grant),
    .wave_read_valid(wave_read_valid),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .descriptor(coef_read_data[37:0]),
    .coef_read_valid(coef_read_valid),
    .kernel_read_request(kernel_read_request),
    .kernel_read_address(kernel_read_address),
    .kernel_read_valid(kernel_read_valid),
    .kernel_write(kernel_write),
    .kernel_write_index(kernel_write_index),
    .recip_read_request(recip_read_request),
    .recip_read_address(recip_read_address),
    .recip_read_valid(recip_read_valid),
    .load_shift(load_shift),
    .load_zero(load_zero),
    .head_shift(head_shift),
    .head_write(head_write),
    .head_enable(head_enable),
    .bank_shift(bank_shift),
    .lane_group(lane_group),
    .lane_residual(lane_residual),
    .lane_phase(lane_phase),
    .lane_issue(lane_issue),
    .lane_prepare(lane_prepare),
    .column(column),
    .accumulate(accumulate),
    .first(first),
    .scale(scale),
    .combine(combine),
    .round(round),
    .clamp(clamp),
    .store(store),
    .field(field),
    .first_sweep(first_sweep),
    .word_load(word_load),
    .coefficient(coefficient),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_data(item_data),
    .clear_counters(clear_counters),
    .active(active),
    .active_set(active_set),
    .solved_windows(solved_windows),
    .update_cycles_max(update_cycles_max),
    .window_cycles_max(window_cycles_max)
  );

  solver_kernel u_kernel (
    .clk(clk),
    .scan_en(scan_en),
    .write(kernel_write),
    .write_index(kernel_write_index),
    .write_data(kernel_read_data),
    .taps(taps)
  );

  solver_ring u_ring (
    .clk(clk),
    .scan_en(scan_en),
    .quad_load(wave_read_valid),
    .quad_data(wave_read_data),
    .load_shift(load_shift),
    .load_zero(load_zero),
    .head_shift(head_shift),
    .head_write(head_write),
    .head_enable(head_enable),
    .bank_shift(bank_shift),
    .write_data(write_data),
    .head(head)
  );

  // Lane l serves head positions l, l + LANES and so on
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [GROUPS-1:0][17:0] head_values;
    logic [1:0][GROUPS-1:0][15:0] lane_taps;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      assign head_values[g] = head[g * LANES + l];
      assign lane_taps[0][g] = taps[0][g * LANES + l];
      assign lane_taps[1][g] = taps[1][g * LANES + l];
    end

    solver_lane #(
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .head_values(head_values),
      .taps(lane_taps),
      .rst_n(rst_n),
      .phase_next(lane_phase),
      .group_next(lane_group),
      .residual_next(lane_residual),
      .issue_next(lane_issue),
      .prepare_next(lane_prepare),
      .delta(delta),
      .column(column),
      .product(products[l]),
      .write_data(write_data[l])
    );
  end

  solver_adder_tree u_adder_tree (
    .clk(clk),
    .accumulate(accumulate),
    .first(first),
    .products(products),
    .dot_shifted(dot_shifted)
  );

  solver_projection u_projection (
    .clk(clk),
    .scan_en(scan_en),
    .reciprocal_load(recip_read_valid),
    .reciprocal_data(recip_read_data),
    .dot_shifted(dot_shifted),
    .scale(scale),
    .combine(combine),
    .round(round),
    .clamp(clamp),
    .store(store),
    .field(field),
    .first_sweep(first_sweep),
    .word_load(word_load),
    .word_data(coef_read_data),
    .word(coef_write_data),
    .coefficient(coefficient),
    .delta(delta)
  );

endmodule
