// Phase marker hold check

`timescale 1ns/1ps

module phase_marker_hold_check;

  logic       lens_clock;
  logic       lens_reset_n;
  logic       core_clock;
  logic       core_reset_n;
  logic       toggle;
  logic       toggle_first;
  logic       toggle_synced;
  logic       toggle_seen;
  logic [1:0] phase_held;
  logic [1:0] phase_sample;
  logic       sending;
  logic       reset_previous = 1'bx;

  bit         flight = 0;
  logic       flight_toggle;
  logic [1:0] flight_value;
  realtime    send_time = -1.0;
  bit         held_known = 0;
  longint     sends = 0;
  longint     staged = 0;
  longint     withdrawn = 0;
  longint     reset_stagings = 0;
  longint     changes = 0;
  longint     lens_resets = 0;
  longint     resets_in_flight = 0;
  longint     load_edges = 0;
  longint     load_mismatches = 0;
  int         errors = 0;
  bit         marker_case = 0;

  assign lens_clock = u_lens_port.lens_clock;
  assign lens_reset_n = u_lens_port.lens_reset_n;
  assign core_clock = u_lens_port.core_clock;
  assign core_reset_n = u_lens_port.core_reset_n;
  assign toggle = u_lens_port.toggle;
  assign toggle_first = u_lens_port.u_toggle_sync.first_stage;
  assign toggle_synced = u_lens_port.toggle_synced;
  assign toggle_seen = u_lens_port.toggle_seen;
  assign phase_held = u_lens_port.phase_held;
  assign phase_sample = u_lens_port.phase_sample;

  // The lens side sends a marker where it loads the held marker and flips the toggle at one edge
  assign sending = lens_reset_n && !u_lens_port.core_clear_lens && u_lens_port.marker_free && u_lens_port.lens_settle[0]
      && (!u_lens_port.marker_sent || phase_sample != phase_held);

  initial begin
    marker_case = $test$plusargs("then=lens_reset_marker");
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $error("phase marker: %s", message);
  endfunction

  // Start a flight at each send, sampled before the edge updates the lens side
  // The condition is rebuilt from the lens side's registers, so that the check also runs on RTL
  // before the marker_load net. Compiled without PHASE_MARKER_NO_LOAD_NET it is held to that net at
  // every edge.
  always @(posedge lens_clock) begin
`ifndef PHASE_MARKER_NO_LOAD_NET
    if (!$isunknown({sending, u_lens_port.marker_load})) begin
      load_edges++;
      if (sending !== u_lens_port.marker_load) begin
        load_mismatches++;
        if (load_mismatches <= 10)
          $error("phase marker: the rebuilt send condition is %b and marker_load %b at %0.3f ns", sending,
                 u_lens_port.marker_load, $realtime);
      end
    end
`endif
    if (sending === 1'b1) begin
      if (flight && phase_sample != phase_held)
        report($sformatf("a new marker %b replaced %b at %0.3f ns before the core staged it", phase_sample,
                         flight_value, $realtime));
      flight = 1;
      flight_toggle = !toggle;
      flight_value = phase_sample;
      send_time = $realtime;
      sends++;
    end
  end

  // Judge every change of a known held marker
  // The change that a send makes in its own time step is the marker itself. Any other change
  // while a marker is in flight can reach the core as a mix of two markers, a reset at the edge
  // of a send too.
  always @(phase_held) begin
    if (held_known) begin
      changes++;
      if (flight && ($realtime != send_time || phase_held !== flight_value))
        report($sformatf("held marker changed from %b to %b at %0.3f ns, %0.3f ns after the send of %b, before the core staged it",
                         flight_value, phase_held, $realtime, $realtime - send_time, flight_value));
    end
    held_known = !$isunknown(phase_held);
  end

  // End a flight where the core stages it, or where no toggle the core can still see carries it
  // A reset of either side also moves the toggle, which sends nothing. The core stages the
  // held marker then too, and drops it if the lens clear comes with it.
  always @(posedge core_clock) begin
    if (core_reset_n !== 1'b1) begin
      if (flight)
        withdrawn++;
      flight = 0;
    end else if (toggle_synced !== toggle_seen) begin
      if (flight && toggle_synced === flight_toggle) begin
        staged++;
        flight = 0;
        if (phase_held !== flight_value)
          report($sformatf("core staged %b at %0.3f ns, the marker sent was %b", phase_held, $realtime, flight_value));
      end else begin
        reset_stagings++;
      end
    end else if (flight && toggle !== flight_toggle && toggle_first !== flight_toggle && toggle_synced !== flight_toggle) begin
      withdrawn++;
      flight = 0;
    end
  end

  // Drop a flight at a core reset and while it lasts, because the core's side clears and the lens
  // side sends its marker again once the core is out of reset
  always @(negedge core_reset_n) begin
    if (flight)
      withdrawn++;
    flight = 0;
  end

  always @(lens_reset_n) begin
    if (lens_reset_n === 1'b0 && reset_previous === 1'b1) begin
      lens_resets++;
      if (flight)
        resets_in_flight++;
    end
    reset_previous = lens_reset_n;
  end

  // Report the verdict
  final begin
    $display("GATING phase marker: %0d sends, %0d staged by the core, %0d withdrawn, %0d stagings of a reset toggle, %0d held marker changes, %0d of %0d lens resets with a marker in flight, %0d errors",
             sends, staged, withdrawn, reset_stagings, changes, resets_in_flight, lens_resets, errors);
`ifndef PHASE_MARKER_NO_LOAD_NET
    $display("GATING phase marker load: %0d lens edges compared with marker_load, %0d differ", load_edges, load_mismatches);
    if (load_mismatches != 0)
      $display("GATING FAIL: phase marker: the rebuilt send condition differs from marker_load at %0d edges",
               load_mismatches);
    else if (load_edges == 0)
      $display("GATING FAIL: phase marker: no lens edge compared with marker_load");
`endif
    if (errors != 0)
      $display("GATING FAIL: phase marker: %0d changes of a marker in flight", errors);
    else if (staged == 0)
      $display("GATING FAIL: phase marker: no marker was judged");
    else if (marker_case && resets_in_flight == 0)
      $display("GATING FAIL: phase marker: no lens reset met a marker in flight in the lens reset case");
  end

endmodule

bind wobble_detector phase_marker_hold_check u_phase_marker_hold_check ();
