`include "fde_defs.vh"

// Step engine of the transform: the six passes of a 3780-point FFT or IFFT between a home and
// a partner store, or one equalizer pass, on LANES kernel lanes. Index generators give the
// read addresses, the store A addresses of Y and the write addresses; read data is registered
// right after the bank mux, and each write follows the strobe of whatever unit gives the
// lane's result (kernel, slicer or equalizer), so the write side holds no pipeline depths.
module fde_xform #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         step_start,
    input  wire [1:0]   step_op,
    input  wire [1:0]   step_home,
    input  wire [1:0]   step_partner,
    input  wire [11:0]  step_shifts,
    input  wire [11:0]  step_zero_limit,
    input  wire [1:0]   step_last_op,
    input  wire [9:0]   step_window,
    input  wire [3:0]   frame_floor,
    input  wire         step_copy,
    input  wire [2:0]   step_chan,
    input  wire [1:0]   step_qam,
    input  wire [31:0]  step_mmse_c,
    output reg          step_busy,
    output reg          step_done,
    output reg  [5:0]   wk_ce,
    output reg  [5:0]   wk_we,
    output reg  [65:0]  wk_addr,
    output wire [215:0] wk_data,
    input  wire [215:0] wk_rdata,
    output reg  [2:0]   pn_ce,
    output reg  [2:0]   pn_we,
    output reg  [32:0]  pn_addr,
    output wire [107:0] pn_data
);

    localparam [1:0] OP_IFFT = 2'd1;
    localparam [1:0] OP_EQUALIZE = 2'd2;

    localparam [1:0] LAST_SLICE = 2'd1;
    localparam [1:0] LAST_ESTIMATE = 2'd2;
    localparam [1:0] LAST_WINDOW = 2'd3;

    localparam [2:0] KIND_RADIX4 = 3'd0;
    localparam [2:0] KIND_SPAN1 = 3'd1;
    localparam [2:0] KIND_SPAN3 = 3'd2;
    localparam [2:0] KIND_SPAN9 = 3'd3;
    localparam [2:0] KIND_RADIX5 = 3'd4;
    localparam [2:0] KIND_RADIX7 = 3'd5;
    localparam [2:0] KIND_NATURAL = 3'd6;

    localparam [1:0] SOURCE_KERNEL = 2'd0;
    localparam [1:0] SOURCE_SLICER = 2'd1;
    localparam [1:0] SOURCE_MMSE = 2'd2;

    localparam SINGLE = (LANES == 1);
    localparam [12:0] PASS_PERIOD = SINGLE ? 2 * `FDE_PASS_CYCLES : `FDE_PASS_CYCLES;
    localparam [12:0] MMSE_PASS_PERIOD = SINGLE ? 2 * `FDE_MMSE_PASS_CYCLES : `FDE_MMSE_PASS_CYCLES;
    localparam MMSE_WAIT = `FDE_MMSE_LATENCY - 1;

    integer i;

    // step command
    reg [1:0]  op;
    reg [1:0]  home;
    reg [1:0]  partner;
    reg [11:0] shifts;
    reg [11:0] zero_limit;
    reg [1:0]  last_op;
    reg [9:0]  window;
    reg        copy;
    reg [2:0]  chan;
    reg [31:0] mmse_c;

    // The assertions below wait until the core reset has been seen, since a simulation may
    // start from any state and the registered reset takes a few cycles to arrive.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (step_start) begin
            op <= step_op;
            home <= step_home;
            partner <= step_partner;
            shifts <= step_shifts;
            zero_limit <= step_zero_limit;
            last_op <= step_last_op;
            window <= step_window;
            copy <= step_copy;
            chan <= step_chan;
            mmse_c <= step_mmse_c;
        end
    end

    // pass sequencing
    // A pass starts with a launch cycle, in which the index generators load their first
    // points; the next launch follows one pass period later. The settings registers take
    // their own copies of the launch pulse: bit 0 for the pass flags, 1 for the store and
    // kernel settings, 2 for the window, 3 for the PN settings, and 4 to 7 for the floor masks'
    // halves of lanes 0 and 1.
    reg        launch;
    reg [7:0]  launch_settings;
    reg        running;
    reg [2:0]  pass;
    reg [12:0] pass_cycle;
    reg [12:0] period;
    reg        final_pass;
    reg        write_seen;
    reg        write_finish;

    wire equalize = op == OP_EQUALIZE;
    wire [2:0] last_pass = equalize ? 3'd0 : 3'd5;
    wire period_end = pass_cycle == period - 13'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            launch <= 1'b0;
            launch_settings <= 8'd0;
            running <= 1'b0;
            pass <= 3'd0;
            pass_cycle <= 13'd0;
            step_busy <= 1'b0;
            step_done <= 1'b0;
        end else begin
            launch <= 1'b0;
            launch_settings <= 8'd0;
            step_done <= write_finish;
            if (step_start) begin
                launch <= 1'b1;
                launch_settings <= 8'hff;
                running <= 1'b1;
                pass <= 3'd0;
                pass_cycle <= 13'd0;
                step_busy <= 1'b1;
            end else if (running) begin
                pass_cycle <= pass_cycle + 13'd1;
                if (period_end && !launch) begin
                    if (pass == last_pass) begin
                        running <= 1'b0;
                    end else begin
                        launch <= 1'b1;
                        launch_settings <= 8'hff;
                        pass <= pass + 3'd1;
                        pass_cycle <= 13'd0;
                    end
                end
            end
            if (write_finish) begin
                step_busy <= 1'b0;
            end
        end
    end

    // settings of the pass being launched
    reg [2:0] launch_kind;
    reg [1:0] launch_radix;

    always @(*) begin
        case (pass)
            3'd0: launch_kind = KIND_RADIX4;
            3'd1: launch_kind = KIND_SPAN1;
            3'd2: launch_kind = KIND_SPAN3;
            3'd3: launch_kind = KIND_SPAN9;
            3'd4: launch_kind = KIND_RADIX5;
            default: launch_kind = KIND_RADIX7;
        endcase
        if (equalize) begin
            launch_kind = KIND_NATURAL;
        end
        case (pass)
            3'd0: launch_radix = 2'd0;
            3'd4: launch_radix = 2'd2;
            3'd5: launch_radix = 2'd3;
            default: launch_radix = 2'd1;
        endcase
    end

    wire launch_final = pass == last_pass;
    wire launch_estimate = ~equalize & launch_final & (last_op == LAST_ESTIMATE);

    reg [1:0] read_store;
    reg [1:0] write_store;
    reg       zero_active;
    reg       window_active;
    reg       copy_active;
    reg       estimate_active;
    reg       slice_active;
    reg       equalize_active;
    reg [1:0] source;
    reg [1:0] kernel_radix;
    reg       kernel_inverse;
    reg [1:0] kernel_shift;
    reg [9:0] window_limit;
    reg [1:0] pn_even_macro;
    reg [1:0] pn_odd_macro;
    reg       pn_upper;

    always @(posedge clk) begin
        if (!rst_n) begin
            period <= PASS_PERIOD;
            final_pass <= 1'b0;
            zero_active <= 1'b0;
            window_active <= 1'b0;
            copy_active <= 1'b0;
            estimate_active <= 1'b0;
            slice_active <= 1'b0;
            equalize_active <= 1'b0;
            source <= SOURCE_KERNEL;
        end else if (launch_settings[0]) begin
            period <= (equalize | launch_estimate) ? MMSE_PASS_PERIOD : PASS_PERIOD;
            final_pass <= launch_final;
            zero_active <= ~equalize & (pass == 3'd0);
            window_active <= ~equalize & launch_final & (last_op == LAST_WINDOW);
            copy_active <= ~equalize & (pass == 3'd0) & copy;
            estimate_active <= launch_estimate;
            slice_active <= ~equalize & launch_final & (last_op == LAST_SLICE);
            equalize_active <= equalize;
            if (equalize | launch_estimate) begin
                source <= SOURCE_MMSE;
            end else if (launch_final & (last_op == LAST_SLICE)) begin
                source <= SOURCE_SLICER;
            end else begin
                source <= SOURCE_KERNEL;
            end
        end
    end

    // pass shift, zero past the six passes
    reg [1:0] pass_shift;

    always @* begin
        case (pass)
            3'd0: pass_shift = shifts[1:0];
            3'd1: pass_shift = shifts[3:2];
            3'd2: pass_shift = shifts[5:4];
            3'd3: pass_shift = shifts[7:6];
            3'd4: pass_shift = shifts[9:8];
            3'd5: pass_shift = shifts[11:10];
            default: pass_shift = 2'd0;
        endcase
    end

    always @(posedge clk) begin
        if (launch_settings[1]) begin
            read_store <= (equalize | ~pass[0]) ? home : partner;
            write_store <= (equalize | ~pass[0]) ? partner : home;
            kernel_radix <= launch_radix;
            kernel_inverse <= op == OP_IFFT;
            kernel_shift <= pass_shift;
        end
        if (launch_settings[2]) begin
            window_limit <= window;
        end
        if (launch_settings[3]) begin
            pn_even_macro <= (chan == 3'd0 || chan == 3'd3) ? 2'd0 : (chan == 3'd1 || chan == 3'd4) ? 2'd1 : 2'd2;
            pn_odd_macro <= (chan == 3'd0 || chan == 3'd3) ? 2'd1 : (chan == 3'd1 || chan == 3'd4) ? 2'd2 : 2'd0;
            pn_upper <= chan >= 3'd3;
        end
    end

    // From the cycle after a transform pass is launched until the next launch, the kernel has
    // that pass's radix (4, 3, 3, 3, 5, 7 as codes 0, 1, 1, 1, 2, 3), direction and shift.
    kernel_settings_check: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        step_busy && !launch && !equalize |-> kernel_shift == shifts[2 * pass +: 2]
                                             && kernel_inverse == (op == OP_IFFT)
                                             && kernel_radix == (pass == 3'd0 ? 2'd0
                                                               : pass == 3'd4 ? 2'd2
                                                               : pass == 3'd5 ? 2'd3 : 2'd1));

    // index generators
    wire [11:0] read_index [0:1];
    wire        read_active [0:1];
    wire [2:0]  read_position;
    wire [4:0]  read_twiddle;
    wire [11:0] spectrum_index [0:1];
    wire        spectrum_active [0:1];
    wire [11:0] write_index [0:1];
    wire        write_active [0:1];
    wire        spectrum_step;
    wire        write_step;

    fde_xform_index #(
        .WRITE_ORDER (0)
    ) u_read_index (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (launch),
        .kind         (launch_kind),
        .single       (SINGLE),
        .step         (1'b1),
        .lane0_index  (read_index[0]),
        .lane1_index  (read_index[1]),
        .lane0_active (read_active[0]),
        .lane1_active (read_active[1]),
        .position     (read_position),
        .twiddle      (read_twiddle)
    );

    fde_xform_index #(
        .WRITE_ORDER (0)
    ) u_spectrum_index (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (launch & (equalize | launch_estimate)),
        .kind         (equalize ? KIND_NATURAL : KIND_RADIX7),
        .single       (SINGLE),
        .step         (spectrum_step),
        .lane0_index  (spectrum_index[0]),
        .lane1_index  (spectrum_index[1]),
        .lane0_active (spectrum_active[0]),
        .lane1_active (spectrum_active[1]),
        .position     (),
        .twiddle      ()
    );

    fde_xform_index #(
        .WRITE_ORDER (1)
    ) u_write_index (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (launch),
        .kind         (launch_kind),
        .single       (SINGLE),
        .step         (write_step),
        .lane0_index  (write_index[0]),
        .lane1_index  (write_index[1]),
        .lane0_active (write_active[0]),
        .lane1_active (write_active[1]),
        .position     (),
        .twiddle      ()
    );

    // end of the step: the write generator of the final pass has run out
    reg write_was_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_was_active <= 1'b0;
            write_seen <= 1'b0;
            write_finish <= 1'b0;
        end else begin
            write_was_active <= write_active[0];
            write_seen <= write_was_active & ~write_active[0] & final_pass & step_busy;
            write_finish <= write_seen;
        end
    end

    // macro of a store's bank
    function [5:0] macro_mask;
        input [1:0] store;
        input       bank;
        begin
            macro_mask = 6'd1 << {store, bank};
        end
    endfunction

    // per-lane requests
    wire [5:0]  read_request [0:1];
    wire [5:0]  spectrum_request [0:1];
    reg  [5:0]  write_request [0:1];
    reg  [2:0]  pn_request [0:1];
    reg  [10:0] write_word [0:1];
    reg  [10:0] pn_word [0:1];
    reg  [23:0] write_data_select [0:1];
    reg  [11:0] pn_data_select [0:1];
    wire [35:0] lane_result [0:1];
    wire [35:0] copy_data [0:1];
    wire [1:0]  tap_below;
    wire [1:0]  copy_below;
    reg  [215:0] wk_wdata;
    reg  [107:0] pn_wdata;
    wire        lane_next [0:1];
    wire        kernel_ahead [0:1];

    assign write_step = lane_next[0];

    // store A reads of Y: a cycle behind the reads when equalizing, with the kernel's drain
    // when estimating H'
    reg read_active_delayed;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_active_delayed <= 1'b0;
        end else begin
            read_active_delayed <= read_active[0];
        end
    end

    assign spectrum_step = equalize_active ? read_active_delayed : (estimate_active & kernel_ahead[0]);

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            if (lane < LANES) begin : present
                // read requests, from the generator's state
                wire zero_read = zero_active & (read_index[lane] >= zero_limit);
                wire reading = read_active[lane];

                assign read_request[lane] = {6{reading & ~zero_read}} & macro_mask(read_store, read_index[lane][0]);
                assign spectrum_request[lane] = {6{spectrum_step & spectrum_active[lane]}} & macro_mask(2'd0, spectrum_index[lane][0]);

                // read data, registered right after the bank mux
                // The selects of the second rank have a copy for each quarter of the word
                // (bits 8:0, 17:9, 26:18 and 35:27), and the twiddle exponent one for each digit
                // of the kernel's cosine and sine tables.
                reg  [5:0]  read_select_1;
                reg  [23:0] read_select_2;
                reg  [1:0]  spectrum_select_1;
                reg  [7:0]  spectrum_select_2;
                reg         tag_valid_1;
                reg         tag_valid_2;
                reg         point_valid;
                reg  [2:0]  tag_position_1;
                reg  [2:0]  tag_position_2;
                reg  [2:0]  point_position;
                reg  [4:0]  tag_twiddle_1;
                reg  [4:0]  tag_twiddle_2;
                reg  [4:0]  point_twiddle_cos_low;
                reg  [4:0]  point_twiddle_cos_high;
                reg  [4:0]  point_twiddle_sin_low;
                reg  [4:0]  point_twiddle_sin_high;
                reg  [35:0] point_data;
                reg  [3:0]  point_sign;
                reg  [35:0] spectrum_data;
                reg  [35:0] bank_data;
                reg  [35:0] bank_spectrum;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        tag_valid_1 <= 1'b0;
                        tag_valid_2 <= 1'b0;
                        point_valid <= 1'b0;
                    end else begin
                        tag_valid_1 <= reading & ~equalize_active;
                        tag_valid_2 <= tag_valid_1;
                        point_valid <= tag_valid_2;
                    end
                    read_select_1 <= read_request[lane];
                    read_select_2 <= {4{read_select_1}};
                    spectrum_select_1 <= spectrum_request[lane][1:0];
                    spectrum_select_2 <= {4{spectrum_select_1}};
                    tag_position_1 <= read_position;
                    tag_position_2 <= tag_position_1;
                    point_position <= tag_position_2;
                    tag_twiddle_1 <= read_twiddle;
                    tag_twiddle_2 <= tag_twiddle_1;
                    point_twiddle_cos_low <= tag_twiddle_2;
                    point_twiddle_cos_high <= tag_twiddle_2;
                    point_twiddle_sin_low <= tag_twiddle_2;
                    point_twiddle_sin_high <= tag_twiddle_2;
                end

                always @(*) begin
                    bank_data = 36'd0;
                    for (i = 0; i < 6; i = i + 1) begin
                        bank_data[8:0] = bank_data[8:0] | ({9{read_select_2[i]}} & wk_rdata[36 * i +: 9]);
                        bank_data[17:9] = bank_data[17:9] | ({9{read_select_2[6 + i]}} & wk_rdata[36 * i + 9 +: 9]);
                        bank_data[26:18] = bank_data[26:18] | ({9{read_select_2[12 + i]}} & wk_rdata[36 * i + 18 +: 9]);
                        bank_data[35:27] = bank_data[35:27] | ({9{read_select_2[18 + i]}} & wk_rdata[36 * i + 27 +: 9]);
                    end
                    bank_spectrum = 36'd0;
                    for (i = 0; i < 2; i = i + 1) begin
                        bank_spectrum[8:0] = bank_spectrum[8:0] | ({9{spectrum_select_2[i]}} & wk_rdata[36 * i +: 9]);
                        bank_spectrum[17:9] = bank_spectrum[17:9] | ({9{spectrum_select_2[2 + i]}} & wk_rdata[36 * i + 9 +: 9]);
                        bank_spectrum[26:18] = bank_spectrum[26:18] | ({9{spectrum_select_2[4 + i]}} & wk_rdata[36 * i + 18 +: 9]);
                        bank_spectrum[35:27] = bank_spectrum[35:27] | ({9{spectrum_select_2[6 + i]}} & wk_rdata[36 * i + 27 +: 9]);
                    end
                end

                // The floor test of the copy takes the signs from copies of their own, as the
                // signs reach 17 gates each.
                always @(posedge clk) begin
                    point_data <= bank_data;
                    point_sign <= {{2{bank_data[35]}}, {2{bank_data[17]}}};
                    spectrum_data <= bank_spectrum;
                end

                // copy of the CIR to P
                // The first pass of the CIR's transform also writes taps n < L to the channel's
                // P region, below the floor as zero, for the padding rebuild. Taps that did not
                // arrive are read as zero and so written as zero. The requests follow the
                // read by two cycles, so that they are registered with the read data.
                wire       copy_read = copy_active & reading & (read_index[lane] < {2'd0, window_limit});
                reg        copy_1;
                reg        copy_2;
                reg        copy_odd_1;
                reg        copy_odd_2;
                reg [10:0] copy_word_1;
                reg [10:0] copy_word_2;
                wire [1:0] copy_macro = copy_odd_2 ? pn_odd_macro : pn_even_macro;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        copy_1 <= 1'b0;
                        copy_2 <= 1'b0;
                        pn_request[lane] <= 3'd0;
                    end else begin
                        copy_1 <= copy_read;
                        copy_2 <= copy_1;
                        for (i = 0; i < 3; i = i + 1) begin
                            pn_request[lane][i] <= copy_2 & (copy_macro == i[1:0]);
                        end
                    end
                    copy_odd_1 <= read_index[lane][0];
                    copy_odd_2 <= copy_odd_1;
                    copy_word_1 <= {pn_upper, read_index[lane][0], read_index[lane][9:1]};
                    copy_word_2 <= copy_word_1;
                    for (i = 0; i < 12; i = i + 1) begin
                        pn_data_select[lane][i] <= copy_2 & (copy_macro == i % 3);
                    end
                    pn_word[lane] <= copy_word_2;
                end

                assign copy_data[lane] = point_data;

                fde_xform_floor u_copy_floor (
                    .clk    (clk),
                    .load   (launch_settings[4 + 2 * lane +: 2]),
                    .level  (frame_floor),
                    .data   (point_data),
                    .sign   (point_sign),
                    .active (1'b1),
                    .below  (copy_below[lane])
                );

                // equalizing reads of the home store carry a valid of their own
                reg equalize_valid_1;
                reg equalize_valid_2;
                reg equalize_valid;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        equalize_valid_1 <= 1'b0;
                        equalize_valid_2 <= 1'b0;
                        equalize_valid <= 1'b0;
                    end else begin
                        equalize_valid_1 <= reading & equalize_active;
                        equalize_valid_2 <= equalize_valid_1;
                        equalize_valid <= equalize_valid_2;
                    end
                end

                // kernel
                wire        kernel_valid;
                wire        kernel_next;
                wire [35:0] kernel_data;
                wire [3:0]  kernel_sign;

                fde_kernel #(
                    .LANE (lane)
                ) u_kernel (
                    .clk                 (clk),
                    .rst_n               (rst_n),
                    .radix               (kernel_radix),
                    .inverse             (kernel_inverse),
                    .shift               (kernel_shift),
                    .in_valid            (point_valid),
                    .in_position         (point_position),
                    .in_twiddle_cos_low  (point_twiddle_cos_low),
                    .in_twiddle_cos_high (point_twiddle_cos_high),
                    .in_twiddle_sin_low  (point_twiddle_sin_low),
                    .in_twiddle_sin_high (point_twiddle_sin_high),
                    .in_data             (point_data),
                    .out_ahead           (kernel_ahead[lane]),
                    .out_next            (kernel_next),
                    .out_valid           (kernel_valid),
                    .out_data            (kernel_data),
                    .out_sign            (kernel_sign)
                );

                // The window pass writes the kernel's output, so the floor tests that.
                fde_xform_floor u_floor (
                    .clk    (clk),
                    .load   (launch_settings[4 + 2 * lane +: 2]),
                    .level  (frame_floor),
                    .data   (kernel_data),
                    .sign   (kernel_sign),
                    .active (window_active),
                    .below  (tap_below[lane])
                );

                // slicer on the last pass of the IFFT of X
                wire        slicer_valid;
                wire [17:0] slicer_re;
                wire [17:0] slicer_im;
                reg         slicer_next;

                // The slicer's mode has a copy in each lane, as its select reaches 32 gates.
                reg  [1:0]  slicer_qam;

                always @(posedge clk) begin
                    if (step_start) begin
                        slicer_qam <= step_qam;
                    end
                end

                fde_slicer u_slicer (
                    .clk       (clk),
                    .rst_n     (rst_n),
                    .in_valid  (kernel_valid & slice_active),
                    .in_re     (kernel_data[17:0]),
                    .in_im     (kernel_data[35:18]),
                    .qam       (slicer_qam),
                    .out_valid (slicer_valid),
                    .out_re    (slicer_re),
                    .out_im    (slicer_im)
                );

                reg slicer_due;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        slicer_next <= 1'b0;
                        slicer_due <= 1'b0;
                    end else begin
                        slicer_next <= kernel_valid & slice_active;
                        slicer_due <= slicer_next;
                    end
                end

                // equalizer: a = Y from store A, b = the home store (equalize) or the kernel
                // equalize_route has a copy for each quarter of b.
                reg         mmse_valid;
                reg  [35:0] mmse_b;
                reg  [3:0]  equalize_route;
                reg  [31:0] mmse_c_lane;
                wire        mmse_next = equalize_active ? equalize_valid : (estimate_active & kernel_valid);
                wire        mmse_out_valid;
                wire [17:0] mmse_re;
                wire [17:0] mmse_im;
                reg  [MMSE_WAIT-1:0] mmse_wait;
                reg         mmse_due;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        mmse_valid <= 1'b0;
                        mmse_wait <= {MMSE_WAIT{1'b0}};
                    end else begin
                        mmse_valid <= mmse_next;
                        mmse_wait <= {mmse_wait[MMSE_WAIT-2:0], mmse_valid};
                    end
                    equalize_route <= {4{equalize_active}};
                end

                // equalizer clock
                // The equalizer works only in the equalize passes and the estimate pass, about
                // 6% of a slot, so its clock runs from the edge that takes an operand until
                // the edge after its last result. That last edge serves only the equalizer's
                // valid pipeline, which the assertions read, so that it is empty while the
                // clock is stopped. The operand register and the copy of c run on the same
                // clock, since they load only on those edges.
                wire mmse_request = mmse_next | mmse_valid | (|mmse_wait) | mmse_due;
                wire mmse_clk;

                fde_clkgate u_mmse_clkgate (
                    .clk         (clk),
                    .enable      (mmse_request | ~rst_n),
                    .test_enable (test_enable),
                    .gated_clk   (mmse_clk)
                );

                always @(posedge mmse_clk) begin
                    mmse_b[8:0] <= equalize_route[0] ? point_data[8:0] : kernel_data[8:0];
                    mmse_b[17:9] <= equalize_route[1] ? point_data[17:9] : kernel_data[17:9];
                    mmse_b[26:18] <= equalize_route[2] ? point_data[26:18] : kernel_data[26:18];
                    mmse_b[35:27] <= equalize_route[3] ? point_data[35:27] : kernel_data[35:27];
                    mmse_c_lane <= mmse_c;
                end

                // The clock runs only in an equalize or estimate pass, and whenever the
                // equalizer holds an operand or a result in flight. While it is stopped, the
                // equalizer's output valid is low.
                mmse_gate_schedule: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                    test_enable !== 1'b0 || !mmse_request || equalize_active || estimate_active);
                mmse_gate_occupancy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                    test_enable !== 1'b0 || !(mmse_valid || (|mmse_wait) || mmse_due) || mmse_request);
                mmse_gate_rest: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                    test_enable !== 1'b0 || mmse_request || !mmse_out_valid);

                fde_mmse u_mmse (
                    .clk       (mmse_clk),
                    .rst_n     (rst_n),
                    .in_valid  (mmse_valid),
                    .a_re      (spectrum_data[17:0]),
                    .a_im      (spectrum_data[35:18]),
                    .b_re      (mmse_b[17:0]),
                    .b_im      (mmse_b[35:18]),
                    .c         (mmse_c_lane),
                    .out_valid (mmse_out_valid),
                    .out_re    (mmse_re),
                    .out_im    (mmse_im)
                );

                // The write strobes count on the slicer and equalizer latencies of fde_defs.vh,
                // so we check them here.
                always @(posedge clk) begin
                    if (!rst_n) begin
                        mmse_due <= 1'b0;
                    end else begin
                        mmse_due <= mmse_wait[MMSE_WAIT-1];
                    end
                end

                always @(posedge clk) begin
                    if (rst_n && checks_armed) begin
                        assert (slicer_valid == slicer_due);
                        assert (mmse_out_valid == mmse_due);
                    end
                end

                // lane result and its strobe a cycle ahead
                // The source has a copy for each quarter of the result.
                reg [1:0] source_re_low;
                reg [1:0] source_re_high;
                reg [1:0] source_im_low;
                reg [1:0] source_im_high;

                always @(posedge clk) begin
                    source_re_low <= source;
                    source_re_high <= source;
                    source_im_low <= source;
                    source_im_high <= source;
                end

                assign lane_next[lane] = (source == SOURCE_KERNEL) ? kernel_next
                                       : (source == SOURCE_SLICER) ? slicer_next
                                       : mmse_wait[MMSE_WAIT-1];

                assign lane_result[lane][8:0] = (source_re_low == SOURCE_KERNEL) ? kernel_data[8:0]
                                              : (source_re_low == SOURCE_SLICER) ? slicer_re[8:0] : mmse_re[8:0];
                assign lane_result[lane][17:9] = (source_re_high == SOURCE_KERNEL) ? kernel_data[17:9]
                                               : (source_re_high == SOURCE_SLICER) ? slicer_re[17:9] : mmse_re[17:9];
                assign lane_result[lane][26:18] = (source_im_low == SOURCE_KERNEL) ? kernel_data[26:18]
                                                : (source_im_low == SOURCE_SLICER) ? slicer_im[8:0] : mmse_im[8:0];
                assign lane_result[lane][35:27] = (source_im_high == SOURCE_KERNEL) ? kernel_data[35:27]
                                                : (source_im_high == SOURCE_SLICER) ? slicer_im[17:9] : mmse_im[17:9];

                // write requests, registered a cycle ahead of the data
                // The data selects have a copy for each quarter of the word, as the read selects.
                wire writing = lane_next[lane] & write_active[lane];
                wire window_zero = window_active & (write_index[lane] >= {2'd0, window_limit});

                always @(posedge clk) begin
                    if (!rst_n) begin
                        write_request[lane] <= 6'd0;
                    end else begin
                        write_request[lane] <= {6{writing}} & macro_mask(write_store, write_index[lane][0]);
                    end
                    write_data_select[lane] <= {4{{6{writing & ~window_zero}} & macro_mask(write_store, write_index[lane][0])}};
                    write_word[lane] <= write_index[lane][11:1];
                end
            end else begin : absent
                assign lane_result[lane] = 36'd0;
                assign copy_data[lane] = 36'd0;
                assign tap_below[lane] = 1'b0;
                assign copy_below[lane] = 1'b0;
                assign lane_next[lane] = 1'b0;
                assign kernel_ahead[lane] = 1'b0;

                assign read_request[lane] = 6'd0;
                assign spectrum_request[lane] = 6'd0;

                always @(posedge clk) begin
                    write_request[lane] <= 6'd0;
                    pn_request[lane] <= 3'd0;
                    write_data_select[lane] <= 24'd0;
                    pn_data_select[lane] <= 12'd0;
                    write_word[lane] <= 11'd0;
                    pn_word[lane] <= 11'd0;
                end
            end
        end
    endgenerate

    // store request registers
    // Only the enables take the reset; addresses and data follow from requests that are
    // already low one cycle into reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            wk_ce <= 6'd0;
            wk_we <= 6'd0;
            pn_ce <= 3'd0;
            pn_we <= 3'd0;
        end else begin
            for (i = 0; i < 6; i = i + 1) begin
                wk_ce[i] <= read_request[0][i] | read_request[1][i] | spectrum_request[0][i] | spectrum_request[1][i]
                          | write_request[0][i] | write_request[1][i];
                wk_we[i] <= write_request[0][i] | write_request[1][i];
            end
            for (i = 0; i < 3; i = i + 1) begin
                pn_ce[i] <= pn_request[0][i] | pn_request[1][i];
                pn_we[i] <= pn_request[0][i] | pn_request[1][i];
            end
        end
        for (i = 0; i < 6; i = i + 1) begin
            wk_addr[11 * i +: 11] <= ({11{read_request[0][i]}} & read_index[0][11:1])
                                   | ({11{read_request[1][i]}} & read_index[1][11:1])
                                   | ({11{spectrum_request[0][i]}} & spectrum_index[0][11:1])
                                   | ({11{spectrum_request[1][i]}} & spectrum_index[1][11:1])
                                   | ({11{write_request[0][i]}} & write_word[0])
                                   | ({11{write_request[1][i]}} & write_word[1]);
            wk_wdata[36 * i +: 9] <= ({9{write_data_select[0][i]}} & lane_result[0][8:0])
                                   | ({9{write_data_select[1][i]}} & lane_result[1][8:0]);
            wk_wdata[36 * i + 9 +: 9] <= ({9{write_data_select[0][6 + i]}} & lane_result[0][17:9])
                                       | ({9{write_data_select[1][6 + i]}} & lane_result[1][17:9]);
            wk_wdata[36 * i + 18 +: 9] <= ({9{write_data_select[0][12 + i]}} & lane_result[0][26:18])
                                        | ({9{write_data_select[1][12 + i]}} & lane_result[1][26:18]);
            wk_wdata[36 * i + 27 +: 9] <= ({9{write_data_select[0][18 + i]}} & lane_result[0][35:27])
                                        | ({9{write_data_select[1][18 + i]}} & lane_result[1][35:27]);
        end
        for (i = 0; i < 3; i = i + 1) begin
            pn_addr[11 * i +: 11] <= ({11{pn_request[0][i]}} & pn_word[0])
                                   | ({11{pn_request[1][i]}} & pn_word[1]);
            pn_wdata[36 * i +: 9] <= ({9{pn_data_select[0][i]}} & copy_data[0][8:0])
                                   | ({9{pn_data_select[1][i]}} & copy_data[1][8:0]);
            pn_wdata[36 * i + 9 +: 9] <= ({9{pn_data_select[0][3 + i]}} & copy_data[0][17:9])
                                       | ({9{pn_data_select[1][3 + i]}} & copy_data[1][17:9]);
            pn_wdata[36 * i + 18 +: 9] <= ({9{pn_data_select[0][6 + i]}} & copy_data[0][26:18])
                                        | ({9{pn_data_select[1][6 + i]}} & copy_data[1][26:18]);
            pn_wdata[36 * i + 27 +: 9] <= ({9{pn_data_select[0][9 + i]}} & copy_data[0][35:27])
                                        | ({9{pn_data_select[1][9 + i]}} & copy_data[1][35:27]);
        end
    end

    // tap floor
    // A tap of the window pass below the floor goes to store B as zero, and so does a tap of
    // the CIR's copy to P. The clear of each quarter word is registered with the write data,
    // so that the floor test has a whole cycle from the kernel's output or the read data.
    reg [23:0] write_keep;
    reg [11:0] pn_keep;

    always @(posedge clk) begin
        write_keep <= ~(({24{tap_below[0]}} & write_data_select[0]) | ({24{tap_below[1]}} & write_data_select[1]));
        pn_keep <= ~(({12{copy_below[0]}} & pn_data_select[0]) | ({12{copy_below[1]}} & pn_data_select[1]));
    end

    genvar quarter;
    genvar macro;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : keep_quarters
            for (macro = 0; macro < 6; macro = macro + 1) begin : keep_wk
                assign wk_data[36 * macro + 9 * quarter +: 9] = wk_wdata[36 * macro + 9 * quarter +: 9]
                                                             & {9{write_keep[6 * quarter + macro]}};
            end
            for (macro = 0; macro < 3; macro = macro + 1) begin : keep_pn
                assign pn_data[36 * macro + 9 * quarter +: 9] = pn_wdata[36 * macro + 9 * quarter +: 9]
                                                             & {9{pn_keep[3 * quarter + macro]}};
            end
        end
    endgenerate

    // no macro gets two requests in one cycle
    reg [5:0] macro_requests [0:5];
    reg [1:0] pn_requests [0:2];

    always @(*) begin
        for (i = 0; i < 6; i = i + 1) begin
            macro_requests[i] = {read_request[0][i], read_request[1][i], spectrum_request[0][i], spectrum_request[1][i],
                                 write_request[0][i], write_request[1][i]};
        end
        for (i = 0; i < 3; i = i + 1) begin
            pn_requests[i] = {pn_request[0][i], pn_request[1][i]};
        end
    end

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            for (i = 0; i < 6; i = i + 1) begin
                assert ((macro_requests[i] & (macro_requests[i] - 6'd1)) == 6'd0);
            end
            for (i = 0; i < 3; i = i + 1) begin
                assert (pn_requests[i] != 2'b11);
            end
        end
    end

endmodule
