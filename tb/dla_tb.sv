`timescale 1ns/1ps

module dla_tb;

  import dla_pkg::*;
  import dla_tb_pkg::*;

  localparam int CENTRE = TAPS / 2 - 1;
  localparam int LOG_SIZE = 65536;
  localparam int LOG_MASK = LOG_SIZE - 1;
  localparam int PIPE_SIZE = 16;
  localparam int OUTPUT_LATENCY = 6;   // read edge to the top output register
  localparam int SETTLE = 32;          // bound on a register write reaching the partitions
  localparam int APPLY_SETTLE = 100;   // bound on the sequencer filling all shadow sets
  localparam int COMMIT_SLACK = 24;    // bound on commit pipeline plus FIR stages
  localparam int MAX_CYCLES = 60000;
  localparam int MAX_FAULT_CYCLES = 100000; // bist_faults: twelve BIST runs of about 5,800 cycles
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int MAX_PRINTED = 30;

  // CLOCKS AND RESETS
  int cycle_limit = MAX_CYCLES;        // watchdog, raised for bist_faults
  real period_ns;
  int cycle;
  logic clk;
  logic axi_clk;
  logic tck;
  logic rst_n;
  logic axi_aresetn;
  logic trst_n;

  // DESIGN PORTS
  logic [95:0] link_sample;
  logic [7:0]  link_valid;
  logic [7:0]  link_frame;
  logic        ref_pulse;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic [95:0] out_sample;
  logic [7:0]  out_valid;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  dla_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_sample   (link_sample),
    .link_valid    (link_valid),
    .link_frame    (link_frame),
    .ref_pulse     (ref_pulse),
    .axi_clk       (axi_clk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .out_sample    (out_sample),
    .out_valid     (out_valid),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_lite_master u_axi (
    .clk       (axi_clk),
    .drive_clk (clk),
    .aresetn   (axi_aresetn),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // CLOCK GENERATION
  // axi_clk toggles on every rising edge of clk, so it rises with every other one.
  initial begin
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #13.0;
    forever #20.0 tck = ~tck;
  end

  // ERROR REPORTING
  int error_count;
  string first_error;
  int unchecked_outputs;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // REFERENCE PULSE
  bit ref_running;
  int ref_origin;
  int ref_period;
  bit log_pulse [LOG_SIZE];

  function automatic bit pulse_at(int edge_number);
    if (!ref_running || edge_number < ref_origin)
      return 1'b0;
    return ((edge_number - ref_origin) % ref_period) == 0;
  endfunction

  function automatic int next_pulse(int after);
    if (!ref_running)
      return NEVER;
    if (after < ref_origin)
      return ref_origin;
    return ref_origin + ((after - ref_origin) / ref_period + 1) * ref_period;
  endfunction

  function automatic int last_pulse(int at_or_before);
    if (!ref_running || at_or_before < ref_origin)
      return -NEVER;
    return ref_origin + ((at_or_before - ref_origin) / ref_period) * ref_period;
  endfunction

  // LINK STIMULUS
  int link_latency [CHANNELS];
  int link_begin [CHANNELS];
  int link_end [CHANNELS];
  int link_count [CHANNELS];
  int link_frame_length [CHANNELS];
  int gap_begin [CHANNELS];
  int gap_end [CHANNELS];
  int extra_marker_count [CHANNELS];
  int drop_marker_count [CHANNELS];
  int suppress_from [CHANNELS];
  int suppress_until [CHANNELS];
  int frame_origin;
  bit quiet_when_invalid;
  bit common_waveform;
  bit tone_mode;
  real tone_amplitude;
  int tone_step;
  real lead [CHANNELS];

  bit log_valid [CHANNELS][LOG_SIZE];
  bit log_frame [CHANNELS][LOG_SIZE];
  shortint log_sample [CHANNELS][LOG_SIZE];

  function automatic int modulo(int value, int divisor);
    int result;
    result = value % divisor;
    if (result < 0)
      result += divisor;
    return result;
  endfunction

  function automatic int source_value(int c, int source_time);
    if (tone_mode)
      return tone_sample(tone_amplitude, tone_step, lead[c], source_time);
    if (common_waveform)
      return random_sample(0, source_time);
    return random_sample(c, source_time);
  endfunction

  function automatic void drive_inputs(int k);
    logic [95:0] samples;
    logic [7:0] valids;
    logic [7:0] frames;
    bit pulse;
    int value;
    for (int c = 0; c < CHANNELS; c++) begin
      bit active;
      bit frame;
      active = (k >= link_begin[c]) && (k < link_end[c]) && !((k >= gap_begin[c]) && (k < gap_end[c]));
      if (active) begin
        value = source_value(c, k - link_latency[c]);
        frame = (link_count[c] % link_frame_length[c]) == 0;
        if (link_count[c] == drop_marker_count[c])
          frame = 1'b0;
        if (link_count[c] == extra_marker_count[c])
          frame = 1'b1;
        if (k >= suppress_from[c] && k < suppress_until[c])
          frame = 1'b0;
        link_count[c]++;
      end else if (quiet_when_invalid) begin
        value = 0;
        frame = 1'b0;
      end else begin
        value = random_sample(c + 16, k);
        frame = value[5];
      end
      samples[12 * c +: 12] = 12'(value);
      valids[c] = active;
      frames[c] = frame;
      log_valid[c][k & LOG_MASK] = active;
      log_frame[c][k & LOG_MASK] = frame;
      log_sample[c][k & LOG_MASK] = shortint'(value);
    end
    pulse = pulse_at(k);
    log_pulse[k & LOG_MASK] = pulse;
    link_sample = samples;
    link_valid = valids;
    link_frame = frames;
    ref_pulse = pulse;
  endfunction

  // Starts a link on the frame grid of frame_origin, so that channels started apart keep common frames.
  function automatic void start_link(int c, int first_edge);
    link_begin[c] = first_edge;
    link_end[c] = NEVER;
    link_count[c] = modulo(first_edge - link_latency[c] - frame_origin, link_frame_length[c]);
  endfunction

  function automatic void stop_link(int c, int last_edge);
    link_end[c] = last_edge;
  endfunction

  // REGISTER IMAGE
  logic [31:0] ctrl_image;
  logic [31:0] frame_length_image;
  logic [31:0] window_start_image;
  logic [31:0] window_length_image;
  logic [31:0] release_delay_image;
  logic [31:0] commit_delay_image;
  logic [31:0] delay_image [CHANNELS];
  logic [31:0] tone_step_image;
  logic [31:0] cal_scale_image;
  logic [31:0] bank_address_image;
  logic [95:0] staging_image;
  logic [95:0] bank_image [256];
  bit bank_known [256];

  function automatic void reset_register_image();
    ctrl_image = 32'h0;
    frame_length_image = 32'd64;
    window_start_image = 32'd0;
    window_length_image = 32'd32;
    release_delay_image = 32'd64;
    commit_delay_image = 32'd8;
    for (int c = 0; c < CHANNELS; c++)
      delay_image[c] = 32'h400;
    tone_step_image = 32'h1000;
    cal_scale_image = 32'h1000;
    bank_address_image = 32'h0;
    staging_image = '0;
  endfunction

  // CHANNEL MODEL
  typedef enum int {DISABLED, ARMED, WINDOW, LOCKED, STREAMING} channel_state_t;

  channel_state_t state [CHANNELS];
  int armed_at [CHANNELS];
  int arm_pulse [CHANNELS];
  int lock_edge [CHANNELS];
  int release_at [CHANNELS];
  int last_valid [CHANNELS];
  int frame_count [CHANNELS];
  int lock_source [CHANNELS];
  int latched_window_start [CHANNELS];
  int latched_window_length [CHANNELS];
  int latched_release_delay [CHANNELS];
  int latched_frame_length [CHANNELS];
  int enable_at [CHANNELS];
  int stop_at [CHANNELS];
  int optional_from [CHANNELS];
  int optional_until [CHANNELS];
  int stream_starts [CHANNELS];
  bit line_valid [CHANNELS][LINE_LENGTH];
  int line_sample [CHANNELS][LINE_LENGTH];
  logic [31:0] model_flags;
  int last_flag_edge;
  bit in_core_reset;
  bit core_reset_seen;

  // COEFFICIENT SETS
  int active_offset [CHANNELS];
  int active_taps [CHANNELS][TAPS];
  bit active_known [CHANNELS];
  bit pending;
  int pending_id;
  int switched_id;
  int abandoned_id;
  int pending_offset [CHANNELS];
  int pending_taps [CHANNELS][TAPS];
  bit pending_known [CHANNELS];
  int commit_low;
  int commit_high;
  int last_distinguishing;
  int switch_edge [int];
  int switch_latency [int];
  int capture_busy_until;

  // EXPECTED OUTPUTS
  typedef struct {
    bit valid_old;
    int value_old;
    bit known_old;
    bit has_new;
    bit valid_new;
    int value_new;
    bit known_new;
    int apply_id;
    bit optional;
  } expected_t;

  expected_t pipe [CHANNELS][PIPE_SIZE];
  bit drain_fell [CHANNELS];

  // OUTPUT LOG
  logic [95:0] out_log [LOG_SIZE];
  logic [7:0] out_valid_log [LOG_SIZE];
  bit monitor_on = 1'b0;
  bit counting;
  int count_from;
  int count_to;
  longint valid_total;

  function automatic void flag(int group, int c, int e);
    model_flags[group + c] = 1'b1;
    last_flag_edge = e;
  endfunction

  function automatic void enter_armed(int c, int acting_edge);
    state[c] = ARMED;
    armed_at[c] = acting_edge;
  endfunction

  function automatic void clear_pipe_entry(int c, int index);
    pipe[c][index].valid_old = 1'b0;
    pipe[c][index].value_old = 0;
    pipe[c][index].known_old = 1'b1;
    pipe[c][index].has_new = 1'b0;
    pipe[c][index].valid_new = 1'b0;
    pipe[c][index].value_new = 0;
    pipe[c][index].known_new = 1'b1;
    pipe[c][index].apply_id = 0;
    pipe[c][index].optional = 1'b0;
  endfunction

  function automatic void clear_channel(int c);
    state[c] = DISABLED;
    enable_at[c] = NEVER;
    stop_at[c] = NEVER;
    optional_from[c] = NEVER;
    optional_until[c] = -NEVER;
    drain_fell[c] = 1'b0;
    for (int i = 0; i < LINE_LENGTH; i++) begin
      line_valid[c][i] = 1'b0;
      line_sample[c][i] = 0;
    end
    for (int i = 0; i < PIPE_SIZE; i++)
      clear_pipe_entry(c, i);
  endfunction

  function automatic void compute_output(int c, bit use_pending, output bit valid, output int value);
    longint sum;
    int offset;
    offset = use_pending ? pending_offset[c] : active_offset[c];
    valid = 1'b1;
    sum = 0;
    for (int k = 0; k < TAPS; k++) begin
      int tap;
      tap = use_pending ? pending_taps[c][k] : active_taps[c][k];
      if (!line_valid[c][offset + k])
        valid = 1'b0;
      sum += longint'(tap) * longint'(line_sample[c][offset + k]);
    end
    value = fir_round(sum);
  endfunction

  // Link input, state, read and FIR of one channel at one edge
  function automatic void channel_step(int c, int e);
    bit valid_in;
    bit frame_in;
    bit pulse_in;
    bit read_valid;
    int read_sample;
    int offset;
    expected_t entry;

    valid_in = log_valid[c][e & LOG_MASK];
    frame_in = log_frame[c][e & LOG_MASK];
    pulse_in = log_pulse[e & LOG_MASK];
    read_valid = 1'b0;
    read_sample = 0;

    if (stop_at[c] == e) begin
      state[c] = DISABLED;
      stop_at[c] = NEVER;
    end
    if (enable_at[c] == e) begin
      enable_at[c] = NEVER;
      if (state[c] == DISABLED)
        enter_armed(c, e);
    end
    if (valid_in)
      last_valid[c] = e;

    case (state[c])
      ARMED: begin
        if (pulse_in) begin
          if (e + 2 - armed_at[c] < 4)
            fail($sformatf("stimulus: channel %0d armed %0d cycles before a pulse", c, e + 2 - armed_at[c]));
          state[c] = WINDOW;
          arm_pulse[c] = e;
          latched_window_start[c] = int'(window_start_image[11:0]);
          latched_window_length[c] = int'(window_length_image[7:0]);
          latched_release_delay[c] = int'(release_delay_image[11:0]);
          latched_frame_length[c] = int'(frame_length_image[11:0]);
        end
      end
      // A marker taken from the pins at edge e counts e - (pulse + 2) cycles into the window, from
      // the edge at which the pulse reaches the channel. It is written one edge later, so e - pulse - 1
      // reaching RELEASE_DELAY means residency 0 or a marker still missing.
      WINDOW: begin
        offset = e - arm_pulse[c] - 2;
        if (offset + 1 >= latched_release_delay[c]) begin
          flag(FLAG_UNDERFLOW, c, e);
          enter_armed(c, e + 1);
        end else if (valid_in && frame_in && offset >= latched_window_start[c]
                     && offset <= latched_window_start[c] + latched_window_length[c] - 1) begin
          state[c] = LOCKED;
          lock_edge[c] = e;
          lock_source[c] = e - link_latency[c];
          release_at[c] = arm_pulse[c] + 2 + latched_release_delay[c];
          frame_count[c] = 0;
          last_valid[c] = e;
        end else if (offset >= latched_window_start[c] + latched_window_length[c] - 1) begin
          flag(FLAG_WINDOW, c, e);
          enter_armed(c, e + 1);
        end
      end
      LOCKED, STREAMING: begin
        if (e > lock_edge[c] && valid_in) begin
          frame_count[c]++;
          if (frame_in != ((frame_count[c] % latched_frame_length[c]) == 0))
            flag(FLAG_MARKER, c, e);
        end
        if (e - last_valid[c] >= IDLE_TIMEOUT) begin
          if (next_pulse(e - 6) <= e + 6)
            fail($sformatf("stimulus: idle timeout of channel %0d next to a pulse", c));
          enter_armed(c, e + 1);
        end else if (state[c] == LOCKED) begin
          if (e == lock_edge[c] + 257 && e <= release_at[c]) begin
            flag(FLAG_OVERFLOW, c, e);
            enter_armed(c, e);
          end else if (e == release_at[c]) begin
            state[c] = STREAMING;
            stream_starts[c]++;
          end
        end
      end
      default: ;
    endcase

    if (state[c] == STREAMING) begin
      int entry_edge;
      entry_edge = lock_edge[c] + (e - release_at[c]);
      read_valid = log_valid[c][entry_edge & LOG_MASK];
      read_sample = log_sample[c][entry_edge & LOG_MASK];
    end

    for (int i = LINE_LENGTH - 1; i > 0; i--) begin
      line_valid[c][i] = line_valid[c][i - 1];
      line_sample[c][i] = line_sample[c][i - 1];
    end
    line_valid[c][0] = read_valid;
    line_sample[c][0] = read_sample;

    entry.optional = (e >= optional_from[c]) && (e <= optional_until[c]);
    entry.known_old = active_known[c];
    compute_output(c, 1'b0, entry.valid_old, entry.value_old);
    entry.has_new = pending;
    entry.apply_id = pending_id;
    entry.known_new = pending_known[c];
    entry.valid_new = 1'b0;
    entry.value_new = 0;
    if (pending)
      compute_output(c, 1'b1, entry.valid_new, entry.value_new);
    pipe[c][(e + OUTPUT_LATENCY) % PIPE_SIZE] = entry;
  endfunction

  function automatic void take_pending();
    for (int c = 0; c < CHANNELS; c++) begin
      active_offset[c] = pending_offset[c];
      active_known[c] = pending_known[c];
      for (int k = 0; k < TAPS; k++)
        active_taps[c][k] = pending_taps[c][k];
    end
    switched_id = pending_id;
    pending = 1'b0;
  endfunction

  function automatic bit output_matches(bit rtl_valid, int rtl_value, bit valid, int value, bit known);
    if (!known)
      return !rtl_valid;
    if (rtl_valid != valid)
      return 1'b0;
    return !rtl_valid || (rtl_value == value);
  endfunction

  // Output check and commit detection
  function automatic void observe(int e);
    bit match_old [CHANNELS];
    bit match_new [CHANNELS];
    bit all_old;
    bit all_new;
    bit any_pending_entry;
    bit any_distinguishing;
    string detail;

    out_log[e & LOG_MASK] = out_sample;
    out_valid_log[e & LOG_MASK] = out_valid;
    if (counting && e >= count_from && e <= count_to)
      valid_total += $countones(out_valid);

    all_old = 1'b1;
    all_new = 1'b1;
    any_pending_entry = 1'b0;
    any_distinguishing = 1'b0;
    detail = "";
    for (int c = 0; c < CHANNELS; c++) begin
      expected_t entry;
      bit rtl_valid;
      int rtl_value;
      entry = pipe[c][e % PIPE_SIZE];
      rtl_valid = out_valid[c];
      rtl_value = signed12(out_sample[12 * c +: 12]);
      if (entry.has_new && entry.apply_id == abandoned_id)
        entry.has_new = 1'b0;
      if (entry.has_new && entry.apply_id == switched_id) begin
        entry.valid_old = entry.valid_new;
        entry.value_old = entry.value_new;
        entry.known_old = entry.known_new;
        entry.has_new = 1'b0;
      end
      if (entry.optional) begin
        bit expected_valid;
        bit ok;
        expected_valid = entry.valid_old || (entry.has_new && entry.valid_new);
        if (rtl_valid) begin
          ok = (entry.known_old && entry.valid_old && rtl_value == entry.value_old)
               || (entry.has_new && entry.known_new && entry.valid_new && rtl_value == entry.value_new)
               || (!entry.known_old && !entry.has_new);
          if (!entry.known_old && !entry.has_new)
            unchecked_outputs++;
          if (drain_fell[c])
            fail($sformatf("channel %0d: valid output at launch edge %0d after its output had drained", c, e));
          else if (!ok)
            fail($sformatf("channel %0d: draining output at launch edge %0d is %0d (valid), model %0d (valid %0b)",
                           c, e, rtl_value, entry.value_old, entry.valid_old));
        end else if (expected_valid) begin
          drain_fell[c] = 1'b1;
        end
        match_old[c] = 1'b1;
        match_new[c] = 1'b1;
      end else begin
        drain_fell[c] = 1'b0;
        match_old[c] = output_matches(rtl_valid, rtl_value, entry.valid_old, entry.value_old, entry.known_old);
        if (entry.has_new) begin
          any_pending_entry = 1'b1;
          match_new[c] = output_matches(rtl_valid, rtl_value, entry.valid_new, entry.value_new, entry.known_new);
          if (match_old[c] != match_new[c])
            any_distinguishing = 1'b1;
        end else begin
          match_new[c] = 1'b0;
        end
        if (!entry.known_old && !entry.has_new && rtl_valid)
          unchecked_outputs++;
        if (!entry.known_old && !entry.has_new)
          match_old[c] = 1'b1;
        detail = {detail, $sformatf(" ch%0d rtl %0b/%0d old %0b/%0d", c, rtl_valid, rtl_value,
                                    entry.valid_old, entry.value_old)};
        if (entry.has_new)
          detail = {detail, $sformatf(" new %0b/%0d", entry.valid_new, entry.value_new)};
      end
      all_old &= match_old[c];
      all_new &= match_new[c];
    end

    if (!any_pending_entry) begin
      if (!all_old)
        for (int c = 0; c < CHANNELS; c++)
          if (!match_old[c]) begin
            expected_t entry;
            entry = pipe[c][e % PIPE_SIZE];
            if (entry.has_new && entry.apply_id == switched_id) begin
              entry.valid_old = entry.valid_new;
              entry.value_old = entry.value_new;
            end
            fail($sformatf("channel %0d: output at launch edge %0d is valid %0b sample %0d, expected valid %0b sample %0d",
                           c, e, out_valid[c], signed12(out_sample[12 * c +: 12]), entry.valid_old, entry.value_old));
          end
    end else if (all_old) begin
      if (any_distinguishing)
        last_distinguishing = e;
    end else if (all_new) begin
      switch_edge[pending_id] = e;
      if (e < commit_low || e > commit_high)
        fail($sformatf("commit: new set first seen at launch edge %0d, allowed %0d to %0d", e, commit_low, commit_high));
      begin
        int commit_delay;
        int pulse;
        commit_delay = (commit_delay_image[7:0] == 0) ? 1 : int'(commit_delay_image[7:0]);
        pulse = last_pulse(e - commit_delay);
        switch_latency[pending_id] = e - pulse - commit_delay;
        note($sformatf("commit: all channels on the new set from launch edge %0d, pulse at %0d + COMMIT_DELAY + %0d",
                       e, pulse, e - pulse - commit_delay));
      end
      take_pending();
    end else begin
      fail($sformatf("commit: launch edge %0d mixes old and new sets or matches neither:%s", e, detail));
      switch_edge[pending_id] = e;
      take_pending();
    end

    if (pending && e > commit_high) begin
      if (last_distinguishing >= commit_high - 16)
        fail($sformatf("commit: outputs still on the old set at launch edge %0d, limit %0d", e, commit_high));
      switch_edge[pending_id] = -1;
      take_pending();
    end

    for (int c = 0; c < CHANNELS; c++)
      clear_pipe_entry(c, e % PIPE_SIZE);
  endfunction

  function automatic void core_reset_model();
    for (int c = 0; c < CHANNELS; c++) begin
      clear_channel(c);
      active_known[c] = 1'b0;
    end
    if (pending)
      abandoned_id = pending_id;
    pending = 1'b0;
    capture_busy_until = 0;
  endfunction

  function automatic void schedule_enable(int c, int issued, int effective);
    enable_at[c] = effective;
    if (next_pulse(issued - 4) <= effective + 4)
      fail($sformatf("stimulus: enable of channel %0d next to a reference pulse", c));
  endfunction

  function automatic void schedule_disable(int c, int issued, int effective);
    enable_at[c] = NEVER;
    if (state[c] == DISABLED)
      return;
    if (state[c] == WINDOW || state[c] == LOCKED)
      fail($sformatf("stimulus: channel %0d disabled while waiting for release", c));
    if (state[c] == ARMED && next_pulse(issued - 4) <= effective + 4)
      fail($sformatf("stimulus: disable of channel %0d next to a reference pulse", c));
    optional_from[c] = issued;
    stop_at[c] = effective;
    optional_until[c] = effective + LINE_LENGTH + 2;
  endfunction

  function automatic void ctrl_changed(logic [31:0] value, int issued, int done);
    for (int c = 0; c < CHANNELS; c++) begin
      bit was_enabled;
      bit now_enabled;
      was_enabled = ctrl_image[0] && ctrl_image[8 + c];
      now_enabled = value[0] && value[8 + c];
      if (in_core_reset)
        continue;
      if (!was_enabled && now_enabled)
        schedule_enable(c, issued, done + SETTLE);
      if (was_enabled && !now_enabled)
        schedule_disable(c, issued, done + SETTLE);
    end
    ctrl_image = value & 32'h0000_FF01;
  endfunction

  function automatic void apply_accepted(int issued, int done);
    int commit_delay;
    int hold;
    if (pending)
      return;
    pending = 1'b1;
    pending_id++;
    for (int c = 0; c < CHANNELS; c++) begin
      int phase;
      phase = int'(delay_image[c][7:0]);
      pending_offset[c] = int'(delay_image[c][10:8]);
      pending_known[c] = bank_known[phase];
      for (int k = 0; k < TAPS; k++)
        pending_taps[c][k] = signed12(bank_image[phase][12 * k +: 12]);
    end
    commit_delay = int'(commit_delay_image[7:0]);
    hold = (capture_busy_until > done) ? capture_busy_until : 0;
    commit_low = next_pulse(issued - 1) + commit_delay;
    commit_high = next_pulse((done + APPLY_SETTLE > hold) ? done + APPLY_SETTLE : hold) + commit_delay + COMMIT_SLACK;
    last_distinguishing = -NEVER;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  // Accepted register writes
  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                           logic [1:0] response, int issued, int done);
    if (response != OKAY)
      return;
    if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + 12'h20) begin
      int c;
      c = int'(address - DELAY_ADDRESS) / 4;
      delay_image[c] = merge(delay_image[c], data, strobe) & 32'h7FF;
      return;
    end
    if (address >= BANK_DATA_ADDRESS && address < BANK_DATA_ADDRESS + 12'hC) begin
      int word;
      word = int'(address - BANK_DATA_ADDRESS) / 4;
      staging_image[32 * word +: 32] = merge(staging_image[32 * word +: 32], data, strobe);
      return;
    end
    case (address)
      CTRL_ADDRESS: ctrl_changed(merge(ctrl_image, data, strobe), issued, done);
      FRAME_LENGTH_ADDRESS: frame_length_image = merge(frame_length_image, data, strobe) & 32'hFFF;
      WINDOW_START_ADDRESS: window_start_image = merge(window_start_image, data, strobe) & 32'hFFF;
      WINDOW_LENGTH_ADDRESS: window_length_image = merge(window_length_image, data, strobe) & 32'hFF;
      RELEASE_DELAY_ADDRESS: release_delay_image = merge(release_delay_image, data, strobe) & 32'hFFF;
      COMMIT_DELAY_ADDRESS: commit_delay_image = merge(commit_delay_image, data, strobe) & 32'hFF;
      TONE_STEP_ADDRESS: tone_step_image = merge(tone_step_image, data, strobe) & 32'hFFFF;
      CAL_SCALE_ADDRESS: cal_scale_image = merge(cal_scale_image, data, strobe) & 32'h7FFFF;
      BANK_ADDRESS_ADDRESS: bank_address_image = merge(bank_address_image, data, strobe) & 32'hFF;
      COMMAND_ADDRESS: begin
        if (strobe[0] && data[3:0] == 4'h1)
          apply_accepted(issued, done);
        if (strobe[0] && data[3:0] == 4'h2)
          capture_busy_until = done + 300;
      end
      BANK_COMMAND_ADDRESS: begin
        if (strobe[0] && data[0]) begin
          bank_image[bank_address_image[7:0]] = staging_image;
          bank_known[bank_address_image[7:0]] = 1'b1;
        end
        if (strobe[0] && data[1])
          staging_image = bank_image[bank_address_image[7:0]];
      end
      default: ;
    endcase
  endfunction

  // CYCLE PROCESS
  // Outputs are read and inputs changed on the falling edge, half a cycle from every sampling edge.
  always @(negedge clk) begin
    int e;
    e = cycle;
    if (monitor_on) begin
      if (!rst_n || core_reset_seen) begin
        core_reset_seen = 1'b0;
        in_core_reset = 1'b1;
        core_reset_model();
      end else if (in_core_reset) begin
        in_core_reset = 1'b0;
        for (int c = 0; c < CHANNELS; c++)
          if (ctrl_image[0] && ctrl_image[8 + c])
            schedule_enable(c, e, e + SETTLE);
      end
      observe(e);
      for (int c = 0; c < CHANNELS; c++)
        channel_step(c, e);
    end
    drive_inputs(e + 1);
    if (e > cycle_limit) begin
      fail("watchdog: run did not finish");
      finish_run();
    end
  end

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  // The AXI reset clears the register file; channels drain as after a software disable.
  always @(negedge axi_aresetn) begin
    if (monitor_on) begin
      for (int c = 0; c < CHANNELS; c++)
        if (ctrl_image[0] && ctrl_image[8 + c] && !in_core_reset)
          schedule_disable(c, cycle, cycle + SETTLE);
      if (pending)
        abandoned_id = pending_id;
      pending = 1'b0;
    end
    reset_register_image();
  end

  // AXI ACCESS
  // One process per AXI direction performs the transfers; the tasks below only post a request and
  // wait, which keeps the generated simulation code small.
  bit write_busy = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_expected;
  logic [1:0] write_response;
  int write_status;
  int write_issued;
  int write_done;

  bit read_busy = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  int read_expected;
  logic [1:0] read_response;
  int read_status;
  int read_issued;
  int read_done;

  initial begin
    write_busy = 1'b0;
    forever begin
      wait (write_busy);
      write_issued = cycle;
      u_axi.write(write_address, write_data, write_strobe, write_response, write_status);
      write_done = cycle;
      if (write_status == 1) begin
        fail($sformatf("write 0x%03h: no response", write_address));
      end else if (write_status == 0) begin
        if (write_expected >= 0 && write_response != 2'(write_expected))
          fail($sformatf("write 0x%03h data 0x%08h: response %0d, expected %0d", write_address, write_data,
                         write_response, write_expected));
        register_written(write_address, write_data, write_strobe, write_response, write_issued, write_done);
      end
      write_busy = 1'b0;
    end
  end

  initial begin
    read_busy = 1'b0;
    forever begin
      wait (read_busy);
      read_issued = cycle;
      u_axi.read(read_address, read_data, read_response, read_status);
      read_done = cycle;
      if (read_status == 1)
        fail($sformatf("read 0x%03h: no response", read_address));
      else if (read_status == 0 && read_expected >= 0 && read_response != 2'(read_expected))
        fail($sformatf("read 0x%03h: response %0d, expected %0d", read_address, read_response, read_expected));
      read_busy = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int expected = 0,
                           input logic [3:0] strobe = 4'hF);
    wait (!write_busy);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_expected = expected;
    write_busy = 1'b1;
    wait (!write_busy);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int expected = 0);
    wait (!read_busy);
    read_address = address;
    read_expected = expected;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if (read_status == 0 && read_response == OKAY && (data & mask) != (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int edge_number);
    while (cycle < edge_number)
      @(negedge clk);
  endtask

  task automatic wait_commit();
    int limit;
    limit = cycle + 4000;
    while (pending && cycle < limit)
      @(negedge clk);
    if (pending)
      fail("commit: apply never resolved");
  endtask

  task automatic wait_streaming(input logic [7:0] mask, input int timeout);
    int limit;
    bit done;
    limit = cycle + timeout;
    done = 1'b0;
    while (!done && cycle < limit) begin
      @(negedge clk);
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && !(state[c] == STREAMING && cycle > release_at[c] + OUTPUT_LATENCY + LINE_LENGTH))
          done = 1'b0;
    end
    if (!done)
      fail($sformatf("model: channels 0x%02h not streaming after %0d cycles", mask, timeout));
  endtask

  task automatic poll_event(input int event_bit, input int timeout, output bit seen);
    logic [31:0] data;
    int limit;
    limit = cycle + timeout;
    seen = 1'b0;
    while (!seen && cycle < limit) begin
      axi_read(EVENTS_ADDRESS, data);
      seen = data[event_bit];
      if (!seen)
        wait_cycles(24);
    end
  endtask

  task automatic do_expect_event(input int event_bit, input int timeout);
    bit seen;
    poll_event(event_bit, timeout, seen);
    if (!seen)
      fail($sformatf("EVENTS bit %0d not set within %0d cycles", event_bit, timeout));
    axi_write(EVENTS_ADDRESS, 32'h1 << event_bit);
  endtask

  task automatic read_status_register(output logic [31:0] status);
    axi_read(STATUS_ADDRESS, status);
  endtask

  // Reads CHANNEL_FLAGS once the model has been quiet long enough for flags to reach the register file.
  task automatic do_check_flags(input string where);
    logic [31:0] data;
    wait_until(last_flag_edge + 300);
    axi_read(CHANNEL_FLAGS_ADDRESS, data);
    if (data != model_flags)
      fail($sformatf("%s: CHANNEL_FLAGS 0x%08h, model 0x%08h", where, data, model_flags));
    else
      note($sformatf("%s: CHANNEL_FLAGS 0x%08h as expected", where, data));
    axi_write(CHANNEL_FLAGS_ADDRESS, data);
    model_flags = 32'h0;
    axi_expect(CHANNEL_FLAGS_ADDRESS, 32'h0);
  endtask

  task automatic check_streaming_status(input logic [7:0] expected);
    logic [31:0] status;
    read_status_register(status);
    if (status[15:8] != expected)
      fail($sformatf("STATUS streaming bits 0x%02h, expected 0x%02h", status[15:8], expected));
  endtask

  // RESETS
  task automatic reset_all_minimum();
    fork
      begin
        rst_n = 1'b0;
        #(8.0 * period_ns);
        rst_n = 1'b1;
      end
      begin
        axi_aresetn = 1'b0;
        #(8.0 * period_ns);
        axi_aresetn = 1'b1;
      end
      begin
        trst_n = 1'b0;
        #80.0;
        trst_n = 1'b1;
      end
    join
  endtask

  // Waits to a point a third of a cycle after a rising edge of clk, clear of both clocks' edges.
  task automatic to_mid_cycle();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  // CONFIGURATION
  task automatic do_configure(input int frame_length, input int window_start, input int window_length,
                           input int release_delay, input int commit_delay);
    axi_write(FRAME_LENGTH_ADDRESS, frame_length);
    axi_write(WINDOW_START_ADDRESS, window_start);
    axi_write(WINDOW_LENGTH_ADDRESS, window_length);
    axi_write(RELEASE_DELAY_ADDRESS, release_delay);
    axi_write(COMMIT_DELAY_ADDRESS, commit_delay);
    for (int c = 0; c < CHANNELS; c++)
      link_frame_length[c] = frame_length;
  endtask

  task automatic load_phase(input int phase, input int expected = 0);
    logic [95:0] word;
    word = bank_word(phase);
    axi_write(BANK_ADDRESS_ADDRESS, phase);
    axi_write(BANK_DATA_ADDRESS, word[31:0]);
    axi_write(BANK_DATA_ADDRESS + 4, word[63:32]);
    axi_write(BANK_DATA_ADDRESS + 8, word[95:64]);
    axi_write(BANK_COMMAND_ADDRESS, BANK_WRITE, expected);
  endtask

  task automatic do_load_delays(input int delays [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++)
      if (!bank_known[delays[c] & 8'hFF] || bank_image[delays[c] & 8'hFF] != bank_word(delays[c] & 8'hFF))
        load_phase(delays[c] & 8'hFF);
  endtask

  task automatic do_write_delays(input int delays [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++)
      axi_write(DELAY_ADDRESS + 12'(4 * c), delays[c]);
  endtask

  // Brings the block up: bank, delays and apply, then links and channel enables, so that the
  // first reference pulse both commits the delays and arms every enabled channel.
  task automatic do_bring_up(input logic [7:0] mask, input int delays [CHANNELS]);
    axi_write(CTRL_ADDRESS, 32'h1);
    do_load_delays(delays);
    axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID);
    do_write_delays(delays);
    ref_origin = cycle + 160;
    ref_running = 1'b1;
    frame_origin = ref_origin;
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        start_link(c, cycle + 2);
    axi_write(CTRL_ADDRESS, {16'h0, mask, 8'h01});
    wait_commit();
    do_expect_event(EVENT_APPLY_DONE, 200);
    if (mask != 0)
      wait_streaming(mask, 600);
  endtask

  task automatic after_pulse(input int distance);
    int target;
    target = last_pulse(cycle) + distance;
    if (target <= cycle)
      target = next_pulse(cycle) + distance;
    wait_until(target);
  endtask

  // CAPTURE
  logic [95:0] captured [256];

  task automatic read_capture_entry(input int address, output logic [95:0] word);
    logic [31:0] data;
    axi_write(CAPTURE_ADDRESS_ADDRESS, address);
    axi_write(CAPTURE_COMMAND_ADDRESS, 32'h1);
    for (int k = 0; k < 4; k++) begin
      axi_read(CAPTURE_DATA_ADDRESS + 12'(4 * k), data);
      word[12 * (2 * k) +: 12] = data[11:0];
      word[12 * (2 * k + 1) +: 12] = data[27:16];
    end
  endtask

  // Capture word 0 located in the output log
  task automatic do_locate_capture(input int issued, output int first);
    int addresses [8] = '{0, 1, 2, 3, 64, 128, 200, 255};
    first = -1;
    for (int i = 0; i < 8; i++)
      read_capture_entry(addresses[i], captured[addresses[i]]);
    for (int start = issued - 4; start <= issued + 64 && first < 0; start++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < 4; i++)
        if (out_log[(start + i) & LOG_MASK] != captured[i])
          same = 1'b0;
      if (same)
        first = start;
    end
    if (first < 0) begin
      fail($sformatf("capture: words 0 to 3 match no output words after the command at edge %0d", issued));
      return;
    end
    for (int i = 4; i < 8; i++)
      if (out_log[(first + addresses[i]) & LOG_MASK] != captured[addresses[i]])
        fail($sformatf("capture: word %0d is 0x%024h, output at edge %0d was 0x%024h", addresses[i],
                       captured[addresses[i]], first + addresses[i], out_log[(first + addresses[i]) & LOG_MASK]));
    note($sformatf("capture: words 0 to 255 are the outputs launched at edges %0d to %0d (command at %0d)",
                   first, first + 255, issued));
  endtask

  function automatic bit capture_should_fail(int first, logic [7:0] enabled);
    for (int n = 0; n < 256; n++)
      if ((out_valid_log[(first + n) & LOG_MASK] & enabled) != enabled)
        return 1'b1;
    return 1'b0;
  endfunction

  // CORRELATION MODEL
  function automatic real model_phase(int c, int first, int step);
    longint in_phase;
    longint quadrature;
    in_phase = 0;
    quadrature = 0;
    for (int n = 0; n < 256; n++) begin
      longint x;
      int index;
      x = signed12(out_log[(first + n) & LOG_MASK][12 * c +: 12]);
      index = ((n * step) & 16'hFFFF) >> 8;
      in_phase += x * sine_entry(index + 64);
      quadrature -= x * sine_entry(index);
    end
    return $atan2(real'(quadrature), real'(in_phase)) / (2.0 * 3.14159265358979) * 65536.0;
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real model_correction(int c, int reference, int first, int step, int scale);
    real difference;
    difference = model_phase(c, first, step) - model_phase(reference, first, step);
    while (difference >= 32768.0)
      difference -= 65536.0;
    while (difference < -32768.0)
      difference += 65536.0;
    return difference * real'(scale) / 65536.0;
  endfunction

  int rtl_correction [CHANNELS];

  task automatic do_check_corrections(input int first, input string where);
    logic [31:0] data;
    int reference;
    real tolerance;
    reference = int'(cal_scale_image[18:16]);
    tolerance = 1.0 + 4.0 * real'(cal_scale_image[15:0]) / 65536.0;
    if (tolerance < 2.0)
      tolerance = 2.0;
    for (int c = 0; c < CHANNELS; c++) begin
      real expected;
      axi_read(CORRECTION_ADDRESS + 12'(4 * c), data);
      rtl_correction[c] = int'($signed(data[15:0]));
      expected = model_correction(c, reference, first, int'(tone_step_image[15:0]), int'(cal_scale_image[15:0]));
      if (!data[31])
        fail($sformatf("%s: CORRECTION[%0d] not marked valid", where, c));
      if (magnitude(real'(rtl_correction[c]) - expected) > tolerance)
        fail($sformatf("%s: CORRECTION[%0d] = %0d, model %0.2f", where, c, rtl_correction[c], expected));
      note($sformatf("%s: CORRECTION[%0d] = %0d, model %0.2f, lead %0.2f", where, c, rtl_correction[c], expected,
                     256.0 * (lead[c] - lead[reference])));
    end
  endtask

  // TAP ACCESS
  realtime tck_fall;

  always @(negedge tck)
    tck_fall = $realtime;

  always @(tdo)
    if (monitor_on && trst_n && $realtime > 0 && $realtime != tck_fall)
      fail("tdo changed away from a falling edge of tck");

  task automatic do_tap_read(input logic [3:0] instruction, input int length, output logic [63:0] value);
    logic [3:0] captured_ir;
    u_tap.shift_ir(instruction, captured_ir);
    u_tap.shift_dr(length, 64'h0, value);
  endtask

  task automatic do_tap_write(input logic [3:0] instruction, input int length, input logic [63:0] value);
    logic [3:0] captured_ir;
    logic [63:0] ignored;
    u_tap.shift_ir(instruction, captured_ir);
    u_tap.shift_dr(length, value, ignored);
  endtask

  task automatic do_check_idcode(input string where);
    logic [63:0] value;
    u_tap.shift_dr(32, 64'h0, value);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", where, value[31:0], IDCODE_VALUE));
  endtask

  // SERVICES
  // Longer procedures run in this one process; tests post a request and wait, so that each call
  // site stays small in the generated simulation code.
  typedef enum int {
    BRING_UP, CONFIGURE, LOAD_DELAYS, WRITE_DELAYS, LOCATE_CAPTURE, CHECK_CORRECTIONS,
    CHECK_FLAGS, EXPECT_EVENT, TAP_READ, TAP_WRITE, TAP_IDCODE
  } service_t;

  bit service_busy = 1'b0;
  service_t service_kind;
  int service_values [CHANNELS];
  logic [63:0] service_data;
  string service_label;
  int service_result;

  initial begin
    service_busy = 1'b0;
    forever begin
      wait (service_busy);
      case (service_kind)
        BRING_UP: do_bring_up(service_data[7:0], service_values);
        CONFIGURE: do_configure(service_values[0], service_values[1], service_values[2], service_values[3],
                                service_values[4]);
        LOAD_DELAYS: do_load_delays(service_values);
        WRITE_DELAYS: do_write_delays(service_values);
        LOCATE_CAPTURE: do_locate_capture(service_values[0], service_result);
        CHECK_CORRECTIONS: do_check_corrections(service_values[0], service_label);
        CHECK_FLAGS: do_check_flags(service_label);
        EXPECT_EVENT: do_expect_event(service_values[0], service_values[1]);
        TAP_READ: do_tap_read(service_data[3:0], service_values[0], service_data);
        TAP_WRITE: do_tap_write(service_data[3:0], service_values[0], service_data >> 4);
        TAP_IDCODE: do_check_idcode(service_label);
        default: ;
      endcase
      service_busy = 1'b0;
    end
  end

  task automatic call_service(input service_t kind);
    service_kind = kind;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  task automatic bring_up(input logic [7:0] mask, input int delays [CHANNELS]);
    service_values = delays;
    service_data = 64'(mask);
    call_service(BRING_UP);
  endtask

  task automatic configure(input int frame_length, input int window_start, input int window_length,
                           input int release_delay, input int commit_delay);
    service_values[0] = frame_length;
    service_values[1] = window_start;
    service_values[2] = window_length;
    service_values[3] = release_delay;
    service_values[4] = commit_delay;
    call_service(CONFIGURE);
  endtask

  task automatic load_delays(input int delays [CHANNELS]);
    service_values = delays;
    call_service(LOAD_DELAYS);
  endtask

  task automatic write_delays(input int delays [CHANNELS]);
    service_values = delays;
    call_service(WRITE_DELAYS);
  endtask

  task automatic locate_capture(input int issued, output int first);
    service_values[0] = issued;
    call_service(LOCATE_CAPTURE);
    first = service_result;
  endtask

  task automatic check_corrections(input int first, input string where);
    service_values[0] = first;
    service_label = where;
    call_service(CHECK_CORRECTIONS);
  endtask

  task automatic check_flags(input string where);
    service_label = where;
    call_service(CHECK_FLAGS);
  endtask

  task automatic expect_event(input int event_bit, input int timeout);
    service_values[0] = event_bit;
    service_values[1] = timeout;
    call_service(EXPECT_EVENT);
  endtask

  task automatic tap_read(input logic [3:0] instruction, input int length, output logic [63:0] value);
    service_data = 64'(instruction);
    service_values[0] = length;
    call_service(TAP_READ);
    value = service_data;
  endtask

  task automatic tap_write(input logic [3:0] instruction, input int length, input logic [63:0] value);
    service_data = {value[59:0], instruction};
    service_values[0] = length;
    call_service(TAP_WRITE);
  endtask

  task automatic check_idcode(input string where);
    service_label = where;
    call_service(TAP_IDCODE);
  endtask

  // FINISH
  task automatic finish_run();
    if (unchecked_outputs > 0)
      fail($sformatf("%0d valid outputs with an unknown coefficient set", unchecked_outputs));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("bench failed");
    end
    $finish(0);
  endtask

  // RUN: SUSTAINED
  task automatic run_sustained();
    // Every set has a fractional phase, as after calibration, so that all
    // taps of every filter carry data through the peak window.
    int delays [CHANNELS] = '{32'h3C0, 32'h440, 32'h3A0, 32'h460, 32'h3E0, 32'h420, 32'h390, 32'h470};
    int first_update [CHANNELS] = '{32'h3FF, 32'h401, 32'h380, 32'h480, 32'h3C0, 32'h440, 32'h300, 32'h501};
    int second_update [CHANNELS] = '{32'h401, 32'h3FF, 32'h3A1, 32'h45F, 32'h381, 32'h47F, 32'h481, 32'h37F};
    int issued;
    int first;
    int apply_id;
    real peak_start;
    real peak_end;
    logic [31:0] status;

    tone_mode = 1'b1;
    tone_amplitude = 2000.0;
    tone_step = 32'h1000;
    lead = '{0.0, 0.37, -0.81, 1.25, -1.60, 0.05, 2.40, -0.22};
    configure(64, 0, 32, 64, 8);
    load_delays(first_update);
    load_delays(second_update);
    bring_up(8'hFF, delays);

    // Counting starts at the next edge, whose output is seen after this point
    // in every simulator; the current edge may already have been observed.
    count_from = cycle + 1;
    count_to = NEVER;
    counting = 1'b1;

    // Capture a little ahead of a pulse, so the update below meets a pulse during the capture.
    wait_until(next_pulse(cycle) - 140);
    peak_start = $realtime;
    issued = cycle;
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE);
    write_delays(first_update);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    apply_id = pending_id;
    read_status_register(status);
    if (!status[STATUS_CAPTURE_BUSY] || !status[STATUS_APPLY_BUSY])
      fail($sformatf("sustained: STATUS 0x%08h during capture and apply", status));
    expect_event(EVENT_CAPTURE_DONE, 600);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE);
    wait_commit();
    after_pulse(40);
    write_delays(second_update);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    wait_commit();
    expect_event(EVENT_CORRELATE_DONE, 4000);
    peak_end = $realtime;

    locate_capture(issued, first);
    if (first >= 0 && switch_edge.exists(apply_id) && switch_edge[apply_id] >= 0 && switch_edge[apply_id] <= first + 255)
      fail($sformatf("sustained: commit at launch edge %0d inside the capture ending at %0d", switch_edge[apply_id],
                     first + 255));
    if (first >= 0)
      check_corrections(first, "sustained");

    count_to = cycle;
    wait_cycles(16);
    counting = 1'b0;
    begin
      real per_cycle;
      per_cycle = real'(valid_total) / real'(count_to - count_from + 1);
      $display("FIGURE samples_per_cycle %0.3f", per_cycle);
      if (per_cycle < 8.0)
        fail($sformatf("sustained: %0.3f aligned samples per cycle, expected 8", per_cycle));
    end
    $display("FIGURE peak_start_ns %0d", longint'(peak_start));
    $display("FIGURE peak_end_ns %0d", longint'(peak_end));
    check_flags("sustained");
  endtask

  // RUN: IDLE
  task automatic run_idle();
    int delays [CHANNELS] = '{default: 32'h400};
    real quiet_start;
    quiet_when_invalid = 1'b1;
    configure(64, 0, 32, 64, 8);
    bring_up(8'hFF, delays);
    wait_cycles(100);

    // Links stop; every channel times out and then only re-arms on each pulse.
    for (int c = 0; c < CHANNELS; c++)
      stop_link(c, cycle + 2);
    after_pulse(20);
    wait_cycles(IDLE_TIMEOUT + 60);
    for (int c = 0; c < CHANNELS; c++)
      if (state[c] == STREAMING || state[c] == LOCKED)
        fail($sformatf("idle: model channel %0d still streaming", c));
    quiet_start = $realtime;
    wait_cycles(1100);
    if (out_valid_log[(cycle - 1) & LOG_MASK] != 0)
      fail("idle: output valid");
    $display("FIGURE window_start_ns %0d", longint'(quiet_start));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    begin
      logic [31:0] status;
      read_status_register(status);
      if (status[15:8] != 8'h00 || !status[STATUS_DRAINED])
        fail($sformatf("idle: STATUS 0x%08h, expected no channel streaming and drained", status));
    end
    check_flags("idle");
  endtask

  // RUN: PARTIAL
  task automatic run_partial();
    int delays [CHANNELS] = '{32'h3A0, 32'h460, 32'h400, 32'h400, 32'h400, 32'h400, 32'h400, 32'h400};
    real steady_start;

    // The streaming channels carry the sustained run's tone, so that the
    // ratio of the two runs' power compares like data.
    tone_mode = 1'b1;
    tone_amplitude = 2000.0;
    tone_step = 32'h1000;
    lead = '{0.0, 0.37, -0.81, 1.25, -1.60, 0.05, 2.40, -0.22};
    quiet_when_invalid = 1'b1;
    configure(64, 0, 32, 64, 8);
    bring_up(8'h03, delays);
    steady_start = $realtime;
    wait_cycles(1500);
    $display("FIGURE window_start_ns %0d", longint'(steady_start));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    check_streaming_status(8'h03);
    check_flags("partial");
  endtask

  // RUN: DELAY UPDATE
  task automatic run_delay_update();
    int start [CHANNELS] = '{32'h3FF, 32'h400, 32'h3FF, 32'h400, 32'h2C0, 32'h117, 32'h000, 32'h7FF};
    int first_update [CHANNELS] = '{32'h400, 32'h3FF, 32'h400, 32'h3FF, 32'h540, 32'h0E9, 32'h7FF, 32'h000};
    int second_update [CHANNELS] = '{32'h3FF, 32'h400, 32'h3FF, 32'h400, 32'h123, 32'h117, 32'h000, 32'h7FF};
    logic [31:0] data;
    logic [95:0] staged;

    configure(64, 0, 32, 64, 8);
    load_delays(first_update);
    bring_up(8'hFF, start);
    wait_cycles(40);

    // First update: wraps up and down in every pair, and full-range steps
    after_pulse(30);
    write_delays(first_update);
    axi_write(BANK_ADDRESS_ADDRESS, 32'h00);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
    staged = bank_word(0);
    axi_expect(BANK_DATA_ADDRESS, staged[31:0]);
    axi_write(DELAY_ADDRESS + 12'h10, 32'h123);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY, 2);
    axi_read(STATUS_ADDRESS, data);
    if (!data[STATUS_APPLY_BUSY])
      fail("delay_update: STATUS apply busy low while an apply is pending");
    axi_read(EVENTS_ADDRESS, data);
    if (!data[EVENT_APPLY_REFUSED])
      fail("delay_update: second apply did not set EVENTS apply refused");
    axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_APPLY_REFUSED);

    // A bank write of a phase in use must be refused while the apply is pending.
    axi_write(BANK_ADDRESS_ADDRESS, 32'hFF);
    axi_write(BANK_DATA_ADDRESS, 32'h0123_4567);
    axi_write(BANK_DATA_ADDRESS + 4, 32'h89AB_CDEF);
    axi_write(BANK_DATA_ADDRESS + 8, 32'h5555_AAAA);
    axi_write(BANK_COMMAND_ADDRESS, BANK_WRITE, 2);
    axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
    staged = bank_word(255);
    axi_expect(BANK_DATA_ADDRESS, staged[31:0]);
    axi_expect(BANK_DATA_ADDRESS + 4, staged[63:32]);
    axi_expect(BANK_DATA_ADDRESS + 8, staged[95:64]);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 200);
    axi_read(STATUS_ADDRESS, data);
    if (data[STATUS_APPLY_BUSY])
      fail("delay_update: STATUS apply busy after the commit");
    wait_cycles(60);

    // Second update: wraps back, the DELAY[4] written after the first apply joins now, and
    // COMMIT_DELAY 0 must commit as 1 and 8 do.
    load_phase(8'h23);
    second_update[4] = 32'h123;
    axi_write(COMMIT_DELAY_ADDRESS, 0);
    after_pulse(30);
    write_delays(second_update);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 200);
    wait_cycles(60);

    // Third update with COMMIT_DELAY 1
    axi_write(COMMIT_DELAY_ADDRESS, 1);
    after_pulse(30);
    write_delays(first_update);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 200);
    for (int id = pending_id - 2; id <= pending_id; id++)
      if (!switch_latency.exists(id))
        fail("delay_update: a commit was not seen on the outputs");
      else if (switch_latency[id] != switch_latency[pending_id - 2])
        fail($sformatf("delay_update: commit %0d cycles after pulse + COMMIT_DELAY, %0d with COMMIT_DELAY 8",
                       switch_latency[id], switch_latency[pending_id - 2]));
    axi_write(COMMIT_DELAY_ADDRESS, 8);
    wait_cycles(100);
    check_flags("delay_update");
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int delays [CHANNELS] = '{default: 32'h400};
    int streams_before [CHANNELS];
    int pulse;
    logic [31:0] data;

    // Unequal link latencies, enable between markers
    common_waveform = 1'b1;
    link_latency = '{20, 26, 31, 37, 42, 48, 54, 60};
    configure(64, 0, 64, 100, 8);
    axi_write(CTRL_ADDRESS, 32'h1);
    load_delays(delays);
    axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID);
    ref_period = 512;
    ref_origin = cycle + 300;
    ref_running = 1'b1;
    frame_origin = ref_origin - 10;
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    for (int c = 0; c < CHANNELS; c++)
      start_link(c, cycle + 2);
    wait_until(frame_origin - 128 + 40);
    note("latency: channels enabled 40 cycles into a frame");
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_commit();
    wait_streaming(8'hFF, 600);
    for (int c = 1; c < CHANNELS; c++)
      if (lock_source[c] != lock_source[0])
        fail($sformatf("latency: model locks channel %0d to source %0d, channel 0 to %0d", c, lock_source[c],
                       lock_source[0]));
    wait_cycles(64);
    for (int e = cycle - 60; e < cycle; e++)
      for (int c = 1; c < CHANNELS; c++)
        if (out_log[e & LOG_MASK][12 * c +: 12] != out_log[e & LOG_MASK][11:0] || !out_valid_log[e & LOG_MASK][c])
          fail($sformatf("latency: channel %0d differs from channel 0 at edge %0d", c, e));
    // The first valid output carries x[TAPS - 1 - CENTRE], taken at the pins at lock + TAPS - 1 - CENTRE.
    for (int c = 0; c < CHANNELS; c++) begin
      int first_valid;
      int residency;
      int beyond;
      first_valid = -1;
      for (int e = release_at[c]; e < release_at[c] + 40 && first_valid < 0; e++)
        if (out_valid_log[e & LOG_MASK][c])
          first_valid = e;
      residency = release_at[c] - lock_edge[c] - 1;
      beyond = first_valid - (lock_edge[c] + TAPS - 1 - CENTRE) - residency - 4;
      note($sformatf("latency: channel %0d, pulse at %0d, marker at %0d, R = %0d, first valid output at %0d", c,
                     arm_pulse[c], lock_edge[c], residency, first_valid));
      note($sformatf("latency: channel %0d leaves %0d cycles beyond R and D", c, beyond));
      if (beyond > 12 || beyond != OUTPUT_LATENCY + 1 + CENTRE)
        fail($sformatf("latency: channel %0d is %0d cycles beyond R and D", c, beyond));
      if (first_valid - arm_pulse[c] != 2 + 100 + OUTPUT_LATENCY + TAPS - 1 + 4)
        fail($sformatf("latency: channel %0d first output %0d cycles after its pulse", c, first_valid - arm_pulse[c]));
    end
    axi_write(EVENTS_ADDRESS, 32'h7F);

    // Markers spread around the pulse; the window skips the split frame
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 40);
    for (int c = 0; c < CHANNELS; c++)
      stop_link(c, cycle + 1);
    wait_cycles(4);
    link_latency = '{30, 33, 36, 39, 42, 45, 48, 50};
    configure(64, 16, 64, 150, 8);
    pulse = next_pulse(cycle + 150);
    frame_origin = pulse - 40;
    for (int c = 0; c < CHANNELS; c++)
      start_link(c, cycle + 2);
    wait_until(pulse - 100);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_until(pulse + 300);
    wait_streaming(8'hFF, 300);
    for (int c = 0; c < CHANNELS; c++) begin
      if (lock_source[c] != frame_origin + 64)
        fail($sformatf("latency: model locks channel %0d to source %0d, expected %0d", c, lock_source[c],
                       frame_origin + 64));
    end
    wait_cycles(40);
    for (int e = cycle - 30; e < cycle; e++)
      for (int c = 1; c < CHANNELS; c++)
        if (out_log[e & LOG_MASK][12 * c +: 12] != out_log[e & LOG_MASK][11:0])
          fail($sformatf("latency: channel %0d differs from channel 0 at edge %0d after the spread markers", c, e));

    // Window edges: markers one cycle before, at the first, at the last and one cycle after the
    // window, mixed so that every partition sees a start and an end case. The settings set
    // every other bit.
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 40);
    for (int c = 0; c < CHANNELS; c++)
      stop_link(c, cycle + 1);
    wait_cycles(4);
    link_latency = '{2, 32'h55 + 2, 3, 32'h55 + 3, 3, 32'h55 + 3, 2, 32'h55 + 2};
    configure(32'h555, 32'h2AA, 32'h55, 32'h313, 8);
    pulse = next_pulse(cycle + 150);
    frame_origin = pulse + 32'h2AA - 1;
    for (int c = 0; c < CHANNELS; c++)
      start_link(c, cycle + 2);
    wait_until(pulse - 100);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_until(pulse + 2 + 32'h313 + 60);
    for (int c = 0; c < CHANNELS; c++)
      if ((state[c] == STREAMING) != (c == 1 || c == 2 || c == 4 || c == 7))
        fail($sformatf("latency: model channel %0d state %s at the window edges", c, state[c].name()));
    check_streaming_status(8'h96);
    axi_write(CTRL_ADDRESS, 32'h1);
    check_flags("window edges");

    // Reference period of 1000 cycles with short link latency
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 40);
    for (int c = 0; c < CHANNELS; c++)
      stop_link(c, cycle + 1);
    wait_cycles(4);
    link_latency = '{2, 3, 4, 5, 2, 3, 4, 5};
    configure(64, 0, 64, 100, 8);
    streams_before = stream_starts;
    pulse = cycle + 120;
    ref_origin = pulse;
    ref_period = 1000;
    frame_origin = pulse + 10;
    for (int c = 0; c < CHANNELS; c++)
      start_link(c, cycle + 2);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_streaming(8'hFF, 400);
    wait_until(pulse + 1000 + 200);
    for (int c = 0; c < CHANNELS; c++)
      if (stream_starts[c] != streams_before[c] + 1)
        fail($sformatf("latency: model channel %0d started %0d streams with the long period", c,
                       stream_starts[c] - streams_before[c]));
    check_streaming_status(8'hFF);
    check_flags("latency");
  endtask

  // RUN: LINK ERRORS
  task automatic run_link_errors();
    int delays [CHANNELS] = '{32'h400, 32'h3C0, 32'h440, 32'h400, 32'h380, 32'h400, 32'h420, 32'h400};
    int pulse;
    int invalid_seen;
    int gap_at;

    configure(64, 0, 32, 64, 8);
    bring_up(8'hFF, delays);
    wait_cycles(30);

    // One-cycle gap on channel 3, two cycles on channel 5
    gap_at = cycle + 10;
    gap_begin[3] = gap_at;
    gap_end[3] = gap_at + 1;
    gap_begin[5] = gap_at;
    gap_end[5] = gap_at + 2;
    wait_cycles(200);
    invalid_seen = 0;
    for (int e = cycle - 190; e < cycle; e++)
      if (!out_valid_log[e & LOG_MASK][3])
        invalid_seen++;
    if (invalid_seen != TAPS)
      fail($sformatf("link_errors: one-cycle gap gave %0d invalid outputs, expected %0d", invalid_seen, TAPS));
    invalid_seen = 0;
    for (int e = cycle - 190; e < cycle; e++)
      if (!out_valid_log[e & LOG_MASK][5])
        invalid_seen++;
    if (invalid_seen != TAPS + 1)
      fail($sformatf("link_errors: two-cycle gap gave %0d invalid outputs, expected %0d", invalid_seen, TAPS + 1));

    // Marker off its place on channel 1, missing marker on channel 2
    extra_marker_count[1] = link_count[1] + 10 + ((link_count[1] % 64 == 54) ? 1 : 0);
    drop_marker_count[2] = (link_count[2] / 64 + 1) * 64;
    wait_cycles(150);
    extra_marker_count[1] = -1;
    drop_marker_count[2] = -1;
    check_flags("marker errors");

    // Idle gaps: channel 6 for one cycle less than the timeout keeps its lock, channel 2 for
    // exactly the timeout re-locks, and channel 4 stops and restarts on the frame grid.
    after_pulse(20);
    stop_link(4, cycle + 2);
    gap_begin[6] = cycle + 2;
    gap_end[6] = cycle + 2 + IDLE_TIMEOUT - 1;
    gap_begin[2] = cycle + 2;
    gap_end[2] = cycle + 2 + IDLE_TIMEOUT;
    wait_cycles(300);
    if (state[4] != ARMED || state[2] != ARMED || state[6] != STREAMING)
      fail("link_errors: model states after the idle gaps");
    start_link(4, cycle + 2);
    wait_streaming(8'h54, 700);
    if (stream_starts[4] != 2 || stream_starts[2] != 2 || stream_starts[6] != 1)
      fail("link_errors: model stream counts after the idle gaps");

    // Channel 7 disabled and re-enabled mid-stream; channel 0 re-armed with no marker in its window
    after_pulse(30);
    axi_write(CTRL_ADDRESS, 32'h7E01);
    suppress_from[0] = cycle + SETTLE + 8;
    suppress_until[0] = next_pulse(cycle) + 120;
    wait_cycles(100);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_until(next_pulse(cycle) + 100);
    if (state[0] != ARMED)
      fail("link_errors: model channel 0 not back to armed after its empty window");
    wait_streaming(8'h81, 900);
    check_flags("window error");

    // Residency R = 0 and 1, then 255 and 256
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 40);
    for (int c = 0; c < CHANNELS; c++)
      stop_link(c, cycle + 1);
    wait_cycles(4);
    link_latency = '{21, 21, 20, 20, 10, 10, 10, 10};
    configure(64, 0, 32, 20, 8);
    pulse = next_pulse(cycle + 100);
    frame_origin = pulse;
    for (int c = 0; c < CHANNELS; c++)
      start_link(c, cycle + 2);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_until(pulse + 100);
    wait_streaming(8'hFC, 200);
    check_streaming_status(8'hFC);
    check_flags("residency 0 and 1");

    axi_write(CTRL_ADDRESS, 32'hF001);
    wait_cycles(SETTLE + 10);
    axi_write(RELEASE_DELAY_ADDRESS, 275);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    pulse = next_pulse(cycle);
    wait_until(pulse + 300);
    wait_streaming(8'hF3, 200);
    check_streaming_status(8'hF3);
    check_flags("residency 255 and 256");

    // RELEASE_DELAY 0 underflows at the pulse itself
    after_pulse(320);
    axi_write(CTRL_ADDRESS, 32'hFE01);
    axi_write(RELEASE_DELAY_ADDRESS, 0);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_until(next_pulse(cycle) + 40);
    check_flags("release delay 0");
  endtask

  // RUN: RESETS
  task automatic core_access_during_reset(input string where);
    logic [31:0] data;
    axi_read(CORRECTION_ADDRESS, data, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY, 2);
    axi_write(BANK_COMMAND_ADDRESS, BANK_READ, 2);
    axi_write(CAPTURE_COMMAND_ADDRESS, 32'h1, 2);
    axi_expect(ID_ADDRESS, ID_VALUE);
    axi_read(STATUS_ADDRESS, data);
    if (!data[STATUS_CORE_RESET])
      fail($sformatf("%s: STATUS core in reset is low during rst_n", where));
  endtask

  // A core read with rst_n asserted some cycles after it starts; it must end, with SLVERR
  // whenever its response comes after the AXI side has seen the reset.
  task automatic core_read_with_reset(input int offset, input int length);
    logic [31:0] data;
    int reset_edge;
    reset_edge = -1;
    fork
      axi_read(CORRECTION_ADDRESS, data, -1);
      begin
        repeat (offset) @(posedge clk);
        #(period_ns * 0.3);
        reset_edge = cycle;
        rst_n = 1'b0;
        #(real'(length) * period_ns);
        rst_n = 1'b1;
      end
    join
    if (read_status != 0)
      fail($sformatf("resets: core read with rst_n at +%0d ended with status %0d", offset, read_status));
    else if (read_response == OKAY && reset_edge >= 0 && read_done > reset_edge + 4)
      fail($sformatf("resets: core read answered OKAY at edge %0d, rst_n asserted after edge %0d", read_done, reset_edge));
    wait_cycles(10);
  endtask

  task automatic core_write_with_reset(input int offset);
    fork
      axi_write(BANK_COMMAND_ADDRESS, BANK_WRITE, -1);
      begin
        repeat (offset) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        #(8.0 * period_ns);
        rst_n = 1'b1;
      end
    join
    if (write_status != 0)
      fail($sformatf("resets: core write with rst_n at +%0d ended with status %0d", offset, write_status));
    wait_cycles(10);
  endtask

  task automatic core_read_with_axi_reset(input int offset, output string ended);
    logic [31:0] data;
    fork
      axi_read(CORRECTION_ADDRESS, data, -1);
      begin
        repeat (offset) @(posedge clk);
        #(period_ns * 0.3);
        axi_aresetn = 1'b0;
        #(8.0 * period_ns);
        axi_aresetn = 1'b1;
      end
    join
    if (read_status == 1)
      fail($sformatf("resets: core read with axi_aresetn at +%0d hung", offset));
    ended = (read_status == 2) ? "A" : (read_response == OKAY) ? "O" : "S";
    wait_cycles(2);
    axi_expect(ID_ADDRESS, ID_VALUE);
  endtask

  // A bank read cut by axi_aresetn. Once the block is disabled the root gate may close, and the
  // next core accesses must still be served with their own data.
  task automatic bank_read_with_axi_reset(input int offset, output string ended);
    logic [95:0] word;
    fork
      axi_write(BANK_COMMAND_ADDRESS, BANK_READ, -1);
      begin
        repeat (offset) @(posedge clk);
        #(period_ns * 0.3);
        axi_aresetn = 1'b0;
        #(8.0 * period_ns);
        axi_aresetn = 1'b1;
      end
    join
    if (write_status == 1)
      fail($sformatf("resets: bank read with axi_aresetn at +%0d hung", offset));
    ended = (write_status == 2) ? "A" : (write_response == OKAY) ? "O" : "S";
    wait_cycles(12);
    axi_expect(CORRECTION_ADDRESS, 32'h0);
    word = bank_word(8'h78);
    axi_write(BANK_ADDRESS_ADDRESS, 32'h78);
    axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
    axi_expect(BANK_DATA_ADDRESS, word[31:0]);
    axi_expect(BANK_DATA_ADDRESS + 8, word[95:64]);
  endtask

  // A bank write issued while rst_n is low must leave the bank as it was.
  task automatic bank_write_in_reset(input int offset);
    to_mid_cycle();
    rst_n = 1'b0;
    wait_cycles(offset);
    axi_write(BANK_COMMAND_ADDRESS, BANK_WRITE, 2);
    wait_cycles(12);
    to_mid_cycle();
    rst_n = 1'b1;
    wait_cycles(12);
  endtask

  // Checks every ready, valid and irq at each axi_clk edge while axi_aresetn is low.
  task automatic hold_axi_reset(input real length);
    bit done;
    done = 1'b0;
    axi_aresetn = 1'b0;
    fork
      begin
        #(length);
        done = 1'b1;
      end
      while (!done) begin
        #1.0;
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)
          fail("resets: AXI ready, valid or irq high during axi_aresetn");
        @(posedge axi_clk or posedge done);
      end
    join
    axi_aresetn = 1'b1;
  endtask

  task automatic run_resets();
    int delays [CHANNELS] = '{32'h400, 32'h3F0, 32'h410, 32'h400, 32'h3E0, 32'h420, 32'h400, 32'h3C0};
    int abandoned [CHANNELS] = '{32'h300, 32'h500, 32'h3FF, 32'h401, 32'h200, 32'h600, 32'h480, 32'h380};
    int fresh [CHANNELS] = '{32'h401, 32'h3FF, 32'h400, 32'h400, 32'h400, 32'h400, 32'h400, 32'h400};
    logic [31:0] data;

    configure(64, 0, 32, 64, 8);
    load_delays(abandoned);
    load_delays(fresh);
    bring_up(8'hFF, delays);
    wait_cycles(50);

    // trst_n alone, mid-traffic; the TAP answers IDCODE in its first cycle after the reset
    @(posedge tck);
    #10.0;
    trst_n = 1'b0;
    #80.0;
    trst_n = 1'b1;
    u_tap.move(1'b0);
    check_idcode("trst_n alone");
    wait_cycles(50);

    // axi_aresetn alone, mid-traffic, with an apply pending
    after_pulse(30);
    write_delays(abandoned);
    axi_write(IRQ_ENABLE_ADDRESS, 32'hFF);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    wait_cycles(20);
    to_mid_cycle();
    hold_axi_reset(8.0 * period_ns);
    @(posedge axi_clk);
    axi_write(FRAME_LENGTH_ADDRESS, 64);
    axi_expect(CTRL_ADDRESS, 32'h0);
    axi_expect(DELAY_ADDRESS, 32'h400);
    axi_expect(EVENTS_ADDRESS, 32'h0);
    axi_expect(IRQ_ENABLE_ADDRESS, 32'h0);
    axi_expect(RELEASE_DELAY_ADDRESS, 32'd64);
    if (irq)
      fail("resets: irq high after axi_aresetn");
    wait_cycles(SETTLE + 60);
    configure(64, 0, 32, 64, 8);
    if (next_pulse(cycle) - cycle < 2 * SETTLE + 20)
      after_pulse(30);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_streaming(8'hFF, 700);
    wait_cycles(100);
    load_delays(fresh);
    axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID);
    after_pulse(30);
    write_delays(fresh);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 200);
    wait_cycles(40);

    // rst_n alone, mid-traffic, arriving while a core read waits
    after_pulse(30);
    core_read_with_reset(1, 200);
    wait_cycles(4);
    to_mid_cycle();
    rst_n = 1'b0;
    wait_cycles(6);
    core_access_during_reset("rst_n alone");
    axi_write(CTRL_ADDRESS, 32'h1);
    to_mid_cycle();
    rst_n = 1'b1;
    begin
      int released;
      released = cycle;
      @(posedge axi_clk);
      axi_read(CORRECTION_ADDRESS, data, -1);
      wait_until(released + 4);
      axi_read(CORRECTION_ADDRESS, data, 0);
    end
    wait_cycles(8);
    axi_read(STATUS_ADDRESS, data);
    if (data[STATUS_CORE_RESET])
      fail("resets: STATUS core in reset after the release of rst_n");
    if (!data[STATUS_BANK_VALID]) begin
      note("resets: bank not valid after rst_n; marked valid again");
      axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID);
    end
    bring_up(8'hFF, delays);
    wait_cycles(100);

    // Minimum lengths alone, with no traffic
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 40);
    core_read_with_reset(1, 8);
    axi_write(DELAY_ADDRESS, 32'h123);
    to_mid_cycle();
    hold_axi_reset(8.0 * period_ns);
    @(posedge axi_clk);
    axi_expect(DELAY_ADDRESS, 32'h400);
    @(posedge tck);
    #10.0;
    trst_n = 1'b0;
    #80.0;
    trst_n = 1'b1;
    u_tap.move(1'b0);
    check_idcode("trst_n at minimum length");

    // rst_n or axi_aresetn in each cycle of a core transfer
    // The sweeps cover each cycle of an undisturbed transfer and one more.
    begin
      string seen;
      int length;
      logic [31:0] value;
      axi_read(CORRECTION_ADDRESS, value);
      length = read_done - read_issued;
      seen = "";
      for (int offset = 0; offset <= length + 1; offset++) begin
        core_read_with_reset(offset, 8);
        seen = {seen, (read_response == OKAY) ? "O" : "S"};
      end
      note($sformatf("resets: core read of %0d cycles, rst_n from +0 to +%0d answered %s (O okay, S slverr)",
                     length, length + 1, seen));
      // Bank writes of garbage to phase 0x77; phase 0x78 must keep its content afterwards.
      load_phase(8'h78);
      axi_write(BANK_ADDRESS_ADDRESS, 32'h77);
      axi_write(BANK_DATA_ADDRESS, 32'hDEAD_BEEF);
      axi_write(BANK_COMMAND_ADDRESS, BANK_WRITE);
      length = write_done - write_issued;
      seen = "";
      for (int offset = 0; offset <= length + 1; offset++) begin
        core_write_with_reset(offset);
        seen = {seen, (write_response == OKAY) ? "O" : "S"};
      end
      note($sformatf("resets: core write of %0d cycles, rst_n from +0 to +%0d answered %s", length, length + 1, seen));
      bank_known[8'h77] = 1'b0;
      axi_write(BANK_ADDRESS_ADDRESS, 32'h78);
      axi_write(BANK_DATA_ADDRESS, 32'h1234_5678);
      wait_cycles(20);
      axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
      begin
        logic [95:0] word;
        word = bank_word(8'h78);
        axi_expect(BANK_DATA_ADDRESS, word[31:0]);
        axi_expect(BANK_DATA_ADDRESS + 4, word[63:32]);
      end
      to_mid_cycle();
      hold_axi_reset(8.0 * period_ns);
      axi_expect(ID_ADDRESS, ID_VALUE);
      wait_cycles(2);
      axi_read(CORRECTION_ADDRESS, value);
      length = read_done - read_issued;
      seen = "";
      for (int offset = 0; offset <= length + 1; offset++) begin
        string ended;
        core_read_with_axi_reset(offset, ended);
        seen = {seen, ended};
      end
      note($sformatf("resets: core read of %0d cycles, axi_aresetn from +0 to +%0d ended %s (A aborted by the reset)",
                     length, length + 1, seen));

      // The same for a bank read with the block disabled, so that only the access holds the root gate open
      axi_write(CTRL_ADDRESS, 32'h0);
      wait_cycles(SETTLE);
      axi_write(BANK_ADDRESS_ADDRESS, 32'h78);
      axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
      length = write_done - write_issued;
      seen = "";
      for (int offset = 0; offset <= length + 1; offset++) begin
        string ended;
        axi_write(BANK_ADDRESS_ADDRESS, 32'h78);
        bank_read_with_axi_reset(offset, ended);
        seen = {seen, ended};
      end
      note($sformatf("resets: bank read of %0d cycles, axi_aresetn from +0 to +%0d ended %s", length, length + 1, seen));

      // Bank writes of garbage to phase 0x79 issued in the first cycles of a core reset
      load_phase(8'h79);
      axi_write(BANK_DATA_ADDRESS, 32'hDEAD_BEEF);
      axi_write(BANK_DATA_ADDRESS + 8, 32'h0F0F_0F0F);
      for (int offset = 0; offset < 4; offset++)
        bank_write_in_reset(offset);
      axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
      begin
        logic [95:0] word;
        word = bank_word(8'h79);
        axi_expect(BANK_DATA_ADDRESS, word[31:0]);
        axi_expect(BANK_DATA_ADDRESS + 8, word[95:64]);
      end
    end

    // A single pulse at each cycle just after the release of rst_n arms every channel or none.
    // The release cycle itself is not specified, so only that agreement is checked here.
    configure(64, 0, 64, 80, 8);
    axi_write(CTRL_ADDRESS, 32'hFF01);
    for (int c = 0; c < CHANNELS; c++)
      start_link(c, cycle + 2);
    monitor_on = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      int released;
      logic [7:0] streaming_seen;
      to_mid_cycle();
      rst_n = 1'b0;
      #(8.0 * period_ns);
      rst_n = 1'b1;
      released = cycle + 1;
      ref_period = 4000;
      ref_origin = released + offset;
      streaming_seen = 8'h00;
      while (cycle < released + offset + 2 + 80 + 40) begin
        @(negedge clk);
        if (out_valid != 8'h00 && out_valid != 8'hFF)
          fail($sformatf("resets: pulse %0d cycles after the release of rst_n armed channels 0x%02h only", offset, out_valid));
        streaming_seen |= out_valid;
      end
      note($sformatf("resets: pulse %0d cycles after the release of rst_n, outputs 0x%02h", offset, streaming_seen));
    end
    axi_write(CTRL_ADDRESS, 32'h1);
    ref_running = 1'b0;
    ref_period = 512;
    wait_cycles(SETTLE + LINE_LENGTH + 20);
    monitor_on = 1'b1;

    // All three together at their minimum lengths, then a full bring-up
    to_mid_cycle();
    reset_all_minimum();
    wait_cycles(10);
    axi_expect(ID_ADDRESS, ID_VALUE);
    u_tap.move(1'b0);
    check_idcode("all resets together");
    configure(64, 0, 32, 64, 8);
    axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID);
    bring_up(8'hFF, delays);
    wait_cycles(100);
    check_flags("resets");
  endtask

  // RUN: REGISTERS
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } register_t;

  task automatic run_registers();
    register_t read_write [] = '{
      '{CTRL_ADDRESS, 32'h0, 32'h0000_FF01},
      '{IRQ_ENABLE_ADDRESS, 32'h0, 32'h0000_00FF},
      '{FRAME_LENGTH_ADDRESS, 32'd64, 32'h0000_0FFF},
      '{WINDOW_START_ADDRESS, 32'd0, 32'h0000_0FFF},
      '{WINDOW_LENGTH_ADDRESS, 32'd32, 32'h0000_00FF},
      '{RELEASE_DELAY_ADDRESS, 32'd64, 32'h0000_0FFF},
      '{COMMIT_DELAY_ADDRESS, 32'd8, 32'h0000_00FF},
      '{DELAY_ADDRESS, 32'h400, 32'h0000_07FF},
      '{DELAY_ADDRESS + 12'h1C, 32'h400, 32'h0000_07FF},
      '{TONE_STEP_ADDRESS, 32'h1000, 32'h0000_FFFF},
      '{CAL_SCALE_ADDRESS, 32'h1000, 32'h0007_FFFF},
      '{BANK_ADDRESS_ADDRESS, 32'h0, 32'h0000_00FF},
      '{BANK_DATA_ADDRESS, 32'h0, 32'hFFFF_FFFF},
      '{BANK_DATA_ADDRESS + 12'h4, 32'h0, 32'hFFFF_FFFF},
      '{BANK_DATA_ADDRESS + 12'h8, 32'h0, 32'hFFFF_FFFF},
      '{CAPTURE_ADDRESS_ADDRESS, 32'h0, 32'h0000_00FF}
    };
    logic [11:0] read_only [] = '{ID_ADDRESS, STATUS_ADDRESS, CORRECTION_ADDRESS, CORRECTION_ADDRESS + 12'h1C,
                                  CAPTURE_DATA_ADDRESS, CAPTURE_DATA_ADDRESS + 12'hC};
    logic [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h08C, 12'h0A4, 12'h0AC, 12'h0B8,
                                 12'h0D0, 12'h0D4, 12'h0FC, 12'h100, 12'h400, 12'hFFC};
    logic [11:0] unaligned [] = '{12'h005, 12'h042, 12'h063, 12'h081, 12'h0A1};
    int delays [CHANNELS] = '{32'h400, 32'h3F0, 32'h410, 32'h400, 32'h3E0, 32'h420, 32'h400, 32'h3C0};
    int update [CHANNELS] = '{32'h401, 32'h3EF, 32'h411, 32'h401, 32'h3E1, 32'h421, 32'h401, 32'h3C1};
    logic [31:0] data;
    logic [31:0] status;
    int issued;
    int first;
    int apply_id;

    // Reset values, read-write fields, read-only and unmapped addresses
    quiet_when_invalid = 1'b1;
    axi_expect(ID_ADDRESS, ID_VALUE);
    axi_expect(STATUS_ADDRESS, 32'h0000_0040);
    axi_expect(CHANNEL_FLAGS_ADDRESS, 32'h0);
    axi_expect(EVENTS_ADDRESS, 32'h0);
    for (int c = 0; c < CHANNELS; c++)
      axi_expect(CORRECTION_ADDRESS + 12'(4 * c), 32'h0);
    for (int k = 0; k < 4; k++)
      axi_expect(CAPTURE_DATA_ADDRESS + 12'(4 * k), 32'h0);
    foreach (read_write[i]) begin
      axi_expect(read_write[i].address, read_write[i].reset_value);
      axi_write(read_write[i].address, 32'hFFFF_FFFF);
      axi_expect(read_write[i].address, read_write[i].writable);
      axi_write(read_write[i].address, 32'hA5A5_5A5A);
      axi_expect(read_write[i].address, 32'hA5A5_5A5A & read_write[i].writable);
      axi_write(read_write[i].address, read_write[i].reset_value);
    end
    foreach (read_only[i]) begin
      axi_read(read_only[i], data);
      axi_write(read_only[i], ~data, 2);
      axi_expect(read_only[i], data);
    end
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, 2);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 2);
    end
    foreach (unaligned[i]) begin
      axi_read(unaligned[i], data, 2);
      axi_write(unaligned[i], 32'hFFFF_FFFF, 2);
    end
    axi_expect(CTRL_ADDRESS, 32'h0);
    axi_expect(DELAY_ADDRESS, 32'h400);
    axi_expect(STATUS_ADDRESS, 32'h0000_0040);

    // Byte strobes on read-write registers, and a command without WSTRB[0]
    axi_write(DELAY_ADDRESS + 12'h8, 32'hFFFF_FFAB, 0, 4'b0001);
    axi_expect(DELAY_ADDRESS + 12'h8, 32'h4AB);
    axi_write(DELAY_ADDRESS + 12'h8, 32'hFFFF_02FF, 0, 4'b0010);
    axi_expect(DELAY_ADDRESS + 12'h8, 32'h2AB);
    axi_write(DELAY_ADDRESS + 12'h8, 32'h400);
    axi_write(CAL_SCALE_ADDRESS, 32'h0005_1234, 0, 4'b0100);
    axi_expect(CAL_SCALE_ADDRESS, 32'h0005_1000);
    axi_write(CAL_SCALE_ADDRESS, 32'h0000_1000);
    axi_write(CTRL_ADDRESS, 32'h0000_A5FF, 0, 4'b0010);
    axi_expect(CTRL_ADDRESS, 32'h0000_A500);
    axi_write(CTRL_ADDRESS, 32'h0000_0001, 0, 4'b0001);
    axi_expect(CTRL_ADDRESS, 32'h0000_A501);
    axi_write(CTRL_ADDRESS, 32'h0);
    axi_write(CTRL_ADDRESS, 32'h1);

    // Refused commands on an empty block
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_ADD_CORRECTIONS, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE, 2);
    load_phase(0);
    axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID);
    axi_expect(STATUS_ADDRESS, 32'h0000_0060, 32'h0000_00FF);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY, 0, 4'b1110);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY | COMMAND_CAPTURE, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE | COMMAND_CORRELATE, 2);
    axi_expect(STATUS_ADDRESS, 32'h0, 32'hE);
    axi_expect(EVENTS_ADDRESS, 32'h0);

    // Interrupt and W1C on EVENTS and CHANNEL_FLAGS
    axi_write(IRQ_ENABLE_ADDRESS, 32'h1 << EVENT_APPLY_DONE);
    ref_period = 512;
    ref_origin = cycle + 150;
    ref_running = 1'b1;
    frame_origin = ref_origin;
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE, 2);
    wait_commit();
    wait_cycles(20);
    if (!irq)
      fail("registers: irq low with apply done enabled");
    axi_write(EVENTS_ADDRESS, 32'h0);
    axi_expect(EVENTS_ADDRESS, (32'h1 << EVENT_APPLY_DONE) | (32'h1 << EVENT_REFERENCE_PULSE));
    axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_APPLY_DONE);
    axi_expect(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
    wait_cycles(4);
    if (irq)
      fail("registers: irq high after clearing apply done");
    axi_write(CTRL_ADDRESS, 32'h0101);
    axi_write(IRQ_ENABLE_ADDRESS, 32'h40);
    wait_until(next_pulse(cycle) + 80);
    if (!irq)
      fail("registers: irq low with a window error and the channel flag enable");
    axi_read(CHANNEL_FLAGS_ADDRESS, data);
    if (data != (32'h1 << FLAG_WINDOW))
      fail($sformatf("registers: CHANNEL_FLAGS 0x%08h after an empty window", data));
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 10);
    axi_write(CHANNEL_FLAGS_ADDRESS, 32'h0);
    axi_expect(CHANNEL_FLAGS_ADDRESS, 32'h1 << FLAG_WINDOW);
    axi_write(CHANNEL_FLAGS_ADDRESS, 32'h1 << FLAG_WINDOW);
    axi_expect(CHANNEL_FLAGS_ADDRESS, 32'h0);
    model_flags = 32'h0;
    wait_cycles(4);
    if (irq)
      fail("registers: irq high after clearing the channel flag");
    axi_write(IRQ_ENABLE_ADDRESS, 32'h0);

    // Traffic
    quiet_when_invalid = 1'b0;
    load_delays(update);
    bring_up(8'hFF, delays);

    // AXI read and write in the same cycle, both to core resources and to plain registers
    fork
      axi_write(CTRL_ADDRESS, 32'hFF01);
      axi_expect(ID_ADDRESS, ID_VALUE);
    join
    axi_write(BANK_ADDRESS_ADDRESS, 32'h0);
    fork
      axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
      axi_expect(CORRECTION_ADDRESS, 32'h0);
    join

    // Capture and commit interlock, with a bank read and a capture-buffer read while busy
    wait_until(next_pulse(cycle) - 140);
    issued = cycle;
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE);
    axi_write(CAPTURE_COMMAND_ADDRESS, 32'h1, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE, 2);
    write_delays(update);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    apply_id = pending_id;
    axi_write(BANK_ADDRESS_ADDRESS, update[1] & 8'hFF);
    axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
    begin
      logic [95:0] word;
      word = bank_word(update[1] & 8'hFF);
      axi_expect(BANK_DATA_ADDRESS, word[31:0]);
      axi_expect(BANK_DATA_ADDRESS + 4, word[63:32]);
      axi_expect(BANK_DATA_ADDRESS + 8, word[95:64]);
    end
    axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID, -1);
    axi_write(IRQ_ENABLE_ADDRESS, 32'h1 << EVENT_CAPTURE_DONE);
    if (irq)
      fail("registers: irq high before the capture is done");
    begin
      bit seen;
      poll_event(EVENT_CAPTURE_DONE, 600, seen);
      wait_cycles(4);
      if (!seen || !irq)
        fail("registers: capture done without irq");
    end
    axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_CAPTURE_DONE);
    wait_cycles(4);
    if (irq)
      fail("registers: irq high after clearing capture done");
    axi_write(IRQ_ENABLE_ADDRESS, 32'h0);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 200);
    locate_capture(issued, first);
    if (first >= 0 && switch_edge.exists(apply_id) && switch_edge[apply_id] >= 0 && switch_edge[apply_id] <= first + 255)
      fail($sformatf("registers: commit at launch edge %0d inside the capture ending at %0d", switch_edge[apply_id],
                     first + 255));
    if (first >= 0 && capture_should_fail(first, 8'hFF))
      fail("registers: capture window holds invalid outputs");
    axi_expect(STATUS_ADDRESS, 32'h0, 32'h1 << STATUS_CAPTURE_FAILED);

    // Block enable cleared mid-stream; core accesses are still answered
    axi_write(CTRL_ADDRESS, 32'hFF00);
    wait_cycles(SETTLE + LINE_LENGTH + 40);
    read_status_register(status);
    if (!status[STATUS_DRAINED] || status[15:8] != 8'h00)
      fail($sformatf("registers: STATUS 0x%08h after block disable", status));
    axi_write(BANK_ADDRESS_ADDRESS, delays[2] & 8'hFF);
    axi_write(BANK_COMMAND_ADDRESS, BANK_READ);
    begin
      logic [95:0] word;
      word = bank_word(delays[2] & 8'hFF);
      axi_expect(BANK_DATA_ADDRESS, word[31:0]);
    end
    axi_read(CORRECTION_ADDRESS, data, 0);
    read_capture_entry(0, captured[0]);
    if (captured[0] != out_log[first & LOG_MASK])
      fail("registers: capture word 0 read with the block disabled differs");
    if (out_valid_log[(cycle - 1) & LOG_MASK] != 0)
      fail("registers: output valid after block disable");

    // Work started with the block disabled still completes
    after_pulse(30);
    write_delays(delays);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE);
    expect_event(EVENT_CORRELATE_DONE, 4000);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 600);
    for (int c = 0; c < CHANNELS; c++)
      axi_expect(CORRECTION_ADDRESS + 12'(4 * c), 32'h8000_0000, 32'h8000_0000);
    check_flags("registers");
  endtask

  // RUN: CALIBRATION
  task automatic run_calibration();
    int delays [CHANNELS] = '{default: 32'h400};
    int corrected [CHANNELS];
    int issued;
    int first;
    logic [31:0] data;
    bit seen;

    tone_mode = 1'b1;
    tone_amplitude = 2000.0;
    lead = '{0.0, 0.75, -1.30, 2.10, -0.40, 1.02, -2.50, 0.33};
    configure(64, 0, 32, 64, 8);

    // 17 tone periods in 256 samples; the odd step reaches every entry of the sine table.
    tone_step = 32'h1100;
    axi_write(TONE_STEP_ADDRESS, tone_step);
    axi_write(CAL_SCALE_ADDRESS, (1 << 24) / tone_step);
    bring_up(8'hFF, delays);
    axi_write(COMMAND_ADDRESS, COMMAND_ADD_CORRECTIONS, 2);
    wait_cycles(20);

    // Capture and correlate
    issued = cycle;
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE);
    expect_event(EVENT_CAPTURE_DONE, 600);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE);
    axi_expect(STATUS_ADDRESS, 32'h1 << STATUS_CORRELATE_BUSY, 32'h1 << STATUS_CORRELATE_BUSY);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE, 2);
    axi_write(CAPTURE_COMMAND_ADDRESS, 32'h1, 2);
    expect_event(EVENT_CORRELATE_DONE, 4000);
    locate_capture(issued, first);
    if (first < 0)
      return;
    check_corrections(first, "calibration");

    // Add with saturation at both ends
    axi_write(DELAY_ADDRESS + 12'hC, 32'h7F0);
    axi_write(DELAY_ADDRESS + 12'h18, 32'h100);
    axi_write(COMMAND_ADDRESS, COMMAND_ADD_CORRECTIONS);
    wait_cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      int expected;
      expected = int'(delay_image[c]) + rtl_correction[c];
      if (expected < 0)
        expected = 0;
      if (expected > 32'h7FF)
        expected = 32'h7FF;
      axi_read(DELAY_ADDRESS + 12'(4 * c), data);
      if (data != expected)
        fail($sformatf("calibration: DELAY[%0d] = 0x%03h after add_corrections, expected 0x%03h", c, data, expected));
      delay_image[c] = data;
    end
    axi_read(EVENTS_ADDRESS, data);
    if (!data[EVENT_SATURATED])
      fail("calibration: correction saturated not set");
    axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_SATURATED);

    // Land the corrections and measure what is left
    for (int c = 0; c < CHANNELS; c++) begin
      corrected[c] = 32'h400 + rtl_correction[c];
      if (corrected[c] < 0 || corrected[c] > 32'h7FF)
        fail("calibration: correction out of range");
    end
    load_delays(corrected);
    after_pulse(30);
    write_delays(corrected);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 200);
    wait_cycles(300);
    for (int c = 1; c < CHANNELS; c++) begin
      real left;
      left = model_correction(c, 0, cycle - 260, tone_step, int'(cal_scale_image[15:0]));
      note($sformatf("calibration: channel %0d residual skew %0.2f / 256 sample", c, left));
      if (magnitude(left) > 3.0)
        fail($sformatf("calibration: channel %0d residual skew %0.2f / 256 sample after corrections", c, left));
    end

    // A capture with a gap on channel 6 fails, and correlation refuses it
    gap_begin[6] = cycle + 20;
    gap_end[6] = cycle + 23;
    issued = cycle;
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE);
    poll_event(EVENT_CAPTURE_DONE, 600, seen);
    if (!seen)
      fail("calibration: capture over a gap never done");
    axi_read(EVENTS_ADDRESS, data);
    if (!data[EVENT_CAPTURE_FAILED])
      fail("calibration: capture over a gap not marked failed");
    axi_read(STATUS_ADDRESS, data);
    if (!data[STATUS_CAPTURE_FAILED])
      fail("calibration: STATUS last capture failed low");
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE, 2);
    axi_write(EVENTS_ADDRESS, 32'h7F);

    // The accepted capture has cleared the corrections' valid bits.
    for (int c = 0; c < CHANNELS; c++)
      axi_expect(CORRECTION_ADDRESS + 12'(4 * c), 32'h0, 32'h8000_0000);
    axi_write(COMMAND_ADDRESS, COMMAND_ADD_CORRECTIONS, 2);

    // Weak tone of one period in 255 samples, with leads an eighth of a period apart. The sums
    // stay far below full scale, and samples 252 to 255 sit just below a table step.
    tone_amplitude = 10.0;
    tone_step = 32'h0101;
    lead = '{0.0, 32.3, 64.6, 96.9, 129.2, 161.5, 193.8, 226.1};
    axi_write(TONE_STEP_ADDRESS, tone_step);
    axi_write(CAL_SCALE_ADDRESS, (1 << 24) / tone_step);
    wait_cycles(300);
    issued = cycle;
    axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE);
    expect_event(EVENT_CAPTURE_DONE, 600);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE);
    expect_event(EVENT_CORRELATE_DONE, 4000);
    locate_capture(issued, first);
    if (first >= 0)
      check_corrections(first, "weak tone");

    // The same capture correlated eight table steps off the tone, where the sums nearly cancel
    axi_write(TONE_STEP_ADDRESS, 32'h0901);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE);
    expect_event(EVENT_CORRELATE_DONE, 4000);
    if (first >= 0)
      check_corrections(first, "off the tone");
    check_flags("calibration");

    // A core reset with the block disabled and drained clears the corrections and the capture
    // state. STATUS is read first, as no core access has opened the root gate yet.
    axi_write(CTRL_ADDRESS, 32'h0);
    wait_cycles(SETTLE + LINE_LENGTH + 20);
    to_mid_cycle();
    rst_n = 1'b0;
    #(8.0 * period_ns);
    rst_n = 1'b1;
    wait_cycles(8);
    axi_expect(STATUS_ADDRESS, 32'h0, 32'h0000_FFBE);
    for (int c = 0; c < CHANNELS; c++)
      axi_expect(CORRECTION_ADDRESS + 12'(4 * c), 32'h0);
    axi_expect(STATUS_ADDRESS, 32'h0, 32'h0000_FFBE);
    axi_write(COMMAND_ADDRESS, COMMAND_ADD_CORRECTIONS, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE, 2);
  endtask

  // RUN: BIST
  task automatic bist_status(output logic [9:0] value);
    logic [63:0] raw;
    tap_read(IR_MBIST_STAT, 10, raw);
    value = raw[9:0];
  endtask

  task automatic bist_wait_done(input int timeout, output logic [9:0] value);
    int limit;
    limit = cycle + timeout;
    bist_status(value);
    while (!value[0] && cycle < limit)
      bist_status(value);
    if (!value[0])
      fail("bist: done not set in time");
  endtask

  // TEST MODE CHECK
  // A change after time zero fails while clk, axi_clk or tck is high, and at an edge of any of them,
  // because the simulator may order the two either way.
  realtime clock_moved = -1.0;
  realtime test_mode_moved = -1.0;

  always @(clk or axi_clk or tck) begin
    clock_moved = $realtime;
    if ($realtime > 0 && $realtime == test_mode_moved) begin
      fail($sformatf("test_mode changed to %b at an edge of clk, axi_clk or tck", test_mode));
      test_mode_moved = -1.0;
    end
  end

  always @(test_mode)
    if ($realtime > 0) begin
      if (clk !== 1'b0 || axi_clk !== 1'b0 || tck !== 1'b0)
        fail($sformatf("test_mode changed to %b with clk %b, axi_clk %b and tck %b, not all low", test_mode,
                       clk, axi_clk, tck));
      else if ($realtime == clock_moved)
        fail($sformatf("test_mode changed to %b at an edge of clk, axi_clk or tck", test_mode));
      else
        test_mode_moved = $realtime;
    end

  // Switches test_mode while clk, axi_clk and tck are all low, so the clock muxes make no short pulse.
  task automatic select_test_clock(input logic value);
    @(negedge tck);
    @(negedge clk);
    #(period_ns * 0.1);
    while (clk || axi_clk || tck) begin
      if (tck)
        @(negedge tck);
      @(negedge clk);
      #(period_ns * 0.1);
    end
    test_mode = value;
  endtask

  task automatic run_bist();
    int delays [CHANNELS] = '{32'h400, 32'h3C0, 32'h440, 32'h400, 32'h400, 32'h400, 32'h400, 32'h400};
    logic [63:0] value;
    logic [3:0] captured_ir;
    logic [9:0] status_bits;
    logic [9:0] again;
    logic [31:0] data;

    // IDCODE after reset, then through the instruction, then BYPASS
    u_tap.move(1'b0);
    check_idcode("bist: IDCODE after reset");
    u_tap.shift_ir(IR_IDCODE, captured_ir);
    check_idcode("bist: IDCODE instruction");
    u_tap.shift_ir(IR_BYPASS, captured_ir);
    u_tap.shift_dr(9, 64'h0B5, value);
    if (value[8:0] != 9'h16A)
      fail($sformatf("bist: BYPASS shifted out 0x%03h, expected 0x16A", value[8:0]));
    u_tap.shift_ir(4'b0110, captured_ir);
    u_tap.shift_dr(9, 64'h0B5, value);
    if (value[8:0] != 9'h16A)
      fail($sformatf("bist: unused instruction shifted out 0x%03h, expected BYPASS", value[8:0]));
    u_tap.shift_ir_paused(IR_IDCODE);
    u_tap.shift_dr_paused(32, 64'h0, value);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("bist: IDCODE through Pause-DR 0x%08h", value[31:0]));
    u_tap.shift_ir_paused(IR_BYPASS);
    u_tap.shift_dr_paused(9, 64'h0B5, value);
    if (value[8:0] != 9'h16A)
      fail($sformatf("bist: BYPASS through Pause-DR shifted out 0x%03h", value[8:0]));

    // With test_mode high the core runs from tck, and a start with channels enabled is refused there too.
    axi_write(CTRL_ADDRESS, 32'hFF01);
    wait_cycles(SETTLE + 8);
    select_test_clock(1'b1);
    tap_write(IR_MBIST_CTRL, 1, 64'h1);
    repeat (6)
      @(posedge tck);
    bist_status(status_bits);
    if (!status_bits[1] || status_bits[0])
      fail($sformatf("bist: status 0x%03h after a start in test mode with channels enabled", status_bits));
    tap_write(IR_MBIST_CTRL, 1, 64'h0);
    repeat (6)
      @(posedge tck);
    select_test_clock(1'b0);
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 8);

    // A start while streaming is refused and traffic goes on
    configure(64, 0, 32, 64, 8);
    bring_up(8'hFF, delays);
    tap_write(IR_MBIST_CTRL, 1, 64'h1);
    wait_cycles(100);
    bist_status(status_bits);
    if (!status_bits[1] || status_bits[0])
      fail($sformatf("bist: status 0x%03h after a start while streaming", status_bits));
    axi_read(STATUS_ADDRESS, data);
    if (data[STATUS_BIST_RUNNING])
      fail("bist: STATUS BIST running after a refused start");
    tap_write(IR_MBIST_CTRL, 1, 64'h0);
    wait_cycles(100);

    // A full run with everything stopped
    axi_write(CTRL_ADDRESS, 32'h1);
    for (int c = 0; c < CHANNELS; c++)
      stop_link(c, cycle + 2);
    wait_cycles(SETTLE + LINE_LENGTH + 40);
    axi_read(STATUS_ADDRESS, data);
    if (!data[STATUS_DRAINED])
      fail("bist: block not drained before the run");
    // The request is shifted in and held in Pause-DR; the run must wait for Update-DR.
    begin
      bit ignored;
      u_tap.shift_ir(IR_MBIST_CTRL, captured_ir);
      u_tap.move(1'b1);
      u_tap.move(1'b0);
      u_tap.move(1'b0);
      u_tap.step(1'b1, 1'b1, ignored);
      repeat (8)
        u_tap.move(1'b0);
      axi_read(STATUS_ADDRESS, data);
      if (data[STATUS_BIST_RUNNING])
        fail("bist: run started before Update-DR");
      u_tap.move(1'b1);
      u_tap.move(1'b1);
      u_tap.move(1'b0);
    end
    wait_cycles(60);
    axi_read(STATUS_ADDRESS, data);
    if (!data[STATUS_BIST_RUNNING])
      fail("bist: STATUS BIST running low during a run");
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY, 2);
    axi_write(BANK_COMMAND_ADDRESS, BANK_READ, 2);
    axi_write(CAPTURE_COMMAND_ADDRESS, 32'h1, 2);
    for (int p = 0; p < 256; p++)
      bank_known[p] = 1'b0;
    bist_wait_done(30000, status_bits);
    bist_status(again);
    if (status_bits[9:1] != 9'h0 || again != status_bits)
      fail($sformatf("bist: status 0x%03h then 0x%03h after a clean run", status_bits, again));
    note($sformatf("bist: run done with status 0x%03h", status_bits));
    tap_write(IR_MBIST_CTRL, 1, 64'h0);
    wait_cycles(20);
    bist_status(status_bits);
    if (status_bits[0])
      fail("bist: done still set after the request was cleared");
    axi_read(STATUS_ADDRESS, data);
    if (data[STATUS_BIST_RUNNING] || data[STATUS_BANK_VALID])
      fail($sformatf("bist: STATUS 0x%08h after the run", data));
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY, 2);
    axi_write(COMMAND_ADDRESS, COMMAND_CORRELATE, 2);

    // A TAP reset ends a run
    tap_write(IR_MBIST_CTRL, 1, 64'h1);
    wait_cycles(400);
    axi_read(STATUS_ADDRESS, data);
    if (!data[STATUS_BIST_RUNNING])
      fail("bist: second run not started");
    @(posedge tck);
    #10.0;
    trst_n = 1'b0;
    #80.0;
    trst_n = 1'b1;
    wait_cycles(40);
    axi_read(STATUS_ADDRESS, data);
    if (data[STATUS_BIST_RUNNING])
      fail("bist: run still going after trst_n");
    u_tap.move(1'b0);
    check_idcode("bist: IDCODE after trst_n");
    bist_status(status_bits);
    if (status_bits[0])
      fail("bist: done set after a run ended by trst_n");
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY, 2);

    // Reload, mark valid, and stream again
    bring_up(8'hFF, delays);
    wait_cycles(200);
    check_flags("bist");
  endtask

  // RUN: BIST FAULTS
  // The SRAM models plant the n-th fault of +sram_fault in the n-th BIST run
  // (see tb/models/sram_fault.sv). Each run must fail on that macro's bit of
  // MBIST_STAT alone.
  function automatic void split_text(string text, byte separator, ref string parts [$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
  endfunction

  // MBIST_STAT bit of the macro that a fault names, -1 for none
  function automatic int fault_flag(string fault);
    string words [$];
    string place;
    split_text(fault, ".", words);
    place = "";
    foreach (words[i]) begin
      if (words[i].len() >= 4 && (words[i].substr(0, 3) == "cell" || words[i].substr(0, 3) == "read"
                                  || words[i].substr(0, 3) == "coup"))
        break;
      place = (i == 0) ? words[i] : {place, ".", words[i]};
    end
    for (int pair = 0; pair < PAIRS; pair++)
      for (int c = 0; c < 2; c++)
        if (place == $sformatf("pair%0d.channel%0d", pair, c))
          return 2 + pair;
    for (int m = 0; m < 2; m++) begin
      if (place == $sformatf("coefficient_bank.macro%0d", m))
        return 6 + m;
      if (place == $sformatf("buffer.macro%0d", m))
        return 8 + m;
    end
    return -1;
  endfunction

  task automatic bist_checked_run(input logic [9:0] expected, input string where);
    logic [9:0] status_bits;
    logic [9:0] again;
    tap_write(IR_MBIST_CTRL, 1, 64'h1);
    bist_wait_done(12000, status_bits);
    bist_status(again);
    if (status_bits != expected || again != status_bits)
      fail($sformatf("bist_faults: %s: status 0x%03h then 0x%03h, expected 0x%03h", where, status_bits, again,
                     expected));
    else
      note($sformatf("bist_faults: %s: status 0x%03h", where, status_bits));
    tap_write(IR_MBIST_CTRL, 1, 64'h0);
    wait_cycles(20);
    bist_status(status_bits);
    if (status_bits[0])
      fail($sformatf("bist_faults: %s: done still set after the request was cleared", where));
  endtask

  task automatic run_bist_faults();
    int delays [CHANNELS] = '{default: 32'h400};
    string list;
    string faults [$];

    if (!$value$plusargs("sram_fault=%s", list)) begin
      fail("bist_faults: no +sram_fault list");
      return;
    end
    split_text(list, "-", faults);
    u_tap.move(1'b0);
    axi_write(CTRL_ADDRESS, 32'h1);
    wait_cycles(SETTLE + 8);

    foreach (faults[n]) begin
      int flag;
      flag = fault_flag(faults[n]);
      if (flag < 0)
        fail($sformatf("bist_faults: fault '%s' names no macro", faults[n]));
      else
        bist_checked_run(10'h001 | (10'h001 << flag), faults[n]);
    end

    // Streaming between two runs leaves traffic data in every lane buffer and
    // on its read port, which a BIST access outside the march would compare.
    for (int p = 0; p < 256; p++)
      bank_known[p] = 1'b0;
    configure(64, 0, 32, 64, 8);
    bring_up(8'hFF, delays);
    wait_cycles(300);
    axi_write(CTRL_ADDRESS, 32'h1);
    for (int c = 0; c < CHANNELS; c++)
      stop_link(c, cycle + 2);
    wait_cycles(SETTLE + LINE_LENGTH + 40);
    bist_checked_run(10'h001, "clean run after traffic");
  endtask

  // RUN: DRAIN
  // Each channel streams alone and is disabled. STATUS drained must rise
  // max(TAPS + 3 - D, TAPS - 3, 2) edges after the launch edge of the
  // channel's last valid output, and a STATUS read whose data is taken at
  // edge X shows the value after edge X - 1. The AXI clock takes every other
  // edge, so a read can land either on the edge before the first that shows
  // drained or on that edge itself, and each channel is drained once for each
  // case.
  int disable_latency [CHANNELS];   // disable write issued to the last read, from the first pass

  function automatic int drained_after(int offset);
    int edges;
    edges = TAPS + 3 - offset;
    if (edges < TAPS - 3)
      edges = TAPS - 3;
    if (edges < 2)
      edges = 2;
    return edges;
  endfunction

  // Waits for a falling edge of clk that follows a rising edge of axi_clk.
  task automatic to_axi_edge();
    @(negedge clk);
    while (!axi_clk)
      @(negedge clk);
  endtask

  // Disables channel c at a falling edge after an AXI edge, so that the write
  // always meets the same AXI phase, then checks STATUS drained against the
  // channel's last valid output. With stop_read >= 0 the link ends so that
  // the read at that edge is the channel's last valid one.
  task automatic drain_checked(input int c, input int offset, input int issue_at, input int stop_read,
                               output bit below);
    int issued;
    int last_output;
    int bound;
    int target;
    int axi_edge;
    int sampled;
    logic [31:0] data;

    below = 1'b0;
    if (stop_read >= 0)
      stop_link(c, lock_edge[c] + stop_read + 1 - release_at[c]);
    wait_until(issue_at);
    if (!axi_clk)
      fail("drain: disable planned away from an AXI edge");
    issued = cycle;
    axi_write(CTRL_ADDRESS, 32'h1);
    while (out_valid[c] && cycle < issued + 200)
      @(negedge clk);
    last_output = -1;
    for (int e = cycle - 1; e > issued && last_output < 0; e--)
      if (out_valid_log[e & LOG_MASK][c])
        last_output = e;
    if (last_output < 0 || out_valid[c]) begin
      fail($sformatf("drain: channel %0d output did not end after the disable", c));
      return;
    end
    if (stop_read < 0)
      disable_latency[c] = last_output - OUTPUT_LATENCY - offset - issued;
    else if (last_output != stop_read + offset + OUTPUT_LATENCY)
      fail($sformatf("drain: channel %0d last valid output at edge %0d, planned %0d", c, last_output,
                     stop_read + offset + OUTPUT_LATENCY));

    bound = last_output + drained_after(offset) + 1;
    axi_edge = axi_clk ? cycle : cycle + 1;
    target = ((bound - 1 - axi_edge) % 2 == 0) ? bound - 1 : bound;
    below = target == bound - 1;
    if (cycle > target - 3) begin
      fail($sformatf("drain: channel %0d output ended at edge %0d, too late to read STATUS at edge %0d", c,
                     last_output, target));
      return;
    end
    wait_until(target - 3);

    // A read whose RVALID rises at edge X returns STATUS as it stood after edge X - 1.
    for (int k = 0; k < 2; k++) begin
      axi_read(STATUS_ADDRESS, data);
      sampled = read_done - 2;
      if (k == 0 && sampled != target)
        fail($sformatf("drain: STATUS read taken at edge %0d, planned %0d", sampled, target));
      if (data[STATUS_DRAINED] != (sampled >= bound))
        fail($sformatf("drain: channel %0d, offset %0d, last valid output at edge %0d: STATUS drained %0b at edge %0d, rises at %0d",
                       c, offset, last_output, data[STATUS_DRAINED], sampled, bound));
    end
    note($sformatf("drain: channel %0d, offset %0d: last valid output at edge %0d, STATUS read at edge %0d, drained from %0d",
                   c, offset, last_output, target, bound));
  endtask

  task automatic run_drain();
    int offsets [2][CHANNELS] = '{'{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 4, 5, 0, 1, 2, 3, 4}};
    int delays [CHANNELS];
    bit below_first [CHANNELS];
    bit below;

    configure(64, 0, 32, 64, 8);
    for (int pass = 0; pass < 2; pass++)
      for (int c = 0; c < CHANNELS; c++) begin
        int offset;
        int issue_at;
        int stop_read;
        offset = offsets[pass][c];
        for (int k = 0; k < CHANNELS; k++)
          delays[k] = 32'h400;
        delays[c] = (offset << 8) | 32'h40;
        bring_up(8'(1 << c), delays);
        wait_cycles(40);
        to_axi_edge();

        // The first pass ends the link at the disable. The second ends it two
        // or three reads before the disable lands, whichever puts the STATUS
        // read in the other case.
        if (pass == 0) begin
          issue_at = cycle;
          stop_read = -1;
        end else begin
          int bound;
          issue_at = cycle + 120;
          stop_read = issue_at + disable_latency[c] - 3;
          bound = stop_read + offset + OUTPUT_LATENCY + drained_after(offset) + 1;
          if (((bound - 1 - issue_at) % 2 == 0) == below_first[c])
            stop_read++;
        end
        drain_checked(c, offset, issue_at, stop_read, below);
        if (pass == 0)
          below_first[c] = below;
        else if (below == below_first[c])
          fail($sformatf("drain: channel %0d read %s the drained edge in both passes", c,
                         below ? "before" : "at"));
        stop_link(c, cycle + 2);
        wait_cycles(20);
      end
    check_flags("drain");
  endtask

  // RUN: REFERENCE EVENT
  // Most of the run keeps the block disabled and its root gate closed, since
  // the pulse register sits ahead of the gate and must report pulses all the
  // same. An odd pulse period puts every other pulse on the second clk edge
  // of an AXI cycle.
  localparam int REFERENCE_PERIOD = 301;
  localparam int IRQ_BOUND = 6;        // pulse edge to irq, in clk cycles

  // Reads EVENTS until shortly before the next pulse. Bit 6 must stay low.
  task automatic reference_quiet(input string where);
    logic [31:0] data;
    int pulse;
    pulse = next_pulse(cycle);
    while (cycle < pulse - 24) begin
      axi_read(EVENTS_ADDRESS, data);
      if (data[EVENT_REFERENCE_PULSE])
        fail($sformatf("reference_event: %s: EVENTS 0x%08h with no pulse since the clear", where, data));
      wait_cycles(16);
    end
  endtask

  // Checks irq low on every cycle up to the edge that takes the next pulse,
  // then high within IRQ_BOUND cycles of it.
  task automatic reference_irq(input string where);
    int pulse;
    pulse = next_pulse(cycle);
    while (cycle <= pulse) begin
      if (irq)
        fail($sformatf("reference_event: %s: irq high %0d cycles before the pulse", where, pulse - cycle));
      @(negedge clk);
    end
    while (!irq && cycle < pulse + IRQ_BOUND)
      @(negedge clk);
    if (irq)
      note($sformatf("reference_event: %s: irq %0d cycles after the pulse at edge %0d", where, cycle - pulse, pulse));
    else
      fail($sformatf("reference_event: %s: irq low %0d cycles after the pulse", where, IRQ_BOUND));
  endtask

  task automatic run_reference_event();
    logic [31:0] data;
    int pulse;

    // Reset values, and no event while no pulse arrives
    axi_expect(EVENTS_ADDRESS, 32'h0);
    axi_expect(IRQ_ENABLE_ADDRESS, 32'h0);
    ref_period = REFERENCE_PERIOD;
    ref_origin = cycle + 200;
    ref_running = 1'b1;
    reference_quiet("after reset");

    // One event for each pulse, cleared in between
    for (int n = 0; n < 4; n++) begin
      pulse = next_pulse(cycle);
      wait_until(pulse + 24);
      axi_read(EVENTS_ADDRESS, data);
      if (data != 32'h1 << EVENT_REFERENCE_PULSE)
        fail($sformatf("reference_event: EVENTS 0x%08h after pulse %0d at edge %0d", data, n, pulse));
      axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
      axi_expect(EVENTS_ADDRESS, 32'h0);
      reference_quiet($sformatf("after pulse %0d", n));
    end

    // irq follows the event with IRQ_ENABLE[7] set, and falls after the clear
    axi_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_REFERENCE_PULSE);
    axi_expect(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_REFERENCE_PULSE);
    for (int n = 0; n < 4; n++) begin
      reference_irq($sformatf("pulse %0d", n));
      axi_expect(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
      axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
      wait_cycles(4);
      if (irq)
        fail("reference_event: irq high after clearing EVENTS[6]");
    end

    // Every other enable leaves the pulse off irq
    axi_write(IRQ_ENABLE_ADDRESS, 32'h7F);
    pulse = next_pulse(cycle);
    while (cycle < pulse + 3 * IRQ_BOUND) begin
      if (irq)
        fail("reference_event: irq high from a pulse with IRQ_ENABLE 0x7F");
      @(negedge clk);
    end
    axi_expect(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
    axi_write(IRQ_ENABLE_ADDRESS, 32'hFF);
    wait_cycles(4);
    if (!irq)
      fail("reference_event: irq low after setting IRQ_ENABLE[7] over a pending event");
    axi_write(IRQ_ENABLE_ADDRESS, 32'h7F);
    wait_cycles(4);
    if (irq)
      fail("reference_event: irq high after clearing IRQ_ENABLE[7]");

    // W1C of the other bits and a write of 0 leave bit 6
    axi_write(IRQ_ENABLE_ADDRESS, 32'hFF);
    axi_write(EVENTS_ADDRESS, 32'h3F);
    axi_expect(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
    axi_write(EVENTS_ADDRESS, 32'h0);
    axi_expect(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
    if (!irq)
      fail("reference_event: irq low with EVENTS[6] and IRQ_ENABLE[7] set");
    axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
    axi_expect(EVENTS_ADDRESS, 32'h0);
    wait_cycles(4);
    if (irq)
      fail("reference_event: irq high after clearing EVENTS[6] under IRQ_ENABLE 0xFF");
    axi_write(IRQ_ENABLE_ADDRESS, 32'h0);

    // W1C of bit 6 beside apply done, which the same pulse commits
    axi_write(CTRL_ADDRESS, 32'h1);
    load_phase(0);
    axi_write(BANK_COMMAND_ADDRESS, BANK_MARK_VALID);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    wait_commit();
    wait_cycles(20);
    axi_expect(EVENTS_ADDRESS, (32'h1 << EVENT_REFERENCE_PULSE) | (32'h1 << EVENT_APPLY_DONE));
    axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_REFERENCE_PULSE);
    axi_expect(EVENTS_ADDRESS, 32'h1 << EVENT_APPLY_DONE);
    axi_write(EVENTS_ADDRESS, 32'h0);
    axi_expect(EVENTS_ADDRESS, 32'h1 << EVENT_APPLY_DONE);
    axi_write(EVENTS_ADDRESS, 32'h1 << EVENT_APPLY_DONE);
    axi_expect(EVENTS_ADDRESS, 32'h0);
    axi_write(CTRL_ADDRESS, 32'h0);

    // IRQ_ENABLE keeps bit 7, written through byte 0
    axi_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    axi_expect(IRQ_ENABLE_ADDRESS, 32'hFF);
    axi_write(IRQ_ENABLE_ADDRESS, 32'h0000_0000, 0, 4'b1110);
    axi_expect(IRQ_ENABLE_ADDRESS, 32'hFF);
    axi_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FF80, 0, 4'b0001);
    axi_expect(IRQ_ENABLE_ADDRESS, 32'h80);
    axi_write(IRQ_ENABLE_ADDRESS, 32'h0);
    axi_expect(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // RUN: CAPTURE COMMIT
  localparam int CAPTURE_TRIES = 16;   // bound on capture commands around one commit

  // Commits a delay setting at a pulse whose commit edge has the given parity,
  // and sends capture commands back to back from before that edge until one
  // is accepted. The accepted capture must start on the new setting, and the
  // command refused just before it must have been one whose capture would
  // still have started on the old one.
  task automatic capture_at_commit(input int delays [CHANNELS], input int parity, input int lead, output bit exact);
    int commit_delay;
    int previous;
    int commit;
    int start;
    int apply_id;
    int refused_issue;
    int accepted_issue;
    int tries;
    int first;
    int switched;
    int refused_first;

    exact = 1'b0;
    commit_delay = (commit_delay_image[7:0] == 0) ? 1 : int'(commit_delay_image[7:0]);

    // Apply
    write_delays(delays);
    previous = next_pulse(cycle + 4);
    if ((previous + ref_period + commit_delay) % 2 != parity)
      previous = next_pulse(previous);
    wait_until(previous + 8);
    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    apply_id = pending_id;
    commit = previous + ref_period + commit_delay;

    // Capture commands
    // Every try is issued on an AXI edge, so that each reaches the core the
    // same number of edges after its issue.
    start = commit - 12 - 2 * lead;
    if (cycle >= start)
      fail($sformatf("capture_commit: apply written by edge %0d, too late for captures from edge %0d", cycle, start));
    wait_until(start - 1);
    to_axi_edge();
    refused_issue = -1;
    accepted_issue = -1;
    tries = 0;
    while (accepted_issue < 0 && tries < CAPTURE_TRIES) begin
      axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE, -1);
      tries++;
      if (write_status != 0)
        break;
      if (write_response == OKAY)
        accepted_issue = write_issued;
      else if (write_response == SLVERR)
        refused_issue = write_issued;
      else
        fail($sformatf("capture_commit: capture command answered %0d", write_response));
    end
    if (accepted_issue < 0) begin
      fail($sformatf("capture_commit: COMMIT_DELAY %0d, no capture accepted in %0d tries from edge %0d, commit at %0d",
                     int'(commit_delay_image[7:0]), tries, start, commit));
      wait_commit();
      return;
    end
    expect_event(EVENT_CAPTURE_DONE, 600);
    wait_commit();
    expect_event(EVENT_APPLY_DONE, 200);
    if (refused_issue < 0) begin
      fail($sformatf("capture_commit: capture issued at edge %0d accepted with the apply pending, commit at %0d",
                     accepted_issue, commit));
      return;
    end
    if ((accepted_issue - refused_issue) % 2 != 0)
      fail($sformatf("capture_commit: capture tries at edges %0d and %0d on different AXI phases", refused_issue,
                     accepted_issue));

    // Capture against the first output of the new setting
    locate_capture(accepted_issue, first);
    if (first < 0)
      return;
    if (!switch_edge.exists(apply_id) || switch_edge[apply_id] < 0) begin
      fail($sformatf("capture_commit: commit at edge %0d not seen on the outputs", commit));
      return;
    end
    switched = switch_edge[apply_id];
    refused_first = first - (accepted_issue - refused_issue);
    note($sformatf("capture_commit: COMMIT_DELAY %0d, commit at edge %0d, first new output at %0d, capture from %0d after %0d refused",
                   int'(commit_delay_image[7:0]), commit, switched, first, tries - 1));
    if (first < switched && first + 255 >= switched) begin
      int split;
      logic [95:0] word;
      split = switched - first;
      fail($sformatf("capture_commit: COMMIT_DELAY %0d, capture mixes two delay settings, %s before the first new output at edge %0d and words %0d to 255 after it",
                     int'(commit_delay_image[7:0]), (split == 1) ? "word 0" : $sformatf("words 0 to %0d", split - 1),
                     switched, split));
      for (int n = split - 1; n <= split; n++) begin
        read_capture_entry(n, word);
        if (word != out_log[(first + n) & LOG_MASK])
          fail($sformatf("capture: word %0d is 0x%024h, output at edge %0d was 0x%024h", n, word, first + n,
                         out_log[(first + n) & LOG_MASK]));
      end
    end else if (first + 255 < switched) begin
      fail($sformatf("capture_commit: COMMIT_DELAY %0d, capture of edges %0d to %0d ends before the first new output at %0d",
                     int'(commit_delay_image[7:0]), first, first + 255, switched));
    end
    if (refused_first >= switched)
      fail($sformatf("capture_commit: COMMIT_DELAY %0d, capture issued at edge %0d refused, though it would have started at %0d, on the new setting from %0d",
                     int'(commit_delay_image[7:0]), refused_issue, refused_first, switched));
    exact = first == switched;
  endtask

  // Commands reach the core on every other edge and follow each other eight
  // edges apart. Four leads at each parity of the commit edge therefore put
  // the first command after the commit on each of the eight edges after it,
  // and an odd pulse period gives the commit edge both parities.
  task automatic run_capture_commit();
    int old_set [CHANNELS] = '{32'h3C0, 32'h440, 32'h3A0, 32'h460, 32'h3E0, 32'h420, 32'h390, 32'h470};
    int new_set [CHANNELS] = '{32'h2A0, 32'h560, 32'h4C0, 32'h340, 32'h520, 32'h2E0, 32'h5B0, 32'h350};
    int commit_delays [4] = '{0, 1, 2, 16};
    int trial;
    bit exact;
    bit exact_seen;

    ref_period = 129;
    configure(64, 0, 32, 64, 8);
    load_delays(new_set);
    bring_up(8'hFF, old_set);

    trial = 0;
    for (int i = 0; i < 4; i++) begin
      axi_write(COMMIT_DELAY_ADDRESS, commit_delays[i]);
      exact_seen = 1'b0;
      for (int parity = 0; parity < 2; parity++)
        for (int lead = 0; lead < 4; lead++) begin
          if (trial % 2 == 0)
            capture_at_commit(new_set, parity, lead, exact);
          else
            capture_at_commit(old_set, parity, lead, exact);
          exact_seen |= exact;
          trial++;
        end
      if (!exact_seen)
        fail($sformatf("capture_commit: COMMIT_DELAY %0d, no capture started with the first output of the new setting",
                       commit_delays[i]));
    end
    axi_write(COMMIT_DELAY_ADDRESS, 8);
    check_flags("capture_commit");
  endtask

  // MAIN
  string test_name;
  bit started = 1'b0;

  initial begin
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    link_sample = '0;
    link_valid = '0;
    link_frame = '0;
    ref_pulse = 1'b0;
    error_count = 0;
    started = 1'b0;
    unchecked_outputs = 0;
    monitor_on = 1'b0;
    counting = 1'b0;
    valid_total = 0;
    ref_running = 1'b0;
    ref_origin = 0;
    ref_period = 512;
    frame_origin = 0;
    quiet_when_invalid = 1'b0;
    common_waveform = 1'b0;
    tone_mode = 1'b0;
    tone_amplitude = 0.0;
    tone_step = 32'h1000;
    pending = 1'b0;
    pending_id = 0;
    switched_id = 0;
    abandoned_id = 0;
    commit_low = 0;
    commit_high = 0;
    last_distinguishing = -NEVER;
    capture_busy_until = 0;
    model_flags = 32'h0;
    last_flag_edge = 0;
    in_core_reset = 1'b0;
    core_reset_seen = 1'b0;
    link_latency = '{3, 7, 11, 15, 19, 23, 27, 30};
    for (int c = 0; c < CHANNELS; c++) begin
      lead[c] = 0.0;
      link_begin[c] = NEVER;
      link_end[c] = NEVER;
      link_count[c] = 0;
      link_frame_length[c] = 64;
      gap_begin[c] = NEVER;
      gap_end[c] = NEVER;
      extra_marker_count[c] = -1;
      drop_marker_count[c] = -1;
      suppress_from[c] = NEVER;
      suppress_until[c] = -NEVER;
      stream_starts[c] = 0;
      active_offset[c] = 0;
      active_known[c] = 1'b0;
      pending_known[c] = 1'b0;
      last_valid[c] = 0;
      for (int k = 0; k < TAPS; k++) begin
        active_taps[c][k] = 0;
        pending_taps[c][k] = 0;
      end
      clear_channel(c);
    end
    for (int p = 0; p < 256; p++) begin
      bank_known[p] = 1'b0;
      bank_image[p] = '0;
    end
    reset_register_image();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (test_name == "bist_faults")
      cycle_limit = MAX_FAULT_CYCLES;

    #1.0;
    monitor_on = 1'b1;
    reset_all_minimum();
    wait_cycles(8);

    case (test_name)
      "sustained", "idle", "partial", "delay_update", "latency", "link_errors", "resets", "registers",
      "calibration", "bist", "bist_faults", "drain": started = 1'b1;
      "reference_event": started = 1'b1;
      "capture_commit": started = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  task automatic end_run();
    wait_cycles(30);
    finish_run();
  endtask

  // One process per run keeps each run a separate function of the generated model.
  initial begin
    wait (started);
    if (test_name == "sustained") begin
      run_sustained();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      run_idle();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "partial") begin
      run_partial();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "delay_update") begin
      run_delay_update();

      // Captures at a commit follow in the same run from a fresh reset,
      // which keeps the bench to twelve runs. The resets fall clear of the
      // falling edge at which the outputs are compared, since the channels
      // are still streaming.
      ref_running = 1'b0;
      wait_cycles(8);
      to_mid_cycle();
      reset_all_minimum();
      reset_register_image();
      wait_cycles(8);
      run_capture_commit();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "link_errors") begin
      run_link_errors();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      run_registers();

      // The reference pulse event follows in the same run from a fresh
      // reset, which keeps the bench to twelve runs.
      ref_running = 1'b0;
      wait_cycles(8);
      reset_all_minimum();
      reset_register_image();
      wait_cycles(8);
      run_reference_event();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "calibration") begin
      run_calibration();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      run_bist();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_faults") begin
      run_bist_faults();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drain") begin
      run_drain();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reference_event") begin
      run_reference_event();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capture_commit") begin
      run_capture_commit();
      end_run();
    end
  end

endmodule
