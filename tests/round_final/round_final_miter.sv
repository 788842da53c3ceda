// Peak fit against its copy with round_final from base + 2

module round_final_miter (
  input logic                  clock,
  input logic                  reset_n,

  input logic                  control_enable,
  input logic                  burst_request,
  input logic                  request_sign,
  input logic [1:0][31:0]      stored_valid,
  input logic [1:0][31:0]      stored_fresh,
  input logic [1:0][31:0]      stored_sign,
  input logic [1:0][31:0][7:0] stored_mean,
  input logic                  fifo_valid,
  input logic                  writer_busy,
  input logic                  pixel_clear,
  input logic                  phase_known,
  input logic                  fit_busy,
  input logic                  demodulator_busy,
  input logic                  calibration_pending,
  input logic                  memory_read_request,

  input logic                  clock_enabled,
  input logic                  round_done,
  input logic [4:0]            free_base,
  input logic [2:0]            lane_present,
  input logic [2:0]            lane_result_valid,
  input logic [2:0][3:0]       lane_peak_index,
  input logic [2:0][24:0]      lane_peak_left,
  input logic [2:0][24:0]      lane_peak_centre,
  input logic [2:0][24:0]      lane_peak_right
);

  localparam int LANES = 3;
  localparam int BEAMLETS = 32;
  localparam int ROUNDS = (BEAMLETS + LANES - 1) / LANES;

  logic [4:0]  sequencer_base;
  logic [4:0]  base;

  logic        original_fit_valid;
  logic [4:0]  original_fit_beamlet;
  logic [15:0] original_fit_shift;
  logic        original_fit_edge;
  logic        original_fit_flat;
  logic        original_fit_strip_valid;
  logic        original_fit_last;
  logic        original_busy;

  logic        mutant_fit_valid;
  logic [4:0]  mutant_fit_beamlet;
  logic [15:0] mutant_fit_shift;
  logic        mutant_fit_edge;
  logic        mutant_fit_flat;
  logic        mutant_fit_strip_valid;
  logic        mutant_fit_last;
  logic        mutant_busy;

  // Sequencer with every input free
  // Only its round base is used. The fit runs on a gated copy of the same clock, so it samples
  // the base on a subset of the sequencer's cycles, and a value range that holds on every cycle
  // holds on those too.
  burst_sequencer #(.LANES(LANES)) u_sequencer (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_mode           (1'b0),
    .control_enable      (control_enable),
    .burst_request       (burst_request),
    .request_sign        (request_sign),
    .stored_valid        (stored_valid),
    .stored_fresh        (stored_fresh),
    .stored_sign         (stored_sign),
    .stored_mean         (stored_mean),
    .fresh_clear         (),
    .read_pending        (),
    .read_request        (),
    .read_address        (),
    .select_valid        (),
    .select_group        (),
    .select_reference    (),
    .select_mean         (),
    .mac_enable          (),
    .mac_first           (),
    .mac_last            (),
    .row_start           (),
    .round_done          (),
    .round_beamlet_base  (sequencer_base),
    .lane_present        (),
    .lane_result_valid   (),
    .burst_sign          (),
    .burst_count         (),
    .burst_done          (),
    .burst_running       (),
    .pass_cycles         (),
    .fifo_valid          (fifo_valid),
    .writer_busy         (writer_busy),
    .pixel_clear         (pixel_clear),
    .phase_known         (phase_known),
    .fit_busy            (fit_busy),
    .demodulator_busy    (demodulator_busy),
    .calibration_pending (calibration_pending),
    .memory_read_request (memory_read_request),
    .lane_enable         (),
    .memory_enable       (),
    .fit_enable          ()
  );

  // Take the base from the sequencer
  assign base = sequencer_base;

  // Both fits see the same inputs
  // Round timing, lanes and peak sums are free, so the proof holds for any lane results.
  subpixel_fit #(.LANES(LANES)) u_original (
    .clock              (clock),
    .reset_n            (reset_n),
    .clock_enabled      (clock_enabled),
    .round_done         (round_done),
    .round_beamlet_base (base),
    .lane_present       (lane_present),
    .lane_result_valid  (lane_result_valid),
    .lane_peak_index    (lane_peak_index),
    .lane_peak_left     (lane_peak_left),
    .lane_peak_centre   (lane_peak_centre),
    .lane_peak_right    (lane_peak_right),
    .fit_valid          (original_fit_valid),
    .fit_beamlet        (original_fit_beamlet),
    .fit_shift          (original_fit_shift),
    .fit_edge           (original_fit_edge),
    .fit_flat           (original_fit_flat),
    .fit_strip_valid    (original_fit_strip_valid),
    .fit_last           (original_fit_last),
    .busy               (original_busy)
  );

  subpixel_fit_mutant #(.LANES(LANES)) u_mutant (
    .clock              (clock),
    .reset_n            (reset_n),
    .clock_enabled      (clock_enabled),
    .round_done         (round_done),
    .round_beamlet_base (base),
    .lane_present       (lane_present),
    .lane_result_valid  (lane_result_valid),
    .lane_peak_index    (lane_peak_index),
    .lane_peak_left     (lane_peak_left),
    .lane_peak_centre   (lane_peak_centre),
    .lane_peak_right    (lane_peak_right),
    .fit_valid          (mutant_fit_valid),
    .fit_beamlet        (mutant_fit_beamlet),
    .fit_shift          (mutant_fit_shift),
    .fit_edge           (mutant_fit_edge),
    .fit_flat           (mutant_fit_flat),
    .fit_strip_valid    (mutant_fit_strip_valid),
    .fit_last           (mutant_fit_last),
    .busy               (mutant_busy)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // Compare every output of the fit
  always_comb begin
    if (reset_n) begin
      assert (original_fit_valid == mutant_fit_valid);
      assert (original_fit_beamlet == mutant_fit_beamlet);
      assert (original_fit_shift == mutant_fit_shift);
      assert (original_fit_edge == mutant_fit_edge);
      assert (original_fit_flat == mutant_fit_flat);
      assert (original_fit_strip_valid == mutant_fit_strip_valid);
      assert (original_fit_last == mutant_fit_last);
      assert (original_busy == mutant_busy);
    end
  end

  // Bound the sequencer's round and base
  // A round ends only while its number is below ROUNDS, and the base is that number times LANES,
  // so the base is a multiple of LANES up to 30. These two lemmas make the register equalities
  // below inductive.
  always_comb begin
    if (reset_n) begin
      assert (32'(u_sequencer.finishing_round) < ROUNDS);
      assert (32'(sequencer_base) % LANES == 0 && 32'(sequencer_base) <= (ROUNDS - 1) * LANES);
    end
  end

  // Bound the fit's lane count
  // The lane count stops at LANES - 1. A value past it indexes the lane vectors out of range,
  // which the proof reads as a free value in each copy, so the induction needs the bound.
  always_comb begin
    if (reset_n) begin
      assert (32'(u_original.lane) < LANES);
    end
  end

  // Hold every register of both fits equal
  // The proof script lists the registers of the fit and its divider from their elaborated
  // copies, so a register added later is held too.
  `include "fit_registers.svh"

endmodule
