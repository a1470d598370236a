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
  longint cycles = 0;
  longint differences = 0;
  longint trigger_words = 0;
  longint readout_words = 0;
  longint events = 0;
  int     flip_trigger = -1;

  always @(negedge clk_core)
    if (release_edge >= 0 && edge_count > release_edge) begin
      logic [98:0] ihp_outputs;
      logic [98:0] ref_outputs;
      ihp_outputs = {trig_valid, trig_word, ro_valid, ro_last, ro_data};
      ref_outputs = {ref_trig_valid, ref_trig_word, ref_ro_valid, ref_ro_last, ref_ro_data};
      if (ref_trig_valid === 1'b1 && trigger_words == flip_trigger)
        ref_outputs[34] = ~ref_outputs[34];
      cycles++;
      if (ihp_outputs !== ref_outputs) begin
        differences++;
        if (differences == 1)
          $display("FIRST DIFFERENCE at edge %0d after the release:\n  IHP    trig %b %016h ro %b %b %08h\n  sky130 trig %b %016h ro %b %b %08h",
                   edge_count - release_edge, trig_valid, trig_word, ro_valid, ro_last, ro_data,
                   ref_outputs[98], ref_outputs[97:34], ref_outputs[33], ref_outputs[32], ref_outputs[31:0]);
      end
      trigger_words += (ref_trig_valid === 1'b1);
      readout_words += (ref_ro_valid === 1'b1);
      events += (ref_ro_valid === 1'b1 && ref_ro_last === 1'b1);
    end

  // RUN
  initial begin
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("flip_trigger=%d", flip_trigger));
    assert_resets();
    plan_workload();
    fork
      release_resets();
      apb_traffic();
    join
    repeat (40 * 20) @(posedge clk_core);
    $display("%0d cycles compared, %0d trigger words, %0d readout words in %0d events, %0d cycles differ",
             cycles, trigger_words, readout_words, events, differences);
    if (differences == 0 && trigger_words > 0 && readout_words > 0)
      $display("COMPARE PASS");
    else
      $error("COMPARE FAIL");
    $finish;
  end
endmodule
