// Strip writer against its copy without the stored_valid reset

module stored_valid_miter (
  input logic        clock,
  input logic        reset_n,
  input logic        clear,
  input logic        clock_enabled,
  input logic        fifo_valid,
  input logic [77:0] fifo_data,
  input logic [1:0]  phase,
  input logic        phase_known,
  input logic [31:0] read_pending,
  input logic [31:0] fresh_clear,
  input logic [1:0]  write_ready
);

  localparam int BEAMLETS = 32;

  logic                  original_fifo_pop;
  logic                  original_packet_valid;
  logic [63:0]           original_packet_data;
  logic                  original_burst_request;
  logic                  original_burst_sign;
  logic [1:0]            original_write_valid;
  logic [1:0][1:0]       original_write_group;
  logic [1:0][7:0]       original_write_address;
  logic [1:0][63:0]      original_write_data;
  logic [1:0][31:0]      original_stored_valid;
  logic [1:0][31:0]      original_stored_fresh;
  logic [1:0][31:0]      original_stored_sign;
  logic [1:0][31:0][7:0] original_stored_mean;
  logic                  original_gap_event;
  logic                  original_overrun_event;
  logic                  original_busy;
  logic [BEAMLETS-1:0]   original_snapshot;

  logic                  mutant_fifo_pop;
  logic                  mutant_packet_valid;
  logic [63:0]           mutant_packet_data;
  logic                  mutant_burst_request;
  logic                  mutant_burst_sign;
  logic [1:0]            mutant_write_valid;
  logic [1:0][1:0]       mutant_write_group;
  logic [1:0][7:0]       mutant_write_address;
  logic [1:0][63:0]      mutant_write_data;
  logic [1:0][31:0]      mutant_stored_valid;
  logic [1:0][31:0]      mutant_stored_fresh;
  logic [1:0][31:0]      mutant_stored_sign;
  logic [1:0][31:0][7:0] mutant_stored_mean;
  logic                  mutant_gap_event;
  logic                  mutant_overrun_event;
  logic                  mutant_busy;
  logic [BEAMLETS-1:0]   mutant_snapshot;

  strip_writer u_original (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_mode     (1'b0),
    .clear         (clear),
    .clock_enabled (clock_enabled),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (original_fifo_pop),
    .phase         (phase),
    .phase_known   (phase_known),
    .packet_valid  (original_packet_valid),
    .packet_data   (original_packet_data),
    .burst_request (original_burst_request),
    .burst_sign    (original_burst_sign),
    .read_pending  (read_pending),
    .fresh_clear   (fresh_clear),
    .write_valid   (original_write_valid),
    .write_group   (original_write_group),
    .write_address (original_write_address),
    .write_data    (original_write_data),
    .write_ready   (write_ready),
    .stored_valid  (original_stored_valid),
    .stored_fresh  (original_stored_fresh),
    .stored_sign   (original_stored_sign),
    .stored_mean   (original_stored_mean),
    .gap_event     (original_gap_event),
    .overrun_event (original_overrun_event),
    .busy          (original_busy)
  );

  strip_writer_mutant u_mutant (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_mode     (1'b0),
    .clear         (clear),
    .clock_enabled (clock_enabled),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (mutant_fifo_pop),
    .phase         (phase),
    .phase_known   (phase_known),
    .packet_valid  (mutant_packet_valid),
    .packet_data   (mutant_packet_data),
    .burst_request (mutant_burst_request),
    .burst_sign    (mutant_burst_sign),
    .read_pending  (read_pending),
    .fresh_clear   (fresh_clear),
    .write_valid   (mutant_write_valid),
    .write_group   (mutant_write_group),
    .write_address (mutant_write_address),
    .write_data    (mutant_write_data),
    .write_ready   (write_ready),
    .stored_valid  (mutant_stored_valid),
    .stored_fresh  (mutant_stored_fresh),
    .stored_sign   (mutant_stored_sign),
    .stored_mean   (mutant_stored_mean),
    .gap_event     (mutant_gap_event),
    .overrun_event (mutant_overrun_event),
    .busy          (mutant_busy)
  );

  // Read the flags as the burst sequencer does
  // The proof script writes snapshot_reader from the sequencer's own snapshot statement, with
  // the beamlet index made a loop variable, so every beamlet is read on every cycle.
  snapshot_reader u_original_reader (
    .stored_valid (original_stored_valid),
    .stored_fresh (original_stored_fresh),
    .stored_sign  (original_stored_sign),
    .stored_mean  (original_stored_mean),
    .snapshot     (original_snapshot)
  );

  snapshot_reader u_mutant_reader (
    .stored_valid (mutant_stored_valid),
    .stored_fresh (mutant_stored_fresh),
    .stored_sign  (mutant_stored_sign),
    .stored_mean  (mutant_stored_mean),
    .snapshot     (mutant_snapshot)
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

  // Compare what the rest of the design reads
  // stored_valid itself is left out, because after a reset the copy holds any value there until
  // the beamlet's next strip or clear. Its one reader is the sequencer's snapshot, which takes
  // it only together with stored_fresh of the same half and beamlet, so the snapshot is the
  // point where a difference could show. The writer is clocked on its own gated clock, and
  // these outputs are registers, so equality on every writer cycle holds on every core cycle.
  always_comb begin
    if (reset_n) begin
      assert (original_snapshot == mutant_snapshot);
      assert (original_stored_fresh == mutant_stored_fresh);
      assert (original_stored_sign == mutant_stored_sign);
      assert (original_stored_mean == mutant_stored_mean);
      assert (original_fifo_pop == mutant_fifo_pop);
      assert (original_packet_valid == mutant_packet_valid);
      assert (original_packet_data == mutant_packet_data);
      assert (original_burst_request == mutant_burst_request);
      assert (original_burst_sign == mutant_burst_sign);
      assert (original_write_valid == mutant_write_valid);
      assert (original_write_group == mutant_write_group);
      assert (original_write_address == mutant_write_address);
      assert (original_write_data == mutant_write_data);
      assert (original_gap_event == mutant_gap_event);
      assert (original_overrun_event == mutant_overrun_event);
      assert (original_busy == mutant_busy);
    end
  end

  // Hold the valid flags of a fresh strip equal
  // A strip turns fresh only in the cycle that also writes its valid flag, in both copies alike.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < BEAMLETS; b++) begin : g_beamlet
      always_comb begin
        if (reset_n && original_stored_fresh[h][b]) begin
          assert (original_stored_valid[h][b] == mutant_stored_valid[h][b]);
        end
      end
    end
  end

  // Hold every other register equal
  // The proof script lists the writer's registers from its elaborated copy, so a register added
  // later is held too.
  `include "writer_registers.svh"

endmodule
