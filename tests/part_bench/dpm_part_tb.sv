// Partition bench: dpm_part alone, driven at its ports.
//
// It tests the rule of the specification, section Partition: the mask pass of a dwell starts when its flag has
// returned, the previous mask pass is complete and the accumulators are free, and sums that find the result
// register full wait in the accumulators with the next mask pass behind them. A dwell whose flag returns in
// either state waits for its pass and is still summed.
//
//   +test=inflight  the flag of dwell 1 returns while the mask pass of dwell 0 still reads: cm_done of dwell 0 is
//                   held until the flush after dwell 1 has entered, and cm_done of dwell 1 follows its request
//                   7 cycles later, fewer than the 67 edges that the pass of dwell 0 needs after its flag.
//   +test=held      four dwells stream; the result of dwell 0 is not taken, so the sums of dwell 1 wait in the
//                   accumulators and the flag of dwell 2 returns behind them. The result of dwell 0 is taken
//                   40 cycles later, that of dwell 1 30 cycles after it appears.
//
// The inputs keep the port rules of the Irbis-DPM interface, section Partition ports: smp_wake at the edge two
// cycles before every transfer and low otherwise, strobes of one cycle, one sample every four cycles, smp_end
// between the 64th sample and the next transfer, the flush 20 cycles after the last sample, cm_done only for an
// outstanding request. The cm_done and res_take delays are of the kinds dpm_top gives (a map update behind a
// commanded clear, a result waiting for its turn in the moment unit); dpm_top does not combine them this way.
//
// Every clutter request is checked against the reference arithmetic (model/gen_part_bench.py writes
// dpm_part_vectors.svh), held until cm_done; every result is checked in dwell order when it is taken. The run
// fails on a missing or extra request or result, a changed value, or the watchdog.
//
// FFT_WIDTH is the default of dpm_part (16) unless DPM_PART_FFT_WIDTH is defined (16 or 20).
`timescale 1ns/1ps

module dpm_part_tb;

`include "dpm_part_vectors.svh"

`ifdef DPM_PART_FFT_WIDTH
  localparam int FFT_WIDTH = `DPM_PART_FFT_WIDTH;
`else
  localparam int FFT_WIDTH = 16;
`endif

  localparam int DWELLS = 4;
  localparam int PLAN = 4096;
  localparam int WATCHDOG = 3000;
  localparam int START = 40;
  localparam int SAMPLE_SPACING = 4;
  localparam int FLUSH_AFTER = 20;
  localparam int PROMPT_DONE = 7;
  localparam int TAKE_DELAY = 5;
  localparam int HELD_TAKE_DELAY = 40;
  localparam int HELD_SECOND_DELAY = 30;
  localparam int PASS_EDGES = 67;
  localparam int PASS_BOUND = 140;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_wake = 1'b0;
  logic        smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic [15:0] smp_coef = '0;
  logic        smp_first = 1'b0;
  logic [11:0] smp_cell = '0;
  logic        smp_end = 1'b0;
  logic        smp_good = 1'b0;
  logic        smp_flush = 1'b0;
  logic        smp_flush_done;
  logic        cm_req;
  logic [11:0] cm_cell;
  logic [32:0] cm_power;
  logic [32:0] cm_noise;
  logic [7:0]  cm_gain;
  logic [2:0]  cm_smooth;
  logic        cm_done = 1'b0;
  logic        cm_flag = 1'b0;
  logic        res_valid;
  logic        res_take = 1'b0;
  logic [39:0] res_sum_hh;
  logic [39:0] res_sum_vv;
  logic [39:0] res_sum_re;
  logic [39:0] res_sum_im;
  logic [6:0]  res_count;
  logic [11:0] res_cell;
  logic        res_flag;
  logic [32:0] res_noise;
  logic [7:0]  cfg_noise_thr = 8'(PART_NOISE_THR);
  logic [7:0]  cfg_clutter_gain = 8'(PART_CLUTTER_GAIN);
  logic [2:0]  cfg_smooth = 3'(PART_SMOOTH);
  logic [3:0]  cfg_notch = 4'(PART_NOTCH);
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

`ifdef DPM_PART_FFT_WIDTH
  dpm_part #(.FFT_WIDTH(FFT_WIDTH)) dut (.*);
`else
  dpm_part dut (.*);
`endif

  // expected values of the chosen width
  function automatic logic [39:0] expect_field(string field, int dwell);
    bit wide = FFT_WIDTH == 20;
    case (field)
      "power": return 40'(wide ? PART_POWER_W20[dwell] : PART_POWER_W16[dwell]);
      "noise": return 40'(wide ? PART_NOISE_W20[dwell] : PART_NOISE_W16[dwell]);
      "hh": return wide ? PART_HH_W20[dwell] : PART_HH_W16[dwell];
      "vv": return wide ? PART_VV_W20[dwell] : PART_VV_W16[dwell];
      "re": return wide ? PART_RE_W20[dwell] : PART_RE_W16[dwell];
      "im": return wide ? PART_IM_W20[dwell] : PART_IM_W16[dwell];
      "count": return 40'(wide ? PART_COUNT_W20[dwell] : PART_COUNT_W16[dwell]);
      default: return '0;
    endcase
  endfunction

  string test_name = "";
  real   period_ns = 0.909;
  int    low_ps = 454;
  int    high_ps = 455;
  int    errors = 0;
  int    dwells_used = 0;

  // transfers planned by the core edge that loads them into the partition's input registers
  int    plan_sample [PLAN];
  bit    plan_end [PLAN];
  bit    plan_flush [PLAN];
  bit    plan_done [PLAN];
  bit    plan_flag [PLAN];
  bit    plan_take [PLAN];

  int    cycle = 0;
  bit    running = 1'b0;
  int    requests = 0;
  int    dones = 0;
  int    done_edge [DWELLS];
  bit    outstanding = 1'b0;
  int    results = 0;
  int    take_planned = -1;
  int    flush_done_edge = -1;
  int    last_sample_edge = -1;

  task automatic error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic bit transfer_at(int at);
    if (at < 0 || at >= PLAN) begin
      return 1'b0;
    end
    return plan_sample[at] >= 0 || plan_end[at] || plan_flush[at] || plan_done[at] || plan_take[at];
  endfunction

  // a reactive transfer is planned at least three edges ahead, so that its wake can be given
  task automatic plan_cm_done(int at, bit flag);
    if (at < cycle + 3 || at >= PLAN) begin
      error($sformatf("cm_done planned for edge %0d at edge %0d", at, cycle));
    end else begin
      plan_done[at] = 1'b1;
      plan_flag[at] = flag;
    end
  endtask

  task automatic plan_res_take(int at);
    if (at < cycle + 3 || at >= PLAN) begin
      error($sformatf("res_take planned for edge %0d at edge %0d", at, cycle));
    end else begin
      plan_take[at] = 1'b1;
      take_planned = at;
    end
  endtask

  task automatic plan_dwells(int count);
    int at;
    at = START;
    for (int dwell = 0; dwell < count; dwell++) begin
      for (int pulse = 0; pulse < 64; pulse++) begin
        plan_sample[at] = 64 * dwell + pulse;
        last_sample_edge = at;
        at += SAMPLE_SPACING;
      end
      plan_end[last_sample_edge + 2] = 1'b1;
    end
    plan_flush[last_sample_edge + FLUSH_AFTER] = 1'b1;
    dwells_used = count;
  endtask

  // clock
  always begin
    #(low_ps * 1ps) core_clk = 1'b1;
    #(high_ps * 1ps) core_clk = 1'b0;
  end

  // values set after edge `cycle` are loaded by the partition at edge cycle + 1
  always @(posedge core_clk) begin
    if (running) begin
      cycle <= cycle + 1;
      observe(cycle);
      begin
        int next;
        int index;
        next = cycle + 1;
        index = next < PLAN ? plan_sample[next] : -1;
        smp_valid <= index >= 0;
        smp_first <= index >= 0 && index % 64 == 0;
        smp_data <= index >= 0 ? PART_SAMPLE[index] : '0;
        smp_coef <= index >= 0 ? PART_COEF[index % 64] : '0;
        smp_cell <= index >= 0 && index % 64 == 0 ? PART_CELL[index / 64] : '0;
        smp_end <= next < PLAN && plan_end[next];
        smp_good <= next < PLAN && plan_end[next];
        smp_flush <= next < PLAN && plan_flush[next];
        cm_done <= next < PLAN && plan_done[next];
        cm_flag <= next < PLAN && plan_done[next] && plan_flag[next];
        res_take <= next < PLAN && plan_take[next];
        smp_wake <= transfer_at(cycle + 3);
      end
    end
  end

  // outputs as they stand after edge `at - 1`, observed at edge `at`
  task automatic observe(int at);
    if (smp_flush_done) begin
      flush_done_edge = at;
    end

    if (cm_req) begin
      if (outstanding) begin
        error("cm_req while a clutter request is outstanding");
      end else if (requests >= dwells_used) begin
        error("cm_req with no dwell left");
      end else begin
        check_request(requests);
        outstanding = 1'b1;
        requests++;
        if (test_name == "inflight" && requests == 1) begin
          if (flush_done_edge >= 0) begin
            error("the request of dwell 0 came after the flush had entered");
          end
        end else begin
          plan_cm_done(at + PROMPT_DONE, PART_FLAG[requests - 1]);
        end
      end
    end else if (outstanding && !plan_done[at]) begin
      check_request(requests - 1);
    end

    // inflight: the flag of dwell 0 returns three edges after the flush has entered
    if (test_name == "inflight" && requests == 1 && dones == 0 && flush_done_edge == at) begin
      plan_cm_done(at + 3, PART_FLAG[0]);
    end

    if (plan_done[at]) begin
      if (!outstanding) begin
        error("cm_done planned with no request outstanding");
      end
      outstanding = 1'b0;
      done_edge[dones] = at;
      dones++;
      check_stall(at);
    end

    if (res_valid && take_planned < at - 2) begin
      if (results >= dwells_used) begin
        error("result with no dwell left");
        take_planned = PLAN;
      end else begin
        int delay;
        delay = TAKE_DELAY;
        if (test_name == "held" && results == 0) begin
          delay = -1;
          if (dones == 3) begin
            delay = done_edge[2] + HELD_TAKE_DELAY - at;
            if (delay < 3) begin
              delay = 3;
            end
          end
        end else if (test_name == "held" && results == 1) begin
          delay = HELD_SECOND_DELAY;
        end
        if (delay >= 0) begin
          check_result(results);
          plan_res_take(at + delay);
          results++;
        end
      end
    end
  endtask

  task automatic check_request(int dwell);
    if (cm_cell !== PART_CELL[dwell] || 40'(cm_power) !== expect_field("power", dwell)
        || 40'(cm_noise) !== expect_field("noise", dwell) || cm_gain !== 8'(PART_CLUTTER_GAIN)
        || cm_smooth !== 3'(PART_SMOOTH)) begin
      error($sformatf("request of dwell %0d: cell %h power %h noise %h gain %h smooth %h, expected %h %h %h %h %h",
                      dwell, cm_cell, cm_power, cm_noise, cm_gain, cm_smooth, PART_CELL[dwell],
                      expect_field("power", dwell), expect_field("noise", dwell), 8'(PART_CLUTTER_GAIN),
                      3'(PART_SMOOTH)));
    end
  endtask

  task automatic check_result(int dwell);
    if (res_cell !== PART_CELL[dwell] || res_flag !== PART_FLAG[dwell]
        || 40'(res_noise) !== expect_field("noise", dwell) || 40'(res_count) !== expect_field("count", dwell)
        || res_sum_hh !== expect_field("hh", dwell) || res_sum_vv !== expect_field("vv", dwell)
        || res_sum_re !== expect_field("re", dwell) || res_sum_im !== expect_field("im", dwell)) begin
      error($sformatf("result %0d: cell %h flag %0d noise %h count %0d hh %h vv %h re %h im %h", dwell, res_cell,
                      res_flag, res_noise, res_count, res_sum_hh, res_sum_vv, res_sum_re, res_sum_im));
      error($sformatf("  expected cell %h flag %0d noise %h count %0d hh %h vv %h re %h im %h", PART_CELL[dwell],
                      PART_FLAG[dwell], expect_field("noise", dwell), expect_field("count", dwell),
                      expect_field("hh", dwell), expect_field("vv", dwell), expect_field("re", dwell),
                      expect_field("im", dwell)));
    end else begin
      $display("- result of dwell %0d (cell %h, %0d bins kept) taken at edge %0d", dwell, res_cell, res_count,
               cycle + 1);
    end
  endtask

  // the run reaches the state it is written for, as far as the ports and the pass length show it
  task automatic check_stall(int at);
    if (test_name == "inflight" && dones == 2) begin
      if (at - done_edge[0] >= PASS_EDGES) begin
        error($sformatf("flag of dwell 1 at edge %0d, %0d edges after that of dwell 0: the pass of dwell 0 may be over",
                        at, at - done_edge[0]));
      end else begin
        $display("- flag of dwell 1 returns %0d edges after that of dwell 0, whose pass needs at least %0d",
                 at - done_edge[0], PASS_EDGES);
      end
    end
    if (test_name == "held" && dones == 3) begin
      if (at - done_edge[1] < PASS_BOUND || results != 0 || !res_valid) begin
        error($sformatf("flag of dwell 2 at edge %0d: %0d edges after that of dwell 1, %0d results out",
                        at, at - done_edge[1], results));
      end else begin
        $display("- flag of dwell 2 returns %0d edges after that of dwell 1, with the result of dwell 0 held",
                 at - done_edge[1]);
      end
    end
  endtask

  initial begin
    for (int at = 0; at < PLAN; at++) begin
      plan_sample[at] = -1;
      plan_end[at] = 1'b0;
      plan_flush[at] = 1'b0;
      plan_done[at] = 1'b0;
      plan_flag[at] = 1'b0;
      plan_take[at] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
      high_ps = $rtoi(period_ns * 1000.0 + 0.5) - low_ps;
    end
    if (FFT_WIDTH != 16 && FFT_WIDTH != 20) begin
      $display("BENCH FAIL: no vectors for FFT_WIDTH %0d", FFT_WIDTH);
      $finish;
    end
    if (test_name == "inflight") begin
      plan_dwells(2);
    end else if (test_name == "held") begin
      plan_dwells(4);
    end else begin
      $display("BENCH FAIL: unknown test '%s'", test_name);
      $finish;
    end
    $display("test %s: %0d dwells, FFT_WIDTH %0d, period %0d ps", test_name, dwells_used, FFT_WIDTH,
             low_ps + high_ps);

    // reset of 20 cycles, the wake low; the root gate is open in reset
    repeat (20) @(posedge core_clk);
    #(100ps) core_rst_n = 1'b1;
    @(posedge core_clk);
    #(1ps) running = 1'b1;

    while (cycle < WATCHDOG && !(results == dwells_used && take_planned < cycle - 60)) begin
      @(posedge core_clk);
    end
    #(1ps);
    if (results != dwells_used) begin
      error($sformatf("watchdog: %0d of %0d results, %0d of %0d requests", results, dwells_used, requests,
                      dwells_used));
    end
    if (res_valid || outstanding) begin
      error("result or request left at the end");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
