// APB register slave

module apb_slave (
  input  logic        clk,
  input  logic        reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core registers, through domain_bridge
  output logic        access_request,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [63:0] access_write_data,
  output logic [4:0]  access_limb,
  output logic        access_select_l,
  input  logic        access_done,
  input  logic [63:0] access_read_data,
  input  logic        access_error
);

  // word offsets
  localparam logic [3:0] ID             = 4'h0;
  localparam logic [3:0] CONTROL        = 4'h1;
  localparam logic [3:0] LIMBS          = 4'h2;
  localparam logic [3:0] ITERATIONS     = 4'h3;
  localparam logic [3:0] STATUS         = 4'h4;
  localparam logic [3:0] LIMB_SELECT    = 4'h5;
  localparam logic [3:0] LIMB_DATA_LO   = 4'h6;
  localparam logic [3:0] LIMB_DATA_HI   = 4'h7;
  localparam logic [3:0] SQUARINGS_LO   = 4'h8;
  localparam logic [3:0] SQUARINGS_HI   = 4'h9;
  localparam logic [3:0] BUSY_CYCLES_LO = 4'ha;
  localparam logic [3:0] BUSY_CYCLES_HI = 4'hb;
  localparam logic [3:0] FORMS_IN       = 4'hc;
  localparam logic [3:0] FORMS_OUT      = 4'hd;
  localparam logic [3:0] ERRORS         = 4'he;
  localparam logic [3:0] SCRATCH        = 4'hf;

  localparam logic [31:0] ID_VALUE = 32'h5345_0001;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CORE,
    ACCESS_RESPOND
  } access_state_t;

  // port registers
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;

  access_state_t state;
  logic        ready_offer;
  logic        access_lost;
  logic        answered;
  logic        on_bus;
  logic        start;
  logic [3:0]  offset;
  logic        mapped;
  logic        readable;
  logic        writable;
  logic        core_register;
  logic        allowed;
  logic [31:0] local_data;

  // APB-domain registers
  logic [8:0]  limb_select;
  logic [31:0] limb_data_lo;
  logic [31:0] squarings_hi;
  logic [31:0] busy_cycles_hi;
  logic [31:0] scratch;

  // Register the APB inputs
  always_ff @(posedge clk) begin
    psel <= apb_psel;
    penable <= apb_penable;
    pwrite <= apb_pwrite;
    paddr <= apb_paddr;
    pwdata <= apb_pwdata;
  end

  // Start on a setup phase, or on an access phase not yet answered, which is
  // how an access met in the first cycle after a reset is picked up
  assign start = (state == ACCESS_IDLE) & psel & (!penable | !answered);

  always_ff @(posedge clk) begin
    if (reset) begin
      answered <= 1'b0;
    end else if (ready_offer) begin
      answered <= 1'b1;
    end else if (!psel | !penable) begin
      answered <= 1'b0;
    end
  end

  // Decode the address and direction
  assign offset = paddr[5:2];
  assign mapped = (paddr[11:6] == 6'd0) & (paddr[1:0] == 2'd0);

  always_comb begin
    readable = 1'b1;
    writable = 1'b0;
    core_register = 1'b1;
    case (offset)
      ID: begin
        core_register = 1'b0;
      end
      CONTROL: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      LIMBS, ITERATIONS: begin
        writable = 1'b1;
      end
      LIMB_SELECT, LIMB_DATA_LO, SCRATCH: begin
        writable = 1'b1;
        core_register = 1'b0;
      end
      LIMB_DATA_HI: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      SQUARINGS_HI, BUSY_CYCLES_HI: begin
        core_register = 1'b0;
      end
      STATUS, SQUARINGS_LO, BUSY_CYCLES_LO, FORMS_IN, FORMS_OUT, ERRORS: begin
        readable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign allowed = mapped & (pwrite ? writable : readable);

  always_comb begin
    case (offset)
      ID: local_data = ID_VALUE;
      LIMB_SELECT: local_data = 32'(limb_select);
      LIMB_DATA_LO: local_data = limb_data_lo;
      SQUARINGS_HI: local_data = squarings_hi;
      BUSY_CYCLES_HI: local_data = busy_cycles_hi;
      default: local_data = scratch;
    endcase
  end

  // Note a core access that leaves the bus before its answer, as the master's reset makes it do
  always_ff @(posedge clk) begin
    if (reset) begin
      access_lost <= 1'b0;
    end else if (state != ACCESS_CORE) begin
      access_lost <= 1'b0;
    end else if (!psel | !penable) begin
      access_lost <= 1'b1;
    end
  end

  assign on_bus = !access_lost & psel & penable;

  // Drop pready in the first cycle of a reset
  // The register clears only on the reset's first edge, so the port is gated with the reset to keep
  // an access from completing on that edge.
  assign apb_pready = ready_offer & !reset;

  // Answer local registers at once and core registers through the bridge
  // A core access that has left the bus gets no answer, so that no later access takes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ACCESS_IDLE;
      access_request <= 1'b0;
      ready_offer <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      access_request <= 1'b0;
      ready_offer <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (start & allowed & core_register) begin
            access_request <= 1'b1;
            state <= ACCESS_CORE;
          end else if (start) begin
            ready_offer <= 1'b1;
            apb_pslverr <= !allowed;
            apb_prdata <= (allowed & !pwrite) ? local_data : 32'd0;
            state <= ACCESS_RESPOND;
          end
        end
        ACCESS_CORE: begin
          if (access_done & on_bus) begin
            ready_offer <= 1'b1;
            apb_pslverr <= access_error;
            apb_prdata <= (!access_error & !pwrite) ? access_read_data[31:0] : 32'd0;
            state <= ACCESS_RESPOND;
          end else if (access_done) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Keep the APB-domain registers
  always_ff @(posedge clk) begin
    if (reset) begin
      limb_select <= '0;
      limb_data_lo <= '0;
      squarings_hi <= '0;
      busy_cycles_hi <= '0;
      scratch <= '0;
    end else begin
      if ((state == ACCESS_IDLE) & start & allowed & pwrite) begin
        case (offset)
          LIMB_SELECT: limb_select <= {pwdata[8], 3'd0, pwdata[4:0]};
          LIMB_DATA_LO: limb_data_lo <= pwdata;
          SCRATCH: scratch <= pwdata;
          default: begin
          end
        endcase
      end
      if ((state == ACCESS_CORE) & access_done & on_bus & !access_error & !pwrite) begin
        if (offset == SQUARINGS_LO) begin
          squarings_hi <= access_read_data[63:32];
        end
        if (offset == BUSY_CYCLES_LO) begin
          busy_cycles_hi <= access_read_data[63:32];
        end
      end
    end
  end

  // Pass the access to the bridge
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= pwrite;
      access_address <= {2'b00, offset};
      if (offset == LIMB_DATA_HI) begin
        access_write_data <= {pwdata, limb_data_lo};
      end else begin
        access_write_data <= {32'd0, pwdata};
      end
      access_limb <= limb_select[4:0];
      access_select_l <= limb_select[8];
    end
  end

endmodule
