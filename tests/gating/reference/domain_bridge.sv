// Handshake between the APB and core domains

module domain_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // APB side, from apb_slave
  input  logic        access_request,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [63:0] access_write_data,
  input  logic [4:0]  access_limb,
  input  logic        access_select_l,
  output logic        access_done,
  output logic [63:0] access_read_data,
  output logic        access_error,

  // core side, to the sequencer
  output logic        config_request,
  output logic        config_write,
  output logic [5:0]  config_address,
  output logic [63:0] config_write_data,
  output logic [4:0]  config_limb,
  output logic        config_select_l,
  input  logic        config_done,
  input  logic [63:0] config_read_data,
  input  logic        config_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_WAIT
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // APB side
  apb_state_t  apb_state;
  logic        request;
  logic        hold_write;
  logic [5:0]  hold_address;
  logic [63:0] hold_write_data;
  logic [4:0]  hold_limb;
  logic        hold_select_l;
  logic        acknowledge_seen;
  logic        busy_seen;

  // core side
  core_state_t core_state;
  logic        request_seen;
  logic        acknowledge;
  logic        busy;
  logic        refuse;
  logic [63:0] response_data;
  logic        response_error;

  // Bring the core's state into the APB domain
  sync_2ff u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff u_busy_sync (
    .clk      (apb_clk),
    .data_in  (busy),
    .data_out (busy_seen)
  );

  // Hold the access while the request is high
  always_ff @(posedge apb_clk) begin
    if ((apb_state == APB_IDLE) & access_request) begin
      hold_write <= access_write;
      hold_address <= access_address;
      hold_write_data <= access_write_data;
      hold_limb <= access_limb;
      hold_select_l <= access_select_l;
    end
  end

  // Run the APB half of the four-phase handshake
  // The core half alone decides a refusal during a core reset, so the answer and the effect agree.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (access_request) begin
            apb_state <= APB_START;
          end
        end
        APB_START: begin
          if (!acknowledge_seen & !busy_seen) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            access_done <= 1'b1;
            access_error <= response_error;
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // The response registers stay stable from the acknowledge to the next request.
  assign access_read_data = response_data;

  // Bring the request into the core domain
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Refuse a request that arrives or waits unanswered during a core reset
  assign refuse = core_reset & request_seen
                & ((core_state == CORE_IDLE) | ((core_state == CORE_WAIT) & !config_done));

  // Run the core half of the handshake
  // A core reset returns it to idle once no request is left, and answers a request in its place,
  // so a request seen during the reset is refused and never performed after it.
  always_ff @(posedge core_clk) begin
    config_request <= 1'b0;
    if (core_reset & !request_seen) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      busy <= 1'b0;
    end else if (refuse) begin
      acknowledge <= 1'b1;
      busy <= 1'b1;
      core_state <= CORE_ACK;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            config_request <= 1'b1;
            busy <= 1'b1;
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (config_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Copy the held access when the request arrives, and keep the answer
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) & request_seen & !core_reset) begin
      config_write <= hold_write;
      config_address <= hold_address;
      config_write_data <= hold_write_data;
      config_limb <= hold_limb;
      config_select_l <= hold_select_l;
    end
    if (refuse) begin
      response_data <= '0;
      response_error <= 1'b1;
    end else if ((core_state == CORE_WAIT) & config_done) begin
      response_data <= config_read_data;
      response_error <= config_error;
    end
  end

endmodule
