`timescale 1ns / 1ps

// The IHP netlists against the sky130 reference netlist, cycle for cycle, on the sustained workload.
module compare_ref_tb;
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

  wire        ref_trig_valid;
  wire [63:0] ref_trig_word;
  wire        ref_ro_valid;
  wire        ref_ro_last;
  wire [31:0] ref_ro_data;
  wire [8:0]  ref_scan_out;
  wire [31:0] ref_apb_prdata;
  wire        ref_apb_pready;
  wire        ref_apb_pslverr;

  `include "mcf_drive.svh"

  // DESIGNS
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

  ref_mcf_top reference (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .l1a_valid   (l1a_valid),
    .l1a_bx      (l1a_bx),
    .trig_valid  (ref_trig_valid),
    .trig_word   (ref_trig_word),
    .ro_valid    (ref_ro_valid),
    .ro_last     (ref_ro_last),
    .ro_data     (ref_ro_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (ref_scan_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (ref_apb_prdata),
    .apb_pready  (ref_apb_pready),
    .apb_pslverr (ref_apb_pslverr)
  );

  // COMPARISON
  // Every output of the two builds is compared in the middle of every cycle
  // from the first edge after the release of rst_n. +flip_trigger=N inverts
  // bit 0 of the reference's Nth trigger word before it is compared.
  //
  // With +readout_events the readout stream is compared event by event
  // instead: the header, the trailer and the hit words as a set, in event
  // order. A part that asks the stations for a queued event ahead sends its
  // words sooner and may take the stations in another order, so only the
  // trigger outputs are then compared cycle for cycle.
  longint      cycles = 0;
  longint      differences = 0;
  longint      trigger_words = 0;
  longint      readout_words = 0;
  longint      events = 0;
  int          flip_trigger = -1;
  int          station_mask = 0;
  bit          readout_events = 0;
  logic [31:0] ihp_words[$];
  logic [31:0] ref_words[$];
  logic [31:0] ihp_stream[$];
  logic [31:0] ref_stream[$];
  longint      stream_position = 0;
  longint      event_differences = 0;

  always @(negedge clk_core)
    if (release_edge >= 0 && edge_count > release_edge) begin
      logic [98:0] ihp_outputs;
      logic [98:0] ref_outputs;
      ihp_outputs = {trig_valid, trig_word, ro_valid, ro_last, ro_data};
      ref_outputs = {ref_trig_valid, ref_trig_word, ref_ro_valid, ref_ro_last, ref_ro_data};
      if (ref_trig_valid === 1'b1 && trigger_words == flip_trigger)
        ref_outputs[34] = ~ref_outputs[34];
      if (readout_events) begin
        ref_outputs[33:0] = ihp_outputs[33:0];
        collect_events();
      end
      cycles++;
      if (ihp_outputs !== ref_outputs) begin
        differences++;
        if (differences == 1)
          $display("FIRST DIFFERENCE at edge %0d after the release, STATION_MASK %04b:\n  IHP    trig %b %016h ro %b %b %08h\n  sky130 trig %b %016h ro %b %b %08h",
                   edge_count - release_edge, station_mask[3:0], trig_valid, trig_word, ro_valid, ro_last, ro_data,
                   ref_outputs[98], ref_outputs[97:34], ref_outputs[33], ref_outputs[32], ref_outputs[31:0]);
      end
      trigger_words += (ref_trig_valid === 1'b1);
      readout_words += (ref_ro_valid === 1'b1);
      events += (ref_ro_valid === 1'b1 && ref_ro_last === 1'b1);
    end

  // EVENT STREAMS
  // Each ended event is put on its design's stream as its header, its hit
  // words in ascending order and its trailer, and the two streams are
  // compared word by word as far as both have come.
  function automatic void collect_events();
    logic [31:0] middle[$];

    if (ro_valid === 1'b1) begin
      ihp_words.push_back(ro_data);
      if (ro_last === 1'b1) begin
        middle = ihp_words[1:$-1];
        middle.sort();
        ihp_stream.push_back(ihp_words[0]);
        foreach (middle[index])
          ihp_stream.push_back(middle[index]);
        ihp_stream.push_back(ihp_words[$]);
        ihp_words.delete();
      end
    end

    if (ref_ro_valid === 1'b1) begin
      ref_words.push_back(ref_ro_data);
      if (ref_ro_last === 1'b1) begin
        middle = ref_words[1:$-1];
        middle.sort();
        ref_stream.push_back(ref_words[0]);
        foreach (middle[index])
          ref_stream.push_back(middle[index]);
        ref_stream.push_back(ref_words[$]);
        ref_words.delete();
      end
    end

    while (ihp_stream.size() > 0 && ref_stream.size() > 0) begin
      logic [31:0] ihp_word;
      logic [31:0] ref_word;

      ihp_word = ihp_stream.pop_front();
      ref_word = ref_stream.pop_front();
      if (ihp_word !== ref_word) begin
        event_differences++;
        if (event_differences == 1)
          $display("FIRST DIFFERENCE in the readout events at word %0d of the streams, STATION_MASK %04b:\n  IHP    %08h\n  sky130 %08h",
                   stream_position, station_mask[3:0], ihp_word, ref_word);
      end
      stream_position++;
    end
  endfunction

  // STATION MASK
  // +mask=N writes STATION_MASK in both designs as soon as the core takes
  // transfers, which is ahead of the first loaded window's mask point, and
  // reads it back. Each design's response is taken in the middle of the pclk
  // cycle. At 0 nothing is written, so a part without the register can run.
  localparam int MASK_SETTLE_PCLK = 6;
  longint      pclk_cycles = 0;
  longint      ihp_end = -1;
  longint      ref_end = -1;
  logic [32:0] ihp_response;        // pslverr, prdata
  logic [32:0] ref_response;
  int          mask_faults = 0;

  always @(negedge pclk) begin
    pclk_cycles++;
    if (apb_pready === 1'b1) begin
      ihp_end = pclk_cycles;
      ihp_response = {apb_pslverr, apb_prdata};
    end
    if (ref_apb_pready === 1'b1) begin
      ref_end = pclk_cycles;
      ref_response = {ref_apb_pslverr, ref_apb_prdata};
    end
  end

  task automatic mask_transfer(bit write);
    string what = write ? "write" : "read";
    ihp_end = -1;
    ref_end = -1;
    apb_transfer(write, 12'h014, write ? 32'(station_mask) : '0);
    $display("STATION_MASK %s of %04b: IHP pslverr %b prdata %08h, sky130 pslverr %b prdata %08h",
             what, station_mask[3:0], ihp_response[32], ihp_response[31:0], ref_response[32], ref_response[31:0]);
    if (ihp_end < 0 || ihp_end != ref_end) begin
      $display("STATION_MASK %s: the designs end it in pclk cycles %0d and %0d", what, ihp_end, ref_end);
      mask_faults++;
    end
    if (ihp_response[32] !== 1'b0 || ref_response[32] !== 1'b0) begin
      $display("STATION_MASK %s ends with pslverr on %s, so the register is missing there", what,
               (ihp_response[32] === 1'b0) ? "the sky130 reference" : (ref_response[32] === 1'b0) ? "the IHP netlist" : "both designs");
      mask_faults++;
    end
    else if (!write && (ihp_response[31:0] !== 32'(station_mask) || ref_response[31:0] !== 32'(station_mask))) begin
      $display("STATION_MASK reads back %08h (IHP) and %08h (sky130), expected %08h",
               ihp_response[31:0], ref_response[31:0], station_mask);
      mask_faults++;
    end
  endtask

  task automatic set_mask();
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (MASK_SETTLE_PCLK) @(posedge pclk);
    mask_transfer(1'b1);
    mask_transfer(1'b0);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("flip_trigger=%d", flip_trigger));
    void'($value$plusargs("mask=%d", station_mask));
    readout_events = $test$plusargs("readout_events");
    if (station_mask < 0 || station_mask > 15) begin
      $display("+mask=%0d is outside STATION_MASK's range of 0 to 15", station_mask);
      $error("COMPARE FAIL");
      $finish;
    end
    assert_resets();
    plan_workload();
    fork
      release_resets();
      begin
        if (station_mask != 0)
          set_mask();
        apb_traffic();
      end
    join
    repeat (40 * 20) @(posedge clk_core);
    $display("%0d cycles compared with STATION_MASK %04b, %0d trigger words, %0d readout words in %0d events, %0d cycles differ",
             cycles, station_mask[3:0], trigger_words, readout_words, events, differences);
    if (readout_events) begin
      $display("readout compared by event: %0d words of the streams, %0d differ, %0d and %0d left unmatched (IHP, sky130)",
               stream_position, event_differences, ihp_stream.size() + ihp_words.size(), ref_stream.size() + ref_words.size());
      if (ihp_stream.size() + ihp_words.size() + ref_stream.size() + ref_words.size() > 0 || stream_position != readout_words)
        event_differences++;
    end
    if (mask_faults > 0)
      $display("%0d faults in the STATION_MASK transfers", mask_faults);
    if (differences == 0 && event_differences == 0 && trigger_words > 0 && readout_words > 0 && mask_faults == 0)
      $display("COMPARE PASS");
    else
      $error("COMPARE FAIL");
    $finish;
  end
endmodule
