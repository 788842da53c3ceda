// Correlator lane

module correlator_lane (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               word_valid,
  input  logic               word_is_reference,
  input  logic [63:0]        word_data,
  input  logic [7:0]         word_mean,
  input  logic               mac_enable,
  input  logic               mac_first,
  input  logic               mac_last,
  input  logic               row_start,
  output logic               result_valid,
  output logic [3:0]         peak_index,
  output logic signed [24:0] peak_left,
  output logic signed [24:0] peak_centre,
  output logic signed [24:0] peak_right
);

  localparam int LAGS = 16;
  localparam int ROW_PIXELS = 64;
  localparam int WORD_PIXELS = 8;
  localparam int LEAD = 8;
  localparam int WINDOW = LEAD + ROW_PIXELS;

  // Register the inputs
  logic        arrival_valid;
  logic        arrival_is_reference;
  logic [63:0] arrival_data;
  logic [7:0]  arrival_mean;
  logic        issue;
  logic        issue_first;
  logic        issue_last;
  logic        issue_row_start;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      arrival_is_reference <= 1'b0;
      arrival_data <= '0;
      arrival_mean <= '0;
    end else begin
      arrival_valid <= word_valid;
      arrival_is_reference <= word_is_reference;
      if (word_valid) begin
        arrival_data <= word_data;
        arrival_mean <= word_mean;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_row_start <= 1'b0;
    end else begin
      issue <= mac_enable;
      issue_first <= mac_enable && mac_first;
      issue_last <= mac_enable && mac_last;
      issue_row_start <= mac_enable && row_start;
    end
  end

  // Keep the live words
  logic        live_arrival;
  logic [63:0] live_new_data;
  logic [7:0]  live_new_mean;
  logic [63:0] live_old_data;

  assign live_arrival = arrival_valid && !arrival_is_reference;

  // The even word of a frame is the newer one for issues 0 and 1 and the older one for
  // issues 2 and 3, after which the odd word is newer. Both words always come from one
  // strip, so only the newer word's mean is kept.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      live_new_data <= '0;
      live_new_mean <= '0;
      live_old_data <= '0;
    end else if (live_arrival) begin
      live_old_data <= live_new_data;
      live_new_data <= arrival_data;
      live_new_mean <= arrival_mean;
    end
  end

  // Count the reference words
  logic       reference_pending;
  logic [2:0] reference_slot;

  assign reference_pending = arrival_valid && arrival_is_reference;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_slot <= '0;
    end else if (reference_pending) begin
      reference_slot <= reference_slot + 3'd1;
    end
  end

  // Remove the reference mean
  logic signed [8:0] reference_pixel [WORD_PIXELS];

  for (genvar i = 0; i < WORD_PIXELS; i++) begin : g_reference_pixel
    assign reference_pixel[i] = {1'b0, arrival_data[8 * i +: 8]} - {1'b0, arrival_mean};
  end

  // Store the next reference row
  logic signed [8:0] next_row [ROW_PIXELS];

  for (genvar p = 0; p < ROW_PIXELS; p++) begin : g_next_row
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        next_row[p] <= '0;
      end else if (reference_pending && reference_slot == 3'(p / WORD_PIXELS)) begin
        next_row[p] <= reference_pixel[p % WORD_PIXELS];
      end
    end
  end

  // Track the issue position
  logic [4:0] issue_count;
  logic [4:0] issue_position;

  assign issue_position = issue_row_start ? 5'd0 : issue_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_count <= '0;
    end else if (issue) begin
      issue_count <= issue_position + 5'd1;
    end
  end

  // Shift the reference window
  // Position p holds R'[x - 8 + p] for the pair (x, x + 1) of the last issue. A row start
  // loads the whole row behind eight zeros, and each further issue moves it down by two.
  logic signed [8:0] window [WINDOW];

  for (genvar p = 0; p < WINDOW; p++) begin : g_window
    logic signed [8:0] loaded;
    logic signed [8:0] shifted;

    if (p < LEAD) begin : g_lead
      assign loaded = '0;
    end else begin : g_row
      assign loaded = next_row[p - LEAD];
    end

    if (p + 2 < WINDOW) begin : g_inner
      assign shifted = window[p + 2];
    end else begin : g_tail
      assign shifted = '0;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        window[p] <= '0;
      end else if (issue) begin
        window[p] <= issue_row_start ? loaded : shifted;
      end
    end
  end

  // Select the live pixels
  logic        use_old_word;
  logic [63:0] live_data;
  logic [7:0]  even_byte;
  logic [7:0]  odd_byte;

  assign use_old_word = issue_position[2:1] == 2'b01;
  assign live_data = use_old_word ? live_old_data : live_new_data;
  assign even_byte = live_data[16 * issue_position[1:0] +: 8];
  assign odd_byte = live_data[16 * issue_position[1:0] + 8 +: 8];

  logic signed [8:0] even_pixel;
  logic signed [8:0] odd_pixel;
  logic              operand_first;
  logic              operand_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      even_pixel <= '0;
      odd_pixel <= '0;
    end else begin
      operand_first <= issue_first;
      operand_last <= issue_last;
      if (issue) begin
        even_pixel <= {1'b0, even_byte} - {1'b0, live_new_mean};
        odd_pixel <= {1'b0, odd_byte} - {1'b0, live_new_mean};
      end
    end
  end

  // Multiply
  // The products load on every cycle. Their operands hold between issues, so they do
  // not toggle while the lane waits.
  logic signed [17:0] even_product [LAGS];
  logic signed [17:0] odd_product [LAGS];
  logic               product_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_last <= 1'b0;
    end else begin
      product_last <= operand_last;
    end
  end

  for (genvar k = 0; k < LAGS; k++) begin : g_product
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        even_product[k] <= '0;
        odd_product[k] <= '0;
      end else begin
        even_product[k] <= even_pixel * window[k];
        odd_product[k] <= odd_pixel * window[k + 1];
      end
    end
  end

  // Accumulate and bank the sums
  // The accumulators also add on every cycle, because the first products of a round
  // replace the old total and the issues of a round are contiguous. The last products
  // land in the bank, so the next round starts at once while the bank is searched.
  // Each accumulator holds the base of the next sum, cleared as a round's first operands
  // are registered, one cycle ahead of their products. The clear then waits at the
  // register's input and no longer leads the carry chain through its fan-out of 400
  // selects.
  logic signed [24:0]    accumulator [LAGS];
  logic [LAGS-1:0][24:0] correlation;
  logic                  correlation_ready;

  for (genvar k = 0; k < LAGS; k++) begin : g_accumulator
    logic signed [24:0] total;

    assign total = accumulator[k] + 25'(even_product[k]) + 25'(odd_product[k]);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        accumulator[k] <= '0;
        correlation[k] <= '0;
      end else begin
        accumulator[k] <= operand_first ? 25'sd0 : total;
        if (product_last) begin
          correlation[k] <= total;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      correlation_ready <= 1'b0;
    end else begin
      correlation_ready <= product_last;
    end
  end

  // Search for the peak
  peak_search u_peak_search (
    .clock        (clock),
    .reset_n      (reset_n),
    .start        (correlation_ready),
    .correlation  (correlation),
    .result_valid (result_valid),
    .peak_index   (peak_index),
    .peak_left    (peak_left),
    .peak_centre  (peak_centre),
    .peak_right   (peak_right)
  );

  // Check the schedule
  // A row has exactly 32 issues, and mac_first and mac_last come with its first and last.
  row_issues : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    issue |-> issue_row_start == (issue_count == 5'd0));

  controls_with_issue : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    row_start || mac_first || mac_last |-> mac_enable);

  round_first_issue : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    mac_first |-> row_start);

  round_last_issue : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    issue_last |-> issue_count == 5'd31);

  round_contiguous : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    mac_enable && !mac_last |=> mac_enable);

  // A live word arrives exactly one cycle ahead of issues 0 and 2 of a frame and at no
  // other time, which the choice between the newer and the older word relies on.
  live_word_ahead : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    live_arrival |=> issue && issue_position[2:0] inside {3'd0, 3'd2});

  live_word_needed : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !live_arrival |=> !(issue && issue_position[2:0] inside {3'd0, 3'd2}));

  // The next reference row is complete, and none of the row after it has arrived,
  // when a row starts.
  reference_row_ready : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    issue_row_start |-> reference_slot == 3'd0 && !reference_pending);

endmodule
