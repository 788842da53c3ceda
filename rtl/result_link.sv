// Result link packets

module result_link (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_mode,

    input  logic        result_valid,
    input  logic [4:0]  result_beamlet,
    input  logic [6:0]  result_burst,
    input  logic [4:0]  result_flags,
    input  logic [15:0] result_shift,
    input  logic [23:0] result_defocus,
    output logic        result_drop_event,

    input  logic        focus_valid,
    input  logic        focus_sent,
    input  logic [6:0]  focus_burst,
    input  logic [23:0] focus_word,

    input  logic        read_pending,
    input  logic [1:0]  read_space,
    input  logic [7:0]  read_address,
    output logic        read_taken,
    output logic [7:0]  register_address,
    input  logic [31:0] register_data,

    output logic        memory_read_request,
    output logic [1:0]  memory_read_space,
    output logic [5:0]  memory_read_address,
    input  logic        memory_read_done,
    input  logic [31:0] memory_read_data,

    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready
);

    localparam int QUEUE_DEPTH = 4;

    localparam logic [3:0] TYPE_RESULT = 4'd1;
    localparam logic [3:0] TYPE_FOCUS = 4'd2;
    localparam logic [3:0] TYPE_READ_BACK = 4'd3;

    localparam logic [1:0] SPACE_REGISTERS = 2'd0;
    localparam logic [1:0] SPACE_CALIBRATION = 2'd1;
    localparam logic [1:0] SPACE_STATE = 2'd2;

    // result_flags bits
    localparam int FLAG_WINDOW_END = 0;

    logic [4:0]  queue_beamlet [QUEUE_DEPTH];
    logic [6:0]  queue_burst [QUEUE_DEPTH];
    logic [4:0]  queue_flags [QUEUE_DEPTH];
    logic [15:0] queue_shift [QUEUE_DEPTH];
    logic [23:0] queue_defocus [QUEUE_DEPTH];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;

    logic        focus_full;
    logic        focus_held_sent;
    logic [6:0]  focus_held_burst;
    logic [23:0] focus_held_word;
    logic        focus_pop;

    logic        read_back_full;
    logic [1:0]  read_back_space;
    logic [7:0]  read_back_address;
    logic [31:0] read_back_data;
    logic        read_back_pop;
    logic        take_request;

    logic [31:0] result_word [3];
    logic [31:0] focus_packet_word [2];
    logic [31:0] read_back_word [2];

    logic [1:0]  words_left;
    logic [31:0] next_word [2];
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_last;
    logic        word_taken;

    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_last;
    logic        advance;

    // Queue results

    assign queue_push = result_valid && queue_count != 3'(QUEUE_DEPTH);
    assign result_drop_event = result_valid && !queue_push;

    // Load each entry on its own clock
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_entry
        logic entry_clock;

        clock_gate u_queue_entry_gate (
            .clock       (clock),
            .enable      (!reset_n || (queue_push && queue_tail == 2'(i))),
            .test_enable (test_mode),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge reset_n) begin
            if (!reset_n) begin
                queue_beamlet[i] <= '0;
                queue_burst[i] <= '0;
                queue_flags[i] <= '0;
                queue_shift[i] <= '0;
                queue_defocus[i] <= '0;
            end else begin
                queue_beamlet[i] <= result_beamlet;
                queue_burst[i] <= result_burst;
                queue_flags[i] <= result_flags;
                queue_shift[i] <= result_shift;
                queue_defocus[i] <= result_defocus;
            end
        end
    end

    // Step the pointers
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    // Hold the focus packet
    // A newer focus packet replaces one that has not started on the link.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            focus_full <= 1'b0;
        end else if (focus_valid) begin
            focus_full <= 1'b1;
        end else if (focus_pop) begin
            focus_full <= 1'b0;
        end
    end

    logic focus_clock;

    clock_gate u_focus_held_gate (
        .clock       (clock),
        .enable      (!reset_n || focus_valid),
        .test_enable (test_mode),
        .gated_clock (focus_clock)
    );

    always_ff @(posedge focus_clock or negedge reset_n) begin
        if (!reset_n) begin
            focus_held_sent <= 1'b0;
            focus_held_burst <= '0;
            focus_held_word <= '0;
        end else begin
            focus_held_sent <= focus_sent;
            focus_held_burst <= focus_burst;
            focus_held_word <= focus_word;
        end
    end

    // Form the read-back packet

    assign take_request = read_pending && !read_back_full && !memory_read_request;
    assign read_taken = take_request;
    assign register_address = read_address;

    // Address the memory from the held request, the upper half only in the state space
    assign memory_read_space = read_back_space;
    assign memory_read_address = {read_back_space == SPACE_STATE && read_back_address[5], read_back_address[4:0]};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_back_full <= 1'b0;
            memory_read_request <= 1'b0;
        end else if (take_request) begin
            no_unasked_memory_data : assert (!memory_read_done);
            if (read_space == SPACE_CALIBRATION || read_space == SPACE_STATE) begin
                memory_read_request <= 1'b1;
            end else begin
                read_back_full <= 1'b1;
            end
        end else if (memory_read_request && memory_read_done) begin
            memory_read_request <= 1'b0;
            read_back_full <= 1'b1;
        end else if (read_back_pop) begin
            read_back_full <= 1'b0;
        end
    end

    // Hold the request
    logic request_clock;

    clock_gate u_read_back_request_gate (
        .clock       (clock),
        .enable      (!reset_n || take_request),
        .test_enable (test_mode),
        .gated_clock (request_clock)
    );

    always_ff @(posedge request_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_back_space <= '0;
            read_back_address <= '0;
        end else begin
            read_back_space <= read_space;
            read_back_address <= read_address;
        end
    end

    // Take the data
    // A request to a memory space also loads zero here. The memory's word replaces it before
    // read_back_full rises, and this keeps the space out of the gate's enable.
    logic data_clock;

    clock_gate u_read_back_data_gate (
        .clock       (clock),
        .enable      (!reset_n || take_request || (memory_read_request && memory_read_done)),
        .test_enable (test_mode),
        .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_back_data <= '0;
        end else if (memory_read_request) begin
            read_back_data <= memory_read_data;
        end else begin
            read_back_data <= read_space == SPACE_REGISTERS ? register_data : '0;
        end
    end

    // Format the packets

    assign result_word[0] = {TYPE_RESULT, queue_beamlet[queue_head], queue_burst[queue_head],
                             queue_flags[queue_head], 11'd0};
    assign result_word[1] = {{16{queue_shift[queue_head][15]}}, queue_shift[queue_head]};
    assign result_word[2] = queue_flags[queue_head][FLAG_WINDOW_END]
                          ? {{8{queue_defocus[queue_head][23]}}, queue_defocus[queue_head]} : '0;

    assign focus_packet_word[0] = {TYPE_FOCUS, focus_held_sent, 4'd0, focus_held_burst, 16'd0};
    assign focus_packet_word[1] = {{8{focus_held_word[23]}}, focus_held_word};

    assign read_back_word[0] = {TYPE_READ_BACK, read_back_space, read_back_address, 18'd0};
    assign read_back_word[1] = read_back_data;

    // Pick the next word

    // A new packet is chosen only once the previous one has left the port, in the order focus,
    // result, read-back. This costs one idle cycle between packets.
    always_comb begin
        word_valid = 1'b1;
        word_last = 1'b0;
        if (words_left != 2'd0) begin
            word_data = next_word[0];
            word_last = words_left == 2'd1;
        end else if (focus_full) begin
            word_data = focus_packet_word[0];
        end else if (queue_count != '0) begin
            word_data = result_word[0];
        end else if (read_back_full) begin
            word_data = read_back_word[0];
        end else begin
            word_valid = 1'b0;
            word_data = read_back_word[0];
        end
    end

    assign word_taken = word_valid && !skid_valid && (words_left != 2'd0 || !res_valid);
    assign focus_pop = word_taken && words_left == 2'd0 && focus_full;
    assign queue_pop = word_taken && words_left == 2'd0 && !focus_full && queue_count != '0;
    assign read_back_pop = word_taken && words_left == 2'd0 && !focus_full && queue_count == '0 && read_back_full;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            words_left <= '0;
        end else if (word_taken) begin
            if (words_left != 2'd0) begin
                words_left <= words_left - 2'd1;
            end else if (focus_full) begin
                words_left <= 2'd1;
            end else if (queue_count != '0) begin
                words_left <= 2'd2;
            end else begin
                words_left <= 2'd1;
            end
        end
    end

    // Load the next word of the packet
    logic next_word_clock;

    clock_gate u_next_word_gate (
        .clock       (clock),
        .enable      (!reset_n || word_taken),
        .test_enable (test_mode),
        .gated_clock (next_word_clock)
    );

    always_ff @(posedge next_word_clock or negedge reset_n) begin
        if (!reset_n) begin
            next_word[0] <= '0;
        end else if (words_left != 2'd0) begin
            next_word[0] <= next_word[1];
        end else if (focus_full) begin
            next_word[0] <= focus_packet_word[1];
        end else if (queue_count != '0) begin
            next_word[0] <= result_word[1];
        end else begin
            next_word[0] <= read_back_word[1];
        end
    end

    // Load a result's last word
    logic result_word_clock;

    clock_gate u_result_word_gate (
        .clock       (clock),
        .enable      (!reset_n || queue_pop),
        .test_enable (test_mode),
        .gated_clock (result_word_clock)
    );

    always_ff @(posedge result_word_clock or negedge reset_n) begin
        if (!reset_n) begin
            next_word[1] <= '0;
        end else begin
            next_word[1] <= result_word[2];
        end
    end

    // Drive the link

    // res_ready arrives late in the cycle, so it only enables the port registers and the skid
    // flag. The skid register holds a word of the running packet that was taken in while the
    // port stalled, and everything behind it waits on the skid flag.
    assign advance = !res_valid || res_ready;

    logic skid_clock;

    clock_gate u_skid_gate (
        .clock       (clock),
        .enable      (!reset_n || word_taken),
        .test_enable (test_mode),
        .gated_clock (skid_clock)
    );

    always_ff @(posedge skid_clock or negedge reset_n) begin
        if (!reset_n) begin
            skid_data <= '0;
            skid_last <= 1'b0;
        end else begin
            skid_data <= word_data;
            skid_last <= word_last;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
        end else if (advance) begin
            skid_valid <= 1'b0;
        end else if (word_taken) begin
            skid_valid <= 1'b1;
        end
    end

    // Clear the port registers at an edge
    // The core reset clears the rest of the link about 2 ns after its edge, and the path from a
    // clear pin to the port is not timed. A synchronous clear keeps every change at the pins on
    // the timed path from a clock edge, so the port drops res_valid at the next edge.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            res_valid <= 1'b0;
            res_data <= '0;
            res_last <= 1'b0;
        end else if (advance) begin
            res_valid <= skid_valid || word_taken;
            res_data <= skid_valid ? skid_data : word_data;
            res_last <= skid_valid ? skid_last : word_last;
        end
    end

endmodule
