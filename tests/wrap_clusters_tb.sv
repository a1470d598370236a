`timescale 1ns / 1ps

module wrap_clusters_tb;
  import mcf_model_pkg::*;
  import mcf_stimulus_pkg::*;

  wire        trig_valid;
  wire [63:0] trig_word;
  wire        ro_valid;
  wire        ro_last;
  wire [31:0] ro_data;
  wire [8:0]  scan_out;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  `include "mcf_drive.svh"

  mcf_top dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .l1a_valid   (l1a_valid),
    .l1a_bx      (l1a_bx),
    .trig_valid  (trig_valid),
    .trig_word   (trig_word),
    .ro_valid    (ro_valid),
    .ro_last     (ro_last),
    .ro_data     (ro_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  mcf_model model = new();

  // SETTINGS
  localparam int PATTERNS = 8;
  localparam int ROTATIONS = 4;
  localparam int FIRST_WINDOW = 2;
  localparam int ACCEPT_AGE = 18;
  localparam int LAST_WINDOW = FIRST_WINDOW + PATTERNS * ROTATIONS - 1 + ACCEPT_AGE;
  localparam int END_WINDOW = LAST_WINDOW + 6;

  // The driver of mcf_drive.svh puts plan cycle f on the pins for the edge
  // that the design and the model take as frame cycle f - 1, so every hit
  // and accept is planned one cycle later than the slot that it is meant for.
  localparam int PLAN_LEAD = 1;

  // PLACEMENT
  // Two hits make a cell dense at the reset threshold. A station gets two hits
  // a cycle at most, one for each lane, so the router drops none, and 32 a
  // window at most, so every hit is stored.
  int placed [END_WINDOW + 1][STATIONS];
  int payload = 0;
  int rotation = 0;
  bit mirror = 0;
  int accepts_planned = 0;

  function automatic void put_cell(int w, int station, int eta, int phi, int bx, int fine);
    int s = (station + rotation) % STATIONS;
    int e = mirror ? 3 - eta : eta;
    for (int h = 0; h < 2; h++) begin
      if (placed[w][s] >= 2 * LANE_ENTRIES
          || !plan.put_hit(w, placed[w][s] / 2 + PLAN_LEAD, hit_word(s, e, phi, bx, fine + h, payload)))
        $fatal(1, "window %0d station %0d has no room for another hit", w, s);
      placed[w][s]++;
      payload++;
    end
  endfunction

  // Accept of one crossing of window w, sampled in slot 5 of window w + 18
  function automatic void put_wrap_accept(int w, int crossing);
    plan.put_accept(w + ACCEPT_AGE, 5 + PLAN_LEAD, plan.bunch(w, crossing));
    accepts_planned++;
  endfunction

  // PATTERNS
  // Each wrap cluster has a part in columns 34 and 35 and a part in columns
  // 0 and 1 that the sweep labels apart, and only the wrap step joins them.

  // Row 1 over columns 34 to 1, matched by station 1 at column 0
  function automatic void pattern_straddle(int w);
    put_cell(w, 0, 1, 34, 3, 0);
    put_cell(w, 0, 1, 35, 3, 2);
    put_cell(w, 0, 1, 0, 3, 4);
    put_cell(w, 0, 1, 1, 3, 6);
    put_cell(w, 0, 2, 17, 1, 0);
    put_cell(w, 0, 2, 18, 1, 0);
    put_cell(w, 1, 1, 0, 3, 6);
    put_cell(w, 2, 0, 20, 5, 0);
    put_cell(w, 2, 1, 20, 5, 0);
    put_cell(w, 2, 1, 21, 5, 0);
  endfunction

  // Arms in rows 0 and 3 over columns 0 to 2 take two slots, and the bar in
  // column 35 a third
  function automatic void pattern_u(int w);
    for (int e = 0; e < 4; e++)
      put_cell(w, 1, e, 35, 2, 0);
    for (int c = 0; c < 3; c++) begin
      put_cell(w, 1, 0, c, 2, 0);
      put_cell(w, 1, 3, c, 2, 0);
    end
    put_cell(w, 1, 1, 10, 6, 0);
    put_cell(w, 1, 2, 11, 6, 0);
    put_cell(w, 3, 2, 3, 2, 5);
    put_cell(w, 3, 2, 4, 2, 5);
    put_cell(w, 0, 0, 18, 1, 0);
    if (!mirror)
      put_wrap_accept(w, 2);
  endfunction

  // The bar in column 0 takes slot 0, the arms in rows 0 and 3 over columns
  // 33 to 35 take two more
  function automatic void pattern_reversed_u(int w);
    for (int e = 0; e < 4; e++)
      put_cell(w, 2, e, 0, 7, 8);
    for (int c = 33; c < 36; c++) begin
      put_cell(w, 2, 0, c, 7, 8);
      put_cell(w, 2, 3, c, 7, 8);
    end
    put_cell(w, 2, 1, 20, 7, 0);
    put_cell(w, 3, 0, 1, 0, 0);
    put_cell(w, 3, 1, 1, 0, 0);
    put_cell(w, 0, 3, 30, 1, 0);
  endfunction

  // Row 3 over columns 31 to 35 meets row 2 over columns 0 to 3 at one corner
  function automatic void pattern_diagonal(int w);
    for (int c = 31; c < 36; c++)
      put_cell(w, 3, 3, c, 1, 3);
    for (int c = 0; c < 4; c++)
      put_cell(w, 3, 2, c, 1, 3);
    put_cell(w, 3, 0, 15, 2, 0);
    put_cell(w, 3, 1, 15, 2, 0);
    put_cell(w, 3, 1, 16, 2, 0);
    put_cell(w, 0, 1, 10, 0, 0);
    put_cell(w, 1, 0, 17, 0, 0);
  endfunction

  // Column 0 holds two clusters: row 0 joins column 35 across the wrap, row 3
  // runs on to column 3 and meets nothing there
  function automatic void pattern_open_row(int w);
    put_cell(w, 0, 0, 0, 6, 4);
    put_cell(w, 0, 0, 1, 6, 4);
    put_cell(w, 0, 0, 35, 6, 4);
    put_cell(w, 0, 1, 35, 6, 4);
    put_cell(w, 0, 1, 34, 6, 4);
    put_cell(w, 0, 1, 33, 6, 4);
    for (int c = 0; c < 4; c++)
      put_cell(w, 0, 3, c, 6, 12);
    put_cell(w, 2, 2, 20, 0, 0);
    if (!mirror)
      put_wrap_accept(w, 6);
  endfunction

  // Wrap clusters in stations 1 and 2 that match, and a cluster of station 1
  // in column 34 that stays apart
  function automatic void pattern_two_stations(int w);
    put_cell(w, 1, 2, 35, 4, 0);
    put_cell(w, 1, 2, 0, 4, 0);
    put_cell(w, 1, 0, 34, 0, 0);
    put_cell(w, 1, 0, 5, 0, 2);
    put_cell(w, 2, 1, 35, 4, 10);
    put_cell(w, 2, 2, 35, 4, 10);
    put_cell(w, 2, 0, 0, 4, 10);
    put_cell(w, 0, 1, 18, 3, 0);
    put_cell(w, 0, 1, 19, 3, 0);
    put_wrap_accept(w, 4);
  endfunction

  // Two wrap clusters in one station, in rows 0 and 3
  function automatic void pattern_two_wraps(int w);
    for (int c = 31; c < 36; c++)
      put_cell(w, 3, 0, c, 5, 1);
    put_cell(w, 3, 0, 0, 5, 1);
    put_cell(w, 3, 3, 35, 5, 9);
    for (int c = 0; c < 3; c++)
      put_cell(w, 3, 3, c, 5, 9);
    put_cell(w, 0, 1, 16, 0, 0);
  endfunction

  // Rows 1 and 2 in columns 34 and 35, rows 2 and 3 in columns 0 and 1, in a
  // group of three stations
  function automatic void pattern_eta_span(int w);
    put_cell(w, 0, 1, 34, 2, 0);
    put_cell(w, 0, 1, 35, 2, 1);
    put_cell(w, 0, 2, 35, 2, 2);
    put_cell(w, 0, 2, 0, 2, 3);
    put_cell(w, 0, 3, 0, 2, 4);
    put_cell(w, 0, 3, 1, 2, 5);
    put_cell(w, 1, 0, 9, 0, 0);
    put_cell(w, 1, 0, 10, 0, 0);
    put_cell(w, 2, 3, 34, 2, 6);
    put_cell(w, 3, 1, 2, 3, 0);
  endfunction

  // The comments above give the first rotation. Each further rotation moves
  // every pattern to the next station, and odd ones turn eta upside down.
  function automatic void plan_windows();
    for (int r = 0; r < ROTATIONS; r++) begin
      int w = FIRST_WINDOW + PATTERNS * r;
      rotation = r;
      mirror = r[0];
      pattern_straddle(w);
      pattern_u(w + 1);
      pattern_reversed_u(w + 2);
      pattern_diagonal(w + 3);
      pattern_open_row(w + 4);
      pattern_two_stations(w + 5);
      pattern_two_wraps(w + 6);
      pattern_eta_span(w + 7);
    end
  endfunction

  // HAND-WORKED WORDS
  // The words of the first rotation, worked out from the specification's
  // sweep and combiner rules. They check the model as well as the design.
  logic [63:0] hand_word [longint];

  function automatic logic [63:0] word_of(int w, int kind, int members, logic [3:0] stations, int phi_lo, int phi_hi,
                                          int eta_lo, int eta_hi, int size, int tmin, int tmax, int clusters);
    logic [63:0] word = '0;
    word[63:58] = w[5:0];
    word[57:55] = kind[2:0];
    word[54:52] = members[2:0];
    word[51:48] = stations;
    word[47:42] = phi_lo[5:0];
    word[41:36] = phi_hi[5:0];
    word[35:34] = eta_lo[1:0];
    word[33:32] = eta_hi[1:0];
    word[31:24] = size[7:0];
    word[23:17] = tmin[6:0];
    word[16:10] = tmax[6:0];
    word[9:6] = clusters[3:0];
    return word;
  endfunction

  function automatic void plan_hand_words();
    int w = FIRST_WINDOW;
    hand_word[w]     = word_of(w,     3, 2, 4'b0011, 34, 1, 1, 1, 10, 48, 55, 4);
    hand_word[w + 1] = word_of(w + 1, 3, 2, 4'b1010, 35, 2, 0, 3, 24, 32, 38, 4);
    hand_word[w + 2] = word_of(w + 2, 4, 2, 4'b1100, 33, 0, 0, 3, 24, 0, 121, 4);
    hand_word[w + 3] = word_of(w + 3, 1, 1, 4'b1000, 31, 3, 2, 3, 18, 19, 20, 4);
    hand_word[w + 4] = word_of(w + 4, 1, 1, 4'b0001, 33, 1, 0, 1, 12, 100, 101, 3);
    hand_word[w + 5] = word_of(w + 5, 4, 2, 4'b0110, 35, 0, 0, 2, 10, 64, 75, 5);
    hand_word[w + 6] = word_of(w + 6, 1, 1, 4'b1000, 31, 0, 0, 0, 12, 81, 82, 3);
    hand_word[w + 7] = word_of(w + 7, 6, 3, 4'b1101, 34, 1, 1, 3, 16, 32, 49, 4);
  endfunction

  // RESULTS
  int errors = 0;
  int words_checked = 0;
  int hand_checked = 0;
  int wrap_seeds = 0;
  int events_checked = 0;
  int hits_checked = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 12)
      $error("MISMATCH %s", message);
  endtask

  // MONITOR
  // The model takes the pins of every edge from the release of rst_n on, as
  // the top-level bench feeds it, and the outputs are compared with it in the
  // middle of each cycle. The plan is made once the resets have fallen.
  bit          released = 0;
  bit          in_event = 0;
  logic [31:0] event_header;
  logic [31:0] event_hits [$];

  always @(negedge clk_core) begin
    longint      sample;
    logic        expect_valid;
    logic [63:0] expect_word;
    longint      w;
    sample = edge_count + 1;
    if (!released && release_edge >= 0 && plan != null) begin
      released = 1;
      model.core_release(release_edge + 1);
    end
    if (released) begin
      model.expect_trigger(sample, expect_valid, expect_word, w);
      if (trig_valid !== expect_valid)
        fail($sformatf("edge %0d: trig_valid %b, expected %b", sample, trig_valid, expect_valid));
      else if (expect_valid) begin
        words_checked++;
        $display("window %0d trig_word %016h expected %016h", w, trig_word, expect_word);
        if (trig_word !== expect_word)
          fail($sformatf("window %0d: trig_word %016h, expected %016h, records%s", w, trig_word, expect_word,
                         model.window_report(w)));
        if (expect_word[47:42] > expect_word[41:36])
          wrap_seeds++;
        if (hand_word.exists(w)) begin
          hand_checked++;
          if (expect_word !== hand_word[w])
            fail($sformatf("window %0d: the model gives %016h, worked out by hand %016h", w, expect_word,
                           hand_word[w]));
        end
      end
      if (expect_valid !== 1'b1 && trig_word !== '0)
        fail($sformatf("edge %0d: trig_word %016h without trig_valid", sample, trig_word));
      check_readout(sample);
    end
    model.step(sample, hit_valid, hit_data, l1a_valid, l1a_bx);
  end

  task automatic check_readout(longint sample);
    if (ro_valid !== 1'b1) begin
      if (ro_valid !== 1'b0 || ro_last !== 1'b0 || ro_data !== '0)
        fail($sformatf("edge %0d: ro_valid %b ro_last %b ro_data %08h", sample, ro_valid, ro_last, ro_data));
      return;
    end
    if (!in_event) begin
      in_event = 1;
      event_header = ro_data;
      event_hits.delete();
      if (model.events.size() == 0)
        fail($sformatf("edge %0d: header %08h with no accept outstanding", sample, ro_data));
      else if (ro_data !== model.events[0].header || ro_last !== 1'b0)
        fail($sformatf("edge %0d: header %08h last %b, expected %08h", sample, ro_data, ro_last,
                       model.events[0].header));
      return;
    end
    if (ro_last !== 1'b1) begin
      event_hits.push_back(ro_data);
      return;
    end
    in_event = 0;
    if (model.events.size() == 0)
      return;
    if (ro_data !== model.events[0].trailer)
      fail($sformatf("edge %0d: trailer %08h, expected %08h", sample, ro_data, model.events[0].trailer));
    compare_hits(sample);
    events_checked++;
    $display("event %08h trailer %08h with %0d hits", event_header, ro_data, event_hits.size());
    model.event_done(sample);
  endtask

  task automatic compare_hits(longint sample);
    logic [31:0] expected [$] = model.events[0].hits;
    logic [31:0] seen [$] = event_hits;
    expected.sort();
    seen.sort();
    if (seen.size() != expected.size())
      fail($sformatf("edge %0d event %08h: %0d hits, expected %0d", sample, event_header, seen.size(),
                     expected.size()));
    else
      foreach (seen[i])
        if (seen[i] !== expected[i]) begin
          fail($sformatf("edge %0d event %08h: hit %08h, expected %08h", sample, event_header, seen[i], expected[i]));
          break;
        end
    hits_checked += seen.size();
  endtask

  // WATCHDOG
  always @(posedge clk_core)
    if (edge_count > WINDOW_CYCLES * (END_WINDOW + 20)) begin
      $error("BENCH FAIL watchdog after %0d cycles", edge_count);
      $finish;
    end

  // RUN
  // Both resets start high and fall after a few clock edges, so that a
  // simulator that starts every flop at 0 still sees the synchronized resets
  // fall, which the clock-gated registers need to take their reset values.
  // The driver of mcf_drive.svh takes the first edge with rst_n high as the
  // release, so that edge is forgotten once the resets fall. +hold_reset
  // keeps them low, so that nothing is checked and the run must fail.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk_core);
    #(drive_delay);
    assert_resets();
    release_edge = -1;
    plan = new(seed, "wrap_clusters");
    plan_windows();
    plan_hand_words();
    if (!$test$plusargs("hold_reset"))
      release_resets();
    repeat (16 + WINDOW_CYCLES * END_WINDOW + TRIGGER_LATENCY)
      @(posedge clk_core);
    while (model.events.size() > 0 || in_event)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    if (model.stimulus_error != "")
      fail({"bench stimulus: ", model.stimulus_error});
    $display("%0d trigger words checked, %0d worked out by hand, %0d with a seed across the wrap, %0d events",
             words_checked, hand_checked, wrap_seeds, events_checked);
    $display("%0d readout hits checked", hits_checked);
    if (words_checked < END_WINDOW || hand_checked != hand_word.num() || wrap_seeds < PATTERNS
        || events_checked != accepts_planned || hits_checked == 0)
      fail("the run checked less than it plans");
    if (errors == 0) begin
      $display("WRAP CLUSTERS PASS");
      $display("BENCH PASS");
    end
    else
      $error("BENCH FAIL %0d mismatches", errors);
    $finish;
  end
endmodule
