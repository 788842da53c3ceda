// Memory pin timing check

`timescale 1ns/1ps

module memory_pin_timing #(
  parameter string NAME = "memory",
  parameter int    ADDRESS_BITS = 6
) (
  input logic                    core_clock,
  input logic                    clock,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [63:0]             write_data
);

  localparam int PIN_BITS = ADDRESS_BITS + 66;

  logic [PIN_BITS-1:0] pins;
  logic [PIN_BITS-1:0] held;
  bit                  held_known = 0;
  realtime             edge_time = -1.0;
  realtime             core_edge_time = -1.0;
  longint              edges = 0;
  longint              changes = 0;
  longint              stopped_changes = 0;
  int                  errors = 0;

  assign pins = {enable, write, address, write_data};

  // Note the rising edges of the memory clock and of the core clock it is gated from
  always @(posedge clock) begin
    edge_time = $realtime;
    edges++;
  end

  always @(posedge core_clock) begin
    core_edge_time = $realtime;
  end

  // Judge every change of a known pin value
  // A pin change between clock edges can meet the memory's setup or hold window in silicon, so
  // each change must come in the time step of a memory clock edge. A change at a core clock edge
  // while the memory clock is gated off meets no memory edge, and it is counted apart. The
  // power-up change from an unknown value is left out.
  always @(pins) begin
    if (held_known) begin
      changes++;
      if ($realtime != edge_time && $realtime == core_edge_time) begin
        stopped_changes++;
      end else if ($realtime != edge_time) begin
        errors++;
        if (errors <= 10) begin
          $error("%s: pins changed at %0.3f ns, %0.3f ns after the last rising edge of its clock (enable %b write %b address %h data %h, were %h)",
                 NAME, $realtime, $realtime - edge_time, enable, write, address, write_data, held);
        end
      end
    end
    held = pins;
    held_known = !$isunknown(pins);
  end

  // Report the verdict
  final begin
    $display("GATING %s pins: %0d clock edges, %0d pin changes, %0d with its clock stopped, %0d between edges",
             NAME, edges, changes, stopped_changes, errors);
    if (errors != 0) begin
      $display("GATING FAIL: %s: %0d pin changes between clock edges", NAME, errors);
    end else if (changes == 0) begin
      $display("GATING FAIL: %s: no pin change was judged", NAME);
    end
  end

endmodule

module memory_pin_check (
  input logic core_clock
);

  // Watch the eight strip memories
  for (genvar m = 0; m < 8; m++) begin : g_strip
    memory_pin_timing #(.NAME($sformatf("strip memory %0d", m)), .ADDRESS_BITS(8)) u_timing (
      .core_clock (core_clock),
      .clock      (u_strip_memory.g_ram[m].u_ram.clock),
      .enable     (u_strip_memory.g_ram[m].u_ram.enable),
      .write      (u_strip_memory.g_ram[m].u_ram.write),
      .address    (u_strip_memory.g_ram[m].u_ram.address),
      .write_data (u_strip_memory.g_ram[m].u_ram.write_data)
    );
  end

  // Watch the state and calibration memories
  memory_pin_timing #(.NAME("state memory"), .ADDRESS_BITS(6)) u_state_timing (
    .core_clock (core_clock),
    .clock      (u_demodulator.u_state_ram.clock),
    .enable     (u_demodulator.u_state_ram.enable),
    .write      (u_demodulator.u_state_ram.write),
    .address    (u_demodulator.u_state_ram.address),
    .write_data (u_demodulator.u_state_ram.write_data)
  );

  memory_pin_timing #(.NAME("calibration memory"), .ADDRESS_BITS(6)) u_calibration_timing (
    .core_clock (core_clock),
    .clock      (u_demodulator.u_calibration_ram.clock),
    .enable     (u_demodulator.u_calibration_ram.enable),
    .write      (u_demodulator.u_calibration_ram.write),
    .address    (u_demodulator.u_calibration_ram.address),
    .write_data (u_demodulator.u_calibration_ram.write_data)
  );

endmodule

bind wobble_detector memory_pin_check u_memory_pin_check (
  .core_clock (core_clock)
);
