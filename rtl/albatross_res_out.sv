// Result record output register

module albatross_res_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_load,
  input  logic [63:0] record,
  output logic        busy,
  output logic [63:0] m_res_tdata,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic        ev_record,
  output logic [63:0] last_record
);

  logic        tvalid_q;
  logic [63:0] tdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      tdata_q <= '0;
      ev_record <= 1'b0;
    end else begin
      if (record_load) begin
        tvalid_q <= 1'b1;
        tdata_q <= record;
      end else if (m_res_tready) begin
        tvalid_q <= 1'b0;
      end
      ev_record <= tvalid_q && m_res_tready;
    end
  end

  assign busy = tvalid_q;
  assign m_res_tvalid = tvalid_q;
  assign m_res_tdata = tdata_q;
  assign last_record = tdata_q;

  // Until a clock edge has seen rst_n low, the output register and the
  // sequencer hold a state that no reset made, so the check waits for that
  // edge. The flag exists only in simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(record_load && tvalid_q))
        else $error("result record loaded over one still waiting");
    end
  end
`endif

endmodule
