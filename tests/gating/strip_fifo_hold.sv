// Strip FIFO visible entry check

`timescale 1ns/1ps

module strip_fifo_hold_check;

  localparam int DEPTH = 8;

  logic [77:0]      entry [DEPTH];
  logic [3:0]       read_pointer;
  logic [3:0]       write_gray;
  logic             pix_reset_n;
  logic             core_reset_n;
  logic             reset_previous = 1'bx;

  logic [DEPTH-1:0] visible = '0;
  logic [DEPTH-1:0] visible_before = '0;
  realtime          visible_time = -1.0;
  realtime          change_time [DEPTH];
  bit               entry_known [DEPTH];
  int               widest = 0;
  longint           changes = 0;
  longint           core_reset_changes = 0;
  longint           resets = 0;
  longint           resets_judged = 0;
  longint           entries_held = 0;
  int               errors = 0;
  bit               phases_case = 0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_tap
    assign entry[i] = u_strip_fifo.entry[i];
  end

  assign read_pointer = u_strip_fifo.read_binary;
  assign write_gray = u_strip_fifo.write_gray_synced;
  assign pix_reset_n = u_strip_fifo.write_reset_n;
  assign core_reset_n = u_strip_fifo.read_reset_n;

  initial begin
    phases_case = $test$plusargs("then=pixel_reset_phases");
    for (int i = 0; i < DEPTH; i++) begin
      change_time[i] = -1.0;
      entry_known[i] = 0;
    end
  end

  // Mark the entries that the core may take, from its read pointer up to the write pointer it has synchronized
  // The core takes none while it is in reset, when its read pointer follows the write pointer a
  // cycle behind and the write side clears its entries.
  function automatic logic [DEPTH-1:0] visible_entries(logic [3:0] read_binary, logic [3:0] gray, logic running);
    logic [3:0]       write_binary;
    logic [DEPTH-1:0] mask = '0;
    int               count;
    if ($isunknown({read_binary, gray}) || running !== 1'b1)
      return '0;
    for (int b = 0; b < 4; b++)
      write_binary[b] = ^(gray >> b);
    count = int'(4'(write_binary - read_binary));
    if (count > DEPTH)
      count = DEPTH;
    for (int k = 0; k < count; k++)
      mask[3'(read_binary + 4'(k))] = 1'b1;
    return mask;
  endfunction

  function automatic int entry_count(logic [DEPTH-1:0] mask);
    int count = 0;
    for (int i = 0; i < DEPTH; i++)
      count += int'(mask[i]);
    return count;
  endfunction

  function automatic void report(int i, string cause);
    errors++;
    if (errors <= 10)
      $error("strip FIFO entry %0d changed %s (read pointer %0d, synchronized write pointer gray %b, visible %b)",
             i, cause, read_pointer, write_gray, visible);
  endfunction

  // Follow the visible range
  // A pointer and an entry can change in one time step, in either order, so a change is judged
  // against the range before and after every pointer move of its own time step.
  always @(read_pointer or write_gray or core_reset_n) begin
    if ($realtime != visible_time) begin
      visible_before = visible;
      visible_time = $realtime;
    end
    visible = visible_entries(read_pointer, write_gray, core_reset_n);
    if (entry_count(visible) > widest)
      widest = entry_count(visible);
    for (int i = 0; i < DEPTH; i++)
      if (change_time[i] == $realtime && visible[i] && !visible_before[i])
        report(i, "as it became visible");
  end

  // Judge every change of a known entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always @(entry[i]) begin
      if (entry_known[i]) begin
        changes++;
        if (core_reset_n !== 1'b1)
          core_reset_changes++;
        change_time[i] = $realtime;
        if (visible[i] || (visible_time == $realtime && visible_before[i]))
          report(i, $sformatf("at %0.3f ns while the core may take it", $realtime));
      end
      entry_known[i] = !$isunknown(entry[i]);
    end
  end

  // Count the pixel resets that meet entries the core has not yet taken
  always @(pix_reset_n) begin
    logic [DEPTH-1:0] held;
    held = visible | ((visible_time == $realtime) ? visible_before : '0);
    if (pix_reset_n === 1'b0 && reset_previous === 1'b1) begin
      resets++;
      if (held != 0) begin
        resets_judged++;
        entries_held += entry_count(held);
      end
    end
    reset_previous = pix_reset_n;
  end

  // Report the verdict
  final begin
    $display("GATING strip FIFO: %0d entry changes judged (%0d in a core reset), %0d while visible to the core, %0d of %0d pixel resets with visible entries (%0d entries), widest visible range %0d",
             changes, core_reset_changes, errors, resets_judged, resets, entries_held, widest);
    if (errors != 0)
      $display("GATING FAIL: strip FIFO: %0d visible entry changes", errors);
    else if (changes == 0)
      $display("GATING FAIL: strip FIFO: no entry change was judged");
    else if (phases_case && resets_judged == 0)
      $display("GATING FAIL: strip FIFO: no pixel reset met a visible entry in the pixel reset phase case");
  end

endmodule

bind wobble_detector strip_fifo_hold_check u_strip_fifo_hold_check ();
