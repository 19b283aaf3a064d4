`include "fde_defs.vh"

// Takes the frame and CIR streams, checks their framing and writes one frame into the stores.
// Head beats subtract the channel's padding q read from P and go to both B and A, body beats go
// to A, and pad beats read the head back from B and add onto it in A. Head pairs that have not
// arrived are written ahead with zero data in idle cycles, so A's head is complete whatever the
// burst length, and the body tail past the last beat is cut by step 1's zero limit.
module fde_frontend (
    input  wire         clk,
    input  wire         rst_n,

    // frame stream
    input  wire         fr_valid,
    output reg          fr_ready,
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
    output reg          cir_ready,
    input  wire         cir_first,
    input  wire         cir_last,
    input  wire [3:0]   cir_seq,
    input  wire [11:0]  cir_i,
    input  wire [11:0]  cir_q,

    // registers
    input  wire         enable,
    input  wire [11:0]  cfg_qam,
    input  wire [191:0] cfg_sigma2,
    input  wire [31:0]  cfg_eps,
    input  wire [3:0]   cfg_floor,

    // sequencer
    input  wire         input_closed,
    input  wire         cir_closed,
    input  wire         frame_end,
    input  wire [5:0]   ctx_pad_valid,
    input  wire [11:0]  ctx_last_pn,
    output reg          frame_start,
    output reg  [2:0]   frame_chan,
    output reg  [1:0]   frame_pn,
    output reg  [1:0]   frame_qam,
    output reg  [31:0]  frame_sigma2,
    output reg  [31:0]  frame_eps,
    output reg  [3:0]   frame_floor,
    output reg  [9:0]   cir_taps,
    output reg  [11:0]  body_limit,
    output reg          pad_clear,
    output wire         active,

    // status events
    output reg          ev_frame_length,
    output reg          ev_cir_length,
    output reg          ev_channel,
    output reg          ev_pn_code,
    output reg          ev_cir_late,
    output reg          ev_error,
    output wire [2:0]   ev_error_chan,

    // working stores
    output reg  [5:0]   wk_ce,
    output reg  [5:0]   wk_we,
    output reg  [65:0]  wk_addr,
    output reg  [215:0] wk_wdata,
    input  wire [71:0]  b_rdata,

    // PN store
    output reg  [2:0]   pn_ce,
    output reg  [32:0]  pn_addr,
    input  wire [107:0] pn_rdata
);

    localparam [1:0] KIND_HEAD = 2'd0;
    localparam [1:0] KIND_BODY = 2'd1;
    localparam [1:0] KIND_PAD = 2'd2;

    localparam [2:0] PORT_IDLE = 3'd0;
    localparam [2:0] PORT_SEEK = 3'd1;
    localparam [2:0] PORT_OLDER = 3'd2;
    localparam [2:0] PORT_OWN = 3'd3;
    localparam [2:0] PORT_DRAIN = 3'd4;

    localparam [1:0] CIR_IDLE = 2'd0;
    localparam [1:0] CIR_WAIT = 2'd1;
    localparam [1:0] CIR_TAPS = 2'd2;
    localparam [1:0] CIR_DRAIN = 2'd3;

    localparam [10:0] BODY_PAIRS = 11'd1890;

    integer i;

    // Frame stream handshake
    // Only the handshake works on the ports. Beats are registered as they come, and their
    // position and length checks run a cycle later, off the input paths.

    reg         in_burst;
    reg         burst_good;
    reg         held;
    reg  [11:0] frame_beats;
    reg  [9:0]  frame_length;
    reg  [8:0]  frame_head_pairs;

    wire fr_take = fr_valid & fr_ready;
    wire first_take = fr_take & ~in_burst & fr_first;
    wire chan_bad = fr_chan > 3'd5;
    wire pn_bad = fr_pn == 2'd3;
    wire first_good = first_take & ~chan_bad & ~pn_bad;

    reg  in_burst_next;
    reg  held_next;

    always @* begin
        in_burst_next = in_burst;
        if (first_take) begin
            in_burst_next = ~fr_last;
        end else if (fr_take & fr_last) begin
            in_burst_next = 1'b0;
        end
        held_next = held;
        if (first_good) begin
            held_next = 1'b1;
        end else if (frame_end) begin
            held_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_burst <= 1'b0;
            burst_good <= 1'b0;
            held <= 1'b0;
            fr_ready <= 1'b0;
        end else begin
            in_burst <= in_burst_next;
            held <= held_next;
            fr_ready <= in_burst_next | (enable & ~held_next);
            if (first_take) begin
                burst_good <= ~chan_bad & ~pn_bad;
            end
        end
    end

    // Beats as taken
    reg         in_take;
    reg         in_first;
    reg         in_last;
    reg         in_closed;
    reg  [47:0] in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_take <= 1'b0;
        end else begin
            in_take <= fr_take & (first_good | (in_burst & burst_good));
        end
        in_first <= first_take;
        in_last <= fr_last;
        in_closed <= input_closed;
        in_data <= {fr_q1, fr_i1, fr_q0, fr_i0};
    end

    // Position and length checks
    // A burst is late when the window closes before its fr_last; it is then drained.
    reg         burst_error;
    reg  [11:0] beat_count;

    wire [11:0] beat_position = in_first ? 12'd0 : beat_count;
    wire        beat_in_range = in_first | (beat_count < frame_beats);
    wire        burst_short_long = in_take & in_last & (beat_position != frame_beats - 12'd1);
    wire        burst_late = in_burst & burst_good & input_closed;
    wire        burst_error_now = (burst_short_long | burst_late) & ~(burst_error & ~in_first);

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_error <= 1'b0;
            beat_count <= 12'd0;
        end else if (in_take & in_first) begin
            burst_error <= burst_error_now;
            beat_count <= 12'd1;
        end else begin
            if (burst_error_now) begin
                burst_error <= 1'b1;
            end
            if (in_take & beat_in_range) begin
                beat_count <= beat_count + 12'd1;
            end
        end
    end

    // Frame context
    // Taken from the first beat's own ports, so a register write in that cycle waits for the
    // next frame.
    reg [1:0]  chan_qam;
    reg [31:0] chan_sigma2;

    always @* begin
        case (fr_chan)
            3'd0: begin
                chan_qam = cfg_qam[1:0];
                chan_sigma2 = cfg_sigma2[31:0];
            end
            3'd1: begin
                chan_qam = cfg_qam[3:2];
                chan_sigma2 = cfg_sigma2[63:32];
            end
            3'd2: begin
                chan_qam = cfg_qam[5:4];
                chan_sigma2 = cfg_sigma2[95:64];
            end
            3'd3: begin
                chan_qam = cfg_qam[7:6];
                chan_sigma2 = cfg_sigma2[127:96];
            end
            3'd4: begin
                chan_qam = cfg_qam[9:8];
                chan_sigma2 = cfg_sigma2[159:128];
            end
            default: begin
                chan_qam = cfg_qam[11:10];
                chan_sigma2 = cfg_sigma2[191:160];
            end
        endcase
    end

    // A burst with a reserved PN code on a good channel still names the channel whose padding
    // it clears, so the channel is taken from every first beat with a good channel number.
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_chan <= 3'd0;
        end else if (first_take & ~chan_bad) begin
            frame_chan <= fr_chan;
        end
    end

    reg [3:0] frame_seq;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_seq <= 4'd0;
            frame_pn <= 2'd0;
            frame_qam <= 2'd0;
            frame_sigma2 <= 32'd0;
            frame_eps <= 32'd0;
            frame_floor <= 4'd0;
            frame_length <= 10'd420;
            frame_head_pairs <= 9'd210;
            frame_beats <= 12'd2100;
        end else if (first_good) begin
            frame_seq <= fr_seq;
            frame_pn <= fr_pn;
            frame_qam <= chan_qam;
            frame_sigma2 <= chan_sigma2;
            frame_eps <= cfg_eps;
            frame_floor <= cfg_floor;
            case (fr_pn)
                2'd1: begin
                    frame_length <= 10'd595;
                    frame_head_pairs <= 9'd298;
                    frame_beats <= 12'd2188;
                end
                2'd2: begin
                    frame_length <= 10'd945;
                    frame_head_pairs <= 9'd473;
                    frame_beats <= 12'd2363;
                end
                default: begin
                    frame_length <= 10'd420;
                    frame_head_pairs <= 9'd210;
                    frame_beats <= 12'd2100;
                end
            endcase
        end
    end

    // q is used only when the channel's padding was rebuilt in this PN mode, and is zero
    // otherwise. Every frame's padding is rebuilt from its own CIR, which the transform
    // engine copies to the channel's P region in step 2.
    reg       chan_pad_valid;
    reg [1:0] chan_last_pn;

    always @* begin
        case (frame_chan)
            3'd0: begin
                chan_pad_valid = ctx_pad_valid[0];
                chan_last_pn = ctx_last_pn[1:0];
            end
            3'd1: begin
                chan_pad_valid = ctx_pad_valid[1];
                chan_last_pn = ctx_last_pn[3:2];
            end
            3'd2: begin
                chan_pad_valid = ctx_pad_valid[2];
                chan_last_pn = ctx_last_pn[5:4];
            end
            3'd3: begin
                chan_pad_valid = ctx_pad_valid[3];
                chan_last_pn = ctx_last_pn[7:6];
            end
            3'd4: begin
                chan_pad_valid = ctx_pad_valid[4];
                chan_last_pn = ctx_last_pn[9:8];
            end
            default: begin
                chan_pad_valid = ctx_pad_valid[5];
                chan_last_pn = ctx_last_pn[11:10];
            end
        endcase
    end

    reg       use_q;
    reg [2:0] pn_even_macro;
    reg [2:0] pn_odd_macro;
    reg       pn_high_region;

    always @(posedge clk) begin
        if (frame_start) begin
            use_q <= chan_pad_valid & (chan_last_pn == frame_pn);
            pn_high_region <= frame_chan >= 3'd3;
            case (frame_chan)
                3'd0, 3'd3: begin
                    pn_even_macro <= 3'b001;
                    pn_odd_macro <= 3'b010;
                end
                3'd1, 3'd4: begin
                    pn_even_macro <= 3'b010;
                    pn_odd_macro <= 3'b100;
                end
                default: begin
                    pn_even_macro <= 3'b100;
                    pn_odd_macro <= 3'b001;
                end
            endcase
        end
    end

    // Beat engine

    // S0 holds a beat of a good burst inside the window
    reg         s0_valid;
    reg         s0_first;
    reg  [11:0] s0_position;
    reg  [47:0] s0_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= in_take & beat_in_range & ~in_closed;
        end
        s0_first <= in_first;
        s0_position <= beat_position;
        s0_data <= in_data;
    end

    // Head fill
    // Pairs below head_covered have been written by a beat or by the fill. Beats arrive in
    // order and never ahead of head_covered, so a late beat just overwrites a filled pair.
    reg  [8:0] head_covered;
    reg        fill_on;
    wire       fill_go = fill_on & ~s0_valid;
    wire       beat_at_fill = s0_valid & (s0_position == {3'b000, head_covered});
    wire       head_advance = fill_go | (fill_on & beat_at_fill);

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_on <= 1'b0;
            head_covered <= 9'd0;
        end else if (s0_valid & s0_first) begin
            fill_on <= 1'b1;
            head_covered <= 9'd1;
        end else if (head_advance) begin
            head_covered <= head_covered + 9'd1;
            if (head_covered + 9'd1 == frame_head_pairs) begin
                fill_on <= 1'b0;
            end
        end
    end

    // Beats received, for step 1's zero limit
    wire [12:0] received_samples = {s0_position, 1'b0} + 13'd2;

    always @(posedge clk) begin
        if (s0_valid) begin
            if (received_samples >= 13'd`FDE_POINTS) begin
                body_limit <= `FDE_POINTS;
            end else if (received_samples[11:0] > {2'b00, frame_length}) begin
                body_limit <= received_samples[11:0];
            end else begin
                body_limit <= {2'b00, frame_length};
            end
        end
    end

    // S1 classifies the beat
    reg         s1_valid;
    reg  [1:0]  s1_kind;
    reg  [10:0] s1_pair;
    reg         s1_slot1;
    reg  [47:0] s1_data;

    wire [11:0] s1_position = s0_valid ? s0_position : {3'b000, head_covered};
    wire [10:0] pad_pair = s1_position[10:0] - BODY_PAIRS;
    wire        position_head = s1_position < {3'b000, frame_head_pairs};
    wire        position_pad = s1_position >= {1'b0, BODY_PAIRS};

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid | fill_go;
        end
        s1_data <= s0_valid ? s0_data : 48'd0;
        if (position_head) begin
            s1_kind <= KIND_HEAD;
            s1_pair <= s1_position[10:0];
            s1_slot1 <= {s1_position[9:0], 1'b1} < {1'b0, frame_length};
        end else if (position_pad) begin
            s1_kind <= KIND_PAD;
            s1_pair <= pad_pair;
            s1_slot1 <= {pad_pair[9:0], 1'b1} < {1'b0, frame_length};
        end else begin
            s1_kind <= KIND_BODY;
            s1_pair <= s1_position[10:0];
            s1_slot1 <= 1'b1;
        end
    end

    // Reads: q from P for head pairs, the head from B for pad pairs
    wire read_q = s1_valid & (s1_kind == KIND_HEAD) & use_q;
    wire read_b0 = s1_valid & (s1_kind == KIND_PAD);
    wire read_b1 = read_b0 & s1_slot1;
    wire [10:0] pn_even_word = {pn_high_region, 1'b0, s1_pair[8:0]};
    wire [10:0] pn_odd_word = {pn_high_region, 1'b1, s1_pair[8:0]};

    // S2 and S3 wait for the read data
    reg  [1:0]  pipe_valid;
    reg  [1:0]  s2_kind;
    reg  [1:0]  s3_kind;
    reg  [10:0] s2_pair;
    reg  [10:0] s3_pair;
    reg  [1:0]  pipe_slot1;
    reg  [47:0] s2_data;
    reg  [47:0] s3_data;
    reg         s2_use;
    reg         s3_use;

    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid <= 2'd0;
        end else begin
            pipe_valid <= {pipe_valid[0], s1_valid};
        end
        s2_kind <= s1_kind;
        s3_kind <= s2_kind;
        s2_pair <= s1_pair;
        s3_pair <= s2_pair;
        pipe_slot1 <= {pipe_slot1[0], s1_slot1};
        s2_data <= s1_data;
        s3_data <= s2_data;
        s2_use <= read_q | read_b0;
        s3_use <= s2_use;
    end

    // S4 takes the read data; operands are zero where no read was made
    wire [35:0] q_even = ({36{pn_even_macro[0]}} & pn_rdata[35:0])
                       | ({36{pn_even_macro[1]}} & pn_rdata[71:36])
                       | ({36{pn_even_macro[2]}} & pn_rdata[107:72]);
    wire [35:0] q_odd = ({36{pn_odd_macro[0]}} & pn_rdata[35:0])
                      | ({36{pn_odd_macro[1]}} & pn_rdata[71:36])
                      | ({36{pn_odd_macro[2]}} & pn_rdata[107:72]);
    wire        s3_valid = pipe_valid[1];
    wire        s3_slot1 = pipe_slot1[1];
    wire        s3_pad = s3_kind == KIND_PAD;
    wire        s3_head = s3_kind == KIND_HEAD;

    reg         s4_valid;
    reg  [1:0]  s4_kind;
    reg  [10:0] s4_pair;
    reg         s4_slot1;
    reg  [47:0] s4_data;
    reg  [35:0] s4_operand0;
    reg  [35:0] s4_operand1;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
        s4_kind <= s3_kind;
        s4_pair <= s3_pair;
        s4_slot1 <= s3_slot1;
        s4_data <= s3_data;
        if (s3_use & s3_pad) begin
            s4_operand0 <= b_rdata[35:0];
        end else if (s3_use & s3_head) begin
            s4_operand0 <= q_even;
        end else begin
            s4_operand0 <= 36'd0;
        end
        if (s3_use & s3_pad & s3_slot1) begin
            s4_operand1 <= b_rdata[71:36];
        end else if (s3_use & s3_head & s3_slot1) begin
            s4_operand1 <= q_odd;
        end else begin
            s4_operand1 <= 36'd0;
        end
    end

    // Fold arithmetic: body minus q for the head, head plus pad for the padding
    wire        s4_add = s4_kind == KIND_PAD;
    wire [35:0] fold0;
    wire [35:0] fold1;

    fde_frontend_fold u_fold0 (
        .add     (s4_add),
        .sample  (s4_data[23:0]),
        .operand (s4_operand0),
        .result  (fold0)
    );

    fde_frontend_fold u_fold1 (
        .add     (s4_add),
        .sample  (s4_data[47:24]),
        .operand (s4_operand1),
        .result  (fold1)
    );

    wire write_a0 = s4_valid;
    wire write_a1 = s4_valid & (s4_slot1 | (s4_kind != KIND_PAD));
    wire write_b0 = s4_valid & (s4_kind == KIND_HEAD);
    wire write_b1 = write_b0 & s4_slot1;

    // CIR stream
    // From the frame's first beat the port looks for the frame's own CIR by sequence number.
    // A tap offered with cir_first is registered while cir_ready is low and judged in the
    // next cycle, which keeps the 4-bit compare off the input paths. The frame's own CIR is
    // taken, an older one is taken and dropped up to its cir_last, and one of a later frame
    // waits. A tap without cir_first is taken alone and dropped, since the tap behind it may
    // be a first tap. A CIR begun before the window closes runs to its cir_last with
    // cir_ready high, and the port then stays low until the next frame's first beat.

    reg  [2:0] cir_port;
    reg        offer_valid;
    reg        offer_first;
    reg  [3:0] offer_seq;

    wire       cir_take = cir_valid & cir_ready;
    wire       cir_ends = cir_take & cir_last;
    wire [3:0] offer_distance = offer_seq - frame_seq;
    wire       offer_judged = (cir_port == PORT_SEEK) & ~cir_ready & offer_valid & ~cir_closed;
    wire       offer_headless = offer_judged & ~offer_first;
    wire       offer_own = offer_judged & offer_first & (offer_distance == 4'd0);
    wire       offer_older = offer_judged & offer_first & offer_distance[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
        end else begin
            offer_valid <= cir_valid & ~cir_ready;
        end
        offer_first <= cir_first;
        offer_seq <= cir_seq;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cir_port <= PORT_IDLE;
            cir_ready <= 1'b0;
        end else if (first_good) begin
            cir_port <= PORT_SEEK;
            cir_ready <= 1'b0;
        end else begin
            case (cir_port)
                PORT_SEEK: begin
                    cir_ready <= offer_headless | offer_own | offer_older;
                    if (cir_closed) begin
                        cir_port <= PORT_IDLE;
                    end else if (offer_own) begin
                        cir_port <= PORT_OWN;
                    end else if (offer_older) begin
                        cir_port <= PORT_OLDER;
                    end
                end
                PORT_OLDER: begin
                    if (cir_ends) begin
                        cir_ready <= 1'b0;
                        cir_port <= PORT_SEEK;
                    end else if (cir_closed) begin
                        cir_port <= PORT_DRAIN;
                    end
                end
                PORT_OWN: begin
                    if (cir_ends) begin
                        cir_ready <= 1'b0;
                        cir_port <= PORT_IDLE;
                    end else if (cir_closed) begin
                        cir_port <= PORT_DRAIN;
                    end
                end
                // idle and drain: cir_ready is low while idle, so only a drain ends here
                default: begin
                    if (cir_ends) begin
                        cir_ready <= 1'b0;
                        cir_port <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    reg        tap_valid;
    reg        tap_first_mark;
    reg        tap_last_mark;
    reg [23:0] tap_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= cir_take & (cir_port == PORT_OWN) & ~cir_closed;
        end
        tap_first_mark <= cir_first;
        tap_last_mark <= cir_last;
        tap_data <= {cir_q, cir_i};
    end

    // Tap store
    // The count handed to the sequencer includes the tap being written, so a tap taken
    // in the cycle before the window closes still counts for step 2.
    reg  [1:0] cir_state;
    reg  [9:0] tap_count;

    wire tap_first = tap_valid & (cir_state == CIR_WAIT) & tap_first_mark;
    wire tap_next = tap_valid & (cir_state == CIR_TAPS);
    wire tap_store = tap_first | (tap_next & (tap_count < frame_length));
    wire tap_last_wrong = tap_count != frame_length - 10'd1;
    wire cir_length_now = (tap_first | tap_next) & tap_last_mark & tap_last_wrong;
    wire cir_waiting = (cir_state == CIR_WAIT) | (cir_state == CIR_TAPS);
    wire cir_late_now = cir_closed & ~tap_valid & cir_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            cir_state <= CIR_IDLE;
            tap_count <= 10'd0;
        end else if (first_good) begin
            cir_state <= CIR_WAIT;
            tap_count <= 10'd0;
        end else begin
            if (tap_store) begin
                tap_count <= tap_count + 10'd1;
            end
            if (cir_late_now) begin
                cir_state <= CIR_DRAIN;
            end else if ((tap_first | tap_next) & tap_last_mark) begin
                cir_state <= CIR_IDLE;
            end else if (tap_first) begin
                cir_state <= CIR_TAPS;
            end
        end
    end

    always @* begin
        cir_taps = tap_count + {9'd0, tap_store};
    end

    // Error events
    // CIR errors are sent a cycle late and wait behind a burst error, so that the channel
    // counts both when they meet.

    reg cir_length_pending;
    reg cir_late_pending;

    wire cir_send = ~burst_error_now;
    wire first_bad = first_take & (chan_bad | pn_bad);
    wire code_error = first_take & pn_bad & ~chan_bad;

    always @(posedge clk) begin
        if (!rst_n) begin
            cir_length_pending <= 1'b0;
            cir_late_pending <= 1'b0;
            ev_frame_length <= 1'b0;
            ev_cir_length <= 1'b0;
            ev_cir_late <= 1'b0;
            ev_channel <= 1'b0;
            ev_pn_code <= 1'b0;
            ev_error <= 1'b0;
            pad_clear <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            frame_start <= first_good;
            ev_channel <= first_bad & chan_bad;
            ev_pn_code <= first_bad & pn_bad;
            ev_frame_length <= burst_error_now;
            ev_cir_length <= cir_send & cir_length_pending;
            ev_cir_late <= cir_send & cir_late_pending;
            ev_error <= burst_error_now | (cir_send & cir_length_pending) | code_error;
            pad_clear <= burst_error_now | (cir_send & cir_length_pending) | code_error;
            if (cir_send) begin
                cir_length_pending <= cir_length_now | cir_late_now;
                cir_late_pending <= cir_late_now;
            end else begin
                cir_length_pending <= cir_length_pending | cir_length_now | cir_late_now;
                cir_late_pending <= cir_late_pending | cir_late_now;
            end
        end
    end

    assign ev_error_chan = frame_chan;

    // Store requests
    // Every field is zero while its macro is not asked for, since the stores OR all units.

    wire        write_c0 = tap_store & ~tap_count[0];
    wire        write_c1 = tap_store & tap_count[0];
    wire [17:0] tap_re = {{2{tap_data[11]}}, tap_data[11:0], 4'd0};
    wire [17:0] tap_im = {{2{tap_data[23]}}, tap_data[23:12], 4'd0};
    wire [35:0] tap_word = {tap_im, tap_re};

    always @(posedge clk) begin
        if (!rst_n) begin
            wk_ce <= 6'd0;
            wk_we <= 6'd0;
            pn_ce <= 3'd0;
        end else begin
            wk_ce <= {write_c1, write_c0, write_b1 | read_b1, write_b0 | read_b0,
                      write_a1, write_a0};
            wk_we <= {write_c1, write_c0, write_b1, write_b0, write_a1, write_a0};
            pn_ce <= ({3{read_q}} & pn_even_macro) | ({3{read_q & s1_slot1}} & pn_odd_macro);
        end
        wk_addr[11 * `FDE_MACRO_A0 +: 11] <= write_a0 ? s4_pair : 11'd0;
        wk_addr[11 * `FDE_MACRO_A1 +: 11] <= write_a1 ? s4_pair : 11'd0;
        wk_addr[11 * `FDE_MACRO_B0 +: 11] <= write_b0 ? s4_pair : (read_b0 ? s1_pair : 11'd0);
        wk_addr[11 * `FDE_MACRO_B1 +: 11] <= write_b1 ? s4_pair : (read_b1 ? s1_pair : 11'd0);
        wk_addr[11 * `FDE_MACRO_C0 +: 11] <= write_c0 ? {2'b00, tap_count[9:1]} : 11'd0;
        wk_addr[11 * `FDE_MACRO_C1 +: 11] <= write_c1 ? {2'b00, tap_count[9:1]} : 11'd0;
        wk_wdata[36 * `FDE_MACRO_A0 +: 36] <= write_a0 ? fold0 : 36'd0;
        wk_wdata[36 * `FDE_MACRO_A1 +: 36] <= write_a1 ? fold1 : 36'd0;
        wk_wdata[36 * `FDE_MACRO_B0 +: 36] <= write_b0 ? fold0 : 36'd0;
        wk_wdata[36 * `FDE_MACRO_B1 +: 36] <= write_b1 ? fold1 : 36'd0;
        wk_wdata[36 * `FDE_MACRO_C0 +: 36] <= write_c0 ? tap_word : 36'd0;
        wk_wdata[36 * `FDE_MACRO_C1 +: 36] <= write_c1 ? tap_word : 36'd0;
        for (i = 0; i < 3; i = i + 1) begin
            if (read_q & pn_even_macro[i]) begin
                pn_addr[11 * i +: 11] <= pn_even_word;
            end else if (read_q & s1_slot1 & pn_odd_macro[i]) begin
                pn_addr[11 * i +: 11] <= pn_odd_word;
            end else begin
                pn_addr[11 * i +: 11] <= 11'd0;
            end
        end
    end

    // Clock request: the gate stays open until the streams, the pipeline and the store
    // requests are all idle.
    assign active = fr_ready | cir_ready | (cir_port == PORT_SEEK) | in_take | tap_valid | fill_on
                  | s0_valid | s1_valid | (|pipe_valid) | s4_valid
                  | cir_length_pending | frame_start | pad_clear | ev_channel | ev_pn_code
                  | ev_frame_length | ev_cir_length | ev_cir_late | (|wk_ce) | (|pn_ce);

endmodule
