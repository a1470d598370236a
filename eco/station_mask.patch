STATION_MASK register, release 1.3: the register file's new register at 0x014, the combiner's mask taken once a window, and the reference model, bench and sky130 comparison that know them.

diff --git a/rtl/mcf_top.v b/rtl/mcf_top.v
index d028cc0..75bf9f3 100644
--- a/rtl/mcf_top.v
+++ b/rtl/mcf_top.v
@@ -118,6 +118,7 @@ module mcf_top (
     wire [2:0]   cfg_threshold;
     wire [5:0]   cfg_latency;
     wire [6:0]   cfg_spread;
+    wire [3:0]   station_mask;
     wire [7:0]   lane_valid;
     wire [255:0] lane_data;
     wire [3:0]   win_start;
@@ -304,6 +305,7 @@ module mcf_top (
         .window_done    (window_done),
         .window_excess  (window_excess),
         .window_illegal (window_illegal),
+        .station_mask   (station_mask),
         .rec_valid      (rec_valid),
         .rec_first      (rec_first),
         .rec_data       (rec_data),
@@ -412,7 +414,8 @@ module mcf_top (
         .truncated_inc    (truncated_inc),
         .cfg_threshold    (cfg_threshold),
         .cfg_latency      (cfg_latency),
-        .cfg_spread       (cfg_spread)
+        .cfg_spread       (cfg_spread),
+        .station_mask     (station_mask)
     );
 
 endmodule
diff --git a/rtl/top_combiner.v b/rtl/top_combiner.v
index a3b8860..3f74f08 100644
--- a/rtl/top_combiner.v
+++ b/rtl/top_combiner.v
@@ -13,6 +13,7 @@ module top_combiner #(
     input  wire        window_done,
     input  wire        window_excess,
     input  wire        window_illegal,
+    input  wire [3:0]  station_mask,
     input  wire [3:0]  rec_valid,
     input  wire [3:0]  rec_first,
     input  wire [4*(38*((N_SLOTS+1)/2)+1)-1:0] rec_data,
@@ -28,6 +29,7 @@ module top_combiner #(
     // the input register in cycle L+1, so record beat 1 is on the station pins
     // in slot 5 and the trigger word register loads at the end of slot 13 of
     // window w+3.
+    localparam [4:0] SLOT_MASK      = 5'd4;
     localparam [4:0] SLOT_BEAT1     = 5'd5;
     localparam [4:0] SLOT_BEAT2     = 5'd6;
     localparam [4:0] SLOT_FIRST     = 5'd6;
@@ -153,7 +155,20 @@ module top_combiner #(
         .gclk        (fields_clk)
     );
 
+    // STATION MASK
+    // Taken once a window, one slot ahead of the first record beat, so that
+    // both beats of a window's records see the same mask.
+    reg [3:0] window_mask;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            window_mask <= 4'd0;
+        else if (running && (slot == SLOT_MASK))
+            window_mask <= station_mask;
+    end
+
     // RECORD LANDING
+    // A masked station's beats land as if it had sent no record.
     reg [3:0]              landed_valid;
     reg [3:0]              landed_first;
     reg [4*BEAT_WIDTH-1:0] landed_data;
@@ -164,7 +179,7 @@ module top_combiner #(
             landed_first <= 4'd0;
             landed_data  <= {4*BEAT_WIDTH{1'b0}};
         end else begin
-            landed_valid <= rec_valid;
+            landed_valid <= rec_valid & ~window_mask;
             landed_first <= rec_first;
             landed_data  <= rec_data;
         end
diff --git a/rtl/top_regfile.v b/rtl/top_regfile.v
index 70cf385..f51240b 100644
--- a/rtl/top_regfile.v
+++ b/rtl/top_regfile.v
@@ -20,7 +20,8 @@ module top_regfile (
     input  wire        truncated_inc,
     output reg  [2:0]  cfg_threshold,
     output reg  [5:0]  cfg_latency,
-    output reg  [6:0]  cfg_spread
+    output reg  [6:0]  cfg_spread,
+    output reg  [3:0]  station_mask
 );
 
     localparam [31:0] ID_VALUE = 32'h4D434631;
@@ -170,19 +171,20 @@ module top_regfile (
     // is settled at the serve edge. This keeps the decode off the crossing.
     reg [9:0] request_address;
     reg       request_write;
-    reg [2:0] request_legal;    // the data fits THRESHOLD, LATENCY, SPREAD
+    reg [3:0] request_legal;    // the data fits THRESHOLD, LATENCY, SPREAD, STATION_MASK
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             request_address <= 10'd0;
             request_write   <= 1'b0;
-            request_legal   <= 3'd0;
+            request_legal   <= 4'd0;
         end else begin
             request_address  <= address;
             request_write    <= write;
             request_legal[0] <= (write_data >= 32'd1) && (write_data <= 32'd7);
             request_legal[1] <= (write_data >= 32'd8) && (write_data <= 32'd32);
             request_legal[2] <= (write_data <= 32'd127);
+            request_legal[3] <= (write_data <= 32'd15);
         end
     end
 
@@ -222,6 +224,9 @@ module top_regfile (
                 value     = {16'd0, window};
                 read_only = 1'b1;
             end
+            10'h005: begin
+                value_legal = request_legal[3];
+            end
             10'h008, 10'h009, 10'h00A, 10'h00B: begin
                 counter_hit   = 1'b1;
                 counter_index = {2'd0, request_address[1:0]};
@@ -300,6 +305,17 @@ module top_regfile (
         end
     end
 
+    // STATION MASK
+    wire mask_selected = (request_address == 10'h005);
+    wire mask_write    = write_taken && mask_selected;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            station_mask <= 4'd0;
+        else if (mask_write)
+            station_mask <= write_data[3:0];
+    end
+
     // READ STAGE
     // The counters stand by the router in the west strip and the response
     // registers by the APB pins in the east strip, so the decoded value is
@@ -315,7 +331,8 @@ module top_regfile (
 
     // RESPONSE
     // The response registers have no reset: the bridge reads them only
-    // after the acknowledge that follows their load.
+    // after the acknowledge that follows their load. STATION_MASK stands
+    // beside them in the east strip, so its read bypasses the value stage.
     wire response_clk;
 
     clock_gate u_response_gate (
@@ -326,7 +343,7 @@ module top_regfile (
     );
 
     always @(posedge response_clk) begin
-        read_data <= (request_write || refused) ? 32'd0 : value_read;
+        read_data <= (request_write || refused) ? 32'd0 : (mask_selected ? {28'd0, station_mask} : value_read);
         error     <= refused;
     end
 
diff --git a/tb/mcf_model.sv b/tb/mcf_model.sv
index 175b02c..f777c73 100644
--- a/tb/mcf_model.sv
+++ b/tb/mcf_model.sv
@@ -18,7 +18,9 @@ package mcf_model_pkg;
   localparam int CFG_THRESHOLD = 0;
   localparam int CFG_LATENCY   = 1;
   localparam int CFG_SPREAD    = 2;
-  localparam int CFG_RESET [3] = '{2, 20, 8};
+  localparam int CFG_MASK      = 3;
+  localparam int CONFIGS       = 4;
+  localparam int CFG_RESET [CONFIGS] = '{2, 20, 8, 0};
 
   // Counter indices, in address order
   localparam int CNT_EXCESS    = 0;
@@ -43,6 +45,10 @@ package mcf_model_pkg;
   localparam int LATENCY_TO     = 8;
   localparam int CFG_SETTLE     = 8;
 
+  // The combiner takes STATION_MASK for window w at this edge after the
+  // window's last slot edge
+  localparam int MASK_POINT = 46;
+
   // Counter increments are logged at the edge of their cause and reach the
   // register within these bounds, which sets the range after a clear.
   localparam int COUNT_LAG_MAX = 40;
@@ -104,6 +110,8 @@ package mcf_model_pkg;
     return wide;
   endfunction
 
+  typedef class cfg_change;
+
   // HIT STORE OF ONE WINDOW
   class window_data;
     int unsigned count [STATIONS][ROWS][COLUMNS];
@@ -114,6 +122,10 @@ package mcf_model_pkg;
     bit          illegal;
     bit          done;
     logic [63:0] word;
+    logic [63:0] word_new;     // with the mask of a write in flight at the mask point
+    cfg_change   mask_change;  // that write, when the two words differ
+    logic [3:0]  mask_old;
+    logic [3:0]  mask_new;
     int unsigned slot_overflow [STATIONS];
     record_t     records [STATIONS][SLOTS];
 
@@ -139,6 +151,9 @@ package mcf_model_pkg;
     longint t_start;
     longint t_end;
     bit     open;
+    longint setup_edge;  // the write lands after this edge
+    longint ready_edge;  // and at this edge or before
+    bit     seen_new;    // a window has shown the new value
   endclass
 
   class mcf_model;
@@ -149,7 +164,7 @@ package mcf_model_pkg;
     longint last_activity;
 
     // CONFIGURATION
-    int        cfg_base [3];
+    int        cfg_base [CONFIGS];
     cfg_change changes [$];
 
     // COUNTERS
@@ -188,7 +203,7 @@ package mcf_model_pkg;
       running = 0;
       release_edge = 0;
       last_activity = 0;
-      for (int r = 0; r < 3; r++)
+      for (int r = 0; r < CONFIGS; r++)
         cfg_base[r] = CFG_RESET[r];
       changes.delete();
       for (int i = 0; i < COUNTERS; i++) begin
@@ -251,9 +266,18 @@ package mcf_model_pkg;
       change.t_start = t_start;
       change.t_end = t_start;
       change.open = 1;
+      change.setup_edge = t_start;
+      change.ready_edge = 64'sh3fff_ffff_ffff_ffff;
       changes.push_back(change);
     endfunction
 
+    function cfg_change open_change(int index);
+      foreach (changes[i])
+        if (changes[i].index == index && changes[i].open)
+          return changes[i];
+      return null;
+    endfunction
+
     // Closes the oldest open change of the register, or takes it back
     function void cfg_end(int index, bit took_effect, longint t_end);
       foreach (changes[i])
@@ -261,6 +285,8 @@ package mcf_model_pkg;
           if (took_effect) begin
             changes[i].open = 0;
             changes[i].t_end = t_end;
+            if (changes[i].ready_edge > t_end)
+              changes[i].ready_edge = t_end;
           end
           else
             changes.delete(i);
@@ -285,6 +311,31 @@ package mcf_model_pkg;
       end
     endfunction
 
+    // STATION_MASK held just before a mask point. A write whose landing
+    // edge may fall on either side of it gives a second value. The bench
+    // sets ready_edge when pready ends the transfer without an error, which
+    // can come before the change is closed.
+    function void mask_values(longint point, output int value_old, output int value_new, output cfg_change change);
+      value_old = cfg_base[CFG_MASK];
+      value_new = value_old;
+      change = null;
+      foreach (changes[i]) begin
+        if (changes[i].index != CFG_MASK)
+          continue;
+        if (changes[i].setup_edge >= point - 1)
+          break;
+        if (changes[i].ready_edge < point) begin
+          value_old = changes[i].value;
+          value_new = value_old;
+          change = null;
+        end
+        else begin
+          value_new = changes[i].value;
+          change = changes[i];
+        end
+      end
+    endfunction
+
     function int cfg_now(int index);
       int value_old;
       int value_new;
@@ -734,7 +785,8 @@ package mcf_model_pkg;
     endfunction
 
     // COMBINER
-    function logic [63:0] combine(longint w, window_data data, record_t records [STATIONS][SLOTS], int unsigned slot_overflow [STATIONS], int spread);
+    function logic [63:0] combine(longint w, window_data data, record_t records [STATIONS][SLOTS], int unsigned slot_overflow [STATIONS], int spread,
+                                  logic [3:0] mask);
       logic [63:0]        word = '0;
       int                 candidate [STATIONS];
       logic [COLUMNS-1:0] wide [STATIONS];
@@ -746,6 +798,11 @@ package mcf_model_pkg;
 
       for (int s = 0; s < STATIONS; s++) begin
         candidate[s] = -1;
+        wide[s] = '0;
+
+        // A masked station counts as one without a cluster record
+        if (mask[s])
+          continue;
         for (int q = 0; q < SLOTS; q++)
           if (records[s][q].valid) begin
             clusters++;
@@ -758,8 +815,6 @@ package mcf_model_pkg;
           word[2 + s] = 1'b1;
         if (candidate[s] >= 0)
           wide[s] = widen(run_mask(records[s][candidate[s]].phi_lo, records[s][candidate[s]].phi_hi));
-        else
-          wide[s] = '0;
       end
 
       for (int seed = 0; seed < STATIONS; seed++) begin
@@ -852,6 +907,9 @@ package mcf_model_pkg;
       record_t     records [STATIONS][SLOTS];
       int unsigned overflow [STATIONS];
       logic [63:0] word;
+      int          mask_old;
+      int          mask_new;
+      cfg_change   mask_change;
 
       if (data.done)
         return data.word;
@@ -873,9 +931,19 @@ package mcf_model_pkg;
               stimulus_error = $sformatf("window %0d depends on a THRESHOLD write in flight", w);
         end
       end
-      word = combine(w, data, records, overflow, spr_before);
-      if (spr_after != spr_before && combine(w, data, records, overflow, spr_after) != word)
+      mask_values(n + MASK_POINT, mask_old, mask_new, mask_change);
+      word = combine(w, data, records, overflow, spr_before, mask_old[3:0]);
+      if (spr_after != spr_before && combine(w, data, records, overflow, spr_after, mask_old[3:0]) != word)
         stimulus_error = $sformatf("window %0d depends on a SPREAD write in flight", w);
+      data.word_new = word;
+      data.mask_change = null;
+      if (mask_new != mask_old) begin
+        data.word_new = combine(w, data, records, overflow, spr_before, mask_new[3:0]);
+        if (data.word_new != word)
+          data.mask_change = mask_change;
+      end
+      data.mask_old = mask_old[3:0];
+      data.mask_new = mask_new[3:0];
       for (int s = 0; s < STATIONS; s++)
         count(CNT_SLOTOVF + s, overflow[s], n);
       data.records = records;
@@ -885,11 +953,38 @@ package mcf_model_pkg;
       return word;
     endfunction
 
+    // A window whose mask point fell inside a STATION_MASK transfer may show
+    // either mask. Once a window has shown the new one, later windows of
+    // that write must show it too.
+    function bit word_seen(longint w, logic [63:0] word);
+      window_data data = get_window(w);
+      if (data.mask_change == null)
+        return word === data.word;
+      if (word === data.word_new) begin
+        data.mask_change.seen_new = 1;
+        return 1;
+      end
+      return word === data.word && !data.mask_change.seen_new;
+    endfunction
+
+    function string expected_words(longint w);
+      window_data data = get_window(w);
+      if (data.mask_change == null)
+        return $sformatf("%016h", data.word);
+      if (data.mask_change.seen_new)
+        return $sformatf("%016h (an earlier window took the new STATION_MASK)", data.word_new);
+      return $sformatf("%016h or %016h", data.word, data.word_new);
+    endfunction
+
     // Records of a computed window, for mismatch reports
     function string window_report(longint w);
       string text = "";
       if (!windows.exists(w) || !windows[w].done)
         return "not computed";
+      if (windows[w].mask_old != windows[w].mask_new)
+        text = $sformatf("\n    STATION_MASK %04b or %04b", windows[w].mask_old, windows[w].mask_new);
+      else if (windows[w].mask_old != 0)
+        text = $sformatf("\n    STATION_MASK %04b", windows[w].mask_old);
       for (int s = 0; s < STATIONS; s++) begin
         text = {text, $sformatf("\n    station %0d (slot overflow %0d):", s, windows[w].slot_overflow[s])};
         for (int q = 0; q < SLOTS; q++)
@@ -931,6 +1026,7 @@ package mcf_model_pkg;
         10'h002: begin kind = 2; index = CFG_LATENCY; end
         10'h003: begin kind = 2; index = CFG_SPREAD; end
         10'h004: kind = 3;
+        10'h005: begin kind = 2; index = CFG_MASK; end
         10'h008, 10'h009, 10'h00A, 10'h00B: begin kind = 4; index = CNT_EXCESS + a - 10'h008; end
         10'h00C: begin kind = 4; index = CNT_ILLEGAL; end
         10'h010, 10'h011, 10'h012, 10'h013: begin kind = 4; index = CNT_SLOTOVF + a - 10'h010; end
@@ -947,6 +1043,7 @@ package mcf_model_pkg;
       case (index)
         CFG_THRESHOLD: return value >= 1 && value <= 7;
         CFG_LATENCY:   return value >= 8 && value <= 32;
+        CFG_MASK:      return value <= 15;
         default:       return value <= 127;
       endcase
     endfunction
diff --git a/tb/mcf_model_check.sv b/tb/mcf_model_check.sv
index 7b99da3..7dc3ee1 100644
--- a/tb/mcf_model_check.sv
+++ b/tb/mcf_model_check.sv
@@ -106,6 +106,31 @@ module mcf_model_check;
       $display("CHECK ok   %s: %08h %08h %0d hits", name, entry.header, entry.trailer, hits);
   endtask
 
+  // Chain of stations 0, 1 and 2 and a lone cluster in station 3
+  function automatic void mask_window(int w);
+    int slot = 0;
+    dense_cell(w, 0, 2, 5, 2, 0, slot);
+    dense_cell(w, 1, 2, 7, 2, 3, slot);
+    dense_cell(w, 2, 1, 9, 2, 6, slot);
+    dense_cell(w, 3, 0, 30, 2, 9, slot);
+  endfunction
+
+  // A STATION_MASK write that lands after setup_edge and at ready_edge or
+  // before
+  function automatic void mask_write(int value, longint setup_edge, longint ready_edge);
+    model.cfg_begin(CFG_MASK, value, setup_edge);
+    model.cfg_end(CFG_MASK, 1, ready_edge);
+  endfunction
+
+  task automatic check_seen(string name, int w, logic [63:0] word, bit expected);
+    if (model.word_seen(w, word) != expected) begin
+      $display("CHECK FAIL %s: window %0d word %016h taken %b", name, w, word, !expected);
+      errors++;
+    end
+    else
+      $display("CHECK ok   %s", name);
+  endtask
+
   initial begin
     int slot;
     logic [63:0] word;
@@ -190,6 +215,34 @@ module mcf_model_check;
     run_to(2 + 20 * 10 + 7, word);
     check_event("accept age 5", {12'd41, 11'd0, 6'd5, 3'd1}, {1'b0, 1'b0, 1'b0, 4'd0, 3'd1, 11'd0, 3'd0, 8'd16}, 16);
 
+    // STATION_MASK. Mask points are edge 46 after the last slot edge, so
+    // 467, 487, 507 and 527 for windows 20 to 23. Station 1 masked in window
+    // 20 breaks the chain into three single groups, and the lowest seed
+    // wins. Stations 0, 2 and 3 masked in window 21 leave station 1 alone.
+    for (int w = 20; w <= 23; w++)
+      mask_window(w);
+    mask_write(4'b0010, 300, 400);
+    mask_write(4'b1101, 466, 486);
+    check_word("station 1 masked", 20, word_of(20, 1, 1, 4'b0001, 5, 5, 2, 2, 2, 32, 33, 3, 0, 0, 0));
+    check_word("stations 0, 2, 3 masked", 21, word_of(21, 1, 1, 4'b0010, 7, 7, 2, 2, 2, 35, 36, 1, 0, 0, 0));
+
+    // A write in flight over the mask points of windows 22 and 23: either
+    // word for each, but never the new mask and then the old
+    mask_write(4'b0000, 500, 530);
+    check_word("mask old in flight", 22, word_of(22, 1, 1, 4'b0010, 7, 7, 2, 2, 2, 35, 36, 1, 0, 0, 0));
+    if (model.windows[22].mask_change == null
+        || model.windows[22].word_new !== word_of(22, 5, 3, 4'b0111, 7, 7, 1, 2, 6, 32, 39, 4, 0, 0, 0)) begin
+      $display("CHECK FAIL mask new in flight: %016h", model.windows[22].word_new);
+      errors++;
+    end
+    else
+      $display("CHECK ok   mask new in flight: %016h", model.windows[22].word_new);
+    check_word("mask old in flight", 23, word_of(23, 1, 1, 4'b0010, 7, 7, 2, 2, 2, 35, 36, 1, 0, 0, 0));
+    check_seen("old word while in flight", 22, model.windows[22].word, 1);
+    check_seen("new word while in flight", 22, model.windows[22].word_new, 1);
+    check_seen("old word after the new one", 23, model.windows[23].word, 0);
+    check_seen("new word after the new one", 23, model.windows[23].word_new, 1);
+
     // Bunch 3600 is outside the orbit. At window 100 slot 0 (bunch 800) the
     // age is 764 crossings, window 4, crossing 4.
     put_accept(100, 0, 3600);
diff --git a/tb/mcf_tb.sv b/tb/mcf_tb.sv
index 6ff4a3c..8defb79 100644
--- a/tb/mcf_tb.sv
+++ b/tb/mcf_tb.sv
@@ -197,6 +197,34 @@ package mcf_stimulus_pkg;
                              hit_word(rand_range(0, 3), rand_range(0, 3), rand_range(36, 63), rand_range(0, 7), 0, 1),
                              1));
     endfunction
+
+    // A group that matches across all four stations, separate dense cells
+    // beside it in every station, and now and then more hits than a
+    // station's lanes hold. Eight cells give more components than slots.
+    function void mask_window(longint w, int cells_lo, int cells_hi);
+      int phi = rand_range(0, 35);
+      int bx = rand_range(0, 7);
+      int hits;
+      int cells;
+      for (int s = 0; s < STATIONS; s++) begin
+        hits = rand_range(2, 6);
+        for (int h = 0; h < hits; h++)
+          void'(put_hit_spread(w, rand_range(0, 19),
+                               hit_word(s, 1 + s % 2, wrap_column(phi + s % 2), bx, rand_range(0, 12),
+                                        rand_range(0, 32767)), 0));
+        cells = rand_range(cells_lo, cells_hi);
+        for (int c = 0; c < cells; c++)
+          for (int h = 0; h < 2; h++)
+            void'(put_hit_spread(w, rand_range(0, 19),
+                                 hit_word(s, 3 * (c % 2), wrap_column(phi + 3 + 4 * c), rand_range(0, 7),
+                                          rand_range(0, 15), rand_range(0, 32767)), 0));
+        if (chance(15))
+          for (int n = 0; n < 14; n++)
+            void'(put_hit_spread(w, rand_range(0, 19),
+                                 hit_word(s, rand_range(0, 3), rand_range(0, 35), rand_range(0, 7), rand_range(0, 15),
+                                          rand_range(0, 32767)), 0));
+      end
+    endfunction
   endclass
 
 endpackage
@@ -304,6 +332,9 @@ module mcf_tb;
       $display("readout merge: largest lead %0d words in %0d events", lead_most, merge_events);
     if (events_seen > 0)
       $display("replay: accepted window at most %0d windows old at its trailer", replay_age_most);
+    if (mask_in_flight > 0)
+      $display("STATION_MASK: %0d windows with a write over their mask point, %0d of them with the new mask",
+               mask_in_flight, mask_in_flight_new);
     for (int k = 0; k < 3; k++)
       if (errors_by_kind[k] > 0)
         $display("%0d %s mismatches", errors_by_kind[k], kind_names[k]);
@@ -329,7 +360,7 @@ module mcf_tb;
   longint check_from = 64'sh3fff_ffff_ffff_ffff;
   realtime rst_fall_time = 0;
   realtime rst_rise_time = 0;
-  int     cfg_snapshot [3];
+  int     cfg_snapshot [CONFIGS];
 
   always @(posedge clk_core) begin
     edge_now <= edge_now + 1;
@@ -348,7 +379,7 @@ module mcf_tb;
   task automatic core_reset_assert();
     rst_n = 1'b0;
     rst_fall_time = $realtime;
-    for (int r = 0; r < 3; r++)
+    for (int r = 0; r < CONFIGS; r++)
       cfg_snapshot[r] = model.cfg_now(r);
     model.core_reset();
     frame_known = 0;
@@ -417,6 +448,8 @@ module mcf_tb;
   int          latency_most = 0;
   int          events_seen = 0;
   int          replay_age_most = 0;
+  int          mask_in_flight = 0;      // windows with a STATION_MASK write over their mask point
+  int          mask_in_flight_new = 0;  // of which showed the new mask
 
   // Merge lead between stations
   // Only events whose every stored entry is a hit word are checked, because a
@@ -443,11 +476,17 @@ module mcf_tb;
       if (trig_valid !== expect_valid)
         fail($sformatf("edge %0d: trig_valid %b, expected %b (window %0d)", sample, trig_valid, expect_valid,
                        expect_valid ? w : model.window_at(sample - TRIGGER_LATENCY)));
-      else if (expect_valid && trig_word !== expect_word) begin
-        fail($sformatf("edge %0d window %0d: trig_word %016h, expected %016h", sample, w, trig_word, expect_word));
+      else if (expect_valid && !model.word_seen(w, trig_word)) begin
+        fail($sformatf("edge %0d window %0d: trig_word %016h, expected %s", sample, w, trig_word,
+                       model.expected_words(w)));
         if (errors_by_kind[0] <= 3)
           $display("  expected records:%s", model.window_report(w));
       end
+      else if (expect_valid && model.windows[w].mask_change != null) begin
+        mask_in_flight++;
+        if (trig_word === model.windows[w].word_new)
+          mask_in_flight_new++;
+      end
       if (expect_valid !== 1'b1 && trig_word !== '0)
         fail($sformatf("edge %0d: trig_word %016h without trig_valid", sample, trig_word));
       if (trig_valid === 1'b1)
@@ -614,6 +653,14 @@ module mcf_tb;
   int      pclk_count = 0;
   int      presetn_low_since = -1;
   realtime presetn_rise_time = 0;
+  cfg_change apb_change = null;      // the configuration write in progress
+
+  // A write lands at its serve edge, where the acknowledge rises. The bridge
+  // takes the acknowledge through two pclk flops and waits three more edges,
+  // so pready rises at least four pclk cycles after the landing edge.
+  function automatic int land_lead();
+    return int'($floor(4.0 * pclk_period / clk_period));
+  endfunction
 
   always @(posedge pclk) pclk_count <= pclk_count + 1;
 
@@ -677,6 +724,8 @@ module mcf_tb;
     apb_pwdata = wdata;
     setup_time = $realtime - apb_delay + pclk_period;
     apb_started = 1;
+    if (apb_change != null)
+      apb_change.setup_edge = edge_now;
     @(posedge pclk);
     #(apb_delay);
     if (presetn !== 1'b1) begin
@@ -691,6 +740,8 @@ module mcf_tb;
         err = apb_pslverr;
         done = 1;
         access_cycles = waits + 1;
+        if (apb_change != null && apb_pslverr === 1'b0)
+          apb_change.ready_edge = edge_now - land_lead();
         @(posedge pclk);
         #(apb_delay);
         apb_idle();
@@ -742,9 +793,12 @@ module mcf_tb;
     realtime     fall_before = rst_fall_time;
 
     void'(model.mapped(address, kind, index));
-    if (kind == 2 && !expect_err)
+    if (kind == 2 && !expect_err) begin
       model.cfg_begin(index, value, t_start);
+      apb_change = model.open_change(index);
+    end
     apb_access(1, address, value, rdata, err, done, setup_time);
+    apb_change = null;
     t_end = edge_now;
     if (!done) begin
       err = 1;
@@ -904,14 +958,15 @@ module mcf_tb;
     apb_request(REQ_READ, address, '0);
   endtask
 
-  localparam logic [11:0] REGISTER_ADDRESSES [21] = '{
-    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h040,
-    12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h068};
+  localparam logic [11:0] REGISTER_ADDRESSES [22] = '{
+    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
+    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h068};
+  localparam int FIRST_COUNTER = 6;
   localparam logic [11:0] UNMAPPED_ADDRESSES [10] = '{
-    12'h014, 12'h018, 12'h01C, 12'h034, 12'h03C, 12'h06C, 12'h070, 12'h100, 12'h800, 12'hFFC};
+    12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h06C, 12'h070, 12'h100, 12'h800, 12'hFFC};
 
   task automatic read_all_registers();
-    for (int i = 0; i < 21; i++)
+    for (int i = 0; i < 22; i++)
       read_check(REGISTER_ADDRESSES[i]);
   endtask
 
@@ -1532,8 +1587,10 @@ module mcf_tb;
   endtask
 
   task automatic test_clusters();
-    int slot;
-    watchdog_cycles = 3200;
+    int     slot;
+    longint w;
+    int     masks [8] = '{4'b0001, 4'b0110, 4'b1000, 4'b1011, 4'b0100, 4'b1101, 4'b0010, 4'b0000};
+    watchdog_cycles = 4200;
     start_core();
 
     // Phi wrap
@@ -1647,6 +1704,19 @@ module mcf_tb;
     for (int i = 0; i < 5; i++)
       void'(plan.put_hit_spread(model.window_at(edge_now) + 4, plan.rand_range(0, 19),
                            hit_word(i % 4, i % 4, 6 * i, 3, i, i), 0));
+
+    // Stations masked in traffic
+    // The writes start at slot 15 or 16, so that each lands about 15 cycles
+    // ahead of a mask point and ends before that window's word is checked,
+    // which must then show the new mask.
+    wait_quiet(800);
+    write_ok(12'h004, 2);
+    w = model.window_at(edge_now) + 2;
+    plan_mask_traffic(w, w + 27, 1, 8, 0);
+    foreach (masks[i]) begin
+      wait_frame(plan.frame_cycle(w + 3 + 3 * i, 15 + i % 2));
+      write_ok(12'h014, masks[i]);
+    end
     end_run();
   endtask
 
@@ -1753,6 +1823,20 @@ module mcf_tb;
     write_ok(12'h007, 5);
     read_check(12'h005);
     read_check(12'h00B);
+    write_ok(12'h014, 15);
+    read_check(12'h014);
+    write_ok(12'h014, 16);
+    read_check(12'h014);
+    write_ok(12'h014, 1);
+    read_check(12'h014);
+    write_ok(12'h014, 32'h8000_0002);
+    write_ok(12'h014, 32'hFFFF_FFFF);
+    write_ok(12'h014, 32'h0000_0110);
+    read_check(12'h014);
+    write_ok(12'h017, 10);
+    read_check(12'h015);
+    write_ok(12'h014, 0);
+    read_check(12'h014);
     write_ok(12'h000, 32'h1234_5678);
     write_ok(12'h010, 32'h0000_0100);
     read_check(12'h000);
@@ -1780,12 +1864,12 @@ module mcf_tb;
       plan.put_accept(w + 6, i, plan.bunch(w + 1, 1));
     plan.put_accept(w + 32, 0, plan.bunch(w + 32, 0));
     wait_quiet(2000);
-    for (int i = 5; i < 21; i++)
+    for (int i = FIRST_COUNTER; i < 22; i++)
       read_check(REGISTER_ADDRESSES[i]);
-    for (int i = 5; i < 21; i++)
+    for (int i = FIRST_COUNTER; i < 22; i++)
       write_ok(REGISTER_ADDRESSES[i], 32'h5A5A_5A5A);
     wait_quiet(200);
-    for (int i = 5; i < 21; i++)
+    for (int i = FIRST_COUNTER; i < 22; i++)
       read_check(REGISTER_ADDRESSES[i]);
 
     // Clears while the counters rise every cycle
@@ -1848,6 +1932,17 @@ module mcf_tb;
     read_check(12'h000);
     write_ok(12'h008, 40);
     read_check(12'h008);
+    write_ok(12'h014, 6);
+    read_check(12'h014);
+    write_ok(12'h00C, 7);
+    write_ok(12'h014, 9);
+    read_check(12'h014);
+    read_check(12'h00C);
+    write_ok(12'h014, 17);
+    read_check(12'h014);
+    write_ok(12'h014, 0);
+    read_check(12'h010);
+    read_check(12'h014);
     apb_back_to_back = 0;
     end_run();
   endtask
@@ -1920,6 +2015,159 @@ module mcf_tb;
     end_run();
   endtask
 
+  // STATION_MASK
+  // Traffic with clusters in all four stations, so that a masked station
+  // shows in the class, multiplicity, stations, clusters and overflow fields
+  task automatic plan_mask_traffic(longint first, longint last, int cells_lo, int cells_hi, int accept_every);
+    for (longint w = first; w <= last; w++) begin
+      plan.mask_window(w, cells_lo, cells_hi);
+      if (accept_every > 0 && w % accept_every == 0)
+        plan_accept(w, plan.rand_range(0, 19), plan.rand_range(2, 5), plan.rand_range(0, 7));
+    end
+  endtask
+
+  task automatic test_mask_each();
+    watchdog_cycles = 3400;
+    start_core();
+    plan_mask_traffic(1, 52, 1, 8, 3);
+    for (int k = 0; k < STATIONS; k++) begin
+      wait_frame(plan.frame_cycle(4 + 10 * k, 0));
+      write_ok(12'h014, 1 << k);
+      read_check(12'h014);
+    end
+    wait_frame(plan.frame_cycle(44, 0));
+    write_ok(12'h014, 0);
+    end_run();
+  endtask
+
+  task automatic test_mask_many();
+    int masks [8] = '{4'b0111, 4'b1011, 4'b1101, 4'b1110, 4'b1111, 4'b0011, 4'b1010, 4'b1111};
+    watchdog_cycles = 2400;
+    start_core();
+    plan_mask_traffic(1, 62, 1, 8, 4);
+    foreach (masks[i]) begin
+      wait_frame(plan.frame_cycle(4 + 7 * i, 0));
+      write_ok(12'h014, masks[i]);
+    end
+
+    // A refused write leaves every station masked
+    write_ok(12'h014, 32'h0000_001F);
+    read_check(12'h014);
+    end_run();
+  endtask
+
+  task automatic test_mask_change();
+    int     mask = 0;
+    int     value;
+    longint w;
+    watchdog_cycles = 4600;
+    start_core();
+    plan_mask_traffic(1, 110, 4, 8, 0);
+
+    // Writes that start one cycle later against the frame each time, so that
+    // the mask points fall at every place inside the transfers
+    for (int i = 0; i < 24; i++) begin
+      do
+        value = plan.rand_range(0, 15);
+      while (value == mask);
+      wait_frame(plan.frame_cycle(4 + 3 * i, i % WINDOW_CYCLES));
+      write_ok(12'h014, value);
+      mask = value;
+    end
+
+    // Writes in the middle of a window's slots: its hits before and after
+    // the write all take the new mask
+    for (int i = 0; i < 6; i++) begin
+      do
+        value = plan.rand_range(0, 15);
+      while (value == mask);
+      w = 80 + 4 * i;
+      wait_frame(plan.frame_cycle(w, 7 + i));
+      write_ok(12'h014, value);
+      mask = value;
+    end
+    end_run();
+  endtask
+
+  // Core reset in traffic with stations masked, then a read and, after a
+  // second reset, a write of STATION_MASK in the first pclk cycle
+  task automatic test_mask_core_reset();
+    logic [31:0] rdata;
+    bit          err;
+    watchdog_cycles = 2400;
+    start_core();
+    write_ok(12'h014, 4'b0110);
+    plan_mask_traffic(2, 16, 1, 8, 4);
+    wait_frame(plan.frame_cycle(12, 7));
+    noise = 1;
+    core_reset_pulse(15, 2.7, drive_delay + 0.6);
+    fork
+      begin
+        reg_read(12'h014, rdata, err);
+        $display("read of STATION_MASK in the first pclk cycle after rst_n: pslverr %b, %0d", err, rdata);
+      end
+    join_none
+    wait (frame_known);
+    noise = 0;
+
+    // Unmasked words after the release until the mask is written again
+    plan_mask_traffic(1, 22, 1, 8, 5);
+    wait_pclk(APB_SETTLE_PCLK + 2);
+    read_check(12'h014);
+    wait_frame(plan.frame_cycle(7, 0));
+    write_ok(12'h014, 4'b1001);
+    read_check(12'h014);
+
+    wait_frame(plan.frame_cycle(18, 13));
+    noise = 1;
+    core_reset_pulse(9, 4.4, drive_delay + 0.3);
+    fork
+      begin
+        reg_write(12'h014, 4'b1100, err);
+        $display("write of STATION_MASK in the first pclk cycle after rst_n: pslverr %b", err);
+      end
+    join_none
+    wait (frame_known);
+    noise = 0;
+    plan_mask_traffic(1, 12, 1, 8, 5);
+    wait_pclk(APB_SETTLE_PCLK + 12);
+    read_check(12'h014);
+    end_run();
+  endtask
+
+  // Bridge resets in traffic with stations masked, each followed by a
+  // transfer of STATION_MASK in the first pclk cycle
+  task automatic test_mask_bridge_reset();
+    watchdog_cycles = 2400;
+    start_core();
+    write_ok(12'h014, 4'b1010);
+    plan_mask_traffic(2, 36, 1, 8, 4);
+
+    wait_frame(plan.frame_cycle(8, 5));
+    @(posedge pclk);
+    #(9.0);
+    presetn_assert();
+    wait_pclk(4);
+    #(13.0);
+    presetn_release();
+    read_check(12'h014);
+
+    wait_frame(plan.frame_cycle(16, 11));
+    @(posedge pclk);
+    #(23.0);
+    presetn_assert();
+    wait_pclk(2);
+    #(31.0);
+    presetn_release();
+    write_ok(12'h014, 4'b0101);
+    read_check(12'h014);
+
+    // Setup phase in the cycle in which presetn rises
+    wait_frame(plan.frame_cycle(26, 0));
+    access_phase_after_presetn(12'h014);
+    end_run();
+  endtask
+
   // RUN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1964,6 +2212,11 @@ module mcf_tb;
       "registers":    test_registers();
       "orbit":        test_orbit();
       "random":       test_random();
+      "mask_each":    test_mask_each();
+      "mask_many":    test_mask_many();
+      "mask_change":  test_mask_change();
+      "mask_core_reset":   test_mask_core_reset();
+      "mask_bridge_reset": test_mask_bridge_reset();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
diff --git a/tests/compare_ref_tb.sv b/tests/compare_ref_tb.sv
index 37fb202..1dd2932 100644
--- a/tests/compare_ref_tb.sv
+++ b/tests/compare_ref_tb.sv
@@ -94,6 +94,7 @@ module compare_ref_tb;
   longint readout_words = 0;
   longint events = 0;
   int     flip_trigger = -1;
+  int     station_mask = 0;
 
   always @(negedge clk_core)
     if (release_edge >= 0 && edge_count > release_edge) begin
@@ -107,8 +108,8 @@ module compare_ref_tb;
       if (ihp_outputs !== ref_outputs) begin
         differences++;
         if (differences == 1)
-          $display("FIRST DIFFERENCE at edge %0d after the release:\n  IHP    trig %b %016h ro %b %b %08h\n  sky130 trig %b %016h ro %b %b %08h",
-                   edge_count - release_edge, trig_valid, trig_word, ro_valid, ro_last, ro_data,
+          $display("FIRST DIFFERENCE at edge %0d after the release, STATION_MASK %04b:\n  IHP    trig %b %016h ro %b %b %08h\n  sky130 trig %b %016h ro %b %b %08h",
+                   edge_count - release_edge, station_mask[3:0], trig_valid, trig_word, ro_valid, ro_last, ro_data,
                    ref_outputs[98], ref_outputs[97:34], ref_outputs[33], ref_outputs[32], ref_outputs[31:0]);
       end
       trigger_words += (ref_trig_valid === 1'b1);
@@ -116,20 +117,87 @@ module compare_ref_tb;
       events += (ref_ro_valid === 1'b1 && ref_ro_last === 1'b1);
     end
 
+  // STATION MASK
+  // +mask=N writes STATION_MASK in both designs as soon as the core takes
+  // transfers, which is ahead of the first loaded window's mask point, and
+  // reads it back. Each design's response is taken in the middle of the pclk
+  // cycle. At 0 nothing is written, so a part without the register can run.
+  localparam int MASK_SETTLE_PCLK = 6;
+  longint      pclk_cycles = 0;
+  longint      ihp_end = -1;
+  longint      ref_end = -1;
+  logic [32:0] ihp_response;        // pslverr, prdata
+  logic [32:0] ref_response;
+  int          mask_faults = 0;
+
+  always @(negedge pclk) begin
+    pclk_cycles++;
+    if (apb_pready === 1'b1) begin
+      ihp_end = pclk_cycles;
+      ihp_response = {apb_pslverr, apb_prdata};
+    end
+    if (ref_apb_pready === 1'b1) begin
+      ref_end = pclk_cycles;
+      ref_response = {ref_apb_pslverr, ref_apb_prdata};
+    end
+  end
+
+  task automatic mask_transfer(bit write);
+    string what = write ? "write" : "read";
+    ihp_end = -1;
+    ref_end = -1;
+    apb_transfer(write, 12'h014, write ? 32'(station_mask) : '0);
+    $display("STATION_MASK %s of %04b: IHP pslverr %b prdata %08h, sky130 pslverr %b prdata %08h",
+             what, station_mask[3:0], ihp_response[32], ihp_response[31:0], ref_response[32], ref_response[31:0]);
+    if (ihp_end < 0 || ihp_end != ref_end) begin
+      $display("STATION_MASK %s: the designs end it in pclk cycles %0d and %0d", what, ihp_end, ref_end);
+      mask_faults++;
+    end
+    if (ihp_response[32] !== 1'b0 || ref_response[32] !== 1'b0) begin
+      $display("STATION_MASK %s ends with pslverr on %s, so the register is missing there", what,
+               (ihp_response[32] === 1'b0) ? "the sky130 reference" : (ref_response[32] === 1'b0) ? "the IHP netlist" : "both designs");
+      mask_faults++;
+    end
+    else if (!write && (ihp_response[31:0] !== 32'(station_mask) || ref_response[31:0] !== 32'(station_mask))) begin
+      $display("STATION_MASK reads back %08h (IHP) and %08h (sky130), expected %08h",
+               ihp_response[31:0], ref_response[31:0], station_mask);
+      mask_faults++;
+    end
+  endtask
+
+  task automatic set_mask();
+    wait (rst_n === 1'b1 && presetn === 1'b1);
+    repeat (MASK_SETTLE_PCLK) @(posedge pclk);
+    mask_transfer(1'b1);
+    mask_transfer(1'b0);
+  endtask
+
   // RUN
   initial begin
     void'($value$plusargs("windows=%d", windows));
     void'($value$plusargs("flip_trigger=%d", flip_trigger));
+    void'($value$plusargs("mask=%d", station_mask));
+    if (station_mask < 0 || station_mask > 15) begin
+      $display("+mask=%0d is outside STATION_MASK's range of 0 to 15", station_mask);
+      $error("COMPARE FAIL");
+      $finish;
+    end
     assert_resets();
     plan_workload();
     fork
       release_resets();
-      apb_traffic();
+      begin
+        if (station_mask != 0)
+          set_mask();
+        apb_traffic();
+      end
     join
     repeat (40 * 20) @(posedge clk_core);
-    $display("%0d cycles compared, %0d trigger words, %0d readout words in %0d events, %0d cycles differ",
-             cycles, trigger_words, readout_words, events, differences);
-    if (differences == 0 && trigger_words > 0 && readout_words > 0)
+    $display("%0d cycles compared with STATION_MASK %04b, %0d trigger words, %0d readout words in %0d events, %0d cycles differ",
+             cycles, station_mask[3:0], trigger_words, readout_words, events, differences);
+    if (mask_faults > 0)
+      $display("%0d faults in the STATION_MASK transfers", mask_faults);
+    if (differences == 0 && trigger_words > 0 && readout_words > 0 && mask_faults == 0)
       $display("COMPARE PASS");
     else
       $error("COMPARE FAIL");
