// No control output of fde is unknown shortly after both resets
module fde_xcheck_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.441 clk = ~clk;

  initial begin
    #0.3183;
    forever #1.25 hclk = ~hclk;
  end

  logic fr_valid = 1'b0;
  logic [58:0] frame_word = '0;
  logic cir_valid = 1'b0;
  logic [29:0] cir_word = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic data_phase = 1'b0;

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

  // Every input is known; registers stay unprogrammed unless a frame is sent.
  fde dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_first(frame_word[54]),
    .fr_last(frame_word[53]),
    .fr_chan(frame_word[52:50]),
    .fr_pn(frame_word[49:48]),
    .fr_seq(frame_word[58:55]),
    .fr_i0(frame_word[11:0]),
    .fr_q0(frame_word[23:12]),
    .fr_i1(frame_word[35:24]),
    .fr_q1(frame_word[47:36]),
    .cir_valid(cir_valid),
    .cir_ready(cir_ready),
    .cir_first(cir_word[25]),
    .cir_last(cir_word[24]),
    .cir_seq(cir_word[29:26]),
    .cir_i(cir_word[11:0]),
    .cir_q(cir_word[23:12]),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_chan(sym_chan),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(hwdata),
    .hready(data_phase ? hreadyout : 1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  wire [8:0] controls = {fr_ready, cir_ready, sym_valid, sym_first, sym_chan, hreadyout, hresp};
  int unknown = 0;
  bit checking = 1'b0;

  task automatic check(string when);
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10)
        $error("%s: fr_ready %b cir_ready %b sym_valid %b sym_first %b sym_chan %b hreadyout %b hresp %b", when,
               fr_ready, cir_ready, sym_valid, sym_first, sym_chan, hreadyout, hresp);
    end
  endtask

  always @(posedge clk)
    if (checking)
      check("after both resets");

  always @(posedge hclk)
    if (checking)
      check("after both resets, fabric edge");

  // Symbols of a frame, when one is sent
  int symbols = 0;
  int unknown_symbols = 0;

  always @(posedge clk)
    if (checking && sym_valid === 1'b1) begin
      symbols++;
      if ($isunknown({sym_i, sym_q})) begin
        unknown_symbols++;
        if (unknown_symbols <= 10)
          $error("symbol %0d unknown: i %b q %b", symbols - 1, sym_i, sym_q);
      end
    end

  logic [58:0] beats[0:4095];
  logic [29:0] taps[0:2047];

  // One 32-bit AHB write, with the slave's ready looped back
  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    @(posedge hclk);
    #0.05;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #0.05;
    data_phase = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    #0.05;
    data_phase = 1'b0;
  endtask

  // The frame starts in stores whose contents are unknown, so a read of a word
  // that the frame has not written shows up in the symbols.
  task automatic send_frame(string path);
    int count;
    int index;

    for (int k = 0; k < 4096; k++)
      beats[k] = 'x;
    for (int k = 0; k < 2048; k++)
      taps[k] = 'x;
    $readmemh({path, ".beats"}, beats);
    $readmemh({path, ".cir"}, taps);
    count = 0;
    while (count < 4096 && !$isunknown(beats[count]))
      count++;
    if (count == 0)
      $error("no beats in %s.beats", path);

    ahb_write(12'h000, 32'h1);
    @(posedge clk);
    #0.05;
    fr_valid = 1'b1;
    frame_word = beats[0];
    index = 0;
    while (index < count) begin
      @(posedge clk);
      if (fr_ready === 1'b1) begin
        index++;
        if (index == 1)
          fork
            send_cir();
          join_none
      end
      #0.05;
      if (index < count)
        frame_word = beats[index];
      else
        fr_valid = 1'b0;
    end

    repeat (100000) @(posedge clk);
    $display("frame of %0d beats, %0d symbols", count, symbols);
    if (symbols != 3780)
      $error("%0d symbols after the frame, not 3780", symbols);
  endtask

  task automatic send_cir();
    int index;

    #0.05;
    cir_valid = 1'b1;
    cir_word = taps[0];
    index = 0;
    while (index < 2048 && !$isunknown(taps[index])) begin
      @(posedge clk);
      if (cir_ready === 1'b1)
        index++;
      #0.05;
      cir_word = taps[index];
      if (index == 2048 || $isunknown(taps[index]))
        cir_valid = 1'b0;
    end
  endtask

  initial begin
    string frame_path;

    repeat (12) @(posedge clk);
    repeat (4) @(posedge hclk);
    check("in reset");

    #0.2;
    hresetn = 1'b1;
    #0.37;
    rst_n = 1'b1;

    repeat (8) @(posedge clk);
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    repeat (2000) @(posedge clk);
    if ($value$plusargs("frame=%s", frame_path))
      send_frame(frame_path);
    checking = 1'b0;

    if (unknown == 0 && unknown_symbols == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d samples with an unknown control output, %0d unknown symbols", unknown,
               unknown_symbols);
    $finish;
  end

endmodule
