// Sub-pixel peak fit

module subpixel_fit #(
    parameter int LANES = 3
) (
    input  logic                   clock,
    input  logic                   reset_n,
    input  logic                   clock_enabled,

    input  logic                   round_done,
    input  logic [4:0]             round_beamlet_base,
    input  logic [LANES-1:0]       lane_present,
    input  logic [LANES-1:0]       lane_result_valid,

    input  logic [LANES-1:0][3:0]  lane_peak_index,
    input  logic [LANES-1:0][24:0] lane_peak_left,
    input  logic [LANES-1:0][24:0] lane_peak_centre,
    input  logic [LANES-1:0][24:0] lane_peak_right,

    output logic                   fit_valid,
    output logic [4:0]             fit_beamlet,
    output logic [15:0]            fit_shift,
    output logic                   fit_edge,
    output logic                   fit_flat,
    output logic                   fit_strip_valid,
    output logic                   fit_last,
    output logic                   busy
);

    localparam int BEAMLETS = 32;
    localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

    // Slot steps
    // Every lane result takes the whole slot, edge and flat ones too, so that each result leaves
    // a fixed number of cycles after its round ends.
    localparam logic [3:0] STEP_CAPTURE = 4'd0;
    localparam logic [3:0] STEP_DIFFERENCE = 4'd1;
    localparam logic [3:0] STEP_MAGNITUDE = 4'd2;
    localparam logic [3:0] STEP_DIVIDE = 4'd3;
    localparam logic [3:0] STEP_SHIFT = 4'd12;
    localparam logic [3:0] STEP_LAST = 4'd13;

    logic                 round_active;
    logic [4:0]           round_base;
    logic [LANES-1:0]     round_present;
    logic [LANES-1:0]     round_strip_valid;
    logic                 round_final;
    logic [LANE_BITS-1:0] lane;
    logic [3:0]           step;
    logic                 lane_last;

    logic [3:0]           peak_index;
    logic signed [24:0]   peak_left;
    logic signed [24:0]   peak_centre;
    logic signed [24:0]   peak_right;
    logic [4:0]           sample_beamlet;
    logic                 sample_strip_valid;
    logic                 sample_last;

    logic signed [25:0]   difference;
    logic signed [26:0]   denominator;
    logic                 edge_peak;
    logic [25:0]          magnitude;
    logic                 negative;
    logic                 flat;
    logic                 dividing;

    logic                 divide_start;
    logic                 divide_done;
    logic [7:0]           quotient;
    logic signed [8:0]    fraction;
    logic [7:0]           whole_lags;

    // Round sequencing
    // The burst's last round is the one that reaches beamlet 31, which marks its last result
    // without waiting for burst_done.
    assign lane_last = lane == LANE_BITS'(LANES - 1);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            round_active <= 1'b0;
            round_base <= '0;
            round_present <= '0;
            round_strip_valid <= '0;
            round_final <= 1'b0;
            lane <= '0;
            step <= STEP_CAPTURE;
        end else if (!round_active) begin
            if (round_done && clock_enabled) begin
                round_active <= 1'b1;
                round_base <= round_beamlet_base;
                round_present <= lane_present;
                round_strip_valid <= lane_result_valid;
                round_final <= {1'b0, round_beamlet_base} + 6'(LANES) >= 6'(BEAMLETS);
                lane <= '0;
                step <= STEP_CAPTURE;
            end
        end else if ((step == STEP_CAPTURE && !round_present[lane]) || step == STEP_LAST) begin
            step <= STEP_CAPTURE;
            if (lane_last) begin
                round_active <= 1'b0;
            end else begin
                lane <= lane + 1'b1;
            end
        end else begin
            step <= step + 1'b1;
        end
    end

    assign busy = round_active;

    // Take the lane peak
    // The lane outputs cross the die, so they are registered before any arithmetic.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            peak_index <= '0;
            peak_left <= '0;
            peak_centre <= '0;
            peak_right <= '0;
            sample_beamlet <= '0;
            sample_strip_valid <= 1'b0;
            sample_last <= 1'b0;
        end else if (round_active && step == STEP_CAPTURE && round_present[lane]) begin
            peak_index <= lane_peak_index[lane];
            peak_left <= lane_peak_left[lane];
            peak_centre <= lane_peak_centre[lane];
            peak_right <= lane_peak_right[lane];
            sample_beamlet <= round_base + 5'(lane);
            sample_strip_valid <= round_strip_valid[lane];
            sample_last <= round_final && (round_present >> lane) == LANES'(1);
        end
    end

    // Form numerator and denominator
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            difference <= '0;
            denominator <= '0;
            edge_peak <= 1'b0;
        end else if (round_active && step == STEP_DIFFERENCE) begin
            difference <= 26'(peak_right) - 26'(peak_left);
            denominator <= (27'(peak_centre) <<< 1) - 27'(peak_left) - 27'(peak_right);
            edge_peak <= peak_index == 4'd0 || peak_index == 4'd15;
        end
    end

    // Split sign and magnitude
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            magnitude <= '0;
            negative <= 1'b0;
            flat <= 1'b0;
        end else if (round_active && step == STEP_MAGNITUDE) begin
            magnitude <= difference[25] ? 26'(-difference) : 26'(difference);
            negative <= difference[25];
            flat <= !edge_peak && denominator == '0;
        end
    end

    // Divide
    assign divide_start = round_active && step == STEP_DIVIDE && !edge_peak && !flat;

    divider #(
        .WIDTH         (26),
        .QUOTIENT_BITS (8)
    ) u_divider (
        .clock       (clock),
        .reset_n     (reset_n),
        .start       (divide_start),
        .numerator   (magnitude),
        .denominator (denominator[25:0]),
        .done        (divide_done),
        .quotient    (quotient)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            dividing <= 1'b0;
        end else if (round_active && step == STEP_DIVIDE) begin
            dividing <= divide_start;
        end
    end

    // Assemble the shift
    assign fraction = !dividing ? 9'sd0 : negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
    assign whole_lags = 8'(peak_index) - 8'd8;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fit_valid <= 1'b0;
            fit_beamlet <= '0;
            fit_shift <= '0;
            fit_edge <= 1'b0;
            fit_flat <= 1'b0;
            fit_strip_valid <= 1'b0;
            fit_last <= 1'b0;
        end else if (round_active && step == STEP_SHIFT) begin
            fit_valid <= 1'b1;
            fit_beamlet <= sample_beamlet;
            fit_shift <= {whole_lags, 8'h00} + 16'(fraction);
            fit_edge <= edge_peak;
            fit_flat <= flat;
            fit_strip_valid <= sample_strip_valid;
            fit_last <= sample_last;
        end else begin
            fit_valid <= 1'b0;
        end
    end

    // Check the handshakes and the peak rule
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) round_done |-> !round_active);
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) round_active && step == STEP_MAGNITUDE && !edge_peak
        |-> denominator >= 0 && 27'(difference) <= denominator && 27'(-difference) <= denominator);
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) round_active && step == STEP_SHIFT && dividing |-> divide_done);

endmodule
