// Class and VL lookup for the sop cell of a packet.
module eqs_mapper (
  input  logic [3:0]   sl,
  input  logic [2:0]   pcp,
  input  logic [5:0]   dscp,
  input  logic         use_dscp,
  input  logic [47:0]  cfg_pcp_class,    // 8 x 6
  input  logic [63:0]  cfg_sl_vl,        // 16 x 4
  input  logic [383:0] cfg_dscp_class,   // 64 x 6
  output logic [5:0]   queue_id,
  output logic [3:0]   vl
);

  logic [5:0] pcp_class;
  logic [5:0] dscp_class;

  assign pcp_class = cfg_pcp_class[6*pcp +: 6];
  assign dscp_class = cfg_dscp_class[6*dscp +: 6];
  assign queue_id = use_dscp ? dscp_class : pcp_class;
  assign vl = cfg_sl_vl[4*sl +: 4];

endmodule
