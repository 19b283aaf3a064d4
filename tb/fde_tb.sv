// Top-level testbench of fde, driven by the cases in tests/cases
module fde_tb;

  localparam int POINTS = 3780;
  localparam int LATENCY = 96000;
  localparam int OUTPUT_END = 99780;
  localparam int FRAME_BUDGET = 100000;
  localparam int STALL_LIMIT = 200000;
  // The outputs are defined from the fourth clk edge of the power-on reset, once rst_n has
  // passed its synchronizer and the register behind it and the logic has been cleared.
  localparam int OUTPUTS_DEFINED = 5;
  localparam logic [31:0] ID_VALUE = 32'h4644_4501;

  // Clocks
  real period_ns = 0.882;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an offset unrelated to either period, so the two
  // clocks sweep through every phase during a run.
  initial begin
    #0.3183;
    forever #1.25 hclk = ~hclk;
  end

  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // Resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Frame stream
  logic fr_valid = 1'b0;
  logic [58:0] frame_word = '0;
  wire fr_ready;
  wire [3:0] fr_seq = frame_word[58:55];
  wire fr_first = frame_word[54];
  wire fr_last = frame_word[53];
  wire [2:0] fr_chan = frame_word[52:50];
  wire [1:0] fr_pn = frame_word[49:48];
  wire [11:0] fr_q1 = frame_word[47:36];
  wire [11:0] fr_i1 = frame_word[35:24];
  wire [11:0] fr_q0 = frame_word[23:12];
  wire [11:0] fr_i0 = frame_word[11:0];

  // CIR stream
  logic cir_valid = 1'b0;
  logic [29:0] cir_word = '0;
  wire cir_ready;
  wire [3:0] cir_seq = cir_word[29:26];
  wire cir_first = cir_word[25];
  wire cir_last = cir_word[24];
  wire [11:0] cir_q = cir_word[23:12];
  wire [11:0] cir_i = cir_word[11:0];

  // Symbol stream
  wire sym_valid;
  wire sym_first;
  wire [2:0] sym_chan;
  wire [13:0] sym_i;
  wire [13:0] sym_q;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic data_ours = 1'b0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // The bus returns our slave's ready only in a data phase that belongs to it.
  assign hready = data_ours ? hreadyout : 1'b1;

  // Another master's address and data, shown on the bus during a fabric reset. AHB has
  // every master drive IDLE in reset, so only the transfer type stays quiet.
  logic bus_other = 1'b0;
  logic [11:0] other_addr = '0;
  logic [31:0] other_data = '0;
  wire bus_hsel = bus_other ? 1'b1 : hsel;
  wire [11:0] bus_haddr = bus_other ? other_addr : haddr;
  wire [1:0] bus_htrans = bus_other ? 2'b00 : htrans;
  wire bus_hwrite = bus_other ? 1'b1 : hwrite;
  wire [2:0] bus_hsize = bus_other ? 3'b010 : hsize;
  wire [31:0] bus_hwdata = bus_other ? other_data : hwdata;

  // Scan
  wire [15:0] scan_out;

  fde dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_first(fr_first),
    .fr_last(fr_last),
    .fr_chan(fr_chan),
    .fr_pn(fr_pn),
    .fr_seq(fr_seq),
    .fr_i0(fr_i0),
    .fr_q0(fr_q0),
    .fr_i1(fr_i1),
    .fr_q1(fr_q1),
    .cir_valid(cir_valid),
    .cir_ready(cir_ready),
    .cir_first(cir_first),
    .cir_last(cir_last),
    .cir_seq(cir_seq),
    .cir_i(cir_i),
    .cir_q(cir_q),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_chan(sym_chan),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .hsel(bus_hsel),
    .haddr(bus_haddr),
    .htrans(bus_htrans),
    .hwrite(bus_hwrite),
    .hsize(bus_hsize),
    .hwdata(bus_hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Errors and progress
  int errors = 0;
  longint progress_cycle = 0;
  longint quiet_until = 0;
  string test_name = "workload";
  string cases_root = "tests/cases";
  longint cycle_limit = 4000000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == 31)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void mark_progress();
    progress_cycle = cycle;
  endfunction

  // Figures
  bit latency_seen = 1'b0;
  longint latency_worst = 0;
  bit occupancy_seen = 1'b0;
  longint occupancy_worst = 0;
  int frames_checked = 0;

  function automatic void finish_run();
    if (latency_seen)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (occupancy_seen)
      $display("FIGURE frame_cycles %0d", occupancy_worst);
    $display("FIGURE cycles %0d", cycle);
    $display("frames checked %0d, errors %0d", frames_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void abandon(string message);
    fail(message);
    finish_run();
  endfunction

  `include "fde_tb_files.svh"
  `include "fde_tb_ahb.svh"
  `include "fde_tb_stream.svh"
  `include "fde_tb_reset.svh"
  `include "fde_tb_events.svh"

  // Watchdog
  always @(posedge clk) begin
    if (cycle > quiet_until && cycle - progress_cycle > STALL_LIMIT)
      abandon($sformatf("no progress for %0d cycles: burst offered %b, %0d waiting, CIR offered %b, %0d waiting, %0d frames awaited, fr_ready %b, cir_ready %b",
                        STALL_LIMIT, sender_busy, burst_queue.size(), cir_busy, cir_queue.size(),
                        expected_frames.size(), fr_ready, cir_ready));
    if (cycle > cycle_limit)
      abandon($sformatf("run passed %0d cycles", cycle_limit));
  end

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));

    power_on_reset();
    register_sweep();
    run_events();
    drain();
    finish_run();
  end

endmodule
