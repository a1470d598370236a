`timescale 1ns / 1ps

// Control outputs of the top stay known from the resets on, from an unknown start.
module four_state_tb;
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

  // CHECKS
  // Each domain is checked from its third edge in reset on. Outputs change
  // only after a rising edge, so the value read at the falling edge is the
  // one that the next rising edge sees.
  int  unknown = 0;
  int  core_checks = 0;
  int  apb_checks = 0;
  int  core_edges = 0;
  int  apb_edges = 0;
  int  trigger_words = 0;
  int  readout_words = 0;
  bit  skip_resets = 0;

  task automatic report_unknown(string name, logic value, string clock, int edge_number);
    unknown++;
    if (unknown <= 20)
      $display("UNKNOWN %s is %b at %s edge %0d (%0t)", name, value, clock, edge_number, $time);
  endtask

  always @(posedge clk_core)
    core_edges++;

  always @(posedge pclk)
    apb_edges++;

  always @(negedge clk_core)
    if (core_edges >= 3) begin
      core_checks++;
      if ($isunknown(trig_valid)) report_unknown("trig_valid", trig_valid, "clk_core", core_edges);
      if ($isunknown(ro_valid)) report_unknown("ro_valid", ro_valid, "clk_core", core_edges);
      if ($isunknown(ro_last)) report_unknown("ro_last", ro_last, "clk_core", core_edges);
      for (int k = 0; k < 8; k++)
        if ($isunknown(scan_out[k])) report_unknown($sformatf("scan_out[%0d]", k), scan_out[k], "clk_core", core_edges);
      trigger_words += (trig_valid === 1'b1);
      readout_words += (ro_valid === 1'b1);
    end

  always @(negedge pclk)
    if (apb_edges >= 3) begin
      apb_checks++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready, "pclk", apb_edges);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr, "pclk", apb_edges);
      if ($isunknown(scan_out[8])) report_unknown("scan_out[8]", scan_out[8], "pclk", apb_edges);
    end

  // RUN
  initial begin
    windows = 48;
    void'($value$plusargs("windows=%d", windows));
    skip_resets = $test$plusargs("skip_resets");
    if (skip_resets) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    else
      assert_resets();
    plan_workload();
    release_resets();
    apb_traffic();
    repeat (200) @(posedge clk_core);
    $display("%0d clk_core and %0d pclk cycles checked, %0d trigger words, %0d readout words, %0d unknown",
             core_checks, apb_checks, trigger_words, readout_words, unknown);
    if (unknown == 0 && trigger_words > 0 && readout_words > 0)
      $display("FOUR-STATE PASS");
    else
      $error("FOUR-STATE FAIL");
    $finish;
  end
endmodule
