// Slot and region state

module sequencer_slots
  import engine_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       write0,
  input  slot_t      write0_slot,
  input  slot_meta_t write0_meta,
  input  logic       write1,
  input  slot_t      write1_slot,
  input  slot_meta_t write1_meta,
  input  logic       region_write,
  input  logic [2:0] region_write_index,
  input  slot_meta_t region_write_meta,
  input  logic       form_load,
  input  logic       config_load,
  input  logic [4:0] limbs,
  input  slot_t      read_a,
  input  slot_t      read_b,
  input  slot_t      read_d,
  input  logic [2:0] region_read,
  output slot_meta_t meta_a,
  output slot_meta_t meta_b,
  output slot_meta_t meta_d,
  output slot_meta_t region_meta,
  output slot_meta_t form_meta0,
  output slot_meta_t form_meta1,
  output slot_meta_t form_meta2
);

  slot_meta_t slot_state [SLOTS];
  slot_meta_t slot_next [SLOTS];
  slot_meta_t region_state [REGIONS];
  slot_meta_t region_next [REGIONS];
  slot_meta_t loaded;

  // State of a freshly loaded field
  // Sign and zero are unknown until the program rewrites the slot, so bits is set to the widest value
  // that LIMBS limbs can hold.
  assign loaded.len = {1'b0, limbs};
  assign loaded.sign = 1'b0;
  assign loaded.zero = 1'b0;
  assign loaded.bits = {1'b0, limbs, 6'd0} - 12'd1;

  // Apply this cycle's writes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_next[s] = slot_state[s];
    end
    if (write0) begin
      slot_next[write0_slot] = write0_meta;
    end
    if (write1) begin
      slot_next[write1_slot] = write1_meta;
    end
    if (form_load) begin
      slot_next[SLOT_A] = loaded;
      slot_next[SLOT_B] = loaded;
      slot_next[SLOT_C] = loaded;
    end
    if (config_load) begin
      slot_next[SLOT_D] = loaded;
      slot_next[SLOT_L] = loaded;
    end
  end

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_next[r] = region_state[r];
      if (region_write & (region_write_index == 3'(r))) begin
        region_next[r] = region_write_meta;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_state[s] <= '0;
      end else begin
        slot_state[s] <= slot_next[s];
      end
    end
    for (int r = 0; r < REGIONS; r++) begin
      if (rst) begin
        region_state[r] <= '0;
      end else begin
        region_state[r] <= region_next[r];
      end
    end
  end

  // Read the state as it stands after this cycle's writes
  assign meta_a = slot_next[read_a];
  assign meta_b = slot_next[read_b];
  assign meta_d = slot_next[read_d];
  assign region_meta = (region_read < 3'(REGIONS)) ? region_next[region_read] : '0;

  // Form slots for SEND
  assign form_meta0 = slot_state[SLOT_A];
  assign form_meta1 = slot_state[SLOT_B];
  assign form_meta2 = slot_state[SLOT_C];

endmodule
