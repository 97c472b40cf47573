// ============================================================================
// power_gate_open.v : root clock gate held open by a stuck valid
// ============================================================================
module power_gate_open (clk, valid, d, q);
 input clk;
 input valid;
 input d;
 output q;
 wire valid_n;
 wire event_valid;
 wire enable_n;
 wire enable;
 wire gated_clk;
 wire data_n;

 DFFHQNx1_ASAP7_75t_L valid_q (.CLK(clk), .D(valid), .QN(valid_n));
 INVx1_ASAP7_75t_L valid_inverter (.A(valid_n), .Y(event_valid));
 DFFHQNx1_ASAP7_75t_L \u_clocks/enable  (.CLK(clk), .D(event_valid), .QN(enable_n));
 INVx1_ASAP7_75t_L \u_clocks/enable_inverter  (.A(enable_n), .Y(enable));
 ICGx1_ASAP7_75t_R \u_clocks/u_gate  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_L \u_unit/data  (.CLK(gated_clk), .D(d), .QN(data_n));
 INVx1_ASAP7_75t_L \u_unit/data_inverter  (.A(data_n), .Y(q));
endmodule
