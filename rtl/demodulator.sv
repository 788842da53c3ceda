// Shift demodulator and focus sum

module demodulator (
    input  logic        clock,
    input  logic        core_clock,
    input  logic        reset_n,
    input  logic        clock_enabled,

    input  logic        fit_valid,
    input  logic [4:0]  fit_beamlet,
    input  logic [15:0] fit_shift,
    input  logic        fit_edge,
    input  logic        fit_flat,
    input  logic        fit_strip_valid,
    input  logic        fit_last,

    input  logic        burst_sign,
    input  logic [6:0]  burst_count,
    input  logic        burst_running,
    input  logic [2:0]  period_log2,
    input  logic        sign_invert,
    input  logic        period_write,
    input  logic        phase_restart,
    output logic [6:0]  window_index,

    input  logic        calibration_pending,
    input  logic [4:0]  calibration_beamlet,
    input  logic [31:0] calibration_data,
    output logic        calibration_taken,

    input  logic        memory_read_request,
    input  logic [1:0]  memory_read_space,
    input  logic [5:0]  memory_read_address,
    output logic        memory_read_done,
    output logic [31:0] memory_read_data,

    output logic        result_valid,
    output logic [4:0]  result_beamlet,
    output logic [6:0]  result_burst,
    output logic [4:0]  result_flags,
    output logic [15:0] result_shift,
    output logic [23:0] result_defocus,

    output logic        focus_valid,
    output logic        focus_sent,
    output logic [6:0]  focus_burst,
    output logic [23:0] focus_word,
    output logic        focus_skip_event,

    output logic        busy
);

    // Cycles after fit_valid
    localparam int STAGE_OPERANDS = 3;
    localparam int STAGE_PRODUCT = 4;
    localparam int STAGE_SUM = 5;
    localparam int STAGE_DEFOCUS = 6;
    localparam int STAGE_WRITE = 7;
    localparam int STAGE_WEIGHTED = 8;
    localparam int STAGE_ACCUMULATE = 9;
    localparam int STAGE_FOCUS = 10;

    localparam logic [1:0] SPACE_CALIBRATION = 2'd1;
    localparam logic [1:0] SPACE_STATE = 2'd2;

    logic [STAGE_FOCUS:1] stage;

    logic               restart_request;
    logic               restart_pending;
    logic               running_seen;
    logic               burst_opening;
    logic               start_restart;
    logic [2:0]         start_period;
    logic               start_invert;
    logic               burst_open;
    logic               burst_negative;
    logic [6:0]         burst_number;
    logic [2:0]         burst_period;
    logic               burst_start;
    logic [2:0]         period_now;
    logic [6:0]         index_now;
    logic               window_end_now;

    logic [4:0]         item_beamlet;
    logic [15:0]        item_shift;
    logic               item_edge;
    logic               item_flat;
    logic               item_valid;
    logic               item_last;
    logic               item_window_start;
    logic               item_window_end;
    logic               item_first;

    logic               state_enable;
    logic               state_write;
    logic [5:0]         state_address;
    logic [63:0]        state_write_data;
    logic [63:0]        state_macro_data;
    logic [63:0]        state_read;
    logic               calibration_enable;
    logic               calibration_write;
    logic [5:0]         calibration_address;
    logic [63:0]        calibration_write_data;
    // Upper half of each calibration entry is written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]        calibration_macro_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0]        calibration_read;

    logic               calibration_go;
    logic               readback_wanted;
    logic               readback_go;
    logic               state_readback_go;
    logic               calibration_readback_go;
    logic [3:1]         readback_stage;
    logic [1:0]         readback_space;
    logic               readback_upper;

    logic signed [15:0] gain;
    logic signed [4:0]  shift_digit [4];
    logic signed [20:0] partial [4];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]        product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0]        term;
    logic [23:0]        old_sum;
    logic               old_window_valid;
    logic [23:0]        old_defocus;
    logic               old_defocus_valid;
    logic [15:0]        weight;
    logic [23:0]        sum_base;
    logic [23:0]        addend;
    logic [23:0]        sum;
    logic               window_valid;
    logic signed [23:0] defocus;
    logic [23:0]        kept_defocus;
    logic               kept_defocus_valid;

    logic signed [4:0]  weight_digit [4];
    logic signed [28:0] weighted_part [4];
    logic [39:0]        weighted;
    logic               weight_used;
    logic [39:0]        focus_total;
    logic               focus_complete;

    // Result pipeline
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[STAGE_FOCUS-1:1], fit_valid};
        end
    end

    // Take the window restart, period and sign convention as a burst starts
    // All three are latched on the ungated clock in the burst's first running cycle, since the fit
    // clock may be stopped then, and wait there for the burst's first result. A request seen in
    // that same cycle (period_write or phase_restart high) goes to this burst, because
    // period_log2 and sign_invert already hold the written values in that cycle. A later one waits
    // for the next.
    assign restart_request = period_write || phase_restart;
    assign burst_opening = burst_running && !running_seen;

    always_ff @(posedge core_clock or negedge reset_n) begin
        if (!reset_n) begin
            running_seen <= 1'b0;
            restart_pending <= 1'b0;
            start_restart <= 1'b0;
            start_period <= '0;
            start_invert <= 1'b0;
        end else begin
            running_seen <= burst_running;
            if (burst_opening) begin
                start_restart <= restart_pending || restart_request;
                start_period <= period_log2;
                start_invert <= sign_invert;
                restart_pending <= 1'b0;
            end else if (restart_request) begin
                restart_pending <= 1'b1;
            end
        end
    end

    // Window index and burst parameters
    // burst_sign and burst_count load only as a burst starts, and the next start waits for this
    // burst's last round, so they still hold this burst's values at its first result.
    assign burst_start = !burst_open;
    assign period_now = burst_start ? start_period : burst_period;
    assign index_now = burst_start && start_restart ? 7'd0 : window_index;
    assign window_end_now = index_now == 7'((8'd1 << period_now) - 8'd1);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            burst_open <= 1'b0;
            burst_negative <= 1'b0;
            burst_number <= '0;
            burst_period <= '0;
            window_index <= '0;
        end else begin
            if (fit_valid) begin
                burst_open <= !fit_last;
                if (burst_start) begin
                    burst_negative <= burst_sign ^ start_invert;
                    burst_number <= burst_count;
                    burst_period <= start_period;
                end
                if (!fit_last) begin
                    window_index <= index_now;
                end else if (window_end_now) begin
                    window_index <= 7'd0;
                end else begin
                    window_index <= index_now + 7'd1;
                end
            end
        end
    end

    // Take the fit result
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            item_beamlet <= '0;
            item_shift <= '0;
            item_edge <= 1'b0;
            item_flat <= 1'b0;
            item_valid <= 1'b0;
            item_last <= 1'b0;
            item_window_start <= 1'b0;
            item_window_end <= 1'b0;
            item_first <= 1'b0;
        end else if (fit_valid) begin
            item_beamlet <= fit_beamlet;
            item_shift <= fit_shift;
            item_edge <= fit_edge;
            item_flat <= fit_flat;
            item_valid <= fit_strip_valid;
            item_last <= fit_last;
            item_window_start <= index_now == 7'd0;
            item_window_end <= window_end_now;
            item_first <= burst_start;
        end
    end

    // Memory arbitration
    // The demodulator's own accesses win, then a read-back, then a calibration write. A read-back
    // that meets a waiting write of the same word therefore returns the old word. The write is
    // granted in the cycle it is issued, so the queue pops at the edge that loads the pins.
    assign readback_wanted = clock_enabled && memory_read_request && readback_stage == '0 && !memory_read_done;
    assign state_readback_go = readback_wanted && memory_read_space == SPACE_STATE && !fit_valid && !stage[STAGE_WRITE];
    assign calibration_readback_go = readback_wanted && memory_read_space == SPACE_CALIBRATION && !fit_valid;
    assign calibration_go = clock_enabled && calibration_pending && !fit_valid && !calibration_readback_go;
    assign readback_go = state_readback_go || calibration_readback_go
        || (readback_wanted && memory_read_space != SPACE_STATE && memory_read_space != SPACE_CALIBRATION);

    // State entry
    // [23:0] sum, [24] window valid so far, [25] last defocus valid, [63:32] last defocus
    assign kept_defocus = item_window_end ? defocus : old_defocus;
    assign kept_defocus_valid = item_window_end ? window_valid : old_defocus_valid;

    // State memory pin registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state_enable <= 1'b0;
            state_write <= 1'b0;
            state_address <= '0;
            state_write_data <= '0;
        end else begin
            state_enable <= fit_valid || stage[STAGE_WRITE] || state_readback_go;
            state_write <= stage[STAGE_WRITE];
            if (fit_valid) begin
                state_address <= {1'b0, fit_beamlet};
            end else if (stage[STAGE_WRITE]) begin
                state_address <= {1'b0, item_beamlet};
            end else begin
                state_address <= {1'b0, memory_read_address[4:0]};
            end
            if (stage[STAGE_WRITE]) begin
                state_write_data <= {{8{kept_defocus[23]}}, kept_defocus, 6'd0, kept_defocus_valid, window_valid, sum};
            end
        end
    end

    state_ram u_state_ram (
        .clock      (clock),
        .enable     (state_enable),
        .write      (state_write),
        .address    (state_address),
        .write_data (state_write_data),
        .read_data  (state_macro_data)
    );

    // Calibration memory pin registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            calibration_enable <= 1'b0;
            calibration_write <= 1'b0;
            calibration_address <= '0;
            calibration_write_data <= '0;
        end else begin
            calibration_enable <= fit_valid || calibration_go || calibration_readback_go;
            calibration_write <= calibration_go;
            if (fit_valid) begin
                calibration_address <= {1'b0, fit_beamlet};
            end else if (calibration_go) begin
                calibration_address <= {1'b0, calibration_beamlet};
            end else begin
                calibration_address <= {1'b0, memory_read_address[4:0]};
            end
            if (calibration_go) begin
                calibration_write_data <= {32'd0, calibration_data};
            end
        end
    end

    assign calibration_taken = calibration_go;

    state_ram u_calibration_ram (
        .clock      (clock),
        .enable     (calibration_enable),
        .write      (calibration_write),
        .address    (calibration_address),
        .write_data (calibration_write_data),
        .read_data  (calibration_macro_data)
    );

    // Memory output registers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state_read <= '0;
            calibration_read <= '0;
        end else begin
            state_read <= state_macro_data;
            calibration_read <= calibration_macro_data[31:0];
        end
    end

    // Read-back port
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            readback_stage <= '0;
            readback_space <= '0;
            readback_upper <= 1'b0;
            memory_read_done <= 1'b0;
            memory_read_data <= '0;
        end else begin
            readback_stage <= {readback_stage[2:1], readback_go};
            memory_read_done <= readback_stage[3];
            if (readback_go) begin
                readback_space <= memory_read_space;
                readback_upper <= memory_read_address[5];
            end
            if (readback_stage[3]) begin
                if (readback_space == SPACE_STATE) begin
                    memory_read_data <= readback_upper ? state_read[63:32] : state_read[31:0];
                end else if (readback_space == SPACE_CALIBRATION) begin
                    memory_read_data <= calibration_read;
                end else begin
                    memory_read_data <= '0;
                end
            end
        end
    end

    // Multiply gain by shift
    // The 16 x 16 product is split into four digits of the shift, each a 16 x 4 product, and the
    // next stage adds the four. A split at the byte boundary left each multiplier too deep for
    // the 175 MHz grade behind the calibration memory's read register.
    assign gain = calibration_read[15:0];

    for (genvar d = 0; d < 4; d++) begin : g_shift_digit
        if (d == 3) begin : g_signed
            assign shift_digit[d] = 5'($signed(item_shift[15:12]));
        end else begin : g_unsigned
            assign shift_digit[d] = {1'b0, item_shift[4 * d +: 4]};
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            partial <= '{default: '0};
            old_sum <= '0;
            old_window_valid <= 1'b0;
            old_defocus_valid <= 1'b0;
            old_defocus <= '0;
            weight <= '0;
        end else if (stage[STAGE_OPERANDS]) begin
            for (int d = 0; d < 4; d++) begin
                partial[d] <= 21'(gain) * 21'(shift_digit[d]);
            end
            old_sum <= state_read[23:0];
            old_window_valid <= state_read[24];
            old_defocus_valid <= state_read[25];
            old_defocus <= state_read[55:32];
            weight <= calibration_read[31:16];
        end
    end

    assign product = (32'(partial[3]) <<< 12) + (32'(partial[2]) <<< 8) + (32'(partial[1]) <<< 4)
                     + 32'(partial[0]);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            term <= '0;
        end else if (stage[STAGE_PRODUCT]) begin
            term <= product[31:12];
        end
    end

    // Integrate
    // The sign is applied as an inverted addend with a carry in, so the stage stays one adder.
    assign sum_base = item_window_start ? 24'd0 : old_sum;
    assign addend = {{4{term[19]}}, term} ^ {24{burst_negative}};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sum <= '0;
            window_valid <= 1'b0;
        end else if (stage[STAGE_SUM]) begin
            sum <= item_valid ? sum_base + addend + 24'(burst_negative) : sum_base;
            window_valid <= item_valid && (item_window_start || old_window_valid);
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            defocus <= '0;
        end else if (stage[STAGE_DEFOCUS]) begin
            defocus <= $signed(sum) >>> burst_period;
        end
    end

    // Send the result
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            result_beamlet <= '0;
            result_burst <= '0;
            result_flags <= '0;
            result_shift <= '0;
            result_defocus <= '0;
        end else if (stage[STAGE_WRITE]) begin
            result_valid <= 1'b1;
            result_beamlet <= item_beamlet;
            result_burst <= burst_number;
            result_flags <= {item_valid, item_edge, item_flat, item_window_end && window_valid, item_window_end};
            result_shift <= item_shift;
            result_defocus <= item_window_end ? defocus : 24'd0;
        end else begin
            result_valid <= 1'b0;
        end
    end

    // Weight the defocus
    // The weight is split into four unsigned digits, as the shift is above.
    for (genvar d = 0; d < 4; d++) begin : g_weight_digit
        assign weight_digit[d] = {1'b0, weight[4 * d +: 4]};
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            weighted_part <= '{default: '0};
        end else if (stage[STAGE_WRITE]) begin
            for (int d = 0; d < 4; d++) begin
                weighted_part[d] <= 29'(defocus) * 29'(weight_digit[d]);
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            weighted <= '0;
            weight_used <= 1'b0;
        end else if (stage[STAGE_WEIGHTED]) begin
            weighted <= (40'(weighted_part[3]) <<< 12) + (40'(weighted_part[2]) <<< 8)
                        + (40'(weighted_part[1]) <<< 4) + 40'(weighted_part[0]);
            weight_used <= item_window_end && weight != 16'd0;
        end
    end

    // Sum the focus word
    // A defocus never exceeds 2^18 in magnitude. A term is at most 2^30 / 2^12, the mean of N terms
    // stays within that, and a 24-bit sum that wraps (N of 64 or 128) is shifted by 6 or 7. The 32
    // weighted terms therefore stay below 2^39 and the word always fits 24 bits, so a saturation to
    // 24 bits would never act and is left out.
    // The first result of a burst restarts the sum and the send decision, so neither depends on
    // an earlier burst or on the power-up state.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            focus_total <= '0;
            focus_complete <= 1'b1;
        end else if (stage[STAGE_ACCUMULATE]) begin
            if (item_first) begin
                focus_total <= weight_used ? weighted : 40'd0;
                focus_complete <= !weight_used || window_valid;
            end else if (weight_used) begin
                focus_total <= focus_total + weighted;
                focus_complete <= focus_complete && window_valid;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            focus_valid <= 1'b0;
            focus_sent <= 1'b0;
            focus_burst <= '0;
            focus_word <= '0;
            focus_skip_event <= 1'b0;
        end else if (stage[STAGE_FOCUS] && item_last && item_window_end) begin
            focus_valid <= 1'b1;
            focus_sent <= focus_complete;
            focus_burst <= burst_number;
            focus_word <= focus_total[39:16];
            focus_skip_event <= !focus_complete;
        end else begin
            focus_valid <= 1'b0;
            focus_skip_event <= 1'b0;
        end
    end

    // Activity for the region clock enable
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= fit_valid || stage != '0 || calibration_go || calibration_write
                || readback_go || readback_stage != '0 || memory_read_done;
        end
    end

    // Check that the fit clock gives each calibration write its macro edge
    assert property (@(posedge core_clock) disable iff (reset_n !== 1'b1) calibration_write |-> clock_enabled);

    // Check the result spacing and the defocus bound
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) fit_valid |-> stage[STAGE_FOCUS-1:1] == '0);
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) stage[STAGE_WRITE] |-> defocus >= -24'sd262144 && defocus <= 24'sd262144);

endmodule
