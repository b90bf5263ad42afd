module dpm_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_start,
  input  logic        access_we,
  input  logic [15:0] access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_busy,

  output logic        map_read_req,
  output logic [11:0] map_read_cell,
  input  logic        map_read_done,
  input  logic [38:0] map_read_data,

  output logic        win_write,
  output logic [5:0]  win_index,
  output logic [15:0] win_data,
  input  logic [15:0] win_read_data,

  output logic        swap_cmd,
  output logic        clear_cmd,
  input  logic        swap_pending,
  input  logic        clear_pending,
  input  logic        map_clear_busy,
  input  logic        flush_running,
  input  logic        group_active,

  input  logic        record_written,
  input  logic        record_dropped,
  input  logic        frame_error,
  input  logic        flush_event,

  output logic [7:0]  cfg_noise_thr,
  output logic [7:0]  cfg_clutter_gain,
  output logic [2:0]  cfg_smooth,
  output logic [3:0]  cfg_notch
);

  localparam logic [31:0] ID_VALUE = 32'h4450_4D31;

  // address decode
  logic sel_id;
  logic sel_ctrl;
  logic sel_status;
  logic sel_noise_thr;
  logic sel_gain;
  logic sel_smooth;
  logic sel_notch;
  logic sel_records;
  logic sel_drops;
  logic sel_frame_errors;
  logic sel_flushes;
  logic sel_map_hi;
  logic sel_window;
  logic sel_map;

  assign sel_id           = access_addr == 16'h0000;
  assign sel_ctrl         = access_addr == 16'h0001;
  assign sel_status       = access_addr == 16'h0002;
  assign sel_noise_thr    = access_addr == 16'h0003;
  assign sel_gain         = access_addr == 16'h0004;
  assign sel_smooth       = access_addr == 16'h0005;
  assign sel_notch        = access_addr == 16'h0006;
  assign sel_records      = access_addr == 16'h0008;
  assign sel_drops        = access_addr == 16'h0009;
  assign sel_frame_errors = access_addr == 16'h000A;
  assign sel_flushes      = access_addr == 16'h000B;
  assign sel_map_hi       = access_addr == 16'h000C;
  assign sel_window       = access_addr[15:6] == 10'b0000_0001_00;
  assign sel_map          = access_addr[15:12] == 4'h1;

  logic write;
  logic map_read_start;

  assign write          = access_start & access_we;
  assign map_read_start = access_start & !access_we & sel_map;

  // configuration
  logic [7:0] noise_thr_q;
  logic [7:0] gain_q;
  logic [2:0] smooth_q;
  logic [3:0] notch_q;
  logic       swap_cmd_q;
  logic       clear_cmd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_thr_q <= 8'h20;
      gain_q      <= 8'h40;
      smooth_q    <= 3'd3;
      notch_q     <= 4'd2;
      swap_cmd_q  <= 1'b0;
      clear_cmd_q <= 1'b0;
    end else begin
      swap_cmd_q  <= write & sel_ctrl & access_wdata[0];
      clear_cmd_q <= write & sel_ctrl & access_wdata[1];
      if (write & sel_noise_thr) begin
        noise_thr_q <= access_wdata[7:0];
      end
      if (write & sel_gain) begin
        gain_q <= access_wdata[7:0];
      end
      if (write & sel_smooth) begin
        smooth_q <= access_wdata[2:0];
      end
      if (write & sel_notch) begin
        notch_q <= access_wdata[3:0];
      end
    end
  end

  // counters, a write clears and wins over the increment
  // each counter is two halves, and the carry out of the low half is a flag set one increment ahead
  logic [3:0]  count_event;
  logic [3:0]  count_clear;
  logic [15:0] count_low_q [4];
  logic [15:0] count_high_q [4];
  logic [3:0]  count_carry_q;

  assign count_event = {flush_event, frame_error, record_dropped, record_written};
  assign count_clear = {4{write}} & {sel_flushes, sel_frame_errors, sel_drops, sel_records};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n | count_clear[c]) begin
        count_low_q[c]   <= 16'd0;
        count_high_q[c]  <= 16'd0;
        count_carry_q[c] <= 1'b0;
      end else if (count_event[c]) begin
        count_low_q[c]   <= count_low_q[c] + 16'd1;
        count_carry_q[c] <= count_low_q[c] == 16'hfffe;
        if (count_carry_q[c]) begin
          count_high_q[c] <= count_high_q[c] + 16'd1;
        end
      end
    end
  end

  // window writes
  logic        win_write_q;
  logic [5:0]  win_index_q;
  logic [15:0] win_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_write_q <= 1'b0;
    end else begin
      win_write_q <= write & sel_window;
    end
  end

  always_ff @(posedge clk) begin
    if (write & sel_window) begin
      win_index_q <= access_addr[5:0];
      win_data_q  <= access_wdata[15:0];
    end
  end

  // map reads
  // The cell is held in the core domain from the edge that performs the read, since the register clock
  // side loads new addresses once a register reset has dropped the request.
  logic        map_wait_q;
  logic [6:0]  map_hi_q;
  logic        map_return;
  logic [11:0] map_cell_q;

  always_ff @(posedge clk) begin
    if (map_read_start) begin
      map_cell_q <= access_addr[11:0];
    end
  end

  assign map_return = map_read_done & map_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wait_q <= 1'b0;
      map_hi_q   <= 7'd0;
    end else begin
      if (map_read_start) begin
        map_wait_q <= 1'b1;
      end else if (map_read_done) begin
        map_wait_q <= 1'b0;
      end
      if (map_return) begin
        map_hi_q <= {map_read_data[38], map_read_data[37:32]};
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = ({32{sel_id}} & ID_VALUE)
               | ({32{sel_status}} & {28'd0, group_active, flush_running, clear_pending | map_clear_busy, swap_pending})
               | ({32{sel_noise_thr}} & {24'd0, noise_thr_q})
               | ({32{sel_gain}} & {24'd0, gain_q})
               | ({32{sel_smooth}} & {29'd0, smooth_q})
               | ({32{sel_notch}} & {28'd0, notch_q})
               | ({32{sel_records}} & {count_high_q[0], count_low_q[0]})
               | ({32{sel_drops}} & {count_high_q[1], count_low_q[1]})
               | ({32{sel_frame_errors}} & {count_high_q[2], count_low_q[2]})
               | ({32{sel_flushes}} & {count_high_q[3], count_low_q[3]})
               | ({32{sel_map_hi}} & {25'd0, map_hi_q})
               | ({32{sel_window}} & {16'd0, win_read_data});
  end

  assign access_done      = (access_start & !map_read_start) | map_return;
  assign access_rdata     = map_wait_q ? map_read_data[31:0] : read_value;
  assign access_busy      = map_wait_q;
  assign map_read_req     = map_read_start;
  assign map_read_cell    = map_cell_q;
  assign win_write        = win_write_q;
  assign win_index        = win_index_q;
  assign win_data         = win_data_q;
  assign swap_cmd         = swap_cmd_q;
  assign clear_cmd        = clear_cmd_q;
  assign cfg_noise_thr    = noise_thr_q;
  assign cfg_clutter_gain = gain_q;
  assign cfg_smooth       = smooth_q;
  assign cfg_notch        = notch_q;

endmodule
