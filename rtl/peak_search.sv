// Correlation peak search

module peak_search (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic [15:0][24:0]  correlation,
  output logic               result_valid,
  output logic [3:0]         peak_index,
  output logic signed [24:0] peak_left,
  output logic signed [24:0] peak_centre,
  output logic signed [24:0] peak_right
);

  localparam int LAGS = 16;
  localparam int GROUPS = 4;

  // Pick the leader of four candidates listed in order of precedence. A candidate leads
  // when it is above every earlier one and not below any later one, so exactly one leads.
  function automatic logic [1:0] leader_of_four(
    input logic signed [24:0] value_0,
    input logic signed [24:0] value_1,
    input logic signed [24:0] value_2,
    input logic signed [24:0] value_3
  );
    logic above_01;
    logic above_02;
    logic above_03;
    logic above_12;
    logic above_13;
    logic above_23;

    above_01 = value_0 >= value_1;
    above_02 = value_0 >= value_2;
    above_03 = value_0 >= value_3;
    above_12 = value_1 >= value_2;
    above_13 = value_1 >= value_3;
    above_23 = value_2 >= value_3;

    if (above_01 && above_02 && above_03) begin
      leader_of_four = 2'd0;
    end else if (!above_01 && above_12 && above_13) begin
      leader_of_four = 2'd1;
    end else if (!above_02 && !above_12 && above_23) begin
      leader_of_four = 2'd2;
    end else begin
      leader_of_four = 2'd3;
    end
  endfunction

  logic signed [24:0] value [LAGS];

  for (genvar k = 0; k < LAGS; k++) begin : g_value
    assign value[k] = correlation[k];
  end

  // Order candidates by precedence
  // Lag index k = d + 8 in the order d = 0, -1, +1, -2, +2, ... , -7, +7, -8, which puts the
  // smaller |d| first and, between d and -d, the negative one first.
  logic signed [24:0] candidate_value [LAGS];
  logic [3:0]         candidate_index [LAGS];

  for (genvar n = 0; n < LAGS; n++) begin : g_candidate
    localparam int INDEX = (n == 0) ? 8 : (n % 2 == 1) ? 8 - (n + 1) / 2 : 8 + n / 2;

    assign candidate_value[n] = value[INDEX];
    assign candidate_index[n] = 4'(INDEX);
  end

  // Find the leader of each group
  logic signed [24:0] group_value [GROUPS];
  logic [3:0]         group_index [GROUPS];
  logic               group_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] leader;

    assign leader = leader_of_four(candidate_value[4 * g],
                                   candidate_value[4 * g + 1],
                                   candidate_value[4 * g + 2],
                                   candidate_value[4 * g + 3]);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        group_value[g] <= '0;
        group_index[g] <= '0;
      end else if (start) begin
        group_value[g] <= candidate_value[4 * g + leader];
        group_index[g] <= candidate_index[4 * g + leader];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= start;
    end
  end

  // Find the leader among the groups
  logic [1:0]         final_leader;
  logic [3:0]         peak_position;
  logic signed [24:0] peak_value;
  logic               peak_found;

  assign final_leader = leader_of_four(group_value[0],
                                       group_value[1],
                                       group_value[2],
                                       group_value[3]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peak_position <= '0;
      peak_value <= '0;
      peak_found <= 1'b0;
    end else begin
      peak_found <= group_valid;
      if (group_valid) begin
        peak_position <= group_index[final_leader];
        peak_value <= group_value[final_leader];
      end
    end
  end

  // Register the peak and its neighbours
  // A neighbour beyond lag -8 or +7 does not exist and reads as zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      peak_index <= '0;
      peak_left <= '0;
      peak_centre <= '0;
      peak_right <= '0;
    end else begin
      result_valid <= peak_found;
      if (peak_found) begin
        peak_index <= peak_position;
        peak_centre <= peak_value;
        peak_left <= (peak_position == 4'd0) ? 25'sd0 : value[peak_position - 4'd1];
        peak_right <= (peak_position == 4'd15) ? 25'sd0 : value[peak_position + 4'd1];
      end
    end
  end

  // Check that the bank holds still during the search
  bank_held : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    group_valid || peak_found |-> !start);

endmodule
