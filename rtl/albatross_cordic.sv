// Vectoring CORDIC giving the magnitude and phase of a spectrum point.
//
// The point is widened by two bits and turned by pi into the right half-plane,
// and sixteen micro-rotations then drive Y to zero while Z gathers the angle.
// Two iterations share each stage, with the pre-rotation riding along in the
// first and the magnitude clamp in the last. The magnitude keeps the CORDIC
// gain, and the point (0, 0) gets phase 0.

module albatross_cordic #(
  parameter int W = 16
) (
  // out_valid follows in_valid by L_CORDIC = 10 cycles
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [W-1:0] in_x,
  input  logic [W-1:0] in_y,
  output logic         out_valid,
  output logic [15:0]  out_mag,
  output logic [15:0]  out_phase
);

  localparam int L_CORDIC = 10;
  localparam int WIDE = W + 4;
  localparam int LAST_PAIR = 8;

  // atan(2^-i) in 65536ths of a turn
  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0: atan_step = 16'd8192;
      1: atan_step = 16'd4836;
      2: atan_step = 16'd2555;
      3: atan_step = 16'd1297;
      4: atan_step = 16'd651;
      5: atan_step = 16'd326;
      6: atan_step = 16'd163;
      7: atan_step = 16'd81;
      8: atan_step = 16'd41;
      9: atan_step = 16'd20;
      10: atan_step = 16'd10;
      11: atan_step = 16'd5;
      12: atan_step = 16'd3;
      13: atan_step = 16'd1;
      14: atan_step = 16'd1;
      default: atan_step = 16'd0;
    endcase
  endfunction

  logic signed [WIDE-1:0] x_q [1:LAST_PAIR];
  logic signed [WIDE-1:0] y_q [1:LAST_PAIR];
  logic        [15:0]     z_q [1:LAST_PAIR];
  logic [L_CORDIC-1:0]    valid_q;

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[L_CORDIC-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[L_CORDIC-1];

  // input register
  logic signed [W-1:0] x_in_q;
  logic signed [W-1:0] y_in_q;

  always_ff @(posedge clk) begin
    x_in_q <= in_x;
    y_in_q <= in_y;
  end

  // widen and rotate into the right half-plane
  logic signed [WIDE-1:0] x_wide;
  logic signed [WIDE-1:0] y_wide;
  logic signed [WIDE-1:0] x_rotated;
  logic signed [WIDE-1:0] y_rotated;
  logic        [15:0]     z_rotated;

  assign x_wide = WIDE'(x_in_q) <<< 2;
  assign y_wide = WIDE'(y_in_q) <<< 2;
  assign x_rotated = x_in_q[W-1] ? -x_wide : x_wide;
  assign y_rotated = x_in_q[W-1] ? -y_wide : y_wide;
  assign z_rotated = x_in_q[W-1] ? 16'd32768 : 16'd0;

  // iteration 0
  always_ff @(posedge clk) begin
    if (!y_rotated[WIDE-1]) begin
      x_q[1] <= x_rotated + y_rotated;
      y_q[1] <= y_rotated - x_rotated;
      z_q[1] <= z_rotated + atan_step(0);
    end else begin
      x_q[1] <= x_rotated - y_rotated;
      y_q[1] <= y_rotated + x_rotated;
      z_q[1] <= z_rotated - atan_step(0);
    end
  end

  // iterations 1 to 14, two a stage
  for (genvar s = 2; s <= LAST_PAIR; s++) begin : g_pair
    localparam int FIRST = 2 * s - 3;
    localparam int SECOND = 2 * s - 2;

    logic signed [WIDE-1:0] x_mid;
    logic signed [WIDE-1:0] y_mid;
    logic        [15:0]     z_mid;

    always_comb begin
      if (!y_q[s-1][WIDE-1]) begin
        x_mid = x_q[s-1] + (y_q[s-1] >>> FIRST);
        y_mid = y_q[s-1] - (x_q[s-1] >>> FIRST);
        z_mid = z_q[s-1] + atan_step(FIRST);
      end else begin
        x_mid = x_q[s-1] - (y_q[s-1] >>> FIRST);
        y_mid = y_q[s-1] + (x_q[s-1] >>> FIRST);
        z_mid = z_q[s-1] - atan_step(FIRST);
      end
    end

    always_ff @(posedge clk) begin
      if (!y_mid[WIDE-1]) begin
        x_q[s] <= x_mid + (y_mid >>> SECOND);
        y_q[s] <= y_mid - (x_mid >>> SECOND);
        z_q[s] <= z_mid + atan_step(SECOND);
      end else begin
        x_q[s] <= x_mid - (y_mid >>> SECOND);
        y_q[s] <= y_mid + (x_mid >>> SECOND);
        z_q[s] <= z_mid - atan_step(SECOND);
      end
    end
  end

  // iteration 15 and output
  // X never goes negative after the pre-rotation, and it is zero only for
  // the point (0, 0), whose phase would otherwise be the sum of the steps.
  logic signed [WIDE-1:0] x_final;
  logic        [WIDE-4:0] mag_wide;
  logic        [15:0]     mag_clamped;
  logic                   origin;

  assign x_final = y_q[LAST_PAIR][WIDE-1] ? x_q[LAST_PAIR] - (y_q[LAST_PAIR] >>> 15)
                                          : x_q[LAST_PAIR] + (y_q[LAST_PAIR] >>> 15);
  assign mag_wide = x_final[WIDE-2:2];
  assign origin = (x_q[LAST_PAIR] == '0);

  // only W = 16 can exceed 16 bits
  if (WIDE - 3 > 16) begin : g_clamp
    assign mag_clamped = (|mag_wide[WIDE-4:16]) ? 16'hffff : mag_wide[15:0];
  end else begin : g_fit
    assign mag_clamped = 16'(mag_wide);
  end

  always_ff @(posedge clk) begin
    out_mag <= mag_clamped;
    out_phase <= origin ? 16'd0 : z_q[LAST_PAIR];
  end

endmodule
