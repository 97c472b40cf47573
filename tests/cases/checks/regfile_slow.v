// ============================================================================
// regfile_slow.v : register file whose origin read misses the clock
// ============================================================================
module regfile_slow (clk, slot, q);
 input clk;
 input slot;
 output q;
 wire tree_clk;
 wire slot_n;
 wire entry_n;
 wire chain_0;
 wire chain_1;
 wire chain_2;
 wire chain_3;
 wire chain_4;
 wire chain_5;
 wire chain_6;
 wire chain_7;
 wire chain_8;
 wire chain_9;
 wire chain_10;
 wire chain_11;
 wire origin_n;
 wire inverse_n;
 wire drain_n;

 BUFx4_ASAP7_75t_L \clock_root  (.A(clk), .Y(tree_clk));
 DFFHQNx1_ASAP7_75t_L \u_regfile/slot_q  (.CLK(tree_clk), .D(slot), .QN(slot_n));
 DFFHQNx1_ASAP7_75t_L \u_regfile/entry_0  (.CLK(tree_clk), .D(slot_n), .QN(entry_n));
 BUFx2_ASAP7_75t_L \u_regfile/chain_0  (.A(entry_n), .Y(chain_0));
 BUFx2_ASAP7_75t_L \u_regfile/chain_1  (.A(chain_0), .Y(chain_1));
 BUFx2_ASAP7_75t_L \u_regfile/chain_2  (.A(chain_1), .Y(chain_2));
 BUFx2_ASAP7_75t_L \u_regfile/chain_3  (.A(chain_2), .Y(chain_3));
 BUFx2_ASAP7_75t_L \u_regfile/chain_4  (.A(chain_3), .Y(chain_4));
 BUFx2_ASAP7_75t_L \u_regfile/chain_5  (.A(chain_4), .Y(chain_5));
 BUFx2_ASAP7_75t_L \u_regfile/chain_6  (.A(chain_5), .Y(chain_6));
 BUFx2_ASAP7_75t_L \u_regfile/chain_7  (.A(chain_6), .Y(chain_7));
 BUFx2_ASAP7_75t_L \u_regfile/chain_8  (.A(chain_7), .Y(chain_8));
 BUFx2_ASAP7_75t_L \u_regfile/chain_9  (.A(chain_8), .Y(chain_9));
 BUFx2_ASAP7_75t_L \u_regfile/chain_10  (.A(chain_9), .Y(chain_10));
 BUFx2_ASAP7_75t_L \u_regfile/chain_11  (.A(chain_10), .Y(chain_11));
 DFFHQNx1_ASAP7_75t_L \u_regfile/origin_0  (.CLK(tree_clk), .D(chain_11), .QN(origin_n));
 DFFHQNx1_ASAP7_75t_L \u_regfile/inverse_0  (.CLK(tree_clk), .D(entry_n), .QN(inverse_n));
 DFFHQNx1_ASAP7_75t_L \u_regfile/drain_tmax_0  (.CLK(tree_clk), .D(entry_n), .QN(drain_n));
 NAND3xp33_ASAP7_75t_L \result  (.A(origin_n), .B(inverse_n), .C(drain_n), .Y(q));
endmodule
