// Shared sizes, formats and register addresses of rxdsp
package rxdsp_pkg;

  // sizes
  localparam int CHANNELS = 5;
  localparam int SAMPLE_BITS = 14;
  localparam int RECORD_WORDS = 512;
  localparam int DUMP_BITS = 24;
  localparam int RESULT_BITS = 40;
  localparam int FIFO_DEPTH = 32;
  localparam int PSI_BITS = 20;

  // channel numbers, in pair order
  localparam logic [2:0] CH_A1 = 3'd0;
  localparam logic [2:0] CH_B1 = 3'd1;
  localparam logic [2:0] CH_A2 = 3'd2;
  localparam logic [2:0] CH_B2 = 3'd3;
  localparam logic [2:0] CH_COMB = 3'd4;

  // settings of one record
  typedef struct packed {
    logic [3:0]  sequence_number;
    logic [4:0]  grid;
    logic [3:0]  freq_point;
    logic [2:0]  harmonics_m1;
    logic [31:0] freq;
  } settings_t;

  // one harmonic's work for post-processing
  typedef struct packed {
    logic [2:0]  point;
    logic        last;
    logic [4:0]  grid;
    logic [3:0]  freq_point;
    logic [2:0]  harmonic_m1;
  } job_t;

  // register map, word addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h001;
  localparam logic [11:0] ADDR_CLK_SEL = 12'h002;
  localparam logic [11:0] ADDR_HOST_STATUS = 12'h003;
  localparam logic [11:0] ADDR_POINT_COUNT = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h100;
  localparam logic [11:0] ADDR_FREQ = 12'h101;
  localparam logic [11:0] ADDR_SETUP = 12'h102;
  localparam logic [11:0] ADDR_COMMIT = 12'h103;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h104;
  localparam logic [11:0] ADDR_POINT_INFO = 12'h105;
  localparam logic [11:0] ADDR_PSI = 12'h108;
  localparam logic [11:0] ADDR_ERROR_TABLE0 = 12'h400;
  localparam logic [11:0] ADDR_ERROR_TABLE1 = 12'h600;
  localparam logic [11:0] ADDR_PHASE_TABLE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5258_4453;

endpackage
