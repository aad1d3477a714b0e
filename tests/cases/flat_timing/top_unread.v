module remap_engine (clk, data_in, data_out, spare_in);
  input clk;
  input data_in;
  input spare_in;
  output data_out;
  wire w0;
  wire w1;
  wire w2;
  wire w3;

  BUFx4_ASAP7_75t_R input_buffer (.A(data_in), .Y(w0));
  remap_slice u_slice_0 (.clk(clk), .data_in(w0), .data_out(w1));
  remap_slice u_slice_1 (.clk(clk), .data_in(w1), .data_out(w2));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(w2), .QN(w3));
  INVx1_ASAP7_75t_R output_inverter (.A(w3), .Y(data_out));
endmodule
