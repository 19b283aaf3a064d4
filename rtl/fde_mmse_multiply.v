// Signed 18 x 18 product in two ranks: three 18 x 6 digit products, then their sum.
// The multiplicand comes as three equal copies, one for each digit (low in bits 17:0), and the
// multiplier as three, one for each third of the multiplicand (bits 5:0 first), so that no
// operand flop drives a whole digit product.
module fde_mmse_multiply (
    input  wire               clk,
    input  wire        [53:0] multiplicand,
    input  wire        [53:0] multiplier,
    output reg  signed [35:0] product
);

    // a multiplicand copy times a digit, as three products at bits 6 and 12 of the multiplicand
    function signed [24:0] split_product;
        input [17:0]       value;
        input signed [6:0] digit_bottom;
        input signed [6:0] digit_middle;
        input signed [6:0] digit_top;
        begin
            split_product = $signed({1'b0, value[5:0]}) * digit_bottom
                          + ($signed({1'b0, value[11:6]}) * digit_middle <<< 6)
                          + ($signed(value[17:12]) * digit_top <<< 12);
        end
    endfunction

    wire [17:0] low_multiplicand = multiplicand[17:0];
    wire [17:0] middle_multiplicand = multiplicand[35:18];
    wire [17:0] high_multiplicand = multiplicand[53:36];
    wire [17:0] bottom_multiplier = multiplier[17:0];
    wire [17:0] middle_multiplier = multiplier[35:18];
    wire [17:0] top_multiplier = multiplier[53:36];

    reg signed [24:0] digit_low;
    reg signed [24:0] digit_middle;
    reg signed [23:0] digit_high;

    always @(posedge clk) begin
        digit_low <= split_product(low_multiplicand, {1'b0, bottom_multiplier[5:0]}, {1'b0, middle_multiplier[5:0]},
                                   {1'b0, top_multiplier[5:0]});
        digit_middle <= split_product(middle_multiplicand, {1'b0, bottom_multiplier[11:6]}, {1'b0, middle_multiplier[11:6]},
                                      {1'b0, top_multiplier[11:6]});
        digit_high <= $signed({1'b0, high_multiplicand[5:0]}) * $signed(bottom_multiplier[17:12])
                    + ($signed({1'b0, high_multiplicand[11:6]}) * $signed(middle_multiplier[17:12]) <<< 6)
                    + ($signed(high_multiplicand[17:12]) * $signed(top_multiplier[17:12]) <<< 12);
    end

    always @(posedge clk) begin
        product <= {{11{digit_low[24]}}, digit_low} + {{5{digit_middle[24]}}, digit_middle, 6'd0}
                 + {digit_high, 12'd0};
    end

endmodule
