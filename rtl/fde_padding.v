`include "fde_defs.vh"

// Padding rebuild for one channel: the sums S[m] of pn[(m - n) mod L] h[n] over n, mapped to
// q[m] by the mode's chip rails. Each cycle two CIR taps come from the channel's P region, and
// 32 accumulators add them with their own two chips from a 33-chip window that slides two chips
// a step. Accumulator pair p starts each group of 32 outputs p steps after pair 0, so one pair
// finishes a cycle and goes to store B through the rail and rounding stages, while a second
// window serves the pairs still on the last group. B is copied to P once the taps are no longer
// needed.
module fde_padding (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            start,
    input  wire [2:0]      chan,
    input  wire [1:0]      pn,
    output reg             done,
    output wire [5:0]      wk_ce,
    output wire [5:0]      wk_we,
    output wire [6*11-1:0] wk_addr,
    output wire [6*36-1:0] wk_wdata,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [6*36-1:0] wk_rdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg  [2:0]      pn_ce,
    output reg  [2:0]      pn_we,
    output reg  [3*11-1:0] pn_addr,
    output reg  [3*36-1:0] pn_wdata,
    input  wire [3*36-1:0] pn_rdata
);

    localparam IDLE = 3'd0;
    localparam FILL = 3'd1;
    localparam RUN = 3'd2;
    localparam DRAIN = 3'd3;
    localparam COPY = 3'd4;
    localparam FINISH = 3'd5;

    localparam PN420 = 2'd0;
    localparam PN595 = 2'd1;

    integer macro;
    integer half;
    integer pair;
    integer part;
    genvar  j;

    // frame settings
    reg [1:0] mode;
    reg       odd_length;
    reg [9:0] length;
    reg [8:0] last_word;
    reg [4:0] groups;
    reg       upper_region;
    reg [2:0] even_macro;
    reg [2:0] odd_macro;

    always @(posedge clk) begin
        if (start) begin
            mode <= pn;
            upper_region <= chan >= 3'd3;
            case (pn)
                PN420: begin
                    odd_length <= 1'b0;
                    length <= 10'd420;
                    last_word <= 9'd209;
                    groups <= 5'd14;
                end
                PN595: begin
                    odd_length <= 1'b1;
                    length <= 10'd595;
                    last_word <= 9'd297;
                    groups <= 5'd19;
                end
                default: begin
                    odd_length <= 1'b1;
                    length <= 10'd945;
                    last_word <= 9'd472;
                    groups <= 5'd30;
                end
            endcase
            case (chan)
                3'd1, 3'd4: begin
                    even_macro <= 3'b010;
                    odd_macro <= 3'b100;
                end
                3'd2, 3'd5: begin
                    even_macro <= 3'b100;
                    odd_macro <= 3'b001;
                end
                default: begin
                    even_macro <= 3'b001;
                    odd_macro <= 3'b010;
                end
            endcase
        end
    end

    // sequence control
    // A run is groups x S steps and 16 more, in which the pairs finish the last group one by one.
    reg [2:0] phase;
    reg       fill_restart;
    reg       fill_push;
    reg [4:0] fill_left;
    reg [8:0] step;
    reg [8:0] word;
    reg [4:0] round;
    reg [8:0] copy_word;

    wire issue;
    wire final_step;
    wire pipeline_empty;
    wire copy_last;

    assign issue = phase == RUN;
    assign final_step = (round == groups) && (step == 9'd15);
    assign copy_last = copy_word == last_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            fill_restart <= 1'b0;
            fill_push <= 1'b0;
            fill_left <= 5'd0;
            step <= 9'd0;
            word <= 9'd0;
            round <= 5'd0;
            copy_word <= 9'd0;
        end else if (start) begin
            phase <= FILL;
            fill_restart <= 1'b1;
            fill_push <= 1'b0;
            fill_left <= 5'd17;
        end else begin
            fill_restart <= 1'b0;
            case (phase)
                FILL: begin
                    if (fill_restart) begin
                        fill_push <= 1'b1;
                    end else if (fill_push) begin
                        fill_left <= fill_left - 5'd1;
                        fill_push <= fill_left != 5'd1;
                    end else begin
                        phase <= RUN;
                        step <= 9'd0;
                        word <= last_word;
                        round <= 5'd0;
                    end
                end
                RUN: begin
                    if (final_step) begin
                        phase <= DRAIN;
                    end else if (word == 9'd0) begin
                        step <= 9'd0;
                        word <= last_word;
                        round <= round + 5'd1;
                    end else begin
                        step <= step + 9'd1;
                        word <= word - 9'd1;
                    end
                end
                DRAIN: begin
                    if (pipeline_empty) begin
                        phase <= COPY;
                        copy_word <= 9'd0;
                    end
                end
                COPY: begin
                    if (copy_last) begin
                        phase <= FINISH;
                    end else begin
                        copy_word <= copy_word + 9'd1;
                    end
                end
                FINISH: begin
                    if (done) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // tap pipeline: issue, macro, tap
    reg       issue_valid;
    reg       macro_valid;
    reg       tap_valid;
    reg [8:0] issue_step;
    reg [8:0] macro_step;
    reg [8:0] tap_step;
    reg [4:0] issue_round;
    reg [4:0] macro_round;
    reg [4:0] tap_round;
    reg       issue_phantom;
    reg       macro_phantom;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            macro_valid <= 1'b0;
            tap_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
            macro_valid <= issue_valid;
            tap_valid <= macro_valid;
        end
    end

    always @(posedge clk) begin
        issue_step <= step;
        issue_round <= round;
        issue_phantom <= odd_length & (word == 9'd0);
        macro_step <= issue_step;
        macro_round <= issue_round;
        macro_phantom <= issue_phantom;
        tap_step <= macro_step;
        tap_round <= macro_round;
    end

    // P requests: tap reads, then the copy's writes
    reg        copy_write;
    reg        copy_write_odd;
    reg [8:0]  copy_write_word;
    wire [8:0] odd_word;

    assign odd_word = word - {8'd0, odd_length};

    always @(posedge clk) begin
        if (!rst_n) begin
            pn_ce <= 3'd0;
            pn_we <= 3'd0;
            pn_addr <= {3*11{1'b0}};
            pn_wdata <= {3*36{1'b0}};
        end else begin
            for (macro = 0; macro < 3; macro = macro + 1) begin
                pn_ce[macro] <= 1'b0;
                pn_we[macro] <= 1'b0;
                pn_addr[11*macro +: 11] <= 11'd0;
                pn_wdata[36*macro +: 36] <= 36'd0;
                if (issue) begin
                    if (even_macro[macro]) begin
                        pn_ce[macro] <= 1'b1;
                        pn_addr[11*macro +: 11] <= {upper_region, 1'b0, word};
                    end
                    if (odd_macro[macro] && !(odd_length && word == 9'd0)) begin
                        pn_ce[macro] <= 1'b1;
                        pn_addr[11*macro +: 11] <= {upper_region, 1'b1, odd_word};
                    end
                end else if (copy_write) begin
                    if (even_macro[macro]) begin
                        pn_ce[macro] <= 1'b1;
                        pn_we[macro] <= 1'b1;
                        pn_addr[11*macro +: 11] <= {upper_region, 1'b0, copy_write_word};
                        pn_wdata[36*macro +: 36] <= wk_rdata[36*`FDE_MACRO_B0 +: 36];
                    end
                    if (odd_macro[macro] && copy_write_odd) begin
                        pn_ce[macro] <= 1'b1;
                        pn_we[macro] <= 1'b1;
                        pn_addr[11*macro +: 11] <= {upper_region, 1'b1, copy_write_word};
                        pn_wdata[36*macro +: 36] <= wk_rdata[36*`FDE_MACRO_B1 +: 36];
                    end
                end
            end
        end
    end

    // tap registers
    // For odd L the pairs are (2w - 1, 2w), so the odd tap is the lower one and the pair below
    // tap 0 is only half there.
    reg [35:0] even_data;
    reg [35:0] odd_data;
    reg [35:0] tap_lower;
    reg [35:0] tap_upper;

    always @(*) begin
        even_data = 36'd0;
        odd_data = 36'd0;
        for (macro = 0; macro < 3; macro = macro + 1) begin
            if (even_macro[macro]) begin
                even_data = pn_rdata[36*macro +: 36];
            end
            if (odd_macro[macro]) begin
                odd_data = pn_rdata[36*macro +: 36];
            end
        end
        if (macro_phantom) begin
            odd_data = 36'd0;
        end
    end

    always @(posedge clk) begin
        if (odd_length) begin
            tap_lower <= odd_data;
            tap_upper <= even_data;
        end else begin
            tap_lower <= even_data;
            tap_upper <= odd_data;
        end
    end

    // sum and difference of the pair, one copy per half of the accumulators
    wire [18:0] pair_sum_i;
    wire [18:0] pair_sum_q;
    wire [18:0] pair_difference_i;
    wire [18:0] pair_difference_q;

    assign pair_sum_i = {tap_lower[17], tap_lower[17:0]} + {tap_upper[17], tap_upper[17:0]};
    assign pair_sum_q = {tap_lower[35], tap_lower[35:18]} + {tap_upper[35], tap_upper[35:18]};
    assign pair_difference_i = {tap_lower[17], tap_lower[17:0]} - {tap_upper[17], tap_upper[17:0]};
    assign pair_difference_q = {tap_lower[35], tap_lower[35:18]} - {tap_upper[35], tap_upper[35:18]};

    reg [18:0] sum_i [0:1];
    reg [18:0] sum_q [0:1];
    reg [18:0] difference_i [0:1];
    reg [18:0] difference_q [0:1];

    // Idle cycles carry zero, so the accumulators need no enable.
    always @(posedge clk) begin
        for (half = 0; half < 2; half = half + 1) begin
            if (tap_valid) begin
                sum_i[half] <= pair_sum_i;
                sum_q[half] <= pair_sum_q;
                difference_i[half] <= pair_difference_i;
                difference_q[half] <= pair_difference_q;
            end else begin
                sum_i[half] <= 19'd0;
                sum_q[half] <= 19'd0;
                difference_i[half] <= 19'd0;
                difference_q[half] <= 19'd0;
            end
        end
    end

    // sum stage flags
    // Pair p starts a group at step p of a round and is written out from the values it had,
    // and until then it finishes the last group with the other window. The current round's
    // window slides by two, or by one into the next round for odd L, where the pair below tap 0
    // is half empty. The other window slides while pairs still use it, then copies the current
    // one, which makes it the next group's first window.
    wire [9:0] write_point;
    wire       wrap_next;

    assign write_point = {tap_round - 5'd1, tap_step[3:0], 1'b0};
    assign wrap_next = odd_length && tap_step == last_word;

    reg        sum_valid;
    reg [15:0] pair_first;
    reg [15:0] pair_second_window;
    reg        first_one;
    reg        first_two;
    reg        second_one;
    reg        second_two;
    reg        first_snapshot;
    reg        second_snapshot;
    reg        write_even;
    reg        write_odd;
    reg [8:0]  write_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            pair_first <= 16'd0;
            first_one <= 1'b0;
            first_two <= 1'b0;
            second_one <= 1'b0;
            second_two <= 1'b0;
            first_snapshot <= 1'b0;
            second_snapshot <= 1'b0;
            write_even <= 1'b0;
            write_odd <= 1'b0;
        end else begin
            sum_valid <= tap_valid;
            first_one <= tap_valid && !tap_round[0] && wrap_next;
            first_two <= tap_valid && (tap_round[0] ? tap_step < 9'd14 : !wrap_next);
            second_one <= tap_valid && tap_round[0] && wrap_next;
            second_two <= tap_valid && (tap_round[0] ? !wrap_next : tap_step < 9'd14);
            first_snapshot <= tap_valid && tap_round[0] && tap_step == 9'd15;
            second_snapshot <= tap_valid && !tap_round[0] && tap_step == 9'd15;
            for (pair = 0; pair < 16; pair = pair + 1) begin
                pair_first[pair] <= tap_valid && tap_step == pair[8:0];
            end
            write_even <= tap_valid && tap_step < 9'd16 && tap_round != 5'd0 && write_point < length;
            write_odd <= tap_valid && tap_step < 9'd16 && tap_round != 5'd0 && write_point + 10'd1 < length;
        end
    end

    always @(posedge clk) begin
        for (pair = 0; pair < 16; pair = pair + 1) begin
            pair_second_window[pair] <= tap_round[0] ^ (tap_step < pair[8:0]);
        end
        write_word <= write_point[9:1];
    end

    // chip windows and generators
    // The first window serves even groups and the second odd ones. Bit t is the chip at index
    // base + t, and accumulator j takes bit j + 1 for the lower tap and bit j for the upper one.
    reg  [32:0] first_window;
    reg  [32:0] second_window;
    wire [1:0]  first_chips;
    wire [1:0]  second_chips;
    wire [9:0]  first_next_state;
    wire [9:0]  first_next_index;
    wire [9:0]  second_next_state;
    wire [9:0]  second_next_index;

    wire first_push;

    assign first_push = fill_push | first_two;

    fde_padding_pn first_generator (
        .clk         (clk),
        .pn          (mode),
        .restart     (fill_restart),
        .load        (first_snapshot),
        .load_state  (second_next_state),
        .load_index  (second_next_index),
        .advance_one (first_one),
        .advance_two (first_push),
        .chips       (first_chips),
        .next_state  (first_next_state),
        .next_index  (first_next_index)
    );

    fde_padding_pn second_generator (
        .clk         (clk),
        .pn          (mode),
        .restart     (1'b0),
        .load        (second_snapshot),
        .load_state  (first_next_state),
        .load_index  (first_next_index),
        .advance_one (second_one),
        .advance_two (second_two),
        .chips       (second_chips),
        .next_state  (second_next_state),
        .next_index  (second_next_index)
    );

    reg [32:0] first_slid;
    reg [32:0] second_slid;

    always @(*) begin
        first_slid = first_window;
        if (first_push) begin
            first_slid = {first_chips, first_window[32:2]};
        end else if (first_one) begin
            first_slid = {first_chips[0], first_window[32:1]};
        end
        second_slid = second_window;
        if (second_two) begin
            second_slid = {second_chips, second_window[32:2]};
        end else if (second_one) begin
            second_slid = {second_chips[0], second_window[32:1]};
        end
    end

    always @(posedge clk) begin
        if (first_snapshot) begin
            first_window <= second_slid;
        end else begin
            first_window <= first_slid;
        end
        if (second_snapshot) begin
            second_window <= first_slid;
        end else begin
            second_window <= second_slid;
        end
    end

    // 32 accumulators
    reg [27:0] accumulator_i [0:31];
    reg [27:0] accumulator_q [0:31];

    generate
        for (j = 0; j < 32; j = j + 1) begin : accumulate
            wire        lower_chip;
            wire        upper_chip;
            wire        negate;
            wire        use_difference;
            wire [18:0] operand_i;
            wire [18:0] operand_q;
            wire [27:0] kept_i;
            wire [27:0] kept_q;

            assign lower_chip = pair_second_window[j/2] ? second_window[j+1] : first_window[j+1];
            assign upper_chip = pair_second_window[j/2] ? second_window[j] : first_window[j];
            assign negate = lower_chip;
            assign use_difference = lower_chip ^ upper_chip;
            assign operand_i = use_difference ? difference_i[j/16] : sum_i[j/16];
            assign operand_q = use_difference ? difference_q[j/16] : sum_q[j/16];
            assign kept_i = pair_first[j/2] ? 28'd0 : accumulator_i[j];
            assign kept_q = pair_first[j/2] ? 28'd0 : accumulator_q[j];

            always @(posedge clk) begin
                accumulator_i[j] <= kept_i + ({{9{operand_i[18]}}, operand_i} ^ {28{negate}}) + {27'd0, negate};
                accumulator_q[j] <= kept_q + ({{9{operand_q[18]}}, operand_q} ^ {28{negate}}) + {27'd0, negate};
            end
        end
    endgenerate

    // finishing pair
    reg [27:0] finished_even_i;
    reg [27:0] finished_even_q;
    reg [27:0] finished_odd_i;
    reg [27:0] finished_odd_q;

    always @(*) begin
        finished_even_i = 28'd0;
        finished_even_q = 28'd0;
        finished_odd_i = 28'd0;
        finished_odd_q = 28'd0;
        for (pair = 0; pair < 16; pair = pair + 1) begin
            if (pair_first[pair]) begin
                finished_even_i = finished_even_i | accumulator_i[2*pair];
                finished_even_q = finished_even_q | accumulator_q[2*pair];
                finished_odd_i = finished_odd_i | accumulator_i[2*pair+1];
                finished_odd_q = finished_odd_q | accumulator_q[2*pair+1];
            end
        end
    end

    // chip rails
    // Every chip is sent as c (1 + j), which turns the sums into Sr - Si and Sr + Si.
    wire [28:0] even_i;
    wire [28:0] even_q;
    wire [28:0] odd_i;
    wire [28:0] odd_q;

    assign even_i = {finished_even_i[27], finished_even_i};
    assign even_q = {finished_even_q[27], finished_even_q};
    assign odd_i = {finished_odd_i[27], finished_odd_i};
    assign odd_q = {finished_odd_q[27], finished_odd_q};

    reg         rail_even;
    reg         rail_odd;
    reg  [8:0]  rail_word;
    reg  [28:0] rail_value [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            rail_even <= 1'b0;
            rail_odd <= 1'b0;
        end else begin
            rail_even <= write_even;
            rail_odd <= write_odd;
        end
        rail_word <= write_word;
        rail_value[0] <= even_i - even_q;
        rail_value[1] <= even_i + even_q;
        rail_value[2] <= odd_i - odd_q;
        rail_value[3] <= odd_i + odd_q;
    end

    // rail gain
    // PN595 headers are sent at the body's power, half that of the others, so their rails take
    // 2896 / 2^13 where the others take 1 / 2. We form both as v g rounded by 9 bits, with
    // g = 181 (2896 / 16) or 256, which rounds exactly as the shifts of 13 and 1 do. The first
    // stage holds 128 v + 32 v (or + 128 v) without its five zero bits, and 21 v (or zero), and
    // the second adds them.
    wire pn595 = mode == PN595;

    reg         scale_even;
    reg         scale_odd;
    reg  [8:0]  scale_word;
    reg  [31:0] scale_upper [0:3];
    reg  [33:0] scale_lower [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            scale_even <= 1'b0;
            scale_odd <= 1'b0;
        end else begin
            scale_even <= rail_even;
            scale_odd <= rail_odd;
        end
        scale_word <= rail_word;
        for (part = 0; part < 4; part = part + 1) begin
            scale_upper[part] <= {rail_value[part][28], rail_value[part], 2'b00}
                                 + (pn595 ? {{3{rail_value[part][28]}}, rail_value[part]}
                                          : {rail_value[part][28], rail_value[part], 2'b00});
            if (pn595) begin
                scale_lower[part] <= {rail_value[part][28], rail_value[part], 4'd0}
                                     + {{3{rail_value[part][28]}}, rail_value[part], 2'b00}
                                     + {{5{rail_value[part][28]}}, rail_value[part]};
            end else begin
                scale_lower[part] <= 34'd0;
            end
        end
    end

    // Rounding by 9 bits adds one when bit 8 is set, except for a negative product whose bits
    // 7 to 0 are all zero, which is a tie rounded away from zero.
    reg         product_even;
    reg         product_odd;
    reg  [8:0]  product_word;
    reg  [27:0] product_kept [0:3];
    reg  [3:0]  product_round;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_even <= 1'b0;
            product_odd <= 1'b0;
        end else begin
            product_even <= scale_even;
            product_odd <= scale_odd;
        end
        product_word <= scale_word;
    end

    generate
        for (j = 0; j < 4; j = j + 1) begin : gain
            wire [36:0] product = {scale_upper[j], 5'd0} + {{3{scale_lower[j][33]}}, scale_lower[j]};

            always @(posedge clk) begin
                product_kept[j] <= product[36:9];
                product_round[j] <= product[8] & (~product[36] | (|product[7:0]));
            end
        end
    endgenerate

    assign pipeline_empty = !issue_valid && !macro_valid && !tap_valid && !sum_valid
                            && !rail_even && !rail_odd && !scale_even && !scale_odd
                            && !product_even && !product_odd;

    // rs(v g, 9, 18) from the product's bits 36 to 9 and its rounding bit
    function [17:0] round_product;
        input [27:0] kept;
        input        increment;
        reg   [18:0] rounded;
        begin
            rounded = {kept[17], kept[17:0]} + {18'd0, increment};
            if (!((&kept[27:17]) | ~(|kept[27:17]))) begin
                round_product = kept[27] ? 18'h20000 : 18'h1ffff;
            end else if (rounded[18:17] == 2'b01) begin
                round_product = 18'h1ffff;
            end else begin
                round_product = rounded[17:0];
            end
        end
    endfunction

    // B requests: finished pairs, then the copy's reads
    reg [1:0]  b_ce;
    reg [1:0]  b_we;
    reg [10:0] b_addr [0:1];
    reg [35:0] b_wdata [0:1];
    reg        copy_read;
    reg        copy_read_odd;
    reg        copy_read_last;
    reg [8:0]  copy_read_word;
    wire [9:0] copy_odd_point;

    assign copy_odd_point = {copy_word, 1'b1};

    always @(posedge clk) begin
        if (!rst_n) begin
            b_ce <= 2'b00;
            b_we <= 2'b00;
            b_addr[0] <= 11'd0;
            b_addr[1] <= 11'd0;
            b_wdata[0] <= 36'd0;
            b_wdata[1] <= 36'd0;
        end else begin
            b_ce <= 2'b00;
            b_we <= 2'b00;
            b_addr[0] <= 11'd0;
            b_addr[1] <= 11'd0;
            b_wdata[0] <= 36'd0;
            b_wdata[1] <= 36'd0;
            if (product_even) begin
                b_ce[0] <= 1'b1;
                b_we[0] <= 1'b1;
                b_addr[0] <= {2'b00, product_word};
                b_wdata[0] <= {round_product(product_kept[1], product_round[1]),
                               round_product(product_kept[0], product_round[0])};
            end
            if (product_odd) begin
                b_ce[1] <= 1'b1;
                b_we[1] <= 1'b1;
                b_addr[1] <= {2'b00, product_word};
                b_wdata[1] <= {round_product(product_kept[3], product_round[3]),
                               round_product(product_kept[2], product_round[2])};
            end
            if (phase == COPY) begin
                b_ce[0] <= 1'b1;
                b_addr[0] <= {2'b00, copy_word};
                if (copy_odd_point < length) begin
                    b_ce[1] <= 1'b1;
                    b_addr[1] <= {2'b00, copy_word};
                end
            end
        end
    end

    assign wk_ce = {2'b00, b_ce, 2'b00};
    assign wk_we = {2'b00, b_we, 2'b00};
    assign wk_addr = {22'd0, b_addr[1], b_addr[0], 22'd0};
    assign wk_wdata = {72'd0, b_wdata[1], b_wdata[0], 72'd0};

    // copy pipeline: B read, B data, P write, then done
    reg copy_write_last;
    reg written_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_read <= 1'b0;
            copy_read_last <= 1'b0;
            copy_write <= 1'b0;
            copy_write_last <= 1'b0;
            written_last <= 1'b0;
            done <= 1'b0;
        end else begin
            copy_read <= phase == COPY;
            copy_read_last <= (phase == COPY) & copy_last;
            copy_write <= copy_read;
            copy_write_last <= copy_read_last;
            written_last <= copy_write_last;
            done <= written_last;
        end
    end

    always @(posedge clk) begin
        copy_read_odd <= copy_odd_point < length;
        copy_read_word <= copy_word;
        copy_write_odd <= copy_read_odd;
        copy_write_word <= copy_read_word;
    end

endmodule
