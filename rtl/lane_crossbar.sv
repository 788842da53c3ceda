// Strip read data to the lanes

module lane_crossbar #(
    parameter int LANES = 3
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  test_mode,

    input  logic [3:0][63:0]      band_data,

    input  logic [LANES-1:0]      select_valid,
    input  logic [LANES-1:0][1:0] select_group,
    input  logic [LANES-1:0]      select_reference,
    input  logic [LANES-1:0][7:0] select_mean,

    output logic [LANES-1:0]       word_valid,
    output logic [LANES-1:0]       word_is_reference,
    output logic [LANES-1:0][63:0] word_data,
    output logic [LANES-1:0][7:0]  word_mean
);

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [63:0] selected_data;
        logic        word_enable;
        logic        word_clock;

        // Select the band that the lane's read went to
        assign selected_data = band_data[select_group[i]];

        // Register the word's tags
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                word_valid[i] <= 1'b0;
                word_is_reference[i] <= 1'b0;
            end else begin
                word_valid[i] <= select_valid[i];
                word_is_reference[i] <= select_reference[i];
            end
        end

        // Open the word gate for the lane's select
        assign word_enable = select_valid[i] || !reset_n;

        clock_gate u_word_gate (
            .clock       (clock),
            .enable      (word_enable),
            .test_enable (test_mode),
            .gated_clock (word_clock)
        );

        // Register the word and its mean
        // The lane reads the mean only with a valid word, so it loads with the word.
        always_ff @(posedge word_clock or negedge reset_n) begin
            if (!reset_n) begin
                word_data[i] <= '0;
                word_mean[i] <= '0;
            end else begin
                word_data[i] <= selected_data;
                word_mean[i] <= select_mean[i];
            end
        end
    end

endmodule
