// Configuration registers and request queues

module config_regs (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_mode,

    input  logic        packet_valid,
    // Each opcode reads only its own fields
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] packet_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        gap_event,
    input  logic        overrun_event,
    input  logic        result_drop_event,
    input  logic        focus_skip_event,
    input  logic [7:0]  drop_count_gray,

    input  logic        phase_known,
    input  logic [1:0]  phase,
    input  logic        burst_running,
    input  logic [6:0]  burst_count,
    input  logic [6:0]  period_index,
    input  logic [15:0] pass_cycles,

    output logic        enable,
    output logic [2:0]  period_log2,
    output logic        period_write,
    output logic        sign_invert,

    output logic        calibration_arrival,
    output logic        calibration_pending,
    output logic [4:0]  calibration_beamlet,
    output logic [31:0] calibration_data,
    input  logic        calibration_taken,

    output logic        read_pending,
    output logic [1:0]  read_space,
    output logic [7:0]  read_address,
    input  logic        read_taken,

    input  logic [7:0]  register_address,
    output logic [31:0] register_data
);

    localparam logic [3:0] OPCODE_REGISTER = 4'd2;
    localparam logic [3:0] OPCODE_CALIBRATION = 4'd3;
    localparam logic [3:0] OPCODE_READ = 4'd4;

    localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS = 8'h01;
    localparam logic [7:0] ADDRESS_FIFO_DROPS = 8'h02;
    localparam logic [7:0] ADDRESS_GAPS = 8'h03;
    localparam logic [7:0] ADDRESS_OVERRUNS = 8'h04;
    localparam logic [7:0] ADDRESS_RESULT_DROPS = 8'h05;
    localparam logic [7:0] ADDRESS_READ_DROPS = 8'h06;
    localparam logic [7:0] ADDRESS_FOCUS_SKIPS = 8'h07;
    localparam logic [7:0] ADDRESS_CONFIG_DROPS = 8'h08;
    localparam logic [7:0] ADDRESS_PASS_CYCLES = 8'h09;

    localparam int CALIBRATION_DEPTH = 2;
    localparam int READ_DEPTH = 4;

    logic [3:0]  opcode;
    logic        disabled;
    logic        register_write;
    logic        calibration_write;
    logic        read_request;

    logic [4:0]  calibration_beamlet_queue [CALIBRATION_DEPTH];
    logic [31:0] calibration_data_queue [CALIBRATION_DEPTH];
    logic        calibration_head;
    logic        calibration_tail;
    logic [1:0]  calibration_count;
    logic        calibration_push;
    logic        calibration_pop;
    logic        config_drop_event;

    logic [1:0]  read_space_queue [READ_DEPTH];
    logic [7:0]  read_address_queue [READ_DEPTH];
    logic [1:0]  read_head;
    logic [1:0]  read_tail;
    logic [2:0]  read_count;
    logic        read_push;
    logic        read_pop;
    logic        read_drop_event;

    logic [7:0]  drop_count_synced;
    logic [7:0]  drop_count_binary;
    logic [7:0]  drop_count_previous;
    logic [7:0]  drop_step;
    logic [7:0]  fifo_drops;

    localparam int COUNTERS = 6;
    localparam int COUNT_GAPS = 0;
    localparam int COUNT_OVERRUNS = 1;
    localparam int COUNT_RESULT_DROPS = 2;
    localparam int COUNT_READ_DROPS = 3;
    localparam int COUNT_FOCUS_SKIPS = 4;
    localparam int COUNT_CONFIG_DROPS = 5;

    logic [COUNTERS-1:0] counted_event;
    logic [15:0]         event_count [COUNTERS];

    // Decode the packet

    assign opcode = packet_data[63:60];
    assign register_write = packet_valid && opcode == OPCODE_REGISTER;
    assign calibration_write = packet_valid && opcode == OPCODE_CALIBRATION;
    assign read_request = packet_valid && opcode == OPCODE_READ;

    // Write CONTROL

    // Enable resets to 1. It is held inverted because the kit's plain flip-flops have no set pin.
    assign enable = !disabled;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            disabled <= 1'b0;
            period_log2 <= '0;
            period_write <= 1'b0;
            sign_invert <= 1'b0;
        end else begin
            period_write <= 1'b0;
            if (register_write && packet_data[55:48] == ADDRESS_CONTROL) begin
                disabled <= !packet_data[0];
                period_log2 <= packet_data[3:1];
                period_write <= 1'b1;
                sign_invert <= packet_data[4];
            end
        end
    end

    // Queue calibration writes
    // A packet that finds the queue full is still taken when the head leaves in the same cycle,
    // into the entry that the head frees. The grant comes combinationally from the demodulator, so
    // it selects the entry's data and stays out of the gate enable, whose clock arrives early. The
    // gate opens for every packet at the tail, and a dropped packet leaves the entry as it was.
    assign calibration_pop = calibration_taken;
    assign calibration_push = calibration_write && (calibration_count != 2'(CALIBRATION_DEPTH) || calibration_pop);
    assign config_drop_event = calibration_write && !calibration_push;
    assign calibration_arrival = calibration_write;

    for (genvar i = 0; i < CALIBRATION_DEPTH; i++) begin : g_calibration_entry
        logic entry_clock;

        clock_gate u_calibration_entry_gate (
            .clock       (clock),
            .enable      (!reset_n || (calibration_write && calibration_tail == 1'(i))),
            .test_enable (test_mode),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge reset_n) begin
            if (!reset_n) begin
                calibration_beamlet_queue[i] <= '0;
                calibration_data_queue[i] <= '0;
            end else if (calibration_push) begin
                calibration_beamlet_queue[i] <= packet_data[52:48];
                calibration_data_queue[i] <= packet_data[31:0];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            calibration_head <= 1'b0;
            calibration_tail <= 1'b0;
            calibration_count <= '0;
        end else begin
            if (calibration_push) begin
                calibration_tail <= !calibration_tail;
            end
            if (calibration_pop) begin
                calibration_head <= !calibration_head;
            end
            calibration_count <= calibration_count + 2'(calibration_push) - 2'(calibration_pop);
        end
    end

    assign calibration_pending = calibration_count != '0;
    assign calibration_beamlet = calibration_beamlet_queue[calibration_head];
    assign calibration_data = calibration_data_queue[calibration_head];

    // Check that a write is granted only from a waiting entry
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) calibration_taken |-> calibration_pending);

    // Queue read requests

    assign read_push = read_request && read_count != 3'(READ_DEPTH);
    assign read_pop = read_taken && read_pending;
    assign read_drop_event = read_request && !read_push;

    for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read_entry
        logic entry_clock;

        clock_gate u_read_entry_gate (
            .clock       (clock),
            .enable      (!reset_n || (read_push && read_tail == 2'(i))),
            .test_enable (test_mode),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge reset_n) begin
            if (!reset_n) begin
                read_space_queue[i] <= '0;
                read_address_queue[i] <= '0;
            end else begin
                read_space_queue[i] <= packet_data[57:56];
                read_address_queue[i] <= packet_data[55:48];
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_head <= '0;
            read_tail <= '0;
            read_count <= '0;
        end else begin
            if (read_push) begin
                read_tail <= read_tail + 2'd1;
            end
            if (read_pop) begin
                read_head <= read_head + 2'd1;
            end
            read_count <= read_count + 3'(read_push) - 3'(read_pop);
        end
    end

    assign read_pending = read_count != '0;
    assign read_space = read_space_queue[read_head];
    assign read_address = read_address_queue[read_head];

    // Count FIFO drops

    // The pixel count keeps its value through a pixel reset and clears only at a core reset, so
    // this synchronizer has no reset and keeps sampling through a core reset. The last count seen
    // then is the base that the count after the release is taken from.
    sync_cell #(.WIDTH(8)) u_drop_count_sync (
        .clock(clock),
        .reset_n(1'b1),
        .data_in(drop_count_gray),
        .data_out(drop_count_synced)
    );

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            drop_count_binary[i] = ^(drop_count_synced >> i);
        end
    end

    assign drop_step = drop_count_binary - drop_count_previous;

    always_ff @(posedge clock) begin
        drop_count_previous <= drop_count_binary;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fifo_drops <= '0;
        end else begin
            fifo_drops <= fifo_drops + drop_step;
        end
    end

    // Count events, saturating
    // Each counter takes an edge only at its own event, so the saturation is in the sum.
    assign counted_event[COUNT_GAPS] = gap_event;
    assign counted_event[COUNT_OVERRUNS] = overrun_event;
    assign counted_event[COUNT_RESULT_DROPS] = result_drop_event;
    assign counted_event[COUNT_READ_DROPS] = read_drop_event;
    assign counted_event[COUNT_FOCUS_SKIPS] = focus_skip_event;
    assign counted_event[COUNT_CONFIG_DROPS] = config_drop_event;

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
        logic counter_clock;

        clock_gate u_counter_gate (
            .clock       (clock),
            .enable      (!reset_n || counted_event[c]),
            .test_enable (test_mode),
            .gated_clock (counter_clock)
        );

        always_ff @(posedge counter_clock or negedge reset_n) begin
            if (!reset_n) begin
                event_count[c] <= '0;
            end else begin
                event_count[c] <= event_count[c] + 16'(event_count[c] != 16'hFFFF);
            end
        end
    end

    // Read a register
    always_comb begin
        case (register_address)
            ADDRESS_CONTROL: register_data = {27'd0, sign_invert, period_log2, enable};
            ADDRESS_STATUS: register_data = {14'd0, period_index, burst_count, burst_running, phase[1], phase[0], phase_known};
            ADDRESS_FIFO_DROPS: register_data = {24'd0, fifo_drops};
            ADDRESS_GAPS: register_data = {16'd0, event_count[COUNT_GAPS]};
            ADDRESS_OVERRUNS: register_data = {16'd0, event_count[COUNT_OVERRUNS]};
            ADDRESS_RESULT_DROPS: register_data = {16'd0, event_count[COUNT_RESULT_DROPS]};
            ADDRESS_READ_DROPS: register_data = {16'd0, event_count[COUNT_READ_DROPS]};
            ADDRESS_FOCUS_SKIPS: register_data = {16'd0, event_count[COUNT_FOCUS_SKIPS]};
            ADDRESS_CONFIG_DROPS: register_data = {16'd0, event_count[COUNT_CONFIG_DROPS]};
            ADDRESS_PASS_CYCLES: register_data = {16'd0, pass_cycles};
            default: register_data = '0;
        endcase
    end

endmodule
