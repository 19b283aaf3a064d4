`timescale 1ns/1ps
`include "fde_defs.vh"

// Transform engine testbench, pass by pass against the reference model
module xform_tb;

    parameter LANES = 2;

    localparam WORDS = 2048;
    localparam POINTS = `FDE_POINTS;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.441 clk = ~clk;

    reg          step_start = 1'b0;
    reg  [1:0]   step_op = 2'd0;
    reg  [1:0]   step_home = 2'd0;
    reg  [1:0]   step_partner = 2'd1;
    reg  [11:0]  step_shifts = 12'd0;
    reg  [11:0]  step_zero_limit = 12'd3780;
    reg  [1:0]   step_last_op = 2'd0;
    reg  [9:0]   step_window = 10'd0;
    reg          step_copy = 1'b0;
    reg  [3:0]   frame_floor = 4'd0;
    reg  [2:0]   step_chan = 3'd0;
    reg  [1:0]   step_qam = 2'd0;
    reg  [31:0]  step_mmse_c = 32'd0;
    wire         step_busy;
    wire         step_done;
    wire [5:0]   wk_ce;
    wire [5:0]   wk_we;
    wire [65:0]  wk_addr;
    wire [215:0] wk_wdata;
    reg  [215:0] wk_rdata;
    wire [2:0]   pn_ce;
    wire [2:0]   pn_we;
    wire [32:0]  pn_addr;
    wire [107:0] pn_wdata;

    fde_xform #(
        .LANES (LANES)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .step_start      (step_start),
        .step_op         (step_op),
        .step_home       (step_home),
        .step_partner    (step_partner),
        .step_shifts     (step_shifts),
        .step_zero_limit (step_zero_limit),
        .step_last_op    (step_last_op),
        .step_window     (step_window),
        .frame_floor     (frame_floor),
        .step_copy       (step_copy),
        .step_chan       (step_chan),
        .step_qam        (step_qam),
        .step_mmse_c     (step_mmse_c),
        .step_busy       (step_busy),
        .step_done       (step_done),
        .wk_ce           (wk_ce),
        .wk_we           (wk_we),
        .wk_addr         (wk_addr),
        .wk_data         (wk_wdata),
        .wk_rdata        (wk_rdata),
        .pn_ce           (pn_ce),
        .pn_we           (pn_we),
        .pn_addr         (pn_addr),
        .pn_data         (pn_wdata)
    );

    // stores: six working macros and three PN macros, one cycle of read latency
    // A macro that is not read gives random data the next cycle, so a stray use shows up.
    reg [35:0] work [0:6*WORDS-1];
    reg [35:0] pn [0:3*WORDS-1];

    integer errors = 0;
    integer checks = 0;
    integer failed_cases = 0;
    integer passed_cases = 0;
    longint cycle = 0;
    integer bus_errors = 0;
    integer bank_errors = 0;
    integer write_count = 0;
    integer pn_write_count = 0;
    bit bad_banks = 0;
    int latency_limit = 22;
    bit unknown_data = 0;

    always @(posedge clk) begin
        automatic int writes = 0;
        cycle <= cycle + 1;
        for (int m = 0; m < 6; m++) begin
            if (wk_ce[m] && wk_we[m]) begin
                work[m * WORDS + wk_addr[11 * m +: 11]] <= wk_wdata[36 * m +: 36];
                writes++;
            end
            if (wk_ce[m] && !wk_we[m]) begin
                wk_rdata[36 * m +: 36] <= work[m * WORDS + wk_addr[11 * m +: 11]];
            end else if (unknown_data) begin
                wk_rdata[36 * m +: 36] <= 36'bx;
            end else begin
                wk_rdata[36 * m +: 36] <= {$urandom, $urandom} & 64'hf_ffff_ffff;
            end
        end
        write_count <= write_count + writes;
        for (int p = 0; p < 3; p++) begin
            if (pn_ce[p] && pn_we[p]) begin
                pn[p * WORDS + pn_addr[11 * p +: 11]] <= pn_wdata[36 * p +: 36];
            end
        end
    end

    // every requester drives zeros when it does not use a macro, and nothing is unknown
    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({step_busy, step_done, wk_ce, wk_we, wk_addr, wk_wdata, pn_ce, pn_we, pn_addr, pn_wdata})) begin
                if (bus_errors < 5) begin
                    $display("unknown output at cycle %0d", cycle);
                end
                bus_errors++;
            end
            for (int m = 0; m < 6; m++) begin
                if (!wk_ce[m] && (wk_we[m] !== 1'b0 || wk_addr[11 * m +: 11] !== 11'd0 || wk_wdata[36 * m +: 36] !== 36'd0)) begin
                    bus_errors++;
                end
                if (wk_ce[m] && !wk_we[m] && wk_wdata[36 * m +: 36] !== 36'd0) begin
                    bus_errors++;
                end
            end
            for (int p = 0; p < 3; p++) begin
                if (!pn_ce[p] && (pn_we[p] !== 1'b0 || pn_addr[11 * p +: 11] !== 11'd0 || pn_wdata[36 * p +: 36] !== 36'd0)) begin
                    bus_errors++;
                end
                if (pn_ce[p] && !pn_we[p]) begin
                    bus_errors++;
                end
                if (pn_ce[p] && pn_we[p]) begin
                    pn_write_count++;
                end
            end
        end
    end

    // two lanes never meet in one macro
    // +bad_banks checks lane 0 against itself, which must fail.
    function automatic bit collides(input bit [5:0] first, input bit [5:0] second);
        return (first & second) != 6'd0;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            automatic bit [5:0] lane0 = dut.read_request[0] | dut.spectrum_request[0] | dut.write_request[0];
            automatic bit [5:0] lane1 = dut.read_request[1] | dut.spectrum_request[1] | dut.write_request[1];
            if (bad_banks) begin
                lane1 = lane0;
            end
            if (collides(lane0, lane1) || collides(dut.read_request[0], dut.write_request[0] | dut.spectrum_request[0])
                || collides(dut.read_request[1], dut.write_request[1] | dut.spectrum_request[1])
                || collides({4'd0, dut.pn_request[0]}, {4'd0, dut.pn_request[1]})) begin
                if (bank_errors < 5) begin
                    $display("bank conflict at cycle %0d: lane 0 %b, lane 1 %b", cycle, lane0, lane1);
                end
                bank_errors++;
            end
        end
    end

    // kernel latency: first read request to first write request of a pass
    longint first_read = -1;
    longint first_write = -1;

    always @(posedge clk) begin
        if (rst_n) begin
            if (first_read < 0 && (wk_ce & ~wk_we) != 6'd0) begin
                first_read = cycle;
            end
            if (first_write < 0 && wk_we != 6'd0) begin
                first_write = cycle;
            end
        end
    end

    // kernel outputs at the bounds, by pass, lane, part and sign (+131071, then -131072)
    // +saturation requires both bounds in every pass, lane and part of a case.
    bit saturation = 0;
    int current_pass = 0;
    int bound_count [0:5][0:1][0:1][0:1];

    for (genvar lane = 0; lane < LANES; lane++) begin : bounds
        always @(posedge clk) begin
            if (rst_n && dut.lanes[lane].present.u_kernel.out_valid) begin
                for (int part = 0; part < 2; part++) begin
                    automatic logic [17:0] value = dut.lanes[lane].present.u_kernel.out_data[18 * part +: 18];
                    if (value == 18'h1ffff) begin
                        bound_count[current_pass][lane][part][0]++;
                    end
                    if (value == 18'h20000) begin
                        bound_count[current_pass][lane][part][1]++;
                    end
                end
            end
        end
    end

    function automatic int bound_total(input int pass_index, input int sign);
        int total = 0;
        for (int lane = 0; lane < 2; lane++) begin
            for (int part = 0; part < 2; part++) begin
                total += bound_count[pass_index][lane][part][sign];
            end
        end
        return total;
    endfunction

    // images
    reg [35:0] stores_image [0:3*POINTS-1];
    reg [35:0] passes_image [0:6*POINTS-1];
    reg [35:0] pn_before [0:3*WORDS-1];
    reg [35:0] pn_after [0:3*WORDS-1];

    task automatic load_stores();
        for (int store = 0; store < 3; store++) begin
            for (int n = 0; n < POINTS; n++) begin
                work[(2 * store + n % 2) * WORDS + n / 2] = stores_image[store * POINTS + n];
            end
        end
        for (int w = 0; w < 3 * WORDS; w++) begin
            pn[w] = pn_before[w];
        end
    endtask

    function automatic int compare_store(input string name, input int pass_index, input int store,
                                         input int offset);
        int mismatches = 0;
        for (int n = 0; n < POINTS; n++) begin
            automatic logic [35:0] got = work[(2 * store + n % 2) * WORDS + n / 2];
            automatic logic [35:0] want = passes_image[offset + n];
            if (got !== want) begin
                if (mismatches < 4) begin
                    $display("  %s pass %0d store %0d n %0d: got %09h want %09h", name, pass_index, store, n,
                             got, want);
                end
                mismatches++;
            end
        end
        return mismatches;
    endfunction

    // window pass taps cleared or kept against the model
    function automatic void compare_floor(input string name, input int store, input int offset, input int window);
        int shown = 0;
        for (int n = 0; n < window; n++) begin
            automatic logic [35:0] got = work[(2 * store + n % 2) * WORDS + n / 2];
            automatic logic [35:0] want = passes_image[offset + n];
            automatic logic signed [17:0] re = got[17:0] | want[17:0];
            automatic logic signed [17:0] im = got[35:18] | want[35:18];
            if (got !== want && got == 36'd0 && shown < 4) begin
                $display("  %s tap %0d (re %0d, im %0d): cleared, the model keeps it", name, n, re, im);
                shown++;
            end
            if (got !== want && want == 36'd0 && shown < 4) begin
                $display("  %s tap %0d (re %0d, im %0d): kept, the model clears it", name, n, re, im);
                shown++;
            end
        end
    endfunction

    int worst_latency = 0;
    int radix_latency [0:5] = '{0, 0, 0, 0, 0, 0};

    // kernel latency of each pass (radix 4, 3, 3, 3, 5, 7), which the pass schedule is built on
    int pass_radix [0:5] = '{4, 3, 3, 3, 5, 7};
    int pass_latency [0:5] = '{12, 15, 15, 15, 14, 16};

    task automatic run_case(input string folder, input string name, input int op, input int home,
                            input int partner, input int shift_field, input int zero_limit, input int last_op,
                            input int window, input int copy, input int chan, input int qam, input longint mmse_c,
                            input int floor, input int passes, input string targets, input bit corrupt);
        int case_errors = 0;
        longint launch_edge;
        longint period;
        longint done_edge = -1;
        int writes_before;

        $readmemh({folder, "/", name, "_stores.hex"}, stores_image);
        $readmemh({folder, "/", name, "_passes.hex"}, passes_image);
        $readmemh({folder, "/", name, "_pn_before.hex"}, pn_before);
        $readmemh({folder, "/", name, "_pn_after.hex"}, pn_after);
        if (corrupt) begin
            passes_image[POINTS / 2] = ~passes_image[POINTS / 2];
        end
        load_stores();
        current_pass = 0;
        foreach (bound_count[p, lane, part, sign]) begin
            bound_count[p][lane][part][sign] = 0;
        end

        @(negedge clk);
        step_op = op[1:0];
        step_home = home[1:0];
        step_partner = partner[1:0];
        step_shifts = shift_field[11:0];
        step_zero_limit = zero_limit[11:0];
        step_last_op = last_op[1:0];
        step_window = window[9:0];
        step_copy = copy[0];
        step_chan = chan[2:0];
        step_qam = qam[1:0];
        step_mmse_c = mmse_c[31:0];
        frame_floor = floor[3:0];
        step_start = 1'b1;
        @(posedge clk);
        launch_edge = cycle;
        @(negedge clk);
        step_start = 1'b0;

        for (int p = 0; p < passes; p++) begin
            automatic bit fused = (p == passes - 1) && (op == 2 || last_op == 1 || last_op == 2);
            period = ((op == 2) || (p == 5 && last_op == 2)) ? `FDE_MMSE_PASS_CYCLES : `FDE_PASS_CYCLES;
            if (LANES == 1) begin
                period = 2 * period;
            end
            current_pass = p;
            first_read = -1;
            first_write = -1;
            writes_before = write_count;
            for (int edge_count = (p == 0) ? 1 : 0; edge_count < period; edge_count++) begin
                @(posedge clk);
                if (step_done && done_edge < 0) begin
                    done_edge = cycle;
                end

                // The floor is loaded when the copy pass or the window pass is launched, so a
                // later change of frame_floor must not reach the taps of this step.
                if ((p == 0 && copy != 0 || p == 5) && edge_count == 4) begin
                    frame_floor <= ~floor[3:0];
                end
            end
            @(negedge clk);
            if (write_count - writes_before != POINTS) begin
                $display("  %s pass %0d: %0d writes, want %0d", name, p, write_count - writes_before, POINTS);
                case_errors++;
            end
            case_errors += compare_store(name, p, targets[p] - "0", p * POINTS);
            if (p == 5 && last_op == 3 && floor != 0) begin
                compare_floor(name, targets[p] - "0", p * POINTS, window);
            end
            if (!fused) begin
                automatic int latency = first_write - first_read;
                if (latency > worst_latency) begin
                    worst_latency = latency;
                end
                radix_latency[p] = latency;
                if (latency != pass_latency[p]) begin
                    $display("  %s pass %0d: radix-%0d kernel latency %0d, expected %0d", name, p, pass_radix[p],
                             latency, pass_latency[p]);
                    case_errors++;
                end
            end else begin
                $display("  %s pass %0d: %0d cycles from first read to first write", name, p,
                         first_write - first_read);
            end
        end

        if (done_edge < 0 || step_busy) begin
            $display("  %s: no step_done within the step (busy %0d)", name, step_busy);
            case_errors++;
        end else begin
            $display("  %s: step_done %0d cycles after step_start", name, done_edge - launch_edge);
        end

        begin
            int positive = 0;
            int negative = 0;
            for (int p = 0; p < passes; p++) begin
                positive += bound_total(p, 0);
                negative += bound_total(p, 1);
                if (saturation) begin
                    $display("  %s pass %0d: %0d outputs at +131071, %0d at -131072", name, p, bound_total(p, 0),
                             bound_total(p, 1));
                    for (int lane = 0; lane < LANES; lane++) begin
                        for (int part = 0; part < 2; part++) begin
                            for (int sign = 0; sign < 2; sign++) begin
                                if (bound_count[p][lane][part][sign] == 0) begin
                                    $display("  %s pass %0d lane %0d %s: no output at %s", name, p, lane,
                                             part ? "im" : "re", sign ? "-131072" : "+131071");
                                    case_errors++;
                                end
                            end
                        end
                    end
                end
            end
            $display("  %s: kernel outputs at the bounds, %0d at +131071 and %0d at -131072", name, positive,
                     negative);
        end

        for (int w = 0; w < 3 * WORDS; w++) begin
            if (pn[w] !== pn_after[w]) begin
                if (case_errors < 8) begin
                    $display("  %s PN macro %0d word %0d: got %09h want %09h", name, w / WORDS, w % WORDS,
                             pn[w], pn_after[w]);
                end
                case_errors++;
            end
        end

        checks++;
        if (case_errors == 0) begin
            passed_cases++;
            $display("case %s: pass", name);
        end else begin
            failed_cases++;
            $display("case %s: FAIL, %0d errors", name, case_errors);
        end
        errors += case_errors;
    endtask

    initial begin
        string folder;
        string only;
        string name;
        string targets;
        string line;
        int file;
        int op, home, partner, shift_field, zero_limit, last_op, window, copy, chan, qam, passes, floor;
        longint mmse_c;
        bit corrupt;

        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "vectors";
        end
        if (!$value$plusargs("case=%s", only)) begin
            only = "";
        end
        bad_banks = $test$plusargs("bad_banks");
        unknown_data = $test$plusargs("unknown_data");
        if ($value$plusargs("latency_limit=%d", latency_limit)) begin
            $display("kernel latency limit %0d", latency_limit);
        end
        corrupt = $test$plusargs("corrupt");
        saturation = $test$plusargs("saturation");

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        file = $fopen({folder, "/cases.txt"}, "r");
        if (file == 0) begin
            $display("no case list in %s", folder);
            $display("BENCH FAIL");
            $finish;
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
                continue;
            end
            // a floor, when the case has one, ends the line
            floor = 0;
            if ($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %s %d", name, op, home, partner, shift_field,
                        zero_limit, last_op, window, copy, chan, qam, mmse_c, passes, targets, floor) != 15
                && $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %s", name, op, home, partner, shift_field,
                           zero_limit, last_op, window, copy, chan, qam, mmse_c, passes, targets) != 14) begin
                $display("cannot read the case line: %s", line);
                errors++;
                continue;
            end
            if (only == "" || only == name) begin
                run_case(folder, name, op, home, partner, shift_field, zero_limit, last_op, window, copy, chan, qam,
                         mmse_c, floor, passes, targets, corrupt);
            end
        end
        $fclose(file);

        for (int p = 0; p < 6; p++) begin
            $display("FIGURE kernel_latency_pass%0d %0d", p, radix_latency[p]);
            if (checks != 0 && radix_latency[p] == 0) begin
                $display("no case measured the kernel latency of pass %0d", p);
                errors++;
            end
        end
        $display("FIGURE kernel_latency %0d", worst_latency);
        if (worst_latency > latency_limit) begin
            $display("kernel latency %0d is over %0d", worst_latency, latency_limit);
            errors++;
        end
        if (bus_errors != 0) begin
            $display("%0d idle requests were not all zero", bus_errors);
            errors++;
        end
        if (bank_errors != 0) begin
            $display("%0d cycles with a bank conflict", bank_errors);
            errors++;
        end
        if (checks == 0) begin
            $display("no case was run");
            errors++;
        end
        $display("%0d passed, %0d failed", passed_cases, failed_cases + ((errors != 0 && failed_cases == 0) ? 1 : 0));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    end

endmodule
