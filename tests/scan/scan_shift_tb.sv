// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS = 16;
    localparam int  MAX_LENGTH = 4096;
    localparam int  EXTRA_BITS = 256;
    localparam real SCAN_PERIOD = 20.0;
    localparam int  REPORT_LIMIT = 4;

    logic         scan_clk = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    wire  [127:0] acq_pixel;
    wire  [15:0]  acq_marker;
    wire  [31:0]  res_data;
    wire          res_valid;
    wire          res_last;
    wire  [23:0]  lens_focus;
    wire          lens_valid;

    // Hold shift mode with every reset port released and the functional clocks quiet
    wobble_detector dut (
        .core_clk   (1'b0),
        .core_rst_n (1'b1),
        .pix_clk    (1'b0),
        .pix_rst_n  (1'b1),
        .lens_clk   (1'b0),
        .lens_rst_n (1'b1),
        .scan_clk   (scan_clk),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .fe_pixel   (128'd0),
        .fe_marker  (16'd0),
        .acq_pixel  (acq_pixel),
        .acq_marker (acq_marker),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_last   (res_last),
        .res_ready  (1'b0),
        .lens_focus (lens_focus),
        .lens_valid (lens_valid),
        .lens_ack   (1'b0),
        .lens_phase (2'b00)
    );

    int    length [CHAINS];
    string clock_name [CHAINS];
    int    listed [CHAINS];
    bit    pattern [CHAINS][];
    int    out_errors [CHAINS];
    int    flop_errors [CHAINS];
    int    flops_checked [CHAINS];
    int    shift_bits;
    int    failures = 0;

    function automatic void fail(string message);
        failures++;
        $display("scan: FAIL %s", message);
    endfunction

    // Read the chain list written at stitching
    task automatic read_chains(input string path);
        int    file;
        string line;
        int    index;
        int    count;
        string clock;
        int    current = -1;
        int    chains_read = 0;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN FAIL: cannot open chain list %s", path);
            $fatal(1, "no chain list");
        end
        foreach (length[c]) begin
            length[c] = -1;
            listed[c] = 0;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line[0] == "#" || line == "\n")
                continue;
            if ($sscanf(line, "chain %d %s %d", index, clock, count) == 3) begin
                if (index != chains_read || index >= CHAINS || count < 1 || count > MAX_LENGTH)
                    fail($sformatf("chain list header out of order or out of range: %s", line));
                else begin
                    length[index] = count;
                    clock_name[index] = clock;
                end
                current = index;
                chains_read++;
            end else if (current < 0) begin
                fail($sformatf("flop before the first chain header: %s", line));
            end else begin
                listed[current]++;
            end
        end
        $fclose(file);
        if (chains_read != CHAINS)
            fail($sformatf("%0d chains listed, %0d expected", chains_read, CHAINS));
        for (int c = 0; c < CHAINS; c++)
            if (length[c] != listed[c])
                fail($sformatf("chain %0d: header gives %0d flops, %0d listed", c, length[c], listed[c]));
    endtask

    // Compare a flop with its bit after the whole shift
    function automatic void check_flop(int chain, int position, logic value);
        logic expected;
        expected = pattern[chain][shift_bits - 1 - position];
        flops_checked[chain]++;
        if (value !== expected) begin
            flop_errors[chain]++;
            if (flop_errors[chain] <= REPORT_LIMIT)
                fail($sformatf("chain %0d flop %0d holds %b, expected %b", chain, position, value, expected));
        end
    endfunction

    task automatic check_contents;
        `include "flops.svh"
    endtask

    // Run the shift clock
    initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    // Shift every chain and check it
    initial begin
        automatic string path;
        automatic int    seed = 1;
        automatic int    longest = 0;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN FAIL: no +chains=FILE");
            $fatal(1, "no chain list");
        end
        void'($value$plusargs("seed=%d", seed));
        read_chains(path);
        if (failures > 0) begin
            $display("SCAN FAIL: chain list unusable");
            $fatal(1, "chain list");
        end

        // Draw a different random sequence for every chain
        foreach (length[c])
            longest = length[c] > longest ? length[c] : longest;
        shift_bits = longest + EXTRA_BITS;
        void'($urandom(seed));
        for (int c = 0; c < CHAINS; c++) begin
            pattern[c] = new[shift_bits];
            for (int t = 0; t < shift_bits; t++)
                pattern[c][t] = 1'($urandom);
            $display("scan: chain %2d %s %5d flops", c, clock_name[c], length[c]);
        end
        $display("scan: shifting %0d bits into every chain", shift_bits);

        // Shift, and compare each output with the bit that went in one chain length before
        for (int t = 0; t < shift_bits; t++) begin
            @(negedge scan_clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (t >= length[c]) begin
                    if (scan_out[c] !== pattern[c][t - length[c]]) begin
                        out_errors[c]++;
                        if (out_errors[c] <= REPORT_LIMIT)
                            fail($sformatf("chain %0d shift %0d: scan_out %b, expected %b",
                                           c, t, scan_out[c], pattern[c][t - length[c]]));
                    end
                end
                scan_in[c] = pattern[c][t];
            end
            if (t % 500 == 0)
                $display("scan: shift %0d of %0d", t, shift_bits);
        end
        @(negedge scan_clk);
        for (int c = 0; c < CHAINS; c++)
            if (scan_out[c] !== pattern[c][shift_bits - length[c]]) begin
                out_errors[c]++;
                fail($sformatf("chain %0d last shift: scan_out %b", c, scan_out[c]));
            end

        // Check that every listed flop holds its own bit
        $display("scan: checking every listed flop");
        check_contents();

        for (int c = 0; c < CHAINS; c++) begin
            if (flops_checked[c] != length[c])
                fail($sformatf("chain %0d: %0d flops checked of %0d", c, flops_checked[c], length[c]));
            $display("scan: chain %2d %s: %0d output errors, %0d flop errors",
                     c, out_errors[c] == 0 && flop_errors[c] == 0 ? "ok    " : "BROKEN",
                     out_errors[c], flop_errors[c]);
        end
        if (failures > 0) begin
            $display("SCAN FAIL: %0d output errors and %0d flop errors over all chains",
                     out_errors.sum(), flop_errors.sum());
            $error("scan shift failed");
        end else begin
            $display("SCAN PASS: %0d chains, %0d bits shifted", CHAINS, shift_bits);
        end
        $finish;
    end

endmodule
