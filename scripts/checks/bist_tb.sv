`timescale 1ns/1ps

module bist_tb;

  localparam real CLK_NS = 7.5;
  localparam real TCK_NS = 40.0;
  localparam int RESET_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 60000;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam int STATUS_BITS = 10;

  `include "dla_ports.svh"

  int cycle;

  tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #(CLK_NS / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle++;
      #(CLK_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_NS / 2.0);
      tck = !tck;
    end
  end

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [3:0] captured;
    logic [63:0] shifted;
    u_tap.shift_ir(IR_MBIST_STAT, captured);
    u_tap.shift_dr(STATUS_BITS, 64'h0, shifted);
    status = shifted[STATUS_BITS-1:0];
  endtask

  function automatic string failed_macros(logic [STATUS_BITS-1:0] status);
    string names = "";
    string macros [8] = '{"u_pair0 lane buffers", "u_pair1 lane buffers", "u_pair2 lane buffers",
                          "u_pair3 lane buffers", "coefficient macro 0", "coefficient macro 1",
                          "capture macro A", "capture macro B"};
    for (int index = 0; index < 8; index++)
      if (status[2 + index] !== 1'b0)
        names = {names, names == "" ? "" : ", ", macros[index]};
    return names;
  endfunction

  initial begin
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] again;

    // RESET
    // The block comes out of reset disabled and drained, so a run request
    // is accepted.
    quiet_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b1;
    repeat (64) @(posedge clk);

    // RUN REQUEST
    u_tap.reset_state();
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(1, 64'h1, shifted);

    // Done is polled through MBIST_STAT. The fail bits count only once it is
    // set, and must then stay as they are.
    read_status(status);
    while (status[0] !== 1'b1 && cycle < TIMEOUT_CYCLES)
      read_status(status);
    read_status(again);
    $display("MBIST_STAT 0x%03h after %0d cycles, then 0x%03h", status, cycle, again);

    if (status[0] !== 1'b1)
      $fatal(1, "BIST FAIL: done not set within %0d cycles", TIMEOUT_CYCLES);
    if (status[1] !== 1'b0)
      $fatal(1, "BIST FAIL: the run request was refused");
    if ($isunknown(status) || again !== status)
      $fatal(1, "BIST FAIL: status 0x%03h did not settle (0x%03h)", status, again);
    $display("FIGURE bist_fail_bits 0x%02h", status[9:2]);
    if (status[9:2] != 8'h0)
      $fatal(1, "BIST FAIL: compare failed in %s", failed_macros(status));
    $display("BIST PASS: March C- clean on all twelve macros");
    $finish(0);
  end

endmodule
