`timescale 1ps/1ps

module dpm_reset_race_tb;

  localparam int CORE_PERIOD = 909;
  localparam logic [15:0] WINDOW_5 = 16'h0105;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [11:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;
  integer passed = 0;
  integer failed = 0;

  always begin
    #455 core_clk = 1'b1;
    #454 core_clk = 1'b0;
  end

  always #2500 reg_clk = ~reg_clk;

  dpm_top dut (.*);

  // A zero-delay run has no skew across the reset tree. The port's copy is delayed by 30 ps here, so that
  // a fall just before an edge reaches the register block before the edge and the port after it.
  wire port_rst_n;
  assign #30 port_rst_n = dut.core_rst_sync_n;

  task automatic wait_ack(input logic level, output logic seen);
    seen = 1'b0;
    for (int n = 0; n < 400; n++) begin
      @(posedge reg_clk);
      if (reg_ack === level) begin
        seen = 1'b1;
        break;
      end
    end
  endtask

  task automatic access(input logic we, input logic [15:0] addr, input logic [15:0] data,
                        output logic acked, output logic [31:0] rdata);
    logic dropped;

    @(posedge reg_clk);
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= {16'd0, data};
    reg_req   <= 1'b1;
    wait_ack(1'b1, acked);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    wait_ack(1'b0, dropped);
  endtask

  task automatic core_running;
    wait (dut.core_rst_sync_n === 1'b1);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic race(input string name, input bit late_port);
    logic        acked;
    logic        write_acked;
    logic        dropped;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic        regs_rst_n;
    logic        port_core_rst_n;
    logic        start;

    if (late_port) begin
      force dut.u_reg_port.core_rst_n = port_rst_n;
    end

    // old contents
    access(1'b1, WINDOW_5, 16'h1111, acked, rdata);
    access(1'b0, WINDOW_5, 16'h0000, acked, old_value);

    // new value, core reset 10 ps before the edge that performs it, one cycle after req_sync rises
    @(posedge reg_clk);
    reg_we    <= 1'b1;
    reg_addr  <= WINDOW_5;
    reg_wdata <= 32'h0000_2222;
    reg_req   <= 1'b1;
    @(posedge dut.u_reg_port.req_sync);
    #(CORE_PERIOD - 10);
    core_rst_n = 1'b0;
    #9;
    regs_rst_n      = dut.u_regs.rst_n;
    port_core_rst_n = dut.u_reg_port.core_rst_n;
    start           = dut.u_reg_port.access_start;

    // core reset for 20 cycles while the handshake goes on
    fork
      begin
        repeat (20) @(posedge core_clk);
        #300;
        core_rst_n = 1'b1;
      end
      begin
        wait_ack(1'b1, write_acked);
        reg_req <= 1'b0;
        wait_ack(1'b0, dropped);
      end
    join

    core_running();
    if (late_port) begin
      release dut.u_reg_port.core_rst_n;
    end
    access(1'b0, WINDOW_5, 16'h0000, acked, rdata);

    $display("reset_race: %s: 1 ps before the perform edge u_regs.rst_n %b, u_reg_port.core_rst_n %b, access_start %b",
             name, regs_rst_n, port_core_rst_n, start);
    $display("reset_race: %s: WINDOW[5] %h before, write of 2222 acknowledged %b, read after reset acknowledged %b, WINDOW[5] %h (expected 00002222)",
             name, old_value, write_acked, acked, rdata);
    // the late case only tests something if the port still started the write at that edge
    if (late_port && start !== 1'b1) begin
      $display("reset_race: %s: the write did not start at the edge after the reset fell", name);
      failed = failed + 1;
    end
    else if (old_value === 32'h0000_1111 && write_acked === 1'b1 && acked === 1'b1 && rdata === 32'h0000_2222) begin
      $display("reset_race: %s: passed", name);
      passed = passed + 1;
    end
    else begin
      $display("reset_race: %s: failed", name);
      failed = failed + 1;
    end
  endtask

  initial begin
    #20000;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_running();

    race("port reset 30 ps late", 1'b1);
    race("no skew (control)", 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #50_000_000;
    $display("reset_race: timeout");
    $display("0 passed, 2 failed");
    $finish(0);
  end

endmodule
