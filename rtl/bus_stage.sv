// Front-end bus pass-through

module bus_stage (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [127:0] fe_pixel,
    input  logic [15:0]  fe_marker,
    output logic [127:0] acq_pixel,
    output logic [15:0]  acq_marker,
    output logic [127:0] tap_pixel,
    output logic [15:0]  tap_marker
);

    logic [127:0] first_pixel;
    logic [15:0]  first_marker;
    logic [127:0] second_pixel;
    logic [15:0]  second_marker;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_pixel <= '0;
            first_marker <= '0;
        end else begin
            first_pixel <= fe_pixel;
            first_marker <= fe_marker;
        end
    end

    // Clear the port registers at an edge
    // The pixel reset clears the domain about 2 ns after its edge, on a path from a clear pin that
    // is not timed. A synchronous clear keeps every change at the east pins on a timed path.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            second_pixel <= '0;
            second_marker <= '0;
        end else begin
            second_pixel <= first_pixel;
            second_marker <= first_marker;
        end
    end

    assign tap_pixel = first_pixel;
    assign tap_marker = first_marker;
    assign acq_pixel = second_pixel;
    assign acq_marker = second_marker;

endmodule
