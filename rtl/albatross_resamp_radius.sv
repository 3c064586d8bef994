// Log-polar radius R_j = round(256 * 2^(j/8)) in 1/256 bin

module albatross_resamp_radius (
  // combinational
  input  logic [4:0]  index,
  output logic [11:0] radius
);

  always_comb begin
    case (index)
      5'd0: radius = 12'd256;
      5'd1: radius = 12'd279;
      5'd2: radius = 12'd304;
      5'd3: radius = 12'd332;
      5'd4: radius = 12'd362;
      5'd5: radius = 12'd395;
      5'd6: radius = 12'd431;
      5'd7: radius = 12'd470;
      5'd8: radius = 12'd512;
      5'd9: radius = 12'd558;
      5'd10: radius = 12'd609;
      5'd11: radius = 12'd664;
      5'd12: radius = 12'd724;
      5'd13: radius = 12'd790;
      5'd14: radius = 12'd861;
      5'd15: radius = 12'd939;
      5'd16: radius = 12'd1024;
      5'd17: radius = 12'd1117;
      5'd18: radius = 12'd1218;
      5'd19: radius = 12'd1328;
      5'd20: radius = 12'd1448;
      5'd21: radius = 12'd1579;
      5'd22: radius = 12'd1722;
      5'd23: radius = 12'd1878;
      5'd24: radius = 12'd2048;
      5'd25: radius = 12'd2233;
      5'd26: radius = 12'd2435;
      5'd27: radius = 12'd2656;
      5'd28: radius = 12'd2896;
      5'd29: radius = 12'd3158;
      5'd30: radius = 12'd3444;
      default: radius = 12'd3756;
    endcase
  end

endmodule
