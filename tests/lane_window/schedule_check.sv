// Issue schedule that the lanes are given

module schedule_check #(
  parameter int LANES = 3
) (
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
  input logic                  memory_read_request
);

  logic [LANES-1:0] mac_enable;
  logic [LANES-1:0] mac_first;
  logic [LANES-1:0] mac_last;
  logic [LANES-1:0] row_start;
  logic [LANES-1:0] lane_enable;

  burst_sequencer #(.LANES(LANES)) u_burst_sequencer (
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
    .mac_enable          (mac_enable),
    .mac_first           (mac_first),
    .mac_last            (mac_last),
    .row_start           (row_start),
    .round_done          (),
    .round_beamlet_base  (),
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
    .lane_enable         (lane_enable),
    .memory_enable       (),
    .fit_enable          ()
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

  // Remember the last cycle's issues
  logic [LANES-1:0] issued;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued <= '0;
    end else begin
      issued <= mac_enable;
    end
  end

  // Check each lane's controls
  // A round opens with mac_first and row_start, an issue after a cycle without one opens a
  // round, and the lane's clock runs at every issue.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_comb begin
      if (reset_n) begin
        assert (!mac_first[i] || (mac_enable[i] && row_start[i]));
        assert (!(mac_enable[i] && !issued[i]) || mac_first[i]);
        assert (!mac_enable[i] || lane_enable[i]);
      end
    end
  end

endmodule
