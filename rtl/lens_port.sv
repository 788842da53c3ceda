// Lens driver port

module lens_port (
    input  logic        core_clock,
    input  logic        core_reset_n,
    input  logic        lens_clear_core,

    input  logic        lens_clock,
    input  logic        lens_reset_n,
    input  logic        core_clear_lens,

    input  logic        focus_valid,
    input  logic        focus_sent,
    input  logic [23:0] focus_word,

    output logic [1:0]  phase,
    output logic        phase_known,
    output logic        phase_restart,

    output logic [23:0] lens_focus,
    output logic        lens_valid,
    input  logic        lens_ack,
    input  logic [1:0]  lens_phase
);

    logic        waiting;
    logic [23:0] waiting_word;
    logic        request;
    logic [23:0] hold_word;
    logic        acknowledge_synced;
    logic [1:0]  core_settle;
    logic        send_word;

    logic        request_synced;
    logic        acknowledge;
    logic        show_word;
    logic        armed;
    logic [1:0]  lens_settle;

    logic [1:0]  phase_sample;
    logic [1:0]  phase_held;
    logic        marker_sent;
    logic        toggle;
    logic        toggle_returned;
    logic        marker_free;
    logic        marker_load;

    logic        toggle_synced;
    logic        toggle_seen;
    logic [1:0]  phase_staged;
    logic        commit_pending;
    logic        lens_clear_seen;

    // Core side, focus word

    // Trust the acknowledge only two edges after reset, once the synchronizer holds a real
    // sample and no longer its reset value.
    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_settle <= '0;
        end else begin
            core_settle <= {core_settle[0], 1'b1};
        end
    end

    assign send_word = !lens_clear_core && !request && !acknowledge_synced && core_settle[1] && waiting;

    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            waiting <= 1'b0;
            waiting_word <= '0;
            request <= 1'b0;
        end else if (lens_clear_core) begin
            waiting <= 1'b0;
            request <= 1'b0;
        end else begin
            if (request && acknowledge_synced) begin
                request <= 1'b0;
            end else if (send_word) begin
                request <= 1'b1;
                waiting <= 1'b0;
            end
            if (focus_valid && focus_sent) begin
                waiting <= 1'b1;
                waiting_word <= focus_word;
            end
        end
    end

    // The hold register has no reset, so a core reset can never change it while the lens side
    // copies it. It loads only while the request is low.
    always_ff @(posedge core_clock) begin
        if (send_word) begin
            hold_word <= waiting_word;
        end
    end

    sync_cell u_acknowledge_sync (
        .clock(core_clock),
        .reset_n(core_reset_n),
        .data_in(acknowledge),
        .data_out(acknowledge_synced)
    );

    // Lens side, focus word

    sync_cell u_request_sync (
        .clock(lens_clock),
        .reset_n(lens_reset_n),
        .data_in(request),
        .data_out(request_synced)
    );

    // Mark the first two edges after reset, before the marker sample and the request
    // synchronizer hold real values
    always_ff @(posedge lens_clock or negedge lens_reset_n) begin
        if (!lens_reset_n) begin
            lens_settle <= '0;
        end else begin
            lens_settle <= {lens_settle[0], 1'b1};
        end
    end

    // A request is taken only when the lens side is armed, which needs the request seen low after
    // a reset, a clear or the previous transfer. A word whose request was withdrawn while it was
    // shown (core reset) is completed without an acknowledge.
    assign show_word = !lens_valid && !acknowledge && !core_clear_lens && armed && request_synced;

    always_ff @(posedge lens_clock or negedge lens_reset_n) begin
        if (!lens_reset_n) begin
            acknowledge <= 1'b0;
            armed <= 1'b0;
        end else if (lens_valid) begin
            if (!request_synced) begin
                armed <= 1'b1;
            end
            if (lens_ack) begin
                acknowledge <= request_synced && !armed;
            end
        end else if (acknowledge) begin
            if (!request_synced) begin
                acknowledge <= 1'b0;
                armed <= 1'b1;
            end
        end else if (core_clear_lens) begin
            armed <= 1'b0;
        end else if (!armed) begin
            armed <= !request_synced && lens_settle[1];
        end else if (request_synced) begin
            armed <= 1'b0;
        end
    end

    // Clear the valid port register at an edge
    // The lens reset clears the domain about 2 ns after its edge, on a path from a clear pin that
    // is not timed, so the port register clears synchronously.
    always_ff @(posedge lens_clock) begin
        if (!lens_reset_n) begin
            lens_valid <= 1'b0;
        end else if (lens_valid) begin
            if (lens_ack) begin
                lens_valid <= 1'b0;
            end
        end else if (show_word) begin
            lens_valid <= 1'b1;
        end
    end

    // Keep the last word through a lens reset
    always_ff @(posedge lens_clock) begin
        if (show_word) begin
            lens_focus <= hold_word;
        end
    end

    // Lens side, phase marker

    assign marker_free = toggle == toggle_returned;

    // The held marker changes only while no toggle is in flight. It is sent again after every
    // reset of either side, but only once the sample holds the port, not its reset value.
    assign marker_load = !core_clear_lens && marker_free && lens_settle[0] && (!marker_sent || phase_sample != phase_held);

    always_ff @(posedge lens_clock or negedge lens_reset_n) begin
        if (!lens_reset_n) begin
            phase_sample <= '0;
            marker_sent <= 1'b0;
            toggle <= 1'b0;
        end else begin
            phase_sample <= lens_phase;
            if (core_clear_lens) begin
                marker_sent <= 1'b0;
                toggle <= 1'b0;
            end else if (marker_load) begin
                marker_sent <= 1'b1;
                toggle <= !toggle;
            end
        end
    end

    // The held marker has no reset, so a lens reset never changes it while the core takes it
    always_ff @(posedge lens_clock) begin
        if (marker_load) begin
            phase_held <= phase_sample;
        end
    end

    sync_cell u_toggle_return_sync (
        .clock(lens_clock),
        .reset_n(lens_reset_n),
        .data_in(toggle_seen),
        .data_out(toggle_returned)
    );

    // Core side, phase marker

    sync_cell u_toggle_sync (
        .clock(core_clock),
        .reset_n(core_reset_n),
        .data_in(toggle),
        .data_out(toggle_synced)
    );

    // A lens reset flips the toggle at the same time as it starts the clear, and the two reach
    // this side up to a cycle apart. A marker is therefore staged for one cycle and dropped if
    // the clear is seen by then, so the last real marker stays in place.
    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            toggle_seen <= 1'b0;
            phase_staged <= '0;
            commit_pending <= 1'b0;
            phase <= '0;
            phase_known <= 1'b0;
            lens_clear_seen <= 1'b0;
            phase_restart <= 1'b0;
        end else begin
            lens_clear_seen <= lens_clear_core;
            phase_restart <= lens_clear_core && !lens_clear_seen;
            if (toggle_synced != toggle_seen) begin
                toggle_seen <= toggle_synced;
                phase_staged <= phase_held;
            end
            commit_pending <= toggle_synced != toggle_seen && !lens_clear_core;
            if (lens_clear_core) begin
                phase_known <= 1'b0;
            end else if (commit_pending) begin
                phase <= phase_staged;
                phase_known <= 1'b1;
            end
        end
    end

endmodule
