// Clock gate checks bound into the RTL for the project's own bench builds

// A macro's clock has an edge at a core clock edge exactly when its chip enable, the core reset
// or scan_en was high before that edge, as the specification's clock gate rules say. The flag
// toggles on every edge of the gated clock, and each core clock edge compares it with its value
// a cycle before.
module fde_sram_gate_check (
    input clk,
    input gated_clk,
    input ce,
    input rst_n,
    input test_enable
);

    reg       edge_flag = 1'b0;
    reg       flag_before = 1'b0;
    reg       request_before = 1'b0;
    reg [1:0] armed = 2'd0;

    always @(posedge gated_clk) begin
        edge_flag <= ~edge_flag;
    end

    always @(posedge clk) begin
        if (armed == 2'd2) begin
            macro_gate_edges: assert ((edge_flag != flag_before) == request_before)
                else $error("macro clock edge %0d, request %0d", edge_flag != flag_before, request_before);
        end
        flag_before <= edge_flag;
        request_before <= ce | ~rst_n | test_enable;
        if (armed != 2'd2 && ^{ce, rst_n, test_enable} !== 1'bx) begin
            armed <= armed + 2'd1;
        end
    end

endmodule

bind fde_sram fde_sram_gate_check gate_check (
    .clk         (clk),
    .gated_clk   (macro_clk),
    .ce          (ce),
    .rst_n       (rst_n),
    .test_enable (test_enable)
);
