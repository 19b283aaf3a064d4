// The nine store macros and the registered OR of every unit's requests
module fde_stores (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // working store requests
    input  wire [5:0]   frontend_wk_ce,
    input  wire [5:0]   frontend_wk_we,
    input  wire [65:0]  frontend_wk_addr,
    input  wire [215:0] frontend_wk_wdata,
    input  wire [5:0]   xform_wk_ce,
    input  wire [5:0]   xform_wk_we,
    input  wire [65:0]  xform_wk_addr,
    input  wire [215:0] xform_wk_wdata,
    input  wire [5:0]   padding_wk_ce,
    input  wire [5:0]   padding_wk_we,
    input  wire [65:0]  padding_wk_addr,
    input  wire [215:0] padding_wk_wdata,
    input  wire [5:0]   output_wk_ce,
    input  wire [5:0]   output_wk_we,
    input  wire [65:0]  output_wk_addr,
    input  wire [215:0] output_wk_wdata,
    output wire [215:0] wk_rdata,

    // PN store requests
    input  wire [2:0]   frontend_pn_ce,
    input  wire [32:0]  frontend_pn_addr,
    input  wire [2:0]   xform_pn_ce,
    input  wire [2:0]   xform_pn_we,
    input  wire [32:0]  xform_pn_addr,
    input  wire [107:0] xform_pn_wdata,
    input  wire [2:0]   padding_pn_ce,
    input  wire [2:0]   padding_pn_we,
    input  wire [32:0]  padding_pn_addr,
    input  wire [107:0] padding_pn_wdata,
    output wire [107:0] pn_rdata
);

    // Requests
    // The schedule gives each macro one owner per cycle and idle units drive zero, so the
    // requests merge by OR. Every unit drives its requests from flops, and the macro registers
    // them, so a read returns in the cycle after its request.
    wire [8:0]   macro_ce = {frontend_pn_ce | xform_pn_ce | padding_pn_ce,
                             frontend_wk_ce | xform_wk_ce | padding_wk_ce | output_wk_ce};
    wire [8:0]   macro_we = {xform_pn_we | padding_pn_we,
                             frontend_wk_we | xform_wk_we | padding_wk_we | output_wk_we};
    wire [98:0]  macro_addr = {frontend_pn_addr | xform_pn_addr | padding_pn_addr,
                               frontend_wk_addr | xform_wk_addr | padding_wk_addr | output_wk_addr};
    wire [323:0] macro_wdata = {xform_pn_wdata | padding_pn_wdata,
                                frontend_wk_wdata | xform_wk_wdata | padding_wk_wdata
                                | output_wk_wdata};

    wire [323:0] macro_rdata;

    assign wk_rdata = macro_rdata[215:0];
    assign pn_rdata = macro_rdata[323:216];

    // Working store A
    fde_sram u_a0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[0]),
        .we          (macro_we[0]),
        .addr        (macro_addr[10:0]),
        .wdata       (macro_wdata[35:0]),
        .rdata       (macro_rdata[35:0])
    );

    fde_sram u_a1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[1]),
        .we          (macro_we[1]),
        .addr        (macro_addr[21:11]),
        .wdata       (macro_wdata[71:36]),
        .rdata       (macro_rdata[71:36])
    );

    // Working store B
    fde_sram u_b0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[2]),
        .we          (macro_we[2]),
        .addr        (macro_addr[32:22]),
        .wdata       (macro_wdata[107:72]),
        .rdata       (macro_rdata[107:72])
    );

    fde_sram u_b1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[3]),
        .we          (macro_we[3]),
        .addr        (macro_addr[43:33]),
        .wdata       (macro_wdata[143:108]),
        .rdata       (macro_rdata[143:108])
    );

    // Working store C
    fde_sram u_c0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[4]),
        .we          (macro_we[4]),
        .addr        (macro_addr[54:44]),
        .wdata       (macro_wdata[179:144]),
        .rdata       (macro_rdata[179:144])
    );

    fde_sram u_c1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[5]),
        .we          (macro_we[5]),
        .addr        (macro_addr[65:55]),
        .wdata       (macro_wdata[215:180]),
        .rdata       (macro_rdata[215:180])
    );

    // PN store
    fde_sram u_p0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[6]),
        .we          (macro_we[6]),
        .addr        (macro_addr[76:66]),
        .wdata       (macro_wdata[251:216]),
        .rdata       (macro_rdata[251:216])
    );

    fde_sram u_p1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[7]),
        .we          (macro_we[7]),
        .addr        (macro_addr[87:77]),
        .wdata       (macro_wdata[287:252]),
        .rdata       (macro_rdata[287:252])
    );

    fde_sram u_p2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .ce          (macro_ce[8]),
        .we          (macro_we[8]),
        .addr        (macro_addr[98:88]),
        .wdata       (macro_wdata[323:288]),
        .rdata       (macro_rdata[323:288])
    );

endmodule
