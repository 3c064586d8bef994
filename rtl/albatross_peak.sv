// Running maximum of the correlation surface over one inverse row pass.
//
// Each valid point replaces the held best when its value is greater, or equal
// with a smaller index, so the result does not depend on the arrival order.
// The clear pulse empties the search, and the first valid point after it is
// taken whatever its value. A point that arrives with the clear pulse counts
// as that first point.

module albatross_peak #(
  parameter int W = 16
) (
  // best_value and best_index hold the result L_PEAK = 2 cycles after the last in_valid
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [W-1:0] in_value,
  input  logic [9:0]   in_index,
  output logic [W-1:0] best_value,
  output logic [9:0]   best_index
);

  localparam int L_PEAK = 2;

  // input register
  logic                clear_q;
  logic                valid_q;
  logic signed [W-1:0] value_q;
  logic        [9:0]   index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      clear_q <= clear;
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_q <= in_value;
    index_q <= in_index;
  end

  // compare against the held best
  logic signed [W-1:0] best_value_q;
  logic        [9:0]   best_index_q;
  logic                empty_q;
  logic                greater;
  logic                tie_won;
  logic                take;

  assign greater = value_q > best_value_q;
  assign tie_won = (value_q == best_value_q) && (index_q < best_index_q);
  assign take = valid_q && (empty_q || clear_q || greater || tie_won);

  // The best registers are reset so that the result is defined before the
  // first pass, since the sequencer samples it as the rotation and scale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
      best_value_q <= '0;
      best_index_q <= '0;
    end else begin
      empty_q <= (empty_q || clear_q) && !valid_q;
      if (take) begin
        best_value_q <= value_q;
        best_index_q <= index_q;
      end
    end
  end

  assign best_value = best_value_q;
  assign best_index = best_index_q;

endmodule
