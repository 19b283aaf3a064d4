// Tie cell behind a wrapper, so that the constant stays a cell in the layout

module fde_tie #(
    parameter VALUE = 0
) (
    output value
);

generate
    if (VALUE != 0) begin : high
        TIEHIx1_ASAP7_75t_L u_cell (
            .H(value)
        );
    end else begin : low
        TIELOx1_ASAP7_75t_L u_cell (
            .L(value)
        );
    end
endgenerate

endmodule
