// Case events

string event_lines[$];
string words[$];

// Splits a line at blanks into words; Verilator's $sscanf cannot count them.
function automatic int split_words(string line);
  string word;

  words.delete();
  word = "";
  for (int k = 0; k < line.len(); k++) begin
    if (line[k] == " " || line[k] == "\t" || line[k] == "\n" || line[k] == "\r") begin
      if (word.len() > 0)
        words.push_back(word);
      word = "";
    end else begin
      word = {word, line.substr(k, k)};
    end
  end
  if (word.len() > 0)
    words.push_back(word);
  return words.size();
endfunction
int reset_kind_of[string];
int reset_beat_of[string];
bit cir_apart[string];
Frame frame_of[string];
CirOffer pending_cirs[$];

function automatic int parse_int(string word, bit hex);
  int value;

  value = 0;
  if (hex)
    void'($sscanf(word, "%h", value));
  else
    void'($sscanf(word, "%d", value));
  return value;
endfunction

function automatic void read_events();
  int fd;
  string line;

  fd = $fopen(case_path("events.txt"), "r");
  if (fd == 0) begin
    fail($sformatf("no events in %s", case_path("events.txt")));
    return;
  end
  while (!$feof(fd)) begin
    line = "";
    if ($fgets(line, fd) == 0)
      break;
    if (split_words(line) == 0 || words[0][0] == "#")
      continue;
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
      line = line.substr(0, line.len() - 2);
    event_lines.push_back(line);

    // Resets are armed ahead, since they act inside their frame's burst
    if (words[0] == "corereset" || words[0] == "fabricreset") begin
      if (words.size() != 3)
        fail($sformatf("events: unreadable line: %s", line));
      reset_kind_of[words[1]] = words[0] == "corereset" ? RESET_CORE : RESET_FABRIC;
      reset_beat_of[words[1]] = parse_int(words[2], 1'b0);
    end

    // A frame whose CIR a cir event offers sends none with its burst
    if (words[0] == "cir" && words.size() == 3)
      cir_apart[words[1]] = 1'b1;
  end
  $fclose(fd);
endfunction

// Waits n core cycles with one timer, from the next clock edge.
task automatic wait_cycles(longint n);
  if (n <= 0)
    return;
  @(posedge clk);
  if (n > 1) begin
    #((real'(n - 1) - 0.5) * period_ns);
    @(posedge clk);
  end
endtask

function automatic bit frame_settled(Frame f);
  return f.burst_done || f.aborted;
endfunction

task automatic run_frame(string id, int start, int cir_delay, bit expect_symbols);
  Frame f;
  CirOffer c;
  longint reference;
  int lead;

  f = new;
  f.id = id;
  f.cir_delay = cir_delay;
  f.expect_symbols = expect_symbols;
  if (!load_frame(f))
    abandon($sformatf("frame %s: case files incomplete", id));
  frame_of[id] = f;
  if (reset_kind_of.exists(id)) begin
    f.reset_kind = reset_kind_of[id];
    f.reset_beat = reset_beat_of[id];
    if (f.reset_beat < 1 || f.reset_beat > f.beats.size())
      abandon($sformatf("frame %s: reset after beat %0d of %0d", id, f.reset_beat, f.beats.size()));
  end

  wait_ahb_idle();
  reference = previous_taken_cycle >= 0 ? previous_taken_cycle : cycle;
  while (sender_busy || burst_queue.size() > 0)
    @(burst_event);
  wait_cycles(reference + start - cycle);

  lead = 0;
  while (pending_cirs.size() > 0) begin
    c = pending_cirs.pop_front();
    c.anchor = f;
    cir_queue.push_back(c);
    if (-c.delay > lead)
      lead = -c.delay;
  end
  if (f.taps.size() > 0 && !cir_apart.exists(id)) begin
    c = new;
    c.id = id;
    c.delay = cir_delay;
    c.anchor = f;
    c.taps = f.taps;
    cir_queue.push_back(c);
    if (-cir_delay > lead)
      lead = -cir_delay;
  end
  wait_cycles(lead);

  if (f.reset_kind == RESET_CORE) begin
    reset_busy = 1'b1;
    fork
      core_reset_action(f);
    join_none
  end else if (f.reset_kind == RESET_FABRIC) begin
    reset_busy = 1'b1;
    fork
      fabric_reset_action(f);
    join_none
  end
  burst_queue.push_back(f);

  while (!frame_settled(f))
    @(burst_event);
  while (reset_busy)
    @(reset_event);
endtask

// Queues frame ID's CIR ahead of the next frame's own.
function automatic void queue_cir(string id, int delay);
  CirOffer c;

  c = new;
  c.id = id;
  c.delay = delay;
  c.own = 1'b0;
  if (read_hex_file(case_path($sformatf("frame_%s.cir", id))) <= 0) begin
    fail($sformatf("cir %s: no taps in %s", id, case_path($sformatf("frame_%s.cir", id))));
    return;
  end
  foreach (file_values[k])
    c.taps.push_back(file_values[k][29:0]);
  pending_cirs.push_back(c);
endfunction

task automatic run_events();
  int count;
  AhbOp op;

  read_events();
  note($sformatf("%0d events", event_lines.size()));
  foreach (event_lines[k]) begin
    count = split_words(event_lines[k]);
    while (reset_busy)
      @(reset_event);
    mark_progress();

    if (words[0] == "write" && (count == 3 || count == 4)) begin
      op = queue_write(12'(parse_int(words[1], 1'b1)), 32'(parse_int(words[2], 1'b1)),
                       count == 4 ? 3'(parse_int(words[3], 1'b0)) : 3'b010);
      op.origin = $sformatf("event %0d", k + 1);
    end else if (words[0] == "read" && (count == 3 || count == 4)) begin
      op = queue_read(12'(parse_int(words[1], 1'b1)), 32'(parse_int(words[2], 1'b1)),
                      count == 4 ? 3'(parse_int(words[3], 1'b0)) : 3'b010);
      op.origin = $sformatf("event %0d", k + 1);
    end else if (words[0] == "readeither" && count == 4) begin
      op = make_op(1'b0, 12'(parse_int(words[1], 1'b1)), 32'(parse_int(words[2], 1'b1)), CHECK_EITHER);
      op.other = 32'(parse_int(words[3], 1'b1));
      op.origin = $sformatf("event %0d", k + 1);
      ahb_queue.push_back(op);
    end else if (words[0] == "cutwrite" && count == 4 && (words[1] == "core" || words[1] == "fabric")) begin
      cut_transfer(words[1] == "core", 1'b1, 12'(parse_int(words[2], 1'b1)), 32'(parse_int(words[3], 1'b1)),
                   $sformatf("event %0d", k + 1));
    end else if (words[0] == "cutread" && count == 3 && (words[1] == "core" || words[1] == "fabric")) begin
      cut_transfer(words[1] == "core", 1'b0, 12'(parse_int(words[2], 1'b1)), 32'h0, $sformatf("event %0d", k + 1));
    end else if (words[0] == "cutwritebus" && count == 5) begin
      cut_write_bus(12'(parse_int(words[1], 1'b1)), 32'(parse_int(words[2], 1'b1)), 12'(parse_int(words[3], 1'b1)),
                    32'(parse_int(words[4], 1'b1)), $sformatf("event %0d", k + 1));
    end else if ((words[0] == "firstwrite" || words[0] == "firstread") && count == 3) begin
      first_transfer(words[0] == "firstwrite", 12'(parse_int(words[1], 1'b1)), 32'(parse_int(words[2], 1'b1)),
                     $sformatf("event %0d", k + 1));
    end else if (words[0] == "cir" && count == 3) begin
      queue_cir(words[1], parse_int(words[2], 1'b0));
    end else if (words[0] == "symbolreset" && count == 3) begin
      if (!frame_of.exists(words[1]))
        abandon($sformatf("events: line %0d names frame %s before it was sent", k + 1, words[1]));
      symbol_reset(frame_of[words[1]], parse_int(words[2], 1'b0));
    end else if (words[0] == "frame" && count == 5) begin
      run_frame(words[1], parse_int(words[2], 1'b0), parse_int(words[3], 1'b0), parse_int(words[4], 1'b0) != 0);
    end else if (words[0] == "wait" && count == 2) begin
      wait_ahb_idle();
      quiet_until = cycle + longint'(parse_int(words[1], 1'b0));
      wait_cycles(parse_int(words[1], 1'b0));
    end else if ((words[0] == "corereset" || words[0] == "fabricreset") && count == 3) begin
      // armed when its frame starts
    end else if (words[0] == "end" && count == 1) begin
      break;
    end else begin
      fail($sformatf("events: unreadable line %0d: %s", k + 1, event_lines[k]));
    end
  end
  wait_ahb_idle();
  if (pending_cirs.size() > 0)
    fail($sformatf("events: %0d CIRs of cir events with no frame after them", pending_cirs.size()));
endtask

function automatic bit streams_busy();
  if (sender_busy || cir_busy || reset_busy)
    return 1'b1;
  if (burst_queue.size() > 0 || cir_queue.size() > 0 || expected_frames.size() > 0)
    return 1'b1;
  return output_frame != null || occupancy_frame != null;
endfunction

// Every burst, CIR and frame has finished, and nothing comes out of a burst
// that gave no frame, up to the time its symbols would have come.
task automatic drain();
  wait_ahb_idle();
  while (streams_busy())
    wait_cycles(64);
  if (have_previous)
    wait_cycles(previous_first_cycle + LATENCY + 8 - cycle);
  wait_cycles(400);
  wait_ahb_idle();
endtask
