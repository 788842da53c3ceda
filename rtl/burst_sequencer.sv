// Burst sequencer and regional clock enables

module burst_sequencer #(
    parameter int LANES = 3
) (
    input  logic                   clock,
    input  logic                   reset_n,
    input  logic                   test_mode,

    input  logic                   control_enable,
    input  logic                   burst_request,
    input  logic                   request_sign,

    input  logic [1:0][31:0]       stored_valid,
    input  logic [1:0][31:0]       stored_fresh,
    input  logic [1:0][31:0]       stored_sign,
    input  logic [1:0][31:0][7:0]  stored_mean,
    output logic [31:0]            fresh_clear,
    output logic [31:0]            read_pending,

    output logic [7:0]             read_request,
    output logic [7:0][7:0]        read_address,

    output logic [LANES-1:0]       select_valid,
    output logic [LANES-1:0][1:0]  select_group,
    output logic [LANES-1:0]       select_reference,
    output logic [LANES-1:0][7:0]  select_mean,

    output logic [LANES-1:0]       mac_enable,
    output logic [LANES-1:0]       mac_first,
    output logic [LANES-1:0]       mac_last,
    output logic [LANES-1:0]       row_start,

    output logic                   round_done,
    output logic [4:0]             round_beamlet_base,
    output logic [LANES-1:0]       lane_present,
    output logic [LANES-1:0]       lane_result_valid,
    output logic                   burst_sign,
    output logic [6:0]             burst_count,
    output logic                   burst_done,
    output logic                   burst_running,
    output logic [15:0]            pass_cycles,

    input  logic                   fifo_valid,
    input  logic                   writer_busy,
    input  logic                   pixel_clear,
    input  logic                   phase_known,
    input  logic                   fit_busy,
    input  logic                   demodulator_busy,
    input  logic                   calibration_pending,
    input  logic                   memory_read_request,
    output logic [LANES-1:0]       lane_enable,
    output logic                   memory_enable,
    output logic                   fit_enable
);

    localparam int BEAMLETS = 32;
    localparam int ROUNDS = (BEAMLETS + LANES - 1) / LANES;
    localparam int MEMORIES = 8;
    localparam int ISSUE_DELAY = 5;
    localparam int RESULT_DELAY = 9;
    localparam int TAIL = 4;

    // Burst state
    logic       running;
    logic       start;
    logic       request_pending;
    logic       pending_sign;

    // Position of the next cycle in the burst
    // Lead frames are frames 12 to 15 of round -1, which read the first reference row.
    logic       lead;
    logic       round_parity;
    logic [4:0] current_round;
    logic [4:0] next_round;
    logic [3:0] frame;
    logic [2:0] phase;
    logic [1:0] row;
    logic [1:0] quarter;
    logic       frame_end;
    logic       round_end;
    logic       live_slot;
    logic       reference_slot;
    logic       reference_ahead;
    logic       snapshot_now;
    logic       round_last_now;

    // Lanes in the next cycle
    logic [LANES-1:0]      current_present;
    logic [LANES-1:0]      next_present;
    logic [LANES-1:0][4:0] current_beamlet;
    logic [LANES-1:0][4:0] next_beamlet;
    logic [LANES-1:0]      lane_read;
    logic [LANES-1:0][2:0] lane_memory;
    logic [LANES-1:0][7:0] lane_address;
    logic [LANES-1:0][7:0] lane_mean;
    logic [LANES-1:0]      lane_snapshot;

    // Tag and issue pipelines
    logic [2:0][LANES-1:0]      tag_valid;
    logic [2:0][LANES-1:0][1:0] tag_group;
    logic [2:0][LANES-1:0]      tag_reference;
    logic [2:0][LANES-1:0][7:0] tag_mean;

    logic [ISSUE_DELAY-1:0][LANES-1:0] issue_lane;
    logic [ISSUE_DELAY-1:0]            issue_first;
    logic [ISSUE_DELAY-1:0]            issue_last;
    logic [ISSUE_DELAY-1:0]            issue_row;
    logic [ISSUE_DELAY-1:0]            issue_pass_start;
    logic [ISSUE_DELAY-1:0]            issue_pass_end;
    logic                              pass_start;
    logic                              pass_end;
    logic                              round_last;

    // Validity snapshots, one slot per round parity
    logic [1:0][LANES-1:0] snapshot_valid;

    // Round being finished
    logic [4:0]       finishing_round;
    logic             finishing_slot;
    logic             finishing_final;
    logic [LANES-1:0] finishing_present;
    logic [LANES-1:0] finishing_next_present;
    logic [RESULT_DELAY-2:0] result_wait;

    logic        pass_counting;
    logic [15:0] pass_counter;

    logic [LANES-1:0] lane_in_use;
    logic [LANES-1:0] lane_activity;
    logic             memory_activity;
    logic             fit_activity;

    // Start a burst
    // A request is held only while bursts are enabled, and a later request replaces a held one.
    assign start = !running && control_enable && (burst_request || request_pending);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            request_pending <= 1'b0;
            pending_sign <= 1'b0;
            burst_sign <= 1'b0;
            burst_count <= '0;
        end else begin
            running <= start || (running && !burst_done);
            request_pending <= control_enable && !start && (burst_request || request_pending);
            if (burst_request) begin
                pending_sign <= request_sign;
            end
            if (start) begin
                burst_sign <= burst_request ? request_sign : pending_sign;
                burst_count <= burst_count + 7'd1;
            end
        end
    end

    assign burst_running = running;

    // Step the position
    assign frame_end = phase == 3'd7;
    assign round_end = frame_end && frame == 4'd15;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lead <= 1'b0;
            round_parity <= 1'b0;
            current_round <= '0;
            next_round <= '0;
            frame <= '0;
            phase <= '0;
        end else if (start) begin
            lead <= 1'b1;
            round_parity <= 1'b1;
            current_round <= '0;
            next_round <= '0;
            frame <= 4'd12;
            phase <= 3'd1;
        end else if (running) begin
            phase <= phase + 3'd1;
            if (frame_end) begin
                frame <= frame + 4'd1;
            end
            if (round_end) begin
                lead <= 1'b0;
                round_parity <= !round_parity;
                current_round <= next_round;
                next_round <= next_round + 5'd1;
            end
        end
    end

    // Decode the frame
    assign row = frame[3:2];
    assign quarter = frame[1:0];
    assign live_slot = phase == 3'd0 || phase == 3'd2;
    assign reference_slot = phase == 3'd4 || phase == 3'd6;
    assign reference_ahead = row == 2'd3;
    assign snapshot_now = running && frame == 4'd12 && phase == 3'd4;
    assign round_last_now = running && !lead && round_end && 32'(current_round) < ROUNDS;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [9:0] current_number;
        logic [9:0] next_number;
        logic [4:0] beamlet;
        logic [1:0] read_row;
        logic       half;

        assign current_number = 10'(current_round) * 10'(LANES) + 10'(i);
        assign next_number = 10'(next_round) * 10'(LANES) + 10'(i);
        assign current_present[i] = !lead && current_number < 10'(BEAMLETS);
        assign next_present[i] = next_number < 10'(BEAMLETS);
        assign current_beamlet[i] = current_number[4:0];
        assign next_beamlet[i] = next_number[4:0];

        // Choose the word this lane reads
        assign half = live_slot;
        assign beamlet = reference_slot && reference_ahead ? next_beamlet[i] : current_beamlet[i];
        assign read_row = live_slot ? row : (reference_ahead ? 2'd0 : row + 2'd1);

        always_comb begin
            if (live_slot) begin
                lane_read[i] = running && current_present[i];
            end else if (reference_slot) begin
                lane_read[i] = running && (reference_ahead ? next_present[i] : current_present[i]);
            end else begin
                lane_read[i] = 1'b0;
            end
        end

        assign lane_memory[i] = {phase[1], beamlet[1:0]};
        assign lane_address[i] = {half, beamlet[4:2], read_row, quarter};
        assign lane_mean[i] = stored_mean[half][beamlet];
        assign lane_snapshot[i] = snapshot_now && next_present[i];
    end

    // Request the reads
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_request <= '0;
            read_address <= '0;
        end else begin
            for (int m = 0; m < MEMORIES; m++) begin
                logic       wanted;
                logic [7:0] address;
                wanted = 1'b0;
                address = '0;
                for (int i = 0; i < LANES; i++) begin
                    if (lane_read[i] && lane_memory[i] == 3'(m)) begin
                        wanted = 1'b1;
                        address = address | lane_address[i];
                    end
                end
                read_request[m] <= wanted;
                if (wanted) begin
                    read_address[m] <= address;
                end
            end
        end
    end

    // Check that no two lanes read one memory in a cycle
    for (genvar m = 0; m < MEMORIES; m++) begin : g_memory_check
        logic [LANES-1:0] readers;

        for (genvar i = 0; i < LANES; i++) begin : g_reader
            assign readers[i] = lane_read[i] && lane_memory[i] == 3'(m);
        end

        one_reader : assert property (@(posedge clock) disable iff (reset_n !== 1'b1) $onehot0(readers));
    end

    // Delay the crossbar selects to the read data
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            tag_valid <= '0;
            tag_group <= '0;
            tag_reference <= '0;
            tag_mean <= '0;
            select_valid <= '0;
            select_group <= '0;
            select_reference <= '0;
            select_mean <= '0;
        end else begin
            for (int i = 0; i < LANES; i++) begin
                tag_valid[0][i] <= lane_read[i];
                tag_group[0][i] <= lane_memory[i][1:0];
                tag_reference[0][i] <= reference_slot;
                tag_mean[0][i] <= lane_mean[i];
            end
            for (int s = 1; s < 3; s++) begin
                tag_valid[s] <= tag_valid[s-1];
                tag_group[s] <= tag_group[s-1];
                tag_reference[s] <= tag_reference[s-1];
                tag_mean[s] <= tag_mean[s-1];
            end
            select_valid <= tag_valid[2];
            select_group <= tag_group[2];
            select_reference <= tag_reference[2];
            select_mean <= tag_mean[2];
        end
    end

    // Take the validity snapshot at a beamlet's first read and consume its strips
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            snapshot_valid <= '0;
            fresh_clear <= '0;
        end else begin
            fresh_clear <= '0;
            for (int i = 0; i < LANES; i++) begin
                if (lane_snapshot[i]) begin
                    snapshot_valid[!round_parity][i] <= stored_valid[0][next_beamlet[i]]
                        && stored_fresh[0][next_beamlet[i]]
                        && stored_valid[1][next_beamlet[i]]
                        && stored_fresh[1][next_beamlet[i]]
                        && stored_sign[0][next_beamlet[i]] == stored_sign[1][next_beamlet[i]];
                    fresh_clear[next_beamlet[i]] <= 1'b1;
                end
            end
        end
    end

    // Protect the strips that the burst has not yet read
    // Each round releases its own beamlets once its last read has been requested.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pending <= '0;
        end else if (start) begin
            read_pending <= '1;
        end else if (running && round_end && !lead) begin
            read_pending <= read_pending << LANES;
        end
    end

    // Delay the lane controls to the operand issue
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issue_lane <= '0;
            issue_first <= '0;
            issue_last <= '0;
            issue_row <= '0;
            issue_pass_start <= '0;
            issue_pass_end <= '0;
            mac_enable <= '0;
            mac_first <= '0;
            mac_last <= '0;
            row_start <= '0;
            pass_start <= 1'b0;
            pass_end <= 1'b0;
            round_last <= 1'b0;
        end else begin
            issue_lane[0] <= running ? current_present : '0;
            issue_first[0] <= frame == 4'd0 && phase == 3'd0;
            issue_last[0] <= round_end;
            issue_row[0] <= quarter == 2'd0 && phase == 3'd0;
            issue_pass_start[0] <= running && !lead && current_round == 5'd0 && frame == 4'd0 && phase == 3'd0;
            issue_pass_end[0] <= round_last_now && !next_present[0];
            for (int s = 1; s < ISSUE_DELAY; s++) begin
                issue_lane[s] <= issue_lane[s-1];
                issue_first[s] <= issue_first[s-1];
                issue_last[s] <= issue_last[s-1];
                issue_row[s] <= issue_row[s-1];
                issue_pass_start[s] <= issue_pass_start[s-1];
                issue_pass_end[s] <= issue_pass_end[s-1];
            end
            for (int i = 0; i < LANES; i++) begin
                mac_enable[i] <= issue_lane[ISSUE_DELAY-1][i];
                mac_first[i] <= issue_lane[ISSUE_DELAY-1][i] && issue_first[ISSUE_DELAY-1];
                mac_last[i] <= issue_lane[ISSUE_DELAY-1][i] && issue_last[ISSUE_DELAY-1];
                row_start[i] <= issue_lane[ISSUE_DELAY-1][i] && issue_row[ISSUE_DELAY-1];
            end
            pass_start <= issue_pass_start[ISSUE_DELAY-1];
            pass_end <= issue_pass_end[ISSUE_DELAY-1];
            round_last <= issue_lane[ISSUE_DELAY-1][0] && issue_last[ISSUE_DELAY-1];
        end
    end

    // Measure the pass, first issue to one past the last
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pass_counting <= 1'b0;
            pass_counter <= '0;
            pass_cycles <= '0;
        end else begin
            if (pass_start) begin
                pass_counting <= 1'b1;
                pass_counter <= 16'd1;
            end else if (pass_counting) begin
                pass_counter <= pass_counter + 16'd1;
            end
            if (pass_end) begin
                pass_counting <= 1'b0;
                pass_cycles <= pass_counter + 16'd1;
            end
        end
    end

    // Note the round being finished
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            finishing_round <= '0;
            finishing_slot <= 1'b0;
            finishing_final <= 1'b0;
            finishing_present <= '0;
            finishing_next_present <= '0;
        end else if (round_last_now) begin
            finishing_round <= current_round;
            finishing_slot <= round_parity;
            finishing_final <= !next_present[0];
            finishing_present <= current_present;
            finishing_next_present <= next_present;
        end
    end

    // Report the round once every lane result is in
    // Lanes give their result at most eight cycles after the last issue, so the report waits nine.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            result_wait <= '0;
            round_done <= 1'b0;
            round_beamlet_base <= '0;
            lane_present <= '0;
            lane_result_valid <= '0;
            burst_done <= 1'b0;
        end else begin
            result_wait <= {result_wait[RESULT_DELAY-3:0], round_last};
            round_done <= result_wait[RESULT_DELAY-2];
            if (result_wait[RESULT_DELAY-2]) begin
                round_beamlet_base <= 5'(32'(finishing_round) * LANES);
                lane_present <= finishing_present;
                lane_result_valid <= finishing_present & snapshot_valid[finishing_slot];
            end
            burst_done <= round_done && finishing_final;
        end
    end

    // Decide the regional clock enables one cycle ahead
    // A lane runs from the cycle before its first word to four cycles past its last round's report.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_in_use <= '0;
        end else begin
            for (int i = 0; i < LANES; i++) begin
                if (tag_valid[2][i]) begin
                    lane_in_use[i] <= 1'b1;
                end else if (round_done && finishing_present[i] && !finishing_next_present[i]) begin
                    lane_in_use[i] <= 1'b0;
                end
            end
        end
    end

    assign lane_activity = tag_valid[2] | lane_in_use;
    // Run the strip writer while the phase is unknown, so that it spoils the strips left open
    assign memory_activity = fifo_valid || writer_busy || running || pixel_clear || !phase_known;
    assign fit_activity = running || fit_busy || demodulator_busy || calibration_pending || memory_read_request;

    // The enable registers have no reset and load the reset level as data, which holds every
    // gate open during a core reset. A gated flop whose clock is stopped would otherwise keep its
    // power-up value in simulation, where the synchronized reset may be low from time zero and
    // never fall.
    for (genvar i = 0; i < LANES; i++) begin : g_lane_enable
        logic [2:0] tail;

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                tail <= '0;
            end else begin
                tail <= lane_activity[i] ? 3'(TAIL) : tail - 3'(tail != '0);
            end
        end

        always_ff @(posedge clock) begin
            lane_enable[i] <= !reset_n || lane_activity[i] || tail != '0;
        end
    end

    logic [2:0] memory_tail;
    logic [2:0] fit_tail;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            memory_tail <= '0;
            fit_tail <= '0;
        end else begin
            memory_tail <= memory_activity ? 3'(TAIL) : memory_tail - 3'(memory_tail != '0);
            fit_tail <= fit_activity ? 3'(TAIL) : fit_tail - 3'(fit_tail != '0);
        end
    end

    always_ff @(posedge clock) begin
        memory_enable <= !reset_n || memory_activity || memory_tail != '0;
        fit_enable <= !reset_n || fit_activity || fit_tail != '0;
    end

    // Check that every transfer into a gated region meets its clock
    reads_meet_memory_clock : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
        (|read_request || |select_valid || |fresh_clear) |-> memory_enable);

    issues_meet_lane_clock : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
        (mac_enable & ~lane_enable) == '0);

    reports_meet_fit_clock : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
        (round_done || burst_done) |-> fit_enable);

endmodule
