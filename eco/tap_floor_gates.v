// Logic that the tap floor ECO adds to the 1.0 netlist, written against that netlist's
// registers. Every register of the layout is a scan flop with only an inverted output, so the
// inputs here are those QN nets. The new registers (ctrl_floor, frame_floor, each lane's
// floor mask upper and on, write_keep and pn_keep) are placed by the ECO script; this module
// gives their D inputs, the new D inputs of hold_rdata[11:8], and the inverted write data that
// wk_wdata and pn_wdata now send to the stores through the keep registers. The front end's
// frame_start register takes the first good beat, so its D net tells when a frame begins.
module tap_floor_gates (
    // register file and crossing
    input  wire         core_rst_n_n,
    input  wire         request_sync_n,
    input  wire         acknowledge_n,
    input  wire         core_up_n,
    input  wire         hold_write_n,
    input  wire [9:0]   hold_addr_n,
    input  wire [3:0]   hold_wdata_n,
    input  wire [3:0]   ctrl_floor_n,
    input  wire [3:0]   rdata_d,
    output wire [3:0]   ctrl_floor_d,
    output wire [3:0]   rdata_next,

    // front end
    input  wire         frame_start_d,
    input  wire [3:0]   frame_floor_n,
    output wire [3:0]   frame_floor_d,

    // transform engine
    input  wire         launch_n,
    input  wire [16:0]  lane0_upper_n,
    input  wire         lane0_on_n,
    input  wire [16:0]  lane1_upper_n,
    input  wire         lane1_on_n,
    input  wire         window_active_n,
    input  wire [35:0]  lane0_data_n,
    input  wire [35:0]  lane1_data_n,
    input  wire [23:0]  write_select0_n,
    input  wire [23:0]  write_select1_n,
    input  wire [11:0]  pn_select0_n,
    input  wire [11:0]  pn_select1_n,
    input  wire [23:0]  write_keep_n,
    input  wire [11:0]  pn_keep_n,
    input  wire [215:0] wk_wdata_n,
    input  wire [107:0] pn_wdata_n,
    output wire [16:0]  lane0_upper_d,
    output wire         lane0_on_d,
    output wire [16:0]  lane1_upper_d,
    output wire         lane1_on_d,
    output wire [23:0]  write_keep_d,
    output wire [11:0]  pn_keep_d,
    output wire [215:0] wk_data_n,
    output wire [107:0] pn_data_n
);

    integer i;

    // CTRL bits 11:8
    wire       acc_valid = ~request_sync_n & acknowledge_n & ~core_up_n;
    wire       ctrl_word = &hold_addr_n;
    wire       ctrl_write = acc_valid & ~hold_write_n & ctrl_word;
    wire [3:0] ctrl_floor = ~ctrl_floor_n;

    assign ctrl_floor_d = core_rst_n_n ? 4'd0 : ctrl_write ? ~hold_wdata_n : ctrl_floor;

    // read data, which is zero in these bits of CTRL before the change
    assign rdata_next = rdata_d | ({4{acc_valid & ctrl_word}} & ctrl_floor);

    // FLOOR taken at the frame's first beat
    wire [3:0] frame_floor = ~frame_floor_n;

    assign frame_floor_d = frame_start_d ? ctrl_floor : core_rst_n_n ? 4'd0 : frame_floor;

    // each lane's floor mask, taken at each pass launch
    reg  [16:0] upper;

    always @* begin
        for (i = 0; i < 17; i = i + 1) begin
            upper[i] = i >= frame_floor;
        end
    end

    assign lane0_upper_d = launch_n ? ~lane0_upper_n : upper;
    assign lane1_upper_d = launch_n ? ~lane1_upper_n : upper;
    assign lane0_on_d = launch_n ? ~lane0_on_n : frame_floor != 4'd0;
    assign lane1_on_d = launch_n ? ~lane1_on_n : frame_floor != 4'd0;

    // taps below the floor in each lane
    wire [16:0] lane0_re_change = lane0_data_n[16:0] ^ {17{lane0_data_n[17]}};
    wire [16:0] lane0_im_change = lane0_data_n[34:18] ^ {17{lane0_data_n[35]}};
    wire [16:0] lane1_re_change = lane1_data_n[16:0] ^ {17{lane1_data_n[17]}};
    wire [16:0] lane1_im_change = lane1_data_n[34:18] ^ {17{lane1_data_n[35]}};
    wire        lane0_below = ~window_active_n & ~lane0_on_n & ~|(lane0_re_change & ~lane0_upper_n)
                            & ~|(lane0_im_change & ~lane0_upper_n);
    wire        lane1_below = ~window_active_n & ~lane1_on_n & ~|(lane1_re_change & ~lane1_upper_n)
                            & ~|(lane1_im_change & ~lane1_upper_n);

    // clear of each quarter word, registered with the write data
    assign write_keep_d = ~(({24{lane0_below}} & ~write_select0_n)
                          | ({24{lane1_below}} & ~write_select1_n));
    assign pn_keep_d = ~(({12{lane0_below}} & ~pn_select0_n)
                       | ({12{lane1_below}} & ~pn_select1_n));

    // write data to the stores, inverted as the registers give it
    genvar quarter;
    genvar macro;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
            for (macro = 0; macro < 6; macro = macro + 1) begin : wk_macros
                assign wk_data_n[36 * macro + 9 * quarter +: 9] = wk_wdata_n[36 * macro + 9 * quarter +: 9]
                                                               | {9{write_keep_n[6 * quarter + macro]}};
            end
            for (macro = 0; macro < 3; macro = macro + 1) begin : pn_macros
                assign pn_data_n[36 * macro + 9 * quarter +: 9] = pn_wdata_n[36 * macro + 9 * quarter +: 9]
                                                               | {9{pn_keep_n[3 * quarter + macro]}};
            end
        end
    endgenerate

endmodule
