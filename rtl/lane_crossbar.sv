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

        // Select the band that the lane's read went to
        assign selected_data = band_data[select_group[i]];

        // Register the word and its tags
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                word_valid[i] <= 1'b0;
                word_is_reference[i] <= 1'b0;
                word_mean[i] <= '0;
            end else begin
                word_valid[i] <= select_valid[i];
                word_is_reference[i] <= select_reference[i];
                word_mean[i] <= select_mean[i];
            end
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                word_data[i] <= '0;
            end else if (select_valid[i]) begin
                word_data[i] <= selected_data;
            end
        end
    end

endmodule
