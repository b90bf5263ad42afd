module dpm_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [11:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  // no register uses write data above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  // bits 16 to 18 feed the top chains, which are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out
);

  // reset synchronizers
  logic       core_rst_sync_n;
  logic [1:0] core_pin_rst_n;
  logic       reg_rst_sync_n;
  logic       reg_pin_rst_n;
  logic       crossing_rst_n;

  // one reset copy for the s_axis_ pins and one for the m_axis_ pins
  // The core reset is sampled, since the window tables and the core side of the register crossing outlive
  // it and must see it at the same edge as the logic that it resets.
  dpm_reset_sync #(
    .PINS    (2),
    .SAMPLED (1'b1)
  ) u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n),
    .pin_rst_n (core_pin_rst_n)
  );

  dpm_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_rst_sync_n),
    .pin_rst_n (reg_pin_rst_n)
  );

  // register reset brought into the core domain for the crossing
  /* verilator lint_off PINCONNECTEMPTY */
  dpm_reset_sync u_crossing_rst_sync (
    .clk       (core_clk),
    .arst_n    (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (crossing_rst_n),
    .pin_rst_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [3:0] part_rst_n_q;

  always_ff @(posedge core_clk) begin
    part_rst_n_q <= {4{core_rst_sync_n}};
  end

  // partition ports
  logic [3:0]   smp_wake;
  logic [3:0]   smp_valid;
  logic [255:0] smp_data;
  logic [63:0]  smp_coef;
  logic [3:0]   smp_first;
  logic [47:0]  smp_cell;
  logic [3:0]   smp_end;
  logic [3:0]   smp_good;
  logic [3:0]   smp_flush;
  logic [3:0]   smp_flush_done;
  logic [3:0]   cm_req;
  logic [47:0]  cm_cell;
  logic [131:0] cm_power;
  logic [131:0] cm_noise;
  logic [31:0]  cm_gain;
  logic [11:0]  cm_smooth;
  logic [3:0]   cm_done;
  logic [3:0]   cm_flag;
  logic [3:0]   res_valid;
  logic [3:0]   res_take_q;
  logic [159:0] res_sum_hh;
  logic [159:0] res_sum_vv;
  logic [159:0] res_sum_re;
  logic [159:0] res_sum_im;
  logic [27:0]  res_count;
  logic [47:0]  res_cell;
  logic [3:0]   res_flag;
  logic [131:0] res_noise;
  logic [7:0]   cfg_noise_thr_q [4];
  logic [7:0]   cfg_clutter_gain_q [4];
  logic [2:0]   cfg_smooth_q [4];
  logic [3:0]   cfg_notch_q [4];

  dpm_part u_part0 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n_q[0]),
    .smp_wake         (smp_wake[0]),
    .smp_valid        (smp_valid[0]),
    .smp_data         (smp_data[63:0]),
    .smp_coef         (smp_coef[15:0]),
    .smp_first        (smp_first[0]),
    .smp_cell         (smp_cell[11:0]),
    .smp_end          (smp_end[0]),
    .smp_good         (smp_good[0]),
    .smp_flush        (smp_flush[0]),
    .smp_flush_done   (smp_flush_done[0]),
    .cm_req           (cm_req[0]),
    .cm_cell          (cm_cell[11:0]),
    .cm_power         (cm_power[32:0]),
    .cm_noise         (cm_noise[32:0]),
    .cm_gain          (cm_gain[7:0]),
    .cm_smooth        (cm_smooth[2:0]),
    .cm_done          (cm_done[0]),
    .cm_flag          (cm_flag[0]),
    .res_valid        (res_valid[0]),
    .res_take         (res_take_q[0]),
    .res_sum_hh       (res_sum_hh[39:0]),
    .res_sum_vv       (res_sum_vv[39:0]),
    .res_sum_re       (res_sum_re[39:0]),
    .res_sum_im       (res_sum_im[39:0]),
    .res_count        (res_count[6:0]),
    .res_cell         (res_cell[11:0]),
    .res_flag         (res_flag[0]),
    .res_noise        (res_noise[32:0]),
    .cfg_noise_thr    (cfg_noise_thr_q[0]),
    .cfg_clutter_gain (cfg_clutter_gain_q[0]),
    .cfg_smooth       (cfg_smooth_q[0]),
    .cfg_notch        (cfg_notch_q[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  dpm_part u_part1 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n_q[1]),
    .smp_wake         (smp_wake[1]),
    .smp_valid        (smp_valid[1]),
    .smp_data         (smp_data[127:64]),
    .smp_coef         (smp_coef[31:16]),
    .smp_first        (smp_first[1]),
    .smp_cell         (smp_cell[23:12]),
    .smp_end          (smp_end[1]),
    .smp_good         (smp_good[1]),
    .smp_flush        (smp_flush[1]),
    .smp_flush_done   (smp_flush_done[1]),
    .cm_req           (cm_req[1]),
    .cm_cell          (cm_cell[23:12]),
    .cm_power         (cm_power[65:33]),
    .cm_noise         (cm_noise[65:33]),
    .cm_gain          (cm_gain[15:8]),
    .cm_smooth        (cm_smooth[5:3]),
    .cm_done          (cm_done[1]),
    .cm_flag          (cm_flag[1]),
    .res_valid        (res_valid[1]),
    .res_take         (res_take_q[1]),
    .res_sum_hh       (res_sum_hh[79:40]),
    .res_sum_vv       (res_sum_vv[79:40]),
    .res_sum_re       (res_sum_re[79:40]),
    .res_sum_im       (res_sum_im[79:40]),
    .res_count        (res_count[13:7]),
    .res_cell         (res_cell[23:12]),
    .res_flag         (res_flag[1]),
    .res_noise        (res_noise[65:33]),
    .cfg_noise_thr    (cfg_noise_thr_q[1]),
    .cfg_clutter_gain (cfg_clutter_gain_q[1]),
    .cfg_smooth       (cfg_smooth_q[1]),
    .cfg_notch        (cfg_notch_q[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  dpm_part u_part2 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n_q[2]),
    .smp_wake         (smp_wake[2]),
    .smp_valid        (smp_valid[2]),
    .smp_data         (smp_data[191:128]),
    .smp_coef         (smp_coef[47:32]),
    .smp_first        (smp_first[2]),
    .smp_cell         (smp_cell[35:24]),
    .smp_end          (smp_end[2]),
    .smp_good         (smp_good[2]),
    .smp_flush        (smp_flush[2]),
    .smp_flush_done   (smp_flush_done[2]),
    .cm_req           (cm_req[2]),
    .cm_cell          (cm_cell[35:24]),
    .cm_power         (cm_power[98:66]),
    .cm_noise         (cm_noise[98:66]),
    .cm_gain          (cm_gain[23:16]),
    .cm_smooth        (cm_smooth[8:6]),
    .cm_done          (cm_done[2]),
    .cm_flag          (cm_flag[2]),
    .res_valid        (res_valid[2]),
    .res_take         (res_take_q[2]),
    .res_sum_hh       (res_sum_hh[119:80]),
    .res_sum_vv       (res_sum_vv[119:80]),
    .res_sum_re       (res_sum_re[119:80]),
    .res_sum_im       (res_sum_im[119:80]),
    .res_count        (res_count[20:14]),
    .res_cell         (res_cell[35:24]),
    .res_flag         (res_flag[2]),
    .res_noise        (res_noise[98:66]),
    .cfg_noise_thr    (cfg_noise_thr_q[2]),
    .cfg_clutter_gain (cfg_clutter_gain_q[2]),
    .cfg_smooth       (cfg_smooth_q[2]),
    .cfg_notch        (cfg_notch_q[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  dpm_part u_part3 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n_q[3]),
    .smp_wake         (smp_wake[3]),
    .smp_valid        (smp_valid[3]),
    .smp_data         (smp_data[255:192]),
    .smp_coef         (smp_coef[63:48]),
    .smp_first        (smp_first[3]),
    .smp_cell         (smp_cell[47:36]),
    .smp_end          (smp_end[3]),
    .smp_good         (smp_good[3]),
    .smp_flush        (smp_flush[3]),
    .smp_flush_done   (smp_flush_done[3]),
    .cm_req           (cm_req[3]),
    .cm_cell          (cm_cell[47:36]),
    .cm_power         (cm_power[131:99]),
    .cm_noise         (cm_noise[131:99]),
    .cm_gain          (cm_gain[31:24]),
    .cm_smooth        (cm_smooth[11:9]),
    .cm_done          (cm_done[3]),
    .cm_flag          (cm_flag[3]),
    .res_valid        (res_valid[3]),
    .res_take         (res_take_q[3]),
    .res_sum_hh       (res_sum_hh[159:120]),
    .res_sum_vv       (res_sum_vv[159:120]),
    .res_sum_re       (res_sum_re[159:120]),
    .res_sum_im       (res_sum_im[159:120]),
    .res_count        (res_count[27:21]),
    .res_cell         (res_cell[47:36]),
    .res_flag         (res_flag[3]),
    .res_noise        (res_noise[131:99]),
    .cfg_noise_thr    (cfg_noise_thr_q[3]),
    .cfg_clutter_gain (cfg_clutter_gain_q[3]),
    .cfg_smooth       (cfg_smooth_q[3]),
    .cfg_notch        (cfg_notch_q[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // top chains are stitched in the flow
  assign scan_out[18:16] = 3'b000;

  // register block and port
  logic        access_start;
  logic        access_we;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_busy;
  logic        ack_q;
  logic        map_read_req;
  logic [11:0] map_read_cell;
  logic        map_read_done;
  logic [38:0] map_read_data;
  logic        win_write;
  logic [5:0]  win_index;
  logic [15:0] win_data;
  logic [15:0] win_read_data;
  logic        swap_cmd;
  logic        clear_cmd;
  logic        swap_pending;
  logic        clear_pending;
  logic        map_clear_busy;
  logic        flush_running;
  logic        group_active;
  logic        record_written;
  logic        record_dropped;
  logic        frame_error;
  logic        flush_event;
  logic [7:0]  cfg_noise_thr;
  logic [7:0]  cfg_clutter_gain;
  logic [2:0]  cfg_smooth;
  logic [3:0]  cfg_notch;

  dpm_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[15:0]),
    .ack_q          (ack_q),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .crossing_rst_n (crossing_rst_n),
    .access_start   (access_start),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_busy    (access_busy)
  );

  assign reg_ack = ack_q & reg_pin_rst_n;

  dpm_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .access_start     (access_start),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_busy      (access_busy),
    .map_read_req     (map_read_req),
    .map_read_cell    (map_read_cell),
    .map_read_done    (map_read_done),
    .map_read_data    (map_read_data),
    .win_write        (win_write),
    .win_index        (win_index),
    .win_data         (win_data),
    .win_read_data    (win_read_data),
    .swap_cmd         (swap_cmd),
    .clear_cmd        (clear_cmd),
    .swap_pending     (swap_pending),
    .clear_pending    (clear_pending),
    .map_clear_busy   (map_clear_busy),
    .flush_running    (flush_running),
    .group_active     (group_active),
    .record_written   (record_written),
    .record_dropped   (record_dropped),
    .frame_error      (frame_error),
    .flush_event      (flush_event),
    .cfg_noise_thr    (cfg_noise_thr),
    .cfg_clutter_gain (cfg_clutter_gain),
    .cfg_smooth       (cfg_smooth),
    .cfg_notch        (cfg_notch)
  );

  // configuration at the partition pins
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      cfg_noise_thr_q[p]    <= cfg_noise_thr;
      cfg_clutter_gain_q[p] <= cfg_clutter_gain;
      cfg_smooth_q[p]       <= cfg_smooth;
      cfg_notch_q[p]        <= cfg_notch;
    end
  end

  // clutter map
  logic       map_hold;
  logic       clear_start;
  logic [3:0] map_wake;

  dpm_map_ctrl u_map (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .cm_req      (cm_req),
    .cm_cell     (cm_cell),
    .cm_power    (cm_power),
    .cm_noise    (cm_noise),
    .cm_gain     (cm_gain),
    .cm_smooth   (cm_smooth),
    .cm_done     (cm_done),
    .cm_flag     (cm_flag),
    .wake        (map_wake),
    .read_req    (map_read_req),
    .read_cell   (map_read_cell),
    .read_done   (map_read_done),
    .read_data   (map_read_data),
    .clear_start (clear_start),
    .hold        (map_hold),
    .clear_busy  (map_clear_busy)
  );

  // distributor
  logic       tready_q;
  logic [3:0] moment_wake;

  assign s_axis_tready = tready_q & core_pin_rst_n[0];

  dpm_distributor u_dist (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .tready_q       (tready_q),
    .swap_cmd       (swap_cmd),
    .clear_cmd      (clear_cmd),
    .win_write      (win_write),
    .win_index      (win_index),
    .win_data       (win_data),
    .win_read_index (access_addr[5:0]),
    .win_read_data  (win_read_data),
    .map_hold       (map_hold),
    .map_clear_busy (map_clear_busy),
    .clear_start    (clear_start),
    .map_wake       (map_wake),
    .moment_wake    (moment_wake),
    .smp_wake       (smp_wake),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_coef       (smp_coef),
    .smp_first      (smp_first),
    .smp_cell       (smp_cell),
    .smp_end        (smp_end),
    .smp_good       (smp_good),
    .smp_flush      (smp_flush),
    .smp_flush_done (smp_flush_done),
    .swap_pending   (swap_pending),
    .clear_pending  (clear_pending),
    .flush_running  (flush_running),
    .group_active   (group_active),
    .frame_error    (frame_error),
    .flush_event    (flush_event)
  );

  // gated clock for the moment unit, formatter and FIFO
  logic moment_busy;
  logic format_busy;
  logic fifo_busy;
  logic gate_enable_q;
  logic moment_clk;

  always_ff @(posedge core_clk) begin
    gate_enable_q <= !core_rst_sync_n | moment_busy | format_busy | fifo_busy | (|res_valid) | (|moment_wake);
  end

  dpm_clock_gate u_moment_gate (
    .clk         (core_clk),
    .enable      (gate_enable_q),
    .test_enable (scan_mode),
    .gated_clk   (moment_clk)
  );

  // result handshake registers
  logic [3:0] res_valid_q;
  logic [3:0] moment_take;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      res_valid_q <= 4'd0;
      res_take_q  <= 4'd0;
    end else begin
      res_valid_q <= res_valid;
      res_take_q  <= moment_take;
    end
  end

  // moment unit
  logic        mom_valid;
  logic [11:0] mom_cell;
  logic [6:0]  mom_count;
  logic        mom_flag;
  logic [15:0] mom_power;
  logic [15:0] mom_zdr;
  logic [15:0] mom_corr;
  logic [15:0] mom_phase;
  logic [15:0] mom_noise;

  dpm_moment u_moment (
    .clk        (moment_clk),
    .rst_n      (core_rst_sync_n),
    .res_valid  (res_valid_q),
    .res_sum_hh (res_sum_hh),
    .res_sum_vv (res_sum_vv),
    .res_sum_re (res_sum_re),
    .res_sum_im (res_sum_im),
    .res_count  (res_count),
    .res_cell   (res_cell),
    .res_flag   (res_flag),
    .res_noise  (res_noise),
    .res_take   (moment_take),
    .wake       (moment_wake),
    .mom_valid  (mom_valid),
    .mom_cell   (mom_cell),
    .mom_count  (mom_count),
    .mom_flag   (mom_flag),
    .mom_power  (mom_power),
    .mom_zdr    (mom_zdr),
    .mom_corr   (mom_corr),
    .mom_phase  (mom_phase),
    .mom_noise  (mom_noise),
    .busy       (moment_busy)
  );

  // records
  logic        fifo_room;
  logic        fifo_write;
  logic [63:0] fifo_wdata;
  logic        out_valid_q;

  dpm_formatter u_fmt (
    .clk            (moment_clk),
    .rst_n          (core_rst_sync_n),
    .mom_valid      (mom_valid),
    .mom_cell       (mom_cell),
    .mom_count      (mom_count),
    .mom_flag       (mom_flag),
    .mom_power      (mom_power),
    .mom_zdr        (mom_zdr),
    .mom_corr       (mom_corr),
    .mom_phase      (mom_phase),
    .mom_noise      (mom_noise),
    .fifo_room      (fifo_room),
    .write_en       (fifo_write),
    .write_data     (fifo_wdata),
    .record_written (record_written),
    .record_dropped (record_dropped),
    .busy           (format_busy)
  );

  dpm_out_fifo u_fifo (
    .clk           (moment_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .write_en      (fifo_write),
    .write_data    (fifo_wdata),
    .room          (fifo_room),
    .m_axis_tready (m_axis_tready),
    .out_valid_q   (out_valid_q),
    .out_data_q    (m_axis_tdata),
    .out_last_q    (m_axis_tlast),
    .busy          (fifo_busy)
  );

  assign m_axis_tvalid = out_valid_q & core_pin_rst_n[1];

endmodule
