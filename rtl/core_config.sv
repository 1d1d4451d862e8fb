// Core copies of the partition configuration, and the reference input register.
module core_config (
  input  logic        clk,                 // core root clock, ahead of the root gate
  input  logic        rst_n,

  // FROM THE REGISTER FILE
  input  logic        block_enable,
  input  logic [7:0]  channel_enable,
  input  logic [11:0] frame_length,
  input  logic [11:0] window_start,
  input  logic [7:0]  window_length,
  input  logic [11:0] release_delay,
  input  logic [87:0] delay,               // channel c at 11c+10:11c
  input  logic        bist_active,

  // REFERENCE
  input  logic        reference_in,
  output logic        reference_pulse,

  // TO THE PARTITIONS
  output logic [7:0]  cfg_channel_enable,
  output logic [11:0] cfg_frame_length,
  output logic [11:0] cfg_window_start,
  output logic [7:0]  cfg_window_length,
  output logic [11:0] cfg_release_delay,

  // TO THE CORE ACCESS
  output logic [87:0] cfg_delay,

  // ROOT GATE
  output logic        block_active
);

  // Channels are held disabled during memory BIST, so they arm again from
  // the next reference pulse once the run has ended.
  logic [7:0] channel_enable_next;
  logic       block_enable_core;
  logic [2:0] settle;

  assign channel_enable_next = block_enable && !bist_active ? channel_enable : 8'd0;

  // Every value from the AXI clock is taken into a register of this clock
  // before any logic reads it, so the paths between the two clocks run from
  // register to register. The DELAY copy feeds the sums of ADD_CORRECTIONS:
  // DELAY changes only by a plain write or by the write-back of an add, and
  // neither can happen in the AXI clock period in which an access to the core
  // starts, so the copy already holds the value when the core sees the
  // request.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_pulse <= 1'b0;
      block_enable_core <= 1'b0;
      cfg_channel_enable <= 8'd0;
      cfg_frame_length <= 12'd64;
      cfg_window_start <= 12'd0;
      cfg_window_length <= 8'd32;
      cfg_release_delay <= 12'd64;
      cfg_delay <= {8{11'h400}};
    end else begin
      reference_pulse <= reference_in;
      block_enable_core <= block_enable;
      cfg_channel_enable <= channel_enable_next;
      cfg_frame_length <= frame_length;
      cfg_window_start <= window_start;
      cfg_window_length <= window_length;
      cfg_release_delay <= release_delay;
      cfg_delay <= delay;
    end
  end

  // ENABLE CHANGE HOLD
  // A partition with no valid sample already reports drained, so the root
  // gate is held open for a few cycles after every enable change until the
  // partitions have registered it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (channel_enable_next != cfg_channel_enable) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign block_active = block_enable_core || settle != 3'd0;

endmodule
