// Smoke test: a case's frames through the whole top, checked for latency and symbols
`timescale 1ns/1ps

module fde_smoke_tb;

  localparam int POINTS = 3780;
  localparam int LATENCY = 96000;
  localparam int STEP_LIMIT = 400000;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  always #0.441 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic fr_valid = 1'b0;
  logic [55:0] beat = '0;
  logic cir_valid = 1'b0;
  logic [25:0] tap = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire fr_ready;
  wire cir_ready;
  wire sym_valid;
  wire sym_first;
  wire [2:0] sym_chan;
  wire [13:0] sym_i;
  wire [13:0] sym_q;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] scan_out;

  fde #(.LANES(2)) u_dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_first(beat[54]), .fr_last(beat[53]),
    .fr_chan(beat[52:50]), .fr_pn(beat[49:48]),
    .fr_i0(beat[11:0]), .fr_q0(beat[23:12]), .fr_i1(beat[35:24]), .fr_q1(beat[47:36]),
    .cir_valid(cir_valid), .cir_ready(cir_ready), .cir_first(tap[25]), .cir_last(tap[24]),
    .cir_i(tap[11:0]), .cir_q(tap[23:12]),
    .sym_valid(sym_valid), .sym_first(sym_first), .sym_chan(sym_chan), .sym_i(sym_i), .sym_q(sym_q),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(3'b010), .hwdata(hwdata),
    .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("SMOKE ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Case files
  string case_dir;
  string frame_label = "";
  string dump_dir = "";
  logic [63:0] values[$];

  function automatic int read_hex(string path);
    int fd;
    string line;
    logic [63:0] value;

    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "/" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value);
      else
        fail($sformatf("%s: unreadable line %s", path, line));
    end
    $fclose(fd);
    return values.size();
  endfunction

  // Store request checks
  // Each macro has one requester a cycle, and a unit that does not ask for a macro drives
  // zero on its fields, since the stores OR them.
  function automatic void check_bus(string unit, logic [8:0] ce, logic [98:0] addr,
                                    logic [323:0] wdata);
    for (int m = 0; m < 9; m++)
      if (ce[m] !== 1'b1 && (addr[11 * m +: 11] !== '0 || wdata[36 * m +: 36] !== '0
                             || ce[m] !== 1'b0))
        fail($sformatf("%s drives macro %0d while idle", unit, m));
  endfunction

  always @(posedge clk) begin
    if (u_dut.core_rst_n) begin
      logic [8:0] frontend_ce;
      logic [8:0] xform_ce;
      logic [8:0] padding_ce;
      logic [8:0] output_ce;

      frontend_ce = {u_dut.frontend_pn_ce, u_dut.frontend_wk_ce};
      xform_ce = {u_dut.xform_pn_ce, u_dut.xform_wk_ce};
      padding_ce = {u_dut.padding_pn_ce, u_dut.padding_wk_ce};
      output_ce = {3'b000, u_dut.output_wk_ce};
      for (int m = 0; m < 9; m++)
        if (int'(frontend_ce[m]) + int'(xform_ce[m]) + int'(padding_ce[m])
            + int'(output_ce[m]) > 1)
          fail($sformatf("macro %0d asked for by two units (%b %b %b %b)", m,
                         frontend_ce[m], xform_ce[m], padding_ce[m], output_ce[m]));
      check_bus("frontend", frontend_ce, {u_dut.frontend_pn_addr, u_dut.frontend_wk_addr},
                {108'd0, u_dut.frontend_wk_wdata});
      check_bus("xform", xform_ce, {u_dut.xform_pn_addr, u_dut.xform_wk_addr},
                {u_dut.xform_pn_wdata, u_dut.xform_wk_wdata});
      check_bus("padding", padding_ce, {u_dut.padding_pn_addr, u_dut.padding_wk_addr},
                {u_dut.padding_pn_wdata, u_dut.padding_wk_wdata});
      check_bus("output", output_ce, {33'd0, u_dut.output_wk_addr},
                {108'd0, u_dut.output_wk_wdata});
      if (u_dut.step_start && u_dut.u_xform.step_busy)
        fail("step started while the transform engine was busy");
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                             output logic [31:0] read_data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (!hreadyout);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (!hreadyout);
    read_data = hrdata;
    if (hresp)
      fail($sformatf("AHB %s of %h got ERROR", write ? "write" : "read", address));
  endtask

  // Events: writes, frames and waits, in order
  string event_lines[$];

  task automatic read_events();
    int fd;
    string line;

    fd = $fopen({case_dir, "/events.txt"}, "r");
    if (fd == 0) begin
      fail({"no events.txt in ", case_dir});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() > 1 && line[0] != "#")
        event_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  // Store dumps at step boundaries
  function automatic logic [35:0] working_word(int store, int n);
    int word;

    word = n / 2;
    case (2 * store + n % 2)
      0: return u_dut.u_stores.u_a0.u_macro.mem[word][35:0];
      1: return u_dut.u_stores.u_a1.u_macro.mem[word][35:0];
      2: return u_dut.u_stores.u_b0.u_macro.mem[word][35:0];
      3: return u_dut.u_stores.u_b1.u_macro.mem[word][35:0];
      4: return u_dut.u_stores.u_c0.u_macro.mem[word][35:0];
      default: return u_dut.u_stores.u_c1.u_macro.mem[word][35:0];
    endcase
  endfunction

  function automatic logic [35:0] pn_word(int chan, int n);
    int word;

    word = (chan / 3) * 1024 + (n % 2) * 512 + n / 2;
    case ((chan + n % 2) % 3)
      0: return u_dut.u_stores.u_p0.u_macro.mem[word][35:0];
      1: return u_dut.u_stores.u_p1.u_macro.mem[word][35:0];
      default: return u_dut.u_stores.u_p2.u_macro.mem[word][35:0];
    endcase
  endfunction

  function automatic void dump_stores(string label);
    int fd;

    if (dump_dir == "")
      return;
    fd = $fopen($sformatf("%s/%s_%s.hex", dump_dir, frame_label, label), "w");
    for (int store = 0; store < 3; store++)
      for (int n = 0; n < POINTS; n++)
        $fwrite(fd, "%h\n", working_word(store, n));
    for (int n = 0; n < 945; n++)
      $fwrite(fd, "%h\n", pn_word(u_dut.frame_chan, n));
    $fclose(fd);
  endfunction

  always @(posedge clk) begin
    if (u_dut.step_start)
      dump_stores($sformatf("step%0d_start", u_dut.u_seq.step_index - 1));
    if (u_dut.output_start)
      dump_stores("output_start");
    if (u_dut.padding_done)
      dump_stores("padding_done");
  end

  // Symbol checks
  logic [27:0] expected[$];
  longint first_edge = -1;
  longint symbol_edge = -1;
  longint free_edge = -1;
  int symbols_seen = 0;
  int mismatches = 0;

  always @(posedge clk) begin
    if (fr_valid && fr_ready && beat[54] && first_edge < 0)
      first_edge = cycle;
    if (sym_valid) begin
      if (sym_first) begin
        if (symbol_edge >= 0)
          fail("second sym_first");
        symbol_edge = cycle;
      end
      if (symbol_edge < 0) begin
        fail("sym_valid before sym_first");
      end else if (symbols_seen < POINTS) begin
        if ({sym_q, sym_i} !== expected[symbols_seen]) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("frame %s symbol %0d is %h, model %h", frame_label, symbols_seen,
                           {sym_q, sym_i}, expected[symbols_seen]));
        end
        symbols_seen++;
      end else begin
        fail("more than 3780 symbols");
      end
    end
    if (symbol_edge >= 0 && symbols_seen > 0 && symbols_seen < POINTS && !sym_valid)
      fail("gap in the symbol stream");
    if (first_edge >= 0 && free_edge < 0 && symbols_seen == POINTS && u_dut.frontend_fr_ready)
      free_edge = cycle;
  end

  // One frame: the burst without gaps, the CIR from the first beat on
  task automatic run_frame(string id);
    logic [55:0] beats[$];
    logic [25:0] taps[$];
    int count;

    frame_label = id;
    first_edge = -1;
    symbol_edge = -1;
    free_edge = -1;
    symbols_seen = 0;
    mismatches = 0;
    expected.delete();
    count = read_hex($sformatf("%s/frame_%s.beats", case_dir, id));
    foreach (values[k])
      beats.push_back(values[k][55:0]);
    if (count <= 0)
      fail($sformatf("frame %s: no beats", id));
    count = read_hex($sformatf("%s/frame_%s.cir", case_dir, id));
    foreach (values[k])
      taps.push_back(values[k][25:0]);
    count = read_hex($sformatf("%s/frame_%s.syms", case_dir, id));
    foreach (values[k])
      expected.push_back(values[k][27:0]);
    if (count != POINTS)
      fail($sformatf("frame %s: %0d expected symbols", id, count));
    if (errors > 0)
      return;

    fork
      begin
        int b = 0;
        while (b < beats.size()) begin
          @(negedge clk);
          beat = beats[b];
          fr_valid = 1'b1;
          @(posedge clk);
          if (fr_ready)
            b++;
        end
        @(negedge clk);
        fr_valid = 1'b0;
      end
      begin
        int t = 0;
        while (first_edge < 0)
          @(posedge clk);
        while (t < taps.size()) begin
          @(negedge clk);
          tap = taps[t];
          cir_valid = 1'b1;
          @(posedge clk);
          if (cir_ready)
            t++;
        end
        @(negedge clk);
        cir_valid = 1'b0;
      end
    join

    while (free_edge < 0 && cycle < first_edge + STEP_LIMIT)
      @(posedge clk);

    if (symbol_edge < 0)
      fail($sformatf("frame %s: no symbols", id));
    else if (symbol_edge - first_edge != LATENCY)
      fail($sformatf("frame %s: latency %0d cycles", id, symbol_edge - first_edge));
    if (symbols_seen != POINTS)
      fail($sformatf("frame %s: %0d symbols", id, symbols_seen));
    if (free_edge < 0)
      fail($sformatf("frame %s: fr_ready did not rise again", id));
    $display("frame %s: FIGURE latency_cycles %0d", id, symbol_edge - first_edge);
    $display("frame %s: FIGURE frame_cycles %0d", id, free_edge - first_edge);
    $display("frame %s: %0d symbols, %0d mismatches", id, symbols_seen, mismatches);
  endtask

  // The smoke run takes only the events of a plain run; anything else fails it.
  initial begin
    logic [31:0] unused;
    string word;
    int address;
    int data;
    int frames;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/pn945";
    void'($value$plusargs("dump=%s", dump_dir));

    repeat (4) @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    read_events();
    frames = 0;
    foreach (event_lines[k]) begin
      if (errors > 0)
        break;
      if ($sscanf(event_lines[k], "write %h %h", address, data) == 2) begin
        ahb_transfer(1'b1, 12'(address), 32'(data), unused);
      end else if ($sscanf(event_lines[k], "frame %s", word) == 1) begin
        run_frame(word);
        frames++;
      end else if ($sscanf(event_lines[k], "wait %d", data) == 1) begin
        repeat (data) @(posedge clk);
      end else if ($sscanf(event_lines[k], "%s", word) == 1 && word == "end") begin
        break;
      end else begin
        fail({"event not taken by the smoke run: ", event_lines[k]});
      end
    end
    if (frames == 0)
      fail("no frame run");
    repeat (50) @(posedge clk);

    if (errors == 0)
      $display("SMOKE PASS");
    else
      $fatal(1, "SMOKE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
