// Reset release synchronizer

module reset_sync #(
    parameter int DEPTH = 2
) (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [DEPTH-1:0] stage;
    logic             last_stage;

    // Shift ones in after release
    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[DEPTH-2:0], 1'b1};
        end
    end

    assign last_stage = stage[DEPTH-1];

    // Hold the domain out of reset during scan
    assign reset_out_n = last_stage | test_mode;

endmodule
