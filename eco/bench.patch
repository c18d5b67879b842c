--- a/tb/squaring_engine_tb.sv
+++ b/tb/squaring_engine_tb.sv
@@ -1225,6 +1225,7 @@
       note($sformatf("%0d of %0d racing writes accepted", race_accepted, int'(previous)));
       race_commits_and_limb_writes(header, form);
       finish_segment();
+      count_at_port(form);
     endtask
 
     // Race a configuration write against the first limb of a form. An accepted
@@ -1557,14 +1558,15 @@
       check_room(1'b1);
       apb_expect(ADDR_STATUS, 32'h22f, STATUS_MASK);
 
-      // Count forms as they enter the banks and results as they leave them
+      // Count forms as they enter the banks and results as they leave the port
       apb_expect(ADDR_FORMS_IN, 32'd3);
-      apb_expect(ADDR_FORMS_OUT, 32'd2);
+      apb_expect(ADDR_FORMS_OUT, 32'd0);
       apb_expect(ADDR_ERRORS, 32'd0);
 
       // Drain through random stalls, then again with input gaps
       ready_mode = READY_RANDOM;
       wait_results(1'b1);
+      finish_segment();
       input_gap_percent = 40;
       for (int i = 0; i < 4; i++) send_form(form, fresh_tag());
       finish_segment();
@@ -1727,6 +1729,266 @@
       if (crossing_cycles < 40) fail($sformatf("only %0d cycles with a limb in and a limb out", crossing_cycles));
     endtask
 
+    // Counters at the result port
+
+    longint phase_period_ps = 0;
+    longint phase_origin_ps = -1;
+    int sweep_flip;
+    longint sweep_taken;
+    int commits_accepted;
+    int commits_refused_from;
+
+    // Take the time through a real variable, because Verilator 5.046 reads $realtime as whole ns
+    // inside a cast
+    function automatic longint now_ps();
+      real now;
+      now = $realtime;
+      return longint'(now * 1000.0);
+    endfunction
+
+    // Find how often the two clocks return to one phase
+    task automatic measure_phase_period();
+      longint start;
+      longint core_ps;
+      longint apb_ps;
+      longint divisor;
+      longint rest;
+      longint step;
+      @(posedge core_clk);
+      start = now_ps();
+      @(posedge core_clk);
+      core_ps = now_ps() - start;
+      apb_ps = longint'(2000.0 * APB_HALF_PERIOD_NS);
+      divisor = core_ps;
+      rest = apb_ps;
+      while (rest != 0) begin
+        step = divisor % rest;
+        divisor = rest;
+        rest = step;
+      end
+      phase_period_ps = core_ps / divisor * apb_ps;
+      note($sformatf("the clocks return to one phase every %0d ps", phase_period_ps));
+    endtask
+
+    // Start each raced access at one phase of the two clocks, so that the core takes its sample
+    // the same number of core cycles after the start
+    task automatic wait_locked_phase();
+      if (phase_period_ps == 0) measure_phase_period();
+      @(negedge apb_clk);
+      if (phase_origin_ps < 0) phase_origin_ps = now_ps();
+      while ((now_ps() - phase_origin_ps) % phase_period_ps != 0) @(negedge apb_clk);
+    endtask
+
+    // Reserve zero words for the result of an error form
+    function automatic int zero_words(input int count);
+      int base;
+      base = vector_top;
+      for (int i = 0; i < count; i++) vectors[base + i] = '0;
+      vector_top = base + count;
+      return base;
+    endfunction
+
+    // Queue a form one limb short, which comes back as an error result
+    task automatic send_short_form(input int header);
+      job_t job;
+      job.first = header + 1;
+      job.count = 3 * config_limbs - 1;
+      job.pause_at = -1;
+      job.result = zero_words(3 * config_limbs);
+      job.limbs = 3 * config_limbs;
+      job.tag = fresh_tag();
+      job.error = 1'b1;
+      send_queue.push_back(job);
+      count_waiting_form(job);
+    endtask
+
+    task automatic drain_results();
+      output_limb_budget = -1;
+      ready_mode = READY_ALWAYS;
+      wait_results();
+      wait_idle();
+    endtask
+
+    // Let the port take every limb of the next result except the last
+    task automatic hold_last_limb();
+      longint start;
+      longint limit;
+      start = core_cycle;
+      limit = longint'(config_iterations + 1) * SQUARING_CYCLE_LIMIT;
+      ready_mode = READY_ALWAYS;
+      output_limb_budget = 3 * config_limbs - 1;
+      while (!(output_limb_budget == 0 && monitor_busy && monitor_index == monitor_job.limbs - 1 &&
+               form_out_valid === 1'b1) && core_cycle - start <= limit)
+        @(negedge core_clk);
+      if (core_cycle - start > limit) fail("no result held at its last limb");
+    endtask
+
+    // Take the held last limb in a given core cycle of an access to a core register. The limb is
+    // taken on the core edge that brings core_cycle to sweep_taken.
+    task automatic take_during_access(input bit write, input logic [11:0] address, input logic [31:0] value,
+                                      input int offset, output logic [31:0] data, output bit error,
+                                      output longint access_end);
+      bit completed;
+      wait_locked_phase();
+      fork
+        begin
+          apb_access(write, address, value, 1'b1, data, error, completed);
+          access_end = core_cycle;
+        end
+        begin
+          repeat (offset) @(posedge core_clk);
+          if (offset > 0) #(period_ns / 4.0);
+          sweep_taken = core_cycle + 1;
+          output_limb_budget = 1;
+        end
+      join
+      if (!completed) fail($sformatf("%s of %s with a last limb taken in core cycle %0d did not complete",
+                                     write ? "write" : "read", register_name(address), offset));
+      while (output_limb_budget != 0) @(negedge core_clk);
+    endtask
+
+    // Read a counter while the held last limb of a result is taken at a given offset. The read may
+    // count the result or not, but never once it has ended before the limb is taken, and from the
+    // first offset that leaves the result out, every later one must leave it out too.
+    task automatic count_at_offset(input logic [11:0] address, input int offset, input logic [31:0] count);
+      logic [31:0] data;
+      bit error;
+      longint access_end;
+      hold_last_limb();
+      apb_expect(address, count);
+      take_during_access(1'b0, address, '0, offset, data, error, access_end);
+      if (error) begin
+        fail($sformatf("read %s refused", register_name(address)));
+      end else if (data == count + 32'd1) begin
+        if (access_end < sweep_taken)
+          fail($sformatf("%s read 0x%08h, counting a result whose last limb was taken after the read ended",
+                         register_name(address), data));
+        else if (sweep_flip >= 0)
+          fail($sformatf("%s counted a result taken at offset %0d of a read and not one taken at offset %0d",
+                         register_name(address), offset, sweep_flip));
+      end else if (data == count) begin
+        if (sweep_flip < 0) sweep_flip = offset;
+      end else begin
+        fail($sformatf("%s read 0x%08h with a last limb taken at offset %0d, expected 0x%08h or 0x%08h",
+                       register_name(address), data, offset, count, count + 32'd1));
+      end
+    endtask
+
+    // Race the last limb of a result against a read of FORMS_OUT or ERRORS at each offset
+    task automatic sweep_count(input logic [11:0] address, input bit error_results, input int form,
+                               input int first, input int last);
+      logic [31:0] count;
+      drain_results();
+      apb_read(address, count);
+      for (int offset = first; offset <= last; offset++) begin
+        if (error_results) send_short_form(form);
+        else send_form(form, fresh_tag());
+      end
+      sweep_flip = -1;
+      for (int offset = first; offset <= last; offset++)
+        count_at_offset(address, offset, count + 32'(offset - first));
+
+      // Read again once the second core edge after the last limb has passed
+      while (core_cycle < sweep_taken + 2) @(negedge core_clk);
+      apb_expect(address, count + 32'(last - first + 1));
+      note($sformatf("%s leaves out a result whose last limb is taken from offset %0d of a read on",
+                     register_name(address), sweep_flip));
+    endtask
+
+    // Read STATUS while the last limb of a single result is taken at a given offset
+    task automatic busy_at_offset(input int form, input int offset);
+      logic [31:0] status;
+      bit error;
+      longint access_end;
+      drain_results();
+      send_form(form, fresh_tag());
+      hold_last_limb();
+      take_during_access(1'b0, ADDR_STATUS, '0, offset, status, error, access_end);
+      if (error || ((status & STATUS_MASK) !== 32'h1 && (status & STATUS_MASK) !== 32'h3))
+        fail($sformatf("STATUS 0x%03h, error %b, with one result at the port", status[11:0], error));
+      else if (status[1] && sweep_flip < 0)
+        sweep_flip = offset;
+      else if (!status[1] && sweep_flip >= 0)
+        fail($sformatf("STATUS.busy low at offset %0d of a read and high at offset %0d", offset, sweep_flip));
+    endtask
+
+    // Commit while the last limb of a single result is taken at a given offset. A refused commit
+    // leaves the result counted once, and an accepted one clears every counter after it has counted.
+    task automatic commit_at_offset(input int form, input int offset);
+      logic [31:0] data;
+      logic [31:0] forms_in;
+      logic [31:0] forms_out;
+      bit error;
+      longint access_end;
+      drain_results();
+      send_form(form, fresh_tag());
+      hold_last_limb();
+      apb_read(ADDR_FORMS_IN, forms_in);
+      apb_read(ADDR_FORMS_OUT, forms_out);
+      take_during_access(1'b1, ADDR_CONTROL, 32'h1, offset, data, error, access_end);
+      if (!error) begin
+        commits_accepted++;
+        if (commits_refused_from >= 0)
+          fail($sformatf("commit accepted with a last limb at offset %0d, refused at offset %0d", offset,
+                         commits_refused_from));
+        segment_forms = 0;
+        segment_errors = 0;
+        segment_squarings_min = 0;
+        segment_squarings_max = 0;
+        apb_expect(ADDR_FORMS_IN, 32'h0);
+        apb_expect(ADDR_FORMS_OUT, 32'h0);
+        apb_expect(ADDR_ERRORS, 32'h0);
+      end else begin
+        if (commits_refused_from < 0) commits_refused_from = offset;
+        apb_expect(ADDR_FORMS_IN, forms_in);
+        apb_expect(ADDR_FORMS_OUT, forms_out + 32'd1);
+      end
+    endtask
+
+    // Race the last limb of a result against counter reads, STATUS reads and commits. Every access
+    // starts at one phase of the clocks, so an offset stands for one core cycle of the core's sample.
+    task automatic count_at_port(input int form);
+      logic [31:0] data;
+      longint start;
+      int span;
+      int count_flip;
+      note("counters at the result port");
+      drain_results();
+      wait_locked_phase();
+      start = core_cycle;
+      apb_read(ADDR_FORMS_OUT, data, 1'b0, 1'b1);
+      span = int'(core_cycle - start) + 2;
+
+      note($sformatf("FORMS_OUT against the last limb of a result in each of %0d core cycles", span + 1));
+      sweep_count(ADDR_FORMS_OUT, 1'b0, form, 0, span);
+      count_flip = sweep_flip;
+      if (count_flip <= 0) fail($sformatf("FORMS_OUT counted no result taken early in a read (%0d)", count_flip));
+
+      note("ERRORS against the last limb of an error result");
+      sweep_count(ADDR_ERRORS, 1'b1, form, count_flip - 2, count_flip + 2);
+      if (sweep_flip != count_flip)
+        fail($sformatf("ERRORS leaves a result out from offset %0d of a read, FORMS_OUT from offset %0d",
+                       sweep_flip, count_flip));
+
+      // Busy falls one core edge after the last limb is taken and the count shows one edge later
+      note("STATUS.busy against the last limb of a single result");
+      sweep_flip = -1;
+      for (int offset = count_flip - 2; offset <= count_flip + 2; offset++) busy_at_offset(form, offset);
+      if (sweep_flip != count_flip + 1)
+        fail($sformatf("STATUS.busy high from offset %0d of a read and FORMS_OUT short from offset %0d, expected %0d",
+                       sweep_flip, count_flip, count_flip + 1));
+
+      note("commit against the last limb of a single result");
+      commits_accepted = 0;
+      commits_refused_from = -1;
+      for (int offset = count_flip - 4; offset <= count_flip + 4; offset++) commit_at_offset(form, offset);
+      note($sformatf("%0d of 9 commits accepted, refused from offset %0d", commits_accepted, commits_refused_from));
+      if (commits_accepted == 0 || commits_refused_from < 0)
+        fail("the commits against a last limb were not both accepted and refused");
+      drain_results();
+      finish_segment();
+    endtask
+
   endclass
 
   Bench bench = new;
