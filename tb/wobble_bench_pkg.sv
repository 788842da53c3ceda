// Wobble detector testbench helpers

`timescale 1ns/1ps

package wobble_bench_pkg;
  import wobble_model_pkg::*;

  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Random source, independent of the simulator's own
  class random_source;
    bit [63:0] state;

    function new(int unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 31);
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      bit [31:0] value = next();
      return int'(value % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // Bus words
  localparam bit [15:0] MARKER_VALID = 16'h0001;
  localparam bit [15:0] MARKER_PACKET = 16'h0002;
  localparam bit [15:0] MARKER_LINE = 16'h0004;
  localparam bit [15:0] MARKER_FRAME = 16'h0008;

  typedef struct {
    bit [127:0] pixel;
    bit [15:0]  marker;
    int         tag;
    int         action;
    int         argument;
  } bus_word_t;

  // Tags ride with a word to the scoreboard, actions fire when the word is driven
  localparam int TAG_NONE = 0;
  localparam int TAG_QUIET = 1;
  localparam int TAG_MAY_DROP = 2;
  localparam int TAG_IN_DOUBT = 4;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_PHASE = 1;
  localparam int ACTION_LENS_RESET = 2;
  localparam int ACTION_SLOW_CORE = 3;
  localparam int ACTION_NORMAL_CORE = 4;
  localparam int ACTION_MARK_TIME = 5;
  localparam int ACTION_STOP_CORE = 6;
  localparam int ACTION_START_CORE = 7;

  // Burst timing in core cycles after the last live pixel at the pins
  // A word meets the writer 9 to 23 cycles after the pins, and the burst starts 6 cycles after the
  // last pixel does. Round k is released after its last read, 154 + 128 k cycles into the burst, and
  // at the latest at 165 + 128 k, so the overrun classes leave 40 cycles either side of ROUND_LEAD +
  // 128 (k + 1) open, which covers both ends.
  localparam int BURST_LEAD = 18;
  localparam int FIRST_ISSUE = BURST_LEAD + 37;
  localparam int ROUND_LEAD = 43;
  localparam int BURST_CYCLES = 37 + PASS_CYCLES;
  localparam int LOOP_PLANNED = PASS_CYCLES + 125;

  function automatic bus_word_t idle_word(random_source rng);
    bus_word_t word;
    word.pixel = rng.wide();
    word.marker = rng.next();
    word.marker[0] = 0;
    word.tag = TAG_NONE;
    word.action = ACTION_NONE;
    word.argument = 0;
    return word;
  endfunction

  // Reserved marker bits, the upper bus half and the frame flags of packets are noise
  function automatic bus_word_t packet_word(random_source rng, bit [63:0] payload);
    bus_word_t word;
    word.pixel = rng.wide();
    word.pixel[63:0] = payload;
    word.marker = rng.next();
    word.marker[1:0] = 2'b11;
    word.tag = TAG_NONE;
    word.action = ACTION_NONE;
    word.argument = 0;
    return word;
  endfunction

  function automatic bit [63:0] window_payload(int row, int column);
    bit [63:0] payload = 0;
    payload[63:60] = 4'd1;
    payload[41:32] = row;
    payload[6:0] = column;
    return payload;
  endfunction

  function automatic bit [63:0] register_payload(int address, bit [31:0] data);
    bit [63:0] payload = 0;
    payload[63:60] = 4'd2;
    payload[55:48] = address;
    payload[31:0] = data;
    return payload;
  endfunction

  function automatic bit [63:0] calibration_payload(int beamlet, bit [31:0] data);
    bit [63:0] payload = 0;
    payload[63:60] = 4'd3;
    payload[52:48] = beamlet;
    payload[31:0] = data;
    return payload;
  endfunction

  function automatic bit [63:0] read_payload(int space, int address);
    bit [63:0] payload = 0;
    payload[63:60] = 4'd4;
    payload[57:56] = space;
    payload[55:48] = address;
    return payload;
  endfunction

  // Pixel word: upper bytes from the strip, lower bytes noise
  function automatic bus_word_t pixel_word(random_source rng, int beamlet, bit [7:0] bytes [8],
                                           bit line_start, bit frame_start);
    bus_word_t word;
    word.pixel = rng.wide();
    for (int k = 0; k < 8; k++)
      word.pixel[16 * k + 8 +: 8] = bytes[k];
    word.marker = rng.next();
    word.marker[3:0] = {frame_start, line_start, 1'b0, 1'b1};
    word.marker[8:4] = beamlet;
    word.tag = TAG_NONE;
    word.action = ACTION_NONE;
    word.argument = 0;
    return word;
  endfunction

  // Register map
  localparam int REG_CONTROL = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_FIFO_DROPS = 8'h02;
  localparam int REG_GAPS = 8'h03;
  localparam int REG_OVERRUNS = 8'h04;
  localparam int REG_RESULT_DROPS = 8'h05;
  localparam int REG_READ_DROPS = 8'h06;
  localparam int REG_FOCUS_SKIPS = 8'h07;
  localparam int REG_CONFIG_DROPS = 8'h08;
  localparam int REG_PASS_CYCLES = 8'h09;

  // CONTROL bits that read back: enable, period_log2 and sign_invert
  localparam bit [31:0] CONTROL_BITS = 32'h0000_001F;

  // A CONTROL write this close to a held burst's start at the pins may reach the core before or
  // after the burst starts, because a word takes 60 to 150 ns to reach the writer
  localparam real CONTROL_LAG = 250.0;

  // Textures
  class texture_maker;
    random_source rng;

    function new(random_source source);
      rng = source;
    endfunction

    // Make smooth random rows, live pixel x showing reference pixel x + shift (1/256 pixel)
    function void shifted_pair(int shift_q8, output strip_t reference_bytes, output strip_t live_bytes);
      real texture [ROWS][160];
      real smooth [160];
      real position;
      real weight;
      real value;
      int base;
      for (int r = 0; r < ROWS; r++) begin
        for (int p = 0; p < 160; p++)
          texture[r][p] = real'(rng.range(0, 255));
        repeat (2) begin
          for (int p = 1; p < 159; p++)
            smooth[p] = 0.25 * texture[r][p - 1] + 0.5 * texture[r][p] + 0.25 * texture[r][p + 1];
          for (int p = 1; p < 159; p++)
            texture[r][p] = smooth[p];
        end
        for (int p = 0; p < 160; p++) begin
          value = 128.0 + 2.6 * (texture[r][p] - 128.0);
          texture[r][p] = (value < 0.0) ? 0.0 : (value > 255.0) ? 255.0 : value;
        end
      end
      for (int r = 0; r < ROWS; r++)
        for (int x = 0; x < ROW_PIXELS; x++) begin
          reference_bytes[byte_offset(r, x) +: 8] = 8'(int'(texture[r][x + 48]));
          position = real'(x + 48) + real'(shift_q8) / 256.0;
          base = int'($floor(position));
          weight = position - real'(base);
          value = (1.0 - weight) * texture[r][base] + weight * texture[r][base + 1];
          live_bytes[byte_offset(r, x) +: 8] = 8'(int'(value));
        end
    endfunction

    function void flat_pair(output strip_t reference_bytes, output strip_t live_bytes);
      bit [7:0] level = 8'(rng.range(20, 230));
      for (int r = 0; r < ROWS; r++)
        for (int x = 0; x < ROW_PIXELS; x++) begin
          reference_bytes[byte_offset(r, x) +: 8] = level;
          live_bytes[byte_offset(r, x) +: 8] = level;
        end
    endfunction

    // Make sparse symmetric patterns whose sums tie exactly, with means of zero
    function void tie_pair(bit across_zero, output strip_t reference_bytes, output strip_t live_bytes);
      reference_bytes = 0;
      live_bytes = 0;
      if (across_zero) begin
        reference_bytes[byte_offset(1, 27) +: 8] = 31;
        reference_bytes[byte_offset(1, 30) +: 8] = 31;
        reference_bytes[byte_offset(1, 33) +: 8] = 31;
        reference_bytes[byte_offset(1, 36) +: 8] = 31;
        live_bytes[byte_offset(1, 30) +: 8] = 60;
        live_bytes[byte_offset(1, 33) +: 8] = 60;
      end else begin
        reference_bytes[byte_offset(2, 30) +: 8] = 60;
        reference_bytes[byte_offset(2, 33) +: 8] = 60;
        live_bytes[byte_offset(2, 27) +: 8] = 60;
        live_bytes[byte_offset(2, 36) +: 8] = 60;
      end
    endfunction
  endclass

  // Word order of a frame
  typedef struct {
    int beamlet;
    int column;
  } slot_t;

  // Words of one frame: lines down to the window's last row, every beamlet's columns in order
  class frame_plan;
    int       window_row;
    int       window_column;
    int       beamlets [$];
    strip_t   strips [BEAMLETS];
    bit       interleave;
    int       idle_percent;
    bit       close_below;
    int       trailing_lines;
    bit       alternate;
    int       skip_row [BEAMLETS];
    int       beamlet_of [$];
    int       line_of [$];
    int       column_of [$];
    bus_word_t words [$];

    function new(int row, int column);
      window_row = row;
      window_column = column;
      interleave = 0;
      idle_percent = 0;
      close_below = 0;
      trailing_lines = 0;
      alternate = 0;
      for (int b = 0; b < BEAMLETS; b++)
        skip_row[b] = -1;
    endfunction

    function void use_beamlets(int first, int count);
      beamlets = {};
      for (int b = first; b < first + count; b++)
        beamlets.push_back(b);
    endfunction

    function void build(random_source rng);
      int spare = 0;
      words = {};
      beamlet_of = {};
      line_of = {};
      column_of = {};
      while (spare < BEAMLETS && spare inside {beamlets})
        spare++;
      if (spare == BEAMLETS)
        spare = beamlets[0];

      for (int line = 0; line <= window_row + 3 + trailing_lines; line++) begin
        int order_beamlet [$];
        int order_column [$];
        int next_column [BEAMLETS];
        int pending [$];
        if (line < window_row) begin
          order_beamlet.push_back(spare);
          order_column.push_back(0);
        end else begin
          foreach (beamlets[i])
            if (skip_row[beamlets[i]] != line - window_row) begin
              pending.push_back(beamlets[i]);
              next_column[beamlets[i]] = 0;
            end
          while (pending.size() != 0) begin
            int pick = interleave ? rng.below(pending.size()) : 0;
            int beamlet = pending[pick];
            order_beamlet.push_back(beamlet);
            order_column.push_back(next_column[beamlet]);
            next_column[beamlet]++;
            if (next_column[beamlet] == window_column + 8)
              pending.delete(pick);
            else if (alternate) begin
              pending.delete(pick);
              pending.push_back(beamlet);
            end
          end
          if (order_beamlet.size() == 0) begin
            order_beamlet.push_back(spare);
            order_column.push_back(0);
          end
        end
        foreach (order_beamlet[i]) begin
          bit [7:0] bytes [8];
          int beamlet = order_beamlet[i];
          int column = order_column[i];
          int row = line - window_row;
          for (int k = 0; k < 8; k++)
            bytes[k] = rng.next();
          if (line >= window_row && line <= window_row + 3 && column >= window_column && beamlet != spare)
            for (int k = 0; k < 8; k++)
              bytes[k] = strips[beamlet][byte_offset(row, 8 * (column - window_column) + k) +: 8];
          words.push_back(pixel_word(rng, beamlet, bytes, i == 0 && line != 0, i == 0 && line == 0));
          beamlet_of.push_back(beamlet);
          line_of.push_back(line);
          column_of.push_back(column);
        end
      end

      if (close_below) begin
        bit [7:0] bytes [8];
        for (int k = 0; k < 8; k++)
          bytes[k] = rng.next();
        words.push_back(pixel_word(rng, spare, bytes, 1, 0));
        beamlet_of.push_back(spare);
        line_of.push_back(window_row + 4);
        column_of.push_back(0);
      end
    endfunction

    // Find a beamlet's word in the built list
    function int position(int beamlet, int row, int word);
      foreach (words[i])
        if (beamlet_of[i] == beamlet && line_of[i] == window_row + row && column_of[i] == window_column + word)
          return i;
      return -1;
    endfunction

    function void insert(int index, bus_word_t word);
      words.insert(index, word);
      beamlet_of.insert(index, -1);
      line_of.insert(index, -1);
      column_of.insert(index, -1);
    endfunction

    // Spread idle cycles over the frame
    function void add_idle(random_source rng);
      bus_word_t spaced [$];
      foreach (words[i]) begin
        while (idle_percent != 0 && rng.chance(idle_percent))
          spaced.push_back(idle_word(rng));
        spaced.push_back(words[i]);
      end
      words = spaced;
    endfunction
  endclass

  // Strip content of one period; the live shift follows the sign
  class period_stimulus;
    random_source rng;
    texture_maker textures;
    strip_t       references [BEAMLETS];
    strip_t       lives [BEAMLETS];
    int           defocus_q8 [BEAMLETS];

    function new(random_source source);
      rng = source;
      textures = new(source);
      for (int b = 0; b < BEAMLETS; b++)
        defocus_q8[b] = 0;
    endfunction

    function void random_defocus(int first, int count);
      for (int b = 0; b < BEAMLETS; b++)
        defocus_q8[b] = (b >= first && b < first + count) ? rng.range(-1600, 1400) : 0;
    endfunction

    function void drift();
      for (int b = 0; b < BEAMLETS; b++)
        defocus_q8[b] += rng.range(-64, 64);
    endfunction

    function void make(int sign);
      for (int b = 0; b < BEAMLETS; b++)
        textures.shifted_pair((sign == 0) ? defocus_q8[b] : -defocus_q8[b], references[b], lives[b]);
    endfunction

    // Replace beamlets 1 to 7 with edge lags and beyond, a flat image, ties and half a pixel
    function void special(int period_index);
      textures.shifted_pair(-8 * 256, references[1], lives[1]);
      textures.shifted_pair(7 * 256, references[2], lives[2]);
      textures.flat_pair(references[3], lives[3]);
      textures.tie_pair(1, references[4], lives[4]);
      textures.tie_pair(0, references[5], lives[5]);
      textures.shifted_pair((period_index == 0) ? -10 * 256 : 9 * 256, references[6], lives[6]);
      textures.shifted_pair(128, references[7], lives[7]);
    endfunction

    function frame_plan plan(int row, int column, int first, int count, bit live);
      frame_plan result = new(row, column);
      result.use_beamlets(first, count);
      for (int b = 0; b < BEAMLETS; b++)
        result.strips[b] = live ? lives[b] : references[b];
      result.close_below = (count != BEAMLETS);
      return result;
    endfunction
  endclass

  // One beamlet's integration state, kept as every state the ports still allow
  typedef struct {
    bit [23:0] sum;
    bit        sum_known;
    int        defocus_valid;
  } integration_state_t;

  typedef struct {
    bit [31:0] options [$];
  } calibration_t;

  function automatic string list_values(bit [23:0] values [$]);
    string text = "";
    foreach (values[i])
      text = {text, (i == 0) ? "" : " or ", $sformatf("%0d", $signed(values[i]))};
    return (values.size() == 0) ? "none" : text;
  endfunction

  // Expected result and focus of one burst
  class burst_record;
    int                   number;
    int                   window_index;
    int                   period_log2;
    bit                   window_end;
    int                   sign;
    real                  start_time;
    real                  last_pixel_time;
    beamlet_expectation_t outcome [BEAMLETS];
    calibration_t         calibration [BEAMLETS];
    bit                   received [BEAMLETS];
    int                   received_count;
    bit                   valid_seen [BEAMLETS];
    int                   valid_count;
    bit                   focus_seen;
    bit                   focus_sent;
    bit [23:0]            focus_word;
    bit                   finalized;
    bit                   abandoned;
    longint               first_result_cycle [$];
    longint               round_first_cycle [ROUNDS];
    bit                   round_seen [ROUNDS];
    bit                   lens_optional;
    bit                   lens_replaceable;
    bit                   loop_checked;
    int                   loop_cycles;
    bit                   held;
    bit                   restart_open;
    int                   take_log2;
    bit                   take_end;
    int                   leave_index;
    int                   leave_log2;
    bit                   leave_end;
    real                  window_falls [$];

    function new();
      received_count = 0;
      valid_count = 0;
      focus_seen = 0;
      finalized = 0;
      abandoned = 0;
      lens_optional = 0;
      lens_replaceable = 0;
      loop_checked = 1;
      loop_cycles = -1;
      held = 0;
      restart_open = 0;
      for (int b = 0; b < BEAMLETS; b++) begin
        received[b] = 0;
        valid_seen[b] = 0;
      end
      for (int k = 0; k < ROUNDS; k++)
        round_seen[k] = 0;
    endfunction
  endclass

  // A stretch of slowed or stopped core clock, during which the FIFO fills
  typedef struct {
    real start_time;
    real end_time;
    real factor;
    bit  stopped;
    int  entries;
  } slow_window_t;

  typedef struct {
    int  space;
    int  address;
    real request_time;
    bit  may_drop;
    bit  reset_doubt;
    int  status_half;
    int  status_sign;
    int  status_known;
    bit  quiet;
  } read_expectation_t;

  typedef struct {
    int        space;
    int        address;
    bit [31:0] data;
  } readback_t;

  typedef struct {
    bit [23:0] value;
    real       rise_time;
  } lens_word_t;

  typedef struct {
    bit [15:0] weight;
    bit [23:0] defocus;
    bit        known;
    int        valid;
  } focus_term_t;

  typedef struct {
    burst_record  burst;
    int           sent;
    bit [23:0]    values [$];
    bit           value_known;
  } lens_expectation_t;

  // Hand-worked cases that the model must reproduce before it judges anything
  class model_check;
  static function void run();
    strip_t reference;
    strip_t live;
    shift_result_t result;
    bit [15:0] weights [BEAMLETS];
    bit [23:0] defocus [BEAMLETS];
    random_source source = new(7);
    texture_maker maker = new(source);

    // Move a single bright pixel by -3
    reference = 0;
    live = 0;
    reference[byte_offset(1, 20) +: 8] = 100;
    live[byte_offset(1, 23) +: 8] = 100;
    result = measure_shift(reference, live);
    if (result.peak != 5 || result.shift != -16'sd768 || result.on_edge || result.flat)
      fail($sformatf("model: moved pixel gives peak %0d shift %0d", result.peak, $signed(result.shift)));

    // Fit uneven neighbours, c = -100, 9900, 4900 about lag 0
    reference[byte_offset(1, 20) +: 8] = 100;
    reference[byte_offset(1, 21) +: 8] = 50;
    live[byte_offset(1, 23) +: 8] = 0;
    live[byte_offset(1, 20) +: 8] = 100;
    result = measure_shift(reference, live);
    if (result.sums[7] != -100 || result.sums[8] != 9900 || result.sums[9] != 4900 || result.shift != 16'd42)
      fail($sformatf("model: uneven neighbours give %0d %0d %0d shift %0d", result.sums[7], result.sums[8],
                     result.sums[9], $signed(result.shift)));

    // Break ties, lag 0 against +-3, then -3 against +3
    maker.tie_pair(1, reference, live);
    result = measure_shift(reference, live);
    if (result.peak != 8 || result.shift != 0 || result.flat || result.sums[5] != result.sums[8])
      fail($sformatf("model: tie across lag 0 gives peak %0d", result.peak));
    maker.tie_pair(0, reference, live);
    result = measure_shift(reference, live);
    if (result.peak != 5 || result.shift != -16'sd768 || result.sums[5] != result.sums[11])
      fail($sformatf("model: tie between -3 and +3 gives peak %0d", result.peak));

    // Flag a flat image
    maker.flat_pair(reference, live);
    result = measure_shift(reference, live);
    if (result.peak != 8 || !result.flat || result.shift != 0)
      fail("model: flat image is not flagged flat");

    // Find a texture near its shift
    maker.shifted_pair(-3 * 256 + 77, reference, live);
    result = measure_shift(reference, live);
    if ($signed(result.shift) < -3 * 256 + 77 - 96 || $signed(result.shift) > -3 * 256 + 77 + 96)
      fail($sformatf("model: texture moved by -691 gives %0d", $signed(result.shift)));

    // Round the term and sum the focus word
    if (demodulation_term(16'd4096, 16'd256, 0) != 24'd256 || demodulation_term(16'd4096, 16'd256, 1) != -24'sd256)
      fail("model: unity gain term");
    if (demodulation_term(16'd4095, 16'hFFFF, 0) != 24'hFFFFFF)
      fail("model: term does not round toward minus infinity");
    if (defocus_of(24'hFFFFFD, 1) != 24'hFFFFFE)
      fail("model: defocus shift is not arithmetic");
    for (int b = 0; b < BEAMLETS; b++) begin
      weights[b] = 16'hFFFF;
      defocus[b] = 24'h1FFF;
    end
    if (focus_of(weights, defocus) != 24'h3FFDC)
      fail("model: focus word of 32 full weights");
    weights[0] = 16'h8000;
    defocus[0] = -24'sd3;
    for (int b = 1; b < BEAMLETS; b++)
      weights[b] = 0;
    if (focus_of(weights, defocus) != -24'sd2)
      fail("model: focus word does not shift arithmetically");
  endfunction
  endclass

  // Scoreboard: the model fed with what passed the west pins, checked against the link and lens
  class detector_scoreboard;
    pixel_tap_model     tap;
    strip_writer_model  writer;
    real                core_period;

    bit [31:0]          control;
    bit [31:0]          control_doubt [$];
    bit                 restart_before_doubt;
    bit                 invert_before;
    real                invert_time;
    calibration_t       calibration [BEAMLETS];
    bit                 calibration_reset_doubt [BEAMLETS];
    int                 window_index;
    int                 period_log2;
    bit                 restart_pending;
    real                lens_reset_falls [$];
    burst_record        restart_open_burst;
    int                 restarts_taken;
    int                 restarts_left;
    integration_state_t states [BEAMLETS][$];
    int                 bursts_started;
    bit                 pass_done;
    burst_record        bursts [$];
    burst_record        latest_burst;
    real                burst_start_time;
    bit                 burst_known;
    real                last_strip_time;
    bit                 held_pending;
    int                 held_sign;
    real                held_request_time;
    real                held_strip_time;
    real                held_start_time;
    int                 held_requests;
    int                 held_replaced;

    int                 overruns_low;
    int                 overruns_high;
    int                 fifo_drops_low;
    int                 fifo_drops_high;
    int                 focus_skips_low;
    int                 focus_skips_high;
    int                 config_drops_low;
    int                 config_drops_high;
    int                 read_drops_low;
    int                 results_received;
    int                 results_lost;

    read_expectation_t  reads [$];
    lens_word_t         lens_words [$];
    lens_expectation_t  lens_expected [$];
    int                 lens_matched;
    int                 loop_worst;
    int                 loop_count;
    int                 loop_limit;
    real                lens_free_time;
    bit                 reads_may_drop;
    bit                 calibration_may_drop;
    int                 status_half;
    int                 status_sign;
    int                 status_known;
    bit                 quiet;
    int                 readbacks;
    bit [31:0]          last_readback;
    readback_t          readback_log [$];
    bit                 verbose;
    slow_window_t       slow_windows [$];

    function new(real period);
      tap = new();
      writer = new();
      core_period = period;
      for (int b = 0; b < BEAMLETS; b++) begin
        calibration[b].options = {};
        calibration_reset_doubt[b] = 0;
      end
      reset_core();
      lens_matched = 0;
      loop_worst = -1;
      loop_count = 0;
      loop_limit = LOOP_LIMIT;
      lens_free_time = 0.0;
      reads_may_drop = 0;
      calibration_may_drop = 0;
      status_half = MAYBE;
      status_sign = MAYBE;
      status_known = MAYBE;
      quiet = 0;
      readbacks = 0;
      verbose = 0;
      restarts_taken = 0;
      restarts_left = 0;
    endfunction

    // Reset the core. Requests that had time to be answered before it must have been.
    function void reset_core(real at = 0.0);
      foreach (reads[i])
        if (!reads[i].may_drop && reads[i].request_time < at - 2000.0)
          fail($sformatf("read request of space %0d address %h at %0.1f ns got no read-back", reads[i].space,
                         reads[i].address, reads[i].request_time));

      // A burst cut by the reset may still have shown its whole focus word
      foreach (bursts[i])
        if (!bursts[i].finalized) begin
          bursts[i].abandoned = bursts[i].start_time > at - 12000.0;
          bursts[i].lens_optional = bursts[i].abandoned;
          finalize(bursts[i]);
        end

      writer.reset();
      control = 32'h1;
      control_doubt = {};
      invert_before = 0;
      invert_time = -1.0e30;
      window_index = 0;
      period_log2 = 0;
      restart_pending = 0;
      restart_open_burst = null;
      for (int i = lens_reset_falls.size() - 1; i >= 0; i--)
        if (lens_reset_falls[i] < at)
          lens_reset_falls.delete(i);
      bursts_started = 0;
      pass_done = 0;
      burst_known = 0;
      last_strip_time = 0.0;
      held_pending = 0;
      held_requests = 0;
      held_replaced = 0;
      for (int b = 0; b < BEAMLETS; b++) begin
        integration_state_t state;
        state.sum = 0;
        state.sum_known = 1;
        state.defocus_valid = YES;
        states[b] = {state};
      end
      bursts = {};
      latest_burst = null;
      overruns_low = 0;
      overruns_high = 0;
      fifo_drops_low = 0;
      fifo_drops_high = 0;
      focus_skips_low = 0;
      focus_skips_high = 0;
      config_drops_low = 0;
      config_drops_high = 0;
      read_drops_low = 0;
      results_received = 0;
      results_lost = 0;
      reads = {};
      // A word already formed may still be shown, a waiting one is dropped
      foreach (lens_expected[i])
        lens_expected[i].burst.lens_optional = 1;
    endfunction

    function void reset_pixel(real at = 0.0);
      tap.reset();
      window_change(at);
      writer.drop_open_strips();
    endfunction

    // The window restart of a lens reset is placed from lens_reset_falls as each burst starts
    function void reset_lens();
      foreach (lens_expected[i])
        lens_expected[i].burst.lens_optional = 1;
    endfunction

    function bit lens_fall_before(real at);
      foreach (lens_reset_falls[i])
        if (lens_reset_falls[i] < at)
          return 1;
      return 0;
    endfunction

    function void forget_calibration();
      for (int b = 0; b < BEAMLETS; b++)
        calibration[b].options = {};
    endfunction

    // Classify overruns from the burst schedule
    function int overrun_class(int beamlet, real time_pin);
      real round_end;
      real margin = 40.0 * core_period;
      if (!burst_known)
        return NO;
      if (time_pin > burst_start_time + real'(LOOP_LIMIT) * core_period)
        return NO;
      round_end = burst_start_time + real'(ROUND_LEAD + ROUND_CYCLES * (round_of(beamlet) + 1)) * core_period;
      if (time_pin < round_end - margin)
        return YES;

      // A held burst starts some cycles after the one before it ends, which the ports leave open
      if (latest_burst != null && latest_burst.held)
        return MAYBE;
      if (time_pin > round_end + margin)
        return NO;
      return MAYBE;
    endfunction

    function bit burst_active(real time_pin);
      return burst_known && time_pin < burst_start_time + real'(LOOP_LIMIT + 100) * core_period;
    endfunction

    // Classify FIFO drops while the core clock is slowed or stopped
    function int fifo_class(real time_pin);
      int result = NO;
      foreach (slow_windows[i]) begin
        real start = slow_windows[i].start_time;
        real finish = slow_windows[i].end_time;
        real reads;
        if (time_pin < start || time_pin > finish + 800.0)
          continue;

        // Keep the first eight entries after a stop and drop the rest. The scenario leaves the
        // FIFO empty at the stop and the bus idle for 200 ns after the restart.
        if (slow_windows[i].stopped) begin
          if (time_pin + 50.0 > finish && time_pin < finish + 200.0)
            result = either(result, MAYBE);
          else if (time_pin <= finish) begin
            slow_windows[i].entries++;
            if (slow_windows[i].entries > 8)
              result = YES;
          end
          continue;
        end

        slow_windows[i].entries++;
        if (time_pin > finish) begin
          result = either(result, MAYBE);
          continue;
        end
        // Count a drop as certain only while the clock is still slow when the tap writes, up
        // to five pixel cycles after the pins
        reads = (time_pin + 50.0 - start) / (core_period * slow_windows[i].factor) + 3.0;
        if (time_pin + 50.0 <= finish && real'(slow_windows[i].entries) - reads > 11.0)
          result = YES;
        else if (slow_windows[i].entries > 4)
          result = either(result, MAYBE);
      end
      return result;
    endfunction

    // Tell whether a word met a stopped core clock
    function bit core_stopped_at(real time_pin);
      foreach (slow_windows[i])
        if (slow_windows[i].stopped && time_pin >= slow_windows[i].start_time &&
            time_pin <= slow_windows[i].end_time + 200.0)
          return 1;
      return 0;
    endfunction

    // Take a word from the west pins, with the marker's half and sign bit as the core held them.
    // A strip keeps the marker's own sign, and sign_invert acts on the burst alone.
    function void bus_word(real time_pin, bit [127:0] pixel, bit [15:0] marker, int tag, int stored, bit cut,
                           int half, int marker_sign, int known);
      tap_event_t event_in;
      int drop;
      int overrun;
      int fifo_drop;
      int sign = marker_sign;

      start_held(time_pin);
      event_in = tap.process(pixel, marker);
      if (stored == NO)
        return;
      if (event_in.kind == KIND_STRIP)
        last_strip_time = time_pin;
      if ((event_in.end_before || event_in.window_before || event_in.end_after) && core_stopped_at(time_pin))
        fail($sformatf("bench: frame or window mark at %0.1f ns while core_clk is stopped", time_pin));

      if (event_in.end_before)
        frame_end(time_pin);
      if (event_in.window_before)
        window_change(time_pin);

      fifo_drop = (event_in.kind == KIND_NONE) ? NO : fifo_class(time_pin);
      if (event_in.kind == KIND_STRIP) begin
        overrun = (fifo_drop == YES) ? NO : overrun_class(event_in.beamlet, time_pin);
        drop = either(fifo_drop, overrun);
        if (stored == MAYBE)
          drop = either(drop, MAYBE);
        // A word that a pixel reset may take from the tap is not certain to be counted
        if (fifo_drop == YES && !cut)
          fifo_drops_low++;
        if (fifo_drop != NO)
          fifo_drops_high++;
        if (overrun == YES)
          overruns_low++;
        if (overrun != NO)
          overruns_high++;
        if (verbose && (half == MAYBE || sign == MAYBE || known != YES || drop != NO))
          $display("model: strip word %0d of beamlet %0d at %0.1f ns, half %0d sign %0d known %0d drop %0d",
                   event_in.index, event_in.beamlet, time_pin, half, sign, known, drop);
        writer.strip_word(event_in.beamlet, event_in.index, event_in.bytes, half, sign, known, drop);
      end else if (event_in.kind == KIND_PACKET) begin
        int opcode = int'(event_in.payload[63:60]);
        if (fifo_drop == NO && stored == MAYBE && opcode == 3) begin
          calibration_maybe_lost(time_pin, int'(event_in.payload[52:48]), event_in.payload[31:0]);
        end else if (fifo_drop != NO || (stored == MAYBE && opcode != 2 && opcode != 4)) begin
          fail($sformatf("bench: packet at %0.1f ns is in doubt, the scenario must not do that", time_pin));
        end else begin
          quiet = (tag & TAG_QUIET) != 0;
          reads_may_drop = (tag & TAG_MAY_DROP) != 0;
          calibration_may_drop = (tag & TAG_IN_DOUBT) != 0;
          // Take STATUS with every earlier CONTROL write in force, since a read follows it
          status_half = half;
          status_sign = sign_in_use(marker_sign, invert_in_force());
          status_known = known;
          if (stored == MAYBE)
            packet_maybe_lost(time_pin, event_in.payload);
          else
            packet(time_pin, event_in.payload);
        end
      end

      if (event_in.end_after)
        frame_end(time_pin);
    endfunction

    // A window change or pixel reset during a burst reaches the rounds not yet read
    function void window_change(real time_pin);
      writer.window_change();
      if (latest_burst != null)
        if (!latest_burst.finalized && burst_active(time_pin))
          for (int b = 0; b < BEAMLETS; b++)
            if (overrun_class(b, time_pin) != NO)
              latest_burst.outcome[b].valid = both(latest_burst.outcome[b].valid,
                                                   overrun_class(b, time_pin) == YES ? NO : MAYBE);
    endfunction

    function void packet(real time_pin, bit [63:0] payload);
      int opcode = int'(payload[63:60]);
      if (opcode == 2) begin
        int address = int'(payload[55:48]);
        if (address == REG_CONTROL) begin
          control_doubt = {};
          restart_pending = 1;
          invert_before = control[4];
          invert_time = time_pin;
          control = payload[31:0];
          if (!control[0])
            held_pending = 0;

          // Leave open the sign of a held burst that started just before the write reached the core
          if (latest_burst != null && latest_burst.held && control[4] != invert_before &&
              time_pin < latest_burst.start_time + CONTROL_LAG)
            latest_burst.sign = MAYBE;
        end
      end else if (opcode == 3) begin
        int beamlet = int'(payload[52:48]);
        calibration_write(time_pin, beamlet, payload[31:0]);
      end else if (opcode == 4) begin
        read_expectation_t expectation;
        expectation.space = int'(payload[57:56]);
        expectation.address = int'(payload[55:48]);
        expectation.request_time = time_pin;
        expectation.may_drop = reads_may_drop;
        expectation.reset_doubt = 0;
        expectation.status_half = status_half;
        expectation.status_sign = status_sign;
        expectation.status_known = status_known;
        expectation.quiet = quiet;
        reads.push_back(expectation);
      end
    endfunction

    // Take a register write or read request that a pixel reset may have dropped whole. A read
    // may then get no read-back, which READ_DROPS does not count, and a CONTROL write leaves
    // the value before it possible until a read-back of CONTROL settles it.
    function void packet_maybe_lost(real time_pin, bit [63:0] payload);
      bit [31:0] earlier [$] = control_doubt;
      bit [31:0] previous = control;
      bit restart_before = restart_pending;
      if (verbose)
        $display("model: packet %h at %0.1f ns may be lost to a reset", payload, time_pin);
      packet(time_pin, payload);
      if (payload[63:60] == 4'd4) begin
        reads[reads.size() - 1].may_drop = 1;
        reads[reads.size() - 1].reset_doubt = 1;
      end else if (int'(payload[55:48]) == REG_CONTROL) begin
        if (earlier.size() == 0)
          restart_before_doubt = restart_before;
        earlier.push_back(previous);
        control_doubt = earlier;
      end
    endfunction

    // Give sign_invert as CONTROL holds it, open while a lost write leaves it in doubt
    function int invert_in_force();
      foreach (control_doubt[i])
        if (control_doubt[i][4] != control[4])
          return MAYBE;
      return int'(control[4]);
    endfunction

    // Write calibration, which within a burst may land before or after each use
    function void calibration_write(real time_pin, int beamlet, bit [31:0] data);
      bit [31:0] options [$];
      bit in_doubt = calibration_may_drop;
      if (in_doubt) begin
        options = calibration[beamlet].options;
        options.push_back(data);
        config_drops_high++;
      end else begin
        options = {data};
        calibration_reset_doubt[beamlet] = 0;
      end
      if (latest_burst != null)
        if (!latest_burst.finalized && burst_active(time_pin + 200.0))
          foreach (options[i])
            if (!(options[i] inside {latest_burst.calibration[beamlet].options}))
              latest_burst.calibration[beamlet].options.push_back(options[i]);
      calibration[beamlet].options = options;
    endfunction

    // Keep the old word as well as the new one for a calibration packet that a reset may have lost.
    // A write lost this way is not a queue drop, so it leaves CONFIG_DROPS alone.
    function void calibration_maybe_lost(real time_pin, int beamlet, bit [31:0] data);
      if (verbose)
        $display("model: calibration packet for beamlet %0d at %0.1f ns may be lost to a reset", beamlet, time_pin);
      if (calibration[beamlet].options.size() == 0)
        return;
      if (!(data inside {calibration[beamlet].options}))
        calibration[beamlet].options.push_back(data);
      calibration_reset_doubt[beamlet] = 1;
      if (latest_burst != null)
        if (!latest_burst.finalized && burst_active(time_pin + 200.0))
          if (!(data inside {latest_burst.calibration[beamlet].options}))
            latest_burst.calibration[beamlet].options.push_back(data);
    endfunction

    // End a frame and start a burst when it was taken in half B. A request that meets a running
    // burst is held, and a later one replaces it.
    function void frame_end(real time_pin);
      int request;
      int sign;
      request = writer.frame_end(sign);
      if (request == MAYBE)
        fail($sformatf("bench: frame ending at %0.1f ns has an unknown half", time_pin));
      if (request != YES || !control[0])
        return;
      if (held_pending || (burst_known && time_pin < burst_start_time + real'(BURST_CYCLES) * core_period)) begin
        if (held_pending)
          held_replaced++;
        else
          held_start_time = burst_start_time + real'(BURST_CYCLES) * core_period;
        held_pending = 1;
        held_sign = sign;
        held_request_time = time_pin;
        held_strip_time = last_strip_time;
        held_requests++;
        if (verbose)
          $display("[%10.1f ns] model: burst request held, sign %0d, %0d replaced", time_pin, sign, held_replaced);
        return;
      end
      start_burst(time_pin, sign, last_strip_time, 0);
    endfunction

    function void start_held(real time_pin);
      if (!held_pending || time_pin < held_start_time)
        return;
      held_pending = 0;
      start_burst(held_start_time, held_sign, held_strip_time, 1);
    endfunction

    function void start_burst(real start, int sign, real strip_time, bit held);
      burst_record burst;
      bit restart;
      real window_falls [$];

      if (control_doubt.size() != 0)
        fail($sformatf("bench: burst at %0.1f ns starts while a CONTROL write lost to a reset is unsettled", start));
      if (restart_open_burst != null)
        fail($sformatf("bench: burst at %0.1f ns starts before a result of burst %0d settled its window restart",
                       start, restart_open_burst.number));

      // Give this burst the lens resets that fall more than 20 ns before the word that ends its
      // strips, and leave open those from 20 ns before that word to 100 ns after it
      restart = restart_pending;
      for (int i = lens_reset_falls.size() - 1; i >= 0; i--)
        if (lens_reset_falls[i] < start - 20.0) begin
          restart = 1;
          lens_reset_falls.delete(i);
        end else if (lens_reset_falls[i] <= start + 100.0) begin
          window_falls.push_back(lens_reset_falls[i]);
        end

      burst = new();
      bursts_started++;
      burst.number = bursts_started;

      // Place the burst in its window, or keep both places where a lens reset near the strips' end
      // leaves the restart open. The first result's window end flag then tells them apart.
      if (window_falls.size() != 0 && !restart) begin
        burst.restart_open = 1;
        burst.window_falls = window_falls;
        burst.take_log2 = int'(control[3:1]);
        burst.take_end = burst.take_log2 == 0;
        burst.leave_index = window_index;
        burst.leave_log2 = (window_index == 0) ? int'(control[3:1]) : period_log2;
        burst.leave_end = window_index == (1 << burst.leave_log2) - 1;
        if (burst.take_end == burst.leave_end)
          fail($sformatf("bench: a lens reset at %0.1f ns near the strips' end at %0.1f ns leaves window index 0 or %0d, which give the same window end",
                         window_falls[0], start, window_index));
        restart_open_burst = burst;
      end else if (window_falls.size() != 0) begin
        fail($sformatf("bench: a lens reset at %0.1f ns near the strips' end at %0.1f ns meets a burst that restarts anyway",
                       window_falls[0], start));
      end
      if (restart) begin
        window_index = 0;
        period_log2 = int'(control[3:1]);
        restart_pending = 0;
      end
      if (window_index == 0)
        period_log2 = int'(control[3:1]);
      burst.window_index = window_index;
      burst.period_log2 = period_log2;
      burst.window_end = (window_index == (1 << period_log2) - 1);

      // Invert the burst sign with the sign_invert in force as the burst starts, which a held
      // burst leaves open when a write came just before it
      burst.sign = sign_in_use(sign, int'(control[4]));
      if (held && start - invert_time < CONTROL_LAG && control[4] != invert_before)
        burst.sign = MAYBE;
      burst.start_time = start;
      burst.last_pixel_time = strip_time;
      burst.held = held;

      // The focus loop bound is stated from the last pixel, which a held burst waits past
      burst.loop_checked = !held;
      writer.burst(burst.outcome);
      pass_done = 1;
      for (int b = 0; b < BEAMLETS; b++)
        burst.calibration[b].options = calibration[b].options;
      if (!burst.restart_open)
        window_index = burst.window_end ? 0 : window_index + 1;

      // Close earlier bursts, whose results are all in by now, but not the one a held burst follows
      if (!held)
        foreach (bursts[i])
          if (!bursts[i].finalized)
            finalize(bursts[i]);
      bursts.push_back(burst);
      latest_burst = burst;
      burst_start_time = start;
      burst_known = 1;
      if (verbose)
        $display("[%10.1f ns] model: burst %0d%s, window index %0d of %0d%s, sign %0d", start, burst.number,
                 held ? " (held)" : "", burst.window_index, 1 << burst.period_log2,
                 burst.restart_open ? $sformatf(" or 0 of %0d", 1 << burst.take_log2) : "", burst.sign);
    endfunction

    // Place a burst whose restart was left open, by the window end flag of its first result
    function void settle_restart(burst_record burst, bit window_end);
      bit took = window_end == burst.take_end;
      burst.restart_open = 0;
      restart_open_burst = null;
      if (took) begin
        burst.window_index = 0;
        burst.period_log2 = burst.take_log2;
        foreach (burst.window_falls[i])
          foreach (lens_reset_falls[j])
            if (lens_reset_falls[j] == burst.window_falls[i]) begin
              lens_reset_falls.delete(j);
              break;
            end
        restarts_taken++;
      end else begin
        burst.window_index = burst.leave_index;
        burst.period_log2 = burst.leave_log2;
        restarts_left++;
      end
      burst.window_end = burst.window_index == (1 << burst.period_log2) - 1;
      window_index = burst.window_end ? 0 : burst.window_index + 1;
      period_log2 = burst.period_log2;
      if (verbose)
        $display("model: burst %0d %s the restart of the lens reset at %0.1f ns, window index %0d of %0d", burst.number,
                 took ? "took" : "left", burst.window_falls[0], burst.window_index, 1 << burst.period_log2);
    endfunction

    function burst_record find_burst(int number);
      foreach (bursts[i])
        if (!bursts[i].finalized && bursts[i].number % 128 == number)
          return bursts[i];
      return null;
    endfunction

    // Check a result packet
    function void result_packet(bit [31:0] words [3], longint cycle);
      int beamlet = int'(words[0][27:23]);
      int number = int'(words[0][22:16]);
      bit valid = words[0][15];
      bit on_edge = words[0][14];
      bit flat = words[0][13];
      bit defocus_valid = words[0][12];
      bit window_end = words[0][11];
      burst_record burst = find_burst(number);
      beamlet_expectation_t outcome;
      integration_state_t next [$];
      string where;

      results_received++;
      if (burst == null) begin
        fail($sformatf("result packet for beamlet %0d of burst %0d, which the model did not start",
                       beamlet, number));
        return;
      end
      where = $sformatf("burst %0d beamlet %0d", burst.number, beamlet);
      if (burst.restart_open)
        settle_restart(burst, window_end);
      if (burst.received[beamlet]) begin
        fail($sformatf("%s: second result packet", where));
        return;
      end
      burst.received[beamlet] = 1;
      burst.received_count++;
      burst.valid_seen[beamlet] = valid;
      if (valid)
        burst.valid_count++;
      if (lane_of(beamlet) == 0 && !burst.round_seen[round_of(beamlet)]) begin
        burst.round_seen[round_of(beamlet)] = 1;
        burst.round_first_cycle[round_of(beamlet)] = cycle;
      end

      outcome = burst.outcome[beamlet];
      if (words[0][10:0] != 0)
        fail($sformatf("%s: word 0 bits 10:0 are %h, not zero", where, words[0][10:0]));
      if (words[1][31:16] != {16{words[1][15]}})
        fail($sformatf("%s: shift word %h is not sign-extended", where, words[1]));
      if (words[2][31:24] != {8{words[2][23]}})
        fail($sformatf("%s: defocus word %h is not sign-extended", where, words[2]));
      if (outcome.valid != MAYBE && valid != (outcome.valid == YES))
        fail($sformatf("%s: valid %0d, expected %0d", where, valid, outcome.valid == YES));
      if (outcome.shift_known) begin
        if (words[1][15:0] != outcome.measured.shift || on_edge != outcome.measured.on_edge ||
            flat != outcome.measured.flat)
          fail($sformatf("%s: shift %0d edge %0d flat %0d, expected shift %0d edge %0d flat %0d (peak %0d)",
                         where, $signed(words[1][15:0]), on_edge, flat,
                         $signed(outcome.measured.shift), outcome.measured.on_edge,
                         outcome.measured.flat, outcome.measured.peak));
      end
      if (window_end != burst.window_end)
        fail($sformatf("%s: window end %0d, expected %0d (index %0d of %0d)", where, window_end,
                       burst.window_end, burst.window_index, 1 << burst.period_log2));
      if (!window_end && (defocus_valid || words[2] != 0))
        fail($sformatf("%s: defocus valid %0d and defocus %h outside a window end",
                       where, defocus_valid, words[2]));

      advance_into(next, burst, beamlet, valid ? YES : NO, words[1][15:0], 1);
      if (burst.window_end) begin
        integration_state_t kept [$];
        foreach (next[i]) begin
          bit [23:0] defocus = defocus_of(next[i].sum, burst.period_log2);
          bit value_ok = !next[i].sum_known || defocus == words[2][23:0];
          bit flag_ok = next[i].defocus_valid == MAYBE || defocus_valid == (next[i].defocus_valid == YES);
          if (value_ok && flag_ok)
            kept.push_back(next[i]);
        end
        if (kept.size() == 0) begin
          fail($sformatf("%s: defocus %0d valid %0d, model allows %s", where,
                         $signed(words[2][23:0]), defocus_valid, describe(next, burst.period_log2)));
          kept = next;
        end
        next = kept;
      end
      states[beamlet] = next;
      close_if_complete(burst);
    endfunction

    function void close_if_complete(burst_record burst);
      if (burst.received_count == BEAMLETS && (burst.focus_seen || !burst.window_end))
        finalize(burst);
    endfunction

    function string describe(integration_state_t options [$], int shift);
      string text = "";
      foreach (options[i])
        text = {text, $sformatf("%s(%0d, valid %0d)", i ? " or " : "",
                                options[i].sum_known ? $signed(defocus_of(options[i].sum, shift)) : 0,
                                options[i].defocus_valid)};
      return text;
    endfunction

    // Advance a beamlet's integration states by one result
    function automatic void advance_into(ref integration_state_t next [$], input burst_record burst,
                                         int beamlet, int valid, bit [15:0] shift, bit shift_known);
      bit [31:0] gains [$];
      int signs [$];
      bit gain_known;
      int index = burst.window_index;
      gains = burst.calibration[beamlet].options;
      gain_known = gains.size() != 0;
      if (!gain_known)
        gains = {32'h0};
      if (burst.sign == MAYBE)
        signs = {0, 1};
      else
        signs = {burst.sign};
      foreach (states[beamlet][s])
        foreach (gains[g])
          foreach (signs[m])
            for (int v = 0; v < 2; v++) begin
              integration_state_t old = states[beamlet][s];
              integration_state_t state;
              if (valid != MAYBE && valid != v)
                continue;
              state.sum = integrate(old.sum, demodulation_term(gains[g][15:0], shift, signs[m] == 1), index, v);
              if (v == 0)
                state.sum_known = (index == 0) || old.sum_known;
              else
                state.sum_known = shift_known && gain_known && (index == 0 || old.sum_known);
              state.defocus_valid = (index == 0) ? (v ? YES : NO) : (v ? old.defocus_valid : NO);
              add_state(next, state);
            end
    endfunction

    function automatic void add_state(ref integration_state_t next [$], input integration_state_t state);
      foreach (next[i])
        if (next[i].sum_known == state.sum_known && (!state.sum_known || next[i].sum == state.sum) &&
            next[i].defocus_valid == state.defocus_valid)
          return;
      if (next.size() >= 32) begin
        state.sum_known = 0;
        next[0] = state;
        return;
      end
      next.push_back(state);
    endfunction

    // Check a focus packet
    function void focus_packet(bit [31:0] words [2]);
      int number = int'(words[0][22:16]);
      burst_record burst = find_burst(number);
      if (burst == null) begin
        fail($sformatf("focus packet for burst %0d, which is not open", number));
        return;
      end
      if (!burst.window_end)
        fail($sformatf("focus packet for burst %0d, which does not close a window", burst.number));
      if (burst.focus_seen)
        fail($sformatf("second focus packet for burst %0d", burst.number));
      if (words[1][31:24] != {8{words[1][23]}})
        fail($sformatf("burst %0d: focus word %h is not sign-extended", burst.number, words[1]));
      burst.focus_seen = 1;
      burst.focus_sent = words[0][27];
      burst.focus_word = words[1][23:0];
      close_if_complete(burst);
    endfunction

    // Close a burst, counting missing results as dropped, and check its focus word
    function void finalize(burst_record burst);
      int combos;
      bit [23:0] values [$];
      bit [23:0] sent_values [$];
      bit any_sent;
      bit any_skip;
      bit value_known;
      bit ok;
      lens_expectation_t expectation;

      if (burst.finalized)
        return;
      if (burst.restart_open) begin
        if (!burst.abandoned)
          fail($sformatf("burst %0d closed with no result to settle its window restart", burst.number));
        burst.restart_open = 0;
        restart_open_burst = null;
      end
      burst.finalized = 1;
      summarize(burst);
      for (int b = 0; b < BEAMLETS; b++)
        if (!burst.received[b]) begin
          integration_state_t next [$];
          advance_into(next, burst, b, burst.outcome[b].valid,
                       burst.outcome[b].measured.shift, burst.outcome[b].shift_known);
          states[b] = next;
          results_lost++;
        end
      if (!burst.window_end)
        return;

      focus_options(burst, values, sent_values, any_sent, any_skip, value_known);
      if (burst.abandoned) begin
        if (burst.focus_seen && !((burst.focus_sent && any_sent && (!value_known || (burst.focus_word inside {sent_values}))) ||
                                  (!burst.focus_sent && any_skip)))
          fail($sformatf("burst %0d: focus packet sent %0d word %0d before the core reset, model allows %s",
                         burst.number, burst.focus_sent, $signed(burst.focus_word), list_values(sent_values)));
        if (any_sent) begin
          expectation.burst = burst;
          expectation.sent = MAYBE;
          expectation.values = sent_values;
          expectation.value_known = value_known;
          lens_expected.push_back(expectation);
        end
        match_lens();
        return;
      end
      if (!burst.focus_seen) begin
        fail($sformatf("burst %0d closed its window but no focus packet came", burst.number));
      end else begin
        ok = 0;
        if (burst.focus_sent && any_sent)
          ok = !value_known || (burst.focus_word inside {sent_values});
        if (!burst.focus_sent && any_skip)
          ok = !value_known || (burst.focus_word inside {values});
        if (!ok)
          fail($sformatf("burst %0d: focus packet sent %0d word %0d, model allows sent %0d skip %0d, words %s",
                         burst.number, burst.focus_sent, $signed(burst.focus_word), any_sent, any_skip,
                         list_values(any_sent ? sent_values : values)));
      end
      if (!any_sent)
        focus_skips_low++;
      if (any_skip)
        focus_skips_high++;
      if (any_sent) begin
        expectation.burst = burst;
        expectation.sent = any_skip ? MAYBE : YES;
        expectation.values = sent_values;
        expectation.value_known = value_known;
        lens_expected.push_back(expectation);
      end
      if (verbose)
        $display("model: burst %0d closes its window, focus %s %s, packet sent %0d word %0d", burst.number,
                 any_sent ? "sent" : "skipped", list_values(any_sent ? sent_values : values), burst.focus_sent,
                 $signed(burst.focus_word));
      match_lens();
    endfunction

    // Print a closed burst
    function void summarize(burst_record burst);
      int counts [3] = '{0, 0, 0};
      string focus = "";
      string open_list = "";
      for (int b = 0; b < BEAMLETS; b++)
        counts[burst.outcome[b].valid]++;
      if (burst.window_end)
        focus = !burst.focus_seen ? ", no focus packet" : burst.focus_sent ? ", focus sent" : ", focus skipped";
      for (int b = 0; b < BEAMLETS; b++)
        if (burst.outcome[b].valid == MAYBE)
          open_list = {open_list, $sformatf(" %0d", b)};
      $display("[%9.3f us] burst %0d: %0d result packets, model valid %0d, invalid %0d, open %0d, window %0d of %0d%s",
               burst.start_time / 1000.0, burst.number, burst.received_count, counts[YES], counts[NO], counts[MAYBE],
               burst.window_index + 1, 1 << burst.period_log2, focus);
      if (verbose && counts[MAYBE] != 0)
        $display("model: burst %0d leaves open the validity of beamlets%s", burst.number, open_list);
    endfunction

    // List every focus outcome that the states and calibration options allow
    function automatic void focus_options(burst_record burst, ref bit [23:0] values [$],
                                          ref bit [23:0] sent_values [$], ref bit any_sent,
                                          ref bit any_skip, ref bit value_known);
      focus_term_t terms [BEAMLETS][$];
      int counts [BEAMLETS];
      int index [BEAMLETS];
      longint combos = 1;
      bit [15:0] weights [BEAMLETS];
      bit [23:0] defocus [BEAMLETS];

      any_sent = 0;
      any_skip = 0;
      value_known = 1;
      for (int b = 0; b < BEAMLETS; b++) begin
        bit [31:0] words [$] = burst.calibration[b].options;
        if (words.size() == 0)
          words = {32'h0};
        foreach (words[w])
          foreach (states[b][s]) begin
            focus_term_t term;
            term.weight = words[w][31:16];
            term.defocus = defocus_of(states[b][s].sum, burst.period_log2);
            term.known = states[b][s].sum_known;
            term.valid = states[b][s].defocus_valid;
            if (term.weight == 0) begin
              term.defocus = 0;
              term.known = 1;
              term.valid = YES;
            end
            terms[b].push_back(term);
          end
        counts[b] = terms[b].size();
        index[b] = 0;
        combos *= counts[b];
      end
      if (combos > 4096) begin
        value_known = 0;
        any_sent = 1;
        any_skip = 1;
        return;
      end
      repeat (int'(combos)) begin
        int sent = YES;
        bit known = 1;
        bit [23:0] value;
        for (int b = 0; b < BEAMLETS; b++) begin
          focus_term_t term = terms[b][index[b]];
          weights[b] = term.weight;
          defocus[b] = term.defocus;
          known &= term.known;
          if (term.weight != 0)
            sent = both(sent, term.valid);
        end
        value = focus_of(weights, defocus);
        if (!known)
          value_known = 0;
        if (sent != NO) begin
          any_sent = 1;
          if (!(value inside {sent_values}))
            sent_values.push_back(value);
        end
        if (sent != YES)
          any_skip = 1;
        if (!(value inside {values}))
          values.push_back(value);
        for (int b = 0; b < BEAMLETS; b++) begin
          index[b]++;
          if (index[b] < counts[b])
            break;
          index[b] = 0;
        end
      end
    endfunction

    // Match lens words in order
    function void lens_shown(bit [23:0] value, real rise_time);
      lens_word_t word;
      if (verbose)
        $display("model: lens word %0d at %0.1f ns", $signed(value), rise_time);
      word.value = value;
      word.rise_time = rise_time;
      lens_words.push_back(word);
      match_lens();
    endfunction

    // A word is judged once every burst that could have formed it is closed
    function bit lens_ready(real rise_time);
      foreach (bursts[i])
        if (!bursts[i].finalized && bursts[i].start_time < rise_time)
          return 0;
      return 1;
    endfunction

    function void match_lens();
      while (lens_words.size() != 0 && lens_ready(lens_words[0].rise_time)) begin
        lens_word_t word = lens_words[0];
        int found = -1;
        if (lens_expected.size() == 0) begin
          fail($sformatf("lens word %0d shown at %0.1f ns matches no window", $signed(word.value), word.rise_time));
          void'(lens_words.pop_front());
          continue;
        end
        if (word.rise_time < lens_expected[0].burst.start_time) begin
          fail($sformatf("lens word %0d shown at %0.1f ns before any window that could form it",
                         $signed(word.value), word.rise_time));
          void'(lens_words.pop_front());
          continue;
        end
        foreach (lens_expected[i])
          if (found < 0 && word.rise_time >= lens_expected[i].burst.start_time &&
              (!lens_expected[i].value_known || (word.value inside {lens_expected[i].values})))
            found = i;
        if (found < 0) begin
          fail($sformatf("lens word %0d shown at %0.1f ns, expected %s from burst %0d",
                         $signed(word.value), word.rise_time, list_values(lens_expected[0].values),
                         lens_expected[0].burst.number));
          void'(lens_words.pop_front());
          continue;
        end

        // Earlier words may only be missing when they were replaced, dropped by a reset or in doubt
        for (int i = 0; i < found; i++) begin
          lens_expectation_t skipped = lens_expected.pop_front();
          if (!skipped.burst.lens_optional && !skipped.burst.lens_replaceable && skipped.sent != MAYBE)
            fail($sformatf("focus word %s of burst %0d never reached the lens port", list_values(skipped.values),
                           skipped.burst.number));
        end
        begin
          lens_expectation_t expectation = lens_expected.pop_front();
          int cycles = int'($ceil((word.rise_time - expectation.burst.last_pixel_time) / core_period));
          expectation.burst.loop_cycles = cycles;
          if (expectation.burst.loop_checked && lens_free_time <= expectation.burst.start_time) begin
            loop_count++;
            if (cycles > loop_worst)
              loop_worst = cycles;
            if (cycles > loop_limit)
              fail($sformatf("burst %0d: focus word at the lens port %0d cycles after the last pixel, limit %0d",
                             expectation.burst.number, cycles, loop_limit));
          end
          lens_matched++;
          void'(lens_words.pop_front());
        end
      end
    endfunction

    function void lens_free(real fall_time);
      lens_free_time = fall_time;
    endfunction

    // Check a read-back packet
    function void readback_packet(bit [31:0] words [2]);
      int space = int'(words[0][27:26]);
      int address = int'(words[0][25:18]);
      read_expectation_t expectation;
      readbacks++;
      last_readback = words[1];
      readback_log.push_back('{space, address, words[1]});
      while (reads.size() != 0 && reads[0].may_drop &&
             (reads[0].space != space || reads[0].address != address)) begin
        read_expectation_t skipped = reads.pop_front();
        if (!skipped.reset_doubt)
          read_drops_low++;
      end
      if (reads.size() == 0) begin
        fail($sformatf("read-back of space %0d address %h that was not requested", space, address));
        return;
      end
      expectation = reads.pop_front();
      if (expectation.space != space || expectation.address != address) begin
        fail($sformatf("read-back of space %0d address %h, expected space %0d address %h",
                       space, address, expectation.space, expectation.address));
        return;
      end
      check_read(expectation, words[1]);
    endfunction

    function void check_read(read_expectation_t expectation, bit [31:0] data);
      string where = $sformatf("read-back of space %0d address %h", expectation.space, expectation.address);
      if (expectation.space == 3) begin
        if (data != 0)
          fail($sformatf("%s: %h, expected zero", where, data));
        return;
      end
      if (expectation.space == 2)
        return;
      if (expectation.space == 1) begin
        bit [31:0] options [$] = calibration[expectation.address % 32].options;
        if (options.size() == 0)
          return;
        if (!(data inside {options}))
          fail($sformatf("%s: %h, calibration options %p", where, data, options));
        else if (calibration_reset_doubt[expectation.address % 32]) begin
          calibration[expectation.address % 32].options = {data};
          calibration_reset_doubt[expectation.address % 32] = 0;
        end else if (options.size() > 1) begin
          if (data != options[options.size() - 1])
            config_drops_low++;
          config_drops_high -= options.size() - 1;
          calibration[expectation.address % 32].options = {data};
        end
        return;
      end
      check_register(expectation, data, where);
    endfunction

    function void check_register(read_expectation_t expectation, bit [31:0] data, string where);
      int low;
      int high;
      int lost_high;
      case (expectation.address)
        REG_CONTROL: begin
          check_control(data, where);
          return;
        end
        REG_STATUS: begin
          check_status(expectation, data, where);
          return;
        end
        REG_FIFO_DROPS: begin
          if (data[31:8] != 0 || data[7:0] < fifo_drops_low || data[7:0] > fifo_drops_high)
            fail($sformatf("%s: FIFO_DROPS %0d, expected %0d to %0d", where, data, fifo_drops_low,
                           fifo_drops_high));
          return;
        end
        REG_GAPS: begin
          low = writer.gaps_low;
          high = writer.gaps_high;
        end
        REG_OVERRUNS: begin
          low = overruns_low;
          high = overruns_high;
        end
        REG_RESULT_DROPS: begin
          lost_high = 0;
          foreach (bursts[i])
            if (!bursts[i].finalized)
              lost_high += BEAMLETS - bursts[i].received_count;
          low = results_lost;
          high = results_lost + lost_high;
        end
        REG_READ_DROPS: begin
          low = read_drops_low;
          high = read_drops_low;
          foreach (reads[i])
            if (reads[i].may_drop && !reads[i].reset_doubt)
              high++;
        end
        REG_FOCUS_SKIPS: begin
          low = focus_skips_low;
          high = focus_skips_high;
        end
        REG_CONFIG_DROPS: begin
          low = config_drops_low;
          high = config_drops_low + config_drops_high;
        end
        REG_PASS_CYCLES: begin
          low = pass_done ? PASS_CYCLES : 0;
          high = pass_done ? PASS_CYCLES : 0;
          if (!expectation.quiet && bursts_started != 0) begin
            low = 0;
            high = PASS_CYCLES;
          end
        end
        default: begin
          low = 0;
          high = 0;
        end
      endcase
      if (high > 65535)
        high = 65535;
      if (low > 65535)
        low = 65535;
      if (data > high || data < low)
        fail($sformatf("%s: %0d, expected %0d to %0d", where, data, low, high));
    endfunction

    // Take CONTROL as written, or as an earlier write left it where a later one may be lost, and
    // settle the doubt with the value read
    function void check_control(bit [31:0] data, string where);
      int found = -1;
      if (data == (control & CONTROL_BITS)) begin
        control_doubt = {};
        return;
      end
      for (int i = control_doubt.size() - 1; i >= 0 && found < 0; i--)
        if (data == (control_doubt[i] & CONTROL_BITS))
          found = i;
      if (found < 0) begin
        string earlier = "";
        foreach (control_doubt[i])
          earlier = {earlier, $sformatf(" or %h", control_doubt[i] & CONTROL_BITS)};
        fail($sformatf("%s: CONTROL %h, expected %h%s (written %h)", where, data, control & CONTROL_BITS, earlier,
                       control));
        return;
      end
      control = control_doubt[found];
      if (found == 0)
        restart_pending = restart_before_doubt;
      control_doubt = {};
    endfunction

    function void check_status(read_expectation_t expectation, bit [31:0] data, string where);
      if (expectation.status_known != MAYBE && data[0] != (expectation.status_known == YES))
        fail($sformatf("%s: phase known %0d, expected %0d", where, data[0], expectation.status_known));
      if (expectation.status_known == YES && expectation.status_half != MAYBE &&
          data[1] != expectation.status_half)
        fail($sformatf("%s: half %0d, expected %0d", where, data[1], expectation.status_half));
      if (expectation.status_known == YES && expectation.status_sign != MAYBE &&
          data[2] != expectation.status_sign)
        fail($sformatf("%s: sign in use %0d, expected %0d", where, data[2], expectation.status_sign));
      if (!expectation.quiet)
        return;
      if (data[3])
        fail($sformatf("%s: burst running while the bench is idle", where));
      if (data[10:4] != bursts_started % 128)
        fail($sformatf("%s: burst count %0d, expected %0d", where, data[10:4], bursts_started % 128));
      if (!restart_pending && restart_open_burst == null && !lens_fall_before(expectation.request_time) &&
          data[17:11] != window_index)
        fail($sformatf("%s: period index %0d, expected %0d", where, data[17:11], window_index));
      if (data[31:18] != 0)
        fail($sformatf("%s: bits 31:18 are %h", where, data[31:18]));
    endfunction

    // Check that nothing is still owed
    function void final_check();
      if (held_pending)
        fail($sformatf("held burst request of %0.1f ns never started", held_request_time));
      foreach (bursts[i])
        if (!bursts[i].finalized)
          finalize(bursts[i]);
      match_lens();
      foreach (lens_words[i])
        fail($sformatf("lens word %0d shown at %0.1f ns matches no window", $signed(lens_words[i].value),
                       lens_words[i].rise_time));
      foreach (lens_expected[i])
        if (!lens_expected[i].burst.lens_optional && lens_expected[i].sent == YES)
          fail($sformatf("focus word of burst %0d never reached the lens port", lens_expected[i].burst.number));
      foreach (reads[i])
        if (!reads[i].may_drop)
          fail($sformatf("read request of space %0d address %h got no read-back", reads[i].space,
                         reads[i].address));
    endfunction
  endclass

  // Shallow peaks at chosen lags
  // With D = 2b - a - e at most 63 and |f| from 32 to 64, a change of one unit in a, b or e moves
  // the fraction. An edge peak exceeds its neighbour by at most two, and a change of two in either
  // sum moves the peak.
  localparam int SHALLOW_DENOMINATOR = 63;
  localparam int SHALLOW_FRACTION_LOW = 32;
  localparam int SHALLOW_FRACTION_HIGH = 64;
  localparam int EDGE_MARGIN = 2;
  localparam int CASE_TRIES = 5000;

  class lag_case_maker;
    random_source rng;
    int           tries;

    function new(random_source source);
      rng = source;
      tries = 0;
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * real'(rng.below(1001)) / 1000.0;
    endfunction

    function real bump(real height, real width, real offset);
      real scaled = offset / width;
      if (scaled <= -1.0 || scaled >= 1.0)
        return 0.0;
      return height * (1.0 - scaled * scaled) * (1.0 - scaled * scaled);
    endfunction

    // Put one low bump in each row on a flat level, the live copy moved by shift pixels. Both
    // copies of every bump lie wholly inside the row.
    function void bump_pair(real shift, output strip_t reference_bytes, output strip_t live_bytes);
      int level = rng.range(40, 200);
      for (int r = 0; r < ROWS; r++) begin
        real height = uniform(3.0, 8.0);
        real width = uniform(4.0, 8.0);
        real low;
        real high;
        real centre;
        if (rng.chance(50))
          height = -height;
        low = width + 1.0 + ((shift > 0.0) ? shift : 0.0);
        high = real'(ROW_PIXELS - 1) - width - 1.0 + ((shift < 0.0) ? shift : 0.0);
        centre = uniform(low, high);
        for (int x = 0; x < ROW_PIXELS; x++) begin
          reference_bytes[byte_offset(r, x) +: 8] = 8'(level + int'(bump(height, width, real'(x) - centre)));
          live_bytes[byte_offset(r, x) +: 8] = 8'(level + int'(bump(height, width, real'(x) - centre + shift)));
        end
      end
    endfunction

    // Take a case whose peak is at the index, shallow, with a fraction of the given sign
    function bit accepted(shift_result_t result, int peak, int sign);
      longint denominator;
      longint margin;
      int size;
      if (result.peak != peak)
        return 0;
      if (result.on_edge) begin
        margin = result.sums[peak] - result.sums[(peak == 0) ? 1 : LAGS - 2];
        return margin <= EDGE_MARGIN;
      end
      if (result.flat)
        return 0;
      denominator = 2 * result.sums[peak] - result.sums[peak - 1] - result.sums[peak + 1];
      size = (result.fraction < 0) ? -result.fraction : result.fraction;
      return denominator <= SHALLOW_DENOMINATOR && size >= SHALLOW_FRACTION_LOW && size <= SHALLOW_FRACTION_HIGH &&
             ((result.fraction < 0) == (sign < 0));
    endfunction

    // Draw strips until the model accepts them. An edge case is moved 0.35 to 0.5 pixel from the
    // edge lag toward its neighbour, where the two sums nearly tie.
    function bit make(int peak, int sign, output strip_t reference_bytes, output strip_t live_bytes,
                      output shift_result_t result);
      for (int attempt = 0; attempt < CASE_TRIES; attempt++) begin
        real shift;
        tries++;
        if (peak == 0)
          shift = -8.0 + uniform(0.35, 0.5);
        else if (peak == LAGS - 1)
          shift = 7.0 - uniform(0.35, 0.5);
        else
          shift = real'(peak - 8) + real'(sign) * uniform(0.15, 0.4);
        bump_pair(shift, reference_bytes, live_bytes);
        result = measure_shift(reference_bytes, live_bytes);
        if (accepted(result, peak, sign))
          return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
