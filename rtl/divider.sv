// Fraction divider

module divider #(
    parameter int WIDTH = 26,
    parameter int QUOTIENT_BITS = 8
) (
    input  logic                     clock,
    input  logic                     reset_n,
    input  logic                     start,
    input  logic [WIDTH-1:0]         numerator,
    input  logic [WIDTH-1:0]         denominator,
    output logic                     done,
    output logic [QUOTIENT_BITS-1:0] quotient
);

    localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

    logic [WIDTH:0]        remainder;
    logic [WIDTH-1:0]      divisor;
    logic [COUNT_BITS-1:0] bits_left;
    logic [WIDTH+1:0]      trial;
    logic                  quotient_bit;

    // Subtract the divisor from the partial remainder
    // The numerator is loaded undoubled, so the first step gives the integer bit of the quotient
    // (1 only when numerator equals denominator) and the later steps the fraction bits.
    assign trial = {1'b0, remainder} - {2'b00, divisor};
    assign quotient_bit = ~trial[WIDTH+1];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            remainder <= '0;
            divisor <= '0;
            bits_left <= '0;
            quotient <= '0;
            done <= 1'b0;
        end else if (start) begin
            remainder <= {1'b0, numerator};
            divisor <= denominator;
            bits_left <= COUNT_BITS'(QUOTIENT_BITS);
            quotient <= '0;
            done <= 1'b0;
        end else if (bits_left != '0) begin
            remainder <= quotient_bit ? {trial[WIDTH-1:0], 1'b0} : {remainder[WIDTH-1:0], 1'b0};
            quotient <= {quotient[QUOTIENT_BITS-2:0], quotient_bit};
            bits_left <= bits_left - 1'b1;
            done <= bits_left == COUNT_BITS'(1);
        end else begin
            done <= 1'b0;
        end
    end

    // Check operand range
    // The fit guarantees numerator <= denominator, which keeps the quotient within 2^(QUOTIENT_BITS-1).
    assert property (@(posedge clock) disable iff (reset_n !== 1'b1) start |-> denominator != '0 && numerator <= denominator);

endmodule
