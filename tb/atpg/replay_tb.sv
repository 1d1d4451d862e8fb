`timescale 1ns/1ps

module replay_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_NS = 10.0;      // inputs change after the rising edge
  localparam real FALL_NS = 20.0;
  localparam real STROBE_NS = 30.0;     // outputs are strobed before the next one
  localparam int ENTRY_SHIFTS = 16;     // the partitions' reset synchronizers release

  `include "replay_ports.svh"

  int file;
  int line_number;
  string path;
  int longest;
  int cycle;

  string load_bits [CHAINS];
  string unload_bits [CHAINS];
  string previous_unload [CHAINS];
  string force_bits;
  string measure_bits;
  int pattern_number;
  string pattern_kind;
  int pattern_pulses;                   // capture edges of the pattern
  bit have_previous;
  int previous_number;

  longint compared;
  longint masked;
  longint miscompared;
  longint unknown_compared;             // the design gave X where a value was expected
  longint known_masked;                 // the design gave a value where X was expected
  int report_limit;

  // FILE READING
  function automatic string strip(string text);
    int last = text.len() - 1;
    while (last >= 0 && (text[last] == 8'd10 || text[last] == 8'd13 || text[last] == " "))
      last--;
    return text.substr(0, last);
  endfunction

  task automatic next_line(output string line, output bit found);
    string text;
    found = 0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      line = strip(text);
      if (line.len() > 0 && line[0] != "#") begin
        found = 1;
        return;
      end
    end
  endtask

  task automatic malformed(string what, string line);
    $fatal(1, "REPLAY FAIL: %s:%0d: %s: %s", path, line_number, what, line);
  endtask

  task automatic check_bits(string bits, int length, bit allow_x, string line);
    if (bits.len() != length)
      malformed($sformatf("%0d bits where %0d are due", bits.len(), length), line);
    for (int i = 0; i < length; i++)
      if (!(bits[i] == "0" || bits[i] == "1" || (allow_x && bits[i] == "X")))
        malformed($sformatf("bit %0d is '%s'", i, bits.substr(i, i)), line);
  endtask

  function automatic int chain_index(int number);
    foreach (chain_numbers[c])
      if (chain_numbers[c] == number)
        return c;
    return -1;
  endfunction

  // HEADER
  // Everything the bench was built for must match the file it reads.
  task automatic read_header(output string first_line);
    string line;
    string word;
    string name;
    bit found;
    int value;
    int count;
    int chains_seen;
    int offset;
    chains_seen = 0;
    longest = 0;
    forever begin
      next_line(line, found);
      if (!found)
        $fatal(1, "REPLAY FAIL: %s has no pattern", path);
      void'($sscanf(line, "%s", word));
      if (word == "pattern") begin
        first_line = line;
        break;
      end
      if (word == "patterns") begin
        if ($sscanf(line, "patterns %d", value) != 1 || value != 1)
          malformed("format other than 1", line);
      end
      else if (word == "level") begin
        if ($sscanf(line, "level %s", name) != 1 || name != LEVEL)
          malformed($sformatf("the bench was built for level %s", LEVEL), line);
      end
      else if (word == "period_ns") begin
        if ($sscanf(line, "period_ns %d", value) != 1 || value != int'(PERIOD_NS))
          malformed("the bench runs at 40 ns", line);
      end
      else if (word == "chains") begin
        if ($sscanf(line, "chains %d %d", count, longest) != 2 || count != CHAINS)
          malformed($sformatf("the bench was built for %0d chains", CHAINS), line);
      end
      else if (word == "chain") begin
        string scan_in_name;
        string scan_out_name;
        int number;
        int length;
        if ($sscanf(line, "chain %d %s %s %d", number, scan_in_name, scan_out_name, length) != 4
            || chains_seen >= CHAINS || number != chain_numbers[chains_seen] || length != chain_lengths[chains_seen])
          malformed("chain other than the bench was built for", line);
        chains_seen++;
      end
      else if (word == "pi" || word == "po") begin
        offset = word.len() + 1;
        if ($sscanf(line.substr(offset, line.len() - 1), "%d", count) != 1
            || count != (word == "pi" ? PIS : POS))
          malformed($sformatf("%s count other than the bench was built for", word), line);
        for (int i = 0; i < count; i++) begin
          while (offset < line.len() && line[offset] != " ")
            offset++;
          offset++;
          if ($sscanf(line.substr(offset, line.len() - 1), "%s", name) != 1
              || name != (word == "pi" ? pi_names[i] : po_names[i]))
            malformed($sformatf("%s %0d is not %s", word, i, word == "pi" ? pi_names[i] : po_names[i]), line);
        end
      end
      else
        malformed("unread header line", line);
    end
    if (chains_seen != CHAINS)
      $fatal(1, "REPLAY FAIL: %s lists %0d chains, not %0d", path, chains_seen, CHAINS);
    foreach (chain_lengths[c])
      if (chain_lengths[c] > longest)
        $fatal(1, "REPLAY FAIL: %s: chain %0d is longer than %0d", path, chain_numbers[c], longest);
  endtask

  // PATTERN RECORD
  task automatic read_pattern(input string first_line, output bit found, output string after);
    string line;
    string word;
    string bits;
    string pulse_word;
    string extra;
    bit more;
    bit loaded [CHAINS];
    bit unloaded [CHAINS];
    bit forced;
    bit measured;
    int number;
    int index;
    found = 0;
    after = "";
    if (first_line == "")
      return;
    case ($sscanf(first_line, "pattern %d %s %s %s", pattern_number, pattern_kind, pulse_word, extra))
      2: pattern_pulses = 1;
      3: begin
        if (pulse_word == "1")
          pattern_pulses = 1;
        else if (pulse_word == "2")
          pattern_pulses = 2;
        else
          malformed("capture pulse count other than 1 or 2", first_line);
      end
      default: malformed("pattern line", first_line);
    endcase
    if (!(pattern_kind == "capture" || pattern_kind == "shift"))
      malformed("pattern line", first_line);
    if (pattern_kind == "shift" && pattern_pulses != 1)
      malformed("a shift pattern takes one pulse", first_line);
    forced = 0;
    measured = 0;
    foreach (loaded[c]) begin
      loaded[c] = 0;
      unloaded[c] = 0;
    end
    forever begin
      next_line(line, more);
      if (!more)
        $fatal(1, "REPLAY FAIL: %s ends inside pattern %0d", path, pattern_number);
      void'($sscanf(line, "%s", word));
      if (word == "end")
        break;
      if (word == "load" || word == "unload") begin
        if ((word == "load" ? $sscanf(line, "load %d %s", number, bits)
                            : $sscanf(line, "unload %d %s", number, bits)) != 2)
          malformed("load or unload line", line);
        index = chain_index(number);
        if (index < 0)
          malformed("no such chain", line);
        check_bits(bits, chain_lengths[index], word == "unload", line);
        if (word == "load") begin
          if (loaded[index])
            malformed("second load of the chain", line);
          loaded[index] = 1;
          load_bits[index] = bits;
        end
        else begin
          if (unloaded[index])
            malformed("second unload of the chain", line);
          unloaded[index] = 1;
          unload_bits[index] = bits;
        end
      end
      else if (word == "force") begin
        if ($sscanf(line, "force %s", force_bits) != 1)
          malformed("force line", line);
        check_bits(force_bits, PIS, 0, line);
        forced = 1;
      end
      else if (word == "measure") begin
        measure_bits = "";
        if (POS > 0 && $sscanf(line, "measure %s", measure_bits) != 1)
          malformed("measure line", line);
        check_bits(measure_bits, POS, 1, line);
        measured = 1;
      end
      else
        malformed($sformatf("unread line in pattern %0d", pattern_number), line);
    end
    foreach (loaded[c])
      if (!loaded[c] || !unloaded[c])
        $fatal(1, "REPLAY FAIL: %s: pattern %0d lacks the load or unload of chain %0d", path, pattern_number,
               chain_numbers[c]);
    if (!forced || !measured)
      $fatal(1, "REPLAY FAIL: %s: pattern %0d lacks its force or measure", path, pattern_number);
    if ((force_bits[SCAN_ENABLE] == "1") != (pattern_kind == "shift"))
      $fatal(1, "REPLAY FAIL: %s: pattern %0d is of type %s with scan_en %s", path, pattern_number, pattern_kind,
             force_bits.substr(SCAN_ENABLE, SCAN_ENABLE));
    next_line(after, more);
    if (!more)
      after = "";
    found = 1;
  endtask

  // COMPARE
  task automatic compare(string expected, logic got, string where);
    if (expected == "X") begin
      masked++;
      if (got === 1'b0 || got === 1'b1)
        known_masked++;
      return;
    end
    compared++;
    if (got === (expected == "1" ? 1'b1 : 1'b0))
      return;
    miscompared++;
    if (got !== 1'b0 && got !== 1'b1)
      unknown_compared++;
    if (miscompared <= report_limit)
      $display("MISCOMPARE %s cycle %0d expected %s got %b", where, cycle, expected, got);
  endtask

  task automatic strobe_unload(int shift);
    if (!have_previous)
      return;
    for (int c = 0; c < CHAINS; c++)
      if (shift < chain_lengths[c])
        compare(previous_unload[c].substr(shift, shift), read_scan_out(c),
                $sformatf("pattern %0d chain %0d unload %0d cell %0d", previous_number, chain_numbers[c], shift,
                          chain_lengths[c] - 1 - shift));
  endtask

  // TESTER CYCLE
  // Every cycle begins with the rising edge of the test clock. What a cycle
  // drives is taken by the next cycle's edge.
  task automatic rise();
    drive_clock(1'b1);
    cycle++;
    #(INPUT_NS);
  endtask

  task automatic fall_and_wait();
    #(FALL_NS - INPUT_NS);
    drive_clock(1'b0);
    #(STROBE_NS - FALL_NS);
  endtask

  task automatic drive_load(int shift);
    drive_pi(SCAN_ENABLE, 1'b1);
    for (int c = 0; c < CHAINS; c++) begin
      int position = shift - (longest - chain_lengths[c]);
      drive_scan_in(c, position >= 0 && load_bits[c][position] == "1");
    end
  endtask

  initial begin
    int first;
    int count;
    int applied;
    bit found;
    string line;
    string after;

    if (!$value$plusargs("patterns=%s", path))
      $fatal(1, "REPLAY FAIL: +patterns= names the pattern file");
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("count=%d", count))
      count = 0;
    if (!$value$plusargs("limit=%d", report_limit))
      report_limit = 20;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "REPLAY FAIL: cannot read %s", path);
    read_header(line);

    // SKIP TO THE SLICE
    // A slice repeats nothing of the patterns before it: its first load
    // sets every scan cell, and the rest of the state is unknown to the
    // patterns.
    forever begin
      read_pattern(line, found, after);
      if (!found)
        $fatal(1, "REPLAY FAIL: %s ends before pattern %0d", path, first);
      if (pattern_number == first)
        break;
      if (pattern_number > first)
        $fatal(1, "REPLAY FAIL: %s has no pattern %0d", path, first);
      line = after;
    end

    // TEST MODE ENTRY
    // The clocks stand low while the test conditions are set, and the
    // chains then shift zeros until the reset synchronizers have released.
    hold_inputs();
    for (int i = 0; i < PIS; i++)
      drive_pi(i, 1'b0);
    drive_pi(SCAN_ENABLE, 1'b1);
    #(PERIOD_NS);
    cycle = 0;
    for (int i = 0; i < ENTRY_SHIFTS; i++) begin
      rise();
      fall_and_wait();
      #(PERIOD_NS - STROBE_NS);
    end

    // PATTERNS
    have_previous = 0;
    applied = 0;
    forever begin
      if (pattern_number != first + applied)
        $fatal(1, "REPLAY FAIL: %s: pattern %0d follows pattern %0d", path, pattern_number, first + applied - 1);

      for (int shift = 0; shift < longest; shift++) begin
        rise();
        drive_load(shift);
        fall_and_wait();
        strobe_unload(shift);
        #(PERIOD_NS - STROBE_NS);
      end

      rise();
      for (int i = 0; i < PIS; i++)
        drive_pi(i, force_bits[i] == "1");
      fall_and_wait();
      for (int i = 0; i < POS; i++)
        compare(measure_bits.substr(i, i), read_po(i), $sformatf("pattern %0d po %s", pattern_number, po_names[i]));
      #(PERIOD_NS - STROBE_NS);

      // The first capture edge opens the extra cycle of a two-pulse
      // pattern. Nothing changes in it, so scan_en stays low and the forces
      // hold until the second edge, which begins the next load.
      if (pattern_pulses == 2) begin
        rise();
        fall_and_wait();
        #(PERIOD_NS - STROBE_NS);
      end

      previous_unload = unload_bits;
      previous_number = pattern_number;
      have_previous = 1;
      applied++;
      if (count > 0 && applied == count)
        break;
      read_pattern(after, found, after);
      if (!found) begin
        if (count > 0)
          $fatal(1, "REPLAY FAIL: %s ends after %0d of %0d patterns", path, applied, count);
        break;
      end
    end

    // LAST UNLOAD
    for (int shift = 0; shift < longest; shift++) begin
      rise();
      drive_pi(SCAN_ENABLE, 1'b1);
      for (int c = 0; c < CHAINS; c++)
        drive_scan_in(c, 1'b0);
      fall_and_wait();
      strobe_unload(shift);
      #(PERIOD_NS - STROBE_NS);
    end
    $fclose(file);

    $display("REPLAY BITS level %s first %0d patterns %0d cycles %0d compared %0d masked %0d miscompared %0d unknown_compared %0d known_masked %0d",
             LEVEL, first, applied, cycle, compared, masked, miscompared, unknown_compared,
             known_masked);
    if (miscompared > 0)
      $fatal(1, "REPLAY FAIL %0d patterns, %0d of %0d bits miscompared, %0d bits masked", applied, miscompared,
             compared, masked);
    if (compared == 0)
      $fatal(1, "REPLAY FAIL %0d patterns, no bit compared, %0d bits masked", applied, masked);
    $display("REPLAY PASS %0d patterns, %0d bits compared, %0d bits masked", applied, compared, masked);
    $finish(0);
  end

endmodule
