// Wobble detector top-level testbench

`timescale 1ns/1ps

module wobble_detector_tb;
  import wobble_model_pkg::*;
  import wobble_bench_pkg::*;

  localparam real PIX_PERIOD = 10.0;
  localparam real LENS_PERIOD = 20.0;
  localparam real FEED_LAG = 1000.0;
  localparam real WATCHDOG_NS = 1_500_000.0;
  localparam int PHASE_A = 0;
  localparam int PHASE_B = 1;

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 6.45;
  real         core_stretch = 1.0;
  real         core_offset = 0.0;
  real         pix_offset = 0.0;
  real         lens_offset = 0.0;
  bit          settings_ready = 0;
  bit          resets_applied = 0;
  bit          core_stopped = 0;
  bit          pix_stopped = 0;

  random_source       rng;
  detector_scoreboard scoreboard;

  // Ports
  logic         core_clk = 0;
  logic         pix_clk = 0;
  logic         lens_clk = 0;
  logic         scan_clk = 0;
  logic         core_rst_n = 1;
  logic         pix_rst_n = 1;
  logic         lens_rst_n = 1;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [127:0] fe_pixel = 0;
  logic [15:0]  fe_marker = 0;
  wire  [127:0] acq_pixel;
  wire  [15:0]  acq_marker;
  wire  [31:0]  res_data;
  wire          res_valid;
  wire          res_last;
  logic         res_ready = 0;
  wire  [23:0]  lens_focus;
  wire          lens_valid;
  logic         lens_ack = 0;
  logic [1:0]   lens_phase = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  wobble_detector dut (
    .core_clk   (core_clk),
    .pix_clk    (pix_clk),
    .lens_clk   (lens_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .pix_rst_n  (pix_rst_n),
    .lens_rst_n (lens_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fe_pixel   (fe_pixel),
    .fe_marker  (fe_marker),
    .acq_pixel  (acq_pixel),
    .acq_marker (acq_marker),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .lens_focus (lens_focus),
    .lens_valid (lens_valid),
    .lens_ack   (lens_ack),
    .lens_phase (lens_phase),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Print progress
  function automatic void note(string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Read the settings and draw the clock phases
  initial begin : settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.45;
    rng = new(seed);
    scoreboard = new(core_period);
    stimulus = new(rng);
    core_offset = real'(rng.below(1000)) * core_period / 1000.0;
    pix_offset = real'(rng.below(1000)) * PIX_PERIOD / 1000.0;
    lens_offset = real'(rng.below(1000)) * LENS_PERIOD / 1000.0;
    $display("BENCH %s seed %0d: core_clk %0.3f ns, phases core %0.3f pix %0.3f lens %0.3f ns",
             test_name, seed, core_period, core_offset, pix_offset, lens_offset);
    settings_ready = 1;
  end

  // Generate the clocks
  // Hold every clock low until the power-up reset is applied. A phase drawn below the reset time
  // would otherwise clock the power-up contents, which the RTL assertions reject.
  initial begin : core_clock
    wait (settings_ready && resets_applied);
    #(core_offset);
    forever begin
      wait (!core_stopped);
      core_clk = 1;
      #(core_period * core_stretch / 2.0);
      core_clk = 0;
      #(core_period * core_stretch / 2.0);
    end
  end

  initial begin : pix_clock
    wait (settings_ready && resets_applied);
    #(pix_offset);
    forever begin
      wait (!pix_stopped);
      pix_clk = 1;
      #(PIX_PERIOD / 2.0);
      pix_clk = 0;
      #(PIX_PERIOD / 2.0);
    end
  end

  initial begin : lens_clock
    wait (settings_ready && resets_applied);
    #(lens_offset);
    forever begin
      lens_clk = 1;
      #(LENS_PERIOD / 2.0);
      lens_clk = 0;
      #(LENS_PERIOD / 2.0);
    end
  end

  // Stop a run that hangs
  initial begin : watchdog
    wait (settings_ready);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %s did not finish within %0.0f us", test_name, WATCHDOG_NS / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

  // Domain edges since each reset port rose
  longint core_cycle = 0;
  real    core_rise_time = 0.0;
  int     core_edges = 0;
  int     pix_edges = 0;
  int     lens_edges = 0;
  bit     core_wake_pending = 0;
  int     core_wake_count = 3;

  // Reset requests, applied at the falling edge of the domain's own clock
  bit core_assert_request = 0;
  bit core_release_request = 0;
  bit pix_assert_request = 0;
  bit pix_release_request = 0;
  bit lens_assert_request = 0;
  bit lens_release_request = 0;
  int lens_pulse_request = 0;

  // Where words were lost to a reset
  typedef struct {
    real assert_time;
    real store_from;
  } core_gap_t;

  core_gap_t core_gaps [$];
  real       pix_reset_times [$];

  // Phase marker as the core will see it
  typedef struct {
    real at;
    int  half;
    int  sign;
    int  known;
  } phase_event_t;

  phase_event_t phase_events [$];
  bit           phase_request = 0;
  bit [1:0]     phase_request_value = 0;
  bit           phase_record = 0;
  bit           lens_first_armed = 0;
  bit [1:0]     lens_first_value = 0;

  // Drive every reset port low once after time zero, because a flop with an asynchronous
  // reset acts only on its edge
  initial begin : power_up_reset
    core_gap_t gap;
    #(0.2);
    core_rst_n = 0;
    pix_rst_n = 0;
    lens_rst_n = 0;
    gap.assert_time = $realtime;
    gap.store_from = 1.0e30;
    core_gaps.push_back(gap);
    resets_applied = 1;
  end

  // Feed the model a fixed lag behind the ports, so that every reset and marker change near a
  // word is known when the word is judged
  typedef struct {
    real       time_pin;
    bus_word_t word;
  } fed_word_t;

  localparam int EVENT_PIX = 0;
  localparam int EVENT_CORE = 1;
  localparam int EVENT_LENS = 2;

  typedef struct {
    real at;
    int  kind;
  } reset_event_t;

  typedef struct {
    real       at;
    int        kind;
    bit [31:0] words [3];
    longint    cycle;
  } arrival_t;

  fed_word_t    fed_words [$];
  reset_event_t reset_events [$];
  arrival_t     arrivals [$];

  function automatic void reset_event(int kind);
    reset_event_t event_in;
    event_in.at = $realtime;
    event_in.kind = kind;
    reset_events.push_back(event_in);
  endfunction

  function automatic void phase_event(real at, int half, int sign, int known);
    phase_event_t event_in;
    event_in.at = at;
    event_in.half = half;
    event_in.sign = sign;
    event_in.known = known;
    for (int i = phase_events.size(); i >= 0; i--)
      if (i == 0 || phase_events[i - 1].at <= at) begin
        phase_events.insert(i, event_in);
        break;
      end
  endfunction

  // Marker at a word: events well before it apply, events near it leave the field open. A word
  // reaches the writer at most 150 ns after the pins, a marker the core at least 5 ns after its edge.
  task automatic phase_at(input real time_pin, output int half, output int sign, output int known);
    half = MAYBE;
    sign = MAYBE;
    known = NO;
    foreach (phase_events[i]) begin
      phase_event_t event_in = phase_events[i];
      if (event_in.at > time_pin + 150.0)
        continue;
      if (event_in.at < time_pin - 100.0) begin
        if (event_in.half >= 0)
          half = event_in.half;
        if (event_in.sign >= 0)
          sign = event_in.sign;
        known = event_in.known;
      end else begin
        if (event_in.half >= 0 && event_in.half != half)
          half = MAYBE;
        if (event_in.sign >= 0 && event_in.sign != sign)
          sign = MAYBE;
        if (event_in.known != known)
          known = MAYBE;
      end
    end
  endtask

  // Classify whether a word at the pins reached the core
  function automatic int stored_class(real time_pin);
    int result = YES;
    foreach (core_gaps[i]) begin
      real start = core_gaps[i].assert_time;
      if (time_pin >= start - 15.0 && time_pin < core_gaps[i].store_from)
        return NO;
      if (time_pin >= start - 250.0 && time_pin < start - 15.0)
        result = MAYBE;
    end
    // A word for either of the two pixel edges before pix_rst_n falls may still be stored, and a
    // word still in the FIFO as the reset reaches the core is taken or dropped. Later words are
    // never fed. With core_clk stopped the FIFO keeps its words until the core runs again, so every
    // word stored in the stop before the fall is in doubt.
    foreach (pix_reset_times[i]) begin
      real start = pix_reset_times[i];
      if (time_pin >= start - 250.0 && time_pin < start)
        result = MAYBE;
      foreach (scoreboard.slow_windows[j])
        if (scoreboard.slow_windows[j].stopped && time_pin >= scoreboard.slow_windows[j].start_time &&
            time_pin < start && start <= scoreboard.slow_windows[j].end_time)
          result = MAYBE;
    end
    return result;
  endfunction

  // Tell whether a word was presented for one of the two pixel edges before pix_rst_n fell, which
  // the reset may take from the tap before the FIFO stores or drops it
  function automatic bit cut_by_pixel_reset(real time_pin);
    foreach (pix_reset_times[i])
      if (time_pin >= pix_reset_times[i] - 2.0 * PIX_PERIOD && time_pin < pix_reset_times[i])
        return 1;
    return 0;
  endfunction

  task automatic process_feed(real limit);
    forever begin
      real word_time = fed_words.size() ? fed_words[0].time_pin : 1.0e30;
      real reset_time = reset_events.size() ? reset_events[0].at : 1.0e30;
      real arrival_time = arrivals.size() ? arrivals[0].at : 1.0e30;
      // Take link words stamped with a reset's own time first, since they crossed the edge before it
      if (reset_time < limit && reset_time <= word_time && reset_time < arrival_time) begin
        reset_event_t event_in = reset_events.pop_front();
        if (event_in.kind == EVENT_PIX)
          scoreboard.reset_pixel(event_in.at);
        else if (event_in.kind == EVENT_CORE)
          scoreboard.reset_core(event_in.at);
        else
          scoreboard.reset_lens();
      end else if (word_time < limit && word_time <= arrival_time) begin
        fed_word_t fed = fed_words.pop_front();
        int half;
        int sign;
        int known;
        phase_at(fed.time_pin, half, sign, known);
        scoreboard.bus_word(fed.time_pin, fed.word.pixel, fed.word.marker, fed.word.tag,
                    stored_class(fed.time_pin), cut_by_pixel_reset(fed.time_pin), half, sign, known);
      end else if (arrival_time < limit) begin
        arrival_t arrival = arrivals.pop_front();
        if (arrival.kind == 1)
          scoreboard.result_packet(arrival.words, arrival.cycle);
        else if (arrival.kind == 2)
          scoreboard.focus_packet('{arrival.words[0], arrival.words[1]});
        else if (arrival.kind == 3)
          scoreboard.readback_packet('{arrival.words[0], arrival.words[1]});
        else if (arrival.kind == 4)
          scoreboard.lens_shown(arrival.words[0][23:0], arrival.at);
        else
          scoreboard.lens_free(arrival.at);
      end else begin
        break;
      end
    end
  endtask

  initial begin : feed
    wait (settings_ready);
    forever begin
      #(100.0);
      process_feed($realtime - FEED_LAG);
    end
  end

  // Core domain
  int  ready_policy = 0;
  bit  link_checks = 0;
  bit  previous_valid = 0;
  bit  previous_ready = 0;
  bit  previous_last = 0;
  bit [31:0] previous_data = 0;
  bit [31:0] packet_words [$];
  int  packet_length = 0;
  longint packet_cycle = 0;

  typedef struct {
    int     kind;
    real    at;
    longint cycle;
  } packet_log_t;

  packet_log_t packet_log [$];

  // Count core_clk edges since core_rst_n last fell. The core takes the reset at the second edge
  // and the link's port registers clear at the third, which may still pass the word they hold.
  int  core_fall_edges = 0;
  bit  core_reset_owed = 0;
  bit  valid_at_edge = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_rise_time = $realtime;
    valid_at_edge = res_valid;
    if (!core_rst_n)
      core_edges = 0;
    else
      core_edges++;
    if (core_fall_edges < 3)
      core_fall_edges++;
    if (core_rst_n && core_edges == 16) begin
      core_wake_pending = 1;
      core_wake_count = 0;
      phase_event($realtime + 100.0, lens_phase[0], lens_phase[1], YES);
    end
  end

  function automatic void link_word(bit [31:0] data, bit last, longint cycle);
    arrival_t arrival;
    packet_log_t entry;
    if (packet_words.size() == 0) begin
      int kind = int'(data[31:28]);
      packet_length = (kind == 1) ? 3 : (kind == 2 || kind == 3) ? 2 : 0;
      packet_cycle = cycle;
      if (packet_length == 0) begin
        fail($sformatf("link word %h starts a packet of unknown type %0d", data, kind));
        packet_length = 1;
      end
    end
    packet_words.push_back(data);
    if (last != (packet_words.size() == packet_length)) begin
      fail($sformatf("res_last %0d on word %0d of a %0d-word packet (type %0d)", last,
                     packet_words.size() - 1, packet_length, packet_words[0][31:28]));
      if (last)
        packet_words = {};
      return;
    end
    if (!last)
      return;
    arrival.at = $realtime;
    arrival.kind = int'(packet_words[0][31:28]);
    arrival.cycle = packet_cycle;
    arrival.words[0] = packet_words[0];
    arrival.words[1] = packet_words[1];
    arrival.words[2] = (packet_words.size() > 2) ? packet_words[2] : 32'h0;
    arrivals.push_back(arrival);
    entry.kind = arrival.kind;
    entry.at = $realtime;
    entry.cycle = packet_cycle;
    packet_log.push_back(entry);
    packet_words = {};
  endfunction

  always @(negedge core_clk) begin
    bit port_cleared;

    // Frame the word taken at the edge just passed, which up to the third edge after a fall of
    // core_rst_n still comes from the port registers
    if (link_checks && previous_valid && previous_ready && valid_at_edge)
      link_word(previous_data, previous_last, core_cycle);

    // Hold res_valid low from the third edge after the fall until the core leaves reset, and lose
    // the packet that the reset cut short
    port_cleared = core_fall_edges >= 3 && (!core_rst_n || core_edges <= 16);
    if (port_cleared) begin
      if (link_checks)
        assert (res_valid === 1'b0)
          else fail("res_valid high from the third core_clk edge after core_rst_n fell, in the core reset");
      packet_words = {};
      previous_valid = 0;
    end else if (link_checks) begin
      assert (!$isunknown({res_valid, res_last}) && !(res_valid && $isunknown(res_data)))
        else fail("res_valid, res_last or res_data unknown");
      if (previous_valid && !(previous_ready && valid_at_edge))
        assert (res_valid && res_data == previous_data && res_last == previous_last)
          else fail($sformatf("link word %h (last %0d) changed or withdrawn before it was taken", previous_data,
                              previous_last));
      previous_valid = res_valid;
      previous_data = res_data;
      previous_last = res_last;
    end

    // Give the model the reset after the last word that the link could pass before it
    if (core_reset_owed && core_fall_edges >= 3) begin
      reset_event(EVENT_CORE);
      core_reset_owed = 0;
    end

    // Apply core reset requests
    if (core_assert_request) begin
      core_rst_n = 0;
      core_assert_request = 0;
      begin
        core_gap_t gap;
        gap.assert_time = $realtime;
        gap.store_from = 1.0e30;
        core_gaps.push_back(gap);
      end
      core_reset_owed = 1;
      core_fall_edges = 0;
      phase_event($realtime, MAYBE, MAYBE, NO);
      core_wake_pending = 0;
      core_wake_count = 3;
    end else if (core_release_request) begin
      core_rst_n = 1;
      core_release_request = 0;
    end

    // Drive res_ready for the next edge
    case (ready_policy)
      0: res_ready = 1;
      1: res_ready = rng.chance(70);
      default: res_ready = 0;
    endcase
    previous_ready = res_ready;
  end

  // Pixel domain
  bus_word_t  bus_queue [$];
  bit [127:0] sent_pixel [2];
  bit [15:0]  sent_marker [2];
  bit [1:0]   take_history = 0;
  bit [1:0]   pass_history = 0;
  int         pix_fall_edges = 3;
  bit         pass_checks = 0;
  int         current_tag = 0;
  bit         pix_first_armed = 0;
  bus_word_t  pix_first_word;
  bit         core_first_armed = 0;
  bus_word_t  core_first_word;
  real        first_access_time = 0.0;
  real        mark_times [int];

  // Note a fall of pix_rst_n. The model places the words stored in a stop of core_clk against
  // the fall only if it comes within its feed lag of the stop.
  function automatic void pix_fall_noted();
    pix_fall_edges = 0;
    pix_reset_times.push_back($realtime);
    reset_event(EVENT_PIX);
    foreach (scoreboard.slow_windows[i])
      if (scoreboard.slow_windows[i].stopped && scoreboard.slow_windows[i].start_time <= $realtime &&
          scoreboard.slow_windows[i].end_time > $realtime &&
          $realtime - scoreboard.slow_windows[i].start_time > FEED_LAG - 150.0)
        fail($sformatf("bench: pixel reset at %0.1f ns, %0.0f ns into a stop of core_clk, too late for the model",
                       $realtime, $realtime - scoreboard.slow_windows[i].start_time));
  endfunction

  always @(posedge pix_clk) begin
    bit takes;
    fed_word_t fed;
    if (!pix_rst_n)
      pix_edges = 0;
    else
      pix_edges++;
    takes = pix_rst_n && pix_edges >= 5;
    take_history = {take_history[0], takes};

    // Keep the port registers passing words for two edges after pix_rst_n falls, because the
    // domain takes the reset at the second edge and clears them at the third. With pix_clk stopped
    // at the fall these are the first edges after it runs again, whether or not the port has risen.
    if (pix_fall_edges < 3)
      pix_fall_edges++;
    pass_history = {pass_history[0], takes || (pix_fall_edges <= 2 && pass_history[0])};

    // Note the third pixel edge after the core leaves reset, the first one stored
    if (core_wake_pending) begin
      core_wake_count++;
      if (core_wake_count == 3) begin
        core_gaps[core_gaps.size() - 1].store_from = $realtime;
        core_wake_pending = 0;
      end
    end

    if (takes) begin
      fed.time_pin = $realtime;
      fed.word.pixel = fe_pixel;
      fed.word.marker = fe_marker;
      fed.word.tag = current_tag;
      fed.word.action = 0;
      fed.word.argument = 0;
      fed_words.push_back(fed);
    end
  end

  task automatic word_action(bus_word_t word);
    case (word.action)
      ACTION_PHASE: begin
        phase_request_value = word.argument;
        phase_request = 1;
      end
      ACTION_LENS_RESET:
        lens_pulse_request = word.argument;
      ACTION_SLOW_CORE: begin
        slow_window_t window;
        window.start_time = $realtime + PIX_PERIOD / 2.0;
        window.end_time = 1.0e30;
        window.factor = real'(word.argument) / 10.0;
        window.stopped = 0;
        window.entries = 0;
        scoreboard.slow_windows.push_back(window);
        core_stretch = window.factor;
      end
      ACTION_NORMAL_CORE: begin
        scoreboard.slow_windows[scoreboard.slow_windows.size() - 1].end_time = $realtime + PIX_PERIOD / 2.0;
        core_stretch = 1.0;
      end
      ACTION_STOP_CORE: begin
        slow_window_t window;
        window.start_time = $realtime + PIX_PERIOD / 2.0;
        window.end_time = 1.0e30;
        window.factor = 0.0;
        window.stopped = 1;
        window.entries = 0;
        scoreboard.slow_windows.push_back(window);
        core_stopped = 1;
      end
      ACTION_START_CORE: begin
        scoreboard.slow_windows[scoreboard.slow_windows.size() - 1].end_time = $realtime + PIX_PERIOD / 2.0;
        core_stopped = 0;
      end
      ACTION_MARK_TIME:
        mark_times[word.argument] = $realtime + PIX_PERIOD / 2.0;
      default: ;
    endcase
  endtask

  always @(negedge pix_clk) begin
    bus_word_t word;
    bit [127:0] expected_pixel;
    bit [15:0] expected_marker;

    // Check the pass-through
    if (pass_checks) begin
      if (pass_history == 2'b11) begin
        expected_pixel = sent_pixel[1];
        expected_marker = sent_marker[1];
      end else begin
        expected_pixel = 0;
        expected_marker = 0;
      end
      assert (acq_pixel === expected_pixel && acq_marker === expected_marker)
        else fail($sformatf("acq_marker %h acq_pixel %h, expected %h %h", acq_marker, acq_pixel,
                            expected_marker, expected_pixel));
      assert (!$isunknown(scan_out))
        else fail($sformatf("scan_out %h unknown in functional mode", scan_out));
    end

    if (pix_assert_request) begin
      pix_rst_n = 0;
      pix_assert_request = 0;
      pix_fall_noted();
    end else if (pix_release_request) begin
      pix_rst_n = 1;
      pix_release_request = 0;
    end

    // Drive the next word
    if (pix_first_armed && pix_rst_n && pix_edges == 4) begin
      word = pix_first_word;
      pix_first_armed = 0;
      first_access_time = $realtime + PIX_PERIOD / 2.0;
    end else if (core_first_armed && core_wake_count == 2) begin
      word = core_first_word;
      core_first_armed = 0;
      first_access_time = $realtime + PIX_PERIOD / 2.0;
    end else if (bus_queue.size() != 0) begin
      word = bus_queue.pop_front();
    end else begin
      word = idle_word(rng);
    end
    fe_pixel = word.pixel;
    fe_marker = word.marker;
    current_tag = word.tag;
    word_action(word);
    sent_pixel[1] = sent_pixel[0];
    sent_marker[1] = sent_marker[0];
    sent_pixel[0] = word.pixel;
    sent_marker[0] = word.marker;
  end

  // Lens domain
  int        ack_policy = 0;
  int        ack_wait = 0;
  bit        lens_checks = 0;
  bit        lens_previous_valid = 0;
  bit        lens_previous_ack = 0;
  bit [23:0] lens_previous_focus = 0;
  int        lens_acked_cycles = 0;
  bit        lens_seen_word = 0;
  int        lens_rises = 0;

  // Lens edges since lens_rst_n last fell, counted from the first edge after the fall. The domain
  // takes the reset at the second and lens_valid clears at the third, so the handshake goes on
  // until then.
  int  lens_fall_edges = 3;
  real lens_fall_time = -1.0;

  function automatic void lens_fall_noted();
    lens_fall_edges = 0;
    lens_fall_time = $realtime;
    reset_event(EVENT_LENS);
    phase_event($realtime, -1, -1, NO);
    scoreboard.lens_reset_falls.push_back($realtime);
  endfunction

  always @(posedge lens_clk) begin
    if (!lens_rst_n)
      lens_edges = 0;
    else
      lens_edges++;
    if (lens_fall_edges < 3 && $realtime > lens_fall_time)
      lens_fall_edges++;
    if (phase_record && lens_rst_n && lens_edges >= 4) begin
      phase_event($realtime, lens_phase[0], lens_phase[1], YES);
    end
    phase_record = 0;
  end

  function automatic void lens_fall();
    arrival_t arrival;
    arrival.at = $realtime - LENS_PERIOD / 2.0;
    arrival.kind = 5;
    arrival.words[0] = 0;
    arrival.cycle = core_cycle;
    arrivals.push_back(arrival);
  endfunction

  always @(negedge lens_clk) begin
    bit port_cleared;

    // Check the focus handshake, with lens_valid held low from the third edge after lens_rst_n fell
    // until the domain leaves reset
    port_cleared = lens_fall_edges >= 3 && (!lens_rst_n || lens_edges <= 3);
    if (port_cleared) begin
      if (lens_checks)
        assert (lens_valid === 1'b0)
          else fail("lens_valid high from the third lens_clk edge after lens_rst_n fell, in the lens reset");
      if (lens_previous_valid)
        lens_fall();
      lens_previous_valid = 0;
      lens_acked_cycles = 0;
    end else if (lens_checks) begin
      assert (!$isunknown(lens_valid) && !(lens_valid && $isunknown(lens_focus)))
        else fail("lens_valid or lens_focus unknown");
      if (lens_previous_valid && !lens_previous_ack && lens_acked_cycles == 0)
        assert (lens_valid && lens_focus == lens_previous_focus)
          else fail($sformatf("lens word %h changed or withdrawn before lens_ack", lens_previous_focus));
      if (lens_previous_valid && lens_previous_ack)
        lens_acked_cycles++;
      if (lens_acked_cycles > 0 && lens_valid) begin
        assert (lens_acked_cycles < 2 && lens_focus == lens_previous_focus)
          else fail("lens_valid still high two cycles after lens_ack was sampled");
      end
      if (!lens_valid)
        lens_acked_cycles = 0;
      if (lens_previous_valid && !lens_valid)
        lens_fall();
      if (lens_seen_word && !lens_previous_valid && !lens_valid)
        assert (lens_focus == lens_previous_focus)
          else fail($sformatf("lens_focus changed from %0d to %0d while lens_valid was low", $signed(lens_previous_focus),
                              $signed(lens_focus)));
      if (!lens_previous_valid && lens_valid) begin
        arrival_t arrival;
        arrival.at = $realtime - LENS_PERIOD / 2.0;
        arrival.kind = 4;
        arrival.words[0] = {8'h0, lens_focus};
        arrival.cycle = core_cycle;
        arrivals.push_back(arrival);
        lens_seen_word = 1;
        lens_rises++;
      end
      lens_previous_valid = lens_valid;
      lens_previous_focus = lens_focus;
    end

    // Apply lens reset requests
    if (lens_assert_request || lens_pulse_request != 0) begin
      if (lens_rst_n) begin
        lens_rst_n = 0;
        lens_fall_noted();
      end
      lens_assert_request = 0;
      if (lens_pulse_request > 0) begin
        lens_pulse_request--;
        if (lens_pulse_request == 0)
          lens_release_request = 1;
      end
    end else if (lens_release_request) begin
      lens_rst_n = 1;
      lens_release_request = 0;
      phase_event($realtime, -1, -1, MAYBE);
    end

    // Change half and sign on one edge. Only a change is recorded, since an unchanged value
    // sends no marker.
    if (lens_first_armed && lens_rst_n && lens_edges == 3) begin
      phase_record = (lens_phase != lens_first_value);
      lens_phase = lens_first_value;
      lens_first_armed = 0;
    end else if (phase_request) begin
      phase_record = (lens_phase != phase_request_value);
      lens_phase = phase_request_value;
      phase_request = 0;
    end

    // Drive the acknowledge, at random once the domain ignores it, from the third edge after the fall
    if (!lens_rst_n && lens_fall_edges >= 2) begin
      lens_ack = rng.chance(50);
    end else if (!lens_valid) begin
      lens_ack = 0;
      ack_wait = rng.below(3);
    end else if (ack_policy == 0 && !lens_ack) begin
      if (ack_wait == 0)
        lens_ack = 1;
      else
        ack_wait--;
    end
    lens_previous_ack = lens_ack && (lens_rst_n || lens_fall_edges < 2);
  end

  // Stop pix_clk low after a falling edge, and run it again from a rising edge
  task automatic stop_pix_clock();
    @(negedge pix_clk);
    pix_stopped = 1;
    pause(PIX_PERIOD);
  endtask

  task automatic start_pix_clock();
    pix_stopped = 0;
  endtask

  // Drop and raise pix_rst_n while pix_clk is stopped. The domain takes the reset at the second
  // edge after the clock runs again, so the edge counts start there.
  task automatic pix_reset_now();
    pix_rst_n = 0;
    pix_edges = 0;
    pix_fall_noted();
  endtask

  task automatic pix_release_now();
    pix_rst_n = 1;
  endtask

  // Drop lens_rst_n at once, at any time between lens_clk edges. The domain still takes the reset
  // at the second edge after the fall, and the release comes at a falling lens_clk edge.
  task automatic lens_reset_now();
    lens_rst_n = 0;
    lens_fall_noted();
  endtask

  // Stimulus helpers
  task automatic push(bus_word_t word);
    bus_queue.push_back(word);
  endtask

  task automatic push_idle(int count);
    repeat (count)
      push(idle_word(rng));
  endtask

  task automatic drain_bus();
    while (bus_queue.size() != 0)
      @(posedge pix_clk);
    @(posedge pix_clk);
    @(posedge pix_clk);
  endtask

  task automatic pause(real nanoseconds);
    #(nanoseconds);
  endtask

  task automatic set_phase(int half, int sign);
    phase_request_value = {sign[0], half[0]};
    phase_request = 1;
    wait (!phase_request);
    @(posedge lens_clk);
  endtask

  task automatic write_register(int address, bit [31:0] data);
    push(packet_word(rng, register_payload(address, data)));
    push_idle(2);
  endtask

  task automatic write_calibration(int beamlet, bit [31:0] data, int tag = TAG_NONE);
    bus_word_t word = packet_word(rng, calibration_payload(beamlet, data));
    word.tag = tag;
    push(word);
    push_idle(2);
  endtask

  task automatic request_read(int space, int address, int tag = TAG_NONE);
    bus_word_t word = packet_word(rng, read_payload(space, address));
    word.tag = tag;
    push(word);
    push_idle(1);
  endtask

  task automatic set_window(int row, int column);
    push(packet_word(rng, window_payload(row, column)));
    push_idle(1);
  endtask

  function automatic string register_name(int address);
    case (address)
      REG_STATUS:       return "STATUS";
      REG_FIFO_DROPS:   return "FIFO_DROPS";
      REG_GAPS:         return "GAPS";
      REG_OVERRUNS:     return "OVERRUNS";
      REG_RESULT_DROPS: return "RESULT_DROPS";
      REG_READ_DROPS:   return "READ_DROPS";
      REG_FOCUS_SKIPS:  return "FOCUS_SKIPS";
      REG_CONFIG_DROPS: return "CONFIG_DROPS";
      REG_PASS_CYCLES:  return "PASS_CYCLES";
      default:          return "register";
    endcase
  endfunction

  // Read a register while idle and wait for its check
  task automatic read_quiet(int space, int address);
    int started = scoreboard.readbacks;
    request_read(space, address, TAG_QUIET);
    drain_bus();
    wait_scoreboard();
    if (scoreboard.readbacks == started)
      fail($sformatf("no read-back for space %0d address %h", space, address));
    else if (space == 0 && address >= REG_STATUS && address <= REG_PASS_CYCLES)
      note($sformatf("%s reads %0d (%h)", register_name(address), scoreboard.last_readback, scoreboard.last_readback));
  endtask

  task automatic wait_scoreboard();
    pause(FEED_LAG + 600.0);
  endtask

  task automatic send_frame(frame_plan plan);
    foreach (plan.words[i])
      push(plan.words[i]);
    drain_bus();
  endtask

  // Write random gains, and weights for the given beamlets
  bit [31:0] calibration_words [BEAMLETS];

  task automatic write_all_calibration(int weighted_first, int weighted_count);
    for (int b = 0; b < BEAMLETS; b++) begin
      bit [15:0] gain = 16'(rng.range(2048, 8191));
      bit [15:0] weight = 0;
      if (rng.chance(25))
        gain = -gain;
      if (b >= weighted_first && b < weighted_first + weighted_count)
        weight = 16'(rng.range(1, 65535));
      calibration_words[b] = {weight, gain};
      write_calibration(b, calibration_words[b]);
    end
    drain_bus();
  endtask

  period_stimulus stimulus;

  function automatic frame_plan plan_of(int row, int column, int first, int count, bit live);
    return stimulus.plan(row, column, first, count, live);
  endfunction

  int current_sign = 0;

  // Wait for the model's burst and its results
  task automatic wait_results(int started_before, bit complete = 1);
    real deadline = $realtime + 16000.0;
    while (scoreboard.bursts_started <= started_before && $realtime < deadline)
      pause(200.0);
    if (scoreboard.bursts_started <= started_before) begin
      fail($sformatf("no burst started after burst %0d", started_before));
      return;
    end
    if (!complete) begin
      pause(real'(LOOP_LIMIT) * core_period);
      return;
    end
    while ($realtime < deadline &&
           !(scoreboard.latest_burst.received_count == BEAMLETS &&
             (scoreboard.latest_burst.focus_seen || !scoreboard.latest_burst.window_end)))
      pause(200.0);
    if (scoreboard.latest_burst.received_count != BEAMLETS)
      fail($sformatf("burst %0d: %0d of 32 result packets", scoreboard.latest_burst.number,
                     scoreboard.latest_burst.received_count));
    else if (scoreboard.latest_burst.window_end && !scoreboard.latest_burst.focus_seen)
      fail($sformatf("burst %0d: no focus packet", scoreboard.latest_burst.number));
    pause(600.0);
  endtask

  // Release every reset in a random order
  task automatic start_run();
    int order [3] = '{0, 1, 2};
    wait (settings_ready);
    scoreboard.verbose = $test$plusargs("verbose");

    // Start away from the first period's marker, so that a marker is sent for it
    lens_phase = 2'b11;
    repeat (4) @(posedge pix_clk);
    repeat (3) begin
      int first = rng.below(3);
      int second = rng.below(3);
      int keep = order[first];
      order[first] = order[second];
      order[second] = keep;
    end
    foreach (order[i]) begin
      case (order[i])
        0: begin
          core_release_request = 1;
          wait (!core_release_request);
        end
        1: begin
          pix_release_request = 1;
          wait (!pix_release_request);
        end
        default: begin
          lens_release_request = 1;
          wait (!lens_release_request);
        end
      endcase
      pause(real'(rng.range(0, 40)));
    end
    wait (core_edges >= 17 && pix_edges >= 5 && lens_edges >= 4);
    link_checks = 1;
    pass_checks = 1;
    lens_checks = 1;
    ready_policy = 0;
    note("out of reset");
    pause(1000.0);
  endtask

  task automatic finish_run();
    drain_bus();
    pause(2000.0);
    process_feed(1.0e30);
    scoreboard.final_check();
    if (error_count == 0) begin
      $display("[%9.3f us] %s: %0d bursts, %0d result packets, %0d focus words at the lens",
               $realtime / 1000.0, test_name, scoreboard.bursts_started, scoreboard.results_received, scoreboard.lens_matched);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  `include "wobble_scenarios.svh"

  initial begin : main
    wait (settings_ready);
    model_check::run();
    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "phase":        test_phase();
      "overlap":      test_overlap();
      "window":       test_window();
      "drops":        test_drops();
      "backpressure": test_backpressure();
      "invalid":      test_invalid();
      "edges":        test_edges();
      "held":         test_held();
      "lags":         test_lags();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    run_second_test();
    finish_run();
  end

endmodule
