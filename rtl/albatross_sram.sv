// Wrapper of one 256x32 SRAM macro with its pin registers and read capture

module albatross_sram #(
  parameter bit DUAL_PORT = 1'b0
) (
  // read data is in dout0 / dout1 three cycles after the request
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        rd0,
  input  logic        wr0,
  input  logic [7:0]  addr0,
  input  logic [3:0]  wmask0,
  input  logic [31:0] din0,
  input  logic        rd1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout0,
  output logic [31:0] dout1
);

  // port 0 pin registers
  logic        csb0_q;
  logic        web0_q;
  logic [7:0]  addr0_q;
  logic [3:0]  wmask0_q;
  logic [31:0] din0_q;
  logic        read0_latched_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_q <= 1'b1;
      web0_q <= 1'b1;
      read0_latched_q <= 1'b0;
    end else begin
      csb0_q <= !(rd0 || wr0);
      web0_q <= !wr0;
      read0_latched_q <= !csb0_q && web0_q && !scan_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rd0 || wr0) begin
      addr0_q <= addr0;
    end
    if (wr0) begin
      wmask0_q <= wmask0;
      din0_q <= din0;
    end
  end

  // The macro drives its read data after the falling edge and turns it to X
  // shortly after the next rising edge, so the capture register loads only on
  // the edge that follows a real read.
  logic [31:0] macro_dout0;
  logic [31:0] dout0_q;

  always_ff @(posedge clk) begin
    if (read0_latched_q) begin
      dout0_q <= macro_dout0;
    end
  end

  assign dout0 = dout0_q;

  // port 1, tied off on a single-port macro
  logic        csb1_q;
  logic [7:0]  addr1_q;
  logic        read1_latched_q;
  logic [31:0] dout1_q;
  logic [31:0] macro_dout1;
  logic        clk1_enable;

  if (DUAL_PORT) begin : g_port1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb1_q <= 1'b1;
        read1_latched_q <= 1'b0;
      end else begin
        csb1_q <= !rd1;
        read1_latched_q <= !csb1_q && !scan_mode;
      end
    end

    always_ff @(posedge clk) begin
      if (rd1) begin
        addr1_q <= addr1;
      end
      if (read1_latched_q) begin
        dout1_q <= macro_dout1;
      end
    end

    assign clk1_enable = !csb1_q;
  end else begin : g_tie1
    assign csb1_q = 1'b1;
    assign addr1_q = 8'd0;
    assign read1_latched_q = 1'b0;
    assign dout1_q = 32'd0;

    // The closed port 1 gate takes its enable from a register that holds 0
    // rather than from a tie. The timer carries a tied enable through the
    // gate as a constant and would leave the macro's clock pin unclocked.
    logic clk1_enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clk1_enable_q <= 1'b0;
      end else begin
        clk1_enable_q <= 1'b0;
      end
    end

    assign clk1_enable = clk1_enable_q;
  end

  assign dout1 = dout1_q;

  // Port clocks. Each port's gate opens from its chip-select pin register, so
  // the macro sees a rising edge only where it samples an asserted chip
  // select. Its Liberty charges every clock edge, whether selected or not.
  logic clk0_gated;
  logic clk1_gated;

  albatross_clock_gate u_cg_clk0 (
    .clk     (clk),
    .enable  (!csb0_q),
    .scan_en (scan_en),
    .gclk    (clk0_gated)
  );

  // On a single-port macro the unused port 1 gate has no test enable and
  // stays closed. A gate rather than a tie keeps a clock on the pin for
  // timing.
  albatross_clock_gate u_cg_clk1 (
    .clk     (clk),
    .enable  (clk1_enable),
    .scan_en (DUAL_PORT ? scan_en : 1'b0),
    .gclk    (clk1_gated)
  );

  // macro, chip selects inactive in scan mode
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0_gated),
    .csb0   (csb0_q || scan_mode),
    .web0   (web0_q),
    .wmask0 (wmask0_q),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (macro_dout0),
    .clk1   (clk1_gated),
    .csb1   (csb1_q || scan_mode),
    .addr1  (addr1_q),
    .dout1  (macro_dout1)
  );

endmodule
