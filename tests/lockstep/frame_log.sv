// HDLC frames of one chip's link, unescaped, with their FCS checked
`timescale 1ns / 1ps
module frame_log
  import unfolder_tb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       link_clk,
  input logic [3:0] link_data
);

  byte unsigned octets [$];
  int  frame_first [$];
  int  frame_length [$];
  int  frame_epoch [$];
  int  epoch = 0;
  int  frames_in_epoch = 0;
  int  fcs_errors = 0;
  int  unknown_nibbles = 0;
  int  cut_frames = 0;
  longint cycle = 0;
  longint last_frame_cycle = 0;

  bit  high_nibble = 0;
  logic [3:0] low_nibble = '0;
  bit  in_frame = 0;
  bit  escape = 0;
  byte unsigned current [$];

  always @(posedge clk)
    cycle++;

  // Nibbles count from reset, when the link sends 0x00 first
  always @(negedge rst_n) begin
    if (in_frame && current.size() > 0)
      cut_frames++;
    epoch++;
    frames_in_epoch = 0;
    high_nibble = 0;
    in_frame = 0;
    escape = 0;
    current.delete();
  end

  always @(posedge link_clk)
    if (rst_n === 1'b1) begin
      if ($isunknown(link_data))
        unknown_nibbles++;
      if (!high_nibble) begin
        low_nibble = link_data;
        high_nibble = 1;
      end else begin
        high_nibble = 0;
        take({link_data, low_nibble});
      end
    end

  task automatic take(input logic [7:0] octet);
    if (octet == FLAG) begin
      if (in_frame && current.size() > 0)
        close();
      in_frame = 1;
      escape = 0;
      current.delete();
    end else if (in_frame) begin
      if (octet == ESCAPE) begin
        escape = 1;
      end else begin
        current.push_back(escape ? octet ^ 8'h20 : octet);
        escape = 0;
      end
    end
  endtask

  task automatic close();
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (current[i])
      crc = crc16_update(crc, current[i]);
    if (crc != GOOD_RESIDUE || current.size() < 12)
      fcs_errors++;
    frame_first.push_back(octets.size());
    frame_length.push_back(current.size());
    frame_epoch.push_back(epoch);
    foreach (current[i])
      octets.push_back(current[i]);
    frames_in_epoch++;
    last_frame_cycle = cycle;
  endtask

  function automatic int frames();
    return frame_first.size();
  endfunction

  function automatic byte unsigned octet(input int frame, input int index);
    return octets[frame_first[frame] + index];
  endfunction

  // header 1, the timestamp of the window's first sample
  function automatic logic [31:0] timestamp(input int frame);
    return {octet(frame, 6), octet(frame, 7), octet(frame, 8), octet(frame, 9)};
  endfunction

  function automatic string show(input int frame);
    string text;
    text = "";
    for (int i = 0; i < frame_length[frame] && i < 24; i++)
      text = {text, $sformatf("%02h", octet(frame, i))};
    if (frame_length[frame] > 24)
      text = {text, "..."};
    return text;
  endfunction

endmodule
