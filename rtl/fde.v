`include "fde_defs.vh"

// Top of the equalizer: units, stores, resets and clock gates
module fde #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    // frame stream
    input  wire         fr_valid,
    output wire         fr_ready,
    input  wire         fr_first,
    input  wire         fr_last,
    input  wire [2:0]   fr_chan,
    input  wire [1:0]   fr_pn,
    input  wire [3:0]   fr_seq,
    input  wire [11:0]  fr_i0,
    input  wire [11:0]  fr_q0,
    input  wire [11:0]  fr_i1,
    input  wire [11:0]  fr_q1,

    // CIR stream
    input  wire         cir_valid,
    output wire         cir_ready,
    input  wire         cir_first,
    input  wire         cir_last,
    input  wire [3:0]   cir_seq,
    input  wire [11:0]  cir_i,
    input  wire [11:0]  cir_q,

    // symbol stream
    output wire         sym_valid,
    output wire         sym_first,
    output wire [2:0]   sym_chan,
    output wire [13:0]  sym_i,
    output wire [13:0]  sym_q,

    // AHB-Lite
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,

    // scan, stitched in the layout
    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0]  scan_out
);

    // Resets
    // rst_n is synchronized at both edges, so the core reset and the port gating below are
    // plain clk registers. They share one D, and the port register stays separate so that
    // it can sit near the ports, away from the core reset's tree.

    wire rst_n_synced;
    reg  core_rst_n;
    reg  port_rst_n;
    wire fabric_rst_n;

    fde_sync u_core_rstsync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_synced)
    );

    always @(posedge clk) begin
        core_rst_n <= rst_n_synced;
        port_rst_n <= rst_n_synced;
    end

    fde_rstsync u_fabric_rstsync (
        .clk    (hclk),
        .arst_n (hresetn),
        .rst_n  (fabric_rst_n)
    );

    // Clock gates
    // Forced open in reset, so the gated flops take their synchronous reset.

    wire frontend_enable;
    wire xform_enable;
    wire padding_enable;
    wire output_enable;
    wire frontend_clk;
    wire xform_clk;
    wire padding_clk;
    wire output_clk;

    fde_clkgate u_frontend_clkgate (
        .clk         (clk),
        .enable      (frontend_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (frontend_clk)
    );

    fde_clkgate u_xform_clkgate (
        .clk         (clk),
        .enable      (xform_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (xform_clk)
    );

    fde_clkgate u_padding_clkgate (
        .clk         (clk),
        .enable      (padding_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (padding_clk)
    );

    fde_clkgate u_output_clkgate (
        .clk         (clk),
        .enable      (output_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // Gate checks
    // With scan_en low, a unit's clock runs only on its own request or in reset. The request
    // is sampled before the gated edge, as the ICG's latch takes it. An unknown request or
    // reset passes, since a four-state run starts with both unknown.
    frontend_gate_check: assert property (@(posedge frontend_clk)
        scan_en !== 1'b0 || frontend_enable !== 1'b0 || core_rst_n !== 1'b1);
    xform_gate_check: assert property (@(posedge xform_clk)
        scan_en !== 1'b0 || xform_enable !== 1'b0 || core_rst_n !== 1'b1);
    padding_gate_check: assert property (@(posedge padding_clk)
        scan_en !== 1'b0 || padding_enable !== 1'b0 || core_rst_n !== 1'b1);
    output_gate_check: assert property (@(posedge output_clk)
        scan_en !== 1'b0 || output_enable !== 1'b0 || core_rst_n !== 1'b1);

    // Registers and the fabric crossing

    wire         acc_valid;
    wire         acc_write;
    wire [9:0]   acc_addr;
    wire [31:0]  acc_wdata;
    wire [31:0]  acc_rdata;
    wire         acc_error;

    wire         enable;
    wire [11:0]  cfg_qam;
    wire [191:0] cfg_sigma2;
    wire [31:0]  cfg_eps;
    wire [3:0]   cfg_floor;

    wire         ev_frame_length;
    wire         ev_cir_length;
    wire         ev_channel;
    wire         ev_pn_code;
    wire         ev_cir_late;
    wire         ev_error;
    wire [2:0]   ev_error_chan;
    wire         ev_frame;
    wire [2:0]   ev_frame_chan;
    wire [5:0]   ctx_pad_valid;
    wire [11:0]  ctx_last_pn;
    wire         busy;

    wire         bridge_start;
    wire         bridge_start_write;
    wire [9:0]   bridge_start_addr;
    wire [31:0]  bridge_start_wdata;
    wire         bridge_ready;
    wire         bridge_busy;
    wire         bridge_done;
    wire         bridge_done_error;
    wire [31:0]  bridge_done_rdata;
    wire         core_ready;

    fde_ahb u_ahb (
        .hclk         (hclk),
        .hrst_n       (fabric_rst_n),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .start        (bridge_start),
        .start_write  (bridge_start_write),
        .start_addr   (bridge_start_addr),
        .start_wdata  (bridge_start_wdata),
        .bridge_ready (bridge_ready),
        .bridge_busy  (bridge_busy),
        .core_ready   (core_ready),
        .done         (bridge_done),
        .done_error   (bridge_done_error),
        .done_rdata   (bridge_done_rdata)
    );

    fde_bridge u_bridge (
        .hclk        (hclk),
        .hrst_n      (fabric_rst_n),
        .start       (bridge_start),
        .start_write (bridge_start_write),
        .start_addr  (bridge_start_addr),
        .start_wdata (bridge_start_wdata),
        .ready       (bridge_ready),
        .busy        (bridge_busy),
        .done        (bridge_done),
        .done_error  (bridge_done_error),
        .done_rdata  (bridge_done_rdata),
        .core_ready  (core_ready),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_addr    (acc_addr),
        .acc_wdata   (acc_wdata),
        .acc_rdata   (acc_rdata),
        .acc_error   (acc_error)
    );

    fde_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .acc_valid       (acc_valid),
        .acc_write       (acc_write),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_rdata       (acc_rdata),
        .acc_error       (acc_error),
        .enable          (enable),
        .cfg_qam         (cfg_qam),
        .cfg_sigma2      (cfg_sigma2),
        .cfg_eps         (cfg_eps),
        .cfg_floor       (cfg_floor),
        .ev_frame_length (ev_frame_length),
        .ev_cir_length   (ev_cir_length),
        .ev_channel      (ev_channel),
        .ev_pn_code      (ev_pn_code),
        .ev_cir_late     (ev_cir_late),
        .ev_error        (ev_error),
        .ev_error_chan   (ev_error_chan),
        .ev_frame        (ev_frame),
        .ev_frame_chan   (ev_frame_chan),
        .ctx_pad_valid   (ctx_pad_valid),
        .ctx_last_pn     (ctx_last_pn),
        .busy            (busy)
    );

    // Store buses

    wire [215:0] wk_rdata;
    wire [107:0] pn_rdata;

    wire [5:0]   frontend_wk_ce;
    wire [5:0]   frontend_wk_we;
    wire [65:0]  frontend_wk_addr;
    wire [215:0] frontend_wk_wdata;
    wire [2:0]   frontend_pn_ce;
    wire [32:0]  frontend_pn_addr;

    wire [5:0]   xform_wk_ce;
    wire [5:0]   xform_wk_we;
    wire [65:0]  xform_wk_addr;
    wire [215:0] xform_wk_wdata;
    wire [2:0]   xform_pn_ce;
    wire [2:0]   xform_pn_we;
    wire [32:0]  xform_pn_addr;
    wire [107:0] xform_pn_wdata;

    wire [5:0]   padding_wk_ce;
    wire [5:0]   padding_wk_we;
    wire [65:0]  padding_wk_addr;
    wire [215:0] padding_wk_wdata;
    wire [2:0]   padding_pn_ce;
    wire [2:0]   padding_pn_we;
    wire [32:0]  padding_pn_addr;
    wire [107:0] padding_pn_wdata;

    wire [5:0]   output_wk_ce;
    wire [5:0]   output_wk_we;
    wire [65:0]  output_wk_addr;
    wire [215:0] output_wk_wdata;

    fde_stores u_stores (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_enable       (scan_en),
        .frontend_wk_ce    (frontend_wk_ce),
        .frontend_wk_we    (frontend_wk_we),
        .frontend_wk_addr  (frontend_wk_addr),
        .frontend_wk_wdata (frontend_wk_wdata),
        .xform_wk_ce       (xform_wk_ce),
        .xform_wk_we       (xform_wk_we),
        .xform_wk_addr     (xform_wk_addr),
        .xform_wk_wdata    (xform_wk_wdata),
        .padding_wk_ce     (padding_wk_ce),
        .padding_wk_we     (padding_wk_we),
        .padding_wk_addr   (padding_wk_addr),
        .padding_wk_wdata  (padding_wk_wdata),
        .output_wk_ce      (output_wk_ce),
        .output_wk_we      (output_wk_we),
        .output_wk_addr    (output_wk_addr),
        .output_wk_wdata   (output_wk_wdata),
        .wk_rdata          (wk_rdata),
        .frontend_pn_ce    (frontend_pn_ce),
        .frontend_pn_addr  (frontend_pn_addr),
        .xform_pn_ce       (xform_pn_ce),
        .xform_pn_we       (xform_pn_we),
        .xform_pn_addr     (xform_pn_addr),
        .xform_pn_wdata    (xform_pn_wdata),
        .padding_pn_ce     (padding_pn_ce),
        .padding_pn_we     (padding_pn_we),
        .padding_pn_addr   (padding_pn_addr),
        .padding_pn_wdata  (padding_pn_wdata),
        .pn_rdata          (pn_rdata)
    );

    // Front end

    wire         frontend_fr_ready;
    wire         frontend_cir_ready;
    wire         input_closed;
    wire         cir_closed;
    wire         frame_end;
    wire         frame_start;
    wire [2:0]   frame_chan;
    wire [1:0]   frame_pn;
    wire [1:0]   frame_qam;
    wire [31:0]  frame_sigma2;
    wire [31:0]  frame_eps;
    wire [3:0]   frame_floor;
    wire [9:0]   cir_taps;
    wire [11:0]  body_limit;
    wire         pad_clear;
    wire         frontend_active;

    fde_frontend u_frontend (
        .clk             (frontend_clk),
        .rst_n           (core_rst_n),
        .fr_valid        (fr_valid),
        .fr_ready        (frontend_fr_ready),
        .fr_first        (fr_first),
        .fr_last         (fr_last),
        .fr_chan         (fr_chan),
        .fr_pn           (fr_pn),
        .fr_seq          (fr_seq),
        .fr_i0           (fr_i0),
        .fr_q0           (fr_q0),
        .fr_i1           (fr_i1),
        .fr_q1           (fr_q1),
        .cir_valid       (cir_valid),
        .cir_ready       (frontend_cir_ready),
        .cir_first       (cir_first),
        .cir_last        (cir_last),
        .cir_seq         (cir_seq),
        .cir_i           (cir_i),
        .cir_q           (cir_q),
        .enable          (enable),
        .cfg_qam         (cfg_qam),
        .cfg_sigma2      (cfg_sigma2),
        .cfg_eps         (cfg_eps),
        .cfg_floor       (cfg_floor),
        .input_closed    (input_closed),
        .cir_closed      (cir_closed),
        .frame_end       (frame_end),
        .ctx_pad_valid   (ctx_pad_valid),
        .ctx_last_pn     (ctx_last_pn),
        .frame_start     (frame_start),
        .frame_chan      (frame_chan),
        .frame_pn        (frame_pn),
        .frame_qam       (frame_qam),
        .frame_sigma2    (frame_sigma2),
        .frame_eps       (frame_eps),
        .frame_floor     (frame_floor),
        .cir_taps        (cir_taps),
        .body_limit      (body_limit),
        .pad_clear       (pad_clear),
        .active          (frontend_active),
        .ev_frame_length (ev_frame_length),
        .ev_cir_length   (ev_cir_length),
        .ev_channel      (ev_channel),
        .ev_pn_code      (ev_pn_code),
        .ev_cir_late     (ev_cir_late),
        .ev_error        (ev_error),
        .ev_error_chan   (ev_error_chan),
        .wk_ce           (frontend_wk_ce),
        .wk_we           (frontend_wk_we),
        .wk_addr         (frontend_wk_addr),
        .wk_wdata        (frontend_wk_wdata),
        .b_rdata         (wk_rdata[36 * `FDE_MACRO_B0 +: 72]),
        .pn_ce           (frontend_pn_ce),
        .pn_addr         (frontend_pn_addr),
        .pn_rdata        (pn_rdata)
    );

    // Sequencer

    wire         step_start;
    wire [1:0]   step_op;
    wire [1:0]   step_home;
    wire [1:0]   step_partner;
    wire [11:0]  step_shifts;
    wire [11:0]  step_zero_limit;
    wire [1:0]   step_last_op;
    wire [9:0]   step_window;
    wire         step_copy;
    wire [2:0]   step_chan;
    wire [1:0]   step_qam;
    wire [31:0]  step_mmse_c;
    wire         step_done;
    wire         padding_start;
    wire [2:0]   padding_chan;
    wire [1:0]   padding_pn;
    wire         padding_done;
    wire         output_start;
    wire [2:0]   output_chan;
    wire         output_done;

    fde_seq u_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .frame_start     (frame_start),
        .frame_chan      (frame_chan),
        .frame_pn        (frame_pn),
        .frame_qam       (frame_qam),
        .frame_sigma2    (frame_sigma2),
        .frame_eps       (frame_eps),
        .cir_taps        (cir_taps),
        .body_limit      (body_limit),
        .pad_clear       (pad_clear),
        .frontend_active (frontend_active),
        .input_closed    (input_closed),
        .cir_closed      (cir_closed),
        .frame_end       (frame_end),
        .ctx_pad_valid   (ctx_pad_valid),
        .ctx_last_pn     (ctx_last_pn),
        .busy            (busy),
        .ev_frame        (ev_frame),
        .ev_frame_chan   (ev_frame_chan),
        .step_start      (step_start),
        .step_op         (step_op),
        .step_home       (step_home),
        .step_partner    (step_partner),
        .step_shifts     (step_shifts),
        .step_zero_limit (step_zero_limit),
        .step_last_op    (step_last_op),
        .step_window     (step_window),
        .step_copy       (step_copy),
        .step_chan       (step_chan),
        .step_qam        (step_qam),
        .step_mmse_c     (step_mmse_c),
        .step_done       (step_done),
        .padding_start   (padding_start),
        .padding_chan    (padding_chan),
        .padding_pn      (padding_pn),
        .padding_done    (padding_done),
        .output_start    (output_start),
        .output_chan     (output_chan),
        .output_done     (output_done),
        .frontend_enable (frontend_enable),
        .xform_enable    (xform_enable),
        .padding_enable  (padding_enable),
        .output_enable   (output_enable)
    );

    // Transform engine

    fde_xform #(
        .LANES (LANES)
    ) u_xform (
        .clk             (xform_clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .step_start      (step_start),
        .step_op         (step_op),
        .step_home       (step_home),
        .step_partner    (step_partner),
        .step_shifts     (step_shifts),
        .step_zero_limit (step_zero_limit),
        .step_last_op    (step_last_op),
        .step_window     (step_window),
        .frame_floor     (frame_floor),
        .step_copy       (step_copy),
        .step_chan       (step_chan),
        .step_qam        (step_qam),
        .step_mmse_c     (step_mmse_c),
        // verilator lint_off PINCONNECTEMPTY
        .step_busy       (),
        // verilator lint_on PINCONNECTEMPTY
        .step_done       (step_done),
        .wk_ce           (xform_wk_ce),
        .wk_we           (xform_wk_we),
        .wk_addr         (xform_wk_addr),
        .wk_data         (xform_wk_wdata),
        .wk_rdata        (wk_rdata),
        .pn_ce           (xform_pn_ce),
        .pn_we           (xform_pn_we),
        .pn_addr         (xform_pn_addr),
        .pn_data         (xform_pn_wdata)
    );

    // Padding rebuild

    fde_padding u_padding (
        .clk      (padding_clk),
        .rst_n    (core_rst_n),
        .start    (padding_start),
        .chan     (padding_chan),
        .pn       (padding_pn),
        .done     (padding_done),
        .wk_ce    (padding_wk_ce),
        .wk_we    (padding_wk_we),
        .wk_addr  (padding_wk_addr),
        .wk_wdata (padding_wk_wdata),
        .wk_rdata (wk_rdata),
        .pn_ce    (padding_pn_ce),
        .pn_we    (padding_pn_we),
        .pn_addr  (padding_pn_addr),
        .pn_wdata (padding_pn_wdata),
        .pn_rdata (pn_rdata)
    );

    // Output

    wire output_sym_valid;

    fde_output u_output (
        .clk       (output_clk),
        .rst_n     (core_rst_n),
        .start     (output_start),
        .chan      (output_chan),
        .done      (output_done),
        .wk_ce     (output_wk_ce),
        .wk_we     (output_wk_we),
        .wk_addr   (output_wk_addr),
        .wk_wdata  (output_wk_wdata),
        .wk_rdata  (wk_rdata),
        .sym_valid (output_sym_valid),
        .sym_first (sym_first),
        .sym_chan  (sym_chan),
        .sym_i     (sym_i),
        .sym_q     (sym_q)
    );

    // Port gating
    // The ports drop at the edge at which core_rst_n falls, a cycle before the units are
    // cleared, so no beat or tap is taken and no symbol given while they are reset.

    assign fr_ready = frontend_fr_ready & port_rst_n;
    assign cir_ready = frontend_cir_ready & port_rst_n;
    assign sym_valid = output_sym_valid & port_rst_n;

    assign scan_out = 16'd0;

endmodule
