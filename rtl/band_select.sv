// Read data of one memory band

module band_select (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        odd_read,
    input  logic [63:0] even_data,
    input  logic [63:0] odd_data,
    output logic [63:0] band_data
);

    logic odd_stage;
    logic odd_selected;

    // Follow the odd memory's read to its output register
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            odd_stage <= 1'b0;
            odd_selected <= 1'b0;
        end else begin
            odd_stage <= odd_read;
            odd_selected <= odd_stage;
        end
    end

    assign band_data = odd_selected ? odd_data : even_data;

endmodule
