// Entry gate against a load enable

module gate_check (
    input logic       clock,
    input logic       reset_n,
    input logic       enable,
    input logic [1:0] data
);

    logic       gated_clock;
    logic [1:0] gated_data;
    logic [1:0] loaded_data;

    clock_gate u_gate (
        .clock       (clock),
        .enable      (enable || !reset_n),
        .test_enable (1'b0),
        .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            gated_data <= '0;
        end else begin
            gated_data <= data;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            loaded_data <= '0;
        end else if (enable) begin
            loaded_data <= data;
        end
    end

    // Start in reset
    logic started = 1'b0;

    always_ff @(posedge clock) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!reset_n);
        end
    end

    // Compare on every step
    always_comb begin
        assert (gated_data == loaded_data);
    end

endmodule
