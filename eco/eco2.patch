diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 04:11:29.000000000 +0000
+++ b/design.json	2026-12-21 04:59:07.623990176 +0000
@@ -76,8 +76,8 @@
       "+test=noiseless",
       "+test=frames +seed=2",
       "+test=noise78",
-      "+test=events +seed=3",
-      "+test=resets +seed=4",
+      "+test=events +seed=3 +then=tei",
+      "+test=resets +seed=4 +then=tei_resets",
       "+test=tmcc +seed=5",
       "+test=slow_ts +seed=6 +then=alignment",
       "+test=rs +seed=7",
diff -ruN a/flow/config.mk b/flow/config.mk
--- a/flow/config.mk	2026-12-21 04:11:29.000000000 +0000
+++ b/flow/config.mk	2026-12-22 00:14:51.611967321 +0000
@@ -66,3 +66,8 @@
 # and a clock-tree leaf, so groups under four flops keep their multiplexers.
 export LEAF_GATE_CELL      = sg13g2_slgcp_1
 export LEAF_GATE_MIN_FLOPS = 4
+
+# A late change must add no leaf gate, because the clock tree of the routed
+# base is frozen. The registers named here keep their enable multiplexer
+# whatever the size of their group.
+export LEAF_GATE_EXCLUDE = u_regs.ctrl_tei_enable_reg
diff -ruN a/flow/synth.tcl b/flow/synth.tcl
--- a/flow/synth.tcl	2026-12-21 04:11:29.000000000 +0000
+++ b/flow/synth.tcl	2026-12-22 00:14:51.611967321 +0000
@@ -48,6 +48,15 @@
 # Leaf clock gates
 # ============================================================================
 
+# A register named in LEAF_GATE_EXCLUDE loses its enable to a multiplexer
+# here, so the pass below leaves it ungated. Each name must match one flop.
+if {[env_var_exists_and_non_empty LEAF_GATE_EXCLUDE]} {
+  foreach flop $::env(LEAF_GATE_EXCLUDE) {
+    select -assert-count 1 $::env(DESIGN_NAME)/$flop
+    dffunmap -ce-only $::env(DESIGN_NAME)/$flop
+  }
+}
+
 # Registers that share an enable get one gate. The pass ties its test
 # enable low, and the gates it made (named after the pass) are then joined
 # to scan_en, so every leaf is open during scan shift.
diff -ruN a/rtl/odec.sv b/rtl/odec.sv
--- a/rtl/odec.sv	2026-12-21 04:11:29.000000000 +0000
+++ b/rtl/odec.sv	2026-12-21 04:59:07.631907106 +0000
@@ -106,6 +106,7 @@
   // ==========================================================================
 
   logic [2:0]  ctrl_layer_en;
+  logic        ctrl_tei_enable;
   logic [2:0]  layer_used;
   logic [2:0]  layer_restart;
   logic [39:0] frame_word;
@@ -456,6 +457,7 @@
     .ts_error            (ts_error),
     .ts_layer            (ts_layer),
     .ts_ready            (ts_ready),
+    .tei_enable          (ctrl_tei_enable),
     .event_packet        (event_packet),
     .event_uncorrectable (event_uncorrectable),
     .event_corrected     (event_corrected),
@@ -581,6 +583,7 @@
     .s_axi_rresp        (s_axi_rresp),
     .irq                (irq),
     .ctrl_layer_en      (ctrl_layer_en),
+    .ctrl_tei_enable    (ctrl_tei_enable),
     .frame_word         (frame_word),
     .frame_seen         (frame_seen),
     .layer_used         (layer_used),
diff -ruN a/rtl/odec_outer.sv b/rtl/odec_outer.sv
--- a/rtl/odec_outer.sv	2026-12-21 04:11:29.000000000 +0000
+++ b/rtl/odec_outer.sv	2026-12-21 04:59:07.632857314 +0000
@@ -27,6 +27,7 @@
   output logic        ts_error,
   output logic [1:0]  ts_layer,
   input  logic        ts_ready,
+  input  logic        tei_enable,
 
   output logic [2:0]  event_packet,
   output logic [2:0]  event_uncorrectable,
@@ -332,6 +333,7 @@
     .head_layer          (head_layer),
     .head_error          (head_error),
     .head_corrected      (head_corrected),
+    .tei_enable          (tei_enable),
     .head_pop            (head_pop),
     .read_en             (cw_b_en),
     .read_addr           (cw_b_addr),
diff -ruN a/rtl/odec_regs.sv b/rtl/odec_regs.sv
--- a/rtl/odec_regs.sv	2026-12-21 04:11:29.000000000 +0000
+++ b/rtl/odec_regs.sv	2026-12-22 00:14:51.611967321 +0000
@@ -27,6 +27,7 @@
 
   output logic        irq,
   output logic [2:0]  ctrl_layer_en,
+  output logic        ctrl_tei_enable,
 
   input  logic [39:0] frame_word,
   input  logic        frame_seen,
@@ -98,6 +99,7 @@
   endfunction
 
   logic [2:0]  ctrl;
+  logic        tei_enable;
   logic [2:0]  irq_enable;
   logic [2:0]  irq_status;
   logic [31:0] count [COUNTERS];
@@ -184,6 +186,20 @@
 
   assign ctrl_layer_en = ctrl;
 
+  // Transport error indicator enable, CTRL bit 3
+  // Loaded on write_ctrl like the layer enables, which makes a group of four
+  // that synthesis would put behind a new leaf clock gate. The clock tree is
+  // frozen for the late change, so flow/config.mk lists this register in
+  // LEAF_GATE_EXCLUDE and it keeps its enable multiplexer.
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n)
+      tei_enable <= 1'b0;
+    else if (write_ctrl)
+      tei_enable <= s_axi_wdata[3];
+  end
+
+  assign ctrl_tei_enable = tei_enable;
+
   // ==========================================================================
   // Counters
   // ==========================================================================
@@ -219,7 +235,7 @@
   always_comb begin
     case (s_axi_araddr)
       ADDR_ID:         read_value = BLOCK_ID;
-      ADDR_CTRL:       read_value = {29'd0, ctrl};
+      ADDR_CTRL:       read_value = {28'd0, tei_enable, ctrl};
       ADDR_STATUS:     read_value = {28'd0, frame_seen, layer_used};
       ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
       ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
diff -ruN a/rtl/odec_ts_out.sv b/rtl/odec_ts_out.sv
--- a/rtl/odec_ts_out.sv	2026-12-21 04:11:29.000000000 +0000
+++ b/rtl/odec_ts_out.sv	2026-12-21 04:59:07.636632349 +0000
@@ -14,6 +14,7 @@
   input  logic [1:0]  head_layer,
   input  logic        head_error,
   input  logic        head_corrected,
+  input  logic        tei_enable,
   output logic        head_pop,
 
   output logic        read_en,
@@ -61,6 +62,7 @@
   logic        copy_word;
   logic        last_taken;
   logic        start;
+  logic [7:0]  byte_out;
 
   // ==========================================================================
   // Word prefetch
@@ -124,6 +126,11 @@
   // TS registers
   // ==========================================================================
 
+  // ts_start still marks the first byte while the second is loaded, so it
+  // selects the byte that carries the transport error indicator.
+  assign byte_out[6:0] = word[8*byte_index[1:0] +: 7];
+  assign byte_out[7]   = word[8*byte_index[1:0] + 7] | (ts_start & head_error & tei_enable);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ts_valid   <= 1'b0;
@@ -141,7 +148,7 @@
 
       if (load_byte) begin
         ts_valid <= 1'b1;
-        ts_data  <= word[8*byte_index[1:0] +: 8];
+        ts_data  <= byte_out;
         ts_start <= (byte_index == 8'd0);
         ts_error <= head_error;
         ts_layer <= head_layer;
diff -ruN a/tb/odec_tb.sv b/tb/odec_tb.sv
--- a/tb/odec_tb.sv	2026-12-21 04:11:29.000000000 +0000
+++ b/tb/odec_tb.sv	2026-12-21 04:59:07.644066480 +0000
@@ -29,6 +29,8 @@
   localparam logic [1:0]  OKAY   = 2'd0;
   localparam logic [1:0]  SLVERR = 2'd2;
 
+  localparam logic [31:0] CTRL_TEI_EN = 32'h8;
+
   localparam int IRQ_FRAME         = 0;
   localparam int IRQ_TMCC_CHANGE   = 1;
   localparam int IRQ_UNCORRECTABLE = 2;
@@ -324,10 +326,12 @@
   localparam int READY_NEVER     = 2;
   localparam int READY_HOLD_LAST = 3;
   localparam int READY_SLOW      = 4;
+  localparam int READY_HOLD_ERROR_FIRST = 5;
 
   int     ready_mode         = READY_ALWAYS;
   longint release_cycle      = -1;
   bit     last_byte_waiting  = 1'b0;
+  bit     first_byte_waiting = 1'b0;
   longint quiet_from         = -1;
   longint quiet_to           = -1;
 
@@ -336,6 +340,7 @@
 
   logic [7:0]  packet_bytes[188];
   int          packet_count       = 0;
+  longint      second_byte_edge   = -1;
   int          packet_layer;
   bit          packet_error;
   longint      packet_start_cycle;
@@ -372,10 +377,13 @@
     logic [12:0] outputs;
 
     outputs = {ts_valid, ts_start, ts_error, ts_layer, ts_data};
+    if (packet_count == 1 && second_byte_edge < 0 && ts_valid === 1'b1)
+      second_byte_edge = cycle;
     if (held_valid && outputs !== held_outputs && !(cycle >= core_reset_fall && cycle <= core_low_to))
       fail($sformatf("TS outputs changed while held: %h to %h", held_outputs, outputs));
 
-    last_byte_waiting = 1'b0;
+    last_byte_waiting  = 1'b0;
+    first_byte_waiting = 1'b0;
     case (ready_mode)
       READY_EIGHTH:    ts_ready = (cycle % 8) == 0;
       READY_SLOW:      ts_ready = (cycle % 32) == 0;
@@ -388,6 +396,14 @@
           ts_ready = 1'b1;
         end
       end
+      READY_HOLD_ERROR_FIRST: begin
+        if (ts_valid === 1'b1 && ts_start === 1'b1 && ts_error === 1'b1 && packet_count == 0) begin
+          first_byte_waiting = 1'b1;
+          ts_ready           = (cycle + 1 == release_cycle);
+        end else begin
+          ts_ready = 1'b1;
+        end
+      end
       default:         ts_ready = 1'b1;
     endcase
     if (packet_count == 187 && cycle + 1 >= quiet_from && cycle + 1 <= quiet_to)
@@ -409,6 +425,7 @@
       packet_layer       = ts_layer;
       packet_error       = ts_error;
       packet_start_cycle = cycle + 1;
+      second_byte_edge   = -1;
       start_log.push_back(cycle + 1);
       if (ts_layer == 2'd3)
         fail("packet on layer 3");
@@ -426,11 +443,18 @@
     end
   endtask
 
+  // Expected byte, with the transport error indicator that CTRL.TEI_EN adds
+  function automatic logic [7:0] expected_byte(ts_packet expected, int i);
+    if (i == 1 && expected.uncorrectable && tei_at(second_byte_edge))
+      return expected.data[i] | 8'h80;
+    return expected.data[i];
+  endfunction
+
   function automatic bit packet_matches(ts_packet expected);
     if (expected.uncorrectable != packet_error)
       return 1'b0;
     for (int i = 0; i < 188; i++)
-      if (packet_bytes[i] !== expected.data[i])
+      if (packet_bytes[i] !== expected_byte(expected, i))
         return 1'b0;
     return 1'b1;
   endfunction
@@ -464,13 +488,13 @@
     if (!packet_matches(expected)) begin
       first_bad = -1;
       for (int i = 0; i < 188 && first_bad < 0; i++)
-        if (packet_bytes[i] !== expected.data[i])
+        if (packet_bytes[i] !== expected_byte(expected, i))
           first_bad = i;
       fail($sformatf("layer %0d packet %0d (epoch %0d) from cycle %0d: ts_error %0d for %0d, byte %0d %h for %h",
                      layer, expected.index, expected.epoch, packet_start_cycle, packet_error,
                      expected.uncorrectable, first_bad,
                      first_bad >= 0 ? packet_bytes[first_bad] : 8'h00,
-                     first_bad >= 0 ? expected.data[first_bad] : 8'h00));
+                     first_bad >= 0 ? expected_byte(expected, first_bad) : 8'h00));
     end
 
     next_packet[layer] = index + 1;
@@ -484,6 +508,7 @@
     last_byte_cycle   = done_cycle;
     last_packet_error = expected.uncorrectable;
     last_packet_fixed = expected.corrected;
+    note_indicator(expected);
   endtask
 
   // Every packet that the decoder must have finished was delivered
@@ -1856,14 +1881,16 @@
       reg_expect(readable[i], defaults[i], "reset value");
 
     // Read-write registers, reserved bits and byte strobes
-    reg_write(REG_CTRL, 32'hffff_fff8);
+    reg_write(REG_CTRL, 32'hffff_fff0);
     reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
+    reg_write(REG_CTRL, 32'hffff_fff8);
+    reg_expect(REG_CTRL, CTRL_TEI_EN, "CTRL.TEI_EN");
     reg_write(REG_CTRL, 32'hffff_ffff);
-    reg_expect(REG_CTRL, 32'h7, "CTRL");
+    reg_expect(REG_CTRL, 32'hf, "CTRL");
     reg_write(REG_CTRL, 32'h0000_0002, 4'h0);
-    reg_expect(REG_CTRL, 32'h7, "CTRL with no strobe");
+    reg_expect(REG_CTRL, 32'hf, "CTRL with no strobe");
     reg_write(REG_CTRL, 32'h0000_0002, 4'he);
-    reg_expect(REG_CTRL, 32'h7, "CTRL with its byte not strobed");
+    reg_expect(REG_CTRL, 32'hf, "CTRL with its byte not strobed");
     reg_write(REG_CTRL, 32'h0000_0002, 4'h1);
     reg_expect(REG_CTRL, 32'h2, "CTRL byte 0");
     reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
@@ -2073,6 +2100,297 @@
   endtask
 
   // ==========================================================================
+  // Transport error indicator
+  // ==========================================================================
+
+  // CTRL.TEI_EN by core edge, as the packet output sees it. A write acts at
+  // the edge of its transfer, and the internal AXI reset clears the bit at
+  // the second axi_clk edge after axi_rst_n falls. A packet takes the value
+  // from before the edge that loads its second byte.
+  longint     tei_change_edge[$];
+  bit         tei_change_value[$];
+  logic [1:0] axi_reset_stages = 2'b00;
+
+  always @(posedge axi_clk) begin
+    if (axi_reset_stages[1] && !axi_reset_stages[0]) begin
+      tei_change_edge.push_back(cycle + 1);
+      tei_change_value.push_back(1'b0);
+    end else if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1 &&
+                 s_axi_awaddr == REG_CTRL && s_axi_wstrb[0]) begin
+      tei_change_edge.push_back(cycle + 1);
+      tei_change_value.push_back(s_axi_wdata[3]);
+    end
+    axi_reset_stages <= {axi_reset_stages[0], axi_rst_n};
+  end
+
+  function automatic bit tei_at(longint load_edge);
+    bit value;
+    value = 1'b0;
+    foreach (tei_change_edge[i])
+      if (tei_change_edge[i] < load_edge)
+        value = tei_change_value[i];
+    return value;
+  endfunction
+
+  // Packets whose byte 1 was sent with bit 7 clear, so that a mark shows
+  int     marked_packets      = 0;
+  int     unmarked_packets    = 0;
+  int     passed_corrected    = 0;
+  int     passed_clean        = 0;
+  bit     last_packet_marked;
+  bit     last_packet_visible;
+  longint last_second_byte    = -1;
+
+  function automatic void note_indicator(ts_packet expected);
+    bit enabled;
+    enabled             = tei_at(second_byte_edge);
+    last_packet_marked  = packet_bytes[1][7];
+    last_packet_visible = !expected.data[1][7];
+    last_second_byte    = second_byte_edge;
+    if (expected.data[1][7])
+      return;
+    if (expected.uncorrectable && enabled)
+      marked_packets++;
+    else if (expected.uncorrectable)
+      unmarked_packets++;
+    else if (enabled && expected.corrected)
+      passed_corrected++;
+    else if (enabled)
+      passed_clean++;
+  endfunction
+
+  function automatic longint packets_delivered();
+    return delivered[0] + delivered[1] + delivered[2];
+  endfunction
+
+  // Counts, output pacing and layers cleared of an earlier test in the run,
+  // which also gets its own watchdog time. A layer still live from it would
+  // go on past its frame plan, so the core is reset first.
+  task automatic indicator_start(bit use_a, bit use_b, bit use_c);
+    longint fall_cycle;
+
+    watchdog_cycles  = cycle + 400000;
+    ready_mode       = READY_ALWAYS;
+    quiet_from       = -1;
+    quiet_to         = -1;
+    marked_packets   = 0;
+    unmarked_packets = 0;
+    passed_corrected = 0;
+    passed_clean     = 0;
+    if (!(use_a && builder.layer_live[0]) && !(use_b && builder.layer_live[1]) &&
+        !(use_c && builder.layer_live[2]))
+      return;
+
+    fall_cycle      = cycle;
+    rst_n           = 1'b0;
+    core_reset_fall = fall_cycle;
+    core_low_from   = fall_cycle + 3;
+    core_low_to     = fall_cycle + 32 + 2;
+    wait_cycles(2);
+    source_on = 1'b0;
+    discard_in_flight();
+    while (cycle < fall_cycle + 32)
+      wait_cycles(1);
+    rst_n = 1'b1;
+    wait_cycles(8);
+    source_on = 1'b1;
+  endtask
+
+  // Every third packet uncorrectable, the next corrected, the third clean
+  task automatic indicator_traffic(bit use_a, bit use_b, bit use_c, int count);
+    frame_spec frames[$];
+    frame_spec spec;
+    for (int layer = 0; layer < 3; layer++) begin
+      builder.tx[layer].error_count.delete();
+      builder.tx[layer].error_parity_only.delete();
+      builder.tx[layer].error_missing_root.delete();
+      builder.tx[layer].clear_error_indicator = 1'b1;
+      for (int index = 0; index < 48; index++)
+        case ((index + layer) % 3)
+          0: builder.tx[layer].set_errors(index, 9, 0);
+          1: builder.tx[layer].set_errors(index, 1 + (index * 3) % 8, 0);
+          default: ;
+        endcase
+    end
+    for (int k = 0; k < count; k++) begin
+      spec         = new_frame(RATE_3_4, 4, use_a, use_b, use_c);
+      spec.rate[2] = RATE_5_6;
+      frames.push_back(spec);
+    end
+    builder.add_frames(frames);
+  endtask
+
+  // A CTRL write taken at axi_clk edge W, against an uncorrectable packet
+  // whose first byte is held so that its second byte loads at the core edge
+  // of W (old value) or one core edge later (new value). Set and clear are
+  // each tried at both edges.
+  task automatic indicator_write_trials();
+    logic [1:0] response;
+    longint     accept_edge;
+    longint     read_latency;
+    longint     write_latency;
+    longint     target;
+    longint     delivered_before;
+    bit         ok;
+    bit         value;
+    bit         expected_mark;
+    int         offset;
+    int         done;
+
+    measure_latency(read_latency, write_latency);
+    ready_mode = READY_HOLD_ERROR_FIRST;
+    done       = 0;
+    for (int trial = 0; done < 4; trial++) begin
+      if (trial == 12)
+        fail("write trials: too few uncorrectable packets with bit 7 of byte 1 clear");
+      value  = (done % 2) == 0;
+      offset = done / 2;
+      reg_write(REG_CTRL, value ? 32'h7 : 32'hf);
+      while (!first_byte_waiting)
+        wait_cycles(1);
+      delivered_before = packets_delivered();
+      target        = u_axi.edge_count + 8;
+      release_cycle = core_edge_of(target) + offset;
+      wait_axi_edge(target - write_latency);
+      u_axi.write(REG_CTRL, value ? 32'hf : 32'h7, 4'hf, response, accept_edge, ok);
+      if (!ok || accept_edge != target)
+        fail($sformatf("CTRL write taken at axi edge %0d, planned for %0d", accept_edge, target));
+      while (packets_delivered() == delivered_before)
+        wait_cycles(4);
+      if (last_second_byte != release_cycle)
+        fail($sformatf("second byte loaded at core edge %0d, planned for %0d", last_second_byte,
+                       release_cycle));
+      expected_mark = (offset == 0) ? !value : value;
+      $display("TEI_EN write of %0d at core edge %0d, second byte at %0d: bit 7 %0d", value,
+               core_edge_of(accept_edge), last_second_byte, last_packet_marked);
+      if (!last_packet_visible) begin
+        $display("bit 7 of byte 1 sent as 1, trial repeated");
+        continue;
+      end
+      if (last_packet_marked != expected_mark)
+        fail($sformatf("TEI_EN write of %0d: bit 7 of byte 1 is %0d", value, last_packet_marked));
+      done++;
+    end
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // Bit clear, writes against the second byte, then bit set. Corrected and
+  // clean packets keep bit 7 of byte 1 as sent.
+  task automatic test_tei();
+    longint delivered_before;
+
+    indicator_start(1'b0, 1'b1, 1'b1);
+    delivered_before = packets_delivered();
+    indicator_traffic(1'b0, 1'b1, 1'b1, 8);
+    reg_expect(REG_CTRL, 32'h7, "CTRL at reset");
+    while (unmarked_packets < 2 || packets_delivered() < delivered_before + 6)
+      wait_cycles(16);
+    if (passed_corrected + passed_clean != 0)
+      fail("packets counted as passed with TEI_EN clear");
+    indicator_write_trials();
+    reg_write(REG_CTRL, 32'hf);
+    reg_expect(REG_CTRL, 32'hf, "CTRL with TEI_EN");
+    run_until_drained();
+    $display("byte 1 bit 7: %0d uncorrectable marked, %0d unmarked, %0d corrected and %0d clean left clear",
+             marked_packets, unmarked_packets, passed_corrected, passed_clean);
+    if (marked_packets < 4 || unmarked_packets < 4 || passed_corrected < 2 || passed_clean < 2)
+      fail("too few packets of each kind for the indicator");
+    check_counters("tei");
+    finish_pass();
+  endtask
+
+  // Each reset alone in mid-packet, with a read of CTRL in the first cycle
+  // after it ends. A core reset keeps TEI_EN, an AXI reset clears it.
+  task automatic test_tei_resets();
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      accept_edge;
+    longint      fall_cycle;
+    longint      rise_cycle;
+    longint      fall_edge;
+    longint      rise_edge;
+    int          marked_before;
+    int          unmarked_before;
+    bit          ok;
+
+    indicator_start(1'b1, 1'b1, 1'b0);
+    reg_write(REG_CTRL, 32'hf);
+    indicator_traffic(1'b1, 1'b1, 1'b0, 4);
+    while (marked_packets < 2)
+      wait_cycles(16);
+
+    // Core reset
+    while (!(packet_count > 60 && packet_count < 120))
+      wait_cycles(1);
+    fall_cycle      = cycle;
+    rst_n           = 1'b0;
+    core_reset_fall = fall_cycle;
+    core_low_from   = fall_cycle + 3;
+    core_low_to     = fall_cycle + 32 + 2;
+    wait_cycles(2);
+    source_on = 1'b0;
+    discard_in_flight();
+    reg_expect(REG_CTRL, 32'hf, "CTRL during core reset");
+    while (cycle < fall_cycle + 32)
+      wait_cycles(1);
+    rise_cycle = cycle;
+    rst_n      = 1'b1;
+    wait_axi_edge(axi_edge_after(rise_cycle + 2) - 1);
+    u_axi.read(REG_CTRL, data, response, accept_edge, ok);
+    if (!ok || data != 32'hf)
+      fail($sformatf("CTRL reads 0x%0x after core reset", data));
+    $display("CTRL read %0d axi_clk edges after the core reset ends", accept_edge - axi_edge_after(rise_cycle + 2));
+
+    // Uncorrectable packets still marked after the restart
+    source_on     = 1'b1;
+    marked_before = marked_packets;
+    indicator_traffic(1'b1, 1'b1, 1'b0, 6);
+    while (marked_packets < marked_before + 2)
+      wait_cycles(16);
+
+    // AXI reset
+    while (!(packet_count > 60 && packet_count < 120))
+      wait_cycles(1);
+    u_axi.drive_point();
+    fall_edge    = u_axi.edge_count;
+    axi_rst_n    = 1'b0;
+    axi_in_reset = 1'b1;
+    rise_edge    = fall_edge + 8;
+    axi_low_from = fall_edge + 3;
+    axi_low_to   = rise_edge + 1;
+    quiet_from   = core_edge_of(rise_edge + 2) - 12;
+    quiet_to     = core_edge_of(rise_edge + 2) + 12;
+    wait_axi_edge(rise_edge);
+    axi_rst_n = 1'b1;
+    wait_axi_edge(rise_edge + 1);
+    for (int layer = 0; layer < 3; layer++) begin
+      count_packets[layer] = 0;
+      count_errors[layer]  = 0;
+      count_fixed[layer]   = 0;
+    end
+    axi_in_reset = 1'b0;
+    u_axi.read(REG_CTRL, data, response, accept_edge, ok);
+    if (!ok || data != 32'h7)
+      fail($sformatf("CTRL reads 0x%0x after AXI reset", data));
+    if (accept_edge != rise_edge + 4)
+      fail($sformatf("CTRL read after AXI reset taken at edge %0d, reset released at %0d",
+                     accept_edge, rise_edge + 2));
+
+    // Unmarked until TEI_EN is written again
+    unmarked_before = unmarked_packets;
+    while (unmarked_packets < unmarked_before + 2)
+      wait_cycles(16);
+    marked_before = marked_packets;
+    reg_write(REG_CTRL, 32'hf);
+    while (marked_packets < marked_before + 1)
+      wait_cycles(16);
+    run_until_drained();
+    $display("byte 1 bit 7: %0d uncorrectable marked, %0d unmarked", marked_packets, unmarked_packets);
+    check_counters("tei_resets");
+    finish_pass();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2092,6 +2410,8 @@
       "slow_ts":   test_slow_ts();
       "rs":        test_rs();
       "axi":       test_axi();
+      "tei":       test_tei();
+      "tei_resets": test_tei_resets();
       "gating":    test_gating();
       default:     fail({"unknown test ", test_name});
     endcase
diff -ruN a/tb/odec_tx_pkg.sv b/tb/odec_tx_pkg.sv
--- a/tb/odec_tx_pkg.sv	2026-12-21 04:11:29.000000000 +0000
+++ b/tb/odec_tx_pkg.sv	2026-12-21 04:59:07.644465838 +0000
@@ -646,6 +646,9 @@
     longint             steps;
     logic [5:0]         encoder_state;
 
+    // Transport error indicator of every sent packet forced to 0
+    bit                 clear_error_indicator = 1'b0;
+
     // Byte errors by packet index, for every epoch
     int                 error_count[int];
     bit                 error_parity_only[int];
@@ -825,6 +828,8 @@
       codeword[0] = 8'h47;
       for (int q = 1; q < DATA_BYTES; q++)
         codeword[q] = 8'(random.next());
+      if (clear_error_indicator)
+        codeword[1][7] = 1'b0;
       rs_encode(codeword);
       for (int root = 0; root < 16; root++)
         if (rs_syndrome(codeword, root) != 8'h00)
