// Core-clock side of the register block.
//
// It makes the reset of the core logic, one core cycle after the AXI4-Lite
// side has lowered its ready outputs, turns each command pulse into one core
// cycle on its rising edge, and keeps the record count, the tile error count
// and the last record for the AXI4-Lite side to read. Every flop here runs on
// core_clk.

module albatross_regs_core (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        core_rst_sync_n,
  input  logic        core_held,
  output logic        core_logic_rst_n,

  // command pulses, one axil_clk cycle long, from the AXI4-Lite side
  input  logic [1:0]  command,
  output logic        cmd_clear_counts,
  output logic        cmd_drop_ref,

  input  logic        ev_record,
  input  logic [63:0] record,
  input  logic [15:0] pair_cycles,
  input  logic        ev_tile_error,

  output logic [31:0] pair_count,
  output logic [15:0] tile_errors,
  output logic [63:0] last_record,
  output logic [15:0] last_pair_cycles
);

  // core logic reset
  // core_held changes only on axil_clk edges, so this flop falls on the core
  // edge after the one at which the ready outputs fell, and rises on the core
  // edge before the one at which they may rise again.
  logic core_run_q;

  always_ff @(posedge clk) begin
    core_run_q <= ~core_held;
  end

  assign core_logic_rst_n = scan_mode ? core_rst_sync_n : core_run_q;

  // command edge detect
  logic [1:0] command_seen_q;

  always_ff @(posedge clk or negedge core_logic_rst_n) begin
    if (!core_logic_rst_n) begin
      command_seen_q <= '0;
    end else begin
      command_seen_q <= command;
    end
  end

  assign cmd_clear_counts = command[0] & ~command_seen_q[0];
  assign cmd_drop_ref = command[1] & ~command_seen_q[1];

  // counts
  // An event in the same cycle as CLEAR_COUNTS is counted after the clear.
  always_ff @(posedge clk or negedge core_logic_rst_n) begin
    if (!core_logic_rst_n) begin
      pair_count <= '0;
      tile_errors <= '0;
    end else begin
      if (cmd_clear_counts) begin
        pair_count <= {31'b0, ev_record};
      end else if (ev_record) begin
        pair_count <= pair_count + 32'd1;
      end

      if (cmd_clear_counts) begin
        tile_errors <= {15'b0, ev_tile_error};
      end else if (ev_tile_error && tile_errors != 16'hFFFF) begin
        tile_errors <= tile_errors + 16'd1;
      end
    end
  end

  // last record
  always_ff @(posedge clk or negedge core_logic_rst_n) begin
    if (!core_logic_rst_n) begin
      last_record <= '0;
      last_pair_cycles <= '0;
    end else if (ev_record) begin
      last_record <= record;
      last_pair_cycles <= pair_cycles;
    end
  end

endmodule
