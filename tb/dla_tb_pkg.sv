package dla_tb_pkg;

  import dla_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CHANNEL_FLAGS_ADDRESS = 12'h00C;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h014;
  localparam logic [11:0] FRAME_LENGTH_ADDRESS = 12'h020;
  localparam logic [11:0] WINDOW_START_ADDRESS = 12'h024;
  localparam logic [11:0] WINDOW_LENGTH_ADDRESS = 12'h028;
  localparam logic [11:0] RELEASE_DELAY_ADDRESS = 12'h02C;
  localparam logic [11:0] COMMIT_DELAY_ADDRESS = 12'h030;
  localparam logic [11:0] DELAY_ADDRESS = 12'h040;
  localparam logic [11:0] CORRECTION_ADDRESS = 12'h060;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h080;
  localparam logic [11:0] TONE_STEP_ADDRESS = 12'h084;
  localparam logic [11:0] CAL_SCALE_ADDRESS = 12'h088;
  localparam logic [11:0] BANK_ADDRESS_ADDRESS = 12'h090;
  localparam logic [11:0] BANK_DATA_ADDRESS = 12'h094;
  localparam logic [11:0] BANK_COMMAND_ADDRESS = 12'h0A0;
  localparam logic [11:0] CAPTURE_ADDRESS_ADDRESS = 12'h0B0;
  localparam logic [11:0] CAPTURE_COMMAND_ADDRESS = 12'h0B4;
  localparam logic [11:0] CAPTURE_DATA_ADDRESS = 12'h0C0;

  // REGISTER VALUES
  localparam logic [3:0] REVISION = 4'd2;
  localparam logic [31:0] ID_VALUE = {28'h444C_410, REVISION};
  localparam logic [31:0] IDCODE_VALUE = {REVISION, 28'hDA1_0001};

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_APPLY_BUSY = 1;
  localparam int STATUS_CAPTURE_BUSY = 2;
  localparam int STATUS_CORRELATE_BUSY = 3;
  localparam int STATUS_BIST_RUNNING = 4;
  localparam int STATUS_BANK_VALID = 5;
  localparam int STATUS_DRAINED = 6;
  localparam int STATUS_CAPTURE_FAILED = 7;

  localparam int EVENT_APPLY_DONE = 0;
  localparam int EVENT_APPLY_REFUSED = 1;
  localparam int EVENT_CAPTURE_DONE = 2;
  localparam int EVENT_CAPTURE_FAILED = 3;
  localparam int EVENT_CORRELATE_DONE = 4;
  localparam int EVENT_SATURATED = 5;
  localparam int EVENT_REFERENCE_PULSE = 6;
  localparam int IRQ_REFERENCE_PULSE = 7;  // IRQ_ENABLE bit of EVENTS[6], above the channel flag enable

  localparam logic [31:0] COMMAND_APPLY = 32'h1;
  localparam logic [31:0] COMMAND_CAPTURE = 32'h2;
  localparam logic [31:0] COMMAND_CORRELATE = 32'h4;
  localparam logic [31:0] COMMAND_ADD_CORRECTIONS = 32'h8;

  localparam logic [31:0] BANK_WRITE = 32'h1;
  localparam logic [31:0] BANK_READ = 32'h2;
  localparam logic [31:0] BANK_MARK_VALID = 32'h4;

  // Flag groups of CHANNEL_FLAGS, eight channel bits each
  localparam int FLAG_UNDERFLOW = 0;
  localparam int FLAG_OVERFLOW = 8;
  localparam int FLAG_MARKER = 16;
  localparam int FLAG_WINDOW = 24;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // COEFFICIENT SET
  function automatic real lagrange(int phase, int k);
    real delay;
    real product;
    delay = real'(TAPS / 2 - 1) + real'(phase) / 256.0;
    product = 1.0;
    for (int m = 0; m < TAPS; m++) begin
      if (m != k)
        product = product * (delay - real'(m)) / real'(k - m);
    end
    return product;
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0)
      return $rtoi($floor(value + 0.5));
    return -$rtoi($floor(-value + 0.5));
  endfunction

  function automatic int coefficient(int phase, int k);
    int value;
    if (k >= TAPS)
      return 0;
    value = round_real(lagrange(phase, k) * 1024.0);
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  function automatic logic [95:0] bank_word(int phase);
    logic [95:0] word;
    word = '0;
    for (int k = 0; k < BANK_TAPS; k++)
      word[12 * k +: 12] = 12'(coefficient(phase, k));
    return word;
  endfunction

  // ARITHMETIC
  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Arithmetic shift of a negative int rounds towards minus infinity, as the contract asks.
  function automatic int fir_round(longint sum);
    return saturate12(int'((sum + 512) >>> 10));
  endfunction

  // STIMULUS VALUES
  function automatic int random_sample(int channel, int source_time);
    int unsigned hash;
    hash = 32'(source_time) * 32'h9E37_79B1 + 32'(channel) * 32'h85EB_CA77 + 32'h1234_5678;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    return signed12(hash[11:0]);
  endfunction

  // Quarter-wave table of the correlator, 2047 full scale, phase in 1/256 turn
  function automatic int sine_entry(int index);
    return round_real(2047.0 * $sin(2.0 * 3.14159265358979 * real'(index & 255) / 256.0));
  endfunction

  function automatic int tone_sample(real amplitude, int step, real lead, int source_time);
    real turns;
    turns = real'(step) / 65536.0 * (real'(source_time) + lead);
    turns = turns - $floor(turns);
    return saturate12(round_real(amplitude * $cos(2.0 * 3.14159265358979 * turns)));
  endfunction

endpackage
