// ---------------------------------------------------------------------------
// dbf_pkg.sv : shared sizes, field positions and record types
// ---------------------------------------------------------------------------

package dbf_pkg;

  // Sample and beat sizes
  localparam int SAMPLE_WIDTH = 10;
  localparam int BEAT_WIDTH   = 120;
  localparam int PARAM_WIDTH  = 64;
  localparam int WORD_WIDTH   = 128;

  // Working store: eight banks of 256 words, two CTU slots
  localparam int BANKS        = 8;
  localparam int PORTS        = 8;
  localparam int BANK_ADDR    = 8;

  // Crossbar port assignment (pairs four apart in the rotation)
  localparam int PORT_VWRITE_A = 0;
  localparam int PORT_LBREAD   = 1;
  localparam int PORT_HREAD_A  = 2;
  localparam int PORT_HWRITE_A = 3;
  localparam int PORT_VWRITE_B = 4;
  localparam int PORT_OUTREAD  = 5;
  localparam int PORT_HREAD_B  = 6;
  localparam int PORT_HWRITE_B = 7;

  // Ports that write and ports that read, bit m for port m
  localparam logic [PORTS-1:0] PORT_WRITERS = 8'b1001_1001;
  localparam logic [PORTS-1:0] PORT_READERS = 8'b0111_0111;

  // Header beat fields
  localparam int HDR_CTU_X      = 0;    // 7 bits
  localparam int HDR_CTU_Y      = 7;    // 7 bits
  localparam int HDR_DISABLE    = 14;
  localparam int HDR_LEFT_EN    = 15;
  localparam int HDR_TOP_EN     = 16;
  localparam int HDR_BETA_Y     = 17;   // 5 bits each from here
  localparam int HDR_TC_Y       = 22;
  localparam int HDR_BETA_CB    = 27;
  localparam int HDR_TC_CB      = 32;
  localparam int HDR_BETA_CR    = 37;
  localparam int HDR_TC_CR      = 42;

  // Unit record, beat A
  localparam int RA_MODE        = 0;    // 2 bits
  localparam int RA_BDPCM_Y     = 2;
  localparam int RA_BDPCM_C     = 3;
  localparam int RA_CBF_Y       = 4;
  localparam int RA_CBF_CB      = 5;
  localparam int RA_CBF_CR      = 6;
  localparam int RA_QP_Y        = 7;    // 7 bits
  localparam int RA_CQP_CB      = 14;   // 6 bits
  localparam int RA_CQP_CR      = 20;   // 6 bits
  localparam int RA_JOINT_CBCR  = 26;
  localparam int RA_TEDGE_V     = 27;
  localparam int RA_TEDGE_H     = 28;
  localparam int RA_PEDGE_V     = 29;
  localparam int RA_PEDGE_H     = 30;
  localparam int RA_CEDGE_V     = 31;
  localparam int RA_CEDGE_H     = 32;
  localparam int RA_LEN_V_P     = 33;   // 2 bits each
  localparam int RA_LEN_V_Q     = 35;
  localparam int RA_LEN_H_P     = 37;
  localparam int RA_LEN_H_Q     = 39;
  localparam int RA_CLEN_V_P    = 41;
  localparam int RA_CLEN_V_Q    = 42;
  localparam int RA_CLEN_H_P    = 43;
  localparam int RA_CLEN_H_Q    = 44;
  localparam int RA_PRED_L0     = 45;
  localparam int RA_PRED_L1     = 46;
  localparam int RA_REF_L0      = 47;   // 4 bits
  localparam int RA_REF_L1      = 51;   // 4 bits
  localparam int RA_DUAL_TREE   = 55;
  localparam int RA_MV1_Y_HIGH  = 56;   // 8 bits

  // Unit record, beat B
  localparam int RB_MV0_X       = 0;    // 18 bits each
  localparam int RB_MV0_Y       = 18;
  localparam int RB_MV1_X       = 36;
  localparam int RB_QP_C        = 36;   // 7 bits, dual tree only
  localparam int RB_MV1_Y_LOW   = 54;   // 10 bits

  localparam int MODE_INTER     = 0;
  localparam int MODE_INTRA     = 1;
  localparam int MODE_IBC       = 2;
  localparam int MODE_PALETTE   = 3;

  // Edge record passed from the strength unit and chroma grid mapper to the
  // passes: one per 4x4 unit and direction
  typedef struct packed {
    logic       ctb_boundary;  // horizontal edge on a CTU row boundary
    logic       cr_no_q;
    logic       cr_no_p;
    logic [8:0] cr_tc;
    logic [8:0] cr_beta;
    logic       cr_long_q;     // chroma maxFilterLengthQ is 3
    logic       cr_long_p;
    logic       cr_enable;
    logic       cb_no_q;
    logic       cb_no_p;
    logic [8:0] cb_tc;
    logic [8:0] cb_beta;
    logic       cb_long_q;
    logic       cb_long_p;
    logic       cb_enable;
    logic       y_no_q;        // palette side, samples kept
    logic       y_no_p;
    logic [8:0] y_tc;
    logic [8:0] y_beta;
    logic [2:0] y_len_q;       // 1, 3, 5 or 7
    logic [2:0] y_len_p;
    logic       y_enable;
  } edge_record_t;

  localparam int EDGE_RECORD_WIDTH = $bits(edge_record_t);

  // CTU context, issued by the strength unit for each CTU in stream order
  typedef struct packed {
    logic       format_422;
    logic       last_in_picture;
    logic       last_row;      // bottom CTU row of the picture
    logic       first_row;     // top CTU row of the picture
    logic       last_in_row;   // right picture edge
    logic       first_in_row;  // left picture edge
    logic [6:0] rows;          // Hc, 8 to 64
    logic [4:0] groups;        // Wc / 4, 2 to 16
    logic [6:0] ctu_x;
  } ctu_context_t;

  localparam int CTU_CONTEXT_WIDTH = $bits(ctu_context_t);

  // Chroma QP tables: three tables of 76 entries for qPi = -12 to 63
  localparam int CQP_TABLES  = 3;
  localparam int CQP_ENTRIES = 76;
  localparam int CQP_WIDTH   = 7;

endpackage
