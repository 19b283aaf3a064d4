// Register file on the core clock. The crossing presents one access at a time, and read
// data and the error flag follow from the access address in the same cycle, so the crossing
// keeps them at the edge that ends the access. Status events set sticky bits and count
// errors and frames per channel, and an event wins over a write that clears its bit.

module fde_regs (
    input          clk,
    input          rst_n,

    input          acc_valid,
    input          acc_write,
    input  [9:0]   acc_addr,
    input  [31:0]  acc_wdata,
    output [31:0]  acc_rdata,
    output         acc_error,

    output         enable,
    output [11:0]  cfg_qam,
    output [191:0] cfg_sigma2,
    output [31:0]  cfg_eps,
    output [3:0]   cfg_floor,

    input          ev_frame_length,
    input          ev_cir_length,
    input          ev_channel,
    input          ev_pn_code,
    input          ev_cir_late,
    input          ev_error,
    input  [2:0]   ev_error_chan,
    input          ev_frame,
    input  [2:0]   ev_frame_chan,

    input  [5:0]   ctx_pad_valid,
    input  [11:0]  ctx_last_pn,
    input          busy
);

localparam [31:0] ID_VALUE = 32'h4644_4501;
localparam [7:0]  REV_MAJOR = 8'h02;
localparam [7:0]  REV_MINOR = 8'h03;
localparam CHANNELS = 6;

reg        ctrl_enable;
reg [3:0]  ctrl_floor;
reg [4:0]  stat_sticky;
reg [31:0] eps;

wire [32*CHANNELS-1:0] channel_rdata;

// Minor revision
// Each bit comes from a tie cell of its own, with a spare tie of the other value placed beside
// it, so that a metal-only change can name itself in REV.
wire [7:0] rev_minor;

genvar rev_bit;
generate
    for (rev_bit = 0; rev_bit < 8; rev_bit = rev_bit + 1) begin : rev_minor_tie
        fde_tie #(
            .VALUE(REV_MINOR[rev_bit])
        ) u_tie (
            .value(rev_minor[rev_bit])
        );
    end
endgenerate

// Decode
// Words 0 to 3 are CTRL, STAT, ID and EPS, and word 5 is REV. Channel c has CFG, SIG and CST
// at word 0x40 + 4c, so the word address carries the channel in bits 5:2 and the register in
// 1:0. ID keeps its 1.0 value, since drivers match it whole, and REV names the revision.
wire       global_word = (acc_addr[9:2] == 8'h00);
wire       rev_word = (acc_addr == 10'h005);
wire       channel_area = (acc_addr[9:5] == 5'b00010) & (acc_addr[4:2] < 3'd6);
wire       channel_word = channel_area & (acc_addr[1:0] != 2'b11);
wire [1:0] offset = acc_addr[1:0];

wire write = acc_valid & acc_write;

assign acc_error = !global_word & !rev_word & !channel_word;

// Global registers

always @(posedge clk) begin
    if (!rst_n) begin
        ctrl_enable <= 1'b0;
    end else if (write && global_word && offset == 2'd0) begin
        ctrl_enable <= acc_wdata[0];
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        ctrl_floor <= 4'd0;
    end else if (write && global_word && offset == 2'd0) begin
        ctrl_floor <= acc_wdata[11:8];
    end
end

wire [4:0] stat_events = {ev_cir_late, ev_pn_code, ev_channel, ev_cir_length, ev_frame_length};
wire [4:0] stat_clear = (write && global_word && offset == 2'd1) ? acc_wdata[4:0] : 5'd0;

always @(posedge clk) begin
    if (!rst_n) begin
        stat_sticky <= 5'd0;
    end else begin
        stat_sticky <= (stat_sticky & ~stat_clear) | stat_events;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        eps <= 32'd0;
    end else if (write && global_word && offset == 2'd3) begin
        eps <= acc_wdata;
    end
end

assign enable = ctrl_enable;
assign cfg_eps = eps;
assign cfg_floor = ctrl_floor;

// Channel registers

genvar c;
generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : channel
        localparam [2:0] NUMBER = c;

        reg [1:0]  qam;
        reg [31:0] sigma2;
        reg [7:0]  errors;
        reg [15:0] frames;
        reg [31:0] rdata;

        wire selected = channel_word & (acc_addr[4:2] == NUMBER);
        wire error_event = ev_error & (ev_error_chan == NUMBER);
        wire frame_event = ev_frame & (ev_frame_chan == NUMBER);

        always @(posedge clk) begin
            if (!rst_n) begin
                qam <= 2'd0;
            end else if (write && selected && offset == 2'd0) begin
                qam <= acc_wdata[1:0];
            end
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                sigma2 <= 32'd0;
            end else if (write && selected && offset == 2'd1) begin
                sigma2 <= acc_wdata;
            end
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                errors <= 8'd0;
            end else if (error_event && errors != 8'hff) begin
                errors <= errors + 8'd1;
            end
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                frames <= 16'd0;
            end else if (frame_event) begin
                frames <= frames + 16'd1;
            end
        end

        always @(*) begin
            rdata = 32'd0;
            if (selected) begin
                case (offset)
                    2'd0: rdata = {30'd0, qam};
                    2'd1: rdata = sigma2;
                    default: rdata = {frames, errors, 5'd0, ctx_last_pn[2*c +: 2], ctx_pad_valid[c]};
                endcase
            end
        end

        assign channel_rdata[32*c +: 32] = rdata;
        assign cfg_qam[2*c +: 2] = qam;
        assign cfg_sigma2[32*c +: 32] = sigma2;
    end
endgenerate

// Read data

reg [31:0] global_rdata;
reg [31:0] channels_rdata;
integer    index;

always @(*) begin
    global_rdata = 32'd0;
    if (global_word) begin
        case (offset)
            2'd0: global_rdata = {20'd0, ctrl_floor, 7'd0, ctrl_enable};
            2'd1: global_rdata = {23'd0, busy, 3'd0, stat_sticky};
            2'd2: global_rdata = ID_VALUE;
            default: global_rdata = eps;
        endcase
    end
    if (rev_word) begin
        global_rdata = {16'd0, REV_MAJOR, rev_minor};
    end
end

always @(*) begin
    channels_rdata = 32'd0;
    for (index = 0; index < CHANNELS; index = index + 1) begin
        channels_rdata = channels_rdata | channel_rdata[32*index +: 32];
    end
end

assign acc_rdata = global_rdata | channels_rdata;

endmodule
