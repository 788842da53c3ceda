// Focus-wobble servo detector

module wobble_detector #(
    parameter int LANES = 3
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         pix_clk,
    input  logic         pix_rst_n,
    input  logic         lens_clk,
    input  logic         lens_rst_n,
    input  logic         scan_clk,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic [127:0] fe_pixel,
    input  logic [15:0]  fe_marker,
    output logic [127:0] acq_pixel,
    output logic [15:0]  acq_marker,

    output logic [31:0]  res_data,
    output logic         res_valid,
    output logic         res_last,
    input  logic         res_ready,

    output logic [23:0]  lens_focus,
    output logic         lens_valid,
    input  logic         lens_ack,
    input  logic [1:0]   lens_phase
);

    // Clock roots
    logic core_clock;
    logic pix_clock;
    logic lens_clock;

    clock_mux u_core_clock_mux (
        .functional_clock (core_clk),
        .scan_clock       (scan_clk),
        .select           (test_mode),
        .clock_out        (core_clock)
    );

    clock_mux u_pix_clock_mux (
        .functional_clock (pix_clk),
        .scan_clock       (scan_clk),
        .select           (test_mode),
        .clock_out        (pix_clock)
    );

    clock_mux u_lens_clock_mux (
        .functional_clock (lens_clk),
        .scan_clock       (scan_clk),
        .select           (test_mode),
        .clock_out        (lens_clock)
    );

    // Domain resets
    logic core_reset_n;
    logic pix_reset_n;
    logic lens_reset_n;

    // The core reset asserts at the second core_clk edge after core_rst_n falls. The memory clocks
    // run through a reset, so their pin registers must clear on a timed path, never near a macro edge.
    reset_sync #(.DEPTH(16), .CLOCKED_STAGES(2)) u_core_reset_sync (
        .clock       (core_clock),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    // The pixel and lens resets assert at the second edge of their clocks too. The state that the
    // core reads from them (the FIFO pointer and entries, the drop count, the phase marker) keeps
    // its value through their resets, and it must never load from a register that clears between
    // edges.
    reset_sync #(.DEPTH(4), .CLOCKED_STAGES(2)) u_pix_reset_sync (
        .clock       (pix_clock),
        .reset_in_n  (pix_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (pix_reset_n)
    );

    reset_sync #(.DEPTH(3), .CLOCKED_STAGES(2)) u_lens_reset_sync (
        .clock       (lens_clock),
        .reset_in_n  (lens_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (lens_reset_n)
    );

    // Bring each reset into the domains it clears
    // The raw active-low reset is synchronized and inverted after the last stage, so that no
    // gate stands in front of a first stage. These synchronizers have no reset and keep sampling
    // while their own domain is in reset, so the domain sees the other one's true state when it
    // is released. With a local reset they would report the other domain in reset for two more
    // cycles, and the first transfers after a reset of one domain alone would be lost.
    logic pix_running_core;
    logic lens_running_core;
    logic core_running_pix;
    logic core_running_lens;
    logic pix_clear_core;
    logic lens_clear_core;
    logic core_clear_pix;
    logic core_clear_lens;

    sync_cell u_pix_reset_core_sync (
        .clock    (core_clock),
        .reset_n  (1'b1),
        .data_in  (pix_reset_n),
        .data_out (pix_running_core)
    );

    sync_cell u_lens_reset_core_sync (
        .clock    (core_clock),
        .reset_n  (1'b1),
        .data_in  (lens_reset_n),
        .data_out (lens_running_core)
    );

    sync_cell u_core_reset_pix_sync (
        .clock    (pix_clock),
        .reset_n  (1'b1),
        .data_in  (core_reset_n),
        .data_out (core_running_pix)
    );

    sync_cell u_core_reset_lens_sync (
        .clock    (lens_clock),
        .reset_n  (1'b1),
        .data_in  (core_reset_n),
        .data_out (core_running_lens)
    );

    assign pix_clear_core = ~pix_running_core;
    assign lens_clear_core = ~lens_running_core;
    assign core_clear_pix = ~core_running_pix;
    assign core_clear_lens = ~core_running_lens;

    // Regional clock gates
    logic [LANES-1:0] lane_enable;
    logic             memory_enable;
    logic             fit_enable;
    logic [LANES-1:0] lane_clock;
    logic             memory_clock;
    logic             fit_clock;

    clock_gate u_memory_gate (
        .clock       (core_clock),
        .enable      (memory_enable),
        .test_enable (test_mode),
        .gated_clock (memory_clock)
    );

    clock_gate u_fit_gate (
        .clock       (core_clock),
        .enable      (fit_enable),
        .test_enable (test_mode),
        .gated_clock (fit_clock)
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;

    // Bus pass-through and tap
    logic [127:0] tap_pixel;
    logic [15:0]  tap_marker;
    logic         fifo_write;
    logic [77:0]  fifo_write_data;
    logic         fifo_full;
    logic [7:0]   drop_count_gray;

    bus_stage u_bus_stage (
        .clock      (pix_clock),
        .reset_n    (pix_reset_n),
        .fe_pixel   (fe_pixel),
        .fe_marker  (fe_marker),
        .acq_pixel  (acq_pixel),
        .acq_marker (acq_marker),
        .tap_pixel  (tap_pixel),
        .tap_marker (tap_marker)
    );

    pixel_tap u_pixel_tap (
        .clock           (pix_clock),
        .reset_n         (pix_reset_n),
        .test_mode       (test_mode),
        .clear           (core_clear_pix),
        .tap_pixel       (tap_pixel),
        .tap_marker      (tap_marker),
        .fifo_write      (fifo_write),
        .fifo_data       (fifo_write_data),
        .fifo_full       (fifo_full),
        .drop_count_gray (drop_count_gray)
    );

    // Strip FIFO
    logic        fifo_valid;
    logic        fifo_pop;
    logic [77:0] fifo_read_data;

    strip_fifo u_strip_fifo (
        .write_clock   (pix_clock),
        .write_reset_n (pix_reset_n),
        .test_mode     (test_mode),
        .write_clear   (core_clear_pix),
        .write         (fifo_write),
        .write_data    (fifo_write_data),
        .full          (fifo_full),
        .read_clock    (core_clock),
        .read_reset_n  (core_reset_n),
        .read_clear    (pix_clear_core),
        .read          (fifo_pop),
        .read_valid    (fifo_valid),
        .read_data     (fifo_read_data)
    );

    // Phase marker and focus word
    logic [1:0]  phase;
    logic [1:0]  phase_in_use;
    logic        sign_invert;
    logic        phase_known;
    logic        phase_restart;
    logic        focus_valid;
    logic        focus_sent;
    logic [6:0]  focus_burst;
    logic [23:0] focus_word;

    lens_port u_lens_port (
        .core_clock      (core_clock),
        .core_reset_n    (core_reset_n),
        .lens_clear_core (lens_clear_core),
        .lens_clock      (lens_clock),
        .lens_reset_n    (lens_reset_n),
        .core_clear_lens (core_clear_lens),
        .focus_valid     (focus_valid),
        .focus_sent      (focus_sent),
        .focus_word      (focus_word),
        .phase           (phase),
        .phase_known     (phase_known),
        .phase_restart   (phase_restart),
        .lens_focus      (lens_focus),
        .lens_valid      (lens_valid),
        .lens_ack        (lens_ack),
        .lens_phase      (lens_phase)
    );

    // Show the sign in use in STATUS
    // The strips keep the marker's own sign, and the demodulator inverts a burst's sign as the
    // burst starts, together with the window restart of the same CONTROL write, so that one
    // window never mixes the two conventions.
    assign phase_in_use = {phase[1] ^ sign_invert, phase[0]};

    // Strip writer
    logic                  packet_valid;
    logic [63:0]           packet_data;
    logic                  burst_request;
    logic                  request_sign;
    logic [31:0]           read_pending;
    logic [31:0]           fresh_clear;
    logic [1:0]            write_valid;
    logic [1:0][1:0]       write_group;
    logic [1:0][7:0]       write_address;
    logic [1:0][63:0]      write_data;
    logic [1:0]            write_ready;
    logic [1:0][31:0]      stored_valid;
    logic [1:0][31:0]      stored_fresh;
    logic [1:0][31:0]      stored_sign;
    logic [1:0][31:0][7:0] stored_mean;
    logic                  gap_event;
    logic                  overrun_event;
    logic                  writer_busy;

    strip_writer u_strip_writer (
        .clock         (memory_clock),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .clear         (pix_clear_core),
        .clock_enabled (memory_enable),
        .fifo_valid    (fifo_valid),
        .fifo_data     (fifo_read_data),
        .fifo_pop      (fifo_pop),
        .phase         (phase),
        .phase_known   (phase_known),
        .packet_valid  (packet_valid),
        .packet_data   (packet_data),
        .burst_request (burst_request),
        .burst_sign    (request_sign),
        .read_pending  (read_pending),
        .fresh_clear   (fresh_clear),
        .write_valid   (write_valid),
        .write_group   (write_group),
        .write_address (write_address),
        .write_data    (write_data),
        .write_ready   (write_ready),
        .stored_valid  (stored_valid),
        .stored_fresh  (stored_fresh),
        .stored_sign   (stored_sign),
        .stored_mean   (stored_mean),
        .gap_event     (gap_event),
        .overrun_event (overrun_event),
        .busy          (writer_busy)
    );

    // Strip memories
    logic [7:0]       read_request;
    logic [7:0][7:0]  read_address;
    logic [3:0][63:0] band_data;

    strip_memory u_strip_memory (
        .clock         (memory_clock),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .read_request  (read_request),
        .read_address  (read_address),
        .band_data     (band_data),
        .write_valid   (write_valid),
        .write_group   (write_group),
        .write_address (write_address),
        .write_data    (write_data),
        .write_ready   (write_ready)
    );

    // Read data to the lanes
    logic [LANES-1:0]       select_valid;
    logic [LANES-1:0][1:0]  select_group;
    logic [LANES-1:0]       select_reference;
    logic [LANES-1:0][7:0]  select_mean;
    logic [LANES-1:0]       word_valid;
    logic [LANES-1:0]       word_is_reference;
    logic [LANES-1:0][63:0] word_data;
    logic [LANES-1:0][7:0]  word_mean;

    lane_crossbar #(.LANES(LANES)) u_lane_crossbar (
        .clock             (memory_clock),
        .reset_n           (core_reset_n),
        .test_mode         (test_mode),
        .band_data         (band_data),
        .select_valid      (select_valid),
        .select_group      (select_group),
        .select_reference  (select_reference),
        .select_mean       (select_mean),
        .word_valid        (word_valid),
        .word_is_reference (word_is_reference),
        .word_data         (word_data),
        .word_mean         (word_mean)
    );

    // Burst sequencer
    logic                   control_enable;
    logic [LANES-1:0]       mac_enable;
    logic [LANES-1:0]       mac_first;
    logic [LANES-1:0]       mac_last;
    logic [LANES-1:0]       row_start;
    logic                   round_done;
    logic [4:0]             round_beamlet_base;
    logic [LANES-1:0]       lane_present;
    logic [LANES-1:0]       lane_result_valid;
    logic                   burst_sign;
    logic [6:0]             burst_count;
    logic                   burst_done;
    logic                   burst_running;
    logic [15:0]            pass_cycles;
    logic                   fit_busy;
    logic                   demodulator_busy;
    logic                   calibration_arrival;
    logic                   calibration_pending;
    logic                   calibration_activity;
    logic                   memory_read_request;

    // Wake the fit region as a calibration packet arrives, so that its write can go in the next cycle
    assign calibration_activity = calibration_arrival || calibration_pending;

    burst_sequencer #(.LANES(LANES)) u_burst_sequencer (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .test_mode           (test_mode),
        .control_enable      (control_enable),
        .burst_request       (burst_request),
        .request_sign        (request_sign),
        .stored_valid        (stored_valid),
        .stored_fresh        (stored_fresh),
        .stored_sign         (stored_sign),
        .stored_mean         (stored_mean),
        .fresh_clear         (fresh_clear),
        .read_pending        (read_pending),
        .read_request        (read_request),
        .read_address        (read_address),
        .select_valid        (select_valid),
        .select_group        (select_group),
        .select_reference    (select_reference),
        .select_mean         (select_mean),
        .mac_enable          (mac_enable),
        .mac_first           (mac_first),
        .mac_last            (mac_last),
        .row_start           (row_start),
        .round_done          (round_done),
        .round_beamlet_base  (round_beamlet_base),
        .lane_present        (lane_present),
        .lane_result_valid   (lane_result_valid),
        .burst_sign          (burst_sign),
        .burst_count         (burst_count),
        .burst_done          (burst_done),
        .burst_running       (burst_running),
        .pass_cycles         (pass_cycles),
        .fifo_valid          (fifo_valid),
        .writer_busy         (writer_busy),
        .pixel_clear         (pix_clear_core),
        .phase_known         (phase_known),
        .fit_busy            (fit_busy),
        .demodulator_busy    (demodulator_busy),
        .calibration_pending (calibration_activity),
        .memory_read_request (memory_read_request),
        .lane_enable         (lane_enable),
        .memory_enable       (memory_enable),
        .fit_enable          (fit_enable)
    );

    // Correlator lanes
    logic [LANES-1:0]       lane_result_pulse;
    logic [LANES-1:0][3:0]  lane_peak_index;
    logic [LANES-1:0][24:0] lane_peak_left;
    logic [LANES-1:0][24:0] lane_peak_centre;
    logic [LANES-1:0][24:0] lane_peak_right;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        clock_gate u_lane_gate (
            .clock       (core_clock),
            .enable      (lane_enable[lane]),
            .test_enable (test_mode),
            .gated_clock (lane_clock[lane])
        );

        correlator_lane u_lane (
            .clock             (lane_clock[lane]),
            .reset_n           (core_reset_n),
            .word_valid        (word_valid[lane]),
            .word_is_reference (word_is_reference[lane]),
            .word_data         (word_data[lane]),
            .word_mean         (word_mean[lane]),
            .mac_enable        (mac_enable[lane]),
            .mac_first         (mac_first[lane]),
            .mac_last          (mac_last[lane]),
            .row_start         (row_start[lane]),
            .result_valid      (lane_result_pulse[lane]),
            .peak_index        (lane_peak_index[lane]),
            .peak_left         (lane_peak_left[lane]),
            .peak_centre       (lane_peak_centre[lane]),
            .peak_right        (lane_peak_right[lane])
        );
    end

    // Sub-pixel fit
    logic        fit_valid;
    logic [4:0]  fit_beamlet;
    logic [15:0] fit_shift;
    logic        fit_edge;
    logic        fit_flat;
    logic        fit_strip_valid;
    logic        fit_last;

    subpixel_fit #(.LANES(LANES)) u_subpixel_fit (
        .clock              (fit_clock),
        .reset_n            (core_reset_n),
        .clock_enabled      (fit_enable),
        .round_done         (round_done),
        .round_beamlet_base (round_beamlet_base),
        .lane_present       (lane_present),
        .lane_result_valid  (lane_result_valid),
        .lane_peak_index    (lane_peak_index),
        .lane_peak_left     (lane_peak_left),
        .lane_peak_centre   (lane_peak_centre),
        .lane_peak_right    (lane_peak_right),
        .fit_valid          (fit_valid),
        .fit_beamlet        (fit_beamlet),
        .fit_shift          (fit_shift),
        .fit_edge           (fit_edge),
        .fit_flat           (fit_flat),
        .fit_strip_valid    (fit_strip_valid),
        .fit_last           (fit_last),
        .busy               (fit_busy)
    );

    // Demodulator
    logic [2:0]  period_log2;
    logic        period_write;
    logic [6:0]  window_index;
    logic [4:0]  calibration_beamlet;
    logic [31:0] calibration_data;
    logic        calibration_taken;
    logic [1:0]  memory_read_space;
    logic [5:0]  memory_read_address;
    logic        memory_read_done;
    logic [31:0] memory_read_data;
    logic        result_valid;
    logic [4:0]  result_beamlet;
    logic [6:0]  result_burst;
    logic [4:0]  result_flags;
    logic [15:0] result_shift;
    logic [23:0] result_defocus;
    logic        focus_skip_event;

    demodulator u_demodulator (
        .clock               (fit_clock),
        .core_clock          (core_clock),
        .reset_n             (core_reset_n),
        .clock_enabled       (fit_enable),
        .fit_valid           (fit_valid),
        .fit_beamlet         (fit_beamlet),
        .fit_shift           (fit_shift),
        .fit_edge            (fit_edge),
        .fit_flat            (fit_flat),
        .fit_strip_valid     (fit_strip_valid),
        .fit_last            (fit_last),
        .burst_sign          (burst_sign),
        .burst_count         (burst_count),
        .burst_running       (burst_running),
        .period_log2         (period_log2),
        .sign_invert         (sign_invert),
        .period_write        (period_write),
        .phase_restart       (phase_restart),
        .window_index        (window_index),
        .calibration_pending (calibration_pending),
        .calibration_beamlet (calibration_beamlet),
        .calibration_data    (calibration_data),
        .calibration_taken   (calibration_taken),
        .memory_read_request (memory_read_request),
        .memory_read_space   (memory_read_space),
        .memory_read_address (memory_read_address),
        .memory_read_done    (memory_read_done),
        .memory_read_data    (memory_read_data),
        .result_valid        (result_valid),
        .result_beamlet      (result_beamlet),
        .result_burst        (result_burst),
        .result_flags        (result_flags),
        .result_shift        (result_shift),
        .result_defocus      (result_defocus),
        .focus_valid         (focus_valid),
        .focus_sent          (focus_sent),
        .focus_burst         (focus_burst),
        .focus_word          (focus_word),
        .focus_skip_event    (focus_skip_event),
        .busy                (demodulator_busy)
    );

    // Configuration registers
    logic        read_queue_pending;
    logic [1:0]  read_space;
    logic [7:0]  read_queue_address;
    logic        read_taken;
    logic [7:0]  register_address;
    logic [31:0] register_data;
    logic        result_drop_event;

    config_regs u_config_regs (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .test_mode           (test_mode),
        .packet_valid        (packet_valid),
        .packet_data         (packet_data),
        .gap_event           (gap_event),
        .overrun_event       (overrun_event),
        .result_drop_event   (result_drop_event),
        .focus_skip_event    (focus_skip_event),
        .drop_count_gray     (drop_count_gray),
        .phase_known         (phase_known),
        .phase               (phase_in_use),
        .burst_running       (burst_running),
        .burst_count         (burst_count),
        .period_index        (window_index),
        .pass_cycles         (pass_cycles),
        .enable              (control_enable),
        .period_log2         (period_log2),
        .period_write        (period_write),
        .sign_invert         (sign_invert),
        .calibration_arrival (calibration_arrival),
        .calibration_pending (calibration_pending),
        .calibration_beamlet (calibration_beamlet),
        .calibration_data    (calibration_data),
        .calibration_taken   (calibration_taken),
        .read_pending        (read_queue_pending),
        .read_space          (read_space),
        .read_address        (read_queue_address),
        .read_taken          (read_taken),
        .register_address    (register_address),
        .register_data       (register_data)
    );

    // Result link
    result_link u_result_link (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .test_mode           (test_mode),
        .result_valid        (result_valid),
        .result_beamlet      (result_beamlet),
        .result_burst        (result_burst),
        .result_flags        (result_flags),
        .result_shift        (result_shift),
        .result_defocus      (result_defocus),
        .result_drop_event   (result_drop_event),
        .focus_valid         (focus_valid),
        .focus_sent          (focus_sent),
        .focus_burst         (focus_burst),
        .focus_word          (focus_word),
        .read_pending        (read_queue_pending),
        .read_space          (read_space),
        .read_address        (read_queue_address),
        .read_taken          (read_taken),
        .register_address    (register_address),
        .register_data       (register_data),
        .memory_read_request (memory_read_request),
        .memory_read_space   (memory_read_space),
        .memory_read_address (memory_read_address),
        .memory_read_done    (memory_read_done),
        .memory_read_data    (memory_read_data),
        .res_data            (res_data),
        .res_valid           (res_valid),
        .res_last            (res_last),
        .res_ready           (res_ready)
    );

endmodule
