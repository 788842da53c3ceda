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
  input logic [LANES-1:0] lane_present,
  input logic             memory_clock
);

  localparam int MEMORIES = 8;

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

  logic [MEMORIES-1:0] input_clock;
  logic [MEMORIES-1:0] output_clock;
  logic [MEMORIES-1:0] pin_enable;
  logic [MEMORIES-1:0] pin_write;
  longint memory_edges = 0;
  longint memory_edges_seen = 0;
  longint input_edges [MEMORIES];
  longint input_edges_seen [MEMORIES];
  longint output_edges [MEMORIES];
  longint output_edges_seen [MEMORIES];
  bit     read_at_edge [MEMORIES];
  bit     read_done [MEMORIES];
  bit     pins_judged = 0;
  int     pin_errors = 0;
  longint input_pulses = 0;
  longint output_pulses = 0;
  longint input_closed = 0;
  longint output_closed = 0;

  initial begin
    for (int i = 0; i < LANES; i++) begin
      stop_from[i] = -1;
      lane_edges[i] = 0;
      edges_seen[i] = 0;
      last_report[i] = -1;
      issue_due[i] = 0;
      reported[i] = 0;
    end
    for (int m = 0; m < MEMORIES; m++) begin
      input_edges[m] = 0;
      input_edges_seen[m] = 0;
      output_edges[m] = 0;
      output_edges_seen[m] = 0;
      read_at_edge[m] = 0;
      read_done[m] = 0;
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

  // Reach the pins of each strip memory
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    assign input_clock[m] = u_strip_memory.g_ram[m].input_clock;
    assign output_clock[m] = u_strip_memory.g_ram[m].output_clock;
    assign pin_enable[m] = u_strip_memory.g_ram[m].pin_enable;
    assign pin_write[m] = u_strip_memory.g_ram[m].pin_write;

    always @(posedge input_clock[m]) begin
      input_edges[m]++;
    end

    always @(posedge output_clock[m]) begin
      output_edges[m]++;
    end
  end

  // Count the memory region's clock edges
  always @(posedge memory_clock) begin
    memory_edges++;
  end

  // Sample the access that each memory takes at the core edge
  // An edge is judged only if the core is out of reset before it, since the gates are held
  // open in reset and the edge that ends it still passes through them.
  always @(posedge core_clock) begin
    pins_judged = core_reset_n;
    for (int m = 0; m < MEMORIES; m++) begin
      read_at_edge[m] = pin_enable[m] && !pin_write[m];
    end
  end

  // Check each pin gate in the high phase of the core clock
  // An input gate pulses exactly at the edges that load pin_enable with 1, and an output gate
  // exactly at the memory edge after a read, which takes the read's word.
  always @(negedge core_clock) begin
    bit memory_ticked;
    memory_ticked = memory_edges != memory_edges_seen;
    memory_edges_seen = memory_edges;
    for (int m = 0; m < MEMORIES; m++) begin
      bit input_ticked;
      bit output_ticked;
      bit input_due;
      bit output_due;
      input_ticked = input_edges[m] != input_edges_seen[m];
      input_edges_seen[m] = input_edges[m];
      output_ticked = output_edges[m] != output_edges_seen[m];
      output_edges_seen[m] = output_edges[m];
      if (!pins_judged || !core_reset_n) begin
        read_done[m] = 0;
      end else begin
        input_due = memory_ticked && pin_enable[m];
        output_due = memory_ticked && read_done[m];
        if (input_due) begin
          input_pulses++;
        end else if (memory_ticked) begin
          input_closed++;
        end
        if (output_due) begin
          output_pulses++;
        end else if (memory_ticked) begin
          output_closed++;
        end
        if (input_ticked != input_due) begin
          pin_errors++;
          if (pin_errors <= 10) begin
            $error("memory %0d: input gate %s, core cycle %0d", m,
                   input_due ? "closed at an access" : "open without an access", cycle);
          end
        end
        if (output_ticked != output_due) begin
          pin_errors++;
          if (pin_errors <= 10) begin
            $error("memory %0d: output gate %s, core cycle %0d", m,
                   output_due ? "closed at a read's data edge" : "open without a read before it", cycle);
          end
        end
        if (memory_ticked) begin
          read_done[m] = read_at_edge[m];
        end
      end
    end
  end

  // Report the verdict
  final begin
    $display("GATING lanes %0d: %0d bursts, %0d issues and %0d idle lane cycles checked, last edge %0d cycles after a lane's last report",
             LANES, bursts, issues_checked, idle_checked, longest_tail);
    $display("GATING memories %0d: %0d input and %0d output gate pulses, %0d and %0d closed gate edges checked, %0d errors",
             MEMORIES, input_pulses, output_pulses, input_closed, output_closed, pin_errors);
    if (errors == 0 && pin_errors == 0 && bursts > 0 && issues_checked > 0 && idle_checked > 0
        && input_pulses > 0 && output_pulses > 0 && input_closed > 0 && output_closed > 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL: %0d errors", errors + pin_errors);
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
  .lane_present       (lane_present),
  .memory_clock       (memory_clock)
);
