// Tap floor test of one lane: a tap is below the floor when both rails lie in [-2^level, 2^level),
// that is when bits 17 down to level all equal the sign. Level 0 finds no tap below. The level
// is decoded into a mask of the bits that must equal the sign when a pass is launched, so that
// the test itself is only a few gates deep behind the kernel's output.
module fde_xform_floor (
    input  wire        clk,
    input  wire        load,
    input  wire [3:0]  level,
    input  wire [35:0] data,
    input  wire        active,
    output wire        below
);

    reg [16:0] upper;
    reg        on;
    integer    i;

    always @(posedge clk) begin
        if (load) begin
            for (i = 0; i < 17; i = i + 1) begin
                upper[i] <= i >= level;
            end
            on <= level != 4'd0;
        end
    end

    wire [16:0] re_change = data[16:0] ^ {17{data[17]}};
    wire [16:0] im_change = data[34:18] ^ {17{data[35]}};

    assign below = active & on & ~|(re_change & upper) & ~|(im_change & upper);

endmodule
