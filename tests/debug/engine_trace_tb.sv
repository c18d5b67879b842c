// Integration trace harness

`timescale 1ns / 1ps

module engine_trace_tb;
  import engine_pkg::*;

  localparam real CORE_HALF_NS = 0.588;
  localparam real APB_HALF_NS = 5.0;
  localparam int VECTOR_WORDS = 1 << 17;
  localparam longint CYCLE_LIMIT = 4_000_000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        form_in_valid = 1'b0;
  logic        form_in_ready;
  logic [63:0] form_in_data = '0;
  logic [7:0]  form_in_tag = '0;
  logic        form_in_last = 1'b0;
  logic        form_out_valid;
  logic        form_out_ready = 1'b1;
  logic [63:0] form_out_data;
  logic [7:0]  form_out_tag;
  logic        form_out_last;
  logic        form_out_error;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  squaring_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .form_in_valid  (form_in_valid),
    .form_in_ready  (form_in_ready),
    .form_in_data   (form_in_data),
    .form_in_tag    (form_in_tag),
    .form_in_last   (form_in_last),
    .form_out_valid (form_out_valid),
    .form_out_ready (form_out_ready),
    .form_out_data  (form_out_data),
    .form_out_tag   (form_out_tag),
    .form_out_last  (form_out_last),
    .form_out_error (form_out_error),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Opcode names
  function automatic string opcode_name(logic [5:0] code);
    case (code)
      OP_NOP: return "NOP";
      OP_JMP: return "JMP";
      OP_BR: return "BR";
      OP_CALL: return "CALL";
      OP_RET: return "RET";
      OP_LOOP: return "LOOP";
      OP_TICK: return "TICK";
      OP_SETERR: return "SETERR";
      OP_MOVI: return "MOVI";
      OP_ADDI: return "ADDI";
      OP_ADDR: return "ADDR";
      OP_SUBR: return "SUBR";
      OP_CMPR: return "CMPR";
      OP_CMPI: return "CMPI";
      OP_GET: return "GET";
      OP_SETM: return "SETM";
      OP_COPY: return "COPY";
      OP_NEG: return "NEG";
      OP_ABS: return "ABS";
      OP_ADD: return "ADD";
      OP_SUB: return "SUB";
      OP_CMP: return "CMP";
      OP_SHL: return "SHL";
      OP_SHR: return "SHR";
      OP_SETI: return "SETI";
      OP_MUL: return "MUL";
      OP_MAT: return "MAT";
      OP_MATROW: return "MATROW";
      OP_LEHMER: return "LEHMER";
      OP_SPILL: return "SPILL";
      OP_FILL: return "FILL";
      OP_PUSHM: return "PUSHM";
      OP_POPM: return "POPM";
      OP_RECV: return "RECV";
      OP_SEND: return "SEND";
      OP_RCP: return "RCP";
      OP_DIVSTEP: return "DIVSTEP";
      OP_BRBITS: return "BRBITS";
      OP_MATL: return "MATL";
      default: return $sformatf("OP%02h", code);
    endcase
  endfunction

  function automatic string branch_text(logic taken);
    string text;
    text = taken ? "taken" : "not";
    return text;
  endfunction

  function automatic string meta_text(slot_meta_t meta);
    return $sformatf("%0d/%0d/%0d/%0d", meta.len, meta.sign, meta.zero, meta.bits);
  endfunction

  function automatic string matrix_text(logic signed [31:0] u0, logic signed [31:0] v0,
                                        logic signed [31:0] u1, logic signed [31:0] v1);
    return $sformatf("%0d,%0d,%0d,%0d", u0, v0, u1, v1);
  endfunction

  // Read one limb of a slot straight from the bank macros
  function automatic logic [63:0] bank_limb(int slot, int limb);
    int bank = 2 * (slot >> 4) + (limb & 1);
    int word = 16 * (slot & 15) + (limb >> 1);
    // Take a write still held in the write buffer, the newer entry first, because an operation
    // that completes under the drain overlap may leave its last writes there.
    for (int entry = 1; entry >= 0; entry--) begin
      if (dut.u_banks.entry_valid[entry] && dut.u_banks.entry_bank[entry] == 2'(bank)
          && dut.u_banks.entry_address[entry] == 8'(word)) begin
        return dut.u_banks.entry_data[entry];
      end
    end
    case (bank)
      0: return dut.u_banks.u_bank0.u_macro.memory[word];
      1: return dut.u_banks.u_bank1.u_macro.memory[word];
      2: return dut.u_banks.u_bank2.u_macro.memory[word];
      default: return dut.u_banks.u_bank3.u_macro.memory[word];
    endcase
  endfunction

  // Print a slot as a signed hexadecimal number of len limbs
  function automatic string slot_value(int slot, int len);
    logic [2047:0] value = '0;
    if (len < 1) len = 1;
    if (len > 32) len = 32;
    for (int i = 0; i < len; i++) value[64 * i +: 64] = bank_limb(slot, i);
    if (value[64 * len - 1]) begin
      for (int i = len; i < 32; i++) value[64 * i +: 64] = '1;
      value = ~value + 2048'd1;
      return $sformatf("-0x%0h", value);
    end
    return $sformatf("0x%0h", value);
  endfunction

  // Instruction trace
  logic [63:0] execute_word;
  stream_op_t  issued;
  bit          trace_on = 1'b1;
  opcode_t     background_ops [$];

  always @(negedge core_clk) begin
    if (core_rst_n && !dut.core_reset && trace_on) trace_cycle();
  end

  task automatic trace_cycle();
    uinst_t word;
    string line;
    string name;
    int pc;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic sticky;

    // Record the operation as the stream control takes it
    if (dut.u_sequencer.op_valid && dut.u_sequencer.op_ready) begin
      issued = dut.u_sequencer.op;
      name = opcode_name(issued.opcode);
      line = $sformatf("@%0d %4d %s issue", cycle, dut.u_sequencer.execute_next_address - 10'd1, name);
      case (issued.opcode)
        OP_SETI, OP_PUSHM, OP_POPM: ;
        default: line = {line, $sformatf(" a=%0d:%s", issued.src_a, meta_text(issued.meta_a))};
      endcase
      case (issued.opcode)
        OP_ADD, OP_SUB, OP_CMP, OP_MUL, OP_MAT, OP_MATROW, OP_LEHMER, OP_MATL, OP_DIVSTEP:
          line = {line, $sformatf(" b=%0d:%s", issued.src_b, meta_text(issued.meta_b))};
        default: ;
      endcase
      if (issued.opcode == OP_LEHMER)
        line = {line, $sformatf(" l=%0d:%s mode=%0d", issued.src_l, meta_text(issued.meta_l), issued.lehmer_mode)};
      if (issued.opcode == OP_MATL)
        line = {line, $sformatf(" mode=%0d", issued.imm[1:0])};
      if (issued.opcode == OP_SHL || issued.opcode == OP_SHR || issued.opcode == OP_MATROW)
        line = {line, $sformatf(" shift=%0d", issued.shift)};
      if (issued.opcode == OP_MAT || issued.opcode == OP_MATROW || issued.opcode == OP_PUSHM || issued.opcode == OP_MATL)
        line = {line, $sformatf(" M=%s", matrix_text(issued.u0, issued.v0, issued.u1, issued.v1))};
      $display("%s", line);
      if (dut.u_sequencer.execute_background) background_ops.push_back(issued.opcode);
    end

    // Record the completion of a background operation
    // The reciprocal writes no slot, so its completion line carries no slot state.
    if (dut.u_sequencer.background_done) begin
      name = "?";
      if (background_ops.size() > 0) name = opcode_name(background_ops.pop_front());
      line = $sformatf("@%0d background done", cycle);
      if (name != "RCP")
        line = {line, $sformatf(" d%0d=%s v=%s", dut.u_sequencer.slot_write0_slot, meta_text(dut.op_result.meta0),
                                slot_value(dut.u_sequencer.slot_write0_slot, dut.op_result.meta0.len))};
      if (dut.u_sequencer.slot_write1)
        line = {line, $sformatf(" c%0d=%s v=%s", dut.u_sequencer.slot_write1_slot, meta_text(dut.op_result.meta1),
                                slot_value(dut.u_sequencer.slot_write1_slot, dut.op_result.meta1.len))};
      $display("%s", line);
    end

    // Retire the instruction in execute
    if (dut.u_sequencer.execute_valid && dut.u_sequencer.execute_done) begin
      word = execute_word;
      pc = int'(dut.u_sequencer.execute_next_address) - 1;
      name = opcode_name(word.opcode);
      line = $sformatf("@%0d %4d %s", cycle, pc, name);
      a_value = dut.u_sequencer.operand_a;
      b_value = dut.u_sequencer.operand_b;
      if (dut.u_sequencer.execute_stream && dut.u_sequencer.execute_background) begin
        line = {line, " background"};
      end else if (dut.u_sequencer.execute_stream) begin
        line = {line, " done"};
        case (issued.opcode)
          OP_COPY, OP_NEG, OP_ABS, OP_ADD, OP_SUB, OP_SHL, OP_SHR, OP_SETI, OP_MUL, OP_MATROW:
            line = {line, $sformatf(" d%0d=%s v=%s", issued.dst0, meta_text(dut.op_result.meta0),
                                    slot_value(issued.dst0, dut.op_result.meta0.len))};
          OP_MAT, OP_DIVSTEP:
            line = {line, $sformatf(" d%0d=%s v=%s c%0d=%s v=%s", issued.dst0, meta_text(dut.op_result.meta0),
                                    slot_value(issued.dst0, dut.op_result.meta0.len), issued.dst1,
                                    meta_text(dut.op_result.meta1),
                                    slot_value(issued.dst1, dut.op_result.meta1.len))};
          OP_FILL:
            line = {line, $sformatf(" d%0d=%s v=%s", issued.dst0, meta_text(issued.meta_a),
                                    slot_value(issued.dst0, issued.meta_a.len))};
          OP_CMP:
            line = {line, $sformatf(" lt=%0d eq=%0d", dut.op_result.cmp_lt, dut.op_result.cmp_eq)};
          OP_LEHMER:
            line = {line, $sformatf(" M=%s q=%0d noq=%0d cert=%0d zero=%0d",
                                    matrix_text(dut.lehmer_u0, dut.lehmer_v0, dut.lehmer_u1, dut.lehmer_v1),
                                    dut.lehmer_qcount, dut.lehmer_noq, dut.lehmer_certain, dut.lehmer_zero)};
          OP_POPM:
            line = {line, $sformatf(" M=%s", matrix_text(dut.op_result.u0, dut.op_result.v0, dut.op_result.u1,
                                                          dut.op_result.v1))};
          default: ;
        endcase
        sticky = dut.u_sequencer.overflow | dut.op_result.overflow;
        if (sticky) line = {line, " ovf"};
      end else if (dut.u_sequencer.execute_recv) begin
        line = {line, $sformatf(" tag=%0d err=%0d", dut.recv_tag, dut.recv_error)};
      end else if (dut.u_sequencer.execute_send) begin
        line = {line, $sformatf(" tag=%0d err=%0d", dut.send_tag, dut.send_error)};
        if (!dut.send_error)
          line = {line, $sformatf(" A=%s B=%s C=%s", slot_value(0, dut.send_length0), slot_value(16, dut.send_length1),
                                  slot_value(1, dut.send_length2))};
      end else begin
        case (word.opcode)
          OP_MOVI, OP_ADDI, OP_ADDR, OP_SUBR, OP_GET:
            line = {line, $sformatf(" R%0d=%0d", word.d[2:0], $signed(dut.u_sequencer.write_value))};
          OP_LOOP:
            line = {line, $sformatf(" R%0d=%0d %s", word.a[2:0], $signed(dut.u_sequencer.write_value),
                                    branch_text(dut.u_sequencer.taken))};
          OP_BR, OP_BRBITS:
            line = {line, " ", branch_text(dut.u_sequencer.taken)};
          OP_CMPR, OP_CMPI:
            line = {line, $sformatf(" %0d %0d", $signed(a_value), $signed(b_value))};
          OP_SETM:
            line = {line, $sformatf(" row=%0d %0d %0d", word.c[0], $signed(a_value), $signed(b_value))};
          OP_LEHMER:
            line = {line, $sformatf(" done M=%s q=%0d noq=%0d cert=%0d zero=%0d",
                                    matrix_text(dut.lehmer_u0, dut.lehmer_v0, dut.lehmer_u1, dut.lehmer_v1),
                                    dut.lehmer_qcount, dut.lehmer_noq, dut.lehmer_certain, dut.lehmer_zero)};
          default: ;
        endcase
      end
      $display("%s", line);
    end

    // Keep the word that enters execute
    if (dut.u_sequencer.take) execute_word = dut.u_sequencer.decode_word;
  endtask

  // Vectors
  logic [63:0] vectors [VECTOR_WORDS];
  string vector_path = "tests/cases/single.mem";
  int form_select = -1;
  int failures = 0;
  int checked = 0;
  int passed = 0;

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      waits++;
      if (waits > 64) begin
        $display("FAIL APB access to 0x%03h hangs", address);
        failures++;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error) begin
      $display("FAIL APB write 0x%03h = 0x%08h refused", address, data);
      failures++;
    end
  endtask

  // Configure from a config record
  task automatic configure(input int header, output int limbs);
    int iterations;
    limbs = int'(vectors[header][55:48]);
    iterations = int'(vectors[header][31:0]);
    $display("CONFIG limbs=%0d iterations=%0d", limbs, iterations);
    apb_write(12'h008, limbs);
    apb_write(12'h00c, iterations);
    for (int field = 0; field < 2; field++) begin
      for (int i = 0; i < limbs; i++) begin
        apb_write(12'h014, {23'h0, field[0], 3'h0, i[4:0]});
        apb_write(12'h018, vectors[header + 1 + field * limbs + i][31:0]);
        apb_write(12'h01c, vectors[header + 1 + field * limbs + i][63:32]);
      end
    end
    apb_write(12'h004, 32'h1);
  endtask

  // Send one form and check its result
  task automatic square_form(input int header, input int limbs);
    int count = int'(vectors[header][55:48]);
    logic [7:0] tag = vectors[header][47:40];
    bit error = vectors[header][32];
    int expected = header + 1 + count;
    int index = 0;
    int received = 0;
    bit bad = 1'b0;
    string text;
    longint start = cycle;

    fork
      begin
        while (index < count) begin
          @(negedge core_clk);
          form_in_valid = 1'b1;
          form_in_data = vectors[header + 1 + index];
          form_in_tag = tag;
          form_in_last = index == count - 1;
          if (form_in_ready) index++;
        end
        @(negedge core_clk);
        form_in_valid = 1'b0;
        form_in_last = 1'b0;
      end
      begin
        text = "";
        while (received < 3 * limbs) begin
          @(negedge core_clk);
          if (form_out_valid === 1'b1) begin
            text = {text, $sformatf(" %016h", form_out_data)};
            if (form_out_data !== (error ? 64'h0 : vectors[expected + received]) || form_out_tag !== tag ||
                form_out_error !== error || form_out_last !== (received == 3 * limbs - 1))
              bad = 1'b1;
            received++;
          end
          if (cycle - start > CYCLE_LIMIT) begin
            $display("FAIL tag %0d: no result after %0d cycles", tag, CYCLE_LIMIT);
            bad = 1'b1;
            break;
          end
        end
        $display("OUT tag=%0d err=%0d%s", form_out_tag, form_out_error, text);
      end
    join
    checked++;
    if (bad) failures++;
    else passed++;
    $display("%s tag %0d: %0d cycles", bad ? "FAIL" : "PASS", tag, cycle - start);
  endtask

  // Play the chosen forms of a file
  initial begin : main
    int index = 0;
    int form = 0;
    int limbs = 0;
    void'($value$plusargs("vectors=%s", vector_path));
    void'($value$plusargs("form=%d", form_select));
    $readmemh(vector_path, vectors);
    #(200.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(100.0);

    while (vectors[index][63:56] != 8'h00) begin
      if (vectors[index][63:56] == 8'h01) begin
        limbs = int'(vectors[index][55:48]);
        if (form_select < 0 || form_selected(index, form)) configure(index, limbs);
        index += 1 + 2 * limbs;
      end else if (vectors[index][63:56] == 8'h02) begin
        if (form_select < 0 || form == form_select) begin
          $display("FORM %0d", form);
          square_form(index, limbs);
        end
        form++;
        index += 1 + int'(vectors[index][55:48]) + 3 * limbs;
      end else begin
        $display("FAIL bad record 0x%016h at word %0d", vectors[index], index);
        failures++;
        break;
      end
    end
    repeat (200) @(negedge core_clk);
    if (checked == 0) begin
      $display("FAIL no form was run");
      failures++;
    end
    $display("%0d passed, %0d failed", passed, failures);
    $finish;
  end

  // A config record is played when the chosen form follows it
  function automatic bit form_selected(int header, int form);
    int index = header;
    int limbs = int'(vectors[header][55:48]);
    index += 1 + 2 * limbs;
    while (vectors[index][63:56] == 8'h02) begin
      if (form == form_select) return 1'b1;
      form++;
      index += 1 + int'(vectors[index][55:48]) + 3 * limbs;
    end
    return 1'b0;
  endfunction

endmodule
