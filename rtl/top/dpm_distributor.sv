module dpm_distributor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic         tready_q,

  input  logic         swap_cmd,
  input  logic         clear_cmd,
  input  logic         win_write,
  input  logic [5:0]   win_index,
  input  logic [15:0]  win_data,
  input  logic [5:0]   win_read_index,
  output logic [15:0]  win_read_data,

  input  logic         map_hold,
  input  logic         map_clear_busy,
  output logic         clear_start,
  input  logic [3:0]   map_wake,
  input  logic [3:0]   moment_wake,

  output logic [3:0]   smp_wake,
  output logic [3:0]   smp_valid,
  output logic [255:0] smp_data,
  output logic [63:0]  smp_coef,
  output logic [3:0]   smp_first,
  output logic [47:0]  smp_cell,
  output logic [3:0]   smp_end,
  output logic [3:0]   smp_good,
  output logic [3:0]   smp_flush,
  input  logic [3:0]   smp_flush_done,

  output logic         swap_pending,
  output logic         clear_pending,
  output logic         flush_running,
  output logic         group_active,
  output logic         frame_error,
  output logic         flush_event
);

  logic [7:0]  beat_base_q;
  logic        beat_took_q;
  logic        base_zero_q;
  logic        base_254_q;
  logic        base_255_q;
  logic        pad_q;
  logic        bad_q;
  logic        discard_q;
  logic        armed_q;
  logic [3:0]  idle_q;
  logic        idle_full_q;
  logic        flush_run_q;
  logic [3:0]  flush_seen_q;
  logic [3:0]  flush_done_q;
  logic        clear_wait_q;
  logic        clear_start_q;
  logic        swap_pending_q;
  logic        frame_error_q;
  logic        flush_event_q;

  logic [15:0] shadow_q [64];
  logic [15:0] active_q [64];

  // beat index
  // the take is added to the base a cycle late, which keeps s_axis_tvalid out of the incrementer
  logic [7:0] beat;
  logic       first_beat;
  logic       last_beat;

  assign beat       = beat_base_q + 8'(beat_took_q);
  assign first_beat = beat_took_q ? base_255_q : base_zero_q;
  assign last_beat  = beat_took_q ? base_254_q : base_255_q;

  // acceptance and framing
  logic live;
  logic accept;
  logic take_real;
  logic take;
  logic early_tlast;
  logic missing_tlast;
  logic group_end;
  logic group_start;

  assign live          = s_axis_tready & !discard_q;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign take_real     = s_axis_tvalid & live;
  assign take          = take_real | pad_q;
  assign early_tlast   = take_real & s_axis_tlast & !last_beat;
  assign missing_tlast = take_real & !s_axis_tlast & last_beat;
  assign group_end     = take & last_beat;
  assign group_start   = take_real & first_beat;

  // flush and clear decisions
  logic flush_end_now;
  logic clear_cmd_ok;
  logic flush_ready;
  logic flush_now;
  logic clear_start_now;
  logic pad_next;
  logic flush_next;
  logic clear_wait_next;

  // A clear waits for the padded beats as it does for a flush. They move the FFT on with the input held,
  // so a clear started among them would let the next dwells end their write pass while the updates of
  // the dwells before them wait behind the clear.
  assign flush_end_now   = flush_run_q & (&(flush_seen_q | flush_done_q));
  assign clear_cmd_ok    = clear_cmd & !clear_wait_q & !clear_start_q & !map_clear_busy;
  assign flush_ready     = armed_q & idle_full_q & !flush_run_q & !clear_cmd_ok & !clear_wait_q & !clear_start_q & !map_hold;
  assign flush_now       = flush_ready & !accept;
  assign clear_start_now = (clear_cmd_ok | clear_wait_q) & !flush_run_q & !pad_next;

  assign pad_next        = (pad_q & !last_beat) | early_tlast;
  assign flush_next      = flush_now | (flush_run_q & !flush_end_now);
  assign clear_wait_next = (clear_wait_q | clear_cmd_ok) & !clear_start_now;

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q       <= 1'b0;
      beat_base_q    <= 8'd0;
      beat_took_q    <= 1'b0;
      base_zero_q    <= 1'b1;
      base_254_q     <= 1'b0;
      base_255_q     <= 1'b0;
      pad_q          <= 1'b0;
      bad_q          <= 1'b0;
      discard_q      <= 1'b0;
      armed_q        <= 1'b0;
      idle_q         <= 4'd0;
      idle_full_q    <= 1'b0;
      flush_run_q    <= 1'b0;
      flush_seen_q   <= 4'd0;
      flush_done_q   <= 4'd0;
      clear_wait_q   <= 1'b0;
      clear_start_q  <= 1'b0;
      swap_pending_q <= 1'b0;
      frame_error_q  <= 1'b0;
      flush_event_q  <= 1'b0;
    end else begin
      tready_q      <= !(pad_next | flush_next | clear_wait_next | clear_start_now | clear_start_q | map_hold);
      pad_q         <= pad_next;
      clear_wait_q  <= clear_wait_next;
      clear_start_q <= clear_start_now;
      frame_error_q <= early_tlast | missing_tlast;
      flush_event_q <= flush_now;
      flush_done_q  <= smp_flush_done;

      beat_base_q   <= beat;
      beat_took_q   <= take;
      base_zero_q   <= first_beat;
      base_254_q    <= beat == 8'd254;
      base_255_q    <= last_beat;

      if (group_end) begin
        bad_q <= 1'b0;
      end else if (early_tlast) begin
        bad_q <= 1'b1;
      end

      if (missing_tlast) begin
        discard_q <= 1'b1;
      end else if (accept & s_axis_tlast) begin
        discard_q <= 1'b0;
      end

      if (group_end) begin
        armed_q <= 1'b1;
      end else if (flush_now | group_start) begin
        armed_q <= 1'b0;
      end

      if (accept | group_end) begin
        idle_q      <= 4'd0;
        idle_full_q <= 1'b0;
      end else if (!idle_full_q) begin
        idle_q      <= idle_q + 4'd1;
        idle_full_q <= idle_q == 4'd14;
      end

      if (flush_now) begin
        flush_run_q  <= 1'b1;
        flush_seen_q <= 4'd0;
      end else begin
        if (flush_end_now) begin
          flush_run_q <= 1'b0;
        end
        flush_seen_q <= flush_seen_q | flush_done_q;
      end

      swap_pending_q <= (swap_pending_q | swap_cmd) & !group_start;
    end
  end


  // beat index beside the tables
  // These copies take no reset, so synthesis keeps them apart from beat_base_q, beat_took_q and the
  // distributor's own beat tests, and all but the take copy are placed by the tables. Each outcome of the
  // take is kept ready, the table index of this beat and of the next one and whether either is beat 0, so
  // that the take copy only chooses between them. All are settled from the second cycle of a reset.
  logic [7:0] beat_plus_one;
  logic [3:0] table_index_q;
  logic [3:0] table_index_next_q;
  logic       table_zero_q;
  logic       table_last_q;
  logic       table_took_q;
  logic [3:0] table_index;
  logic       table_swap_due;

  assign beat_plus_one = beat + 8'd1;

  always_ff @(posedge clk) begin
    table_index_q      <= beat[5:2];
    table_index_next_q <= beat_plus_one[5:2];
    table_zero_q       <= beat == 8'd0;
    table_last_q       <= beat == 8'd255;
    table_took_q       <= take;
  end

  // the beat index of this cycle is table_index_q plus the take of the last one, as beat is
  assign table_index    = table_took_q ? table_index_next_q : table_index_q;
  assign table_swap_due = (table_took_q ? table_last_q : table_zero_q) & (swap_pending_q | swap_cmd);

  // window tables
  // The active table takes the shadow one edge after a beat 0 accepted with a swap due, so that only one
  // flop loads from s_axis_tvalid and a swap that a core reset drops never reaches the table. That flop
  // takes the distributor's own group start, which the table copies of the beat index equal, so it stands
  // by the pins. A table write that falls at beat 0 with a swap due waits one edge, so the copy still takes
  // the shadow table as it stood at the accepting edge.
  logic table_copy_q;
  logic win_write_late_q;
  logic table_write;

  assign table_write = (win_write & !table_swap_due) | win_write_late_q;

  always_ff @(posedge clk) begin
    table_copy_q     <= group_start & (swap_pending_q | swap_cmd);
    win_write_late_q <= win_write & table_swap_due;
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      shadow_q[win_index] <= win_data;
    end
  end

  always_ff @(posedge clk) begin
    if (table_copy_q) begin
      for (int k = 0; k < 64; k++) begin
        active_q[k] <= shadow_q[k];
      end
    end
  end

  assign win_read_data = shadow_q[win_read_index];

  // input register at the pins
  // it loads on every offered beat, taken or not, because it is only read after a take
  logic        capture;
  logic        s1_valid_q;
  logic        s1_pad_q;
  logic        s1_end_q;
  logic        s1_good_q;
  logic        s1_flush_q;
  logic [7:0]  s1_beat_q;
  logic [63:0] s1_data_q;
  logic [11:0] s1_cell_q;
  logic [15:0] s1_coef_q [4];

  assign capture  = s_axis_tvalid | pad_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_end_q   <= 1'b0;
      s1_flush_q <= 1'b0;
    end else begin
      s1_valid_q <= take;
      s1_end_q   <= group_end;
      s1_flush_q <= flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      s1_pad_q  <= pad_q;
      s1_good_q <= !bad_q & !missing_tlast;
      s1_beat_q <= beat;
      s1_data_q <= pad_q ? 64'd0 : s_axis_tdata;
      s1_cell_q <= pad_q ? 12'd0 : s_axis_tuser;
    end
  end

  // four coefficient candidates, the choice follows in the next stage
  // They load in every cycle, because they are only read after a take, and so s_axis_tvalid does not
  // reach the tables.
  // Beat 0 with a swap due and beat 1 after it read the shadow table, which the active table takes only
  // after beat 1 is offered. Beat 1 uses coefficient index 0, as beat 0 does.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      s1_coef_q[g] <= table_copy_q ? shadow_q[{g[1:0], 4'd0}] : active_q[{g[1:0], table_index}];
    end
    if (table_swap_due) begin
      s1_coef_q[0] <= win_write_late_q & (win_index == 6'd0) ? win_data : shadow_q[0];
    end
  end

  // coefficient choice
  logic        s2_valid_q;
  logic        s2_end_q;
  logic        s2_flush_q;
  logic        s2_good_q;
  logic        s2_first_q;
  logic [1:0]  s2_part_q;
  logic [63:0] s2_data_q;
  logic [15:0] s2_coef_q;
  logic [11:0] s2_cell_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_end_q   <= 1'b0;
      s2_flush_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_end_q   <= s1_end_q;
      s2_flush_q <= s1_flush_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_good_q  <= s1_good_q;
      s2_first_q <= s1_beat_q[7:2] == 6'd0;
      s2_part_q  <= s1_beat_q[1:0];
      s2_data_q  <= s1_data_q;
      s2_coef_q  <= s1_pad_q ? 16'd0 : s1_coef_q[s1_beat_q[7:6]];
      s2_cell_q  <= s1_cell_q;
    end
  end

  // wake, two cycles ahead of the port
  // an offered beat wakes all four partitions and reaches the wake flops through one OR gate, and the
  // other reasons are known a cycle earlier and gathered in hold_q
  // A pending flush raises no wake while the map clears. map_hold stays high for at least the cycle after
  // map_clear_busy falls, so the wake still leads the flush by the same margin as without a clear.
  logic       flush_due;
  logic [3:0] early_wake;
  logic [3:0] early_d1_q;
  logic [3:0] early_d2_q;
  logic       offer_d1_q;
  logic [3:0] moment_d1_q;
  logic [3:0] hold_q;
  logic [3:0] wake_q;

  assign flush_due  = armed_q & (idle_q[3:1] == 3'b111) & !map_clear_busy;
  assign early_wake = {4{pad_q | flush_due}} | map_wake | {s1_end_q, 3'b000};

  // The wake flops take no reset, which keeps the synchronized reset out of the map and moment wake
  // paths from the east. Their inputs are known from the first reset edge, so they are known from the
  // fourth, and a wake held over from before a reset only opens the partition gates, which the
  // partitions' own reset holds open.
  always_ff @(posedge clk) begin
    early_d1_q  <= early_wake;
    early_d2_q  <= early_d1_q;
    offer_d1_q  <= s_axis_tvalid;
    moment_d1_q <= moment_wake;
    hold_q      <= early_wake | early_d1_q | early_d2_q | {4{s_axis_tvalid | offer_d1_q}} | moment_wake | moment_d1_q;
    wake_q      <= {4{s_axis_tvalid}} | moment_wake | hold_q;
  end

  // partition port registers
  logic [3:0]  port_valid_q;
  logic [3:0]  port_first_q;
  logic [3:0]  port_end_q;
  logic [3:0]  port_good_q;
  logic [3:0]  port_flush_q;
  logic [63:0] port_data_q [4];
  logic [15:0] port_coef_q [4];
  logic [11:0] port_cell_q [4];

  // partition 3 takes beat 255 with the end of the others, so its end follows a cycle later
  logic s3_end_q;
  logic s3_good_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_end_q     <= 1'b0;
      s3_good_q    <= 1'b0;
      port_valid_q <= 4'd0;
      port_first_q <= 4'd0;
      port_end_q   <= 4'd0;
      port_good_q  <= 4'd0;
      port_flush_q <= 4'd0;
    end else begin
      s3_end_q  <= s2_end_q;
      s3_good_q <= s2_end_q & s2_good_q;
      for (int p = 0; p < 4; p++) begin
        port_valid_q[p] <= s2_valid_q & (s2_part_q == p[1:0]);
        port_first_q[p] <= s2_valid_q & (s2_part_q == p[1:0]) & s2_first_q;
        port_flush_q[p] <= s2_flush_q;
      end
      port_end_q  <= {s3_end_q, {3{s2_end_q}}};
      port_good_q <= {s3_good_q, {3{s2_end_q & s2_good_q}}};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (s2_valid_q & (s2_part_q == p[1:0])) begin
        port_data_q[p] <= s2_data_q;
        port_coef_q[p] <= s2_coef_q;
        if (s2_first_q) begin
          port_cell_q[p] <= s2_cell_q;
        end
      end
    end
  end

  // outputs
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      smp_data[64*p +: 64] = port_data_q[p];
      smp_coef[16*p +: 16] = port_coef_q[p];
      smp_cell[12*p +: 12] = port_cell_q[p];
    end
  end

  assign smp_wake      = wake_q;
  assign smp_valid     = port_valid_q;
  assign smp_first     = port_first_q;
  assign smp_end       = port_end_q;
  assign smp_good      = port_good_q;
  assign smp_flush     = port_flush_q;
  assign clear_start   = clear_start_q;
  assign swap_pending  = swap_pending_q;
  assign clear_pending = clear_wait_q | clear_start_q;
  assign flush_running = flush_run_q;
  assign group_active  = !first_beat | pad_q;
  assign frame_error   = frame_error_q;
  assign flush_event   = flush_event_q;

endmodule
