`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 7.5;
  localparam real TCK_NS = 40.0;
  localparam int RESET_CYCLES = 32;     // longer than every reset's minimum, 6 tck periods
  localparam int WATCH_CYCLES = 512;
  localparam logic [3:0] REVISION = 4'd2;
  localparam logic [31:0] ID_VALUE = {28'h444C_410, REVISION};

  `include "dla_ports.svh"

  int unknown;
  int checked;
  int read_faults;
  bit watching;

  // CLOCKS
  // axi_clk rises with every other rising edge of clk, as the chip's divider
  // gives it.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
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

  // CONTROL OUTPUTS
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(tdo)) names = {names, " tdo"};
    return names;
  endfunction

  // Sampled on the falling edge of clk, away from the edges that move them.
  // tdo moves with tck, but only its being known is checked, so a sample on
  // one of its own edges does no harm.
  always @(negedge clk) begin
    if (watching) begin
      string names;
      names = unknown_outputs();
      checked++;
      if (names != "") begin
        unknown++;
        if (unknown <= 10)
          $display("%0.1f ns: unknown after reset:%s", $realtime, names);
      end
    end
  end

  // AXI READ
  task automatic read_id();
    @(posedge axi_clk);
    #(CLK_NS / 2.0);
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #(CLK_NS / 2.0);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      #(CLK_NS / 2.0);
    end
    if (s_axi_rresp !== 2'b00 || s_axi_rdata !== ID_VALUE) begin
      read_faults++;
      $display("%0.1f ns: ID read gave %h with response %b", $realtime, s_axi_rdata, s_axi_rresp);
    end
    @(posedge axi_clk);
    #(CLK_NS / 2.0);
    s_axi_rready = 1'b0;
  endtask

  initial begin
    quiet_inputs();
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    unknown = 0;
    checked = 0;
    read_faults = 0;
    watching = 1'b0;

    // RESET
    // The outputs are watched from the last cycle of reset on, when every
    // reset has acted.
    repeat (RESET_CYCLES - 1) @(posedge clk);
    watching = 1'b1;
    @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b1;

    repeat (WATCH_CYCLES / 2) @(posedge clk);
    fork
      begin : timeout
        repeat (400) @(posedge axi_clk);
        read_faults++;
        $display("%0.1f ns: no response to the ID read", $realtime);
      end
      read_id();
    join_any
    disable fork;
    repeat (WATCH_CYCLES / 2) @(posedge clk);

    $display("FIGURE unknown_control_cycles %0d", unknown);
    if (unknown != 0)
      $fatal(1, "XPROP FAIL: control outputs unknown in %0d of %0d cycles after reset", unknown, checked);
    if (read_faults != 0)
      $fatal(1, "XPROP FAIL: the ID read after reset went wrong");
    $display("XPROP PASS: no control output unknown in %0d cycles after reset", checked);
    $finish(0);
  end

endmodule
