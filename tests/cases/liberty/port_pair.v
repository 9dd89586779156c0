module port_pair (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clock_local;
  wire data;
  wire stored_n;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_local));
  BUFx2_ASAP7_75t_R input_buffer (.A(data_in), .Y(data));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_local), .D(data), .QN(stored_n));
  INVx2_ASAP7_75t_R output_buffer (.A(stored_n), .Y(data_out));
endmodule
