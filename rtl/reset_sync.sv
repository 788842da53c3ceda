// Reset synchronizer

module reset_sync #(
    parameter int DEPTH = 2,
    parameter int CLOCKED_STAGES = 0
) (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    localparam int CLEARED_STAGES = DEPTH - CLOCKED_STAGES;

    logic [DEPTH-1:0] stage;
    logic             last_stage;

    // Shift ones in after release
    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage[CLEARED_STAGES-1:0] <= '0;
        end else begin
            stage[CLEARED_STAGES-1:0] <= CLEARED_STAGES'({stage[CLEARED_STAGES-1:0], 1'b1});
        end
    end

    // Assert the reset at a clock edge
    // The top stages have no asynchronous clear, so the domain enters reset at a clock edge and
    // every register and memory pin behind it clears on a timed path. The first of them takes the
    // asynchronous fall of the stage below and may be metastable for that cycle.
    if (CLOCKED_STAGES > 0) begin : g_clocked
        always_ff @(posedge clock) begin
            stage[DEPTH-1:CLEARED_STAGES] <= stage[DEPTH-2:CLEARED_STAGES-1];
        end
    end

    assign last_stage = stage[DEPTH-1];

    // Hold the domain out of reset during scan
    assign reset_out_n = last_stage | test_mode;

endmodule
