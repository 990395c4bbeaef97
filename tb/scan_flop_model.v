module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

  always @(posedge CLK) begin
    QN <= SE ? ~SI : ~D;
  end
endmodule
