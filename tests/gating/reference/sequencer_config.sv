// Sequencer configuration, status and counters

module sequencer_config
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        config_request,
  input  logic        config_write,
  input  logic [5:0]  config_address,
  input  logic [63:0] config_write_data,
  input  logic [4:0]  config_limb,
  input  logic        config_select_l,
  output logic        config_done,
  output logic [63:0] config_read_data,
  output logic        config_error,
  output logic        input_hold,
  input  logic        input_held,
  input  logic        input_busy,
  input  logic        output_busy,
  input  logic        form_active,
  input  logic [3:0]  input_forms,
  input  logic [3:0]  output_forms,
  input  logic        input_full,
  input  logic        output_full,
  output logic        port_request,
  input  logic        port_free,
  output logic        config_xfer_valid,
  output logic [4:0]  config_xfer_slot,
  output logic [4:0]  config_xfer_limb,
  output logic [63:0] config_xfer_data,
  input  logic        tick,
  input  logic        recv_waiting,
  input  logic        form_received,
  input  logic        form_sent,
  input  logic        error_sent,
  output logic        configured,
  output logic [4:0]  limbs,
  output logic [15:0] iterations,
  output logic        commit
);

  // Register word addresses
  localparam logic [5:0] ADDRESS_CONTROL = 6'd1;
  localparam logic [5:0] ADDRESS_LIMBS = 6'd2;
  localparam logic [5:0] ADDRESS_ITERATIONS = 6'd3;
  localparam logic [5:0] ADDRESS_STATUS = 6'd4;
  localparam logic [5:0] ADDRESS_LIMB_DATA_HI = 6'd7;
  localparam logic [5:0] ADDRESS_SQUARINGS = 6'd8;
  localparam logic [5:0] ADDRESS_BUSY_CYCLES = 6'd10;
  localparam logic [5:0] ADDRESS_FORMS_IN = 6'd12;
  localparam logic [5:0] ADDRESS_FORMS_OUT = 6'd13;
  localparam logic [5:0] ADDRESS_ERRORS = 6'd14;

  localparam logic [4:0] LIMBS_RESET = 5'(MAX_LIMBS);
  localparam logic [4:0] LAST_LIMB = 5'(MAX_LIMBS - 1);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    PORT,
    WRITE,
    CLEAR
  } state_t;

  state_t      state;
  logic        busy;
  logic [31:0] value;
  logic        readable;
  logic        writable;
  logic        in_range;
  logic        is_limb_write;
  logic        is_commit;
  logic        perform;
  logic [63:0] read_value;
  logic [63:0] squarings;
  logic [63:0] busy_cycles;
  logic [31:0] forms_in;
  logic [31:0] forms_out;
  logic [31:0] errors;
  logic [11:0] status;
  logic        tick_event;
  logic        busy_event;
  logic        received_event;
  logic        sent_event;
  logic        error_event;

  assign busy = input_busy | output_busy | form_active;
  assign value = config_write_data[31:0];
  assign is_limb_write = config_address == ADDRESS_LIMB_DATA_HI;
  assign is_commit = (config_address == ADDRESS_CONTROL) & value[0];

  // Decode the address
  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    in_range = 1'b1;
    case (config_address)
      ADDRESS_CONTROL: begin
        writable = 1'b1;
      end
      ADDRESS_LIMBS: begin
        readable = 1'b1;
        writable = 1'b1;
        in_range = (value != '0) & (value <= 32'(LIMBS_RESET));
      end
      ADDRESS_ITERATIONS: begin
        readable = 1'b1;
        writable = 1'b1;
        in_range = (value[15:0] != '0) & (value[31:16] == '0);
      end
      ADDRESS_LIMB_DATA_HI: begin
        writable = 1'b1;
        in_range = config_limb <= LAST_LIMB;
      end
      ADDRESS_STATUS,
      ADDRESS_SQUARINGS,
      ADDRESS_BUSY_CYCLES,
      ADDRESS_FORMS_IN,
      ADDRESS_FORMS_OUT,
      ADDRESS_ERRORS: begin
        readable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Select the read data
  assign status = {output_forms, input_forms, output_full, input_full, busy, configured};
  always_comb begin
    case (config_address)
      ADDRESS_LIMBS: read_value = 64'(limbs);
      ADDRESS_ITERATIONS: read_value = 64'(iterations);
      ADDRESS_STATUS: read_value = 64'(status);
      ADDRESS_SQUARINGS: read_value = squarings;
      ADDRESS_BUSY_CYCLES: read_value = busy_cycles;
      ADDRESS_FORMS_IN: read_value = 64'(forms_in);
      ADDRESS_FORMS_OUT: read_value = 64'(forms_out);
      ADDRESS_ERRORS: read_value = 64'(errors);
      default: read_value = '0;
    endcase
  end

  // Register writes take effect once the input is held and nothing is in flight
  // A commit takes one more cycle, so the counters and slot states clear from a registered state.
  assign perform = (state == HOLD) & input_held & !busy & !is_limb_write;
  assign commit = state == CLEAR;

  // Serve the request
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      config_done <= 1'b0;
      config_error <= 1'b0;
      config_read_data <= '0;
      input_hold <= 1'b0;
      port_request <= 1'b0;
      config_xfer_valid <= 1'b0;
      configured <= 1'b0;
      limbs <= LIMBS_RESET;
      iterations <= 16'd1;
    end else begin
      config_done <= 1'b0;
      case (state)
        IDLE: begin
          if (config_request & !config_write) begin
            config_done <= 1'b1;
            config_error <= !readable;
            config_read_data <= readable ? read_value : '0;
          end else if (config_request) begin
            config_read_data <= '0;
            if (!writable | !in_range | busy) begin
              config_done <= 1'b1;
              config_error <= 1'b1;
            end else begin
              state <= HOLD;
              input_hold <= 1'b1;
            end
          end
        end
        HOLD: begin
          // refuse at once when a form starts during the hold, so the access never waits for it
          if (busy) begin
            state <= IDLE;
            input_hold <= 1'b0;
            config_done <= 1'b1;
            config_error <= 1'b1;
          end else if (input_held & is_limb_write) begin
            state <= PORT;
            port_request <= 1'b1;
          end else if (perform & is_commit) begin
            state <= CLEAR;
          end else if (perform) begin
            state <= IDLE;
            input_hold <= 1'b0;
            config_done <= 1'b1;
            config_error <= 1'b0;
            case (config_address)
              ADDRESS_LIMBS: begin
                limbs <= value[4:0];
                configured <= 1'b0;
              end
              ADDRESS_ITERATIONS: begin
                iterations <= value[15:0];
                configured <= 1'b0;
              end
              default: begin
              end
            endcase
          end
        end
        CLEAR: begin
          state <= IDLE;
          input_hold <= 1'b0;
          config_done <= 1'b1;
          config_error <= 1'b0;
          configured <= 1'b1;
        end
        PORT: begin
          if (port_free) begin
            state <= WRITE;
            config_xfer_valid <= 1'b1;
          end
        end
        WRITE: begin
          state <= IDLE;
          config_xfer_valid <= 1'b0;
          port_request <= 1'b0;
          input_hold <= 1'b0;
          config_done <= 1'b1;
          config_error <= 1'b0;
          configured <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the limb for the transfer port
  always_ff @(posedge clk) begin
    if (rst) begin
      config_xfer_slot <= '0;
      config_xfer_limb <= '0;
      config_xfer_data <= '0;
    end else if (state == PORT) begin
      config_xfer_slot <= config_select_l ? SLOT_L : SLOT_D;
      config_xfer_limb <= config_limb;
      config_xfer_data <= config_write_data;
    end
  end

  // Count squarings, cycles and forms
  // The events are registered first so each incrementer starts from a flop, and a count shows one
  // cycle after its event. A commit clears every counter and wins over an event in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_event <= 1'b0;
      busy_event <= 1'b0;
      received_event <= 1'b0;
      sent_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      tick_event <= tick;
      busy_event <= !recv_waiting;
      received_event <= form_received;
      sent_event <= form_sent;
      error_event <= error_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | commit) begin
      squarings <= '0;
      busy_cycles <= '0;
      forms_in <= '0;
      forms_out <= '0;
      errors <= '0;
    end else begin
      if (tick_event) begin
        squarings <= squarings + 64'd1;
      end
      if (busy_event) begin
        busy_cycles <= busy_cycles + 64'd1;
      end
      if (received_event) begin
        forms_in <= forms_in + 32'd1;
      end
      if (sent_event) begin
        forms_out <= forms_out + 32'd1;
      end
      if (error_event) begin
        errors <= errors + 32'd1;
      end
    end
  end

endmodule
