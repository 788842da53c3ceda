// Clock gate cell model

// The cell Liberty gives no function that a model writer can read, so it is written here: a
// latch open while CLK is low, and GCLK = CLK and the latched enable.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latch;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch <= GATE | SCE;

    assign GCLK = CLK & enable_latch;
endmodule
