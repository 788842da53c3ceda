// Strip writer

module strip_writer (
    input  logic                   clock,
    input  logic                   reset_n,
    input  logic                   test_mode,
    input  logic                   clear,
    input  logic                   clock_enabled,

    input  logic                   fifo_valid,
    input  logic [77:0]            fifo_data,
    output logic                   fifo_pop,

    input  logic [1:0]             phase,
    input  logic                   phase_known,

    output logic                   packet_valid,
    output logic [63:0]            packet_data,

    output logic                   burst_request,
    output logic                   burst_sign,
    input  logic [31:0]            read_pending,
    input  logic [31:0]            fresh_clear,

    output logic [1:0]             write_valid,
    output logic [1:0][1:0]        write_group,
    output logic [1:0][7:0]        write_address,
    output logic [1:0][63:0]       write_data,
    input  logic [1:0]             write_ready,

    output logic [1:0][31:0]       stored_valid,
    output logic [1:0][31:0]       stored_fresh,
    output logic [1:0][31:0]       stored_sign,
    output logic [1:0][31:0][7:0]  stored_mean,

    output logic                   gap_event,
    output logic                   overrun_event,
    output logic                   busy
);

    localparam int BEAMLETS = 32;

    localparam logic [1:0] KIND_PIXEL = 2'd1;
    localparam logic [1:0] KIND_PACKET = 2'd2;

    typedef struct packed {
        logic        window_before;
        logic        end_before;
        logic [1:0]  kind;
        logic [2:0]  word;
        logic [1:0]  row;
        logic [4:0]  beamlet;
        logic [63:0] data;
    } fifo_entry_t;

    typedef struct packed {
        logic [1:0]  group;
        logic [7:0]  address;
        logic [63:0] data;
    } write_entry_t;

    // Input buffer
    fifo_entry_t buffer [2];
    logic [1:0]  buffer_count;
    logic [1:0]  buffer_count_next;
    logic        take;
    logic        take_slot;
    logic        advance;
    logic [1:0][9:0] quad_sum;
    logic [1:0]  buffer_enable;
    fifo_entry_t buffer_load [2];

    // Word stage
    fifo_entry_t word_entry;
    logic [1:0][9:0] word_quad_sum;
    logic [1:0]  word_needs_side;
    logic        word_first;
    logic        word_last;
    logic [BEAMLETS-1:0] word_select;
    logic        word_open;
    logic        word_bank;
    logic        word_sign;
    logic        word_good;
    logic [4:0]  word_expected;
    logic        word_valid;
    logic        word_valid_next;
    logic        word_side;
    logic        word_is_pixel;
    logic        word_done;
    logic        word_enable;
    logic        word_clock;

    logic        frame_end;
    logic        window_change;
    logic        pixel;
    logic        packet;
    logic        packet_enable;
    logic        packet_clock;

    logic [4:0]  beamlet;
    logic [4:0]  index;
    logic        first;
    logic        last;
    logic        open_now;
    logic        good_now;
    logic        in_order;
    logic        accepted;
    logic        gap;
    logic        half_changed;
    logic        overrun;
    logic        written;
    logic        update;
    logic        bank;
    logic        strip_sign_now;
    logic        good_next;
    logic        strip_marks;

    // Head entry's open strip, as the word stage leaves it
    logic [4:0]  head_beamlet;
    logic        head_open;
    logic        head_bank;
    logic        head_sign;
    logic        head_good;
    logic [4:0]  head_expected;

    // Open strips, one per beamlet
    logic [BEAMLETS-1:0] strip_open;
    logic [BEAMLETS-1:0] strip_bank;
    logic [BEAMLETS-1:0] strip_sign;
    logic [BEAMLETS-1:0] strip_good;
    logic [4:0]          strip_expected [BEAMLETS];
    logic [10:0]         strip_sum_low [BEAMLETS];
    logic [4:0]          strip_sum_high [BEAMLETS];

    // Frame
    logic frame_open;
    logic frame_half;
    logic frame_sign;

    // Strip sum stages
    // Each sum is kept as 11 low bits and a 5-bit count of their carries, so no stage has
    // more than an 11-bit adder.
    logic        sum_read_action;
    logic        sum_read_window;
    logic        sum_read_first;
    logic        sum_read_close;
    logic        sum_read_good;
    logic        sum_read_sign;
    logic        sum_read_bank;
    logic [4:0]  sum_read_beamlet;
    logic [1:0][9:0] sum_read_quad_sum;
    logic        sum_read_enable;
    logic        sum_read_clock;

    logic        sum_action;
    logic        sum_window;
    logic        sum_chain;
    logic        sum_close;
    logic        sum_good;
    logic        sum_sign;
    logic        sum_bank;
    logic [4:0]  sum_beamlet;
    logic [10:0] sum_base_low;
    logic [4:0]  sum_base_high;
    logic [10:0] sum_word;
    logic [11:0] sum_low_now;
    logic        sum_stage_enable;
    logic        sum_stage_clock;

    logic        table_action;
    logic        table_window;
    logic        table_chain;
    logic        table_close;
    logic        table_good;
    logic        table_sign;
    logic        table_bank;
    logic [4:0]  table_beamlet;
    logic [10:0] table_low;
    logic        table_carry;
    logic [4:0]  table_base_high;
    logic [4:0]  table_high_last;
    logic [4:0]  table_high;
    logic [7:0]  table_mean;
    logic        table_enable;
    logic        table_clock;

    // Write queues, one per memory side
    write_entry_t        queue_head [2];
    write_entry_t        queue_tail [2];
    logic [1:0]          queue_head_valid;
    logic [1:0]          queue_tail_valid;
    logic [1:0]          queue_head_valid_next;
    logic [1:0]          queue_tail_valid_next;
    logic [1:0]          queue_full;
    logic [1:0]          queue_push;
    logic [1:0]          queue_accept;
    logic [1:0]          queue_offered;
    write_entry_t        push_entry;

    logic fifo_pop_next;

    // Take a FIFO entry
    // The pop register is set one cycle ahead, so it is set only while the buffer would still
    // have room for the entry if the word stage stalled.
    assign take = fifo_pop && fifo_valid;
    assign advance = buffer_count != 2'd0 && (!word_valid || word_done);
    assign take_slot = buffer_count[1] || (buffer_count[0] && !advance);

    always_comb begin
        if (clear) begin
            buffer_count_next = 2'd0;
        end else begin
            buffer_count_next = buffer_count + 2'(take) - 2'(advance);
        end
    end

    assign fifo_pop_next = clock_enabled && !clear && fifo_valid && buffer_count_next <= 2'd1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            buffer_count <= 2'd0;
            fifo_pop <= 1'b0;
        end else begin
            buffer_count <= buffer_count_next;
            fifo_pop <= fifo_pop_next;
        end
    end

    // Load the buffer slots
    // A pop is issued only while the buffer holds at most one entry, so the pop register stands
    // in for a take in the slot enables. A slot that a pop without a word loads is not counted,
    // and is never read before a real take writes it.
    assign buffer_enable[0] = advance || (fifo_pop && buffer_count == 2'd0) || !reset_n;
    assign buffer_enable[1] = (fifo_pop && buffer_count[0]) || !reset_n;
    assign buffer_load[0] = take && !take_slot ? fifo_data : buffer[1];
    assign buffer_load[1] = fifo_data;

    for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
        logic buffer_clock;

        clock_gate u_buffer_gate (
            .clock       (clock),
            .enable      (buffer_enable[slot]),
            .test_enable (test_mode),
            .gated_clock (buffer_clock)
        );

        always_ff @(posedge buffer_clock or negedge reset_n) begin
            if (!reset_n) begin
                buffer[slot] <= '0;
            end else begin
                buffer[slot] <= buffer_load[slot];
            end
        end
    end

    // Add the head entry's bytes in two halves
    always_comb begin
        logic [8:0] pair_sum [4];
        for (int k = 0; k < 4; k++) begin
            pair_sum[k] = 9'(buffer[0].data[16*k +: 8]) + 9'(buffer[0].data[16*k+8 +: 8]);
        end
        for (int k = 0; k < 2; k++) begin
            quad_sum[k] = 10'(pair_sum[2*k]) + 10'(pair_sum[2*k+1]);
        end
    end

    // Load the word stage
    // The beamlet select, the stalling side and the first and last word are decoded on the way
    // in, to keep them out of the table write enables.
    assign word_is_pixel = word_entry.kind == KIND_PIXEL;
    assign word_side = word_entry.word[0];
    assign word_done = word_valid && (word_needs_side & queue_full) == 2'b00;
    assign word_valid_next = !clear && (advance || (word_valid && !word_done));

    // Read the head entry's open strip ahead of the word stage
    // When the word stage is updating that beamlet now, its new state is taken instead, and
    // its marks are applied, so the word stage itself never reads the 32-entry table.
    assign head_beamlet = buffer[0].beamlet;

    always_comb begin
        if (update && beamlet == head_beamlet) begin
            head_open = !last;
            head_bank = bank;
            head_sign = strip_sign_now;
            head_good = good_next;
            head_expected = index + 5'd1;
        end else begin
            head_open = strip_open[head_beamlet] && !frame_end;
            head_bank = strip_bank[head_beamlet];
            head_sign = strip_sign[head_beamlet];
            head_good = strip_good[head_beamlet] && !window_change && phase_known;
            head_expected = strip_expected[head_beamlet];
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_valid_next;
        end
    end

    assign word_enable = advance || !reset_n;

    clock_gate u_word_gate (
        .clock       (clock),
        .enable      (word_enable),
        .test_enable (test_mode),
        .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
        if (!reset_n) begin
            word_entry <= '0;
            word_quad_sum <= '0;
            word_needs_side <= '0;
            word_first <= 1'b0;
            word_last <= 1'b0;
            word_select <= '0;
            word_open <= 1'b0;
            word_bank <= 1'b0;
            word_sign <= 1'b0;
            word_good <= 1'b0;
            word_expected <= '0;
        end else begin
            word_entry <= buffer[0];
            word_quad_sum <= quad_sum;
            word_needs_side[0] <= buffer[0].kind == KIND_PIXEL && !buffer[0].word[0];
            word_needs_side[1] <= buffer[0].kind == KIND_PIXEL && buffer[0].word[0];
            word_first <= {buffer[0].row, buffer[0].word} == 5'd0;
            word_last <= {buffer[0].row, buffer[0].word} == 5'd31;
            word_select <= BEAMLETS'(1) << buffer[0].beamlet;
            word_open <= head_open;
            word_bank <= head_bank;
            word_sign <= head_sign;
            word_good <= head_good;
            word_expected <= head_expected;
        end
    end

    // Decode the entry, marks first
    assign frame_end = word_done && word_entry.end_before;
    assign window_change = word_done && word_entry.window_before;
    assign pixel = word_done && word_is_pixel;
    assign packet = word_done && word_entry.kind == KIND_PACKET;

    // Check the word against its beamlet's open strip
    assign beamlet = word_entry.beamlet;
    assign index = {word_entry.row, word_entry.word};
    assign first = word_first;
    assign last = word_last;
    assign open_now = word_open && !word_entry.end_before;
    assign good_now = word_good && !word_entry.window_before;
    assign in_order = open_now && index == word_expected;
    assign accepted = first || in_order;
    assign gap = !accepted;
    assign half_changed = phase[0] != word_bank;
    assign overrun = accepted && read_pending[beamlet];
    assign written = accepted && !overrun;
    assign update = pixel && (first || open_now);
    assign bank = first ? phase[0] : word_bank;
    assign strip_sign_now = first ? phase[1] : word_sign;

    // A lens reset spoils every open strip and every word taken before the marker returns. The
    // core holds the last marker through the reset, so the half check alone would pass them.
    always_comb begin
        if (first) begin
            good_next = phase_known && !overrun;
        end else begin
            good_next = good_now && in_order && phase_known && !half_changed && !overrun;
        end
    end

    // Update the open strips
    // A gap word is dropped but still moves the expected word on, so one lost word counts one gap.
    // Each beamlet's gate opens for any pixel word of that beamlet in the word stage and for any
    // mark, because the update itself waits on the queues and is too deep for a gate enable. The
    // registers therefore keep their hold paths for the cycles in which the gate opens without an
    // update.
    assign strip_marks = clear || !phase_known || (word_valid && (word_entry.end_before || word_entry.window_before));

    for (genvar b = 0; b < BEAMLETS; b++) begin : g_strip
        logic strip_enable;
        logic strip_clock;

        assign strip_enable = (word_valid && word_is_pixel && word_select[b]) || strip_marks || !reset_n;

        clock_gate u_strip_gate (
            .clock       (clock),
            .enable      (strip_enable),
            .test_enable (test_mode),
            .gated_clock (strip_clock)
        );

        always_ff @(posedge strip_clock or negedge reset_n) begin
            if (!reset_n) begin
                strip_open[b] <= 1'b0;
                strip_bank[b] <= 1'b0;
                strip_sign[b] <= 1'b0;
                strip_good[b] <= 1'b0;
                strip_expected[b] <= '0;
            end else begin
                if (clear) begin
                    strip_open[b] <= 1'b0;
                    strip_good[b] <= 1'b0;
                end else if (update && word_select[b]) begin
                    strip_open[b] <= !last;
                    strip_bank[b] <= bank;
                    strip_sign[b] <= strip_sign_now;
                    strip_good[b] <= good_next;
                end else begin
                    if (frame_end) begin
                        strip_open[b] <= 1'b0;
                    end
                    if (window_change || !phase_known) begin
                        strip_good[b] <= 1'b0;
                    end
                end
                if (update && word_select[b]) begin
                    strip_expected[b] <= index + 5'd1;
                end
            end
        end
    end

    // Track the frame and request a burst after a half B frame
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_open <= 1'b0;
            frame_half <= 1'b0;
            frame_sign <= 1'b0;
            burst_request <= 1'b0;
            burst_sign <= 1'b0;
        end else begin
            burst_request <= !clear && frame_end && frame_open && frame_half;
            if (frame_end) begin
                burst_sign <= frame_sign;
            end
            if (clear) begin
                frame_open <= 1'b0;
            end else if (pixel && (!frame_open || frame_end)) begin
                frame_open <= 1'b1;
                frame_half <= phase[0];
                frame_sign <= phase[1];
            end else if (frame_end) begin
                frame_open <= 1'b0;
            end
        end
    end

    // Forward packets and count events
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            packet_valid <= 1'b0;
            gap_event <= 1'b0;
            overrun_event <= 1'b0;
        end else begin
            packet_valid <= !clear && packet;
            gap_event <= !clear && pixel && gap;
            overrun_event <= !clear && pixel && overrun;
        end
    end

    assign packet_enable = packet || !reset_n;

    clock_gate u_packet_gate (
        .clock       (clock),
        .enable      (packet_enable),
        .test_enable (test_mode),
        .gated_clock (packet_clock)
    );

    always_ff @(posedge packet_clock or negedge reset_n) begin
        if (!reset_n) begin
            packet_data <= '0;
        end else begin
            packet_data <= word_entry.data;
        end
    end

    // Queue the word for its memory
    assign push_entry.group = beamlet[1:0];
    assign push_entry.address = {bank, beamlet[4:2], word_entry.row, word_entry.word[2:1]};
    assign push_entry.data = word_entry.data;

    // Open a free slot's gate for any pixel word of its side in the word stage, and let the valid
    // flags decide, which keeps the strip checks out of the enables. A slot that takes a word that
    // is not pushed stays invalid and is not read.
    for (genvar p = 0; p < 2; p++) begin : g_queue
        logic head_enable;
        logic head_clock;
        logic tail_enable;
        logic tail_clock;

        assign queue_full[p] = queue_tail_valid[p];
        assign queue_push[p] = pixel && written && word_side == 1'(p);
        assign queue_accept[p] = queue_head_valid[p] && write_ready[p];
        assign queue_offered[p] = word_valid && word_needs_side[p];

        always_comb begin
            if (clear) begin
                queue_head_valid_next[p] = 1'b0;
                queue_tail_valid_next[p] = 1'b0;
            end else begin
                queue_head_valid_next[p] = queue_push[p] || queue_tail_valid[p] || (queue_head_valid[p] && !queue_accept[p]);
                queue_tail_valid_next[p] = queue_head_valid[p] && !queue_accept[p] && (queue_tail_valid[p] || queue_push[p]);
            end
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                queue_head_valid[p] <= 1'b0;
                queue_tail_valid[p] <= 1'b0;
            end else begin
                queue_head_valid[p] <= queue_head_valid_next[p];
                queue_tail_valid[p] <= queue_tail_valid_next[p];
            end
        end

        // Load the head when it is free or leaving, and the tail or a word is there
        assign head_enable = ((!queue_head_valid[p] || write_ready[p]) && (queue_tail_valid[p] || queue_offered[p])) || !reset_n;

        clock_gate u_head_gate (
            .clock       (clock),
            .enable      (head_enable),
            .test_enable (test_mode),
            .gated_clock (head_clock)
        );

        always_ff @(posedge head_clock or negedge reset_n) begin
            if (!reset_n) begin
                queue_head[p] <= '0;
            end else begin
                queue_head[p] <= queue_tail_valid[p] ? queue_tail[p] : push_entry;
            end
        end

        // Load a free tail when a word is there
        assign tail_enable = (!queue_tail_valid[p] && queue_offered[p]) || !reset_n;

        clock_gate u_tail_gate (
            .clock       (clock),
            .enable      (tail_enable),
            .test_enable (test_mode),
            .gated_clock (tail_clock)
        );

        always_ff @(posedge tail_clock or negedge reset_n) begin
            if (!reset_n) begin
                queue_tail[p] <= '0;
            end else begin
                queue_tail[p] <= push_entry;
            end
        end

        assign write_valid[p] = queue_head_valid[p];
        assign write_group[p] = queue_head[p].group;
        assign write_address[p] = queue_head[p].address;
        assign write_data[p] = queue_head[p].data;
    end

    // Pass a written word and a window mark on to the strip sums
    // The window mark travels with the words, so a strip closed just ahead of it is still cleared.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_read_action <= 1'b0;
            sum_read_window <= 1'b0;
        end else begin
            sum_read_action <= !clear && pixel && written;
            sum_read_window <= !clear && window_change;
        end
    end

    // Load the word's data only for a pixel word, which every written word is
    assign sum_read_enable = (word_valid && word_is_pixel) || !reset_n;

    clock_gate u_sum_read_gate (
        .clock       (clock),
        .enable      (sum_read_enable),
        .test_enable (test_mode),
        .gated_clock (sum_read_clock)
    );

    always_ff @(posedge sum_read_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_read_first <= 1'b0;
            sum_read_close <= 1'b0;
            sum_read_good <= 1'b0;
            sum_read_sign <= 1'b0;
            sum_read_bank <= 1'b0;
            sum_read_beamlet <= '0;
            sum_read_quad_sum <= '0;
        end else begin
            sum_read_first <= first;
            sum_read_close <= last;
            sum_read_good <= good_next;
            sum_read_sign <= strip_sign_now;
            sum_read_bank <= bank;
            sum_read_beamlet <= beamlet;
            sum_read_quad_sum <= word_quad_sum;
        end
    end

    // Read the strip sum
    // A sum still on its way to the table is taken from the table stage, either now or, when
    // the add stage holds the same beamlet, as that word moves on next cycle.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_action <= 1'b0;
            sum_window <= 1'b0;
        end else begin
            sum_action <= !clear && sum_read_action;
            sum_window <= !clear && sum_read_window;
        end
    end

    assign sum_stage_enable = sum_read_action || !reset_n;

    clock_gate u_sum_stage_gate (
        .clock       (clock),
        .enable      (sum_stage_enable),
        .test_enable (test_mode),
        .gated_clock (sum_stage_clock)
    );

    always_ff @(posedge sum_stage_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_chain <= 1'b0;
            sum_close <= 1'b0;
            sum_good <= 1'b0;
            sum_sign <= 1'b0;
            sum_bank <= 1'b0;
            sum_beamlet <= '0;
            sum_base_low <= '0;
            sum_base_high <= '0;
            sum_word <= '0;
        end else begin
            sum_chain <= sum_action && sum_beamlet == sum_read_beamlet && !sum_read_first;
            sum_close <= sum_read_close;
            sum_good <= sum_read_good;
            sum_sign <= sum_read_sign;
            sum_bank <= sum_read_bank;
            sum_beamlet <= sum_read_beamlet;
            sum_word <= 11'(sum_read_quad_sum[0]) + 11'(sum_read_quad_sum[1]);
            if (sum_read_first) begin
                sum_base_low <= '0;
                sum_base_high <= '0;
            end else if (table_action && table_beamlet == sum_read_beamlet) begin
                sum_base_low <= table_low;
                sum_base_high <= table_high;
            end else begin
                sum_base_low <= strip_sum_low[sum_read_beamlet];
                sum_base_high <= strip_sum_high[sum_read_beamlet];
            end
        end
    end

    // Add the word into the low bits
    assign sum_low_now = (sum_chain ? 12'(table_low) : 12'(sum_base_low)) + 12'(sum_word);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            table_action <= 1'b0;
            table_window <= 1'b0;
            table_high_last <= '0;
        end else begin
            table_action <= !clear && sum_action;
            table_window <= !clear && sum_window;
            if (table_action) begin
                table_high_last <= table_high;
            end
        end
    end

    assign table_enable = sum_action || !reset_n;

    clock_gate u_table_gate (
        .clock       (clock),
        .enable      (table_enable),
        .test_enable (test_mode),
        .gated_clock (table_clock)
    );

    always_ff @(posedge table_clock or negedge reset_n) begin
        if (!reset_n) begin
            table_chain <= 1'b0;
            table_close <= 1'b0;
            table_good <= 1'b0;
            table_sign <= 1'b0;
            table_bank <= 1'b0;
            table_beamlet <= '0;
            table_low <= '0;
            table_carry <= 1'b0;
            table_base_high <= '0;
        end else begin
            table_chain <= sum_chain;
            table_close <= sum_close;
            table_good <= sum_good;
            table_sign <= sum_sign;
            table_bank <= sum_bank;
            table_beamlet <= sum_beamlet;
            table_low <= sum_low_now[10:0];
            table_carry <= sum_low_now[11];
            table_base_high <= sum_base_high;
        end
    end

    // Count the carry into the high bits and store the sum
    assign table_high = (table_chain ? table_high_last : table_base_high) + 5'(table_carry);

    for (genvar b = 0; b < BEAMLETS; b++) begin : g_sum
        logic sum_enable;
        logic sum_clock;

        assign sum_enable = (table_action && table_beamlet == 5'(b)) || !reset_n;

        clock_gate u_sum_gate (
            .clock       (clock),
            .enable      (sum_enable),
            .test_enable (test_mode),
            .gated_clock (sum_clock)
        );

        always_ff @(posedge sum_clock or negedge reset_n) begin
            if (!reset_n) begin
                strip_sum_low[b] <= '0;
                strip_sum_high[b] <= '0;
            end else begin
                strip_sum_low[b] <= table_low;
                strip_sum_high[b] <= table_high;
            end
        end
    end

    // Round the mean, (sum + 128) >> 8
    assign table_mean = {table_high, table_low[10:8]} + 8'(table_low[7]);

    // Update the stored strips
    // A written word clears its half's valid flag, so a stored strip stays usable until the
    // first word of its successor actually reaches the memory.
    for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                stored_valid[h] <= '0;
                stored_fresh[h] <= '0;
            end else begin
                for (int b = 0; b < BEAMLETS; b++) begin
                    logic here;
                    here = table_action && table_beamlet == 5'(b) && table_bank == 1'(h);
                    if (clear || table_window) begin
                        stored_valid[h][b] <= 1'b0;
                    end else if (here) begin
                        stored_valid[h][b] <= table_close && table_good;
                    end
                    if (here && table_close) begin
                        stored_fresh[h][b] <= table_good;
                    end else if (fresh_clear[b]) begin
                        stored_fresh[h][b] <= 1'b0;
                    end
                end
            end
        end

        // Store the mean and sign of a closing strip
        for (genvar b = 0; b < BEAMLETS; b++) begin : g_mean
            logic mean_enable;
            logic mean_clock;

            assign mean_enable = (table_action && table_beamlet == 5'(b) && table_bank == 1'(h) && table_close) || !reset_n;

            clock_gate u_mean_gate (
                .clock       (clock),
                .enable      (mean_enable),
                .test_enable (test_mode),
                .gated_clock (mean_clock)
            );

            always_ff @(posedge mean_clock or negedge reset_n) begin
                if (!reset_n) begin
                    stored_sign[h][b] <= 1'b0;
                    stored_mean[h][b] <= '0;
                end else begin
                    stored_sign[h][b] <= table_sign;
                    stored_mean[h][b] <= table_mean;
                end
            end
        end
    end

    // Stay busy while any entry or word is held
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= buffer_count_next != 2'd0 || word_valid_next || (!clear && (pixel && written || window_change))
                || (!clear && (sum_read_action || sum_read_window || sum_action || sum_window))
                || |queue_head_valid_next || fifo_pop_next;
        end
    end

    // Check the pop lookahead
    buffer_never_overflows : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
        take |-> buffer_count != 2'd2 || advance);

endmodule
