// Resets: power-on, core resets in mid-burst and mid-output, fabric resets in mid-traffic

int core_resets = 0;
int fabric_resets = 0;
bit reset_busy = 1'b0;
event reset_event;

// Fabric first, so that the first transfer after hresetn rises meets a core
// still in reset and must get ERROR; the first transfer after rst_n rises is
// served.
task automatic power_on_reset();
  AhbOp op;

  rst_n = 1'b0;
  hresetn = 1'b0;
  clear_shadow();
  repeat (8) @(posedge hclk);
  #0.2;
  hresetn = 1'b1;
  op = make_op(1'b0, 12'h008, ID_VALUE, CHECK_ERROR);
  op.origin = "first cycle after hresetn, core in reset";
  ahb_queue.push_back(op);
  wait_op(op);

  repeat (3) @(posedge clk);
  #(0.61 * period_ns);
  rst_n = 1'b1;
  op = queue_read(12'h000, 32'h0);
  op.origin = "first cycle after rst_n";
  wait_op(op);
  note("power-on reset done");
endtask

// A core reset aborts every frame in the block, so no more symbols are awaited.
function automatic void core_reset_assert();
  rst_n = 1'b0;
  enable_requested = 1'b0;
  clear_shadow();
  if (output_frame != null)
    note($sformatf("frame %s: %0d symbols given before the core reset", output_frame.id, symbol_index));
  output_frame = null;
  occupancy_frame = null;
  expected_frames.delete();
endfunction

// Called part of a cycle after the beat that the case names was taken, while
// the burst is still offered.
function automatic void core_reset_begin(Frame f);
  if (f.expect_symbols)
    fail($sformatf("frame %s: symbols expected for a frame that a core reset aborts", f.id));
  core_reset_assert();
  f.aborted = 1'b1;
  -> burst_event;
  note($sformatf("core reset after %0d beats of frame %s", f.beats_taken, f.id));
endfunction

// Transfers during a core reset get ERROR, a write of ENABLE among them.
task automatic check_core_reset_errors();
  AhbOp op;

  repeat (4) @(posedge hclk);
  op = make_op(1'b0, 12'h008, ID_VALUE, CHECK_ERROR);
  ahb_queue.push_back(op);
  op = make_op(1'b1, 12'h000, 32'h1, CHECK_ERROR);
  ahb_queue.push_back(op);
  wait_op(op);
endtask

// A register read is in flight when rst_n falls. It must not return OKAY with
// data that the reset cleared, and the first transfer after the reset sees
// every register cleared. A cut write is left to the cases' own events, since
// it may land after the reset and would change what the case expects.
task automatic core_reset_action(Frame f);
  AhbOp cut;
  int head_start;
  logic [11:0] addr;

  head_start = 4 + (core_resets * 3) % 9;
  addr = core_resets % 2 == 0 ? 12'h000 : 12'h008;
  core_resets++;

  while (f.beats_taken < f.reset_beat - head_start)
    @(posedge clk);
  wait_ahb_idle();
  cut = make_op(1'b0, addr, addr == 12'h000 ? shadow_ctrl : ID_VALUE, CHECK_CUT_READ);
  cut.origin = "core reset";
  ahb_queue.push_back(cut);

  if (f.beats_taken < f.reset_beat)
    @(core_reset_due);
  #0.3;
  core_reset_begin(f);
  wait_op(cut);
  note($sformatf("%s: %s", describe(cut), response_name(cut.error)));
  check_core_reset_errors();

  repeat (5) @(posedge clk);
  #(0.29 * period_ns);
  rst_n = 1'b1;
  queue_reset_reads("first cycles after rst_n");
  wait_ahb_idle();
  note("core reset done");
  reset_busy = 1'b0;
  -> reset_event;
endtask

// A core reset 0.3 ns after the clk edge that takes symbol SYMBOL of frame f. The rest of
// the frame's symbols are not checked, and sym_valid must fall by the fourth edge.
task automatic symbol_reset(Frame f, int symbol);
  longint due;

  due = f.first_cycle + LATENCY + symbol;
  if (!f.expect_symbols || !f.first_taken || f.aborted)
    abandon($sformatf("symbolreset: frame %s gives no symbols", f.id));
  wait_cycles(due - 4 - cycle);
  while (!(output_frame == f && symbol_index > symbol)) begin
    if (cycle > due + 8) begin
      fail($sformatf("symbolreset: symbol %0d of frame %s never came, no reset", symbol, f.id));
      return;
    end
    @(negedge clk);
  end
  @(posedge clk);
  #0.3;
  core_reset_assert();
  note($sformatf("core reset after symbol %0d of frame %s", symbol, f.id));
  check_core_reset_errors();

  repeat (5) @(posedge clk);
  #(0.29 * period_ns);
  rst_n = 1'b1;
  queue_reset_reads("first cycles after rst_n");
  wait_ahb_idle();
  note("core reset done");
endtask

// A transfer that the case names is cut by a reset of one side, part of a
// cycle after its address phase, so that the other side cannot have answered
// yet. The core takes its reset three or four clk edges after rst_n falls, and
// a read that it answers before then may return the register's old value, so
// a read cut by a core reset gets ERROR or that value. Anything else is judged
// by the case's next events.
task automatic cut_transfer(bit core, bit write, logic [11:0] addr, logic [31:0] data, string origin);
  AhbOp cut;

  wait_ahb_idle();
  if (core && !write && shadowed(addr))
    cut = make_op(write, addr, shadow_value(addr), CHECK_CUT_READ);
  else
    cut = make_op(write, addr, data, core && !write ? CHECK_ERROR : CHECK_NONE);
  cut.origin = origin;
  ahb_queue.push_back(cut);
  while (!op_started(cut))
    @(posedge hclk);

  if (core) begin
    #0.3;
    core_reset_assert();
    wait_op(cut);
    note($sformatf("%s cut by a core reset: %s", describe(cut), response_name(cut.error)));
    check_core_reset_errors();
    repeat (5) @(posedge clk);
    #(0.29 * period_ns);
    rst_n = 1'b1;
  end else begin
    #1.3;
    hresetn = 1'b0;
    note($sformatf("%s cut by a fabric reset", describe(cut)));
    repeat (4) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  end
endtask

// A write is cut by a fabric reset 1 ns after the edge that ends its first data-phase
// cycle, where the slave holds address and data and the crossing's request rises. From
// the fall until the last edge in reset the bus shows bus_addr and bus_data of another
// write, with IDLE as AHB requires in reset. The case's next events read the registers
// back.
task automatic cut_write_bus(logic [11:0] addr, logic [31:0] data, logic [11:0] bus_addr, logic [31:0] bus_data,
                             string origin);
  AhbOp cut;

  wait_ahb_idle();
  cut = make_op(1'b1, addr, data, CHECK_NONE);
  cut.origin = origin;
  ahb_queue.push_back(cut);
  while (!op_started(cut))
    @(negedge hclk);
  @(posedge hclk);
  #1.0;
  if (cut.done)
    fail($sformatf("%s: answered at the end of its first data-phase cycle, the crossing was not used",
                   describe(cut)));
  hresetn = 1'b0;
  other_addr = bus_addr;
  other_data = bus_data;
  bus_other = 1'b1;
  note($sformatf("%s cut by a fabric reset, the bus shows data %08h and address %03h", describe(cut), bus_data,
                 bus_addr));
  repeat (3) @(posedge hclk);
  #0.1;
  bus_other = 1'b0;
  @(posedge hclk);
  #0.2;
  hresetn = 1'b1;
endtask

// A fabric reset with the bus idle, then a transfer whose address phase is in the first
// hclk cycle after hresetn rises. No data phase is ours then, so hready comes from the
// default slave, high, whatever hreadyout does.
task automatic first_transfer(bit write, logic [11:0] addr, logic [31:0] data, string origin);
  AhbOp op;

  wait_ahb_idle();
  @(posedge hclk);
  #0.4;
  hresetn = 1'b0;
  repeat (4) @(posedge hclk);
  op = make_op(write, addr, data);
  op.after_reset = 1'b1;
  op.origin = origin;
  ahb_queue.push_back(op);
  #0.2;
  hresetn = 1'b1;
  wait_op(op);
  note($sformatf("%s, first after a fabric reset: %s", describe(op), response_name(op.error)));
endtask

// A register write or read is in flight when hresetn falls. The write is done
// whole or not at all, the next read is not answered with the cut read's data,
// and the core's registers keep their values.
task automatic fabric_reset_action(Frame f);
  AhbOp cut;
  AhbOp op;
  logic [31:0] old_eps;
  bit cut_write;
  real offset;

  cut_write = fabric_resets % 2 == 0;
  offset = real'(350 + (fabric_resets * 1700) % 6000) / 1000.0;
  fabric_resets++;

  while (f.beats_taken < f.reset_beat)
    @(posedge clk);
  wait_ahb_idle();
  old_eps = shadow_eps;
  if (cut_write)
    cut = make_op(1'b1, 12'h00C, ~old_eps, CHECK_NONE);
  else
    cut = make_op(1'b0, 12'h008, ID_VALUE, CHECK_NONE);
  ahb_queue.push_back(cut);
  while (!op_started(cut))
    @(posedge hclk);

  #(offset);
  hresetn = 1'b0;
  if (cut.done)
    note($sformatf("fabric reset during frame %s, %s already done", f.id, describe(cut)));
  else
    note($sformatf("fabric reset during frame %s, %s in flight", f.id, describe(cut)));
  repeat (4) @(posedge hclk);
  #0.2;
  hresetn = 1'b1;

  op = make_op(1'b0, 12'h00C, old_eps, cut_write ? CHECK_EITHER : CHECK_DECODE);
  op.other = ~old_eps;
  op.origin = "first cycle after hresetn";
  ahb_queue.push_back(op);
  wait_op(op);
  if (cut_write && !op.error && op.rdata == ~old_eps)
    shadow_eps = ~old_eps;
  if (cut_write && shadow_eps == old_eps)
    note("the cut write was dropped");
  else if (cut_write)
    note("the cut write was done");

  queue_shadow_reads("fabric reset");
  if (shadow_eps != old_eps) begin
    void'(queue_write(12'h00C, old_eps));
    void'(queue_read(12'h00C, old_eps));
  end
  wait_ahb_idle();
  note("fabric reset done");
  reset_busy = 1'b0;
  -> reset_event;
endtask
