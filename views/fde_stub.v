// Ports of the fde block, written by make views (scripts/verilog_stub.py) from the routed netlist
(* blackbox *)
module fde (
    cir_first,
    cir_last,
    cir_ready,
    cir_valid,
    clk,
    fr_first,
    fr_last,
    fr_ready,
    fr_valid,
    hclk,
    hready,
    hreadyout,
    hresetn,
    hresp,
    hsel,
    hwrite,
    rst_n,
    scan_en,
    sym_first,
    sym_valid,
    cir_i,
    cir_q,
    cir_seq,
    fr_chan,
    fr_i0,
    fr_i1,
    fr_pn,
    fr_q0,
    fr_q1,
    fr_seq,
    haddr,
    hrdata,
    hsize,
    htrans,
    hwdata,
    scan_in,
    scan_out,
    sym_chan,
    sym_i,
    sym_q
);

input cir_first;
input cir_last;
output cir_ready;
input cir_valid;
input clk;
input fr_first;
input fr_last;
output fr_ready;
input fr_valid;
input hclk;
input hready;
output hreadyout;
input hresetn;
output hresp;
input hsel;
input hwrite;
input rst_n;
input scan_en;
output sym_first;
output sym_valid;
input [11:0] cir_i;
input [11:0] cir_q;
input [3:0] cir_seq;
input [2:0] fr_chan;
input [11:0] fr_i0;
input [11:0] fr_i1;
input [1:0] fr_pn;
input [11:0] fr_q0;
input [11:0] fr_q1;
input [3:0] fr_seq;
input [11:0] haddr;
output [31:0] hrdata;
input [2:0] hsize;
input [1:0] htrans;
input [31:0] hwdata;
input [15:0] scan_in;
output [15:0] scan_out;
output [2:0] sym_chan;
output [13:0] sym_i;
output [13:0] sym_q;

endmodule
