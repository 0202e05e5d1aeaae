`timescale 1ns / 1ps

module eqs_scan_tb;

  localparam int CHAINS  = 16;
  localparam int BITS    = 256;  // pattern bits checked at each scan output
  localparam int WALKING = 16;   // length of the walking one and the walking zero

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

  // CHAIN LENGTHS
  // Each line of the stitching report after its header reads
  // "chain clock length first last".
  int    length [CHAINS];
  string clock_of [CHAINS];
  int    errors;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    flops;
    string clock_name;
    string line;
    for (int i = 0; i < CHAINS; i++)
      length[i] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the chain report %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", chain, clock_name, flops) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        clock_of[chain] = clock_name;
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (length[i] <= 0)
        fail($sformatf("chain %0d is missing from %s", i, path));
  endtask

  // SHIFT CLOCKS
  // Both clocks run at the shift period of 10 ns.
  initial begin
    clk = 0;
    pclk = 0;
    forever begin
      #5;
      clk = 1;
      pclk = 1;
      #5;
      clk = 0;
      pclk = 0;
    end
  end

  // PATTERNS
  // A walking one, a walking zero, then random bits, different in each chain.
  logic [BITS-1:0] pattern [CHAINS];

  function automatic logic [BITS-1:0] make_pattern();
    logic [BITS-1:0] bits;
    for (int k = 0; k < BITS; k++)
      bits[k] = $urandom_range(1);
    for (int k = 0; k < WALKING; k++) begin
      bits[k] = k == WALKING / 2;
      bits[WALKING + k] = k != WALKING / 2;
    end
    return bits;
  endfunction

  // SHIFT AND CHECK
  // After c shift edges the last flip-flop of a chain of length L holds the
  // bit that entered at edge c - L + 1. Every flip-flop inverts, because
  // SDFH has only QN.
  int shifts;
  int longest;
  int checked [CHAINS];
  int wrong [CHAINS];

  always @(negedge clk) begin
    if (longest > 0) begin
      for (int i = 0; i < CHAINS; i++) begin
        automatic int position = shifts - length[i];
        if (position >= 0 && position < BITS) begin
          automatic logic expected = pattern[i][position] ^ length[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            wrong[i]++;
            if (wrong[i] == 1)
              $display("chain %0d: bit %0d is %b at scan_out after %0d shifts, expected %b", i, position,
                       scan_out[i], shifts, expected);
          end
        end
      end
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = shifts < BITS ? pattern[i][shifts] : $urandom_range(1);
    end
  end

  always @(posedge clk) begin
    if (longest > 0)
      shifts++;
  end

  initial begin
    string path;
    int    total;

    rst_n = 1;
    presetn = 1;
    in_valid = 0;
    in_data = '0;
    in_sb = '0;
    fc_credit_valid = 0;
    fc_credit_vl = '0;
    fc_credit_blocks = '0;
    fc_pause = '0;
    thru_in = '0;
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1;
    test_mode = 1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", path))
      path = "build/pnr/scan_chains.rpt";
    read_chains(path);
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = make_pattern();
      scan_in[i] = pattern[i][0];
      longest = length[i] > longest ? length[i] : longest;
      total += length[i];
    end
    if (errors > 0) begin
      $error("SCAN FAIL: no chain lengths");
      $finish;
    end

    wait (shifts == longest + BITS);
    @(negedge clk);
    #1;
    for (int i = 0; i < CHAINS; i++) begin
      if (wrong[i] > 0 || checked[i] != BITS)
        fail($sformatf("chain %0d (%s, %0d flip-flops): %0d of %0d bits wrong", i, clock_of[i], length[i],
                       wrong[i], checked[i]));
    end
    if (errors > 0)
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d flip-flops, %0d bits through each chain in %0d shifts", CHAINS, total,
               BITS, shifts);
    $finish;
  end

endmodule
