// Thrift-LDE shared parameters and codes
package lde_pkg;

  // Sizing: multipliers per shard, 8 or 16
  localparam int LANES = 8;


  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int GROUPS = 64 / LANES;

  // Tokens between the logit pass and the value pass; odd, so the passes use different page SRAMs
  localparam int VALUE_LAG = 15;


  localparam int SHARDS = 8;
  localparam int CMD_FIFO_DEPTH = 4;
  localparam int MAX_TOKENS = 16384;

  // Shard command codes
  localparam logic [3:0] CMD_HEAD = 4'h1;
  localparam logic [3:0] CMD_SLOT_L = 4'h2;
  localparam logic [3:0] CMD_SLOT_V = 4'h3;
  localparam logic [3:0] CMD_SLOT_LV = 4'h4;
  localparam logic [3:0] CMD_UPPROJ = 4'h5;
  localparam logic [3:0] CMD_ABORT = 4'h6;

  // Fill targets
  localparam logic [2:0] FILL_PAGE0 = 3'd0;
  localparam logic [2:0] FILL_PAGE1 = 3'd1;
  localparam logic [2:0] FILL_WUV0 = 3'd2;
  localparam logic [2:0] FILL_WUV1 = 3'd3;
  localparam logic [2:0] FILL_QUERY0 = 3'd4;
  localparam logic [2:0] FILL_QUERY1 = 3'd5;

  // Stream packet kinds on s_axis_tuser
  localparam logic [3:0] KIND_QUERY = 4'h1;
  localparam logic [3:0] KIND_WUV = 4'h2;
  localparam logic [3:0] KIND_PAGE = 4'h3;

  // AHB command word opcodes, bits [31:28]
  localparam logic [3:0] OP_STEP = 4'h1;
  localparam logic [3:0] OP_CLEAR = 4'h2;

  localparam logic [31:0] ENGINE_ID = 32'h4C44_4510;

endpackage
