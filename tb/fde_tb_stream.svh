// Frame and CIR drivers, symbol checker and stream rules

Frame burst_queue[$];
CirOffer cir_queue[$];
Frame expected_frames[$];
Frame output_frame = null;
Frame occupancy_frame = null;
bit sender_busy = 1'b0;
bit cir_busy = 1'b0;
bit have_previous = 1'b0;
longint previous_first_cycle = 0;
longint previous_taken_cycle = -1;
int symbol_index = 0;

// Bookkeeping of a taken beat
function automatic void beat_taken(Frame f, logic [58:0] beat);
  f.beats_taken++;
  mark_progress();
  if (f.beats_taken == 1) begin
    f.taken_cycle = cycle;
    previous_taken_cycle = cycle;
  end

  if (!f.first_taken && beat[54]) begin
    f.first_taken = 1'b1;
    f.first_cycle = cycle;
    f.chan = beat[52:50];
    f.accepted = beat[52:50] <= 3'd5 && beat[49:48] != 2'd3;
    have_previous = 1'b1;
    previous_first_cycle = cycle;
    if (f.expect_symbols) begin
      if (!f.accepted)
        fail($sformatf("frame %s: symbols expected for a burst the block must drop", f.id));
      expected_frames.push_back(f);
    end
  end

  if (f.beats_taken == f.beats.size()) begin
    f.burst_done = 1'b1;
    f.last_cycle = cycle;
    if (f.expect_symbols && !f.aborted)
      occupancy_frame = f;
  end
endfunction

// Gaps inside a nominal PN420 burst and inside an early CIR, so that a dropped
// valid is seen; both stay well inside their windows.
function automatic bit burst_gap(Frame f, int index);
  if (f.beats.size() != 2100 || f.beats[0][54] != 1'b1 || f.beats[0][49:48] != 2'd0)
    return 1'b0;
  return index == 700 || index == 1400 || index == 1401;
endfunction

function automatic bit cir_gap(CirOffer c, int index);
  if (c.delay < 0 || c.delay + 2 * c.taps.size() + 100 > 12000)
    return 1'b0;
  return index == 100 || index == 201 || index == 202;
endfunction

// Bursts and CIRs are driven from one clocked block, bursts first, so that a
// CIR that starts with its frame's first beat sees that beat at the same edge.
Frame active_burst = null;
CirOffer active_cir = null;
int burst_index = 0;
int cir_index = 0;
event burst_event;
event core_reset_due;

always @(posedge clk) begin : drivers
  CirOffer c;

  // Frame stream
  if (active_burst == null && burst_queue.size() > 0) begin
    active_burst = burst_queue.pop_front();
    burst_index = 0;
    fr_valid <= 1'b1;
    frame_word <= active_burst.beats[0];
  end else if (active_burst != null) begin
    if (fr_valid && fr_ready) begin
      beat_taken(active_burst, active_burst.beats[burst_index]);
      burst_index++;
      if (active_burst.reset_kind == RESET_CORE && active_burst.beats_taken == active_burst.reset_beat)
        -> core_reset_due;
      if (burst_index == active_burst.beats.size() || burst_gap(active_burst, burst_index))
        fr_valid <= 1'b0;
      if (burst_index < active_burst.beats.size()) begin
        frame_word <= active_burst.beats[burst_index];
      end else begin
        frame_word <= {45'h0, cycle[13:0]};
        active_burst = null;
        -> burst_event;
      end
    end else if (!fr_valid) begin
      fr_valid <= 1'b1;
    end
  end
  sender_busy = active_burst != null;

  // CIR stream, in order. A frame's own CIR goes with its frame when a core reset aborts
  // it; a CIR from a cir event is offered whatever becomes of the frames.
  if (active_cir == null && cir_queue.size() > 0) begin
    c = cir_queue[0];
    if (c.own && c.anchor.aborted) begin
      void'(cir_queue.pop_front());
    end else if (c.delay < 0 || (c.anchor.beats_taken > 0 && cycle >= c.anchor.taken_cycle + c.delay)) begin
      void'(cir_queue.pop_front());
      active_cir = c;
      cir_index = 0;
      cir_valid <= 1'b1;
      cir_word <= c.taps[0];
    end
  end else if (active_cir != null) begin
    if (active_cir.own && active_cir.anchor.aborted) begin
      cir_valid <= 1'b0;
      active_cir = null;
    end else if (cir_valid && cir_ready) begin
      mark_progress();
      cir_index++;
      if (cir_index == active_cir.taps.size() || cir_gap(active_cir, cir_index))
        cir_valid <= 1'b0;
      if (cir_index < active_cir.taps.size()) begin
        cir_word <= active_cir.taps[cir_index];
      end else begin
        cir_word <= {16'h0, cycle[13:0]};
        active_cir = null;
      end
    end else if (!cir_valid) begin
      cir_valid <= 1'b1;
    end
  end
  cir_busy = active_cir != null;
end

// Symbols: count, order, markers, channel and latency of every frame
function automatic longint latency_error(longint latency);
  return latency > LATENCY ? latency - LATENCY : LATENCY - latency;
endfunction

function automatic void record_latency(longint latency);
  if (!latency_seen || latency_error(latency) > latency_error(latency_worst))
    latency_worst = latency;
  latency_seen = 1'b1;
endfunction

function automatic void check_symbol(Frame f, int index);
  logic [27:0] expected;

  expected = f.symbols[index];
  if ({sym_q, sym_i} !== expected) begin
    f.mismatches++;
    if (f.mismatches <= 4)
      fail($sformatf("frame %s symbol %0d: i %0d q %0d, expected i %0d q %0d", f.id, index,
                     $signed(sym_i), $signed(sym_q), $signed(expected[13:0]), $signed(expected[27:14])));
  end
endfunction

always @(posedge clk) begin : symbol_checker
  longint latency;

  if (cycle >= OUTPUTS_DEFINED && sym_first && !sym_valid)
    fail("sym_first without sym_valid");

  if (output_frame != null) begin
    if (!sym_valid) begin
      fail($sformatf("frame %s: sym_valid fell after %0d symbols", output_frame.id, symbol_index));
      output_frame = null;
    end else begin
      mark_progress();
      if (sym_first)
        fail($sformatf("frame %s: sym_first on symbol %0d", output_frame.id, symbol_index));
      if (sym_chan != output_frame.chan)
        fail($sformatf("frame %s: sym_chan %0d on symbol %0d", output_frame.id, sym_chan, symbol_index));
      check_symbol(output_frame, symbol_index);
      symbol_index++;
      if (symbol_index == POINTS) begin
        if (output_frame.mismatches > 0)
          fail($sformatf("frame %s: %0d symbols differ", output_frame.id, output_frame.mismatches));
        else
          note($sformatf("frame %s: %0d symbols match", output_frame.id, POINTS));
        frames_checked++;
        output_frame = null;
      end
    end
  end else if (cycle >= OUTPUTS_DEFINED && sym_valid && rst_n) begin
    mark_progress();
    if (expected_frames.size() == 0) begin
      fail("symbol with no frame expected");
    end else begin
      output_frame = expected_frames.pop_front();
      latency = cycle - output_frame.first_cycle;
      record_latency(latency);
      if (latency != LATENCY)
        fail($sformatf("frame %s: first symbol %0d cycles after its first beat", output_frame.id, latency));
      if (!sym_first)
        fail($sformatf("frame %s: no sym_first on symbol 0", output_frame.id));
      if (sym_chan != output_frame.chan)
        fail($sformatf("frame %s: sym_chan %0d, expected %0d", output_frame.id, sym_chan, output_frame.chan));
      check_symbol(output_frame, 0);
      symbol_index = 1;
    end
  end

  // A frame whose first symbol has not come by now is missing.
  if (expected_frames.size() > 0 && cycle > expected_frames[0].first_cycle + LATENCY) begin
    fail($sformatf("frame %s: no symbols %0d cycles after its first beat", expected_frames[0].id, LATENCY));
    record_latency(cycle - expected_frames[0].first_cycle);
    void'(expected_frames.pop_front());
  end
end

// Frame occupancy, from the first beat until fr_ready rises for the next burst
always @(posedge clk) begin : occupancy
  longint cycles;

  if (occupancy_frame != null && cycle > occupancy_frame.last_cycle && fr_ready && rst_n) begin
    cycles = cycle - occupancy_frame.first_cycle;
    if (!occupancy_seen || cycles > occupancy_worst)
      occupancy_worst = cycles;
    occupancy_seen = 1'b1;
    if (cycles > FRAME_BUDGET)
      fail($sformatf("frame %s: held the block for %0d cycles", occupancy_frame.id, cycles));
    if (cycles < OUTPUT_END)
      fail($sformatf("frame %s: fr_ready rose %0d cycles after its first beat, before its output ended",
                     occupancy_frame.id, cycles));
    occupancy_frame = null;
  end else if (occupancy_frame != null && cycle > occupancy_frame.first_cycle + FRAME_BUDGET + 1000) begin
    fail($sformatf("frame %s: fr_ready still low %0d cycles after its first beat", occupancy_frame.id,
                   cycle - occupancy_frame.first_cycle));
    occupancy_seen = 1'b1;
    occupancy_worst = cycle - occupancy_frame.first_cycle;
    occupancy_frame = null;
  end
end

// Stream rules around reset, ENABLE and the CIR windows. The block's framing state is
// followed here from the handshakes, with nonblocking updates, so that every check at an
// edge sees the state from before it. A window opens at a frame's first beat and awaits a
// first tap; the frame's own CIR closes it at its last tap, and an older CIR is dropped
// up to its last tap while the window keeps waiting.
localparam int WINDOW_CLOSED = 0;
localparam int WINDOW_AWAIT = 1;
localparam int WINDOW_OWN = 2;
localparam int WINDOW_DROP = 3;
localparam int CIR_END = 13890;

bit in_burst = 1'b0;
int cir_window = WINDOW_CLOSED;
logic [3:0] window_seq = 4'h0;
longint window_cycle = 0;
int first_tap_waits = 0;
longint reset_edges = 0;

function automatic int seq_distance(logic [3:0] seq);
  return int'(4'(seq - window_seq));
endfunction

always @(posedge clk) begin : stream_rules
  int distance;

  distance = seq_distance(cir_seq);

  // From the fourth edge after rst_n falls, and until ENABLE is set again, the block
  // takes nothing and gives nothing. Power-up counts as a reset from time zero.
  if (!enable_requested && reset_edges >= 4 && (fr_ready || cir_ready || sym_valid))
    fail($sformatf("fr_ready %b cir_ready %b sym_valid %b %0d clk edges into a core reset, before ENABLE",
                   fr_ready, cir_ready, sym_valid, reset_edges));
  if (rst_n && cir_ready && cir_window == WINDOW_CLOSED)
    fail("cir_ready high outside a frame's CIR window");

  // The own or an older CIR's first tap is decided one or two cycles after it is offered.
  // Once the taps are final, a CIR that has not begun may wait for the next window.
  if (rst_n && cir_window == WINDOW_AWAIT && cir_valid && cir_first && !cir_ready && (distance == 0 || distance >= 8) &&
      cycle <= window_cycle + CIR_END) begin
    first_tap_waits++;
    if (first_tap_waits == 3)
      fail($sformatf("first tap of the CIR with seq %0d offered to the frame with seq %0d for 3 cycles, not taken",
                     cir_seq, window_seq));
  end else begin
    first_tap_waits = 0;
  end

  if (!rst_n && reset_edges >= 4) begin
    in_burst <= 1'b0;
    cir_window <= WINDOW_CLOSED;
  end else begin
    if (fr_valid && fr_ready) begin
      if (!in_burst && fr_first && !fr_last)
        in_burst <= 1'b1;
      if (in_burst && fr_last)
        in_burst <= 1'b0;
      if (!in_burst && fr_first && fr_chan <= 3'd5 && fr_pn != 2'd3) begin
        cir_window <= WINDOW_AWAIT;
        window_seq <= fr_seq;
        window_cycle <= cycle;
      end
    end
    if (cir_valid && cir_ready) begin
      if (cir_window == WINDOW_AWAIT && cir_first) begin
        if (distance >= 1 && distance <= 7)
          fail($sformatf("CIR with seq %0d taken by the frame with seq %0d, before its own frame", cir_seq, window_seq));
        else if (cir_last)
          cir_window <= distance == 0 ? WINDOW_CLOSED : WINDOW_AWAIT;
        else
          cir_window <= distance == 0 ? WINDOW_OWN : WINDOW_DROP;
      end else if (cir_window == WINDOW_OWN && cir_last) begin
        cir_window <= WINDOW_CLOSED;
      end else if (cir_window == WINDOW_DROP && cir_last) begin
        cir_window <= WINDOW_AWAIT;
      end
    end
  end

  reset_edges++;
end

always @(negedge rst_n)
  reset_edges = 0;

// The stream outputs change only at rising clk edges, a reset included.
realtime clk_rise_time = 0.0;
logic [2:0] stream_outputs = '0;

always @(posedge clk)
  clk_rise_time = $realtime;

always @(fr_ready or cir_ready or sym_valid) begin : edge_only
  string changed;

  changed = "";
  if (stream_outputs[2] != fr_ready)
    changed = {changed, fr_ready ? "fr_ready rose, " : "fr_ready fell, "};
  if (stream_outputs[1] != cir_ready)
    changed = {changed, cir_ready ? "cir_ready rose, " : "cir_ready fell, "};
  if (stream_outputs[0] != sym_valid)
    changed = {changed, sym_valid ? "sym_valid rose, " : "sym_valid fell, "};
  if ($realtime > 0.0 && $realtime != clk_rise_time)
    fail($sformatf("%s%0.3f ns after a clk edge", changed, $realtime - clk_rise_time));
  stream_outputs = {fr_ready, cir_ready, sym_valid};
end

// An offered tap is held, valid and data, until it is taken. A core reset may withdraw it.
bit tap_waiting = 1'b0;
logic [29:0] tap_offered = '0;

always @(posedge clk) begin : cir_hold
  if (tap_waiting && rst_n && (!cir_valid || cir_word !== tap_offered))
    fail($sformatf("CIR driver: tap %08h withdrawn or changed before it was taken", tap_offered));
  tap_waiting = rst_n && cir_valid && !cir_ready;
  tap_offered = cir_word;
end
