// Planted fault of one SRAM macro during one memory BIST run, taken from +sram_fault.
module sram_fault #(
  parameter int DATA_BITS = 16
) (
  input  logic                 clk,            // the macro's clock
  input  logic                 bist_enable,    // the macro's *_BIST_EN
  output logic [7:0]           cell_address,
  output logic [DATA_BITS-1:0] cell_mask,      // bits of the cell at cell_address that read stuck
  output logic [DATA_BITS-1:0] cell_value,
  output logic [DATA_BITS-1:0] a_mask,         // bits of A_DOUT stuck on every port A read
  output logic [DATA_BITS-1:0] a_value,
  output logic [DATA_BITS-1:0] b_mask,         // bits of B_DOUT stuck on every port B read
  output logic [DATA_BITS-1:0] b_value,
  output logic [7:0]           aggressor_address,
  output logic [7:0]           victim_address,
  output logic [DATA_BITS-1:0] couple_a_mask,  // bit that a port A write of 1 to 0 at the aggressor sets at the victim
  output logic [DATA_BITS-1:0] couple_b_mask,  // the same for port B writes
  output int                   run_cycle       // macro clock edges since BIST_EN rose
);

  // +sram_fault=F1-F2-... plants Fn in the n-th BIST run, counted by the
  // rises of BIST_EN. Fn is PLACE.KIND.BIT, or PLACE.KIND.BIT.ADDRESS for a
  // cell. The words of PLACE must appear in order in the instance path, read
  // without brackets, backslashes and spaces, so that "pair0.channel1" names
  // the same macro in the RTL and in both netlists. KIND is cell0 or cell1
  // (one cell reads stuck on both ports), or reada0, reada1, readb0, readb1
  // (one output bit of one port reads stuck at every address). A coupling
  // fault is PLACE.couple.BIT.AGGRESSOR.VICTIM: a write that takes bit BIT of
  // word AGGRESSOR from 1 to 0 sets bit BIT of word VICTIM. With coupleb only
  // writes through port B do so.

  localparam int RUNS = 32;

  typedef enum int {
    NONE,
    CELL,
    READ_A,
    READ_B,
    COUPLE,
    COUPLE_B
  } kind_t;

  kind_t kind [1:RUNS];
  int    fault_bit [1:RUNS];
  int    fault_address [1:RUNS];
  int    fault_victim [1:RUNS];
  logic  stuck [1:RUNS];

  // TEXT HELPERS
  function automatic int find(string text, string word, int from);
    for (int i = from; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word)
        return i;
    return -1;
  endfunction

  function automatic int split(string text, byte separator, ref string parts [$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
    return parts.size();
  endfunction

  function automatic string bare_path(string path);
    string result;
    byte   character;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      character = path.getc(i);
      if (character != "[" && character != "]" && character != "\\" && character != " ")
        result = $sformatf("%s%c", result, character);
    end
    return result;
  endfunction

  function automatic bit names_this(string path, string words [$], int count);
    int from;
    from = 0;
    for (int i = 0; i < count; i++) begin
      from = find(path, words[i], from);
      if (from < 0)
        return 1'b0;
      from += words[i].len();
    end
    return 1'b1;
  endfunction

  // FAULT LIST
  initial begin : plant
    string list;
    string entries [$];
    string words [$];
    string path;
    path = bare_path($sformatf("%m"));
    for (int run = 1; run <= RUNS; run++) begin
      kind[run] = NONE;
      fault_bit[run] = 0;
      fault_address[run] = 0;
      fault_victim[run] = 0;
      stuck[run] = 1'b0;
    end
    if ($value$plusargs("sram_fault=%s", list)) begin
      void'(split(list, "-", entries));
      if (entries.size() > RUNS)
        $error("sram_fault: %0d faults, at most %0d", entries.size(), RUNS);
      for (int run = 1; run <= entries.size() && run <= RUNS; run++) begin
        int     count;
        int     place_words;
        kind_t  entry_kind;
        string  kind_word;
        count = split(entries[run - 1], ".", words);
        place_words = -1;
        entry_kind = NONE;
        for (int i = 0; i < count && place_words < 0; i++) begin
          kind_word = words[i];
          if (kind_word == "cell0" || kind_word == "cell1")
            entry_kind = CELL;
          else if (kind_word == "reada0" || kind_word == "reada1")
            entry_kind = READ_A;
          else if (kind_word == "readb0" || kind_word == "readb1")
            entry_kind = READ_B;
          else if (kind_word == "couple")
            entry_kind = COUPLE;
          else if (kind_word == "coupleb")
            entry_kind = COUPLE_B;
          if (entry_kind != NONE)
            place_words = i;
        end
        if (place_words < 1 || place_words + 1 >= count || (entry_kind == CELL && place_words + 2 >= count)
            || ((entry_kind == COUPLE || entry_kind == COUPLE_B) && place_words + 3 >= count)) begin
          $error("sram_fault: cannot read fault %0d, '%s'", run, entries[run - 1]);
          continue;
        end
        if (names_this(path, words, place_words)) begin
          kind[run] = entry_kind;
          stuck[run] = kind_word.getc(kind_word.len() - 1) == "1";
          fault_bit[run] = words[place_words + 1].atoi();
          if (entry_kind == CELL || entry_kind == COUPLE || entry_kind == COUPLE_B)
            fault_address[run] = words[place_words + 2].atoi();
          if (entry_kind == COUPLE || entry_kind == COUPLE_B)
            fault_victim[run] = words[place_words + 3].atoi();
          if (fault_bit[run] < 0 || fault_bit[run] >= DATA_BITS || fault_address[run] < 0 || fault_address[run] > 255
              || fault_victim[run] < 0 || fault_victim[run] > 255)
            $error("sram_fault: fault %0d, '%s', lies outside %s", run, entries[run - 1], path);
          $display("NOTE sram_fault: %s planted in BIST run %0d of %s", entries[run - 1], run, path);
        end
      end
    end
  end

  // RUN COUNT
  // Rises of BIST_EN are taken at the macro's own clock edges. The count
  // starts as if BIST_EN had been high, so that a register that powers up
  // high and is then reset counts for nothing.
  int   runs_seen;
  logic enable_before;
  int   run_now;

  initial begin
    runs_seen = 0;
    enable_before = 1'b1;
  end

  always @(posedge clk) begin
    if (bist_enable === 1'b1 && enable_before !== 1'b1)
      runs_seen <= runs_seen + 1;
    enable_before <= bist_enable;
  end

  assign run_now = enable_before === 1'b1 ? runs_seen : runs_seen + 1;

  int cycles_in_run;

  initial cycles_in_run = 0;

  always @(posedge clk)
    cycles_in_run <= bist_enable === 1'b1 ? cycles_in_run + 1 : 0;

  assign run_cycle = cycles_in_run;

  // ACTIVE FAULT
  always_comb begin
    cell_address = '0;
    cell_mask = '0;
    cell_value = '0;
    a_mask = '0;
    a_value = '0;
    b_mask = '0;
    b_value = '0;
    aggressor_address = '0;
    victim_address = '0;
    couple_a_mask = '0;
    couple_b_mask = '0;
    if (bist_enable === 1'b1 && run_now >= 1 && run_now <= RUNS) begin
      case (kind[run_now])
        CELL: begin
          cell_address = 8'(fault_address[run_now]);
          cell_mask[fault_bit[run_now]] = 1'b1;
          cell_value[fault_bit[run_now]] = stuck[run_now];
        end
        READ_A: begin
          a_mask[fault_bit[run_now]] = 1'b1;
          a_value[fault_bit[run_now]] = stuck[run_now];
        end
        READ_B: begin
          b_mask[fault_bit[run_now]] = 1'b1;
          b_value[fault_bit[run_now]] = stuck[run_now];
        end
        COUPLE, COUPLE_B: begin
          aggressor_address = 8'(fault_address[run_now]);
          victim_address = 8'(fault_victim[run_now]);
          couple_a_mask[fault_bit[run_now]] = kind[run_now] == COUPLE;
          couple_b_mask[fault_bit[run_now]] = 1'b1;
        end
        default: ;
      endcase
    end
  end

endmodule
