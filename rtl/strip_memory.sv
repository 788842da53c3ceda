// Strip memories and their pin registers

module strip_memory (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             test_mode,

    input  logic [7:0]       read_request,
    input  logic [7:0][7:0]  read_address,
    output logic [3:0][63:0] band_data,

    input  logic [1:0]       write_valid,
    input  logic [1:0][1:0]  write_group,
    input  logic [1:0][7:0]  write_address,
    input  logic [1:0][63:0] write_data,
    output logic [1:0]       write_ready
);

    localparam int MEMORIES = 8;

    logic [7:0][63:0] memory_data;
    logic [7:0]       memory_read;

    // Offer each write channel its memory's free cycles
    assign write_ready[0] = !read_request[{1'b0, write_group[0]}];
    assign write_ready[1] = !read_request[{1'b1, write_group[1]}];

    for (genvar m = 0; m < MEMORIES; m++) begin : g_ram
        localparam int SIDE = m / 4;
        localparam logic [1:0] GROUP = 2'(m % 4);

        logic        write_here;
        logic        pin_enable;
        logic        pin_write;
        logic [7:0]  pin_address;
        logic [63:0] pin_data;
        logic [63:0] macro_data;
        logic [63:0] output_data;
        logic        read_done;
        logic        input_enable;
        logic        input_clock;
        logic        output_enable;
        logic        output_clock;

        assign write_here = write_valid[SIDE] && write_group[SIDE] == GROUP && !read_request[m];

        // Load the access controls every cycle
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                pin_enable <= 1'b0;
                pin_write <= 1'b0;
                read_done <= 1'b0;
            end else begin
                pin_enable <= read_request[m] || write_here;
                pin_write <= write_here;
                read_done <= pin_enable && !pin_write;
            end
        end

        // Open the input gate for the next access
        assign input_enable = read_request[m] || write_here || !reset_n;

        clock_gate u_input_gate (
            .clock       (clock),
            .enable      (input_enable),
            .test_enable (test_mode),
            .gated_clock (input_clock)
        );

        // Load the address and data, a read before the writer's word
        // The write data also loads at a read, where the memory ignores it.
        always_ff @(posedge input_clock or negedge reset_n) begin
            if (!reset_n) begin
                pin_address <= '0;
                pin_data <= '0;
            end else begin
                pin_address <= read_request[m] ? read_address[m] : write_address[SIDE];
                pin_data <= write_data[SIDE];
            end
        end

        strip_ram u_ram (
            .clock(clock),
            .enable(pin_enable),
            .write(pin_write),
            .address(pin_address),
            .write_data(pin_data),
            .read_data(macro_data)
        );

        // Open the output gate at the edge after each read
        assign output_enable = read_done || !reset_n;

        clock_gate u_output_gate (
            .clock       (clock),
            .enable      (output_enable),
            .test_enable (test_mode),
            .gated_clock (output_clock)
        );

        // Register the macro output
        // The gate stands in for a load enable, whose mux between the macro and the register
        // would not fit the half nanosecond that the read leaves at the slow corner.
        always_ff @(posedge output_clock or negedge reset_n) begin
            if (!reset_n) begin
                output_data <= '0;
            end else begin
                output_data <= macro_data;
            end
        end

        assign memory_data[m] = output_data;
        assign memory_read[m] = pin_enable && !pin_write;

        // Select the band's read data at its wall-side memory
        // Both memories of a group face one band, and the schedule reads the even ones and the odd
        // ones in different cycles, so one 64-bit select per band halves the wires to the crossbar.
        if (SIDE == 1) begin : g_band
            band_select u_band_select (
                .clock(clock),
                .reset_n(reset_n),
                .odd_read(memory_read[m]),
                .even_data(memory_data[m - 4]),
                .odd_data(output_data),
                .band_data(band_data[m - 4])
            );

            one_read_per_band : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
                !(memory_read[m] && memory_read[m - 4]));
        end
    end

endmodule
