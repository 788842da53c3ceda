// Reset and unknown-state testbench

`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_PERIOD = 5.714;
    localparam real PIX_PERIOD = 10.0;
    localparam real LENS_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 20.0;
    localparam int  RUN_CYCLES = 4000;
    localparam int  FAIL_LIMIT = 20;

    localparam logic [3:0] OPCODE_REGISTER = 4'd2;
    localparam logic [3:0] OPCODE_CALIBRATION = 4'd3;
    localparam logic [3:0] OPCODE_READ = 4'd4;

    localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS = 8'h01;
    localparam logic [7:0] ADDRESS_GAPS = 8'h03;
    localparam logic [7:0] ADDRESS_PASS_CYCLES = 8'h09;

    logic         core_clk = 1'b0;
    logic         pix_clk = 1'b0;
    logic         lens_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         core_rst_n;
    logic         pix_rst_n;
    logic         lens_rst_n;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    logic [127:0] fe_pixel = '0;
    logic [15:0]  fe_marker = '0;
    wire  [127:0] acq_pixel;
    wire  [15:0]  acq_marker;
    wire  [31:0]  res_data;
    wire          res_valid;
    wire          res_last;
    logic         res_ready = 1'b0;
    wire  [23:0]  lens_focus;
    wire          lens_valid;
    logic         lens_ack = 1'b0;
    logic [1:0]   lens_phase = 2'b00;

    wobble_detector dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .pix_clk    (pix_clk),
        .pix_rst_n  (pix_rst_n),
        .lens_clk   (lens_clk),
        .lens_rst_n (lens_rst_n),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .fe_pixel   (fe_pixel),
        .fe_marker  (fe_marker),
        .acq_pixel  (acq_pixel),
        .acq_marker (acq_marker),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_last   (res_last),
        .res_ready  (res_ready),
        .lens_focus (lens_focus),
        .lens_valid (lens_valid),
        .lens_ack   (lens_ack),
        .lens_phase (lens_phase)
    );

    // Draw the clock phases from the seed
    int  seed = 1;
    real core_offset;
    real pix_offset;
    real lens_offset;
    bit  clocks_ready = 1'b0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        core_offset = real'($urandom_range(999)) * CORE_PERIOD / 1000.0;
        pix_offset = real'($urandom_range(999)) * PIX_PERIOD / 1000.0;
        lens_offset = real'($urandom_range(999)) * LENS_PERIOD / 1000.0;
        $display("xprop: seed %0d, clock phases core %0.3f pix %0.3f lens %0.3f ns",
                 seed, core_offset, pix_offset, lens_offset);
        clocks_ready = 1'b1;
    end

    // Run the clocks
    initial begin
        wait (clocks_ready);
        #(core_offset);
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        wait (clocks_ready);
        #(pix_offset);
        forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
    end

    initial begin
        wait (clocks_ready);
        #(lens_offset);
        forever #(LENS_PERIOD / 2.0) lens_clk = ~lens_clk;
    end

    initial begin
        forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end

    // Count and report failures
    int failures = 0;
    int samples = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= FAIL_LIMIT)
            $display("xprop: FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    // Track the resets for the checks
    // Each domain takes its reset at the second rising edge of its clock after the port falls and
    // clears its port registers at the third. A domain counts as reset once its port has been low
    // at that third edge, and every check waits until all three domains have been reset once.
    bit core_reset_seen = 1'b0;
    bit pix_reset_seen = 1'b0;
    bit lens_reset_seen = 1'b0;
    bit core_in_reset = 1'b0;
    bit pix_in_reset = 1'b0;
    bit lens_in_reset = 1'b0;
    wire armed = core_reset_seen && pix_reset_seen && lens_reset_seen;

    // res_valid is low from the third core_clk edge after core_rst_n falls through the 16th after
    // it rises, the last still in reset
    int core_edge = 0;
    int core_fall_edge = 0;
    int core_last_low_edge = -100;

    always @(posedge core_clk) begin
        core_edge++;
        if (!core_rst_n && core_last_low_edge != core_edge - 1)
            core_fall_edge = core_edge;
        if (!core_rst_n)
            core_last_low_edge = core_edge;
        core_in_reset <= core_edge >= core_fall_edge + 2 && core_edge <= core_last_low_edge + 16;
        if (!core_rst_n && core_edge >= core_fall_edge + 2)
            core_reset_seen <= 1'b1;
    end

    // The bus outputs are zero from the third pix_clk edge after pix_rst_n falls through the fifth
    // after it rises, the first edge that takes data
    int pix_edge = 0;
    int pix_fall_edge = 0;
    int pix_last_low_edge = -100;

    always @(posedge pix_clk) begin
        pix_edge++;
        if (!pix_rst_n && pix_last_low_edge != pix_edge - 1)
            pix_fall_edge = pix_edge;
        if (!pix_rst_n)
            pix_last_low_edge = pix_edge;
        pix_in_reset <= pix_edge >= pix_fall_edge + 2 && pix_edge <= pix_last_low_edge + 5;
        if (!pix_rst_n && pix_edge >= pix_fall_edge + 2)
            pix_reset_seen <= 1'b1;
    end

    // lens_valid is low from the third lens_clk edge after lens_rst_n falls through the third after
    // it rises, the last still in reset
    int lens_edge = 0;
    int lens_fall_edge = 0;
    int lens_last_low_edge = -100;

    always @(posedge lens_clk) begin
        lens_edge++;
        if (!lens_rst_n && lens_last_low_edge != lens_edge - 1)
            lens_fall_edge = lens_edge;
        if (!lens_rst_n)
            lens_last_low_edge = lens_edge;
        lens_in_reset <= lens_edge >= lens_fall_edge + 2 && lens_edge <= lens_last_low_edge + 3;
        if (!lens_rst_n && lens_edge >= lens_fall_edge + 2)
            lens_reset_seen <= 1'b1;
    end

    // Check the core outputs every core cycle
    int result_words = 0;
    int result_packets = 0;

    always @(negedge core_clk) begin
        if (armed) begin
            samples++;
            if ($isunknown(res_valid))
                fail($sformatf("res_valid is %b", res_valid));
            if ($isunknown(res_last))
                fail($sformatf("res_last is %b", res_last));
            if ($isunknown(scan_out))
                fail($sformatf("scan_out is %b", scan_out));
            else if (scan_out != '0)
                fail($sformatf("scan_out is %h in functional mode", scan_out));
            if (res_valid === 1'b1 && $isunknown(res_data))
                fail($sformatf("res_data is %h while res_valid", res_data));
            if (core_in_reset && res_valid === 1'b1)
                fail("res_valid is high in core reset");
        end
    end

    always @(posedge core_clk) begin
        if (armed && res_valid === 1'b1 && res_ready) begin
            result_words++;
            if (res_last === 1'b1)
                result_packets++;
        end
    end

    // Check the pixel outputs every pixel cycle
    int bus_words = 0;

    always @(negedge pix_clk) begin
        if (armed) begin
            samples++;
            if ($isunknown(acq_marker[0]))
                fail($sformatf("acq_marker[0] is %b", acq_marker[0]));
            if (pix_in_reset && acq_marker[0] === 1'b1)
                fail("acq_marker[0] is high in pixel reset");
            if (acq_marker[0] === 1'b1)
                bus_words++;
        end
    end

    // Check the lens outputs every lens cycle
    always @(negedge lens_clk) begin
        if (armed) begin
            samples++;
            if ($isunknown(lens_valid))
                fail($sformatf("lens_valid is %b", lens_valid));
            if (lens_in_reset && lens_valid === 1'b1)
                fail("lens_valid is high in lens reset");
        end
    end

    // Acknowledge the lens port
    always @(negedge lens_clk) begin
        lens_ack <= lens_valid === 1'b1 && !lens_ack;
    end

    // Keep the host ready three cycles in four
    always @(negedge core_clk) begin
        res_ready <= $urandom_range(3) != 0;
    end

    // Drive bus words on the falling pixel edge
    task automatic bus_word(input logic [15:0] marker, input logic [127:0] pixels);
        @(negedge pix_clk);
        fe_marker = marker;
        fe_pixel = pixels;
    endtask

    task automatic bus_idle(input int cycles);
        repeat (cycles) bus_word(16'h0000, '0);
    endtask

    task automatic pixel_word(input int beamlet, input bit line_start, input bit frame_start);
        logic [127:0] pixels;
        for (int k = 0; k < 8; k++)
            pixels[16 * k +: 16] = 16'($urandom);
        bus_word({7'd0, 5'(beamlet), frame_start, line_start, 1'b0, 1'b1}, pixels);
    endtask

    task automatic packet(input logic [63:0] payload);
        bus_word(16'h0003, {64'd0, payload});
    endtask

    task automatic read_request(input logic [7:0] address);
        packet({OPCODE_READ, 2'd0, 2'd0, address, 48'd0});
    endtask

    // Send a frame start, a few strip words and packets
    task automatic traffic;
        pixel_word(0, 1'b1, 1'b1);
        for (int beamlet = 1; beamlet < 4; beamlet++)
            pixel_word(beamlet, 1'b0, 1'b0);
        read_request(ADDRESS_STATUS);
        for (int beamlet = 0; beamlet < 4; beamlet++)
            pixel_word(beamlet, 1'b0, 1'b0);
        packet({OPCODE_REGISTER, 4'd0, ADDRESS_CONTROL, 16'd0, 32'h0000_0003});
        packet({OPCODE_CALIBRATION, 7'd0, 5'd2, 16'd0, 32'h0001_1000});
        read_request(ADDRESS_PASS_CYCLES);
        pixel_word(5, 1'b1, 1'b0);
        read_request(ADDRESS_GAPS);
        bus_idle(20);
    endtask

    // Reset one domain for a few of its own cycles while the traffic goes on
    task automatic reset_pixel;
        $display("xprop: pixel reset alone at %0.3f ns", $realtime);
        @(negedge pix_clk);
        pix_rst_n = 1'b0;
        repeat (3) @(negedge pix_clk);
        pix_rst_n = 1'b1;
    endtask

    task automatic reset_core;
        $display("xprop: core reset alone at %0.3f ns", $realtime);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic reset_lens;
        $display("xprop: lens reset alone at %0.3f ns", $realtime);
        @(negedge lens_clk);
        lens_rst_n = 1'b0;
        repeat (3) @(negedge lens_clk);
        lens_rst_n = 1'b1;
        repeat (2) @(negedge lens_clk);
        lens_phase = 2'b01;
    endtask

    // Count core cycles
    int core_cycles = 0;

    always @(posedge core_clk)
        core_cycles++;

    // Run the stimulus
    initial begin
        wait (clocks_ready);

        // Assert every reset from the unknown start, ahead of the first clock edge
        #1;
        core_rst_n = 1'b0;
        pix_rst_n = 1'b0;
        lens_rst_n = 1'b0;
        $display("xprop: all resets asserted from an unknown start");
        repeat (4) @(negedge lens_clk);
        pix_rst_n = 1'b1;
        repeat (2) @(negedge core_clk);
        lens_rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (30) @(negedge core_clk);
        if (!armed)
            fail("a domain saw no reset edge during power-up");
        $display("xprop: all resets released at %0.3f ns", $realtime);

        // Apply each reset alone in mid-traffic
        lens_phase = 2'b10;
        traffic();
        fork
            traffic();
            begin
                repeat (6) @(negedge pix_clk);
                reset_pixel();
            end
        join
        traffic();
        fork
            traffic();
            begin
                repeat (12) @(negedge core_clk);
                reset_core();
            end
        join
        traffic();
        fork
            traffic();
            reset_lens();
        join
        traffic();

        // Send a burst of traffic every 1,000 cycles to the end
        while (core_cycles < RUN_CYCLES) begin
            if (core_cycles % 1000 < 60)
                traffic();
            else
                bus_idle(1);
        end
        repeat (4) @(negedge lens_clk);

        // Fail a run in which no traffic reached the ports
        $display("xprop: %0d core cycles, %0d samples, %0d bus words out, %0d result words in %0d packets",
                 core_cycles, samples, bus_words, result_words, result_packets);
        if (bus_words == 0)
            fail("no valid word reached acq_marker");
        if (result_packets == 0)
            fail("no packet left the result link");
        if (failures > 0) begin
            $display("XPROP FAIL: %0d failures", failures);
            $error("xprop failed");
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(CORE_PERIOD * (RUN_CYCLES + 2000));
        $display("XPROP FAIL: watchdog");
        $error("xprop watchdog");
        $finish;
    end

endmodule
