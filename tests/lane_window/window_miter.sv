// Correlator lane against its copy with a free-running window

module window_miter (
  input logic        clock,
  input logic        reset_n,
  input logic        word_valid,
  input logic        word_is_reference,
  input logic [63:0] word_data,
  input logic [7:0]  word_mean,
  input logic        mac_enable,
  input logic        mac_first,
  input logic        mac_last,
  input logic        row_start
);

  localparam int LAGS = 16;
  localparam int ROW_PIXELS = 64;
  localparam int WINDOW = 72;

  logic               original_valid;
  logic [3:0]         original_index;
  logic signed [24:0] original_left;
  logic signed [24:0] original_centre;
  logic signed [24:0] original_right;
  logic               mutant_valid;
  logic [3:0]         mutant_index;
  logic signed [24:0] mutant_left;
  logic signed [24:0] mutant_centre;
  logic signed [24:0] mutant_right;

  correlator_lane u_original (
    .clock             (clock),
    .reset_n           (reset_n),
    .word_valid        (word_valid),
    .word_is_reference (word_is_reference),
    .word_data         (word_data),
    .word_mean         (word_mean),
    .mac_enable        (mac_enable),
    .mac_first         (mac_first),
    .mac_last          (mac_last),
    .row_start         (row_start),
    .result_valid      (original_valid),
    .peak_index        (original_index),
    .peak_left         (original_left),
    .peak_centre       (original_centre),
    .peak_right        (original_right)
  );

  correlator_lane_mutant u_mutant (
    .clock             (clock),
    .reset_n           (reset_n),
    .word_valid        (word_valid),
    .word_is_reference (word_is_reference),
    .word_data         (word_data),
    .word_mean         (word_mean),
    .mac_enable        (mac_enable),
    .mac_first         (mac_first),
    .mac_last          (mac_last),
    .row_start         (row_start),
    .result_valid      (mutant_valid),
    .peak_index        (mutant_index),
    .peak_left         (mutant_left),
    .peak_centre       (mutant_centre),
    .peak_right        (mutant_right)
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

  // Sequencer schedule
  // A round opens with mac_first and row_start together, and every issue that follows a cycle
  // without one opens a round. The schedule proof shows the sequencer keeps both rules.
  logic issued;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued <= 1'b0;
    end else begin
      issued <= mac_enable;
    end
  end

  always_comb begin
    if (reset_n) begin
      assume (!mac_first || row_start);
      assume (!(mac_enable && !issued) || mac_first);
    end
  end

  // Compare the outputs
  always_comb begin
    if (reset_n) begin
      assert (original_valid == mutant_valid);
      assert (original_index == mutant_index);
      assert (original_left == mutant_left);
      assert (original_centre == mutant_centre);
      assert (original_right == mutant_right);
    end
  end

  // Track where the two copies may differ
  // The windows part after a cycle without an issue and meet again at the next row start. The
  // products follow the windows a cycle later, and the sums part with the products and meet at
  // the next round's first product.
  logic window_apart;
  logic product_apart;
  logic sum_apart;
  logic first_product;
  logic operand_valid;
  logic product_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_apart <= 1'b0;
      product_apart <= 1'b0;
      sum_apart <= 1'b0;
      first_product <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      window_apart <= !u_original.issue || (window_apart && !u_original.issue_row_start);
      product_apart <= window_apart;
      sum_apart <= (sum_apart && !first_product) || product_apart;
      first_product <= u_original.operand_first;
      operand_valid <= u_original.issue;
      product_valid <= operand_valid;
    end
  end

  // Follow an issue down the pipeline
  always_comb begin
    if (reset_n) begin
      assert (issued == u_original.issue);
      assert (!u_original.issue_first || (u_original.issue && u_original.issue_row_start));
      assert (!u_original.issue_last || u_original.issue);
      assert (!u_original.issue_row_start || u_original.issue);
      assert (!u_original.operand_first || operand_valid);
      assert (!u_original.operand_last || operand_valid);
      assert (!first_product || product_valid);
      assert (!u_original.product_last || product_valid);
      assert (!(u_original.issue && !u_original.issue_first) || operand_valid);
      assert (!(operand_valid && !u_original.operand_first) || product_valid);
    end
  end

  // Bound the parted state
  // Within a round the windows, products and sums of the two copies agree.
  always_comb begin
    if (reset_n) begin
      assert (!(u_original.issue && window_apart) || u_original.issue_row_start);
      assert (!operand_valid || !window_apart);
      assert (!product_valid || !product_apart);
      assert (!(product_valid && !first_product) || !sum_apart);
    end
  end

  // Hold the shared state equal
  always_comb begin
    if (reset_n) begin
      assert (u_original.arrival_valid == u_mutant.arrival_valid);
      assert (u_original.arrival_is_reference == u_mutant.arrival_is_reference);
      assert (u_original.arrival_data == u_mutant.arrival_data);
      assert (u_original.arrival_mean == u_mutant.arrival_mean);
      assert (u_original.issue == u_mutant.issue);
      assert (u_original.issue_first == u_mutant.issue_first);
      assert (u_original.issue_last == u_mutant.issue_last);
      assert (u_original.issue_row_start == u_mutant.issue_row_start);
      assert (u_original.live_new_data == u_mutant.live_new_data);
      assert (u_original.live_new_mean == u_mutant.live_new_mean);
      assert (u_original.live_old_data == u_mutant.live_old_data);
      assert (u_original.reference_slot == u_mutant.reference_slot);
      assert (u_original.issue_count == u_mutant.issue_count);
      assert (u_original.operand_first == u_mutant.operand_first);
      assert (u_original.operand_last == u_mutant.operand_last);
      assert (u_original.even_pixel == u_mutant.even_pixel);
      assert (u_original.odd_pixel == u_mutant.odd_pixel);
      assert (u_original.product_last == u_mutant.product_last);
      assert (u_original.correlation == u_mutant.correlation);
      assert (u_original.correlation_ready == u_mutant.correlation_ready);
    end
  end

  always_comb begin
    if (reset_n) begin
      assert (u_original.u_peak_search.group_valid == u_mutant.u_peak_search.group_valid);
      assert (u_original.u_peak_search.peak_position == u_mutant.u_peak_search.peak_position);
      assert (u_original.u_peak_search.peak_value == u_mutant.u_peak_search.peak_value);
      assert (u_original.u_peak_search.peak_found == u_mutant.u_peak_search.peak_found);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_comb begin
      if (reset_n) begin
        assert (u_original.u_peak_search.group_value[g] == u_mutant.u_peak_search.group_value[g]);
        assert (u_original.u_peak_search.group_index[g] == u_mutant.u_peak_search.group_index[g]);
      end
    end
  end

  for (genvar p = 0; p < ROW_PIXELS; p++) begin : g_next_row
    always_comb begin
      if (reset_n) begin
        assert (u_original.next_row[p] == u_mutant.next_row[p]);
      end
    end
  end

  for (genvar p = 0; p < WINDOW; p++) begin : g_window
    always_comb begin
      if (reset_n && !window_apart) begin
        assert (u_original.window[p] == u_mutant.window[p]);
      end
    end
  end

  // Cut the products
  // The proof script makes the product registers of both copies free, because with the 64
  // multipliers in place the induction step did not finish in 20 minutes. Both copies multiply
  // alike, so their products agree whenever their windows agreed a cycle before, and that is
  // all that is kept of the multipliers.
  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    always_comb begin
      if (reset_n && !product_apart) begin
        assume (u_original.even_product[k] == u_mutant.even_product[k]);
        assume (u_original.odd_product[k] == u_mutant.odd_product[k]);
      end
      if (reset_n && !sum_apart) begin
        assert (u_original.accumulator[k] == u_mutant.accumulator[k]);
      end
      if (reset_n && first_product) begin
        assert (u_original.accumulator[k] == '0);
        assert (u_mutant.accumulator[k] == '0);
      end
    end
  end

endmodule
