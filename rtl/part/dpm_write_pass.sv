module dpm_write_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_write,
  input  logic [5:0]  word_position,
  input  logic [1:0]  word_block,
  input  logic [63:0] word_low,
  output logic [1:0]  settings_block,
  input  logic        settings_good,
  input  logic [11:0] settings_cell,
  input  logic [7:0]  settings_noise_thr,
  input  logic [7:0]  settings_clutter_gain,
  input  logic [2:0]  settings_smooth,
  input  logic [3:0]  settings_notch,
  output logic        cm_req,
  output logic [11:0] cm_cell,
  output logic [32:0] cm_power,
  output logic [32:0] cm_noise,
  output logic [7:0]  cm_gain,
  output logic [2:0]  cm_smooth,
  input  logic        cm_done,
  input  logic        cm_flag,
  output logic        dwell_ready,
  output logic        dwell_flag,
  output logic [3:0]  dwell_notch,
  output logic        dwell_parity,
  output logic [37:0] dwell_threshold,
  input  logic        dwell_accept,
  output logic        busy
);

  logic        power_valid_q;
  logic [32:0] power_q;
  logic [5:0]  power_position_q;
  logic [1:0]  power_block_q;

  logic [35:0] segment_q [8];
  logic [35:0] segment_next;
  logic [32:0] zero_power_q;
  logic        final_valid_q;
  logic        final_first_q;
  logic        final_last_q;
  logic [1:0]  final_block_q;

  logic [35:0] floor_q;
  logic        floor_ready_q;
  logic [1:0]  floor_block_q;
  logic [32:0] noise;
  logic        request;

  logic        cm_req_q;
  logic [11:0] cm_cell_q;
  logic [32:0] cm_power_q;
  logic [32:0] cm_noise_q;
  logic [7:0]  cm_gain_q;
  logic [2:0]  cm_smooth_q;
  logic        request_pending_q;

  logic        ready_q;
  logic        flag_q;
  logic [3:0]  notch_q;
  logic        parity_q;
  logic [7:0]  noise_thr_q;
  logic [34:0] threshold_part_q [4];
  logic [36:0] threshold_low_q;
  logic [36:0] threshold_high_q;
  logic [37:0] threshold_q;
  logic [41:0] threshold_sum;

  // total power of the bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid_q <= 1'b0;
    end else begin
      power_valid_q <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      power_q <= {1'b0, word_low[31:0]} + {1'b0, word_low[63:32]};
      power_position_q <= word_position;
      power_block_q <= word_block;
    end
  end

  // segment sums rotate through a ring, bins arrive bit-reversed
  assign segment_next = (power_position_q < 6'd8) ? 36'(power_q) : segment_q[0] + 36'(power_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid_q <= 1'b0;
    end else begin
      final_valid_q <= power_valid_q & (power_position_q >= 6'd56);
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid_q) begin
      for (int i = 0; i < 7; i++) begin
        segment_q[i] <= segment_q[i + 1];
      end
      segment_q[7] <= segment_next;
      final_first_q <= power_position_q == 6'd56;
      final_last_q <= power_position_q == 6'd63;
      final_block_q <= power_block_q;
      if (power_position_q == '0) begin
        zero_power_q <= power_q;
      end
    end
  end

  // smallest finished segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_ready_q <= 1'b0;
    end else begin
      floor_ready_q <= final_valid_q & final_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid_q) begin
      if (final_first_q | (segment_q[7] < floor_q)) begin
        floor_q <= segment_q[7];
      end
      floor_block_q <= final_block_q;
    end
  end

  assign noise = floor_q[35:3];
  assign settings_block = floor_block_q;

  // clutter request, good dwells only
  // a bad dwell is written like a good one and dropped here. its last bin is pushed out by the
  // next block's samples, which always follow smp_end, so the good tag is certain at this point.
  assign request = floor_ready_q & settings_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_req_q <= 1'b0;
      request_pending_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      cm_req_q <= request;
      if (request) begin
        request_pending_q <= 1'b1;
      end else if (cm_done) begin
        request_pending_q <= 1'b0;
      end
      if (request_pending_q & cm_done) begin
        ready_q <= 1'b1;
      end else if (dwell_accept) begin
        ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      cm_cell_q <= settings_cell;
      cm_power_q <= zero_power_q;
      cm_noise_q <= noise;
      cm_gain_q <= settings_clutter_gain;
      cm_smooth_q <= settings_smooth;
      notch_q <= settings_notch;
      parity_q <= floor_block_q[0];
      noise_thr_q <= settings_noise_thr;
    end
    if (request_pending_q & cm_done) begin
      flag_q <= cm_flag;
    end
  end

  // ceil(thr * noise / 16), compared with the bin power
  // it is formed over three cycles after the request, long before cm_done can start the mask pass.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      threshold_part_q[k] <= cm_noise_q * noise_thr_q[2*k +: 2];
    end
  end

  always_ff @(posedge clk) begin
    threshold_low_q <= 37'(threshold_part_q[0]) + (37'(threshold_part_q[1]) << 2);
    threshold_high_q <= 37'(threshold_part_q[2]) + (37'(threshold_part_q[3]) << 2);
  end

  assign threshold_sum = 42'(threshold_low_q) + (42'(threshold_high_q) << 4) + 42'd15;

  always_ff @(posedge clk) begin
    threshold_q <= threshold_sum[41:4];
  end

  assign cm_req = cm_req_q;
  assign cm_cell = cm_cell_q;
  assign cm_power = cm_power_q;
  assign cm_noise = cm_noise_q;
  assign cm_gain = cm_gain_q;
  assign cm_smooth = cm_smooth_q;

  assign dwell_ready = ready_q;
  assign dwell_flag = flag_q;
  assign dwell_notch = notch_q;
  assign dwell_parity = parity_q;
  assign dwell_threshold = threshold_q;

  assign busy = power_valid_q | final_valid_q | floor_ready_q | cm_req_q | request_pending_q;

endmodule
