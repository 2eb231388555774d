// ==================================================================
//  hacc_tb_pkg.sv  Reference arithmetic of the histogram accumulator
// ==================================================================

`timescale 1ns/1ps

package hacc_tb_pkg;

  // ================================================================
  //  Register map
  // ================================================================

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_DRIFT_SET    = 16'h0003;
  localparam logic [15:0] REG_DRIFT        = 16'h0004;
  localparam logic [15:0] REG_ZL_WINDOW    = 16'h0005;
  localparam logic [15:0] REG_ZL_REF       = 16'h0006;
  localparam logic [15:0] REG_DRIFT_MIN    = 16'h0007;
  localparam logic [15:0] REG_T_MIN        = 16'h0008;
  localparam logic [15:0] REG_T_LO         = 16'h0009;
  localparam logic [15:0] REG_T_HI         = 16'h000A;
  localparam logic [15:0] REG_T_MAX        = 16'h000B;
  localparam logic [15:0] REG_DROP_TIME    = 16'h0010;
  localparam logic [15:0] REG_DROP_CHANNEL = 16'h0011;
  localparam logic [15:0] REG_DROP_SLOT    = 16'h0012;
  localparam logic [15:0] REG_DROP_WORD    = 16'h0013;
  localparam logic [15:0] REG_HIT_COUNT    = 16'h0014;
  localparam logic [15:0] REG_WALK         = 16'h0020;
  localparam logic [15:0] REG_TBL_LO       = 16'h0100;
  localparam logic [15:0] REG_TBL_HI       = 16'h0101;
  localparam logic [15:0] REG_TBL_CMD      = 16'h0102;

  localparam logic [31:0] ID_VALUE         = 32'h48414343;
  localparam int          T_MAX_RESET      = 32'h7FFFF;

  localparam int TBL_WRITE = 0;
  localparam int TBL_READ  = 1;
  localparam int TBL_FILL  = 2;

  // hit outcome
  localparam int KEEP         = 0;
  localparam int DROP_TIME    = 1;
  localparam int DROP_CHANNEL = 2;
  localparam int DROP_SLOT    = 3;

  // link states
  localparam int UNSYNC = 0;
  localparam int SYNC   = 1;
  localparam int ENDED  = 2;

  // kinds of generated hit
  localparam int K_MIX   = 0;
  localparam int K_TAG   = 1;
  localparam int K_EARLY = 2;
  localparam int K_LATE  = 3;
  localparam int K_TIME  = 4;

  // ================================================================
  //  Word formats
  // ================================================================

  function automatic logic [63:0] hit_word(int tag, int column, int row, int toa, int tot);
    logic [63:0] word;
    word        = '0;
    word[62:55] = tag[7:0];
    word[54:45] = column[9:0];
    word[44:36] = row[8:0];
    word[35:20] = toa[15:0];
    word[19:10] = tot[9:0];
    return word;
  endfunction

  function automatic logic [63:0] marker_word(int tag, bit end_flag, bit start_flag);
    logic [63:0] word;
    word        = '0;
    word[63]    = 1'b1;
    word[62:55] = tag[7:0];
    word[54]    = end_flag;
    word[53]    = start_flag;
    return word;
  endfunction

  function automatic logic [63:0] table_word(int toff[4], int coff[4]);
    logic [63:0] word;
    for (int j = 0; j < 4; j++) begin
      word[16*j+8  +: 8] = toff[j][7:0];
      word[16*j    +: 8] = coff[j][7:0];
    end
    return word;
  endfunction

  // ================================================================
  //  Arithmetic
  // ================================================================

  function automatic int sext(logic [31:0] value, int bits);
    int shifted;
    shifted = int'(value << (32 - bits));
    return shifted >>> (32 - bits);
  endfunction

  // time-walk of one tot value from its WALK word
  function automatic int walk_of(logic [31:0] walk_reg, int tot);
    int offset;
    int slope;
    int product;
    offset  = sext(walk_reg[15:0], 16);
    slope   = sext(walk_reg[31:16], 16);
    product = slope * (tot & 31);
    return offset + (product >>> 5);
  endfunction

  // slot offset from the corrected time, or 2 for a time drop
  function automatic int slot_offset(int t, int t_min, int t_lo, int t_hi, int t_max);
    if (t < t_min || t > t_max) return 2;
    if (t < t_lo) return -1;
    if (t <= t_hi) return 0;
    return 1;
  endfunction

  function automatic int drift_round(int drift);
    return (drift + 8) >>> 4;
  endfunction

  // one tracker update at a frame end
  function automatic int tracker_step(int drift, int zl_lo, int zl_ref, longint sum, int count, int shift);
    longint centroid;
    longint error;
    longint next;
    centroid = 16 * longint'(zl_lo) + (16 * sum) / count;
    error    = centroid - zl_ref;
    next     = drift + ((error - drift) >>> shift);
    if (next > 32767) next = 32767;
    if (next < -32768) next = -32768;
    return int'(next);
  endfunction

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

endpackage
