// Square root of the forgetting factor, beta_k = round(sqrt(1 - 2^-k) * 2^17)
module npe_beta (
  input  logic [3:0]  forget_k,
  output logic [16:0] beta
);

  // k outside 2..10 never reaches the tile, because the register clamps it
  always_comb begin
    case (forget_k)
      4'd2:    beta = 17'd113512;
      4'd3:    beta = 17'd122607;
      4'd4:    beta = 17'd126910;
      4'd5:    beta = 17'd129008;
      4'd6:    beta = 17'd130044;
      4'd7:    beta = 17'd130559;
      4'd8:    beta = 17'd130816;
      4'd9:    beta = 17'd130944;
      default: beta = 17'd131008;
    endcase
  end

endmodule
