// Tap floor test of one lane: a tap is below the floor when both rails lie in [-2^level, 2^level),
// that is when bits 17 down to level all equal the sign. Level 0 finds no tap below. The level
// is decoded into a mask of the bits that must equal the sign when a pass is launched, so that
// the test itself is only a few gates deep behind the kernel's output. The signs come as copies
// of bits 17 and 35, one for each half of a part (im, im, re, re from bit 3 down), and the mask
// loads on two pulses, one for each half, to keep each driver's loads low.
module fde_xform_floor (
    input  wire        clk,
    input  wire [1:0]  load,
    input  wire [3:0]  level,
    input  wire [35:0] data,
    input  wire [3:0]  sign,
    input  wire        active,
    output wire        below
);

    reg [16:0] upper;
    reg        on;
    integer    i;

    always @(posedge clk) begin
        if (load[0]) begin
            for (i = 0; i < 9; i = i + 1) begin
                upper[i] <= i >= level;
            end
        end
        if (load[1]) begin
            for (i = 9; i < 17; i = i + 1) begin
                upper[i] <= i >= level;
            end
            on <= level != 4'd0;
        end
    end

    wire [16:0] re_change = {data[16:9] ^ {8{sign[1]}}, data[8:0] ^ {9{sign[0]}}};
    wire [16:0] im_change = {data[34:27] ^ {8{sign[3]}}, data[26:18] ^ {9{sign[2]}}};

    assign below = active & on & ~|(re_change & upper) & ~|(im_change & upper);

endmodule
