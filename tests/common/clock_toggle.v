// Clock of a gated proof

// Hold the clock to a change on every step
// The SystemVerilog front end has no global clock, so this module is read by the Verilog one.
module clock_toggle (
    input clock
);

    reg last_clock;

    always @($global_clock) begin
        last_clock <= clock;
    end

    always @* begin
        assume (clock != last_clock);
    end

endmodule
