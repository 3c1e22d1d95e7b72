--- a/tb/helmsman_tb.sv
+++ b/tb/helmsman_tb.sv
@@ -601,7 +601,7 @@
     '{REG_CARR_FREQ, 32'hFFFF_FFFF, 32'h0, "CARR_FREQ"},
     '{REG_TX_MSG_LO, 32'hFFFF_FFFF, 32'h0, "TX_MSG low"},
     '{REG_TX_MSG_HI, 32'hFFFF_FFFF, 32'h0, "TX_MSG high"},
-    '{REG_IRQ_EN, 32'h0000_07FF, 32'h0, "IRQ_EN"}
+    '{REG_IRQ_EN, 32'h0000_0FFF, 32'h0, "IRQ_EN"}
   };
 
   task automatic check_reset_values(input string when);
@@ -656,6 +656,15 @@
     expect_register(address, 32'hFFFF_FFFF, value, "first write after rst_n");
   endtask
 
+  // A FRAME_ADJ write while the one before it is pending is refused and sets STATUS.frame_adj_dropped (bit 11).
+  // Both write 0 samples, so the frames do not move whichever is applied. The first stays pending until the time
+  // base has applied it at the end of the next frame, or for as long as the time base is stopped.
+  task automatic refuse_frame_adjust(input string when);
+    write_register(REG_FRAME_ADJ, 32'h0);
+    write_register(REG_FRAME_ADJ, 32'h0);
+    expect_register(REG_STATUS, 32'h800, 32'h800, {"STATUS.frame_adj_dropped after a write while pending, ", when});
+  endtask
+
   // Smoke: registers, SPI rules, PPS, time base and transmit burst
   task automatic test_smoke();
     logic [31:0] data;
@@ -915,7 +924,7 @@
     for (int k = 0; k < 4; k++) begin
       phase = (real'(k) + 0.5) * core_period / 4.0;
       $display("%t resets: first write after rst_n, clock 39 at %0.2f ns after a core edge", $realtime, phase);
-      reset_then_write(250.0, REG_IRQ_EN, 32'h0000_0001 << k, phase);
+      reset_then_write(250.0, REG_IRQ_EN, (32'h0000_0001 << k) | 32'h0000_0800, phase);
     end
     write_register(REG_IRQ_EN, 32'h0);
     check_reset_values("after rst_n from a random state");
@@ -974,8 +983,10 @@
       phase = 25.0 * random.uniform();
       $display("%t resets: both soft resets at phase %0.2f ns", $realtime, phase);
       write_register(REG_STATUS, 32'hFFFF_FFFF);
+      refuse_frame_adjust("before both soft resets");
       soft_reset(32'h18, phase);
       expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.time_lost after both soft resets");
+      expect_register(REG_STATUS, 32'h800, 32'h800, "STATUS.frame_adj_dropped after both soft resets");
       measure_tx_delay(delay);
       check(delay == baseline, $sformatf("transmit delay %0d after both soft resets, %0d before", delay, baseline));
     end
@@ -984,12 +995,16 @@
     for (int k = 1; k < 3; k++) begin
       phase = 25.0 * random.uniform();
       $display("%t resets: rst_n in traffic at phase %0.2f ns%s", $realtime, phase, k == 2 ? " during rst_sample" : "");
+      refuse_frame_adjust("before rst_n");
+      write_register(REG_IRQ_EN, 32'h800);
+      check(sts_irq === 1'b1, "sts_irq from STATUS.frame_adj_dropped before rst_n");
       if (k == 2)
         write_ctrl(ctrl | 32'h8);
       @(posedge adc_clk);
       #(phase);
       dac.pause();
       reset_then_write(250.0, REG_NODE, 32'h0009_0303);
+      check(sts_irq === 1'b0, "sts_irq after rst_n in traffic");
       check_reset_values_except_node();
       adc.clear_peers();
       start_traffic(32'h2);
@@ -1803,6 +1818,7 @@
 
     // Later bursts start at the hold
     wait_until_sample(slot_start_of(161, own_slot) + int_len + 2 * TX_DAC_LATENCY);
+    test_frame_adjust_ties();
     write_ctrl(ctrl & ~32'h40);
     seen_positive = 0;
     foreach (dac.steered_starts[k]) begin
@@ -1828,10 +1844,242 @@
     write_ctrl(32'h0);
   endtask
 
+  // Rising edges of clk_core, so that a write can be placed in a chosen core cycle. The period is measured, as the
+  // simulator rounds each half period to its time precision.
+  longint core_edges = 0;
+  real core_edge_first;
+  real core_edge_last;
+
+  always @(posedge clk_core) begin
+    if (core_edges == 0)
+      core_edge_first = $realtime;
+    core_edge_last = $realtime;
+    core_edges++;
+  end
+
+  function automatic real core_edge_period();
+    return (core_edge_last - core_edge_first) / real'(core_edges - 1);
+  endfunction
+
+  // The first rising edge of clk_core after a time, and how far that time lies from the nearest edge
+  function automatic real core_edge_after(input real when, output real margin);
+    real period;
+    real steps;
+    real fraction;
+    period = core_edge_period();
+    steps = (when - core_edge_last) / period;
+    fraction = steps - $floor(steps);
+    margin = period * (fraction < 0.5 ? fraction : 1.0 - fraction);
+    return core_edge_last + ($floor(steps) + 1.0) * period;
+  endfunction
+
+  function automatic real magnitude(input real value);
+    return value < 0.0 ? -value : value;
+  endfunction
+
+  // Latest rise of sts_irq
+  real irq_rise = -1.0;
+
+  always @(posedge sts_irq)
+    irq_rise = $realtime;
+
+  // The clock filter decides on a whole-sample step at the first sample of slot 1. Its one-cycle request is in the
+  // core cycle that starts at the ninth rising edge of clk_core after the sample clock edge at which the receive FIFO
+  // takes that sample, the edge that starts bench sample slot start + 1: two synchronizer stages and the pop put the
+  // sample on the core's sample stream at the fifth edge, and the filter's compare and request take four more. A
+  // write is decoded in the cycle that starts at the third rising edge of clk_core after SPI clock 39 (two
+  // synchronizer stages, then the word is taken and decoded), and the register block's strobe follows a cycle later.
+  // Both latencies are the design's own and fixed in a simulation without delays, so every cycle is hit exactly,
+  // none by chance. The bench checks them with IRQ_EN bit 9: frame_adj_pending rises one cycle after the request
+  // that the time control takes, and sts_irq one cycle later, so sts_irq rises at the request's edge plus two
+  // cycles when the filter's request is taken, and at the decode edge plus three when the write is taken.
+  localparam int FILTER_REQUEST_EDGE = 9;
+  localparam int WRITE_DECODE_EDGE = 3;
+
+  // Edge that starts the filter's request cycle in the frame whose slot 1 starts at a bench sample
+  function automatic real filter_request_edge(input longint slot1_start, output real margin);
+    return core_edge_after(adc_phase + SAMPLE_PERIOD_NS * real'(slot1_start), margin)
+           + real'(FILTER_REQUEST_EDGE - 1) * core_edge_period();
+  endfunction
+
+  // Release 1.1: FRAME_ADJ writes against the clock filter's own requests. With the filter steering at its hold it
+  // asks for one sample less every other frame, and the write is decoded in each core cycle from two before to two
+  // after that request, one frame a case. When the write is decoded two cycles before the request, the host's
+  // adjustment is pending when the filter asks; one cycle before, the host's strobe is high then; in the request's
+  // own cycle the filter's request is cut at its source. In these three the host's value is applied in the next
+  // frame. The filter, not taken, asks again in the next frame, where the host's adjustment is still pending, and
+  // its step is taken in the frame after that; a held request would keep frame_adj_pending high into slot 0 of that
+  // frame. One and two cycles after the request the filter's step is pending when the host's strobe comes, so the
+  // write is refused, STATUS bit 11 is set, and FRAME_ADJ reads the refused value, not the applied one. The frame
+  // two after each host win carries no write, so that the filter's step lands in the third frame after the win
+  // without a write beside it.
+  // Every frame's time base adjustment, from the DAC bursts, is then compared with the steps that the filter
+  // recorded, so that a step taken by one side alone fails. A recorded step takes the code offset S off its hold and
+  // the steering refills it in the next frame, which the filter counts as applied steering in its prediction: OFFSET
+  // moves by DRIFT alone over a frame that follows no step, and by DRIFT less the refill (1/8 chip or more) over one
+  // that follows a step.
+  localparam int TIE_FRAMES_MAX = 24;
+
+  task automatic test_frame_adjust_ties();
+    int write_offsets[5] = '{-2, -1, 0, 1, 2};
+    logic [31:0] write_values[5] = '{32'd3, 32'd4, 32'd5, 32'd6, 32'd7};
+    longint slot1[TIE_FRAMES_MAX];
+    longint burst[TIE_FRAMES_MAX];
+    int expected[TIE_FRAMES_MAX];
+    int written[TIE_FRAMES_MAX];
+    real offset[TIE_FRAMES_MAX];
+    real drift;
+    real period;
+    real request;
+    real decode;
+    real call;
+    real margin;
+    real expected_rise;
+    real applied;
+    logic [31:0] data;
+    logic [31:0] drift_word;
+    longint limit;
+    int tie;
+    int frames;
+    int last_tie;
+    int count;
+    int adjust;
+    int host_wins[$];
+    int landed;
+    bit stepped;
+
+    $display("%t steer: FRAME_ADJ writes against the filter's requests", $realtime);
+    write_register(REG_STATUS, 32'h800);
+    write_register(REG_IRQ_EN, 32'h200);
+    read_register(REG_DRIFT, drift_word);
+    drift = real'($signed(drift_word)) / 16777216.0;
+    foreach (expected[k]) begin
+      expected[k] = 0;
+      written[k] = -1;
+    end
+
+    // Frame 0 of the sequence is the next one whose filter request is taken
+    limit = now_sample() + 3 * frame_len();
+    while (sts_irq !== 1'b0 && now_sample() < limit)
+      @(posedge adc_clk);
+    irq_rise = -1.0;
+    while (irq_rise < 0.0 && now_sample() < limit)
+      @(posedge adc_clk);
+    check(irq_rise >= 0.0, "no frame adjustment request of the clock filter within three frames");
+    if (irq_rise < 0.0)
+      return;
+    count = dac.bursts;
+    wait (dac.bursts > count);
+    burst[0] = dac.burst_starts[dac.burst_starts.size() - 1];
+    slot1[0] = burst[0] - TX_DAC_LATENCY;
+    request = filter_request_edge(slot1[0], margin);
+    if (margin >= 0.1)
+      check(magnitude(irq_rise - request - 2.0 * core_edge_period()) < 0.05,
+            $sformatf("filter's request: frame_adj_pending rose at %t, expected two cycles after the edge at %t",
+                      irq_rise, request));
+    expected[1] = -1;
+
+    // Frames 2, 4, ... carry the writes, then the adjustments and steps of the last are read
+    tie = 0;
+    last_tie = TIE_FRAMES_MAX;
+    frames = TIE_FRAMES_MAX;
+    for (int k = 1; k < frames; k++) begin
+      slot1[k] = slot1[k - 1] + longint'(frame_len() + expected[k - 1]);
+      if (k % 2 == 0) begin
+        expected[k + 1] = -1;
+        wait_until_sample(slot1[k] - 128);
+        check(sts_irq === 1'b0, $sformatf("frame %0d of the sequence: an adjustment is still pending in slot 0", k));
+        irq_rise = -1.0;
+        request = filter_request_edge(slot1[k], margin);
+        period = core_edge_period();
+        if (tie < 5 && margin >= 0.1 && !(host_wins.size() > 0 && k == host_wins[host_wins.size() - 1] + 2)) begin
+          decode = request + real'(write_offsets[tie]) * period;
+          call = decode - (real'(WRITE_DECODE_EDGE) - 0.5) * period - host.select_lead - 79.0 * host.half_period;
+          check(!host.busy && call > $realtime, "the SPI port is busy when a timed write must start");
+          if (call > $realtime)
+            #(call - $realtime);
+          write_register(REG_FRAME_ADJ, write_values[tie]);
+          written[k] = tie;
+          if (write_offsets[tie] <= 0) begin
+            expected[k + 1] = int'($signed(write_values[tie][7:0]));
+            host_wins.push_back(k);
+          end
+          expected_rise = write_offsets[tie] > 0 ? request + 2.0 * period : decode + 3.0 * period;
+          $display("%t steer: FRAME_ADJ = %0d decoded %0d cycles after the filter's request", $realtime,
+                   write_values[tie], write_offsets[tie]);
+          check(magnitude(irq_rise - expected_rise) < 0.05,
+                $sformatf("write decoded %0d cycles after the filter's request: frame_adj_pending rose at %t, expected %t (%s)",
+                          write_offsets[tie], irq_rise, expected_rise, write_offsets[tie] > 0 ? "the filter's" : "the write's"));
+          tie++;
+          if (tie == 5)
+            last_tie = k;
+        end
+      end
+      wait_until_sample(slot1[k] + slot_len + 8);
+      burst[k] = dac.burst_starts[dac.burst_starts.size() - 1];
+      check(burst[k] == slot1[k] + TX_DAC_LATENCY, $sformatf("frame %0d of the sequence: burst at bench sample %0d, expected %0d",
+                                                              k, burst[k], slot1[k] + TX_DAC_LATENCY));
+      if (k % 2 == 0 && written[k] < 0 && margin >= 0.1)
+        check(magnitude(irq_rise - request - 2.0 * period) < 0.05,
+              $sformatf("filter's request: frame_adj_pending rose at %t, expected two cycles after the edge at %t",
+                        irq_rise, request));
+      read_register(REG_OFFSET, data);
+      offset[k] = signed_16_16(data);
+      if (written[k] >= 0) begin
+        read_register(REG_STATUS, data);
+        check(data[11] == (write_offsets[written[k]] > 0) && data[9],
+              $sformatf("STATUS %h after a write decoded %0d cycles after the filter's request", data,
+                        write_offsets[written[k]]));
+        expect_register(REG_FRAME_ADJ, 32'hFFFF_FFFF, write_values[written[k]], "FRAME_ADJ after a write against the filter");
+        if (data[11]) begin
+          write_register(REG_STATUS, 32'h800);
+          expect_register(REG_STATUS, 32'h800, 32'h0, "STATUS.frame_adj_dropped after its clearing write");
+        end
+      end
+      if (k == last_tie + 3)
+        frames = k + 1;
+    end
+    check(tie == 5, $sformatf("%0d of the five write cycles placed", tie));
+
+    // Each frame's adjustment against the expected one and against the filter's recorded step
+    for (int k = 0; k + 2 < frames; k++) begin
+      adjust = int'(burst[k + 1] - burst[k]) - frame_len();
+      applied = offset[k + 1] + drift - offset[k + 2];
+      stepped = applied > 0.0625;
+      $display("%t steer: frame %0d of the sequence adjusted by %0d samples, steering of %0.4f chip applied after it",
+               $realtime, k, adjust, applied);
+      check(adjust == expected[k], $sformatf("frame %0d of the sequence adjusted by %0d samples, expected %0d", k, adjust,
+                                             expected[k]));
+      check((adjust == -1) == stepped,
+            $sformatf("frame %0d of the sequence: the time base adjusted by %0d samples and the filter %s a step", k,
+                      adjust, stepped ? "recorded" : "did not record"));
+    end
+
+    // The filter's step after each host win: its request meets the written adjustment in the next frame and is
+    // taken in the one after, so the step lands three frames after the win
+    check(host_wins.size() == 3, $sformatf("%0d host wins, expected 3", host_wins.size()));
+    foreach (host_wins[j]) begin
+      landed = -1;
+      for (int k = host_wins[j] + 1; k + 1 < frames && landed < 0; k++) begin
+        if (burst[k + 1] - burst[k] - frame_len() == -1)
+          landed = k;
+      end
+      $display("%t steer: the filter's step after the host's win in frame %0d landed in frame %0d", $realtime,
+               host_wins[j], landed);
+      check(written[host_wins[j] + 2] < 0, $sformatf("frame %0d, two after a host win, carries a write", host_wins[j] + 2));
+      check(landed == host_wins[j] + 3, $sformatf("the filter's step after the host's win in frame %0d landed in frame %0d, expected %0d",
+                                                  host_wins[j], landed, host_wins[j] + 3));
+    end
+    read_register(REG_DRIFT, data);
+    check(data == drift_word, $sformatf("DRIFT %h after the writes, %h before", data, drift_word));
+    write_register(REG_IRQ_EN, 32'h0);
+  endtask
+
   // PPS alignment restarts the frames at a shared PPS edge; a frame adjustment lengthens one last slot
   task automatic test_frame();
     longint pps_edge;
     longint count;
+    longint write_sample;
     longint bursts_before;
     longint expected_start;
     int index;
@@ -1882,7 +2130,30 @@
     write_register(REG_FRAME_ADJ, 32'd20);
     expect_register(REG_STATUS, 32'h200, 32'h200, "STATUS.frame_adj_pending after the write");
     index = dac.burst_starts.size();
-    wait_samples(3 * frame_len());
+    write_sample = now_sample();
+
+    // A second write while the first is pending is refused and sets STATUS.frame_adj_dropped. FRAME_ADJ reads the
+    // refused value; the adjusted frame below shows that only the first was applied. Bit 11 drives sts_irq only
+    // with IRQ_EN bit 11 set, is kept by a write of 1 to every other STATUS bit and cleared by a 1 to its own.
+    $display("%t frame: FRAME_ADJ write while the adjustment is pending", $realtime);
+    write_register(REG_FRAME_ADJ, 32'd7);
+    expect_register(REG_STATUS, 32'hA00, 32'hA00, "STATUS.frame_adj_dropped and frame_adj_pending after a write while pending");
+    expect_register(REG_FRAME_ADJ, 32'hFFFF_FFFF, 32'd7, "FRAME_ADJ after a refused write");
+    check(sts_irq === 1'b0, "sts_irq with STATUS.frame_adj_dropped set and IRQ_EN bit 11 off");
+    write_register(REG_IRQ_EN, 32'h800);
+    expect_register(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h800, "IRQ_EN bit 11 read back");
+    check(sts_irq === 1'b1, "sts_irq from STATUS.frame_adj_dropped with IRQ_EN bit 11 on");
+    write_register(REG_STATUS, 32'hFFFF_F7FF);
+    expect_register(REG_STATUS, 32'h800, 32'h800, "STATUS.frame_adj_dropped after a write of 1 to every other bit");
+    check(sts_irq === 1'b1, "sts_irq after a write of 1 to every other STATUS bit");
+    write_register(REG_IRQ_EN, 32'h0);
+    check(sts_irq === 1'b0, "sts_irq with IRQ_EN bit 11 off again");
+    write_register(REG_IRQ_EN, 32'h800);
+    write_register(REG_STATUS, 32'h800);
+    expect_register(REG_STATUS, 32'h800, 32'h0, "STATUS.frame_adj_dropped after its clearing write");
+    check(sts_irq === 1'b0, "sts_irq after clearing STATUS.frame_adj_dropped");
+    write_register(REG_IRQ_EN, 32'h0);
+    wait_until_sample(write_sample + 3 * frame_len());
     expect_register(REG_STATUS, 32'h200, 32'h0, "STATUS.frame_adj_pending after the adjusted frame");
     adjusted = -1;
     for (int k = index; k < dac.burst_starts.size(); k++) begin
