// Sizes, word layouts and register map
package ia_pkg;

  // sizes
  localparam int FUNCTIONS = 64;
  localparam int TAGS = 256;
  localparam int ITAGS = 32;

  // command word from the IOMMU
  localparam int CMD_TAG_LSB = 0;
  localparam int CMD_FUNCTION_LSB = 8;
  localparam int CMD_PASID_LSB = 14;
  localparam int CMD_PASID_VALID_BIT = 34;
  localparam int CMD_GLOBAL_BIT = 35;
  localparam int CMD_PAGE_LSB = 36;
  localparam int CMD_COUNT_LSB = 88;

  // snoop word from the IOMMU
  localparam int SNOOP_FUNCTION_LSB = 0;
  localparam int SNOOP_PASID_LSB = 6;
  localparam int SNOOP_PASID_VALID_BIT = 26;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_FILTERED = 2'd1;
  localparam logic [1:0] STATUS_TIMED_OUT = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // descriptor to the root port
  localparam int DESC_REQUESTER_LSB = 0;
  localparam int DESC_FUNCTION_LSB = 16;
  localparam int DESC_ITAG_LSB = 22;
  localparam int DESC_PASID_LSB = 27;
  localparam int DESC_PASID_VALID_BIT = 47;
  localparam int DESC_GLOBAL_BIT = 48;
  localparam int DESC_SIZE_BIT = 49;
  localparam int DESC_ADDRESS_LSB = 50;

  // completion from the root port
  localparam int RCPL_REQUESTER_LSB = 0;
  localparam int RCPL_VECTOR_LSB = 16;
  localparam int RCPL_COUNT_LSB = 48;

  // register map, word addresses
  localparam logic [9:0] REG_AGENT_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_TIMEOUT = 10'h002;
  localparam logic [9:0] REG_BIST_CONTROL = 10'h003;
  localparam logic [9:0] REG_BIST_FAIL = 10'h004;
  localparam logic [9:0] REG_DIR_CLEAR = 10'h005;
  localparam logic [9:0] REG_DROP_COUNT = 10'h006;

  localparam logic [31:0] AGENT_ID = 32'h4941_0100;
  localparam logic [23:0] TIMEOUT_RESET = 24'h00_4000;

  // macros in BIST order
  localparam int MACRO_DIRECTORY = 0;
  localparam int MACRO_ITAG = 4;
  localparam int MACRO_CURSOR = 8;
  localparam int MACRO_COMMAND_STATE = 12;
  localparam int MACRO_PAYLOAD = 13;

endpackage
