// Clock gate cell for the proofs

// The kit's own model holds a primitive latch and timing checks that the formal front end does
// not take, so its function is written out here: a latch open while CLK is low holds GATE or
// SCE, and GCLK is CLK and the held value.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latch;

endmodule
