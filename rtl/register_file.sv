// Register map on the core root clock, stepped on AXI clock edges, and the AXI side of every core access.
module register_file (
  input  logic         clk,                 // core root clock, ahead of the root gate
  input  logic         axi_clk,             // interrupt output only
  input  logic         rst_n,               // synchronized AXI reset
  input  logic         test_mode,
  input  logic [3:0]   revision,            // from the metal-programmable revision cells

  // SLAVE SIDE
  input  logic         slave_write_request,
  input  logic [11:0]  slave_write_address,
  input  logic [31:0]  slave_write_data,
  input  logic [3:0]   slave_write_strobe,
  output logic         write_done,
  output logic         write_error,
  input  logic         slave_read_request,
  input  logic [11:0]  slave_read_address,
  output logic         read_done,
  output logic         read_error,
  output logic [31:0]  read_data,
  output logic         irq,

  // CONFIGURATION TO THE CORE
  output logic         axi_running,        // low for the AXI clock cycles of an AXI reset
  output logic         block_enable,
  output logic [7:0]   channel_enable,
  output logic [11:0]  frame_length,
  output logic [11:0]  window_start,
  output logic [7:0]   window_length,
  output logic [11:0]  release_delay,
  output logic [7:0]   commit_delay,
  output logic [87:0]  delay,              // channel c at 11c+10:11c
  output logic [15:0]  tone_step,
  output logic [15:0]  cal_scale,
  output logic [2:0]   reference_channel,
  output logic [7:0]   bank_address,
  output logic [95:0]  bank_staging,
  output logic [7:0]   capture_address,

  // CORE ACCESS
  input  logic         core_reset_n,
  output logic         core_request,
  output logic         request_apply,
  output logic         request_capture,
  output logic         request_correlate,
  output logic         request_add,
  output logic         request_bank_write,
  output logic         request_bank_read,
  output logic         request_bank_valid,
  output logic         request_capture_read,
  output logic         request_capture_data,
  output logic [2:0]   request_index,
  input  logic         core_acknowledge,
  input  logic         core_error,
  input  logic         core_apply_refused,
  input  logic [95:0]  core_response,

  // CORE STATUS AND EVENTS
  input  logic [15:1]  core_status,
  input  logic [31:0]  channel_flag_events,
  input  logic [4:0]   core_events         // [0] apply done, [1] capture done, [2] capture failed, [3] correlate done, [4] reference pulse
);

  // ADDRESS MAP (word addresses)
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] CHANNEL_FLAGS = 10'h003;
  localparam logic [9:0] EVENTS = 10'h004;
  localparam logic [9:0] IRQ_ENABLE = 10'h005;
  localparam logic [9:0] FRAME_LENGTH = 10'h008;
  localparam logic [9:0] WINDOW_START = 10'h009;
  localparam logic [9:0] WINDOW_LENGTH = 10'h00A;
  localparam logic [9:0] RELEASE_DELAY = 10'h00B;
  localparam logic [9:0] COMMIT_DELAY = 10'h00C;
  localparam logic [9:0] DELAY_BASE = 10'h010;
  localparam logic [9:0] CORRECTION_BASE = 10'h018;
  localparam logic [9:0] COMMAND = 10'h020;
  localparam logic [9:0] TONE_STEP = 10'h021;
  localparam logic [9:0] CAL_SCALE = 10'h022;
  localparam logic [9:0] BANK_ADDRESS = 10'h024;
  localparam logic [9:0] BANK_DATA0 = 10'h025;
  localparam logic [9:0] BANK_DATA1 = 10'h026;
  localparam logic [9:0] BANK_DATA2 = 10'h027;
  localparam logic [9:0] BANK_COMMAND = 10'h028;
  localparam logic [9:0] CAPTURE_ADDRESS = 10'h02C;
  localparam logic [9:0] CAPTURE_COMMAND = 10'h02D;
  localparam logic [9:0] CAPTURE_DATA_BASE = 10'h030;

  localparam logic [27:0] ID_VALUE = 28'h444C_410;

  // AXI CLOCK EDGES
  // axi_clk is clk divided by two in phase. A level that changes on every
  // AXI clock edge, and at the release of the AXI reset, is taken on every
  // core clock edge, so axi_edge is high in each core cycle that ends on an
  // AXI clock edge. The registers below move only on those edges, through a
  // clock gate, exactly as on axi_clk. With test_mode high both clocks are
  // tck, and axi_edge is held high. The registers take the AXI reset
  // synchronously from its copy on the core clock, so that no path from
  // axi_clk ends on a reset pin. The reset stays asserted for at least two
  // AXI clock cycles, which the copy sees.
  logic axi_toggle;
  logic axi_phase;
  logic axi_phase_seen;
  logic axi_phase_last;
  logic axi_reset_seen_n;
  logic axi_edge;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle;
    end
  end

  assign axi_phase = axi_toggle ^ rst_n;

  always_ff @(posedge clk) begin
    axi_reset_seen_n <= rst_n;
    axi_phase_seen <= axi_phase;
    axi_phase_last <= axi_phase_seen;
  end

  assign axi_edge = test_mode || axi_phase_seen ^ axi_phase_last;

  // The constraints keep no hold check from axi_clk to the request flops
  // below, which hold on AXI clock edges. That holds only while axi_edge is
  // high on every AXI clock edge.
`ifndef SYNTHESIS
  always @(posedge axi_clk) begin
    if (rst_n && axi_reset_seen_n && !axi_edge) begin
      $error("register_file: axi_edge low on an AXI clock edge");
    end
  end
`endif

  // SLAVE REQUESTS ON THE CORE CLOCK
  // The slave's outputs change on AXI clock edges only. They are taken on
  // the core edge between two AXI edges, and the registers read them on the
  // following AXI clock edge, so the only paths from axi_clk end on these
  // flops. With test_mode they are taken on every edge, as the registers
  // move on every edge.
  logic        request_enable;
  logic        write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_request;
  logic [11:0] read_address;

  logic        request_clk;

  assign request_enable = test_mode || !(axi_phase_seen ^ axi_phase_last);

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_request <= slave_write_request;
    write_address <= slave_write_address;
    write_data <= slave_write_data;
    write_strobe <= slave_write_strobe;
    read_request <= slave_read_request;
    read_address <= slave_read_address;
  end

  // REGISTER CLOCK
  // The registers below take a clock that the gate passes on AXI clock edges
  // and on every core edge while the AXI reset is applied, which their
  // synchronous reset needs.
  logic file_clk;

  clock_gate u_file_gate (
    .clk         (clk),
    .enable      (axi_edge || !axi_reset_seen_n),
    .test_enable (test_mode),
    .gated_clk   (file_clk)
  );

  // CORE RESET SEEN ON AXI CLOCK EDGES
  logic core_alive_stage;
  logic core_alive;

  always_ff @(posedge file_clk) begin
    if (!axi_reset_seen_n) begin
      core_alive_stage <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive_stage <= core_reset_n;
      core_alive <= core_alive_stage;
    end
  end

  // WRITE DECODE
  logic [9:0]  write_word;
  logic        write_aligned;
  logic [31:0] strobe_mask;
  logic        write_is_delay;
  logic        write_is_command;
  logic        write_is_writable;
  logic        command_empty;
  logic        command_invalid;

  assign write_word = write_address[11:2];
  assign write_aligned = write_address[1:0] == 2'd0;
  assign write_is_delay = write_word[9:3] == DELAY_BASE[9:3];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8 * b +: 8] = {8{write_strobe[b]}};
    end
  end

  always_comb begin
    write_is_command = 1'b0;
    write_is_writable = 1'b0;
    command_empty = 1'b0;
    command_invalid = 1'b0;
    case (write_word)
      CTRL, CHANNEL_FLAGS, EVENTS, IRQ_ENABLE, FRAME_LENGTH, WINDOW_START, WINDOW_LENGTH,
      RELEASE_DELAY, COMMIT_DELAY, TONE_STEP, CAL_SCALE, BANK_ADDRESS, BANK_DATA0,
      BANK_DATA1, BANK_DATA2, CAPTURE_ADDRESS: begin
        write_is_writable = 1'b1;
      end
      COMMAND: begin
        write_is_command = 1'b1;
        command_empty = !write_strobe[0] || write_data[3:0] == 4'd0;
        command_invalid = write_strobe[0] && $countones(write_data[3:0]) > 1;
      end
      BANK_COMMAND: begin
        write_is_command = 1'b1;
        command_empty = !write_strobe[0] || write_data[2:0] == 3'd0;
      end
      CAPTURE_COMMAND: begin
        write_is_command = 1'b1;
        command_empty = !write_strobe[0] || !write_data[0];
      end
      default: begin
        write_is_writable = write_is_delay;
      end
    endcase
    if (!write_aligned) begin
      write_is_command = 1'b0;
      write_is_writable = 1'b0;
    end
  end

  // READ DECODE
  logic [9:0] read_word;
  logic       read_aligned;
  logic       read_is_correction;
  logic       read_is_capture_data;
  logic       read_is_core;
  logic       read_is_plain;

  assign read_word = read_address[11:2];
  assign read_aligned = read_address[1:0] == 2'd0;
  assign read_is_correction = read_aligned && read_word[9:3] == CORRECTION_BASE[9:3];
  assign read_is_capture_data = read_aligned && read_word[9:3] == CAPTURE_DATA_BASE[9:3] && read_word[2] == 1'b0;
  assign read_is_core = read_is_correction || read_is_capture_data;

  always_comb begin
    case (read_word)
      ID, CTRL, STATUS, CHANNEL_FLAGS, EVENTS, IRQ_ENABLE, FRAME_LENGTH, WINDOW_START,
      WINDOW_LENGTH, RELEASE_DELAY, COMMIT_DELAY, COMMAND, TONE_STEP, CAL_SCALE,
      BANK_ADDRESS, BANK_DATA0, BANK_DATA1, BANK_DATA2, BANK_COMMAND, CAPTURE_ADDRESS,
      CAPTURE_COMMAND: begin
        read_is_plain = 1'b1;
      end
      default: begin
        read_is_plain = read_word[9:3] == DELAY_BASE[9:3];
      end
    endcase
    if (!read_aligned) begin
      read_is_plain = 1'b0;
    end
  end

  // CORE PORT
  // One access at a time, the write first when both need the core. A new
  // request waits for the acknowledge of the last one to fall.
  logic core_for_write;
  logic write_core;
  logic read_core;
  logic core_finish;
  logic write_core_finish;
  logic read_core_finish;

  assign write_core = write_request && write_is_command && core_alive && !command_empty && !command_invalid;
  assign read_core = read_request && read_is_core && core_alive;
  assign core_finish = core_request && (core_acknowledge || !core_alive);
  assign write_core_finish = core_finish && core_for_write;
  assign read_core_finish = core_finish && !core_for_write;

  always_ff @(posedge file_clk) begin
    if (!axi_reset_seen_n) begin
      core_request <= 1'b0;
      core_for_write <= 1'b0;
      request_apply <= 1'b0;
      request_capture <= 1'b0;
      request_correlate <= 1'b0;
      request_add <= 1'b0;
      request_bank_write <= 1'b0;
      request_bank_read <= 1'b0;
      request_bank_valid <= 1'b0;
      request_capture_read <= 1'b0;
      request_capture_data <= 1'b0;
      request_index <= 3'd0;
    end else if (core_request) begin
      if (core_finish) begin
        core_request <= 1'b0;
      end
    end else if (!core_acknowledge && (write_core || read_core)) begin
      core_request <= 1'b1;
      core_for_write <= write_core;
      request_apply <= write_core && write_word == COMMAND && write_data[0];
      request_capture <= write_core && write_word == COMMAND && write_data[1];
      request_correlate <= write_core && write_word == COMMAND && write_data[2];
      request_add <= write_core && write_word == COMMAND && write_data[3];
      request_bank_write <= write_core && write_word == BANK_COMMAND && write_data[0];
      request_bank_read <= write_core && write_word == BANK_COMMAND && write_data[1];
      request_bank_valid <= write_core && write_word == BANK_COMMAND && write_data[2];
      request_capture_read <= write_core && write_word == CAPTURE_COMMAND;
      request_capture_data <= !write_core && read_is_capture_data;
      request_index <= read_word[2:0];
    end
  end

  logic core_answer;
  logic core_okay;
  logic core_failed;

  assign core_answer = core_request && core_acknowledge && core_alive;
  assign core_okay = core_answer && !core_error;
  assign core_failed = core_request && (core_error || !core_alive);

  // RESPONSES
  always_comb begin
    write_done = 1'b0;
    write_error = 1'b0;
    if (write_core_finish) begin
      write_done = 1'b1;
      write_error = core_failed;
    end else if (write_request && !(core_request && core_for_write)) begin
      if (write_is_command) begin
        write_done = !write_core;
        write_error = !core_alive || command_invalid;
      end else begin
        write_done = 1'b1;
        write_error = !write_is_writable;
      end
    end
  end

  logic write_plain;

  assign write_plain = write_request && write_is_writable;

  always_comb begin
    read_done = 1'b0;
    read_error = 1'b0;
    if (read_core_finish) begin
      read_done = 1'b1;
      read_error = core_failed;
    end else if (read_request && !read_is_core) begin
      read_done = 1'b1;
      read_error = !read_is_plain;
    end else if (read_request && !core_alive && !(core_request && !core_for_write)) begin
      read_done = 1'b1;
      read_error = 1'b1;
    end
  end

  // CONFIGURATION REGISTERS
  // These feed the core, so they take the synchronized AXI reset on a clock
  // edge and never change a core input asynchronously.
  logic [10:0] delay_register [8];
  logic [31:0] bank_data [3];
  logic [3:0]  write_bytes;      // byte lanes of a plain write

  assign write_bytes = write_plain ? write_strobe : 4'd0;

  always_ff @(posedge file_clk) begin
    if (!axi_reset_seen_n) begin
      axi_running <= 1'b0;
      block_enable <= 1'b0;
      channel_enable <= 8'd0;
      frame_length <= 12'd64;
      window_start <= 12'd0;
      window_length <= 8'd32;
      release_delay <= 12'd64;
      commit_delay <= 8'd8;
      tone_step <= 16'h1000;
      cal_scale <= 16'h1000;
      reference_channel <= 3'd0;
      bank_address <= 8'd0;
      capture_address <= 8'd0;
    end else begin
      axi_running <= 1'b1;
      case (write_word)
        CTRL: begin
          if (write_bytes[0]) block_enable <= write_data[0];
          if (write_bytes[1]) channel_enable <= write_data[15:8];
        end
        FRAME_LENGTH: begin
          if (write_bytes[0]) frame_length[7:0] <= write_data[7:0];
          if (write_bytes[1]) frame_length[11:8] <= write_data[11:8];
        end
        WINDOW_START: begin
          if (write_bytes[0]) window_start[7:0] <= write_data[7:0];
          if (write_bytes[1]) window_start[11:8] <= write_data[11:8];
        end
        WINDOW_LENGTH: begin
          if (write_bytes[0]) window_length <= write_data[7:0];
        end
        RELEASE_DELAY: begin
          if (write_bytes[0]) release_delay[7:0] <= write_data[7:0];
          if (write_bytes[1]) release_delay[11:8] <= write_data[11:8];
        end
        COMMIT_DELAY: begin
          if (write_bytes[0]) commit_delay <= write_data[7:0];
        end
        TONE_STEP: begin
          if (write_bytes[0]) tone_step[7:0] <= write_data[7:0];
          if (write_bytes[1]) tone_step[15:8] <= write_data[15:8];
        end
        CAL_SCALE: begin
          if (write_bytes[0]) cal_scale[7:0] <= write_data[7:0];
          if (write_bytes[1]) cal_scale[15:8] <= write_data[15:8];
          if (write_bytes[2]) reference_channel <= write_data[18:16];
        end
        BANK_ADDRESS: begin
          if (write_bytes[0]) bank_address <= write_data[7:0];
        end
        CAPTURE_ADDRESS: begin
          if (write_bytes[0]) capture_address <= write_data[7:0];
        end
        default: ;
      endcase
    end
  end

  // DELAYS
  // add_corrections loads all eight from the core's saturated sums.
  always_ff @(posedge file_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!axi_reset_seen_n) begin
        delay_register[c] <= 11'h400;
      end else if (write_core_finish && core_okay && request_add) begin
        delay_register[c] <= core_response[11 * c +: 11];
      end else if (write_is_delay && write_word[2:0] == 3'(c)) begin
        if (write_bytes[0]) delay_register[c][7:0] <= write_data[7:0];
        if (write_bytes[1]) delay_register[c][10:8] <= write_data[10:8];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      delay[11 * c +: 11] = delay_register[c];
    end
  end

  // BANK STAGING
  always_ff @(posedge file_clk) begin
    for (int w = 0; w < 3; w++) begin
      if (!axi_reset_seen_n) begin
        bank_data[w] <= 32'd0;
      end else if (write_core_finish && core_okay && request_bank_read) begin
        bank_data[w] <= core_response[32 * w +: 32];
      end else if (write_word == BANK_DATA0 + 10'(w)) begin
        for (int b = 0; b < 4; b++) begin
          if (write_bytes[b]) bank_data[w][8 * b +: 8] <= write_data[8 * b +: 8];
        end
      end
    end
  end

  assign bank_staging = {bank_data[2], bank_data[1], bank_data[0]};

  // FLAGS, EVENTS AND INTERRUPT
  logic [31:0] channel_flags;
  logic [6:0]  events;
  logic [7:0]  irq_enable;
  logic [31:0] flag_clear;
  logic [6:0]  event_clear;
  logic [6:0]  event_set;

  assign flag_clear = write_plain && write_word == CHANNEL_FLAGS ? write_data & strobe_mask : 32'd0;
  assign event_clear = write_plain && write_word == EVENTS ? write_data[6:0] & strobe_mask[6:0] : 7'd0;

  always_comb begin
    event_set = {core_events[4], 1'b0, core_events[3:1], 1'b0, core_events[0]};
    if (write_core_finish) begin
      event_set[1] = core_answer && core_apply_refused;
      event_set[5] = core_okay && request_add && core_response[88];
    end
  end

  always_ff @(posedge file_clk) begin
    if (!axi_reset_seen_n) begin
      channel_flags <= 32'd0;
      events <= 7'd0;
      irq_enable <= 8'd0;
    end else begin
      channel_flags <= (channel_flags & ~flag_clear) | channel_flag_events;
      events <= (events & ~event_clear) | event_set;
      if (write_word == IRQ_ENABLE && write_bytes[0]) begin
        irq_enable <= write_data[7:0];
      end
    end
  end

  // irq is a port timed on axi_clk, so its flop stays on that clock.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events[5:0] & irq_enable[5:0]) || (irq_enable[6] && |channel_flags) || (events[6] && irq_enable[7]);
    end
  end

  // READ DATA
  always_comb begin
    read_data = 32'd0;
    if (read_core_finish) begin
      read_data = core_response[31:0];
    end else begin
      case (read_word)
        ID:              read_data = {ID_VALUE, revision};
        CTRL:            read_data = {16'd0, channel_enable, 7'd0, block_enable};
        STATUS:          read_data = {16'd0, core_status, !core_alive};
        CHANNEL_FLAGS:   read_data = channel_flags;
        EVENTS:          read_data = {25'd0, events};
        IRQ_ENABLE:      read_data = {24'd0, irq_enable};
        FRAME_LENGTH:    read_data = {20'd0, frame_length};
        WINDOW_START:    read_data = {20'd0, window_start};
        WINDOW_LENGTH:   read_data = {24'd0, window_length};
        RELEASE_DELAY:   read_data = {20'd0, release_delay};
        COMMIT_DELAY:    read_data = {24'd0, commit_delay};
        TONE_STEP:       read_data = {16'd0, tone_step};
        CAL_SCALE:       read_data = {13'd0, reference_channel, cal_scale};
        BANK_ADDRESS:    read_data = {24'd0, bank_address};
        BANK_DATA0:      read_data = bank_data[0];
        BANK_DATA1:      read_data = bank_data[1];
        BANK_DATA2:      read_data = bank_data[2];
        CAPTURE_ADDRESS: read_data = {24'd0, capture_address};
        default: begin
          if (read_word[9:3] == DELAY_BASE[9:3]) begin
            read_data = {21'd0, delay_register[read_word[2:0]]};
          end
        end
      endcase
    end
  end

endmodule
