// Bad input of scripts/queue_count.py: per-queue register groups 0 to 23 of a
// netlist, checked against a level of 32 queues.
module eqs_top (clk);
  input clk;
  ICGx1_ASAP7_75t_L \u_regs.g_queue[0].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[1].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[2].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[3].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[4].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[5].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[6].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[7].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[8].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[9].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[10].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[11].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[12].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[13].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[14].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[15].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[16].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[17].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[18].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[19].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[20].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[21].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[22].u_rate.u_gate.u_icg  ( .CLK(clk) );
  ICGx1_ASAP7_75t_L \u_regs.g_queue[23].u_rate.u_gate.u_icg  ( .CLK(clk) );
endmodule
