// Testbench of the register path: AHB slave, crossing and register file
`timescale 1ps / 1ps

module regs_tb;

  localparam int HCLK_HALF = 1250;
  localparam int DRIVE = 100;
  localparam int WAIT_LIMIT = 400;
  // Wait states before the ERROR of a transfer that finds the core in reset
  localparam int CORE_DOWN_WAITS = 6;
  // A transfer placed in the last SERVED_WINDOW_CLK cycles of a core reset may be served after
  // it. This bench measured at most 11 clk edges from the address phase to the end of the
  // reset at 882 ps, and we add one because the reset ends three or four edges after rst_n
  // rises.
  localparam int SERVED_WINDOW_CLK = 12;
  localparam logic [31:0] ID_VALUE = 32'h4644_4501;
  localparam logic [31:0] REV_VALUE = 32'h0000_0203;

  // Clocks
  // clk_ps sets the core clock's mean period; a slow core clock is a second corner for the
  // crossing, in which the fabric side is the faster one. Each rising edge of the core clock
  // also moves by up to jitter_ps either way, so that the crossing sees more than the one
  // sequence of phases that a fixed ratio of the two clocks gives. A test can also move the
  // core clock's edges once by clk_shift_ps to set its phase against hclk.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int clk_ps = 882;
  int jitter_ps = 120;
  int clk_shift_ps = 0;

  initial begin
    int offset;
    int next_offset;

    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    offset = 0;
    #137;
    forever begin
      next_offset = $urandom_range(0, 2 * jitter_ps) - jitter_ps;
      clk = 1'b1;
      #(clk_ps / 2);
      clk = 1'b0;
      #(clk_ps - clk_ps / 2 + next_offset - offset + clk_shift_ps);
      offset = next_offset;
      clk_shift_ps = 0;
    end
  end

  initial begin
    forever #HCLK_HALF hclk = ~hclk;
  end

  // Resets
  // The core reset is built as at the top, a two-flop synchronizer and one more register, so
  // that the core enters and leaves reset at the third clk edge after rst_n changes.
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire rst_n_synced;
  logic core_rst_n;
  wire fabric_rst_n;

  fde_sync u_core_reset (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synced)
  );

  always @(posedge clk) begin
    core_rst_n <= rst_n_synced;
  end

  fde_rstsync u_fabric_reset (
    .clk(hclk),
    .arst_n(hresetn),
    .rst_n(fabric_rst_n)
  );

  // AHB-Lite, with this slave alone on the bus
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  assign hready = hreadyout;

  // Crossing
  wire start;
  wire start_write;
  wire [9:0] start_addr;
  wire [31:0] start_wdata;
  wire bridge_ready;
  wire bridge_busy;
  wire core_ready;
  wire done;
  wire done_error;
  wire [31:0] done_rdata;

  wire acc_valid;
  wire acc_write;
  wire [9:0] acc_addr;
  wire [31:0] acc_wdata;
  wire [31:0] acc_rdata;
  wire acc_error;

  // Core side
  wire enable;
  wire [11:0] cfg_qam;
  wire [191:0] cfg_sigma2;
  wire [31:0] cfg_eps;
  wire [3:0]  cfg_floor;
  logic ev_frame_length = 1'b0;
  logic ev_cir_length = 1'b0;
  logic ev_channel = 1'b0;
  logic ev_pn_code = 1'b0;
  logic ev_cir_late = 1'b0;
  logic ev_error = 1'b0;
  logic [2:0] ev_error_chan = '0;
  logic ev_frame = 1'b0;
  logic [2:0] ev_frame_chan = '0;
  logic [5:0] ctx_pad_valid = '0;
  logic [11:0] ctx_last_pn = '0;
  logic busy = 1'b0;

  fde_ahb u_ahb (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .start(start),
    .start_write(start_write),
    .start_addr(start_addr),
    .start_wdata(start_wdata),
    .bridge_ready(bridge_ready),
    .bridge_busy(bridge_busy),
    .core_ready(core_ready),
    .done(done),
    .done_error(done_error),
    .done_rdata(done_rdata)
  );

  fde_bridge u_bridge (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .start(start),
    .start_write(start_write),
    .start_addr(start_addr),
    .start_wdata(start_wdata),
    .ready(bridge_ready),
    .busy(bridge_busy),
    .done(done),
    .done_error(done_error),
    .done_rdata(done_rdata),
    .core_ready(core_ready),
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
  );

  fde_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error),
    .enable(enable),
    .cfg_qam(cfg_qam),
    .cfg_sigma2(cfg_sigma2),
    .cfg_eps(cfg_eps),
    .cfg_floor(cfg_floor),
    .ev_frame_length(ev_frame_length),
    .ev_cir_length(ev_cir_length),
    .ev_channel(ev_channel),
    .ev_pn_code(ev_pn_code),
    .ev_cir_late(ev_cir_late),
    .ev_error(ev_error),
    .ev_error_chan(ev_error_chan),
    .ev_frame(ev_frame),
    .ev_frame_chan(ev_frame_chan),
    .ctx_pad_valid(ctx_pad_valid),
    .ctx_last_pn(ctx_last_pn),
    .busy(busy)
  );

  // Failure and watchdog

  int checks = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    $fatal(1, "register bench failed");
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  initial begin
    #(10_000_000_000);
    fail("watchdog: the bench did not finish in 10 ms");
  end

  // Register model
  // Kept on the core clock from the accesses and events that the register file sees, and
  // cleared by the core reset, so it states what every read must return.

  logic m_enable;
  logic [3:0] m_floor;
  logic [4:0] m_stat;
  logic [31:0] m_eps;
  logic [1:0] m_qam[6];
  logic [31:0] m_sigma2[6];
  logic [7:0] m_errors[6];
  logic [15:0] m_frames[6];

  function automatic void model_clear();
    m_enable = 1'b0;
    m_floor = 4'd0;
    m_stat = '0;
    m_eps = '0;
    for (int c = 0; c < 6; c++) begin
      m_qam[c] = '0;
      m_sigma2[c] = '0;
      m_errors[c] = '0;
      m_frames[c] = '0;
    end
  endfunction

  function automatic bit mapped(logic [9:0] word);
    if (word <= 10'h003 || word == 10'h005)
      return 1'b1;
    return word >= 10'h040 && word < 10'h058 && word[1:0] != 2'b11;
  endfunction

  function automatic logic [31:0] model_read(logic [9:0] word);
    int c;

    case (word)
      10'h000: return {20'd0, m_floor, 7'd0, m_enable};
      10'h001: return {23'd0, busy, 3'd0, m_stat};
      10'h002: return ID_VALUE;
      10'h003: return m_eps;
      10'h005: return REV_VALUE;
      default: ;
    endcase
    c = (word - 10'h040) / 4;
    case (word[1:0])
      2'd0: return {30'd0, m_qam[c]};
      2'd1: return m_sigma2[c];
      default: return {m_frames[c], m_errors[c], 5'd0, ctx_last_pn[2*c +: 2], ctx_pad_valid[c]};
    endcase
  endfunction

  class Access;
    bit write;
    logic [9:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    longint at;
  endclass

  Access access_log[$];
  int access_count = 0;

  always @(posedge clk) begin
    logic [4:0] clear;
    logic [4:0] events;
    Access a;
    int c;

    if (!core_rst_n) begin
      model_clear();
    end else begin
      clear = '0;
      if (acc_valid) begin
        a = new;
        a.write = acc_write;
        a.addr = acc_addr;
        a.wdata = acc_wdata;
        a.rdata = acc_rdata;
        a.error = acc_error;
        a.at = $time;
        access_log.push_back(a);
        access_count++;

        expect_true(acc_error == !mapped(acc_addr),
                    $sformatf("word %03h: acc_error %b", acc_addr, acc_error));
        if (mapped(acc_addr) && !acc_write)
          expect_true(acc_rdata == model_read(acc_addr),
                      $sformatf("word %03h: register file reads %08h, model %08h", acc_addr, acc_rdata,
                                model_read(acc_addr)));
        if (mapped(acc_addr) && acc_write) begin
          c = (acc_addr - 10'h040) / 4;
          case (acc_addr)
            10'h000: begin
              m_enable = acc_wdata[0];
              m_floor = acc_wdata[11:8];
            end
            10'h001: clear = acc_wdata[4:0];
            10'h003: m_eps = acc_wdata;
            default: begin
              if (acc_addr >= 10'h040 && acc_addr[1:0] == 2'd0)
                m_qam[c] = acc_wdata[1:0];
              if (acc_addr >= 10'h040 && acc_addr[1:0] == 2'd1)
                m_sigma2[c] = acc_wdata;
            end
          endcase
        end
      end

      events = {ev_cir_late, ev_pn_code, ev_channel, ev_cir_length, ev_frame_length};
      m_stat = (m_stat & ~clear) | events;
      if (ev_error && ev_error_chan < 6 && m_errors[ev_error_chan] != 8'hff)
        m_errors[ev_error_chan] = m_errors[ev_error_chan] + 8'd1;
      if (ev_frame && ev_frame_chan < 6)
        m_frames[ev_frame_chan] = m_frames[ev_frame_chan] + 16'd1;
    end
  end

  // Outputs towards the core follow the registers
  always @(negedge clk) begin
    if (core_rst_n) begin
      expect_true(enable == m_enable, "enable differs from CTRL");
      expect_true(cfg_floor == m_floor, "cfg_floor differs from CTRL");
      expect_true(cfg_eps == m_eps, "cfg_eps differs from EPS");
      for (int c = 0; c < 6; c++) begin
        expect_true(cfg_qam[2*c +: 2] == m_qam[c], $sformatf("cfg_qam of channel %0d", c));
        expect_true(cfg_sigma2[32*c +: 32] == m_sigma2[c], $sformatf("cfg_sigma2 of channel %0d", c));
      end
    end
  end

  // Core events
  // Bundles are driven at the falling edge, one a cycle, each repeated as often as asked.
  // A bundle can also wait for the cycle in which the crossing writes STAT.

  class Events;
    logic [4:0] stat;
    bit error;
    logic [2:0] error_chan;
    bit frame;
    logic [2:0] frame_chan;
    int repeats = 1;
  endclass

  Events event_queue[$];
  Events on_stat_write = null;
  bit on_stat_write_seen = 1'b0;

  function automatic Events make_events(logic [4:0] stat, bit error, int error_chan, bit frame, int frame_chan,
                                        int repeats = 1);
    Events e = new;
    e.stat = stat;
    e.error = error;
    e.error_chan = 3'(error_chan);
    e.frame = frame;
    e.frame_chan = 3'(frame_chan);
    e.repeats = repeats;
    return e;
  endfunction

  always @(negedge clk) begin
    Events e;
    logic [4:0] stat;

    stat = '0;
    ev_error = 1'b0;
    ev_frame = 1'b0;
    if (event_queue.size() > 0) begin
      e = event_queue[0];
      stat = e.stat;
      ev_error = e.error;
      ev_error_chan = e.error_chan;
      ev_frame = e.frame;
      ev_frame_chan = e.frame_chan;
      e.repeats--;
      if (e.repeats <= 0)
        void'(event_queue.pop_front());
    end
    if (on_stat_write != null && acc_valid && acc_write && acc_addr == 10'h001) begin
      stat = stat | on_stat_write.stat;
      on_stat_write = null;
      on_stat_write_seen = 1'b1;
    end
    {ev_cir_late, ev_pn_code, ev_channel, ev_cir_length, ev_frame_length} = stat;
  end

  task automatic wait_events();
    while (event_queue.size() > 0)
      @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // AHB-Lite master
  // One process on hclk with the address phase of one transfer over the data phase of the
  // one before. Outputs are sampled at the falling edge, which shows what the rising edge
  // will take, and inputs change DRIVE after the rising edge.

  class Op;
    bit write;
    bit select = 1'b1;
    logic [11:0] addr;
    logic [2:0] size = 3'b010;
    logic [31:0] wdata;
    bit check_data = 1'b0;
    logic [31:0] expected;
    int extra_waits = 0;
    string label = "";

    bit done = 1'b0;
    bit cut = 1'b0;
    bit error;
    logic [31:0] rdata;
    int waits = 0;
    int plain_waits = 0;
    longint address_at;
    longint address_edge;
    longint done_at;
    Access accesses[$];
  endclass

  Op op_queue[$];
  event data_phase_started;
  Op address_op = null;
  Op data_op = null;
  bit error_first_seen = 1'b0;

  function automatic string describe(Op op);
    return $sformatf("%s %03h size %0d%s", op.write ? "write" : "read", op.addr, op.size,
                     op.label == "" ? "" : {" (", op.label, ")"});
  endfunction

  // How often the reset cases met each outcome
  int cut_core_okay = 0;
  int cut_core_error = 0;
  int cut_fabric_done = 0;
  int cut_fabric_dropped = 0;

  // Core reset as the core sees it: the clk edges at which core_rst_n falls and rises
  longint clk_edges = 0;
  longint core_enter_at = 0;
  longint core_leave_at = -1;
  longint core_leave_edge = 0;
  longint core_enter_edge = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(negedge core_rst_n) begin
    core_enter_at = $time;
    core_enter_edge = clk_edges;
  end

  always @(posedge core_rst_n) begin
    core_leave_at = $time;
    core_leave_edge = clk_edges;
  end

  function automatic bit core_down_at(longint at);
    return at >= core_enter_at && (core_leave_at < core_enter_at || at < core_leave_at);
  endfunction

  // Time after the core enters reset by which the slave sees it down. core_up falls at the
  // next clk edge and passes two flops on hclk, and the first may miss it once.
  function automatic longint seen_down_ps();
    return clk_ps + 3 * 2 * HCLK_HALF;
  endfunction

  // A transfer placed after a core reset can still be cut by it when the slave has not yet
  // seen the reset, which happens after resets of a few cycles. A slow core clock also brings
  // the crossing back late enough for the slave's wait to run out.
  function automatic bit refusable_after(Op op);
    if (op.address_at < core_enter_at + seen_down_ps())
      return 1'b1;
    return clk_ps > 1000 && op.address_at < core_leave_at + 2 * clk_ps + 5 * 2 * HCLK_HALF;
  endfunction

  // Transfers served after a core reset that they were placed in, and transfers placed after
  // a core reset and refused: how far their address phase lay from the end of the reset
  int served_after = 0;
  longint served_after_ps = 0;
  longint served_after_edges = 0;
  int refused_after = 0;
  longint refused_after_ps = 0;
  longint refused_after_edges = 0;

  function automatic void judge(Op op);
    bit legal;
    bit cut_by_core;
    int allowed;
    longint distance;
    Access a;

    legal = op.size == 3'b010 && op.addr[1:0] == 2'b00;

    if (!op.select) begin
      expect_true(!op.error && op.waits == 0, {describe(op), ": answered while not selected"});
      expect_true(op.accesses.size() == 0, {describe(op), ": reached the register file while not selected"});
      return;
    end

    if (!legal) begin
      expect_true(op.error, {describe(op), ": OKAY, expected ERROR"});
      expect_true(op.plain_waits == 0, {describe(op), ": wait states before ERROR"});
      expect_true(op.accesses.size() == 0, {describe(op), ": reached the register file"});
      return;
    end

    expect_true(op.accesses.size() <= 1, $sformatf("%s: %0d accesses", describe(op), op.accesses.size()));
    if (op.accesses.size() == 1) begin
      a = op.accesses[0];
      expect_true(a.write == op.write && a.addr == op.addr[11:2],
                  $sformatf("%s: access to word %03h, write %b", describe(op), a.addr, a.write));
      if (op.write)
        expect_true(a.wdata == op.wdata,
                    $sformatf("%s: wrote %08h, not %08h", describe(op), a.wdata, op.wdata));
    end

    // Placed before the core entered reset and ended after it: the access is made before the
    // reset or not at all, and OKAY needs it made
    cut_by_core = op.address_at < core_enter_at && op.done_at > core_enter_at;
    if (cut_by_core) begin
      if (op.error)
        cut_core_error++;
      else
        cut_core_okay++;
      if (op.accesses.size() == 1)
        expect_true(a.at <= core_enter_at, {describe(op), ": served after the core reset that cut it"});
      if (op.error)
        return;
      expect_true(op.accesses.size() == 1, {describe(op), ": OKAY without an access before the core reset"});
    end

    // Placed during a core reset: ERROR without an access, or served after the reset when
    // placed near its end
    if (core_down_at(op.address_at)) begin
      if (op.accesses.size() == 0) begin
        allowed = CORE_DOWN_WAITS + op.extra_waits;
        if (op.address_at < core_enter_at + seen_down_ps())
          allowed += int'((core_enter_at + seen_down_ps() - op.address_at) / (2 * HCLK_HALF)) + 2;
        expect_true(op.error, {describe(op), ": OKAY during a core reset"});
        expect_true(op.plain_waits <= allowed,
                    $sformatf("%s: %0d wait states before ERROR during a core reset", describe(op),
                              op.plain_waits));
        return;
      end
      distance = core_leave_at - op.address_at;
      served_after++;
      if (distance > served_after_ps)
        served_after_ps = distance;
      if (core_leave_edge - op.address_edge > served_after_edges)
        served_after_edges = core_leave_edge - op.address_edge;
      expect_true(core_leave_edge - op.address_edge <= SERVED_WINDOW_CLK,
                  $sformatf("%s: placed %0d clk edges (%0d ps) before a core reset ended and served after it",
                            describe(op), core_leave_edge - op.address_edge, distance));
    end

    // Placed after a core reset and refused
    if (core_leave_at >= core_enter_at && op.address_at >= core_leave_at && op.accesses.size() == 0) begin
      expect_true(op.error, {describe(op), ": OKAY without an access"});
      distance = op.address_at - core_leave_at;
      refused_after++;
      if (distance > refused_after_ps)
        refused_after_ps = distance;
      if (op.address_edge - core_leave_edge > refused_after_edges)
        refused_after_edges = op.address_edge - core_leave_edge;
      expect_true(refusable_after(op),
                  $sformatf("%s: placed %0d ps after a core reset ended and refused", describe(op), distance));
      return;
    end

    if (!mapped(op.addr[11:2])) begin
      expect_true(op.error, {describe(op), ": OKAY for an unmapped address"});
      expect_true(op.accesses.size() == 1 && op.accesses[0].error, {describe(op), ": no failed access"});
      return;
    end

    expect_true(!op.error, {describe(op), ": ERROR, expected OKAY"});
    expect_true(op.accesses.size() == 1, {describe(op), ": OKAY without an access"});
    if (!op.write && op.accesses.size() == 1)
      expect_true(op.rdata == op.accesses[0].rdata,
                  $sformatf("%s: hrdata %08h, register file gave %08h", describe(op), op.rdata,
                            op.accesses[0].rdata));
    if (!op.write && op.check_data)
      expect_true(op.rdata == op.expected,
                  $sformatf("%s: read %08h, expected %08h", describe(op), op.rdata, op.expected));
  endfunction

  // Accesses that do not belong to the transfer being finished come from one that a fabric
  // reset cut, and are kept apart until the test checks them.
  Access stray_accesses[$];
  Op cut_ops[$];

  function automatic void finish(Op op, bit response, logic [31:0] read_data);
    Access a;

    op.done = 1'b1;
    op.done_at = $time;
    op.error = response;
    op.rdata = read_data;
    while (access_log.size() > 0) begin
      a = access_log.pop_front();
      if (a.at > op.address_at)
        op.accesses.push_back(a);
      else
        stray_accesses.push_back(a);
    end

    // The crossing serves one request at a time, so the transfer's own access is the last
    // one; an earlier one can be a cut transfer's that a slow core made late.
    while (op.accesses.size() > 1)
      stray_accesses.push_back(op.accesses.pop_front());
    judge(op);
  endfunction

  function automatic void cut(Op op);
    op.cut = 1'b1;
    cut_ops.push_back(op);
  endfunction

  // Each stray access must be one that a cut transfer asked for, whole
  task automatic check_strays(string label);
    bit found;

    repeat (10) @(posedge clk);
    while (access_log.size() > 0)
      stray_accesses.push_back(access_log.pop_front());
    cut_fabric_done += stray_accesses.size();
    foreach (cut_ops[j])
      if (cut_ops[j].select && cut_ops[j].address_at > 0)
        cut_fabric_dropped++;
    cut_fabric_dropped -= stray_accesses.size();
    foreach (stray_accesses[k]) begin
      found = 1'b0;
      foreach (cut_ops[j])
        if (cut_ops[j].write == stray_accesses[k].write && cut_ops[j].addr[11:2] == stray_accesses[k].addr &&
            (!cut_ops[j].write || cut_ops[j].wdata == stray_accesses[k].wdata))
          found = 1'b1;
      expect_true(found, $sformatf("%s: access to word %03h (write %b, %08h) that no transfer asked for", label,
                                   stray_accesses[k].addr, stray_accesses[k].write, stray_accesses[k].wdata));
    end
    stray_accesses.delete();
    cut_ops.delete();
  endtask

  int fabric_reset_edges = 0;

  initial begin : master
    bit ready_seen;
    bit resp_seen;
    logic [31:0] rdata_seen;

    forever begin
      @(negedge hclk);
      ready_seen = hready;
      resp_seen = hresp;
      rdata_seen = hrdata;
      @(posedge hclk);

      // A master in reset drops what it had started; the slave must hold hreadyout high
      if (!hresetn) begin
        if (address_op != null)
          cut(address_op);
        if (data_op != null)
          cut(data_op);
        address_op = null;
        data_op = null;
        error_first_seen = 1'b0;
        fabric_reset_edges++;
        if (fabric_reset_edges > 2)
          expect_true(ready_seen && !resp_seen, "hreadyout low or hresp high during a fabric reset");
        continue;
      end
      fabric_reset_edges = 0;

      if (ready_seen) begin
        if (data_op != null) begin
          expect_true(resp_seen == error_first_seen,
                      {describe(data_op), resp_seen ? ": ERROR of one cycle" : ": OKAY after an ERROR cycle"});
          finish(data_op, resp_seen, rdata_seen);
        end else begin
          expect_true(!resp_seen, "ERROR response without a transfer");
        end
        error_first_seen = 1'b0;

        data_op = address_op;
        if (data_op != null) begin
          data_op.address_at = $time;
          data_op.address_edge = clk_edges;
          ->data_phase_started;
        end
        address_op = null;
        if (op_queue.size() > 0)
          address_op = op_queue.pop_front();

        #(DRIVE);
        if (!hresetn)
          continue;
        if (data_op != null && data_op.write)
          hwdata = data_op.wdata;
        else
          hwdata = $urandom();
        if (address_op != null) begin
          hsel = address_op.select;
          haddr = address_op.addr;
          htrans = 2'b10;
          hwrite = address_op.write;
          hsize = address_op.size;
        end else begin
          hsel = 1'($urandom_range(0, 1));
          haddr = 12'($urandom());
          htrans = 2'b00;
          hwrite = 1'($urandom_range(0, 1));
          hsize = 3'b010;
        end
      end else begin
        expect_true(data_op != null, "wait state without a transfer");
        expect_true(!error_first_seen, "ERROR response whose second cycle has hreadyout low");
        if (data_op != null) begin
          data_op.waits++;
          if (resp_seen)
            error_first_seen = 1'b1;
          else
            data_op.plain_waits++;
          expect_true(data_op.waits < WAIT_LIMIT, {describe(data_op), ": no response"});
        end
      end
    end
  end

  // Places a transfer's address phase in the current cycle. Called 2 DRIVE after an edge,
  // when the master has nothing started, so that the next edge takes it.
  task automatic inject(Op op);
    expect_true(address_op == null && data_op == null, {describe(op), ": injected over another transfer"});
    address_op = op;
    hsel = op.select;
    haddr = op.addr;
    htrans = 2'b10;
    hwrite = op.write;
    hsize = op.size;
  endtask

  function automatic Op queue_op(bit write, logic [11:0] addr, logic [31:0] wdata = '0, logic [2:0] size = 3'b010);
    Op op = new;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.size = size;
    op_queue.push_back(op);
    return op;
  endfunction

  function automatic Op queue_read(logic [11:0] addr, logic [31:0] expected);
    Op op = queue_op(1'b0, addr);
    op.check_data = 1'b1;
    op.expected = expected;
    return op;
  endfunction

  // Returns at the edge that takes the transfer's address phase
  task automatic wait_data_phase(Op op);
    while (data_op != op)
      @(data_phase_started);
  endtask

  task automatic wait_op(Op op);
    while (!op.done && !op.cut)
      @(posedge hclk);
  endtask

  // Waits for the crossing to come back after a core reset. The slave sees a short reset
  // only after it has ended, so we first give it time to see the core go down.
  task automatic wait_core_up();
    while (!core_rst_n)
      @(posedge hclk);
    repeat (16) @(posedge hclk);
    while (!core_ready)
      @(posedge hclk);
  endtask

  // Moves the core clock so that its rising edges fall on target, give or take the jitter
  task automatic align_clk(longint target);
    longint next_edge;

    @(posedge clk);
    next_edge = $time + clk_ps;
    clk_shift_ps = int'(((target - next_edge) % clk_ps + clk_ps) % clk_ps);
  endtask

  task automatic wait_idle();
    while (op_queue.size() > 0 || address_op != null || data_op != null)
      @(posedge hclk);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    Op op = queue_op(1'b1, addr, data);
    wait_op(op);
  endtask

  task automatic read_reg(logic [11:0] addr, logic [31:0] expected);
    Op op = queue_read(addr, expected);
    wait_op(op);
  endtask

  // The master drives IDLE while hresetn is low, as a master in reset does, and any
  // address and data.
  task automatic fabric_reset_assert();
    hresetn = 1'b0;
    hsel = 1'($urandom_range(0, 1));
    htrans = 2'b00;
    haddr = 12'($urandom());
    hwrite = 1'($urandom_range(0, 1));
    hsize = 3'($urandom_range(0, 7));
    hwdata = $urandom();
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
  endtask

  // Register addresses

  function automatic logic [11:0] cfg_addr(int c);
    return 12'h100 + 12'(16 * c);
  endfunction

  function automatic logic [11:0] sig_addr(int c);
    return 12'h104 + 12'(16 * c);
  endfunction

  function automatic logic [11:0] cst_addr(int c);
    return 12'h108 + 12'(16 * c);
  endfunction

  // Every register, read through the model
  task automatic read_all(string label);
    Op op;

    for (int word = 0; word < 4; word++) begin
      op = queue_op(1'b0, 12'(4 * word));
      op.label = label;
    end
    for (int c = 0; c < 6; c++) begin
      op = queue_op(1'b0, cfg_addr(c));
      op.label = label;
      op = queue_op(1'b0, sig_addr(c));
      op.label = label;
      op = queue_op(1'b0, cst_addr(c));
      op.label = label;
    end
    wait_idle();
  endtask

  // Every register at its reset value, checked against constants
  task automatic read_reset_values(string label);
    Op op;

    op = queue_read(12'h000, 32'h0);
    op.label = label;
    op = queue_read(12'h004, {23'd0, busy, 8'd0});
    op.label = label;
    op = queue_read(12'h008, ID_VALUE);
    op.label = label;
    op = queue_read(12'h00C, 32'h0);
    op.label = label;
    for (int c = 0; c < 6; c++) begin
      op = queue_read(cfg_addr(c), 32'h0);
      op.label = label;
      op = queue_read(sig_addr(c), 32'h0);
      op.label = label;
      op = queue_read(cst_addr(c), {29'd0, ctx_last_pn[2*c +: 2], ctx_pad_valid[c]});
      op.label = label;
    end
    wait_idle();
  endtask

  // Random traffic over the whole map, with an error now and then
  task automatic queue_traffic(int count, string label);
    Op op;
    int pick;
    logic [11:0] addr;

    for (int k = 0; k < count; k++) begin
      pick = $urandom_range(0, 9);
      if (pick < 2)
        addr = 12'(4 * $urandom_range(0, 3));
      else if (pick < 8)
        addr = 12'h100 + 12'(16 * $urandom_range(0, 5)) + 12'(4 * $urandom_range(0, 2));
      else
        addr = 12'($urandom()) & 12'hffc;
      if (pick == 3)
        addr = 12'h004;
      op = queue_op($urandom_range(0, 1), addr, $urandom());
      if ($urandom_range(0, 19) == 0)
        op.size = 3'($urandom_range(0, 7));
      if ($urandom_range(0, 29) == 0)
        op.addr = op.addr | 12'($urandom_range(1, 3));
      op.label = label;
    end
  endtask

  // Tests

  // Both resets held, then the fabric released first: a transfer in the first hclk cycle
  // after hresetn rises meets the core in reset and gets ERROR. One in the first cycle after
  // rst_n rises still falls in the core reset, which ends three edges later, so it is judged
  // like any transfer placed during a core reset.
  task automatic power_on();
    Op op;

    repeat (6) @(posedge hclk);
    expect_true(!$isunknown({hreadyout, hresp, hrdata}), "AHB outputs unknown in reset");
    expect_true(!$isunknown({acc_valid, enable, cfg_qam, cfg_sigma2, cfg_eps}), "core outputs unknown in reset");

    @(posedge hclk);
    #(2 * DRIVE);
    hresetn = 1'b1;
    op = new;
    op.addr = 12'h008;
    op.label = "first cycle after hresetn, core in reset";
    // Taken while the synchronized fabric reset still holds the slave: two more wait states
    op.extra_waits = 2;
    inject(op);
    wait_op(op);
    expect_true(op.done && op.error, "transfer during the power-on core reset was not refused");

    repeat (3) @(posedge hclk);
    @(posedge hclk);
    #(2 * DRIVE);
    core_reset_release();
    op = new;
    op.addr = 12'h008;
    op.check_data = 1'b1;
    op.expected = ID_VALUE;
    op.label = "first cycle after rst_n";
    inject(op);
    wait_op(op);
    expect_true(op.done, "the first transfer after the core reset was lost");
    wait_core_up();
    read_reset_values("after power-on");
    check_strays("power-on");
  endtask

  task automatic test_registers();
    Op op;
    logic [31:0] value;

    // Status inputs show in STAT and CST
    @(negedge clk);
    ctx_pad_valid = 6'b101101;
    ctx_last_pn = 12'b10_01_00_10_01_11;
    busy = 1'b1;
    @(negedge clk);
    read_reset_values("status inputs");
    @(negedge clk);
    busy = 1'b0;

    // Read-write registers hold what is written, reserved bits read zero
    for (int pass = 0; pass < 3; pass++) begin
      value = pass == 0 ? 32'hffff_ffff : pass == 1 ? 32'h0 : $urandom();
      write_reg(12'h000, value);
      read_reg(12'h000, value & 32'h0000_0f01);
      write_reg(12'h00C, value ^ 32'h1234_5678);
      read_reg(12'h00C, value ^ 32'h1234_5678);
      for (int c = 0; c < 6; c++) begin
        write_reg(cfg_addr(c), value + c);
        write_reg(sig_addr(c), value ^ (32'h0101_0101 << c));
      end
      for (int c = 0; c < 6; c++) begin
        read_reg(cfg_addr(c), (value + c) & 32'h3);
        read_reg(sig_addr(c), value ^ (32'h0101_0101 << c));
      end
    end

    // Every channel keeps its own values
    for (int c = 0; c < 6; c++) begin
      write_reg(cfg_addr(c), 32'(c % 4));
      write_reg(sig_addr(c), 32'h5100_0000 + 32'(c));
    end
    for (int c = 0; c < 6; c++) begin
      read_reg(cfg_addr(c), 32'(c % 4));
      read_reg(sig_addr(c), 32'h5100_0000 + 32'(c));
    end

    // Read-only registers ignore writes
    write_reg(12'h008, 32'h0);
    read_reg(12'h008, ID_VALUE);
    write_reg(12'h014, 32'hffff_ffff);
    read_reg(12'h014, REV_VALUE);
    for (int c = 0; c < 6; c++) begin
      write_reg(cst_addr(c), 32'hffff_ffff);
      read_reg(cst_addr(c), {29'd0, ctx_last_pn[2*c +: 2], ctx_pad_valid[c]});
    end
    write_reg(12'h004, 32'hffff_ffff);
    read_reg(12'h004, 32'h0);

    // Back to back, mixed with IDLE cycles and another slave's transfers
    for (int k = 0; k < 40; k++) begin
      op = queue_op($urandom_range(0, 1), sig_addr($urandom_range(0, 5)), $urandom());
      if (k % 7 == 3)
        op.select = 1'b0;
    end
    wait_idle();
    read_all("after back-to-back traffic");
    check_strays("after back-to-back traffic");
  endtask

  task automatic test_errors();
    Op op;

    write_reg(12'h00C, 32'hcafe_f00d);
    write_reg(sig_addr(2), 32'h0bad_cafe);

    // Sizes other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      op = queue_op(1'b1, 12'h00C, 32'h1111_1111, 3'(size));
      op.label = "size";
      op = queue_op(1'b0, 12'h008, 32'h0, 3'(size));
      op.label = "size";
    end

    // Unaligned
    for (int offset = 1; offset < 4; offset++) begin
      op = queue_op(1'b1, 12'h00C + 12'(offset), 32'h2222_2222);
      op.label = "unaligned";
      op = queue_op(1'b1, sig_addr(2) + 12'(offset), 32'h2222_2222);
      op.label = "unaligned";
      op = queue_op(1'b0, 12'h008 + 12'(offset));
      op.label = "unaligned";
    end

    // Unmapped
    begin
      logic [11:0] unmapped[12] = '{12'h010, 12'h0FC, 12'h10C, 12'h11C, 12'h15C, 12'h160, 12'h164, 12'h17C,
                                    12'h180, 12'h200, 12'h800, 12'hFFC};
      foreach (unmapped[k]) begin
        op = queue_op(1'b1, unmapped[k], 32'hffff_ffff);
        op.label = "unmapped";
        op = queue_op(1'b0, unmapped[k]);
        op.label = "unmapped";
      end
    end
    wait_idle();

    read_reg(12'h00C, 32'hcafe_f00d);
    read_reg(sig_addr(2), 32'h0bad_cafe);
    read_all("after ERROR responses");
    check_strays("after ERROR responses");
  endtask

  task automatic test_events();
    Op op;

    // Each event sets its own bit
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      event_queue.push_back(make_events(5'(1 << bit_index), 0, 0, 0, 0));
      wait_events();
      read_reg(12'h004, 32'(1 << bit_index));
      write_reg(12'h004, 32'(1 << bit_index));
      read_reg(12'h004, 32'h0);
    end

    // Write 1 clears only the bits written
    event_queue.push_back(make_events(5'b11111, 0, 0, 0, 0));
    wait_events();
    write_reg(12'h004, 32'h0000_0105);
    read_reg(12'h004, 32'h0000_001a);

    // A read clears nothing, whatever the crossing last carried as write data
    write_reg(12'h00C, 32'hffff_ffff);
    event_queue.push_back(make_events(5'b11111, 0, 0, 0, 0));
    wait_events();
    read_reg(12'h004, 32'h0000_001f);
    read_reg(12'h004, 32'h0000_001f);
    write_reg(12'h004, 32'h0000_001f);
    read_reg(12'h004, 32'h0);

    // An event in the cycle of the clearing write keeps its bit set
    on_stat_write = make_events(5'b01000, 0, 0, 0, 0);
    on_stat_write_seen = 1'b0;
    write_reg(12'h004, 32'h0000_001f);
    expect_true(on_stat_write_seen, "event was not placed in the cycle of the STAT write");
    read_reg(12'h004, 32'h0000_0008);
    write_reg(12'h004, 32'h0000_001f);
    read_reg(12'h004, 32'h0);

    // Errors saturate at 255; frames wrap at 16 bits
    event_queue.push_back(make_events(0, 1, 2, 0, 0, 300));
    event_queue.push_back(make_events(0, 0, 0, 1, 4, 65538));
    event_queue.push_back(make_events(0, 1, 5, 1, 5, 3));
    event_queue.push_back(make_events(0, 1, 6, 1, 7, 5));
    event_queue.push_back(make_events(0, 1, 0, 1, 1, 1));

    // Reads while counting are checked against the model at the cycle they are made
    while (event_queue.size() > 0) begin
      op = queue_op(1'b0, cst_addr($urandom_range(0, 5)));
      wait_op(op);
      repeat ($urandom_range(0, 2000)) @(posedge clk);
    end
    wait_events();
    read_reg(cst_addr(2), {16'd0, 8'd255, 5'd0, ctx_last_pn[5:4], ctx_pad_valid[2]});
    read_reg(cst_addr(4), {16'd2, 8'd0, 5'd0, ctx_last_pn[9:8], ctx_pad_valid[4]});
    read_reg(cst_addr(5), {16'd3, 8'd3, 5'd0, ctx_last_pn[11:10], ctx_pad_valid[5]});
    read_reg(cst_addr(0), {16'd0, 8'd1, 5'd0, ctx_last_pn[1:0], ctx_pad_valid[0]});
    read_reg(cst_addr(1), {16'd1, 8'd0, 5'd0, ctx_last_pn[3:2], ctx_pad_valid[1]});
    read_all("after events");
    check_strays("after events");
  endtask

  // A core reset in the middle of random traffic, which clears the registers
  task automatic test_core_reset_traffic(int hold_cycles);
    write_reg(12'h00C, 32'h600d_600d);
    write_reg(sig_addr(5), 32'h7777_0001);
    queue_traffic(120, "core reset traffic");
    event_queue.push_back(make_events(5'($urandom()), 1, $urandom_range(0, 7), 1, $urandom_range(0, 7),
                                      $urandom_range(1, 400)));
    repeat ($urandom_range(20, 200)) @(posedge clk);
    #($urandom_range(0, clk_ps - 1));
    core_reset_assert();
    repeat (hold_cycles) @(posedge clk);
    #($urandom_range(0, clk_ps - 1));
    core_reset_release();
    wait_idle();
    read_all("after core reset in traffic");
    check_strays("core reset in traffic");
  endtask

  // A core reset of hold core cycles during one write or read, offset ps after the edge that
  // takes its address phase. A read gets ERROR unless the core had made it before the reset,
  // and after the reset the registers are cleared. The next transfer is placed in the first
  // hclk cycle after rst_n rises when the cut one is over by then.
  task automatic test_core_reset_cut(bit write, int offset, int hold);
    Op op;
    Op after;
    logic [31:0] eps_value;

    eps_value = 32'h0bad_0000 + 32'(offset);
    write_reg(12'h00C, eps_value);
    write_reg(sig_addr(1), ~eps_value);
    wait_idle();
    if (write)
      op = queue_op(1'b1, sig_addr(1), 32'h5a5a_a5a5 ^ 32'(offset));
    else
      op = queue_op(1'b0, 12'h00C);
    op.label = $sformatf("cut by a core reset %0d ps after its address phase", offset);
    wait_data_phase(op);
    #(offset);
    core_reset_assert();
    repeat (hold) @(posedge clk);
    #(offset % 700);

    after = new;
    after.addr = 12'h00C;
    after.check_data = 1'b1;
    after.expected = 32'h0;
    if (op.done) begin
      @(posedge hclk);
      #(2 * DRIVE);
      core_reset_release();
      after.label = "first cycle after rst_n";
      inject(after);
    end else begin
      core_reset_release();
      wait_op(op);
      after.label = "first after a short core reset";
      op_queue.push_back(after);
    end
    wait_op(after);
    expect_true(after.done, "the first transfer after a core reset was lost");
    if (!write && !op.error)
      expect_true(op.rdata == eps_value, {describe(op), ": read data"});
    wait_core_up();
    read_reg(sig_addr(1), 32'h0);
    check_strays("core reset during a transfer");
  endtask

  // A fabric reset over one hclk edge, a transfer in the first hclk cycle after hresetn rises,
  // and a core reset of hold cycles from delay ps after hresetn rises, with the core clock's
  // edges phase ps after that rise. Kind 0 reads SIG of channel 2, kind 1 writes it and kind
  // 2 sets ENABLE. When the transfer came before the core entered reset, a read gets ERROR or
  // the old value, and the register reads zero after the reset.
  task automatic test_fabric_then_core(int kind, int delay, int hold, int phase);
    Op op;
    longint edge_at;
    longint rise_at;

    write_reg(sig_addr(2), 32'hface_000c);
    write_reg(12'h000, 32'h0000_0700);
    wait_idle();

    @(posedge hclk);
    edge_at = $time;
    rise_at = edge_at + 4 * 2 * HCLK_HALF + $urandom_range(DRIVE, 2 * HCLK_HALF - DRIVE);
    align_clk(rise_at + phase);
    #(edge_at + 3 * 2 * HCLK_HALF + 2 * DRIVE - longint'($time));
    fabric_reset_assert();
    #(rise_at - longint'($time));
    hresetn = 1'b1;

    op = new;
    op.write = kind != 0;
    op.addr = kind == 2 ? 12'h000 : sig_addr(2);
    op.wdata = kind == 2 ? 32'h0000_0701 : 32'h5ee0_0007;
    // Taken while the synchronized fabric reset still holds the slave
    op.extra_waits = 2;
    op.label = $sformatf("first cycle after hresetn, rst_n low %0d ps later for %0d cycles, phase %0d ps",
                         delay, hold, phase);
    inject(op);
    fork
      begin
        #(delay);
        core_reset_assert();
        repeat (hold) @(posedge clk);
        #($urandom_range(0, clk_ps - 2 * jitter_ps - 1));
        core_reset_release();
      end
      wait_op(op);
    join
    expect_true(op.done, {describe(op), ": lost"});

    wait_core_up();
    if (op.address_at < core_enter_at) begin
      if (!op.write)
        expect_true(op.error || op.rdata == 32'hface_000c, $sformatf("%s: OKAY with %08h", describe(op), op.rdata));
      read_reg(op.addr, 32'h0);
    end else begin
      fabric_then_core_late++;
      op = queue_op(1'b0, op.addr);
      wait_op(op);
    end
    check_strays("fabric reset and a short core reset");
  endtask

  // A short core reset of hold cycles and one transfer whose address phase is lead ps after
  // rst_n falls, or before it when lead is negative. EPS reads its reset value afterwards
  // unless a write was served after the reset.
  task automatic test_core_reset_short(bit write, int lead, int hold);
    Op op;
    longint edge_at;
    longint address_at;
    longint fall_at;
    int cycles;
    logic [31:0] eps_value;
    logic [31:0] expected;

    eps_value = $urandom();
    write_reg(12'h00C, eps_value);
    wait_idle();

    op = new;
    op.write = write;
    op.addr = 12'h00C;
    op.wdata = ~eps_value;
    op.label = $sformatf("%0d ps after rst_n falls, reset of %0d cycles", lead, hold);

    @(posedge hclk);
    edge_at = $time;
    cycles = lead > 0 ? lead / (2 * HCLK_HALF) + 1 : 1;
    address_at = edge_at + cycles * 2 * HCLK_HALF;
    fall_at = address_at - longint'(lead);
    fork
      begin
        #(fall_at - longint'($time));
        core_reset_assert();
        repeat (hold) @(posedge clk);
        #($urandom_range(0, clk_ps - 2 * jitter_ps - 1));
        core_reset_release();
      end
      begin
        #((cycles - 1) * 2 * HCLK_HALF + 2 * DRIVE);
        inject(op);
        wait_op(op);
      end
    join
    expect_true(op.done, {describe(op), ": lost"});

    expected = 32'h0;
    if (!op.write && !op.error)
      expect_true(op.rdata == (op.accesses[0].at <= core_enter_at ? eps_value : 32'h0),
                  $sformatf("%s: read %08h", describe(op), op.rdata));
    if (op.write && !op.error && op.accesses[0].at > core_enter_at)
      expected = op.wdata;
    wait_core_up();
    read_reg(12'h00C, expected);
    check_strays("short core reset");
  endtask

  // Two transfers back to back, so that the second waits for the crossing to finish the
  // first, and a short core reset of hold cycles from delay ps after the first one's address
  // phase. The second is judged.
  task automatic test_core_reset_behind(bit write, int delay, int hold);
    Op first;
    Op op;
    logic [31:0] eps_value;
    logic [31:0] expected;

    eps_value = $urandom();
    write_reg(12'h00C, eps_value);
    first = queue_op(1'b0, 12'h00C);
    op = queue_op(write, 12'h00C, ~eps_value);
    op.label = $sformatf("behind another, rst_n low %0d ps after that one's address phase for %0d cycles",
                         delay, hold);
    wait_data_phase(first);
    #(delay);
    core_reset_assert();
    repeat (hold) @(posedge clk);
    #($urandom_range(0, clk_ps - 2 * jitter_ps - 1));
    core_reset_release();
    wait_op(op);
    expect_true(op.done, {describe(op), ": lost"});

    expected = 32'h0;
    if (!op.write && !op.error)
      expect_true(op.rdata == (op.accesses[0].at <= core_enter_at ? eps_value : 32'h0),
                  $sformatf("%s: read %08h", describe(op), op.rdata));
    if (op.write && !op.error && op.accesses[0].at > core_enter_at)
      expected = op.wdata;
    wait_core_up();
    read_reg(12'h00C, expected);
    check_strays("short core reset behind a transfer");
  endtask

  // A fabric reset during one write or read, offset ps after the edge that takes its address
  // phase. The core keeps its registers, a write is done whole or not at all, no later
  // transfer takes the cut one's response, and a transfer in the first hclk cycle after
  // hresetn rises is served.
  task automatic test_fabric_reset_cut(bit write, int offset, int hold_cycles);
    Op op;
    Op after;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;

    old_value = $urandom();
    new_value = ~old_value;
    other_value = 32'hd00d_0000 + 32'(offset);
    write_reg(sig_addr(3), old_value);
    write_reg(12'h00C, other_value);
    wait_idle();
    if (write)
      op = queue_op(1'b1, sig_addr(3), new_value);
    else
      op = queue_op(1'b0, sig_addr(3));
    op.label = $sformatf("cut by a fabric reset %0d ps after its address phase", offset);
    wait_data_phase(op);
    // hresetn falling on a later hclk edge would race that edge in the bench, where the master
    // and the slave could each take the edge as the first one in reset or the last one out of it
    #(offset > 0 && offset % (2 * HCLK_HALF) == 0 ? offset + 1 : offset);
    fabric_reset_assert();
    repeat (hold_cycles) @(posedge hclk);

    #(2 * DRIVE);
    hresetn = 1'b1;
    after = new;
    after.addr = write ? sig_addr(3) : 12'h00C;
    after.label = "first cycle after hresetn";
    inject(after);
    wait_op(after);
    expect_true(after.done && !after.error, "the first transfer after a fabric reset was refused");
    if (write)
      expect_true(after.rdata == old_value || after.rdata == new_value,
                  $sformatf("torn write: %08h, not %08h or %08h", after.rdata, old_value, new_value));
    else
      expect_true(after.rdata == other_value,
                  $sformatf("read after a fabric reset gave %08h, not %08h", after.rdata, other_value));
    read_reg(12'h00C, other_value);
    read_all("after a fabric reset during a transfer");
    check_strays("fabric reset during a transfer");
  endtask

  // A fabric reset in the middle of random traffic; the core keeps its registers
  task automatic test_fabric_reset_traffic();
    queue_traffic(80, "fabric reset traffic");
    repeat ($urandom_range(20, 150)) @(posedge hclk);
    #($urandom_range(0, 2499));
    fabric_reset_assert();
    foreach (op_queue[k])
      cut(op_queue[k]);
    op_queue.delete();
    repeat ($urandom_range(2, 6)) @(posedge hclk);
    #(2 * DRIVE);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    read_all("after a fabric reset in traffic");
    check_strays("fabric reset in traffic");
  endtask

  int seed = 1;
  int fabric_then_core_late = 0;
  int short_holds[10] = '{5, 6, 7, 8, 9, 10, 11, 12, 20, 40};
  // +only=NAME runs the power-on test and the one group NAME
  string only = "";

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("only=%s", only));
    expect_true(only inside {"", "registers", "core", "fabric_then_core", "short_core", "fabric"},
                {"no test group named ", only});
    void'($urandom(seed));
    model_clear();

    power_on();
    $display("power-on reset and first transfers: done");
    if (selected("registers")) begin
      test_registers();
      $display("register reads and writes: done");
      test_errors();
      $display("ERROR responses: done");
      test_events();
      $display("status events and counters: done");
    end

    if (selected("core")) begin
      for (int k = 0; k < 4; k++)
        test_core_reset_traffic(20 + 40 * k);
      $display("core resets in traffic: done");
      for (int offset = 0; offset < 14000; offset += 450) begin
        test_core_reset_cut(1'b1, offset, 30);
        test_core_reset_cut(1'b0, offset, 30);
        test_core_reset_cut(1'b1, offset, 1 + offset % 4);
        test_core_reset_cut(1'b0, offset, 1 + offset % 4);
      end
      $display("core resets during a write and a read: done");

      for (int k = 0; k < 150; k++) begin
        test_core_reset_cut(1'($urandom_range(0, 1)), $urandom_range(0, 5 * clk_ps + 12000), $urandom_range(1, 4));
      end
      $display("core resets at random times: done");
    end

    if (selected("fabric_then_core")) begin
      for (int phase = 0; phase < 4; phase++)
        for (int hold = 5; hold <= 12; hold++)
          for (int delay = 0; delay <= 6000; delay += 300)
            for (int kind = 0; kind < 3; kind++)
              test_fabric_then_core(kind, delay, hold, phase * clk_ps / 4);
      $display("fabric reset, a transfer and a short core reset: done, %0d placed in the core reset",
               fabric_then_core_late);
    end

    if (selected("short_core")) begin
      // The two longer resets let the transfers reach the whole window at the end of a reset
      foreach (short_holds[k])
        for (int lead = -3 * 2 * HCLK_HALF; lead < (short_holds[k] + 4) * clk_ps + 8 * 2 * HCLK_HALF; lead += 733) begin
          test_core_reset_short(1'b0, lead, short_holds[k]);
          test_core_reset_short(1'b1, lead, short_holds[k]);
        end
      $display("short core resets with a transfer in every hclk cycle: done");
      for (int hold = 5; hold <= 12; hold++)
        for (int delay = 0; delay < 10 * 2 * HCLK_HALF; delay += 300) begin
          test_core_reset_behind(1'b0, delay, hold);
          test_core_reset_behind(1'b1, delay, hold);
        end
      $display("short core resets behind back-to-back transfers: done");
      for (int hold = 5; hold <= 12; hold++)
        for (int k = 0; k < 4; k++)
          test_core_reset_traffic(hold);
      $display("short core resets in traffic: done");
    end

    if (selected("fabric")) begin
      for (int k = 0; k < 4; k++)
        test_fabric_reset_traffic();
      $display("fabric resets in traffic: done");
      for (int offset = 0; offset < 14000; offset += 450) begin
        test_fabric_reset_cut(1'b1, offset, 1 + offset % 4);
        test_fabric_reset_cut(1'b0, offset, 1 + offset % 4);
      end
      for (int k = 0; k < 150; k++) begin
        test_fabric_reset_cut(1'($urandom_range(0, 1)), $urandom_range(0, 5 * clk_ps + 12000), $urandom_range(1, 2));
      end
      $display("fabric resets during a write and a read: done");
    end

    $display("%0d checks, %0d register accesses", checks, access_count);
    $display("cut by a core reset: %0d OKAY, %0d ERROR", cut_core_okay, cut_core_error);
    $display("cut by a fabric reset: %0d done at the core, %0d not", cut_fabric_done, cut_fabric_dropped);
    $display("placed in a core reset and served after it: %0d, at most %0d clk edges and %0d ps before its end",
             served_after, served_after_edges, served_after_ps);
    $display("placed after a core reset and refused: %0d, at most %0d clk edges and %0d ps after its end",
             refused_after, refused_after_edges, refused_after_ps);
    $display("BENCH PASS");
    $finish;
  end

endmodule
