module eqs_top(clk, in_valid, in_ready);
  input clk;
  input in_valid;
  output in_ready;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  DFFHQNx1_ASAP7_75t_L \u_writer.ready_q$_SDFF_PP0_  (
    .QN(_000001_),
    .CLK(clk),
    .D(_000002_)
  );
  INVx1_ASAP7_75t_L _000005_ (
    .Y(_000002_),
    .A(in_valid)
  );
  INVx1_ASAP7_75t_L _000006_ (
    .Y(in_ready),
    .A(_000001_)
  );
  DFFHQNx1_ASAP7_75t_L \u_spare.flag$_SDFF_PP0_  (
    .QN(_000003_),
    .CLK(clk),
    .D(in_valid)
  );
  AND2x2_ASAP7_75t_L _000007_ (
    .Y(_000004_),
    .A(_000001_),
    .B(_000003_)
  );
endmodule
