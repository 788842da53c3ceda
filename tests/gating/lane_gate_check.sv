// Lane clock gating check

`timescale 1ns/1ps

module lane_gate_check #(
  parameter int LANES = 3,
  parameter int BEAMLETS = 32,
  parameter int HOLD_CYCLES = 6,
  parameter int RELEASE_CYCLES = 2
) (
  input logic             core_clock,
  input logic             core_reset_n,
  input logic [LANES-1:0] lane_clock,
  input logic [LANES-1:0] mac_enable,
  input logic             burst_running,
  input logic             round_done,
  input logic [4:0]       round_beamlet_base,
  input logic [LANES-1:0] lane_present
);

  longint cycle = 0;
  longint stop_from [LANES];
  longint lane_edges [LANES];
  longint edges_seen [LANES];
  longint last_report [LANES];
  bit     issue_due [LANES];
  bit     reported [LANES];
  bit     was_running = 0;
  bit     was_in_reset = 1;

  int     errors = 0;
  longint issues_checked = 0;
  longint idle_checked = 0;
  longint bursts = 0;
  int     longest_tail = -1;

  initial begin
    for (int i = 0; i < LANES; i++) begin
      stop_from[i] = -1;
      lane_edges[i] = 0;
      edges_seen[i] = 0;
      last_report[i] = -1;
      issue_due[i] = 0;
      reported[i] = 0;
    end
  end

  // Count each lane's clock edges
  for (genvar i = 0; i < LANES; i++) begin : g_edges
    always @(posedge lane_clock[i]) begin
      lane_edges[i]++;
    end
  end

  // Decide when each lane must be stopped
  // The values are read at the core edge, before the design updates them. A lane is stopped
  // from a fixed number of cycles after the report of its last round in the burst, or after
  // the end of a core reset, until the next burst starts.
  always @(posedge core_clock) begin
    cycle++;
    if (!core_reset_n) begin
      for (int i = 0; i < LANES; i++) begin
        stop_from[i] = -1;
        issue_due[i] = 0;
        reported[i] = 0;
      end
      was_in_reset = 1;
      was_running = 0;
    end else begin
      if (was_in_reset) begin
        for (int i = 0; i < LANES; i++) begin
          stop_from[i] = cycle + RELEASE_CYCLES;
        end
        was_in_reset = 0;
      end
      if (burst_running && !was_running) begin
        bursts++;
        for (int i = 0; i < LANES; i++) begin
          stop_from[i] = -1;
          reported[i] = 0;
        end
      end
      was_running = burst_running;
      if (round_done) begin
        for (int i = 0; i < LANES; i++) begin
          if (lane_present[i] && int'(round_beamlet_base) + LANES + i >= BEAMLETS) begin
            stop_from[i] = cycle + HOLD_CYCLES;
            last_report[i] = cycle;
            reported[i] = 1;
          end
        end
      end
      for (int i = 0; i < LANES; i++) begin
        issue_due[i] = mac_enable[i];
      end
    end
  end

  // Check each lane's clock in the high phase of the core clock
  always @(negedge core_clock) begin
    for (int i = 0; i < LANES; i++) begin
      bit ticked;
      ticked = lane_edges[i] != edges_seen[i];
      edges_seen[i] = lane_edges[i];
      if (issue_due[i]) begin
        issues_checked++;
        if (!ticked) begin
          errors++;
          $error("lane %0d: no clock edge at an operand issue, core cycle %0d", i, cycle);
        end
      end
      if (ticked && reported[i] && int'(cycle - last_report[i]) > longest_tail) begin
        longest_tail = int'(cycle - last_report[i]);
      end
      if (stop_from[i] >= 0 && cycle >= stop_from[i]) begin
        idle_checked++;
        if (ticked) begin
          errors++;
          if (errors <= 10) begin
            $error("lane %0d: clock running while idle, core cycle %0d, %0d cycles after %s",
                   i, cycle, reported[i] ? cycle - last_report[i] : cycle - stop_from[i] + RELEASE_CYCLES,
                   reported[i] ? "its last round's report" : "the core reset");
          end
        end
      end
    end
  end

  // Report the verdict
  final begin
    $display("GATING lanes %0d: %0d bursts, %0d issues and %0d idle lane cycles checked, last edge %0d cycles after a lane's last report",
             LANES, bursts, issues_checked, idle_checked, longest_tail);
    if (errors == 0 && bursts > 0 && issues_checked > 0 && idle_checked > 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL: %0d errors", errors);
    end
  end

endmodule

bind wobble_detector lane_gate_check #(.LANES(LANES)) u_lane_gate_check (
  .core_clock         (core_clock),
  .core_reset_n       (core_reset_n),
  .lane_clock         (lane_clock),
  .mac_enable         (mac_enable),
  .burst_running      (burst_running),
  .round_done         (round_done),
  .round_beamlet_base (round_beamlet_base),
  .lane_present       (lane_present)
);
