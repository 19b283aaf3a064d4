// One 2048 x 39 macro holding a 36-bit sample word, clocked only in the cycles that access it

module fde_sram (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         ce,
    input         we,
    input  [10:0] addr,
    input  [35:0] wdata,
    output [35:0] rdata
);

// The macro's clock pin draws the same charge on every edge, whether or not ce is high, so
// its clock runs only in the cycles with ce high. A read word then stays on rd_out until the
// next access, where the ungated macro would drive it unknown.
wire macro_clk;

fde_clkgate u_clkgate (
    .clk         (clk),
    .enable      (ce | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
);

wire [38:0] read_word;
wire [2:0]  unused_bits;

fakeram7_2048x39 u_macro (
    .rd_out(read_word),
    .addr_in(addr),
    .we_in(we),
    .wd_in({3'b000, wdata}),
    .clk(macro_clk),
    .ce_in(ce)
);

assign {unused_bits, rdata} = read_word;

// With scan_en low and the core out of reset, the read word changes only at an edge that
// accesses the macro, so the macro's clock has stopped in every other cycle. Every term is
// taken before the edge that is checked, since the ICG's latch takes them then.
macro_gate_rest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(test_enable) !== 1'b0 || $past(ce) !== 1'b0 || $past(rst_n) !== 1'b1 || $past(read_word) === read_word);

endmodule
