`include "fde_defs.vh"

// Runs one frame on a cycle counter started by the front end's first beat. Every step of the
// transform engine, the padding rebuild and the output starts at a fixed count, so the symbols
// leave exactly FDE_LATENCY cycles after the first beat whatever the input did. The block is
// free again once the padding rebuild and the output have both ended. Each channel keeps its
// padding state here.
module fde_seq (
    input  wire         clk,
    input  wire         rst_n,

    // front end
    input  wire         frame_start,
    input  wire [2:0]   frame_chan,
    input  wire [1:0]   frame_pn,
    input  wire [1:0]   frame_qam,
    input  wire [31:0]  frame_sigma2,
    input  wire [31:0]  frame_eps,
    input  wire [9:0]   cir_taps,
    input  wire [11:0]  body_limit,
    input  wire         pad_clear,
    input  wire         frontend_active,
    output reg          input_closed,
    output reg          cir_closed,
    output reg          frame_end,

    // channel context and status
    output reg  [5:0]   ctx_pad_valid,
    output reg  [11:0]  ctx_last_pn,
    output reg          busy,
    output reg          ev_frame,
    output wire [2:0]   ev_frame_chan,

    // transform engine
    output reg          step_start,
    output reg  [1:0]   step_op,
    output reg  [1:0]   step_home,
    output reg  [1:0]   step_partner,
    output reg  [11:0]  step_shifts,
    output reg  [11:0]  step_zero_limit,
    output reg  [1:0]   step_last_op,
    output reg  [9:0]   step_window,
    output reg          step_copy,
    output wire [2:0]   step_chan,
    output wire [1:0]   step_qam,
    output reg  [31:0]  step_mmse_c,
    input  wire         step_done,

    // padding rebuild
    output reg          padding_start,
    output wire [2:0]   padding_chan,
    output wire [1:0]   padding_pn,
    input  wire         padding_done,

    // output
    output reg          output_start,
    output wire [2:0]   output_chan,
    input  wire         output_done,

    // clock requests
    output wire         frontend_enable,
    output wire         xform_enable,
    output wire         padding_enable,
    output wire         output_enable
);

    localparam [1:0] OP_FFT = 2'd0;
    localparam [1:0] OP_IFFT = 2'd1;
    localparam [1:0] OP_EQUALIZE = 2'd2;

    localparam [1:0] STORE_A = 2'd0;
    localparam [1:0] STORE_B = 2'd1;
    localparam [1:0] STORE_C = 2'd2;

    localparam [1:0] LAST_NONE = 2'd0;
    localparam [1:0] LAST_SLICE = 2'd1;
    localparam [1:0] LAST_ESTIMATE = 2'd2;
    localparam [1:0] LAST_WINDOW = 2'd3;

    localparam [11:0] SHIFTS_NONE = 12'b00_00_00_00_00_00;
    localparam [11:0] SHIFTS_ONE = 12'b01_01_01_01_01_01;
    localparam [11:0] SHIFTS_TWO = 12'b10_10_10_10_10_10;

    localparam [16:0] INPUT_CLOSE = `FDE_INPUT_CLOSE;
    localparam [16:0] CIR_CLOSE = `FDE_STEP2_START - 2;
    localparam [16:0] PADDING_LAUNCH = `FDE_STEP10_START - 1;
    localparam [16:0] OUTPUT_LAUNCH = `FDE_OUTPUT_START - 2 - `FDE_OUTPUT_LATENCY;

    // Frame counter
    // frame_cycle reads c in cycle c of the frame, cycle 0 being the one whose edge took the
    // first beat. frame_start arrives in cycle 1, so the count starts at 2.

    reg [16:0] frame_cycle;
    reg        padding_ended;
    reg        output_ended;

    wire padding_over = padding_ended | padding_done;
    wire output_over = output_ended | output_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            frame_cycle <= 17'd0;
            frame_end <= 1'b0;
            padding_ended <= 1'b0;
            output_ended <= 1'b0;
            ev_frame <= 1'b0;
        end else begin
            ev_frame <= frame_start;
            frame_end <= busy & ~frame_end & padding_over & output_over;
            if (frame_start) begin
                busy <= 1'b1;
                frame_cycle <= 17'd2;
            end else if (frame_end) begin
                busy <= 1'b0;
            end else if (busy & (frame_cycle != 17'h1ffff)) begin
                frame_cycle <= frame_cycle + 17'd1;
            end
            if (frame_end) begin
                padding_ended <= 1'b0;
                output_ended <= 1'b0;
            end else begin
                if (padding_done) begin
                    padding_ended <= 1'b1;
                end
                if (output_done) begin
                    output_ended <= 1'b1;
                end
            end
        end
    end

    assign ev_frame_chan = frame_chan;

    // Stream windows and unit launches
    always @(posedge clk) begin
        if (!rst_n) begin
            input_closed <= 1'b0;
            cir_closed <= 1'b0;
            padding_start <= 1'b0;
            output_start <= 1'b0;
        end else begin
            padding_start <= busy & (frame_cycle == PADDING_LAUNCH);
            output_start <= busy & (frame_cycle == OUTPUT_LAUNCH);
            if (frame_end) begin
                input_closed <= 1'b0;
                cir_closed <= 1'b0;
            end else begin
                if (busy & (frame_cycle == INPUT_CLOSE)) begin
                    input_closed <= 1'b1;
                end
                if (busy & (frame_cycle == CIR_CLOSE)) begin
                    cir_closed <= 1'b1;
                end
            end
        end
    end

    assign padding_chan = frame_chan;
    assign padding_pn = frame_pn;
    assign output_chan = frame_chan;

    // Transform steps 1 to 9

    reg  [3:0]  step_index;
    reg  [16:0] step_launch;
    reg  [9:0]  frame_length;

    always @* begin
        case (step_index)
            4'd1: step_launch = `FDE_STEP1_START - 1;
            4'd2: step_launch = `FDE_STEP2_START - 1;
            4'd3: step_launch = `FDE_STEP3_START - 1;
            4'd4: step_launch = `FDE_STEP4_START - 1;
            4'd5: step_launch = `FDE_STEP5_START - 1;
            4'd6: step_launch = `FDE_STEP6_START - 1;
            4'd7: step_launch = `FDE_STEP7_START - 1;
            4'd8: step_launch = `FDE_STEP8_START - 1;
            4'd9: step_launch = `FDE_STEP9_START - 1;
            default: step_launch = 17'h1ffff;
        endcase
        case (frame_pn)
            2'd1: frame_length = 10'd595;
            2'd2: frame_length = 10'd945;
            default: frame_length = 10'd420;
        endcase
    end

    wire step_due = busy & (step_index != 4'd10) & (frame_cycle == step_launch);

    always @(posedge clk) begin
        if (!rst_n) begin
            step_index <= 4'd1;
            step_start <= 1'b0;
        end else begin
            step_start <= step_due;
            if (frame_start) begin
                step_index <= 4'd1;
            end else if (step_due) begin
                step_index <= step_index + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            step_op <= OP_FFT;
            step_home <= STORE_A;
            step_partner <= STORE_B;
            step_shifts <= SHIFTS_NONE;
            step_zero_limit <= `FDE_POINTS;
            step_last_op <= LAST_NONE;
            step_window <= 10'd0;
            step_copy <= 1'b0;
            step_mmse_c <= 32'd0;
        end else if (step_due) begin
            step_zero_limit <= `FDE_POINTS;
            step_last_op <= LAST_NONE;
            step_window <= frame_length;
            step_copy <= 1'b0;
            step_mmse_c <= frame_sigma2;
            case (step_index)
                // FFT of the folded frame, Y rests in A
                4'd1: begin
                    step_op <= OP_FFT;
                    step_home <= STORE_A;
                    step_partner <= STORE_B;
                    step_shifts <= SHIFTS_ONE;
                    step_zero_limit <= body_limit;
                end
                // FFT of the CIR, H rests in C; the first pass copies the taps to P
                4'd2: begin
                    step_op <= OP_FFT;
                    step_home <= STORE_C;
                    step_partner <= STORE_B;
                    step_shifts <= SHIFTS_NONE;
                    step_zero_limit <= {2'b00, cir_taps};
                    step_copy <= 1'b1;
                end
                // first equalization into B
                4'd3: begin
                    step_op <= OP_EQUALIZE;
                    step_home <= STORE_C;
                    step_partner <= STORE_B;
                    step_shifts <= SHIFTS_NONE;
                end
                // IFFT of X and slicing
                4'd4: begin
                    step_op <= OP_IFFT;
                    step_home <= STORE_B;
                    step_partner <= STORE_C;
                    step_shifts <= SHIFTS_ONE;
                    step_last_op <= LAST_SLICE;
                end
                // FFT of the decisions and the per-bin estimate
                4'd5: begin
                    step_op <= OP_FFT;
                    step_home <= STORE_B;
                    step_partner <= STORE_C;
                    step_shifts <= SHIFTS_ONE;
                    step_last_op <= LAST_ESTIMATE;
                    step_mmse_c <= frame_eps;
                end
                // IFFT of H' and the tap window
                4'd6: begin
                    step_op <= OP_IFFT;
                    step_home <= STORE_B;
                    step_partner <= STORE_C;
                    step_shifts <= SHIFTS_TWO;
                    step_last_op <= LAST_WINDOW;
                end
                // FFT of h'
                4'd7: begin
                    step_op <= OP_FFT;
                    step_home <= STORE_B;
                    step_partner <= STORE_C;
                    step_shifts <= SHIFTS_NONE;
                end
                // second equalization into C
                4'd8: begin
                    step_op <= OP_EQUALIZE;
                    step_home <= STORE_B;
                    step_partner <= STORE_C;
                    step_shifts <= SHIFTS_NONE;
                end
                // IFFT of X', x' rests in C
                default: begin
                    step_op <= OP_IFFT;
                    step_home <= STORE_C;
                    step_partner <= STORE_A;
                    step_shifts <= SHIFTS_ONE;
                end
            endcase
        end
    end

    assign step_chan = frame_chan;
    assign step_qam = frame_qam;

    // Channel context
    // A frame with a framing error leaves its channel's padding invalid even though the
    // rebuild still runs, so the next frame of that channel takes q as zero.

    reg       frame_error;
    reg [1:0] chan_last_pn;
    integer   channel;

    always @* begin
        case (frame_chan)
            3'd0: chan_last_pn = ctx_last_pn[1:0];
            3'd1: chan_last_pn = ctx_last_pn[3:2];
            3'd2: chan_last_pn = ctx_last_pn[5:4];
            3'd3: chan_last_pn = ctx_last_pn[7:6];
            3'd4: chan_last_pn = ctx_last_pn[9:8];
            default: chan_last_pn = ctx_last_pn[11:10];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ctx_pad_valid <= 6'd0;
            ctx_last_pn <= 12'd0;
            frame_error <= 1'b0;
        end else begin
            if (frame_start) begin
                frame_error <= pad_clear;
            end else if (pad_clear) begin
                frame_error <= 1'b1;
            end
            if (frame_start & (frame_pn != chan_last_pn)) begin
                ctx_pad_valid[frame_chan] <= 1'b0;
            end
            if (pad_clear) begin
                ctx_pad_valid[frame_chan] <= 1'b0;
            end
            if (padding_done) begin
                ctx_pad_valid[frame_chan] <= ~frame_error;
                for (channel = 0; channel < 6; channel = channel + 1) begin
                    if ({29'd0, frame_chan} == channel) begin
                        ctx_last_pn[2 * channel +: 2] <= frame_pn;
                    end
                end
            end
        end
    end

    // Clock requests
    // The front end runs whenever the block is free, so it sees ENABLE and new bursts, and
    // in the frame_end cycle, so it can raise fr_ready.

    assign frontend_enable = frontend_active | frame_end | ~busy;

    wire last_step_done = step_done & (step_index == 4'd10);

    fde_seq_tail u_xform_tail (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (step_start),
        .done   (last_step_done),
        .enable (xform_enable)
    );

    fde_seq_tail u_padding_tail (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (padding_start),
        .done   (padding_done),
        .enable (padding_enable)
    );

    fde_seq_tail u_output_tail (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (output_start),
        .done   (output_done),
        .enable (output_enable)
    );

    // Request checks
    // A request is low from the 32nd cycle after its unit's last done, and once low it rises
    // again only with a start.
    // verilator lint_off TICKCOUNT
    xform_request_end: assert property (@(posedge clk) disable iff (!rst_n)
        $past(last_step_done, 32) |-> !xform_enable);
    xform_request_rest: assert property (@(posedge clk) disable iff (!rst_n)
        !xform_enable |=> !xform_enable || step_start);
    padding_request_end: assert property (@(posedge clk) disable iff (!rst_n)
        $past(padding_done, 32) |-> !padding_enable);
    padding_request_rest: assert property (@(posedge clk) disable iff (!rst_n)
        !padding_enable |=> !padding_enable || padding_start);
    output_request_end: assert property (@(posedge clk) disable iff (!rst_n)
        $past(output_done, 32) |-> !output_enable);
    output_request_rest: assert property (@(posedge clk) disable iff (!rst_n)
        !output_enable |=> !output_enable || output_start);
    // verilator lint_on TICKCOUNT

endmodule
