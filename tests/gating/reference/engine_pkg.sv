// Squaring engine types

package engine_pkg;

  // sizes
  localparam int LIMB_BITS      = 64;
  localparam int SLOT_LIMBS     = 32;
  localparam int SLOTS          = 32;
  localparam int MAX_LIMBS      = 17;
  localparam int UCODE_DEPTH    = 1024;
  localparam int SCALAR_REGS    = 8;
  localparam int REGIONS        = 6;
  localparam int MATRIX_ENTRIES = 32;

  // fixed slots
  localparam logic [4:0] SLOT_A = 5'd0;
  localparam logic [4:0] SLOT_C = 5'd1;
  localparam logic [4:0] SLOT_L = 5'd15;
  localparam logic [4:0] SLOT_B = 5'd16;
  localparam logic [4:0] SLOT_D = 5'd31;

  typedef logic [4:0] slot_t;

  // opcodes
  typedef enum logic [5:0] {
    OP_NOP    = 6'h00,
    OP_JMP    = 6'h01,
    OP_BR     = 6'h02,
    OP_CALL   = 6'h03,
    OP_RET    = 6'h04,
    OP_LOOP   = 6'h05,
    OP_TICK   = 6'h06,
    OP_SETERR = 6'h07,
    OP_MOVI   = 6'h08,
    OP_ADDI   = 6'h09,
    OP_ADDR   = 6'h0a,
    OP_SUBR   = 6'h0b,
    OP_CMPR   = 6'h0c,
    OP_CMPI   = 6'h0d,
    OP_GET    = 6'h0e,
    OP_SETM   = 6'h0f,
    OP_COPY   = 6'h20,
    OP_NEG    = 6'h21,
    OP_ABS    = 6'h22,
    OP_ADD    = 6'h23,
    OP_SUB    = 6'h24,
    OP_CMP    = 6'h25,
    OP_SHL    = 6'h26,
    OP_SHR    = 6'h27,
    OP_SETI   = 6'h28,
    OP_MUL    = 6'h29,
    OP_MAT    = 6'h2a,
    OP_MATROW = 6'h2b,
    OP_LEHMER = 6'h2c,
    OP_SPILL  = 6'h2d,
    OP_FILL   = 6'h2e,
    OP_PUSHM  = 6'h2f,
    OP_POPM   = 6'h30,
    OP_RECV   = 6'h31,
    OP_SEND   = 6'h32,
    OP_RCP    = 6'h33,
    OP_DIVSTEP = 6'h34,
    OP_BRBITS = 6'h35,
    OP_MATL   = 6'h36
  } opcode_t;

  // branch conditions
  typedef enum logic [5:0] {
    COND_EQ     = 6'd0,
    COND_NE     = 6'd1,
    COND_LT     = 6'd2,
    COND_GE     = 6'd3,
    COND_GT     = 6'd4,
    COND_LE     = 6'd5,
    COND_NOQ    = 6'd6,
    COND_QOK    = 6'd7,
    COND_CERT   = 6'd8,
    COND_NCERT  = 6'd9,
    COND_LZERO  = 6'd10,
    COND_NLZERO = 6'd11,
    COND_SZ     = 6'd12,
    COND_SNZ    = 6'd13,
    COND_SNEG   = 6'd14,
    COND_SNNEG  = 6'd15,
    COND_RZ     = 6'd16,
    COND_RNZ    = 6'd17,
    COND_RODD   = 6'd18,
    COND_REVEN  = 6'd19,
    COND_OVF    = 6'd20,
    COND_ERRF   = 6'd21
  } cond_t;

  // BRBITS conditions on bits(a) against bits(b)
  localparam logic [5:0] BITS_LT = 6'd2;
  localparam logic [5:0] BITS_GE = 6'd3;

  // GET selectors
  typedef enum logic [5:0] {
    GET_LEN        = 6'd0,
    GET_BITS       = 6'd1,
    GET_QCOUNT     = 6'd2,
    GET_U0         = 6'd3,
    GET_V0         = 6'd4,
    GET_U1         = 6'd5,
    GET_V1         = 6'd6,
    GET_LIMBS      = 6'd7,
    GET_ITERATIONS = 6'd8,
    GET_SIGN       = 6'd9
  } get_t;

  // microinstruction
  typedef struct packed {
    opcode_t     opcode;
    logic [5:0]  d;
    logic [5:0]  a;
    logic [5:0]  b;
    logic [5:0]  c;
    logic        use_reg;
    logic        background;
    logic [15:0] imm;
    logic [5:0]  reserved;
    logic [9:0]  target;
  } uinst_t;

  // slot state
  typedef struct packed {
    logic [5:0]  len;
    logic        sign;
    logic        zero;
    logic [11:0] bits;
  } slot_meta_t;

  // operation for the stream control
  typedef struct packed {
    opcode_t            opcode;
    slot_t              dst0;
    slot_t              dst1;
    slot_t              src_a;
    slot_t              src_b;
    slot_t              src_l;
    slot_meta_t         meta_a;
    slot_meta_t         meta_b;
    slot_meta_t         meta_l;
    logic [11:0]        shift;
    logic [15:0]        imm;
    logic               row;
    logic [2:0]         region;
    logic [1:0]         lehmer_mode;
    logic signed [31:0] u0;
    logic signed [31:0] v0;
    logic signed [31:0] u1;
    logic signed [31:0] v1;
    logic               truncate;
  } stream_op_t;

  // completion of a stream operation
  typedef struct packed {
    slot_meta_t         meta0;
    slot_meta_t         meta1;
    logic               cmp_lt;
    logic               cmp_eq;
    logic               overflow;
    logic signed [31:0] u0;
    logic signed [31:0] v0;
    logic signed [31:0] u1;
    logic signed [31:0] v1;
  } stream_result_t;

endpackage
