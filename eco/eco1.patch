--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
     "plusargs": [
       "+test=workload",
       "+test=idle +then=gating",
-      "+test=noiseless",
+      "+test=noiseless +then=priority78",
       "+test=frames +seed=2",
       "+test=noise78",
       "+test=events +seed=3",
@@ -81,7 +81,7 @@
       "+test=tmcc +seed=5",
       "+test=slow_ts +seed=6 +then=alignment",
       "+test=rs +seed=7",
-      "+test=axi",
+      "+test=axi +then=priority",
       "+test=mixed"
     ]
   },
--- a/rtl/odec_issue.sv
+++ b/rtl/odec_issue.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // odec_issue.sv
-// Round-robin context issue and survivor block credit
+// Context issue, fill priority and survivor block credit
 // ============================================================================
 
 module odec_issue
@@ -31,13 +31,36 @@
   output logic        step_zero_metrics
 );
 
-  localparam int MAX_BLOCKS = 4;
+  localparam int MAX_BLOCKS    = 4;
+  localparam int PRIORITY_MARK = 12;
 
-  logic [1:0] last_layer;
+  // One-hot in the order A, C, B with A set at reset, the code that synthesis
+  // gave the released netlist, so that the ECO keeps its three flops
+  (* fsm_encoding = "none" *)
+  logic [2:0] last_layer;
+  logic [2:0] last_next;
+  logic       last_a;
+  logic       last_b;
+  logic       picked;
   logic [7:0] survivor_addr [NUM_LAYERS];
   logic [2:0] blocks_held [NUM_LAYERS];
   logic [2:0] started;
 
+  logic [4:0] fill [NUM_LAYERS];
+  logic [2:0] ready;
+  logic [2:0] urgent;
+  logic [1:0] priority_next;
+  logic       start_b;
+  logic       start_c;
+  logic [2:0] from_a;
+  logic [2:0] from_b;
+  logic [2:0] from_c;
+
+  // Kept in its two-bit code, which synthesis would otherwise recode one-hot
+  // into three flops
+  (* fsm_encoding = "none" *)
+  logic [1:0] priority_pick;
+
   logic [2:0] eligible;
   logic [2:0] grant;
   logic [1:0] grant_layer;
@@ -52,42 +75,115 @@
 
   always_comb begin
     for (int layer = 0; layer < NUM_LAYERS; layer++) begin
-      eligible[layer] = step_ready[layer] & layer_used[layer] & ~issue_gap
+      ready[layer]    = step_ready[layer] & layer_used[layer]
                         & ((survivor_addr[layer][5:0] != 6'd0) | (blocks_held[layer] < 3'(MAX_BLOCKS)));
+      eligible[layer] = ready[layer] & ~issue_gap;
+    end
+  end
+
+  // ==========================================================================
+  // Fill priority
+  // ==========================================================================
+
+  assign fill[0] = fill_a;
+  assign fill[1] = fill_b;
+  assign fill[2] = fill_c;
+
+  always_comb begin
+    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
+      urgent[layer] = ready[layer] & (fill[layer] > 5'(PRIORITY_MARK));
+    end
+  end
+
+  assign last_a = last_layer[0];
+  assign last_b = last_layer[2];
+
+  // Pick code: 0 none, 1 A, 2 B, 3 C
+  always_comb begin
+    priority_next = 2'd0;
+    if (last_a) begin
+      if (urgent[1])      priority_next = 2'd2;
+      else if (urgent[2]) priority_next = 2'd3;
+      else if (urgent[0]) priority_next = 2'd1;
     end
+    else if (last_b) begin
+      if (urgent[2])      priority_next = 2'd3;
+      else if (urgent[0]) priority_next = 2'd1;
+      else if (urgent[1]) priority_next = 2'd2;
+    end
+    else begin
+      if (urgent[0])      priority_next = 2'd1;
+      else if (urgent[1]) priority_next = 2'd2;
+      else if (urgent[2]) priority_next = 2'd3;
+    end
+  end
+
+  // The pick is loaded every cycle, with no enable, and only moves where the
+  // search starts, so the grant path gains no logic depth.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      priority_pick <= 2'd0;
+    else
+      priority_pick <= priority_next;
   end
 
-  // Round robin from the layer after the last one issued
+  // Search start: the picked layer, else the layer after the last one issued
+  assign start_b = (priority_pick == 2'd2) | ((priority_pick == 2'd0) & last_a);
+  assign start_c = (priority_pick == 2'd3) | ((priority_pick == 2'd0) & last_b);
+
+  // ==========================================================================
+  // Round robin
+  // ==========================================================================
+
   always_comb begin
-    grant = 3'b000;
-    case (last_layer)
-      2'd0: begin
-        if (eligible[1])      grant = 3'b010;
-        else if (eligible[2]) grant = 3'b100;
-        else if (eligible[0]) grant = 3'b001;
-      end
-      2'd1: begin
-        if (eligible[2])      grant = 3'b100;
-        else if (eligible[0]) grant = 3'b001;
-        else if (eligible[1]) grant = 3'b010;
-      end
-      default: begin
-        if (eligible[0])      grant = 3'b001;
-        else if (eligible[1]) grant = 3'b010;
-        else if (eligible[2]) grant = 3'b100;
-      end
-    endcase
+    from_a = 3'b000;
+    if (eligible[0])      from_a = 3'b001;
+    else if (eligible[1]) from_a = 3'b010;
+    else if (eligible[2]) from_a = 3'b100;
+
+    from_b = 3'b000;
+    if (eligible[1])      from_b = 3'b010;
+    else if (eligible[2]) from_b = 3'b100;
+    else if (eligible[0]) from_b = 3'b001;
+
+    from_c = 3'b000;
+    if (eligible[2])      from_c = 3'b100;
+    else if (eligible[0]) from_c = 3'b001;
+    else if (eligible[1]) from_c = 3'b010;
   end
 
+  // The two starts never hold together in a reachable state. Their searches
+  // are ORed all the same, which is what the released netlist does for the
+  // unused last-layer codes, so that the ECO can keep its grant wires.
+  assign grant = (start_b | start_c) ? (({3{start_b}} & from_b) | ({3{start_c}} & from_c)) : from_a;
+
   assign grant_layer = {grant[2], grant[1]};
   assign issue       = grant;
   assign issue_any   = |grant;
 
+  // ==========================================================================
+  // Last layer issued
+  // ==========================================================================
+
+  function automatic logic [2:0] layer_code(logic [2:0] layers);
+    return {layers[1], layers[2], layers[0]};
+  endfunction
+
+  // Each set bit adds the code that it moves to, as a one-hot state machine
+  // does, so that the unused codes also behave as in the released netlist.
+  // Without a pick the search of each bit is its own round robin.
+  assign picked = priority_pick != 2'd0;
+
+  assign last_next = ({3{last_layer[0]}} & (issue_any ? layer_code(picked ? grant : from_b) : 3'b001))
+                   | ({3{last_layer[1]}} & (issue_any ? layer_code(picked ? grant : from_a) : 3'b010))
+                   | ({3{last_layer[2]}} & (issue_any ? layer_code(picked ? grant : from_c) : 3'b100));
+
+  // Loaded every cycle, with no enable
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
-      last_layer <= 2'd0;
-    else if (issue_any)
-      last_layer <= grant_layer;
+      last_layer <= 3'b001;
+    else
+      last_layer <= last_next;
   end
 
   // ==========================================================================
--- a/tb/odec_tb.sv
+++ b/tb/odec_tb.sv
@@ -2073,6 +2073,289 @@
   endtask
 
   // ==========================================================================
+  // priority
+  // ==========================================================================
+
+  // Issue order under the fill priority, checked on the ports. The fill of
+  // each layer follows from the beats taken and the soft values that the
+  // issued steps take, in the order of the layer's puncture pattern. At rate
+  // 1/2 every step takes one beat, and at rate 7/8 four beats last seven
+  // steps. The model below issues steps by the rules of the specification and
+  // predicts FILL and sb_ready in every cycle.
+  localparam int PRIORITY_MARK = 12;
+
+  bit     issue_model_on  = 1'b0;
+  int     model_fill[3]   = '{0, 0, 0};
+  bit     model_staged    = 1'b0;
+  int     model_stage_layer;
+  bit     model_step      = 1'b0;
+  int     model_last      = 0;
+  int     model_pick      = -1;
+  bit     model_ready     = 1'b0;
+  int     model_steps[3]  = '{0, 0, 0};
+  int     model_rate[3]   = '{RATE_1_2, RATE_1_2, RATE_1_2};
+  int     model_phase[3]  = '{0, 0, 0};
+  bit     model_offset[3] = '{0, 0, 0};
+  logic [31:0] fill_log[longint];
+
+  // Decisions seen, by kind. A win is a step that plain round robin would
+  // have given to another layer.
+  int     single_wins         = 0;
+  int     tie_wins            = 0;
+  int     tie_turns           = 0;
+  int     triple_decisions    = 0;
+  int     round_robin_returns = 0;
+  int     last_tie_layer      = -1;
+  bit     priority_before     = 1'b0;
+  int     beatless_wins       = 0;
+
+  function automatic logic [31:0] fill_word(int fill[3]);
+    return {11'd0, 5'(fill[2]), 3'd0, 5'(fill[1]), 3'd0, 5'(fill[0])};
+  endfunction
+
+  // Soft values that the next step of a layer takes
+  function automatic int step_values(int layer);
+    logic [6:0] x_mask;
+    logic [6:0] y_mask;
+    x_mask = puncture_x(model_rate[layer]);
+    y_mask = puncture_y(model_rate[layer]);
+    return int'(x_mask[model_phase[layer]]) + int'(y_mask[model_phase[layer]]);
+  endfunction
+
+  // A beat whose first value is taken stays in the buffer until its second is
+  function automatic bit step_complete(int layer);
+    return 2 * model_fill[layer] - int'(model_offset[layer]) >= step_values(layer);
+  endfunction
+
+  always @(posedge clk) begin : issue_model
+    int grant;
+    int plain;
+    int start;
+    int layer;
+    int urgent_count;
+    int pick_next;
+    int used;
+    int popped;
+    bit taken;
+    bit room;
+
+    if (issue_model_on) begin
+      if (sb_ready !== model_ready)
+        fail($sformatf("sb_ready %b, model %b", sb_ready, model_ready));
+
+      // Decision of the cycle ending at this edge
+      grant = -1;
+      plain = -1;
+      if (!model_step) begin
+        start = (model_pick >= 0) ? model_pick : (model_last + 1) % 3;
+        for (int k = 0; k < 3; k++) begin
+          layer = (start + k) % 3;
+          if (grant < 0 && step_complete(layer))
+            grant = layer;
+          layer = (model_last + 1 + k) % 3;
+          if (plain < 0 && step_complete(layer))
+            plain = layer;
+        end
+      end
+
+      // Pick for the next cycle, from this cycle's fill
+      pick_next    = -1;
+      urgent_count = 0;
+      for (int k = 1; k <= 3; k++) begin
+        layer = (model_last + k) % 3;
+        if (model_fill[layer] > PRIORITY_MARK && step_complete(layer)) begin
+          urgent_count++;
+          if (pick_next < 0)
+            pick_next = layer;
+        end
+      end
+
+      // Kinds of decision
+      if (grant >= 0) begin
+        if (model_pick >= 0 && grant != plain && urgent_count == 1)
+          single_wins++;
+        if (model_pick >= 0 && grant != plain && urgent_count == 2)
+          tie_wins++;
+        if (model_pick >= 0 && urgent_count == 3)
+          triple_decisions++;
+        if (model_pick >= 0 && urgent_count >= 2) begin
+          if (last_tie_layer >= 0 && grant != last_tie_layer)
+            tie_turns++;
+          last_tie_layer = grant;
+        end
+        if (model_pick < 0 && priority_before && grant == plain && step_complete(model_last) && grant != model_last)
+          round_robin_returns++;
+        priority_before = model_pick >= 0;
+      end
+
+      // Ready rule, counting beats staged and taken in this cycle
+      taken = sb_valid === 1'b1 && sb_ready === 1'b1 && sb_layer !== 2'd3;
+      room  = 1'b1;
+      for (int l = 0; l < 3; l++)
+        if (model_fill[l] + (model_staged && model_stage_layer == l) + (taken && sb_layer == 2'(l)) > 15)
+          room = 1'b0;
+      model_ready = room;
+
+      // Values and beats that the step takes
+      popped = 0;
+      if (grant >= 0) begin
+        used                = int'(model_offset[grant]) + step_values(grant);
+        popped              = used / 2;
+        model_offset[grant] = used % 2;
+        model_phase[grant]  = (model_phase[grant] + 1) % puncture_period(model_rate[grant]);
+        if (model_pick >= 0 && grant == model_pick && popped == 0)
+          beatless_wins++;
+      end
+
+      // State of the next cycle
+      for (int l = 0; l < 3; l++)
+        model_fill[l] += (model_staged && model_stage_layer == l) - ((grant == l) ? popped : 0);
+      model_staged      = taken;
+      model_stage_layer = sb_layer;
+      model_step        = grant >= 0;
+      if (grant >= 0) begin
+        model_last = grant;
+        model_steps[grant]++;
+      end
+      model_pick = pick_next;
+      fill_log[cycle + 1] = fill_word(model_fill);
+    end
+  end
+
+  task automatic priority_beats(int layer, int count);
+    for (int i = 0; i < count; i++)
+      builder.items.push_back(beat_item(4'(3 * i + layer), 4'(~i), layer, 1'b0));
+  endtask
+
+  task automatic priority_pairs(int first, int second, int count);
+    for (int i = 0; i < count; i++) begin
+      builder.items.push_back(beat_item(4'(i), 4'(5 * i), first, 1'b0));
+      builder.items.push_back(beat_item(4'(~i), 4'(3 * i), second, 1'b0));
+    end
+  endtask
+
+  task automatic priority_drained();
+    while (builder.items.size() > 0 || model_staged ||
+           model_fill[0] + model_fill[1] + model_fill[2] > 0)
+      wait_cycles(1);
+    wait_cycles(4);
+  endtask
+
+  // Known start: core reset, then one frame with layers A, B and C at one rate
+  task automatic priority_start(int rate);
+    frame_spec spec;
+
+    watchdog_cycles = cycle + 100000;
+    rst_n = 1'b0;
+    wait_cycles(8);
+    rst_n = 1'b1;
+    wait_cycles(8);
+    reg_write(REG_CTRL, 32'h7);
+    for (int layer = 0; layer < 3; layer++) begin
+      model_rate[layer]   = rate;
+      model_phase[layer]  = 0;
+      model_offset[layer] = 1'b0;
+    end
+    model_ready    = sb_ready;
+    issue_model_on = 1'b1;
+    spec = new_frame(rate, 1, 1, 1, 1);
+    builder.items.push_back(tmcc_item(spec.word()));
+    builder.items.push_back(beat_item(4'h0, 4'h0, LAYER_DISCARD, 1'b1));
+    wait_cycles(20);
+    reg_expect(REG_STATUS, 32'hf, "layers used");
+  endtask
+
+  bit priority_reading = 1'b0;
+  int fill_reads       = 0;
+
+  task automatic priority_read_fill();
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      accept_edge;
+    longint      read_cycle;
+    bit          ok;
+
+    while (priority_reading) begin
+      u_axi.read(REG_FILL, data, response, accept_edge, ok);
+      read_cycle = core_edge_of(accept_edge) - 1;
+      if (!ok || !fill_log.exists(read_cycle))
+        fail("FILL read outside the modelled cycles");
+      if (data !== fill_log[read_cycle])
+        fail($sformatf("FILL 0x%06x at cycle %0d, model 0x%06x", data, read_cycle,
+                       fill_log[read_cycle]));
+      fill_reads++;
+    end
+  endtask
+
+  // Beats of the three cases, with FILL read all along
+  task automatic priority_traffic();
+    priority_reading = 1'b1;
+    fill_reads       = 0;
+    fork
+      priority_read_fill();
+      begin
+        // Layer A past the mark while B and C wait
+        priority_pairs(1, 2, 10);
+        priority_beats(0, 24);
+        priority_drained();
+
+        // Layers A and B past the mark together, with a beat of C now and then
+        priority_beats(2, 4);
+        for (int i = 0; i < 36; i++) begin
+          priority_pairs(0, 1, 1);
+          if (i % 3 == 2)
+            priority_beats(2, 1);
+        end
+        priority_drained();
+
+        // Layers B and C past the mark, then all three
+        priority_beats(0, 6);
+        priority_pairs(1, 2, 24);
+        priority_drained();
+        for (int i = 0; i < 30; i++) begin
+          priority_beats(0, 1);
+          priority_pairs(1, 2, 1);
+        end
+        priority_drained();
+        priority_reading = 1'b0;
+      end
+    join
+    issue_model_on = 1'b0;
+
+    $display("FILL reads %0d, steps A %0d B %0d C %0d", fill_reads, model_steps[0], model_steps[1],
+             model_steps[2]);
+    $display("priority: %0d wins of one layer, %0d wins of two layers, %0d decisions among three, %0d turns within ties, %0d returns to round robin, %0d priority steps that took no beat",
+             single_wins, tie_wins, triple_decisions, tie_turns, round_robin_returns, beatless_wins);
+
+    // The model leaves out the survivor credit, which 256 steps could reach
+    for (int layer = 0; layer < 3; layer++)
+      if (model_steps[layer] >= 256)
+        fail("priority run too long for the survivor credit");
+    reg_expect(REG_FILL, 32'h0, "FILL after the priority runs");
+  endtask
+
+  task automatic test_priority();
+    priority_start(RATE_1_2);
+    priority_traffic();
+    if (single_wins < 5 || tie_wins < 8 || triple_decisions < 8 || tie_turns < 20 ||
+        round_robin_returns < 2 || fill_reads < 40)
+      fail("priority cases not all reached");
+    finish_pass();
+  endtask
+
+  // The same beats at rate 7/8, where steps 1, 3 and 5 of the pattern take no
+  // beat, so an urgent layer can keep the priority over a step that leaves
+  // its fill count as it was.
+  task automatic test_priority78();
+    priority_start(RATE_7_8);
+    priority_traffic();
+    if (single_wins < 9 || tie_wins < 25 || triple_decisions < 30 || tie_turns < 80 ||
+        round_robin_returns < 2 || beatless_wins < 40 || fill_reads < 60)
+      fail("priority cases not all reached at rate 7/8");
+    finish_pass();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2092,6 +2375,8 @@
       "slow_ts":   test_slow_ts();
       "rs":        test_rs();
       "axi":       test_axi();
+      "priority":  test_priority();
+      "priority78": test_priority78();
       "gating":    test_gating();
       default:     fail({"unknown test ", test_name});
     endcase
