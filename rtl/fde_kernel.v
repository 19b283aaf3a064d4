// One lane of the transform engine: a serial small-DFT engine for radix 3, 4, 5 and 7.
// Points arrive one a cycle, and in the odd radices the pairs (m, R - m) come first and point 0
// last, so that each pair's sum and difference are multiplied once by the cosines and sines of
// all outputs and accumulated. Radix-4 points and point 0 pass the multipliers times 4096, and
// in radix-3 passes two multiplier pairs apply the twiddles first. Finished sums leave one a
// cycle, rounded, the first straight from the accumulators and the rest through a drain
// register, while the next butterfly accumulates.
module fde_kernel #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  radix,
    input  wire        inverse,
    input  wire [1:0]  shift,
    input  wire        in_valid,
    input  wire [2:0]  in_position,
    input  wire [4:0]  in_twiddle_cos_low,
    input  wire [4:0]  in_twiddle_cos_high,
    input  wire [4:0]  in_twiddle_sin_low,
    input  wire [4:0]  in_twiddle_sin_high,
    input  wire [35:0] in_data,
    output wire        out_ahead,
    output wire        out_next,
    output reg         out_valid,
    output reg  [35:0] out_data,
    output reg  [3:0]  out_sign
);

    localparam [1:0] RADIX4 = 2'd0;
    localparam [1:0] RADIX3 = 2'd1;
    localparam [1:0] RADIX5 = 2'd2;
    localparam [1:0] RADIX7 = 2'd3;

    integer i;

    // rs(v, 12, 18) of a twiddled part
    function [17:0] round_twiddle;
        input [31:0] value;
        reg   [20:0] rounded;
        begin
            rounded = {value[31], value[31:12]} + {20'd0, value[11] & ((|value[10:0]) | ~value[31])};
            if (rounded[20:17] != {4{rounded[20]}}) begin
                round_twiddle = {rounded[20], {17{~rounded[20]}}};
            end else begin
                round_twiddle = rounded[17:0];
            end
        end
    endfunction

    // first half of rs(v, 12 + shift, 18): the shifted value and its rounding increment
    function [22:0] align_output;
        input [33:0] value;
        input [1:0]  amount;
        reg   [21:0] kept;
        reg          guard;
        reg          sticky;
        begin
            case (amount)
                2'd0: begin
                    kept = value[33:12];
                    guard = value[11];
                    sticky = |value[10:0];
                end
                2'd1: begin
                    kept = {value[33], value[33:13]};
                    guard = value[12];
                    sticky = |value[11:0];
                end
                2'd2: begin
                    kept = {{2{value[33]}}, value[33:14]};
                    guard = value[13];
                    sticky = |value[12:0];
                end
                default: begin
                    kept = {{3{value[33]}}, value[33:15]};
                    guard = value[14];
                    sticky = |value[13:0];
                end
            endcase
            align_output = {guard & (sticky | ~value[33]), kept};
        end
    endfunction

    // rounding word of a part: the low 18 bits of the kept value, the increment (bit 18), the
    // carry into bit 9 (19), and over (21:20) and under (23:22) flags for each half
    // The rounded value is over the range when kept >= 2^17 - increment, and under it when
    // kept < -2^17. Kept = -2^17 - 1 with an increment rounds into range, to -2^17, which is
    // also the saturated value, so the under flag can ignore the increment.
    function [23:0] round_word;
        input [22:0] aligned;
        reg          over;
        reg          under;
        reg          carry;
        begin
            over = ~aligned[21] & ((|aligned[20:17]) | (aligned[22] & (&aligned[16:0])));
            under = aligned[21] & ~(&aligned[20:17]);
            carry = aligned[22] & (&aligned[8:0]);
            round_word = {under, under, over, over, carry, aligned[22], aligned[17:0]};
        end
    endfunction

    // second half: increment each half of the kept 18 bits, or saturate by the range flags
    function [17:0] finish_output;
        input [23:0] word;
        reg   [8:0]  lower;
        reg   [8:0]  upper;
        begin
            lower = word[8:0] + {8'd0, word[18]};
            upper = word[17:9] + {8'd0, word[19]};
            if (word[20]) begin
                finish_output[8:0] = 9'h1ff;
            end else if (word[22]) begin
                finish_output[8:0] = 9'h000;
            end else begin
                finish_output[8:0] = lower;
            end
            if (word[21]) begin
                finish_output[17:9] = 9'h0ff;
            end else if (word[23]) begin
                finish_output[17:9] = 9'h100;
            end else begin
                finish_output[17:9] = upper;
            end
        end
    endfunction

    // operand times a 7-bit digit of a constant, as three products at bits 7 and 13 of the
    // operand, each with its own copy of the digit
    function signed [25:0] split_product;
        input signed [18:0] operand;
        input signed [7:0]  digit_bottom;
        input signed [7:0]  digit_middle;
        input signed [7:0]  digit_top;
        begin
            split_product = $signed({1'b0, operand[6:0]}) * digit_bottom
                          + ($signed({1'b0, operand[12:7]}) * digit_middle <<< 7)
                          + ($signed(operand[18:13]) * digit_top <<< 13);
        end
    endfunction

    // pass settings
    // The wide selects are copied so that no copy drives more than about 24 loads after
    // placement: twiddle_route has one bit per quarter of an operand and per constant digit,
    // point_route one per third of a part, and inverse_control one per quarter of each
    // twiddled part and one for the negate flags.
    reg [1:0]  radix_control;
    reg [23:0] twiddle_route;
    reg [5:0]  point_route;
    reg [8:0]  inverse_control;
    reg [1:0]  shift_re_low;
    reg [1:0]  shift_re_middle;
    reg [1:0]  shift_re_high;
    reg [1:0]  shift_im_low;
    reg [1:0]  shift_im_middle;
    reg [1:0]  shift_im_high;

    always @(posedge clk) begin
        radix_control <= radix;
        twiddle_route <= {24{radix == RADIX3}};
        point_route <= {6{radix == RADIX3}};
        inverse_control <= {9{inverse}};
        shift_re_low <= shift;
        shift_re_middle <= shift;
        shift_re_high <= shift;
        shift_im_low <= shift;
        shift_im_middle <= shift;
        shift_im_high <= shift;
    end

    wire odd_radix = radix_control != RADIX4;

    reg [2:0] last_position;

    always @(*) begin
        case (radix_control)
            RADIX4: last_position = 3'd3;
            RADIX3: last_position = 3'd2;
            RADIX5: last_position = 3'd4;
            RADIX7: last_position = 3'd6;
            default: last_position = 3'd6;
        endcase
    end

    wire signed [17:0] in_re = in_data[17:0];
    wire signed [17:0] in_im = in_data[35:18];

    // twiddle constants of the arriving point
    // Each digit of each table has its own copy of the exponent.
    wire signed [13:0] cosine_low;
    wire signed [13:0] cosine_high;
    wire signed [13:0] sine_low;
    wire signed [13:0] sine_high;

    fde_twiddle u_twiddle_cos_low (
        .exponent (in_twiddle_cos_low),
        .cosine   (cosine_low),
        .sine     ()
    );

    fde_twiddle u_twiddle_cos_high (
        .exponent (in_twiddle_cos_high),
        .cosine   (cosine_high),
        .sine     ()
    );

    wire signed [13:0] twiddle_cos = {cosine_high[13:7], cosine_low[6:0]};

    fde_twiddle u_twiddle_sin_low (
        .exponent (in_twiddle_sin_low),
        .cosine   (),
        .sine     (sine_low)
    );

    fde_twiddle u_twiddle_sin_high (
        .exponent (in_twiddle_sin_high),
        .cosine   (),
        .sine     (sine_high)
    );

    wire signed [13:0] twiddle_sin = {sine_high[13:7], sine_low[6:0]};

    // twiddle tags
    reg       twiddle1_valid;
    reg [2:0] twiddle1_position;
    reg       twiddle2_valid;
    reg [2:0] twiddle2_position;
    reg       twiddle3_valid;
    reg [2:0] twiddle3_position;

    always @(posedge clk) begin
        if (!rst_n) begin
            twiddle1_valid <= 1'b0;
            twiddle2_valid <= 1'b0;
            twiddle3_valid <= 1'b0;
        end else begin
            twiddle1_valid <= in_valid & (radix_control == RADIX3);
            twiddle2_valid <= twiddle1_valid;
            twiddle3_valid <= twiddle2_valid;
        end
        twiddle1_position <= in_position;
        twiddle2_position <= twiddle1_position;
        twiddle3_position <= twiddle2_position;
    end

    // point at the pair stage, twiddled in radix-3 passes
    reg               point_valid;
    reg        [2:0]  point_position;
    reg        [2:0]  operand_position;
    reg        [3:0]  turn_position;
    reg signed [17:0] point_re;
    reg signed [17:0] point_im;
    reg signed [31:0] twiddled_re;
    reg signed [31:0] twiddled_im;

    wire [17:0] rounded_re = round_twiddle(twiddled_re);
    wire [17:0] rounded_im = round_twiddle(twiddled_im);

    always @(posedge clk) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else if (radix_control == RADIX3) begin
            point_valid <= twiddle3_valid;
        end else begin
            point_valid <= in_valid;
        end
        point_position <= (radix_control == RADIX3) ? twiddle3_position : in_position;
        operand_position <= (radix_control == RADIX3) ? twiddle3_position : in_position;
        turn_position <= {4{(radix_control == RADIX3) ? twiddle3_position[0] : in_position[0]}};
        point_re[5:0] <= point_route[0] ? rounded_re[5:0] : in_re[5:0];
        point_re[11:6] <= point_route[1] ? rounded_re[11:6] : in_re[11:6];
        point_re[17:12] <= point_route[2] ? rounded_re[17:12] : in_re[17:12];
        point_im[5:0] <= point_route[3] ? rounded_im[5:0] : in_im[5:0];
        point_im[11:6] <= point_route[4] ? rounded_im[11:6] : in_im[11:6];
        point_im[17:12] <= point_route[5] ? rounded_im[17:12] : in_im[17:12];
    end

    // pair stage
    // At an odd position the held point and the new one give u = a + b and v = a - b; u goes
    // to the multipliers at once and v, with its parts swapped, a cycle later. Point 0 follows
    // in the one free slot of the butterfly, times 4096, and so does every radix-4 point.
    wire point_odd = point_valid & odd_radix & point_position[0];
    wire point_hold = point_valid & odd_radix & ~point_position[0] & (point_position != last_position);
    wire point_zero = point_valid & odd_radix & (point_position == last_position);
    wire point_radix4 = point_valid & ~odd_radix;
    wire [1:0] point_pair = point_position[2:1] + 2'd1;

    reg signed [17:0] held_re;
    reg signed [17:0] held_im;
    reg signed [17:0] zero_re;
    reg signed [17:0] zero_im;
    reg signed [18:0] difference_re;
    reg signed [18:0] difference_im;

    wire signed [18:0] sum_re = held_re + point_re;
    wire signed [18:0] sum_im = held_im + point_im;

    always @(posedge clk) begin
        if (point_hold) begin
            held_re <= point_re;
            held_im <= point_im;
        end
        if (point_zero) begin
            zero_re <= point_re;
            zero_im <= point_im;
        end
        if (point_odd) begin
            difference_re <= held_re - point_re;
            difference_im <= held_im - point_im;
        end
    end

    // radix 4: pair 1 makes outputs LANE and LANE + 2, pair 2 the other two
    // Output k + 2 takes point m as output k does, times (-1)^m, and output k turns point m
    // by m k quarter turns of -j d.
    wire [1:0] radix4_point = (LANE == 0) ? point_position[1:0] : point_position[1:0] ^ 2'd1;
    wire [1:0] radix4_turn1 = (LANE == 0) ? 2'd0 : radix4_point;
    wire [1:0] radix4_turn2 = (LANE == 0) ? radix4_point : 2'd0;

    // slot tags: A carries u and the cosines, B carries v and the sines, Z point 0, F a
    // radix-4 point
    // The constant selects take their own copy of slot_a, and the operand muxes one for each
    // of re and im.
    reg       slot_a;
    reg [1:0] operand_slot_a;
    reg       constant_slot_a;
    reg       slot_b;
    reg       slot_z;
    reg       slot_f;
    reg [1:0] slot_pair;
    reg [1:0] slot_position;
    reg [1:0] slot_turn1;
    reg [1:0] slot_turn2;
    reg       slot_odd_point;
    reg       zero_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_a <= 1'b0;
            operand_slot_a <= 2'b00;
            constant_slot_a <= 1'b0;
            slot_b <= 1'b0;
            slot_z <= 1'b0;
            slot_f <= 1'b0;
            zero_ready <= 1'b0;
        end else begin
            slot_a <= point_odd;
            operand_slot_a <= {2{point_odd}};
            constant_slot_a <= point_odd;
            slot_b <= slot_a;
            slot_z <= zero_ready;
            slot_f <= point_radix4;
            zero_ready <= point_zero;
        end
        slot_pair <= point_pair;
        slot_position <= point_position[1:0];
        slot_turn1 <= radix4_turn1;
        slot_turn2 <= radix4_turn2;
        slot_odd_point <= radix4_point[0];
    end

    // multiplier constants
    wire signed [13:0] dft1_cos;
    wire signed [13:0] dft1_sin;
    wire signed [13:0] dft2_cos;
    wire signed [13:0] dft2_sin;
    wire signed [13:0] dft3_cos;
    wire signed [13:0] dft3_sin;

    // The constants and operands decode their own copy of the position, and the radix-4
    // turns of the operands copies of its bit 0, one for each half of each part (bits 9:0
    // and 18:10).
    wire operand_odd = point_valid & odd_radix & operand_position[0];
    wire [1:0] operand_pair = operand_position[2:1] + 2'd1;
    wire [3:0] operand_point = (LANE == 0) ? turn_position : ~turn_position;
    wire [3:0] operand_turn1 = (LANE == 0) ? 4'd0 : operand_point;
    wire [3:0] operand_turn2 = (LANE == 0) ? operand_point : 4'd0;

    wire [1:0] constant_pair = operand_odd ? operand_pair : slot_pair;

    fde_kernel_constant #(
        .MULTIPLIER (1)
    ) u_constant1 (
        .radix  (radix_control),
        .pair   (constant_pair),
        .cosine (dft1_cos),
        .sine   (dft1_sin)
    );

    fde_kernel_constant #(
        .MULTIPLIER (2)
    ) u_constant2 (
        .radix  (radix_control),
        .pair   (constant_pair),
        .cosine (dft2_cos),
        .sine   (dft2_sin)
    );

    fde_kernel_constant #(
        .MULTIPLIER (3)
    ) u_constant3 (
        .radix  (radix_control),
        .pair   (constant_pair),
        .cosine (dft3_cos),
        .sine   (dft3_sin)
    );

    // operands
    // Multiplier pair j takes (re, im) of its operand times one constant, which is the same
    // for re and im. In radix-3 passes pairs 2 and 3 take the arriving point, as (re, im) and
    // (im, re), times the twiddle cosine and sine. Products 0 to 5 are 1 re, 1 im, 2 re, 2 im,
    // 3 re and 3 im.
    localparam signed [13:0] UNIT = 14'sd4096;

    wire signed [18:0] point_wide_re = {point_re[17], point_re};
    wire signed [18:0] point_wide_im = {point_im[17], point_im};
    wire signed [18:0] zero_wide_re = {zero_re[17], zero_re};
    wire signed [18:0] zero_wide_im = {zero_im[17], zero_im};
    wire signed [18:0] in_wide_re = {in_re[17], in_re};
    wire signed [18:0] in_wide_im = {in_im[17], in_im};

    reg signed [18:0] pair_operand_re;
    reg signed [18:0] pair_operand_im;

    always @(*) begin
        if (operand_odd) begin
            pair_operand_re = sum_re;
        end else if (operand_slot_a[0]) begin
            pair_operand_re = difference_im;
        end else begin
            pair_operand_re = zero_wide_re;
        end
        if (operand_odd) begin
            pair_operand_im = sum_im;
        end else if (operand_slot_a[1]) begin
            pair_operand_im = difference_re;
        end else begin
            pair_operand_im = zero_wide_im;
        end
    end

    wire odd_constant = operand_odd | constant_slot_a | zero_ready;
    wire signed [13:0] pair_constant1 = operand_odd ? dft1_cos : constant_slot_a ? dft1_sin : UNIT;
    wire signed [13:0] pair_constant2 = operand_odd ? dft2_cos : constant_slot_a ? dft2_sin : UNIT;
    wire signed [13:0] pair_constant3 = operand_odd ? dft3_cos : constant_slot_a ? dft3_sin : UNIT;

    wire signed [18:0] radix4_operand1_re;
    wire signed [18:0] radix4_operand1_im;
    wire signed [18:0] radix4_operand2_re;
    wire signed [18:0] radix4_operand2_im;

    assign radix4_operand1_re[9:0] = operand_turn1[0] ? point_wide_im[9:0] : point_wide_re[9:0];
    assign radix4_operand1_re[18:10] = operand_turn1[1] ? point_wide_im[18:10] : point_wide_re[18:10];
    assign radix4_operand1_im[9:0] = operand_turn1[2] ? point_wide_re[9:0] : point_wide_im[9:0];
    assign radix4_operand1_im[18:10] = operand_turn1[3] ? point_wide_re[18:10] : point_wide_im[18:10];
    assign radix4_operand2_re[9:0] = operand_turn2[0] ? point_wide_im[9:0] : point_wide_re[9:0];
    assign radix4_operand2_re[18:10] = operand_turn2[1] ? point_wide_im[18:10] : point_wide_re[18:10];
    assign radix4_operand2_im[9:0] = operand_turn2[2] ? point_wide_re[9:0] : point_wide_im[9:0];
    assign radix4_operand2_im[18:10] = operand_turn2[3] ? point_wide_re[18:10] : point_wide_im[18:10];

    wire signed [18:0] butterfly_operand2_re = odd_radix ? pair_operand_re : radix4_operand2_re;
    wire signed [18:0] butterfly_operand2_im = odd_radix ? pair_operand_im : radix4_operand2_im;
    wire signed [13:0] butterfly_constant1 = odd_constant ? pair_constant1 : UNIT;
    wire signed [13:0] butterfly_constant2 = odd_constant ? pair_constant2 : UNIT;

    wire signed [18:0] operand_next [0:5];
    wire signed [13:0] constant_next [0:5];

    assign operand_next[0] = odd_radix ? pair_operand_re : radix4_operand1_re;
    assign operand_next[1] = odd_radix ? pair_operand_im : radix4_operand1_im;
    assign constant_next[0] = butterfly_constant1;
    assign constant_next[1] = butterfly_constant1;

    assign operand_next[2][4:0] = twiddle_route[0] ? in_wide_re[4:0] : butterfly_operand2_re[4:0];
    assign operand_next[2][9:5] = twiddle_route[1] ? in_wide_re[9:5] : butterfly_operand2_re[9:5];
    assign operand_next[2][14:10] = twiddle_route[2] ? in_wide_re[14:10] : butterfly_operand2_re[14:10];
    assign operand_next[2][18:15] = twiddle_route[3] ? in_wide_re[18:15] : butterfly_operand2_re[18:15];
    assign operand_next[3][4:0] = twiddle_route[4] ? in_wide_im[4:0] : butterfly_operand2_im[4:0];
    assign operand_next[3][9:5] = twiddle_route[5] ? in_wide_im[9:5] : butterfly_operand2_im[9:5];
    assign operand_next[3][14:10] = twiddle_route[6] ? in_wide_im[14:10] : butterfly_operand2_im[14:10];
    assign operand_next[3][18:15] = twiddle_route[7] ? in_wide_im[18:15] : butterfly_operand2_im[18:15];
    assign constant_next[2][6:0] = twiddle_route[16] ? twiddle_cos[6:0] : butterfly_constant2[6:0];
    assign constant_next[2][13:7] = twiddle_route[17] ? twiddle_cos[13:7] : butterfly_constant2[13:7];
    assign constant_next[3][6:0] = twiddle_route[18] ? twiddle_cos[6:0] : butterfly_constant2[6:0];
    assign constant_next[3][13:7] = twiddle_route[19] ? twiddle_cos[13:7] : butterfly_constant2[13:7];

    assign operand_next[4][4:0] = twiddle_route[8] ? in_wide_im[4:0] : pair_operand_re[4:0];
    assign operand_next[4][9:5] = twiddle_route[9] ? in_wide_im[9:5] : pair_operand_re[9:5];
    assign operand_next[4][14:10] = twiddle_route[10] ? in_wide_im[14:10] : pair_operand_re[14:10];
    assign operand_next[4][18:15] = twiddle_route[11] ? in_wide_im[18:15] : pair_operand_re[18:15];
    assign operand_next[5][4:0] = twiddle_route[12] ? in_wide_re[4:0] : pair_operand_im[4:0];
    assign operand_next[5][9:5] = twiddle_route[13] ? in_wide_re[9:5] : pair_operand_im[9:5];
    assign operand_next[5][14:10] = twiddle_route[14] ? in_wide_re[14:10] : pair_operand_im[14:10];
    assign operand_next[5][18:15] = twiddle_route[15] ? in_wide_re[18:15] : pair_operand_im[18:15];
    assign constant_next[4][6:0] = twiddle_route[20] ? twiddle_sin[6:0] : pair_constant3[6:0];
    assign constant_next[4][13:7] = twiddle_route[21] ? twiddle_sin[13:7] : pair_constant3[13:7];
    assign constant_next[5][6:0] = twiddle_route[22] ? twiddle_sin[6:0] : pair_constant3[6:0];
    assign constant_next[5][13:7] = twiddle_route[23] ? twiddle_sin[13:7] : pair_constant3[13:7];

    // operand registers
    // Every operand has a copy for each digit of its constant, and every constant a copy for
    // each third of its operand (bits 6:0, 12:7 and 18:13), so that no flop drives a whole
    // product.
    reg signed [18:0] operand_high [0:5];
    reg signed [18:0] operand_low [0:5];
    reg signed [13:0] constant_bottom [0:5];
    reg signed [13:0] constant_middle [0:5];
    reg signed [13:0] constant_top [0:5];

    always @(posedge clk) begin
        for (i = 0; i < 6; i = i + 1) begin
            operand_high[i] <= operand_next[i];
            operand_low[i] <= operand_next[i];
            constant_bottom[i] <= constant_next[i];
            constant_middle[i] <= constant_next[i];
            constant_top[i] <= constant_next[i];
        end
    end

    // multipliers, first rank
    // Each product is split at bit 7 of the constant; the halves are added in the next rank.
    reg signed [25:0] product_high [0:5];
    reg signed [25:0] product_low [0:5];

    always @(posedge clk) begin
        for (i = 0; i < 6; i = i + 1) begin
            product_high[i] <= split_product(operand_high[i], {constant_bottom[i][13], constant_bottom[i][13:7]},
                                             {constant_middle[i][13], constant_middle[i][13:7]},
                                             {constant_top[i][13], constant_top[i][13:7]});
            product_low[i] <= split_product(operand_low[i], {1'b0, constant_bottom[i][6:0]},
                                            {1'b0, constant_middle[i][6:0]}, {1'b0, constant_top[i][6:0]});
        end
    end

    // twiddle sums: re = xr C + d xi S and im = xi C - d xr S
    wire signed [31:0] twiddle_cos_re = {product_high[2][24:0], 7'd0} + {{6{product_low[2][25]}}, product_low[2]};
    wire signed [31:0] twiddle_cos_im = {product_high[3][24:0], 7'd0} + {{6{product_low[3][25]}}, product_low[3]};
    wire signed [31:0] twiddle_sin_re = {product_high[4][24:0], 7'd0} + {{6{product_low[4][25]}}, product_low[4]};
    wire signed [31:0] twiddle_sin_im = {product_high[5][24:0], 7'd0} + {{6{product_low[5][25]}}, product_low[5]};

    // The sine term is negated as its complement plus one, so that each quarter of it takes
    // its own copy of the direction.
    wire [31:0] sine_term_re;
    wire [31:0] sine_term_im;

    assign sine_term_re[7:0] = twiddle_sin_re[7:0] ^ {8{inverse_control[0]}};
    assign sine_term_re[15:8] = twiddle_sin_re[15:8] ^ {8{inverse_control[1]}};
    assign sine_term_re[23:16] = twiddle_sin_re[23:16] ^ {8{inverse_control[2]}};
    assign sine_term_re[31:24] = twiddle_sin_re[31:24] ^ {8{inverse_control[3]}};
    assign sine_term_im[7:0] = twiddle_sin_im[7:0] ^ {8{~inverse_control[4]}};
    assign sine_term_im[15:8] = twiddle_sin_im[15:8] ^ {8{~inverse_control[5]}};
    assign sine_term_im[23:16] = twiddle_sin_im[23:16] ^ {8{~inverse_control[6]}};
    assign sine_term_im[31:24] = twiddle_sin_im[31:24] ^ {8{~inverse_control[7]}};

    always @(posedge clk) begin
        twiddled_re <= twiddle_cos_re + sine_term_re + {31'd0, inverse_control[0]};
        twiddled_im <= twiddle_cos_im + sine_term_im + {31'd0, ~inverse_control[4]};
    end

    // accumulator control, one rank ahead of the sums
    // Sums 0 to 11 are P1, M1, P2, M2, P3, M3, re and im each, where P and M take the same
    // product with their own signs. control_first has a copy for each half of its sum,
    // control_negate one for each quarter of each of the sum's two products (bits 6:0, 13:7,
    // 19:14 and 25:20). control_snapshot is asserted with the last product of a butterfly, and
    // control_load a cycle later, when the accumulators hold the finished sums. Each has a copy
    // for each fifth of a drain word that it loads (bits 6:0, 13:7, 20:14, 27:21 and 33:28).
    // control_snapshot also has one for the drain count and control_direct and two for
    // control_load. control_direct, which points the align rank at the accumulators, has one
    // for each quarter of a part (bits 8:0, 16:9, 25:17 and 33:26).
    reg [23:0] control_first;
    reg [95:0] control_negate;
    reg [12:0] control_snapshot;
    reg [49:0] control_load;
    reg [7:0]  control_direct;
    reg [3:0]  drain1_pair2;
    reg [3:0]  drain2_output0;
    reg [1:0]  drain2_pair1;
    reg [3:0]  drain4_output0;

    // sign of a radix-4 term: q quarter turns of -j d, then (-1)^m for the M sums
    function negate_turn;
        input [1:0] turn;
        input       imaginary;
        input       inverse_sign;
        begin
            case (turn)
                2'd1: negate_turn = inverse_sign ^ imaginary;
                2'd2: negate_turn = 1'b1;
                2'd3: negate_turn = ~inverse_sign ^ imaginary;
                default: negate_turn = 1'b0;
            endcase
        end
    endfunction

    reg [11:0] negate_next;

    always @(*) begin
        for (i = 0; i < 12; i = i + 1) begin
            if (slot_f) begin
                negate_next[i] = negate_turn(((i / 4) == 0) ? slot_turn1 : slot_turn2, i % 2 == 1,
                                             inverse_control[8])
                               ^ (((i / 2) % 2 == 1) & slot_odd_point);
            end else begin
                // B products: P.re +d, M.re -d, P.im -d, M.im +d
                negate_next[i] = slot_b & (inverse_control[8] ^ ((i / 2) % 2 == 1) ^ (i % 2 == 1));
            end
        end
    end

    wire first_next = (slot_a & (slot_pair == 2'd1)) | (slot_f & (slot_position == 2'd0));

    always @(posedge clk) begin
        if (!rst_n) begin
            control_snapshot <= 13'd0;
            control_load <= 50'd0;
            control_direct <= 8'd0;
        end else begin
            control_snapshot <= {13{slot_z | (slot_f & (slot_position == 2'd3))}};
            control_load <= {{25{control_snapshot[12]}}, {25{control_snapshot[11]}}};
            control_direct <= {8{control_snapshot[10]}};
        end
        control_first <= {24{first_next}};
        control_negate <= {{8{negate_next[11]}}, {8{negate_next[10]}}, {8{negate_next[9]}}, {8{negate_next[8]}},
                           {8{negate_next[7]}}, {8{negate_next[6]}}, {8{negate_next[5]}}, {8{negate_next[4]}},
                           {8{negate_next[3]}}, {8{negate_next[2]}}, {8{negate_next[1]}}, {8{negate_next[0]}}};
        drain1_pair2 <= {4{radix_control == RADIX4}};
        drain2_output0 <= {4{radix_control == RADIX3}};
        drain2_pair1 <= {2{radix_control == RADIX4}};
        drain4_output0 <= {4{radix_control == RADIX5}};
    end

    // the twelve sums
    reg  [33:0] accumulator [0:11];
    wire [33:0] accumulator_sum [0:11];

    genvar k;
    genvar q;
    generate
        for (k = 0; k < 12; k = k + 1) begin : sums
            localparam PRODUCT = 2 * (k / 4) + (k % 2);

            // A negated product is its complement plus one, and the ones are added at bit 7
            // for the high product and at bit 0 for the low one.
            wire [25:0] high_signed;
            wire [25:0] low_signed;
            wire [33:0] base;

            for (q = 0; q < 4; q = q + 1) begin : quarters
                localparam LSB = (q < 2) ? 7 * q : 6 * q + 2;
                localparam WIDTH = (q < 2) ? 7 : 6;

                assign low_signed[LSB +: WIDTH] = product_low[PRODUCT][LSB +: WIDTH] ^ {WIDTH{control_negate[8 * k + q]}};
                assign high_signed[LSB +: WIDTH] = product_high[PRODUCT][LSB +: WIDTH] ^ {WIDTH{control_negate[8 * k + 4 + q]}};
            end

            wire [33:0] high_term = {high_signed[25], high_signed, 7'd0};
            wire [33:0] low_term = {{8{low_signed[25]}}, low_signed};

            assign base[16:0] = control_first[2 * k] ? 17'd0 : accumulator[k][16:0];
            assign base[33:17] = control_first[2 * k + 1] ? 17'd0 : accumulator[k][33:17];

            assign accumulator_sum[k] = base + high_term + low_term
                                      + {26'd0, control_negate[8 * k + 4], 6'd0, control_negate[8 * k]};

            always @(posedge clk) begin
                accumulator[k] <= accumulator_sum[k];
            end
        end
    endgenerate

    // output 0 of the odd radices: point 0 plus every pair sum u
    // zero_first and zero_take_sum have a copy for each half of each part.
    reg [3:0]         zero_first;
    reg [3:0]         zero_take_sum;
    reg [1:0]         zero_take_point;
    reg signed [33:0] output0_re;
    reg signed [33:0] output0_im;

    always @(posedge clk) begin
        zero_first <= {4{point_odd & (point_pair == 2'd1)}};
        zero_take_sum <= {4{point_odd}};
        zero_take_point <= {2{point_zero}};
    end

    wire [18:0] output0_add_re;
    wire [18:0] output0_add_im;
    wire [33:0] output0_base_re;
    wire [33:0] output0_base_im;

    assign output0_add_re[9:0] = zero_take_sum[0] ? operand_high[0][9:0] : zero_take_point[0] ? zero_wide_re[9:0] : 10'd0;
    assign output0_add_re[18:10] = zero_take_sum[1] ? operand_high[0][18:10] : zero_take_point[0] ? zero_wide_re[18:10] : 9'd0;
    assign output0_add_im[9:0] = zero_take_sum[2] ? operand_high[1][9:0] : zero_take_point[1] ? zero_wide_im[9:0] : 10'd0;
    assign output0_add_im[18:10] = zero_take_sum[3] ? operand_high[1][18:10] : zero_take_point[1] ? zero_wide_im[18:10] : 9'd0;
    assign output0_base_re[16:0] = zero_first[0] ? 17'd0 : output0_re[16:0];
    assign output0_base_re[33:17] = zero_first[1] ? 17'd0 : output0_re[33:17];
    assign output0_base_im[16:0] = zero_first[2] ? 17'd0 : output0_im[16:0];
    assign output0_base_im[33:17] = zero_first[3] ? 17'd0 : output0_im[33:17];

    always @(posedge clk) begin
        output0_re <= output0_base_re + {{3{output0_add_re[18]}}, output0_add_re, 12'd0};
        output0_im <= output0_base_im + {{3{output0_add_im[18]}}, output0_add_im, 12'd0};
    end

    // drain
    // The finished sums stay in the accumulators for one cycle after the last product. In that
    // cycle the align rank takes the first output from accumulators 0 and 1, and the drain loads
    // the others from the accumulators, so that no drain register is loaded from the sums' adders.
    // Output 0 goes into drain 10 and 11 with the last product, a cycle earlier, because the
    // next butterfly's first pair sum replaces it then.
    // Outputs leave in the order the points came: P1, M1, P2, M2, P3, M3 and then output 0,
    // which takes the first free place for radix 3 and 5. Radix 4 leaves as P1, P2, M1, M2.
    reg [33:0] drain [0:11];
    reg [2:0]  drain_left;

    generate
        for (k = 0; k < 12; k = k + 1) begin : drains
            wire [33:0] loaded;
            wire [4:0]  load;

            if (k == 0 || k == 1) begin : choose1
                assign loaded[16:0] = drain1_pair2[2 * k] ? accumulator[k + 4][16:0] : accumulator[k + 2][16:0];
                assign loaded[33:17] = drain1_pair2[2 * k + 1] ? accumulator[k + 4][33:17] : accumulator[k + 2][33:17];
            end else if (k == 2 || k == 3) begin : choose2
                wire [33:0] paired = drain2_pair1[k - 2] ? accumulator[k] : accumulator[k + 2];

                assign loaded[16:0] = drain2_output0[2 * (k - 2)] ? drain[k + 8][16:0] : paired[16:0];
                assign loaded[33:17] = drain2_output0[2 * (k - 2) + 1] ? drain[k + 8][33:17] : paired[33:17];
            end else if (k == 6 || k == 7) begin : choose4
                assign loaded[16:0] = drain4_output0[2 * (k - 6)] ? drain[k + 4][16:0] : accumulator[k + 2][16:0];
                assign loaded[33:17] = drain4_output0[2 * (k - 6) + 1] ? drain[k + 4][33:17] : accumulator[k + 2][33:17];
            end else if (k >= 10) begin : choose0
                assign loaded = (k == 11) ? output0_im : output0_re;
            end else begin : choose
                assign loaded = accumulator[k + 2];
            end

            if (k < 10) begin : finished
                assign load = control_load[5 * k +: 5];
            end else begin : last_product
                assign load = control_snapshot[5 * (k - 10) +: 5];
            end

            always @(posedge clk) begin
                if (load[0]) begin
                    drain[k][6:0] <= loaded[6:0];
                end else if (k < 10) begin
                    drain[k][6:0] <= drain[(k + 2) % 12][6:0];
                end
                if (load[1]) begin
                    drain[k][13:7] <= loaded[13:7];
                end else if (k < 10) begin
                    drain[k][13:7] <= drain[(k + 2) % 12][13:7];
                end
                if (load[2]) begin
                    drain[k][20:14] <= loaded[20:14];
                end else if (k < 10) begin
                    drain[k][20:14] <= drain[(k + 2) % 12][20:14];
                end
                if (load[3]) begin
                    drain[k][27:21] <= loaded[27:21];
                end else if (k < 10) begin
                    drain[k][27:21] <= drain[(k + 2) % 12][27:21];
                end
                if (load[4]) begin
                    drain[k][33:28] <= loaded[33:28];
                end else if (k < 10) begin
                    drain[k][33:28] <= drain[(k + 2) % 12][33:28];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_left <= 3'd0;
        end else if (control_snapshot[10]) begin
            drain_left <= last_position + 3'd1;
        end else if (drain_left != 3'd0) begin
            drain_left <= drain_left - 3'd1;
        end
    end

    assign out_ahead = drain_left != 3'd0;

    // rounding, two ranks
    // Each third of an aligned part (bits 7:0, 15:8 and 22:16) takes its own copy of the shift.
    // The align rank also decides saturation and the carry between the halves, so that the
    // output rank only increments two 9-bit halves and selects.
    reg        round_valid;
    reg [23:0] round_re;
    reg [23:0] round_im;

    // first output from the accumulators, the others from the drain
    wire [33:0] source_re;
    wire [33:0] source_im;

    assign source_re[8:0] = control_direct[0] ? accumulator[0][8:0] : drain[0][8:0];
    assign source_re[16:9] = control_direct[1] ? accumulator[0][16:9] : drain[0][16:9];
    assign source_re[25:17] = control_direct[2] ? accumulator[0][25:17] : drain[0][25:17];
    assign source_re[33:26] = control_direct[3] ? accumulator[0][33:26] : drain[0][33:26];
    assign source_im[8:0] = control_direct[4] ? accumulator[1][8:0] : drain[1][8:0];
    assign source_im[16:9] = control_direct[5] ? accumulator[1][16:9] : drain[1][16:9];
    assign source_im[25:17] = control_direct[6] ? accumulator[1][25:17] : drain[1][25:17];
    assign source_im[33:26] = control_direct[7] ? accumulator[1][33:26] : drain[1][33:26];

    wire [22:0] aligned_re_low = align_output(source_re, shift_re_low);
    wire [22:0] aligned_re_middle = align_output(source_re, shift_re_middle);
    wire [22:0] aligned_re_high = align_output(source_re, shift_re_high);
    wire [22:0] aligned_im_low = align_output(source_im, shift_im_low);
    wire [22:0] aligned_im_middle = align_output(source_im, shift_im_middle);
    wire [22:0] aligned_im_high = align_output(source_im, shift_im_high);
    wire [22:0] aligned_re = {aligned_re_high[22:16], aligned_re_middle[15:8], aligned_re_low[7:0]};
    wire [22:0] aligned_im = {aligned_im_high[22:16], aligned_im_middle[15:8], aligned_im_low[7:0]};

    // The tap floor tests every bit of a part against its sign, so each sign has two copies of
    // its own (im, im, re, re from bit 3 down), one for each half of the part, which keeps the
    // output flops within their load limit.
    wire [17:0] finished_re = finish_output(round_re);
    wire [17:0] finished_im = finish_output(round_im);

    always @(posedge clk) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            round_valid <= out_ahead;
            out_valid <= round_valid;
        end
        round_re <= round_word(aligned_re);
        round_im <= round_word(aligned_im);
        out_data <= {finish_output(round_im), finish_output(round_re)};
        out_sign <= {{2{finished_im[17]}}, {2{finished_re[17]}}};
    end

    assign out_next = round_valid;

endmodule
