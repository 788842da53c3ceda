// Strip window tap

module pixel_tap (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         test_mode,
    input  logic         clear,
    input  logic [127:0] tap_pixel,
    // Reserved marker bits are passed through and never read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  tap_marker,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         fifo_write,
    output logic [77:0]  fifo_data,
    input  logic         fifo_full,
    output logic [7:0]   drop_count_gray
);

    localparam int BEAMLETS = 32;

    localparam logic [1:0] KIND_NONE = 2'd0;
    localparam logic [1:0] KIND_PIXEL = 2'd1;
    localparam logic [1:0] KIND_PACKET = 2'd2;

    localparam logic [3:0] OPCODE_WINDOW = 4'd1;
    localparam logic [3:0] OPCODE_REGISTER = 4'd2;
    localparam logic [3:0] OPCODE_CALIBRATION = 4'd3;
    localparam logic [3:0] OPCODE_READ = 4'd4;

    logic        pixel_word;
    logic        packet_word;
    logic        line_start;
    logic        frame_start;
    logic        new_line;
    logic [4:0]  beamlet;
    logic [3:0]  opcode;
    logic        window_packet;
    logic        forwarded_packet;
    logic [63:0] upper_bytes;

    logic [9:0]  line;
    logic [6:0]  column [BEAMLETS];
    logic [9:0]  line_next;
    logic [6:0]  column_now;
    logic [6:0]  column_next;

    logic [9:0]  window_row;
    logic [6:0]  window_column;
    logic        window_pending;
    logic [9:0]  pending_row;
    logic [6:0]  pending_column;
    logic        apply_window;

    logic        clear_held;
    logic        word_load;
    logic        word_clock;
    logic        word_blocked;
    logic        word_pixel;
    logic        word_forwarded;
    logic        word_frame_start;
    logic        word_window_change;
    logic [4:0]  word_beamlet;
    logic [63:0] word_data;
    logic [9:0]  word_line;
    logic [6:0]  word_column;
    logic [9:0]  word_row_base;
    logic [6:0]  word_column_base;

    logic [10:0] row_offset;
    logic [7:0]  column_offset;
    logic        in_rows;
    logic        past_rows;
    logic        in_columns;
    logic        strip_word;
    logic        last_strip_word;
    logic [BEAMLETS-1:0] last_word_seen;
    logic [BEAMLETS-1:0] last_word_next;
    logic        frame_ended;
    logic        frame_complete;
    logic        end_before;
    logic        end_after;

    logic        entry_load;
    logic        entry_clock;
    logic        entry_blocked;
    logic [1:0]  entry_kind;
    logic [63:0] entry_data;
    logic [4:0]  entry_beamlet;
    logic [1:0]  entry_row;
    logic [2:0]  entry_word;
    logic        entry_end_before;
    logic        entry_window_before;
    logic        entry_end_after;

    logic        pending_end;
    logic        pending_window;
    logic        mark_end;
    logic        mark_window;
    logic        entry_present;
    logic        drop;
    logic [7:0]  drop_binary;
    logic [7:0]  drop_binary_next;

    // Decode the bus word

    assign pixel_word = tap_marker[0] && !tap_marker[1];
    assign packet_word = tap_marker[0] && tap_marker[1];
    assign line_start = tap_marker[2];
    assign frame_start = tap_marker[3];
    assign new_line = line_start || frame_start;
    assign beamlet = tap_marker[8:4];

    assign opcode = tap_pixel[63:60];
    assign window_packet = packet_word && opcode == OPCODE_WINDOW;
    assign forwarded_packet = packet_word
        && (opcode == OPCODE_REGISTER || opcode == OPCODE_CALIBRATION || opcode == OPCODE_READ);

    // Keep the upper byte of each pixel
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            upper_bytes[8*k +: 8] = tap_pixel[16*k + 8 +: 8];
        end
    end

    // Count lines and columns

    always_comb begin
        if (frame_start) begin
            line_next = '0;
        end else if (line_start && line != 10'd1023) begin
            line_next = line + 10'd1;
        end else begin
            line_next = line;
        end
    end

    assign column_now = new_line ? 7'd0 : column[beamlet];
    assign column_next = column_now == 7'd127 ? column_now : column_now + 7'd1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            line <= '0;
            for (int b = 0; b < BEAMLETS; b++) begin
                column[b] <= '0;
            end
        end else if (pixel_word) begin
            line <= line_next;
            for (int b = 0; b < BEAMLETS; b++) begin
                if (b == int'(beamlet)) begin
                    column[b] <= column_next;
                end else if (new_line) begin
                    column[b] <= '0;
                end
            end
        end
    end

    // Hold the window and a waiting window packet

    // A waiting window applies to the frame-start word itself, before it is counted.
    assign apply_window = pixel_word && frame_start && window_pending;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_row <= '0;
            window_column <= '0;
            window_pending <= 1'b0;
            pending_row <= '0;
            pending_column <= '0;
        end else if (window_packet) begin
            window_pending <= 1'b1;
            pending_row <= tap_pixel[41:32];
            pending_column <= tap_pixel[6:0];
        end else if (apply_window) begin
            window_row <= pending_row;
            window_column <= pending_column;
            window_pending <= 1'b0;
        end
    end

    // Register the counted word

    // Block the two words after the core leaves reset as well. The clear reaches this domain two
    // edges late, and words presented in those two pixel cycles must not be stored.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear_held <= 1'b0;
            word_blocked <= 1'b0;
            word_pixel <= 1'b0;
            word_forwarded <= 1'b0;
            word_frame_start <= 1'b0;
            word_window_change <= 1'b0;
        end else begin
            clear_held <= clear;
            word_blocked <= clear || clear_held;
            word_pixel <= pixel_word;
            word_forwarded <= forwarded_packet;
            word_frame_start <= pixel_word && frame_start;
            word_window_change <= apply_window;
        end
    end

    // Gate the word fields on a bus word
    // The fields of an idle cycle only ever reach an entry of kind none, whose data, beamlet and
    // position the strip writer never reads, so they need not load then.
    assign word_load = tap_marker[0] || !reset_n;

    clock_gate u_word_gate (
        .clock(clock),
        .enable(word_load),
        .test_enable(test_mode),
        .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
        if (!reset_n) begin
            word_beamlet <= '0;
            word_data <= '0;
            word_line <= '0;
            word_column <= '0;
            word_row_base <= '0;
            word_column_base <= '0;
        end else begin
            word_beamlet <= beamlet;
            word_data <= packet_word ? tap_pixel[63:0] : upper_bytes;
            word_line <= line_next;
            word_column <= column_now;
            word_row_base <= apply_window ? pending_row : window_row;
            word_column_base <= apply_window ? pending_column : window_column;
        end
    end

    // Place the word in the window

    assign row_offset = {1'b0, word_line} - {1'b0, word_row_base};
    assign column_offset = {1'b0, word_column} - {1'b0, word_column_base};
    assign in_rows = !row_offset[10] && row_offset[9:2] == '0;
    assign past_rows = !row_offset[10] && row_offset[9:2] != '0;
    assign in_columns = !column_offset[7] && column_offset[6:3] == '0;
    assign strip_word = word_pixel && in_rows && in_columns;
    assign last_strip_word = strip_word && row_offset[1:0] == 2'd3 && column_offset[2:0] == 3'd7;

    // Find the end of the frame's strips

    always_comb begin
        last_word_next = word_frame_start ? '0 : last_word_seen;
        if (last_strip_word) begin
            last_word_next[word_beamlet] = 1'b1;
        end
    end

    assign frame_complete = last_strip_word && &last_word_next;
    assign end_before = word_pixel && !frame_ended && (word_frame_start || past_rows);
    assign end_after = frame_complete && (!frame_ended || word_frame_start);

    // The detector starts inside a frame, since the counts start at line 0.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            last_word_seen <= '0;
            frame_ended <= 1'b0;
        end else if (word_pixel) begin
            last_word_seen <= last_word_next;
            frame_ended <= (frame_ended && !word_frame_start) || past_rows || frame_complete;
        end
    end

    // Register the entry content
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_blocked <= 1'b0;
            entry_kind <= KIND_NONE;
            entry_end_before <= 1'b0;
            entry_window_before <= 1'b0;
            entry_end_after <= 1'b0;
        end else begin
            entry_blocked <= word_blocked;
            if (strip_word) begin
                entry_kind <= KIND_PIXEL;
            end else if (word_forwarded) begin
                entry_kind <= KIND_PACKET;
            end else begin
                entry_kind <= KIND_NONE;
            end
            entry_end_before <= end_before;
            entry_window_before <= word_window_change;
            entry_end_after <= end_after;
        end
    end

    // Gate the entry fields on a pixel or forwarded word
    // Only such a word can make an entry of kind pixel or packet.
    assign entry_load = word_pixel || word_forwarded || !reset_n;

    clock_gate u_entry_gate (
        .clock(clock),
        .enable(entry_load),
        .test_enable(test_mode),
        .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_data <= '0;
            entry_beamlet <= '0;
            entry_row <= '0;
            entry_word <= '0;
        end else begin
            entry_data <= word_data;
            entry_beamlet <= word_beamlet;
            entry_row <= row_offset[1:0];
            entry_word <= column_offset[2:0];
        end
    end

    // Write the entry with its marks

    // Marks that wait behind a full FIFO are merged, end first. Marks never lie on both sides
    // of written content, so the merge keeps the order that the strip writer needs.
    assign mark_end = pending_end || entry_end_before;
    assign mark_window = pending_window || entry_window_before;
    assign entry_present = entry_kind != KIND_NONE || mark_end || mark_window;

    assign fifo_write = entry_present && !fifo_full && !entry_blocked;
    assign fifo_data = {mark_window, mark_end, entry_kind, entry_word, entry_row, entry_beamlet, entry_data};

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_end <= 1'b0;
            pending_window <= 1'b0;
        end else if (entry_blocked) begin
            pending_end <= 1'b0;
            pending_window <= 1'b0;
        end else if (fifo_write) begin
            pending_end <= entry_end_after;
            pending_window <= 1'b0;
        end else begin
            pending_end <= mark_end || entry_end_after;
            pending_window <= mark_window;
        end
    end

    // Count dropped words in Gray code
    // The count keeps its value through a pixel reset, since the core reads it then, and clears
    // only with the core.

    assign drop = entry_kind != KIND_NONE && fifo_full && !entry_blocked;
    assign drop_binary_next = drop_binary + 8'd1;

    always_ff @(posedge clock) begin
        if (clear || entry_blocked) begin
            drop_binary <= '0;
            drop_count_gray <= '0;
        end else if (drop) begin
            drop_binary <= drop_binary_next;
            drop_count_gray <= drop_binary_next ^ (drop_binary_next >> 1);
        end
    end

endmodule
