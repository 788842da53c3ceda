// Wobble detector reference model

`timescale 1ns/1ps

package wobble_model_pkg;

  localparam int BEAMLETS = 32;
  localparam int ROWS = 4;
  localparam int ROW_PIXELS = 64;
  localparam int STRIP_WORDS = 32;
  localparam int LAGS = 16;
  localparam int LINE_LIMIT = 1023;
  localparam int COLUMN_LIMIT = 127;

  // Burst schedule
  localparam int LANES = 3;
  localparam int GROUPS = 4;
  localparam int ROUNDS = (BEAMLETS + LANES - 1) / LANES;
  localparam int ROUND_CYCLES = 128;
  localparam int PASS_CYCLES = ROUNDS * ROUND_CYCLES;
  localparam int LOOP_LIMIT = PASS_CYCLES + 300;

  function automatic int round_of(int beamlet);
    return beamlet / LANES;
  endfunction

  function automatic int lane_of(int beamlet);
    return beamlet % LANES;
  endfunction

  function automatic int group_of(int beamlet);
    return beamlet % GROUPS;
  endfunction

  // Outcomes that the ports can leave open are carried as a third value
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  // A strip is packed, byte (r, x) at byte_offset(r, x), so that copies stay single assignments
  typedef bit [ROWS * ROW_PIXELS * 8 - 1:0] strip_t;

  function automatic int byte_offset(int r, int x);
    return 8 * (ROW_PIXELS * r + x);
  endfunction

  typedef struct {
    longint    sums [LAGS];
    int        peak;
    bit        on_edge;
    bit        flat;
    int        fraction;
    bit [15:0] shift;
  } shift_result_t;

  // Three-valued logic
  function automatic int both(int a, int b);
    if (a == NO || b == NO) return NO;
    if (a == MAYBE || b == MAYBE) return MAYBE;
    return YES;
  endfunction

  function automatic int same(int a, int b);
    if (a == MAYBE || b == MAYBE) return MAYBE;
    return (a == b) ? YES : NO;
  endfunction

  function automatic int either(int a, int b);
    if (a == YES || b == YES) return YES;
    if (a == MAYBE || b == MAYBE) return MAYBE;
    return NO;
  endfunction

  function automatic int invert(int a);
    if (a == MAYBE) return MAYBE;
    return (a == YES) ? NO : YES;
  endfunction

  function automatic int blur(int a);
    return (a == YES) ? MAYBE : a;
  endfunction

  // Sum a strip. The pixel loops stay rolled, because every caller would otherwise get its own
  // unrolled copy.
  function automatic int strip_sum(input strip_t strip);
    int total = 0;
    /*verilator unroll_disable*/
    for (int r = 0; r < ROWS; r++) begin
      /*verilator unroll_disable*/
      for (int x = 0; x < ROW_PIXELS; x++) begin
        total += int'(strip[byte_offset(r, x) +: 8]);
      end
    end
    return total;
  endfunction

  function automatic int strip_mean(input strip_t strip);
    return (strip_sum(strip) + 128) >> 8;
  endfunction

  // Correlate the mean-removed strips, lag d = k - 8
  function automatic void correlate(input strip_t reference, input strip_t live,
                                    output longint sums [LAGS]);
    int mean_reference = strip_mean(reference);
    int mean_live = strip_mean(live);
    /*verilator unroll_disable*/
    for (int k = 0; k < LAGS; k++) begin
      longint total = 0;
      int lag = k - 8;
      /*verilator unroll_disable*/
      for (int r = 0; r < ROWS; r++) begin
        /*verilator unroll_disable*/
        for (int x = 0; x < ROW_PIXELS; x++) begin
          int y = x + lag;
          if (y >= 0 && y < ROW_PIXELS)
            total += longint'(int'(live[byte_offset(r, x) +: 8]) - mean_live) *
                     longint'(int'(reference[byte_offset(r, y) +: 8]) - mean_reference);
        end
      end
      sums[k] = total;
    end
  endfunction

  // Pick the largest sum, then the smallest |d|, then the negative lag
  function automatic int pick_peak(input longint sums [LAGS]);
    int best = 8;
    /*verilator unroll_disable*/
    for (int k = 0; k < LAGS; k++) begin
      int lag = k - 8;
      int best_lag = best - 8;
      int size = (lag < 0) ? -lag : lag;
      int best_size = (best_lag < 0) ? -best_lag : best_lag;
      if (sums[k] > sums[best])
        best = k;
      else if (sums[k] == sums[best] && (size < best_size || (size == best_size && lag < best_lag)))
        best = k;
    end
    return best;
  endfunction

  // Fit the parabola and form the shift
  function automatic shift_result_t measure_shift(input strip_t reference, input strip_t live);
    shift_result_t result;
    longint left;
    longint centre;
    longint right;
    longint denominator;
    longint difference;
    longint magnitude;
    int shift;

    correlate(reference, live, result.sums);
    result.peak = pick_peak(result.sums);
    result.on_edge = 0;
    result.flat = 0;
    result.fraction = 0;

    if (result.peak == 0 || result.peak == LAGS - 1) begin
      result.on_edge = 1;
    end else begin
      left = result.sums[result.peak - 1];
      centre = result.sums[result.peak];
      right = result.sums[result.peak + 1];
      denominator = 2 * centre - left - right;
      difference = right - left;
      magnitude = (difference < 0) ? -difference : difference;
      if (denominator == 0)
        result.flat = 1;
      else if (difference < 0)
        result.fraction = -int'((magnitude * 128) / denominator);
      else
        result.fraction = int'((magnitude * 128) / denominator);
    end

    shift = (result.peak - 8) * 256 + result.fraction;
    result.shift = shift[15:0];
    return result;
  endfunction

  // Apply CONTROL.sign_invert to a marker sign, for a burst as it starts and for STATUS
  function automatic int sign_in_use(int marker_sign, int invert);
    if (marker_sign == MAYBE || invert == MAYBE)
      return MAYBE;
    return marker_sign ^ invert;
  endfunction

  // Form the term t = (g x s) >>> 12 with the burst sign
  function automatic bit [23:0] demodulation_term(bit [15:0] gain, bit [15:0] shift, bit minus);
    longint product = longint'($signed(gain)) * longint'($signed(shift));
    longint term = product >>> 12;
    if (minus)
      term = -term;
    return term[23:0];
  endfunction

  function automatic bit [23:0] integrate(bit [23:0] sum, bit [23:0] term, int index, bit valid);
    if (index == 0)
      return valid ? term : 24'd0;
    return valid ? sum + term : sum;
  endfunction

  function automatic bit [23:0] defocus_of(bit [23:0] sum, int period_log2);
    logic signed [23:0] value = $signed(sum);
    return value >>> period_log2;
  endfunction

  // Sum weight x defocus and shift right by 16
  function automatic bit [23:0] focus_of(input bit [15:0] weights [BEAMLETS],
                                         input bit [23:0] defocus [BEAMLETS]);
    longint total = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < BEAMLETS; b++)
      if (weights[b] != 0)
        total += longint'(weights[b]) * longint'($signed(defocus[b]));
    total = total >>> 16;
    return total[23:0];
  endfunction

  // Front-end tap
  typedef struct {
    bit        end_before;
    bit        window_before;
    bit        end_after;
    int        kind;
    int        beamlet;
    int        index;
    bit [7:0]  bytes [8];
    bit [63:0] payload;
  } tap_event_t;

  localparam int KIND_NONE = 0;
  localparam int KIND_STRIP = 1;
  localparam int KIND_PACKET = 2;

  class pixel_tap_model;
    int line;
    int column [BEAMLETS];
    int window_row;
    int window_column;
    bit window_pending;
    int pending_row;
    int pending_column;
    bit end_seen;
    bit last_seen [BEAMLETS];

    function new();
      reset();
    endfunction

    function void reset();
      line = 0;
      window_row = 0;
      window_column = 0;
      window_pending = 0;
      pending_row = 0;
      pending_column = 0;
      end_seen = 1;
      for (int b = 0; b < BEAMLETS; b++) begin
        column[b] = 0;
        last_seen[b] = 0;
      end
    endfunction

    function tap_event_t process(bit [127:0] pixel, bit [15:0] marker);
      tap_event_t event_out;
      int beamlet = int'(marker[8:4]);
      int word_column;
      bit all_last;

      event_out.end_before = 0;
      event_out.window_before = 0;
      event_out.end_after = 0;
      event_out.kind = KIND_NONE;
      event_out.beamlet = beamlet;
      event_out.index = 0;
      event_out.payload = pixel[63:0];
      for (int k = 0; k < 8; k++)
        event_out.bytes[k] = pixel[16 * k + 8 +: 8];

      if (!marker[0])
        return event_out;

      // Skip packets in the counts
      if (marker[1]) begin
        if (pixel[63:60] == 4'd1) begin
          window_pending = 1;
          pending_row = int'(pixel[41:32]);
          pending_column = int'(pixel[6:0]);
        end else begin
          event_out.kind = KIND_PACKET;
        end
        return event_out;
      end

      // Close the frame, then apply a waiting window
      if (marker[3]) begin
        if (!end_seen)
          event_out.end_before = 1;
        if (window_pending) begin
          window_row = pending_row;
          window_column = pending_column;
          window_pending = 0;
          event_out.window_before = 1;
        end
        end_seen = 0;
        for (int b = 0; b < BEAMLETS; b++)
          last_seen[b] = 0;
        line = 0;
      end else if (marker[2]) begin
        if (line < LINE_LIMIT)
          line++;
      end
      if (marker[3] || marker[2])
        for (int b = 0; b < BEAMLETS; b++)
          column[b] = 0;

      word_column = column[beamlet];
      if (column[beamlet] < COLUMN_LIMIT)
        column[beamlet]++;

      // Close the frame at a word below the window
      if (line > window_row + 3) begin
        if (!end_seen) begin
          event_out.end_before = 1;
          end_seen = 1;
        end
        return event_out;
      end

      if (line >= window_row && word_column >= window_column && word_column < window_column + 8) begin
        event_out.kind = KIND_STRIP;
        event_out.index = 8 * (line - window_row) + (word_column - window_column);
        if (event_out.index == STRIP_WORDS - 1) begin
          last_seen[beamlet] = 1;
          all_last = 1;
          for (int b = 0; b < BEAMLETS; b++)
            all_last &= last_seen[b];
          if (all_last && !end_seen) begin
            event_out.end_after = 1;
            end_seen = 1;
          end
        end
      end
      return event_out;
    endfunction
  endclass

  // One stored strip of one beamlet in one half
  class strip_bank;
    strip_t   bytes;
    bit       word_known [STRIP_WORDS];
    int       mean;
    int       valid;
    int       fresh;
    int       sign;

    function new();
      forget();
    endfunction

    function void forget();
      for (int i = 0; i < STRIP_WORDS; i++)
        word_known[i] = 0;
      bytes = 0;
      mean = -1;
      valid = NO;
      fresh = NO;
      sign = MAYBE;
    endfunction

    function bit content_known();
      if (mean < 0)
        return 0;
      for (int i = 0; i < STRIP_WORDS; i++)
        if (!word_known[i])
          return 0;
      return 1;
    endfunction
  endclass

  // Expected outcome of one beamlet in one burst
  typedef struct {
    int            valid;
    bit            shift_known;
    shift_result_t measured;
  } beamlet_expectation_t;

  // Strip writer
  class strip_writer_model;
    strip_bank banks [BEAMLETS][2];
    int        open [BEAMLETS];
    int        open_half [BEAMLETS];
    int        open_sign [BEAMLETS];
    int        open_error [BEAMLETS];
    int        expected [BEAMLETS];
    strip_t    open_bytes [BEAMLETS];
    bit        uncertain [BEAMLETS];
    int        frame_half;
    int        frame_sign;
    bit        frame_has_word;
    int        gaps_low;
    int        gaps_high;

    function new();
      for (int b = 0; b < BEAMLETS; b++)
        for (int h = 0; h < 2; h++)
          banks[b][h] = new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BEAMLETS; b++) begin
        banks[b][0].forget();
        banks[b][1].forget();
        open[b] = NO;
        open_half[b] = MAYBE;
        open_sign[b] = MAYBE;
        open_error[b] = NO;
        expected[b] = 0;
        uncertain[b] = 0;
      end
      frame_has_word = 0;
      frame_half = MAYBE;
      frame_sign = MAYBE;
      gaps_low = 0;
      gaps_high = 0;
    endfunction

    // Write the bank, or both when the half is in doubt
    function void write_bank(int beamlet, int index, bit [7:0] bytes [8], bit known);
      int r = index / 8;
      int w = index % 8;
      for (int h = 0; h < 2; h++) begin
        if (open_half[beamlet] == h || open_half[beamlet] == MAYBE) begin
          for (int k = 0; k < 8; k++)
            banks[beamlet][h].bytes[byte_offset(r, 8 * w + k) +: 8] = bytes[k];
          banks[beamlet][h].word_known[index] = known && open_half[beamlet] != MAYBE;
          banks[beamlet][h].mean = -1;
        end
      end
    endfunction

    function void close_strip(int beamlet);
      int h = open_half[beamlet];
      strip_t strip;
      for (int half = 0; half < 2; half++) begin
        if (h == half || h == MAYBE) begin
          strip_bank bank = banks[beamlet][half];
          if (h == MAYBE || uncertain[beamlet] || open[beamlet] == MAYBE) begin
            bank.valid = blur(invert(open_error[beamlet]));
            bank.fresh = MAYBE;
            bank.sign = MAYBE;
            bank.mean = -1;
          end else begin
            bank.valid = invert(open_error[beamlet]);
            bank.fresh = YES;
            bank.sign = open_sign[beamlet];
            bank.mean = -1;
            if (open_error[beamlet] == NO) begin
              strip = open_bytes[beamlet];
              bank.mean = strip_mean(strip);
            end
          end
        end
      end
      open[beamlet] = NO;
    endfunction

    // Take a strip word; drop says whether the FIFO or an overrun lost it
    function void strip_word(int beamlet, int index, bit [7:0] bytes [8],
                             int half, int sign, int known, int drop);
      int r = index / 8;
      int w = index % 8;

      // Note the frame's first strip word for the burst request
      if (!frame_has_word) begin
        frame_has_word = 1;
        frame_half = half;
        frame_sign = sign;
      end

      if (drop == YES) begin
        if (open[beamlet] != NO)
          open_error[beamlet] = YES;
        return;
      end

      // Leave the beamlet in doubt when the word may or may not have arrived
      if (drop == MAYBE) begin
        uncertain[beamlet] = 1;
        gaps_high += STRIP_WORDS;
        if (index == 0 && open[beamlet] == NO) begin
          open[beamlet] = MAYBE;
          open_half[beamlet] = half;
          open_sign[beamlet] = sign;
        end
        if (open[beamlet] != NO) begin
          open_error[beamlet] = either(open_error[beamlet], MAYBE);
          write_bank(beamlet, index, bytes, 0);
          for (int h = 0; h < 2; h++)
            if (open_half[beamlet] == h || open_half[beamlet] == MAYBE)
              banks[beamlet][h].valid = blur(banks[beamlet][h].valid);
        end
        return;
      end

      // Open a strip at word 0, abandoning an open one
      if (index == 0) begin
        if (open[beamlet] != NO) begin
          open_error[beamlet] = YES;
          close_strip(beamlet);
        end
        uncertain[beamlet] = 0;
        open[beamlet] = YES;
        open_half[beamlet] = half;
        open_sign[beamlet] = sign;
        open_error[beamlet] = invert(known);
        if (half == MAYBE)
          open_error[beamlet] = either(open_error[beamlet], MAYBE);
        expected[beamlet] = 0;
        for (int h = 0; h < 2; h++)
          if (half == h)
            banks[beamlet][h].valid = NO;
          else if (half == MAYBE)
            banks[beamlet][h].valid = blur(banks[beamlet][h].valid);
      end

      if (uncertain[beamlet]) begin
        gaps_high += 1;
        if (open[beamlet] != NO) begin
          open_error[beamlet] = either(open_error[beamlet], MAYBE);
          write_bank(beamlet, index, bytes, 0);
          if (index == STRIP_WORDS - 1)
            close_strip(beamlet);
        end
        return;
      end

      // Count and drop a gap, and move the expected word past it
      if (open[beamlet] == NO || index != expected[beamlet]) begin
        gaps_low += 1;
        gaps_high += 1;
        if (open[beamlet] != NO) begin
          open_error[beamlet] = YES;
          expected[beamlet] = index + 1;
          if (index == STRIP_WORDS - 1)
            close_strip(beamlet);
        end
        return;
      end

      // Mark the strip in error when the half changed
      open_error[beamlet] = either(open_error[beamlet], invert(same(half, open_half[beamlet])));

      // Leave the strip in doubt when the marker was lost in mid-strip, which the ports leave open
      if (known != YES)
        open_error[beamlet] = either(open_error[beamlet], MAYBE);

      for (int k = 0; k < 8; k++)
        open_bytes[beamlet][byte_offset(r, 8 * w + k) +: 8] = bytes[k];
      write_bank(beamlet, index, bytes, same(half, open_half[beamlet]) == YES);
      expected[beamlet] = index + 1;
      if (index == STRIP_WORDS - 1)
        close_strip(beamlet);
    endfunction

    // Close open strips in error at a frame end, and request a burst for half B
    function int frame_end(output int sign);
      int request;
      for (int b = 0; b < BEAMLETS; b++)
        if (open[b] != NO) begin
          open_error[b] = YES;
          close_strip(b);
        end
      request = frame_has_word ? same(frame_half, 1) : NO;
      sign = frame_sign;
      frame_has_word = 0;
      return request;
    endfunction

    // Invalidate every stored and open strip
    function void window_change();
      for (int b = 0; b < BEAMLETS; b++) begin
        banks[b][0].valid = NO;
        banks[b][1].valid = NO;
        if (open[b] != NO)
          open_error[b] = YES;
      end
    endfunction

    // Drop the strips in progress at a pixel reset
    function void drop_open_strips();
      window_change();
      for (int b = 0; b < BEAMLETS; b++)
        if (open[b] != NO)
          close_strip(b);
      frame_has_word = 0;
    endfunction

    // Take every beamlet's outcome for a burst and consume the fresh flags
    function void burst(output beamlet_expectation_t outcome [BEAMLETS]);
      for (int b = 0; b < BEAMLETS; b++) begin
        strip_bank reference = banks[b][0];
        strip_bank live = banks[b][1];
        strip_t reference_bytes;
        strip_t live_bytes;
        outcome[b].valid = both(both(reference.valid, reference.fresh),
                                both(both(live.valid, live.fresh), same(reference.sign, live.sign)));
        outcome[b].shift_known = reference.content_known() && live.content_known();
        if (outcome[b].shift_known) begin
          reference_bytes = reference.bytes;
          live_bytes = live.bytes;
          outcome[b].measured = measure_shift(reference_bytes, live_bytes);
        end
        reference.fresh = NO;
        live.fresh = NO;
      end
    endfunction
  endclass

endpackage
