`timescale 1ns / 1ps

module eqs_reset_tb;

  localparam int    PACKETS      = 16;
  localparam int    RUN_CYCLES   = 400;
  localparam [23:0] ID_BASE      = 24'h455153;
  localparam [11:0] REG_ID       = 12'h000;
  localparam [11:0] REG_QUANTUM1 = 12'h424;
  localparam int    SHOWN        = 10;  // unknown outputs printed in full

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic [511:0] in_data;
  logic [63:0]  in_sb;
  logic         in_ready;
  logic [7:0]   in_stop;
  logic         eg_valid;
  logic [511:0] eg_data;
  logic [31:0]  eg_sb;
  logic         eg_grant_valid;
  logic [5:0]   eg_grant_queue;
  logic         eg_credit_ready;
  logic         fc_credit_valid;
  logic [3:0]   fc_credit_vl;
  logic [7:0]   fc_credit_blocks;
  logic [7:0]   fc_pause;
  logic [575:0] thru_in;
  logic [575:0] thru_out;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  eqs_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_sb            (in_sb),
    .in_ready         (in_ready),
    .in_stop          (in_stop),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_sb            (eg_sb),
    .eg_grant_valid   (eg_grant_valid),
    .eg_grant_queue   (eg_grant_queue),
    .eg_credit_ready  (eg_credit_ready),
    .fc_credit_valid  (fc_credit_valid),
    .fc_credit_vl     (fc_credit_vl),
    .fc_credit_blocks (fc_credit_blocks),
    .fc_pause         (fc_pause),
    .thru_in          (thru_in),
    .thru_out         (thru_out),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // pclk starts at a random phase, so each seed meets the core clock differently.
  real pclk_phase_ns;

  initial begin
    clk = 0;
    forever begin
      #0.555 clk = 1;
      #0.556 clk = 0;
    end
  end

  initial begin
    pclk = 0;
    pclk_phase_ns = ($urandom % 10000) / 1000.0;
    #(pclk_phase_ns);
    forever begin
      #5 pclk = 1;
      #5 pclk = 0;
    end
  end

  // CHECKS
  // Every input and every register is unknown until the resets fall. From the
  // third edge of its clock after its reset falls, no control output may be
  // unknown, and the sideband and grant queue not while their valid is high.
  int  core_edges = -1;  // clk edges since rst_n fell
  int  apb_edges  = -1;  // pclk edges since presetn fell
  int  core_checked;
  int  apb_checked;
  int  unknowns;
  int  egress_packets;
  int  errors;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic report_unknown(string port, logic [63:0] value, string clock_name);
    unknowns++;
    if (unknowns <= SHOWN)
      $display("%t: %s is %0h in %s cycle %0d after its reset fell", $realtime, port, value,
               clock_name, clock_name == "clk" ? core_edges : apb_edges);
  endtask

  always @(posedge clk) begin
    if (core_edges >= 0)
      core_edges++;
  end

  always @(posedge pclk) begin
    if (apb_edges >= 0)
      apb_edges++;
  end

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      core_checked++;
      if ($isunknown(in_ready))
        report_unknown("in_ready", in_ready, "clk");
      if ($isunknown(in_stop))
        report_unknown("in_stop", in_stop, "clk");
      if ($isunknown(eg_valid))
        report_unknown("eg_valid", eg_valid, "clk");
      if ($isunknown(eg_grant_valid))
        report_unknown("eg_grant_valid", eg_grant_valid, "clk");
      if ($isunknown(eg_credit_ready))
        report_unknown("eg_credit_ready", eg_credit_ready, "clk");
      if (eg_valid === 1'b1 && $isunknown(eg_sb))
        report_unknown("eg_sb", eg_sb, "clk");
      if (eg_grant_valid === 1'b1 && $isunknown(eg_grant_queue))
        report_unknown("eg_grant_queue", eg_grant_queue, "clk");
      if (eg_valid === 1'b1 && eg_sb[0] === 1'b1)
        egress_packets++;
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= 3) begin
      apb_checked++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", apb_pready, "pclk");
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", apb_pslverr, "pclk");
    end
  end

  // RESETS
  // Both resets fall together. presetn is held for its minimum of 4 pclk
  // cycles, and rst_n for +core_reset_cycles clk cycles: 36 by default, which
  // is 4 pclk cycles, the minimum when both resets are applied.
  int core_reset_cycles = 36;

  task automatic core_reset();
    rst_n = 0;
    core_edges = 0;
    #(core_reset_cycles * 1.111);
    rst_n = 1;
  endtask

  task automatic apb_reset();
    presetn = 0;
    apb_edges = 0;
    #40;
    presetn = 1;
  endtask

  // TRAFFIC
  // Fields other than sop and eop are read on the sop beat only, so they stay
  // unknown on the other cells, as does everything while no beat is offered.
  task automatic send_packet(int queue, int length);
    int cells = (length + 63) / 64;
    for (int beat = 0; beat < cells; beat++) begin
      @(negedge clk);
      in_valid = 1;
      for (int word = 0; word < 16; word++)
        in_data[32*word +: 32] = $urandom;
      in_sb = 'x;
      in_sb[28] = beat == 0;
      in_sb[29] = beat == cells - 1;
      if (beat == 0) begin
        in_sb[13:0] = length;
        in_sb[17:14] = queue % 8;  // service level, and VL by the reset table
        in_sb[20:18] = queue % 8;  // PCP, and queue by the reset table
        in_sb[27] = 0;
      end
      do
        @(posedge clk);
      while (in_ready !== 1'b1);
    end
    @(negedge clk);
    in_valid = 0;
    in_data = 'x;
    in_sb = 'x;
  endtask

  task automatic return_credits();
    for (int vl = 0; vl < 8; vl++) begin
      @(negedge clk);
      fc_credit_valid = 1;
      fc_credit_vl = vl;
      fc_credit_blocks = 8'd200;
      do
        @(posedge clk);
      while (eg_credit_ready !== 1'b1);
    end
    @(negedge clk);
    fc_credit_valid = 0;
    fc_credit_vl = 'x;
    fc_credit_blocks = 'x;
  endtask

  // APB
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(negedge pclk);
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 32);
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to 0x%03x not done after 32 pclk cycles", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
  endtask

  // STIMULUS
  logic [31:0] read_data;
  logic        error;

  initial begin
    // The design's own assertions judge nothing before the resets act.
    $assertoff(0, dut);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    repeat (3) @(posedge clk);

    @(negedge clk);
    in_valid = 0;
    fc_credit_valid = 0;
    fc_pause = '0;
    apb_psel = 0;
    apb_penable = 0;
    fork
      core_reset();
      apb_reset();
      begin
        wait (core_edges >= 3 && apb_edges >= 3);
        $asserton(0, dut);
      end
    join
    $display("pclk phase %.3f ns, core reset %0d clk cycles, APB reset 4 pclk cycles", pclk_phase_ns,
             core_reset_cycles);

    repeat (4) @(posedge clk);
    fork
      begin
        return_credits();
        for (int packet = 0; packet < PACKETS; packet++)
          send_packet(packet % 8, 1 + $urandom % 512);
      end
      begin
        apb_access(1, REG_QUANTUM1, 32'd10000, read_data, error);
        if (error !== 1'b0)
          fail($sformatf("APB write of QUANTUM[1] ended with pslverr %b", error));
        apb_access(0, REG_ID, 'x, read_data, error);
        if (error !== 1'b0 || $isunknown(read_data) || read_data[31:8] != ID_BASE
            || read_data[7:0] < 24 || read_data[7:0] > 40)
          fail($sformatf("APB read of ID gave 0x%08x with pslverr %b", read_data, error));
      end
    join
    while (core_edges < RUN_CYCLES)
      @(posedge clk);

    if (egress_packets != PACKETS)
      fail($sformatf("%0d of %0d packets left on egress", egress_packets, PACKETS));
    if (unknowns > 0 || errors > 0) begin
      $error("FOURSTATE FAIL: %0d unknown control outputs, %0d other errors", unknowns, errors);
    end else begin
      $display("FOURSTATE PASS: no unknown control output in %0d clk and %0d pclk cycles after the resets took effect",
               core_checked, apb_checked);
    end
    $finish;
  end

  // The run ends with an error rather than hanging on a block that never
  // becomes ready.
  initial begin
    #20us;
    $error("FOURSTATE FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
