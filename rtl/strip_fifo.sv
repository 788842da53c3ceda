// Strip word FIFO, pixel to core

module strip_fifo (
    input  logic        write_clock,
    input  logic        write_reset_n,
    input  logic        test_mode,
    input  logic        write_clear,
    input  logic        write,
    input  logic [77:0] write_data,
    output logic        full,

    input  logic        read_clock,
    input  logic        read_reset_n,
    input  logic        read_clear,
    input  logic        read,
    output logic        read_valid,
    output logic [77:0] read_data
);

    localparam int DEPTH = 8;

    logic [DEPTH-1:0][77:0] entry;

    logic [3:0]  write_binary;
    logic [3:0]  write_gray;
    logic [3:0]  write_binary_next;
    logic [3:0]  read_gray_synced;
    logic        write_enable;

    logic [3:0]  read_binary;
    logic [3:0]  read_gray;
    logic [3:0]  read_binary_next;
    logic [3:0]  write_gray_synced;
    logic [3:0]  write_binary_synced;
    logic        read_enable;

    // Write side

    // The pointer and the entries keep their values through a pixel reset, so that the core never
    // sees the pointer jump or a visible entry change, and the core side flushes instead. They
    // clear only at a core reset, while the core cannot read them. The pointer is held in Gray
    // code alone, so that any value it takes is a valid pointer.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_binary[b] = ^(write_gray >> b);
        end
    end

    assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
    assign write_enable = write && !full && !write_clear;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge write_clock) begin
        if (write_clear) begin
            write_gray <= '0;
        end else if (write_enable) begin
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Gate each entry on a write into it or a core reset
    // The tap never writes while the FIFO is full, so full is left out of the gate enables to
    // keep them shallow. The gates stay closed through a pixel reset, because the core may still
    // read the entries then.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_load;
        logic entry_clock;

        assign entry_load = (write && write_binary[2:0] == 3'(i)) || write_clear;

        clock_gate u_entry_gate (
            .clock(write_clock),
            .enable(entry_load),
            .test_enable(test_mode),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (write_clear) begin
                entry[i] <= '0;
            end else begin
                entry[i] <= write_data;
            end
        end
    end

    // Check the tap's full guard
    write_never_full : assert property (@(posedge write_clock) disable iff (!write_reset_n)
        write |-> !full);

    sync_cell #(.WIDTH(4)) u_read_pointer_sync (
        .clock(write_clock),
        .reset_n(write_reset_n),
        .data_in(read_gray),
        .data_out(read_gray_synced)
    );

    // Read side

    assign read_valid = read_gray != write_gray_synced && !read_clear;
    assign read_enable = read && read_valid;
    assign read_binary_next = read_binary + 4'd1;
    assign read_data = entry[read_binary[2:0]];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_binary_synced[b] = ^(write_gray_synced >> b);
        end
    end

    // Flush to the write pointer at a reset of either domain
    // The write side keeps its pointer through a pixel reset, so the entries still waiting are
    // skipped, and an entry read before the clear arrived was read whole. Through a core reset the
    // read pointer follows the write pointer as well, so that the two agree even when the write
    // side has had no clock edge to clear.
    always_ff @(posedge read_clock) begin
        if (!read_reset_n || read_clear) begin
            read_binary <= write_binary_synced;
            read_gray <= write_gray_synced;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    sync_cell #(.WIDTH(4)) u_write_pointer_sync (
        .clock(read_clock),
        .reset_n(1'b1),
        .data_in(write_gray),
        .data_out(write_gray_synced)
    );

endmodule
