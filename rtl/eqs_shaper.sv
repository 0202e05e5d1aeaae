// Token bucket shapers, one per queue, with registered conformance.
module eqs_shaper #(
  parameter int NUM_QUEUES = 32
) (
  input  logic                      clk,
  input  logic                      rst,

  // CONFIGURATION
  input  logic [NUM_QUEUES-1:0]     cfg_shape_en,
  input  logic [NUM_QUEUES*16-1:0]  cfg_rate,
  input  logic [NUM_QUEUES*16-1:0]  cfg_burst,

  // SCHEDULER AND QUEUE MANAGER
  input  logic [NUM_QUEUES-1:0]     grant_onehot,
  input  logic [NUM_QUEUES*14-1:0]  head_length,
  output logic [NUM_QUEUES-1:0]     conform,

  // STATUS
  output logic [NUM_QUEUES*17-1:0]  st_tokens
);

  // Tokens are bytes with 8 fraction bits. The count lies between -9216*256
  // and 65535*256, so 25 signed bits hold it and 26 hold every sum below.
  localparam int TW = 25;
  localparam int SW = 26;
  localparam logic signed [TW-1:0] RESET_TOKENS = TW'(9216 * 256);
  localparam logic signed [TW-1:0] FLOOR_TOKENS = -TW'(9216 * 256);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic signed [TW-1:0] tokens;
    logic signed [SW-1:0] burst;
    logic signed [SW-1:0] rate;
    logic signed [SW-1:0] filled;
    logic signed [SW-1:0] filled_spent;
    logic signed [SW-1:0] room;
    logic signed [17:0]   burst_spent;
    logic                 full;
    logic signed [SW-1:0] kept;
    logic signed [SW-1:0] spent;
    logic signed [TW-1:0] tokens_next;
    logic                 conform_next;

    assign burst = SW'({cfg_burst[16*q +: 16], 8'd0});
    assign rate = SW'(cfg_rate[16*q +: 16]);

    // REFILL AND CHARGE
    // The clamp and the charge are formed side by side from the registers,
    // so the grant only picks one of two finished values.
    assign filled = SW'(tokens) + rate;
    assign room = burst - SW'(tokens) - rate;
    assign full = room[SW-1];
    assign filled_spent = SW'(tokens) + rate - SW'({head_length[14*q +: 14], 8'd0});
    assign burst_spent = 18'(cfg_burst[16*q +: 16]) - 18'(head_length[14*q +: 14]);
    assign kept = full ? burst : filled;
    assign spent = full ? {burst_spent[17:0], 8'd0} : filled_spent;

    always_comb begin
      if (!cfg_shape_en[q]) begin
        tokens_next = TW'(burst);
        conform_next = 1'b1;
      end else if (grant_onehot[q]) begin
        tokens_next = TW'(spent);
        conform_next = !spent[SW-1];
      end else begin
        tokens_next = TW'(kept);
        conform_next = !kept[SW-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tokens <= RESET_TOKENS;
        conform[q] <= 1'b1;
      end else begin
        tokens <= tokens_next;
        conform[q] <= conform_next;
      end
    end

    assign st_tokens[17*q +: 17] = tokens[24:8];

    a_floor : assert property (@(posedge clk) disable iff (rst) tokens >= FLOOR_TOKENS);
  end

endmodule
