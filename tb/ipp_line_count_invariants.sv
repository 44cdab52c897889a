// Invariants for the proof of mutant 22

module ipp_line_count_invariants (
  input logic          clk,
  input logic          core_rst_n,
  input logic [10:0]   cfg_width,
  input logic [10:0]   shadow_width,
  input logic [10:0]   cfg_height,
  input logic [10:0]   shadow_height,
  input logic          decoded_valid,
  input logic          in_frame,
  input logic [9:0]    decoder_column,
  input logic [9:0]    decoder_row,
  input logic [9:0]    decoder_last_column,
  input logic [9:0]    decoder_last_row,
  input logic [11:0]   gap_remaining,
  input logic          pending_valid,
  input logic [9:0]    pending_column,
  input logic [9:0]    pending_row,
  input logic          pending_end,
  input logic          substituted_valid,
  input logic          substituted_end,
  input logic [9:0]    substituted_column,
  input logic [9:0]    substituted_row,
  input logic          stage_valid,
  input logic [9:0]    stage_column,
  input logic [9:0]    stage_row,
  input logic          pixel_valid,
  input logic [9:0]    pixel_column,
  input logic [9:0]    pixel_row,
  input logic          generate_active,
  input logic          generate_second,
  input logic [9:0]    generate_column,
  input logic [1:0]    generated_valid,
  input logic [9:0]    generated_column_0,
  input logic [9:0]    generated_column_1,
  input logic          item_valid,
  input logic [9:0]    item_column,
  input logic          gather_valid,
  input logic          gather_generated,
  input logic          gather_frame_end,
  input logic [9:0]    gather_column,
  input logic [9:0]    gather_y,
  input logic [3:0]    gather_in_frame,
  input logic [3:0]    corrected,
  input logic          read_sampled,
  input logic [1:0]    owed,
  input logic          paid_by_columns,
  input logic [2:0]    entry_output,
  input logic          entry_frame_end_2,
  input logic          entry_frame_end_3,
  input logic          entry_frame_end_4,
  input logic          tap_valid,
  input logic          operand_frame_end,
  input logic          product_frame_end,
  input logic          partial_frame_end,
  input logic          sum_frame_end,
  input logic          result_valid,
  input logic          result_frame_end,
  input logic          stage_frame_end,
  input logic          frame_done,
  input logic [3:0]    lb_corrected,
  input logic [3:0]    mutant_lb_corrected,
  input logic [319:0]  count,
  input logic [319:0]  mutant_count,
  input logic [335:0]  trailer_word,
  input logic [335:0]  mutant_trailer_word
);

  // Time since the last pixel of a frame left the defect unit
  logic        tracking;
  logic [11:0] since;
  logic [10:0] width_end;
  logic        seen;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tracking <= 1'b0;
      since <= 12'd0;
      width_end <= 11'd0;
      seen <= 1'b0;
    end else begin
      if (item_valid) seen <= 1'b1;
      if (substituted_valid && substituted_end) begin
        tracking <= 1'b1;
        since <= 12'd1;
        width_end <= cfg_width;
      end else if (tracking && since != 12'hfff) begin
        since <= since + 12'd1;
      end
    end
  end

  wire [11:0] width_once = {1'b0, width_end};
  wire [11:0] width_twice = {width_end, 1'b0};
  wire [9:0]  last_column = 10'(cfg_width - 11'd1);
  wire [9:0]  last_row = 10'(cfg_height - 11'd1);
  wire [9:0]  end_column = 10'(width_end - 11'd1);
  wire        in_gap = tracking && since <= width_twice + 12'd100;

  function automatic [9:0] column_at(input [11:0] step, input [11:0] width);
    column_at = step >= width ? 10'(step - width) : 10'(step);
  endfunction

  // Count of u_lb2 corrections, which the mutant makes one pixel later
  // A pair whose even pixel the original has counted and whose odd pixel has
  // not arrived yet is owed to the mutant's count. Yosys packs the register
  // arrays first element highest, so count[4] is slice 15 and bit 0 of
  // entry_output is the window's column 4.
  wire [15:0] count_original = count[15*16 +: 16];
  wire [15:0] count_mutant = mutant_count[15*16 +: 16];
  wire        pair_owed = seen && !gather_column[0] && gather_in_frame[2] && corrected[2];
  wire [17:0] total_original = 18'(count_original) + 18'(lb_corrected[2]);
  wire [17:0] total_mutant = 18'(count_mutant) + 18'(mutant_lb_corrected[2]) + 18'(pair_owed);
  wire [15:0] saturated_original = total_original > 18'hffff ? 16'hffff : total_original[15:0];
  wire [15:0] saturated_mutant = total_mutant > 18'hffff ? 16'hffff : total_mutant[15:0];

  // Walk the pixels in flight, from the gather stage back to the decoder
  logic [9:0] expected_column;
  logic [9:0] expected_row;
  logic       stream_ordered;

  task automatic follow(input valid, input [9:0] column, input [9:0] row);
    if (valid) begin
      if (column != expected_column || row != expected_row) stream_ordered = 1'b0;
      expected_column = column == last_column ? 10'd0 : column + 10'd1;
      expected_row = column == last_column ? (row == last_row ? 10'd0 : row + 10'd1) : row;
    end
  endtask

  always @* begin
    stream_ordered = 1'b1;
    if (!seen || gather_generated) begin
      expected_column = 10'd0;
      expected_row = 10'd0;
    end else if (gather_column == last_column) begin
      expected_column = 10'd0;
      expected_row = 10'(gather_y + 10'd2) == last_row ? 10'd0 : gather_y + 10'd3;
    end else begin
      expected_column = gather_column + 10'd1;
      expected_row = gather_y + 10'd2;
    end
    follow(pixel_valid, pixel_column, pixel_row);
    follow(stage_valid, stage_column, stage_row);
    follow(substituted_valid, substituted_column, substituted_row);
    follow(pending_valid, pending_column, pending_row);
    if (in_frame && (decoder_column != expected_column || decoder_row != expected_row)) stream_ordered = 1'b0;
    if (!in_frame && (decoder_column != 10'd0 || decoder_row != 10'd0 || expected_column != 10'd0
                      || expected_row != 10'd0)) stream_ordered = 1'b0;
  end

  always @* begin
    if (core_rst_n) begin
      // Counts and trailer
      assert (saturated_original == saturated_mutant);
      assert (trailer_word == mutant_trailer_word);
      assert (count[319:256] == mutant_count[319:256] && count[239:0] == mutant_count[239:0]);
      assert (lb_corrected[3] == mutant_lb_corrected[3] && lb_corrected[1:0] == mutant_lb_corrected[1:0]);
      if (seen) assert (gather_in_frame[2] == (gather_generated || 10'(gather_y + 10'd2) > 10'd2));
      if (lb_corrected[2]) assert (pair_owed);
      if (mutant_lb_corrected[2]) assert (seen && gather_column[0]);

      // Reads between the two pixels of a pair
      if (item_valid && !item_column[0]) assert (!read_sampled);
      if (seen && !gather_column[0] && read_sampled) assert (item_valid && item_column == 10'(gather_column + 10'd1));
      if (!seen) assert (!read_sampled);

      // Geometry
      assert (!cfg_width[0] && cfg_width >= 11'd16 && cfg_width <= 11'd1024);
      assert (!shadow_width[0] && shadow_width >= 11'd16 && shadow_width <= 11'd1024);
      assert (cfg_height >= 11'd8 && cfg_height <= 11'd1024);
      assert (shadow_height >= 11'd8 && shadow_height <= 11'd1024);

      // Pixel positions inside the frame
      if (pixel_valid) assert (pixel_column <= last_column && pixel_row <= last_row);
      if (stage_valid) assert (stage_column <= last_column && stage_row <= last_row);
      if (substituted_valid) assert (substituted_column <= last_column && substituted_row <= last_row);
      if (pending_valid) assert (pending_column <= last_column && pending_row <= last_row);
      assert (decoder_column <= last_column && decoder_row <= last_row);
      if (seen && !gather_generated) assert (gather_column <= last_column && 10'(gather_y + 10'd2) <= last_row);
      if (seen && !gather_generated && gather_column == last_column && 10'(gather_y + 10'd2) == last_row)
        assert (tracking && since == 12'd3);

      // Pixel order
      assert (stream_ordered);

      // Frame end flags
      // The decoder's copy of the geometry lags a new frame's by one clock.
      assert ((decoder_last_column == last_column && decoder_last_row == last_row)
              || (in_frame && decoder_column == 10'd1 && decoder_row == 10'd0));
      if (pending_valid) assert (pending_end == (pending_column == last_column && pending_row == last_row));
      if (substituted_valid) assert (substituted_end == (substituted_column == last_column && substituted_row == last_row));
      if (pending_valid && pending_end) assert (!in_frame && gap_remaining == {cfg_width, 1'b0} + 12'd127);
      if (substituted_valid && substituted_end) assert (!in_frame && gap_remaining == {cfg_width, 1'b0} + 12'd126);

      // Gap after the last pixel
      if (tracking && since <= width_twice + 12'd125) assert (cfg_width == width_end && !in_frame && !decoded_valid);
      if (in_gap) assert (!substituted_valid && !pending_valid);
      if (in_gap && since >= 12'd2) assert (!stage_valid);
      if (in_gap && since >= 12'd3) assert (!pixel_valid);
      if (in_gap && since == 12'd1) assert (stage_valid && stage_column == end_column);
      if (in_gap && since == 12'd2) assert (pixel_valid && pixel_column == end_column);
      if (tracking && since <= width_twice + 12'd126) assert (gap_remaining + since == width_twice + 12'd126);
      if (tracking) assert (!width_end[0] && width_end >= 11'd16 && width_end <= 11'd1024);

      // Generated rows H and H+1
      assert (generate_active == (tracking && since >= 12'd1 && since <= width_twice));
      if (generate_active)
        assert (generate_column == column_at(since - 12'd1, width_once) && generate_second == (since - 12'd1 >= width_once));
      assert (generated_valid[0] == (tracking && since >= 12'd2 && since <= width_twice + 12'd1));
      if (generated_valid[0]) assert (generated_column_0 == column_at(since - 12'd2, width_once));
      assert (generated_valid[1] == (tracking && since >= 12'd3 && since <= width_twice + 12'd2));
      if (generated_valid[1]) assert (generated_column_1 == column_at(since - 12'd3, width_once));
      if (tracking && since == 12'd3) assert (seen && !gather_generated && gather_column == end_column);
      if (tracking && since >= 12'd4 && since <= width_twice + 12'd3)
        assert (seen && gather_generated && gather_column == column_at(since - 12'd4, width_once));
      if (seen && gather_generated) assert (tracking && since >= 12'd4);
      if (seen && gather_generated && since > width_twice + 12'd3) assert (gather_column == end_column);

      // Frame end through the window, the convolution and the binning
      if (gather_valid && gather_frame_end) assert (tracking && since == width_twice + 12'd3);
      if (tracking && since >= width_twice + 12'd4 && since <= width_twice + 12'd5)
        assert (owed == 2'(width_twice + 12'd6 - since) && !paid_by_columns);
      if (entry_output[0] && entry_frame_end_4) assert (tracking && since == width_twice + 12'd4);
      if (entry_output[1] && entry_frame_end_3) assert (tracking && since == width_twice + 12'd5);
      if (tap_valid && entry_frame_end_2) assert (tracking && since == width_twice + 12'd6);
      if (operand_frame_end) assert (tracking && since == width_twice + 12'd7);
      if (product_frame_end) assert (tracking && since == width_twice + 12'd8);
      if (partial_frame_end) assert (tracking && since == width_twice + 12'd9);
      if (sum_frame_end) assert (tracking && since == width_twice + 12'd10);
      if (result_valid && result_frame_end) assert (tracking && since == width_twice + 12'd11);
      if (stage_frame_end) assert (tracking && since == width_twice + 12'd12);
      if (frame_done) assert (tracking && since == width_twice + 12'd13);
    end
  end

endmodule
