// Statistics update

(* keep_hierarchy *)
module sve_port_update (
  input  logic        metered,      // an accepted descriptor
  input  logic        sweep,        // a sweep step (alone or with the frame)
  input  logic [1:0]  color,        // input color of the descriptor
  input  logic [13:0] length,
  input  logic        color_aware,
  input  logic [31:0] sequence_no,
  input  logic [31:0] ftd,
  input  logic [31:0] cycle,        // cycle count n
  // refilled buckets
  input  logic [31:0] tc,
  input  logic [31:0] te,
  // words read in stage B
  input  logic [63:0] green,
  input  logic [63:0] yellow,
  input  logic [63:0] extremes,
  input  logic [63:0] delay_sum,
  input  logic [63:0] seq_loss,
  // context read in stage B
  input  logic [31:0] prev_ftd,
  input  logic        prev_valid,
  input  logic [31:0] fdv_max,
  input  logic [31:0] win_start,
  // results
  output logic        is_red,
  output logic [63:0] bucket_new,
  output logic [63:0] green_new,
  output logic [63:0] yellow_new,
  output logic [63:0] extremes_new,
  output logic [63:0] delay_sum_new,
  output logic [63:0] seq_loss_new,
  output logic [31:0] prev_ftd_new,
  output logic        prev_valid_new,
  output logic [31:0] fdv_max_new,
  output logic [31:0] win_start_new
);

  localparam logic [28:0] FRAMES_MAX = '1;
  localparam logic [34:0] BYTES_MAX = '1;
  localparam logic [21:0] LOST_MAX = '1;
  localparam logic [9:0] REORDERED_MAX = '1;

  // ---------------------------------------------------------------- color
  // A bucket holds the cost L * 2^12 when its bits 31 to 12 hold L
  logic        green_fits;
  logic        yellow_fits;
  logic        green_allowed;
  logic        yellow_allowed;
  logic        is_green;
  logic        is_yellow;
  logic [19:0] tc_left;
  logic [19:0] te_left;

  assign green_fits = (tc[31:26] != 6'd0) || (tc[25:12] >= length);
  assign yellow_fits = (te[31:26] != 6'd0) || (te[25:12] >= length);
  assign green_allowed = !color_aware || (color == 2'd0);
  assign yellow_allowed = !color_aware || !color[1];

  assign is_green = metered && green_allowed && green_fits;
  assign is_yellow = metered && !is_green && yellow_allowed && yellow_fits;
  assign is_red = metered && !is_green && !is_yellow;

  assign tc_left = tc[31:12] - {6'd0, length};
  assign te_left = te[31:12] - {6'd0, length};
  assign bucket_new = {is_yellow ? {te_left, te[11:0]} : te, is_green ? {tc_left, tc[11:0]} : tc};

  // --------------------------------------------------- frame counters
  logic [28:0] green_frames;
  logic [34:0] green_bytes;
  logic [28:0] yellow_frames;
  logic [34:0] yellow_bytes;
  logic [28:0] green_frames_inc;
  logic [35:0] green_bytes_sum;
  logic [34:0] green_bytes_add;
  logic [28:0] yellow_frames_inc;
  logic [35:0] yellow_bytes_sum;
  logic [34:0] yellow_bytes_add;
  logic [63:0] first_frame;

  assign green_frames = green[28:0];
  assign green_bytes = green[63:29];
  assign yellow_frames = yellow[28:0];
  assign yellow_bytes = yellow[63:29];

  assign green_frames_inc = (green_frames == FRAMES_MAX) ? FRAMES_MAX : green_frames + 29'd1;
  assign green_bytes_sum = {1'b0, green_bytes} + {22'd0, length};
  assign green_bytes_add = green_bytes_sum[35] ? BYTES_MAX : green_bytes_sum[34:0];
  assign yellow_frames_inc = (yellow_frames == FRAMES_MAX) ? FRAMES_MAX : yellow_frames + 29'd1;
  assign yellow_bytes_sum = {1'b0, yellow_bytes} + {22'd0, length};
  assign yellow_bytes_add = yellow_bytes_sum[35] ? BYTES_MAX : yellow_bytes_sum[34:0];

  // one frame counted on a new window
  assign first_frame = {21'd0, length, 29'd1};

  always_comb begin
    if (is_green) begin
      green_new = sweep ? first_frame : {green_bytes_add, green_frames_inc};
    end else begin
      green_new = sweep ? 64'd0 : green;
    end
    if (is_yellow) begin
      yellow_new = sweep ? first_frame : {yellow_bytes_add, yellow_frames_inc};
    end else begin
      yellow_new = sweep ? 64'd0 : yellow;
    end
  end

  // ------------------------------------------------------------ delays
  logic [31:0] ftd_min;
  logic [31:0] ftd_max;
  logic [31:0] min_kept;
  logic [31:0] max_kept;
  logic [63:0] sum_added;

  assign ftd_min = extremes[31:0];
  assign ftd_max = extremes[63:32];
  assign min_kept = (ftd < ftd_min) ? ftd : ftd_min;
  assign max_kept = (ftd > ftd_max) ? ftd : ftd_max;
  assign sum_added = delay_sum + {32'd0, ftd};

  always_comb begin
    if (is_green) begin
      extremes_new = sweep ? {ftd, ftd} : {max_kept, min_kept};
      delay_sum_new = sweep ? {32'd0, ftd} : sum_added;
    end else begin
      extremes_new = sweep ? {32'd0, 32'hFFFF_FFFF} : extremes;
      delay_sum_new = sweep ? 64'd0 : delay_sum;
    end
  end

  // FDV: |FTD - p| against the maximum F, with both orders of the difference
  // and both tests formed at once. a - b > F is a + ~b + ~F + 1 >= 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] rising;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] falling;
  logic [31:0] ftd_delta;
  logic [33:0] rise_half;
  logic [33:0] rise_carry;
  logic [33:0] fall_half;
  logic [33:0] fall_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] rise_test;
  logic [33:0] fall_test;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] ftd_wide;
  logic [33:0] prev_wide;
  logic [33:0] fdv_not;
  logic        delta_grows;
  logic        fdv_grows;

  assign rising = {1'b0, ftd} - {1'b0, prev_ftd};
  assign falling = prev_ftd - ftd;
  assign ftd_delta = rising[32] ? falling : rising[31:0];

  assign ftd_wide = {2'd0, ftd};
  assign prev_wide = {2'd0, prev_ftd};
  assign fdv_not = ~{2'd0, fdv_max};
  assign rise_half = ftd_wide ^ ~prev_wide ^ fdv_not;
  assign rise_carry = {(ftd_wide[32:0] & ~prev_wide[32:0]) | (ftd_wide[32:0] & fdv_not[32:0])
                       | (~prev_wide[32:0] & fdv_not[32:0]), 1'b1};
  assign fall_half = prev_wide ^ ~ftd_wide ^ fdv_not;
  assign fall_carry = {(prev_wide[32:0] & ~ftd_wide[32:0]) | (prev_wide[32:0] & fdv_not[32:0])
                       | (~ftd_wide[32:0] & fdv_not[32:0]), 1'b1};
  assign rise_test = rise_half + rise_carry;
  assign fall_test = fall_half + fall_carry;

  // on a new window the maximum is 0, so any difference grows it
  always_comb begin
    if (sweep) begin
      delta_grows = ftd != prev_ftd;
    end else if (rising[32]) begin
      delta_grows = !fall_test[33];
    end else begin
      delta_grows = !rise_test[33];
    end
  end

  assign fdv_grows = is_green && prev_valid && delta_grows;
  assign fdv_max_new = fdv_grows ? ftd_delta : (sweep ? 32'd0 : fdv_max);
  assign prev_ftd_new = is_green ? ftd : prev_ftd;
  assign prev_valid_new = prev_valid || is_green;

  // ---------------------------------------------------------- sequence
  logic [21:0] lost;
  logic [9:0]  reordered;
  logic [31:0] expected;
  logic [31:0] distance;
  logic        in_order;
  logic [31:0] next_expected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lost_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] lost_half;
  logic [31:0] lost_carry;
  logic [31:0] lost_sum;
  logic [21:0] lost_add;
  logic [21:0] lost_first;
  logic [21:0] lost_dec;
  logic [9:0]  reordered_inc;

  assign lost = seq_loss[53:32];
  assign reordered = seq_loss[63:54];
  assign expected = seq_loss[31:0];
  assign distance = sequence_no - expected;
  assign in_order = sequence_no == expected;
  assign next_expected = sequence_no + 32'd1;

  // lost + s - x in one carry-save sum; below 2^32 whenever it is used
  assign lost_wide = {10'd0, lost};
  assign lost_half = lost_wide ^ sequence_no ^ ~expected;
  assign lost_carry = {(lost_wide[30:0] & sequence_no[30:0]) | (lost_wide[30:0] & ~expected[30:0])
                       | (sequence_no[30:0] & ~expected[30:0]), 1'b1};
  assign lost_sum = lost_half + lost_carry;
  assign lost_add = (lost_sum[31:22] != 10'd0) ? LOST_MAX : lost_sum[21:0];
  assign lost_first = (distance[30:22] != 9'd0) ? LOST_MAX : distance[21:0];
  assign lost_dec = (lost != 22'd0) ? lost - 22'd1 : 22'd0;
  assign reordered_inc = (reordered == REORDERED_MAX) ? REORDERED_MAX : reordered + 10'd1;

  // A new window starts lost and reordered at 0
  always_comb begin
    if (!metered) begin
      seq_loss_new = {sweep ? 32'd0 : seq_loss[63:32], expected};
    end else if (in_order) begin
      seq_loss_new = {sweep ? 32'd0 : seq_loss[63:32], next_expected};
    end else if (!distance[31]) begin
      seq_loss_new = {sweep ? 10'd0 : reordered, sweep ? lost_first : lost_add, next_expected};
    end else begin
      seq_loss_new = {sweep ? 10'd1 : reordered_inc, sweep ? 22'd0 : lost_dec, expected};
    end
  end

  // ------------------------------------------------------------ window
  assign win_start_new = sweep ? cycle : win_start;

endmodule
