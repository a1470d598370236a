`timescale 1ns / 1ps

// Shift through every chain of a stitched netlist in the shift mode
module scan_shift_tb;
`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 40.0;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk_core = ~clk_core;
  always #(PERIOD / 2.0) pclk = ~pclk;

  // DESIGN IN SHIFT MODE
`ifdef SCAN_TOP
  mcf_top dut (
    .clk_core    (clk_core),
    .rst_n       (1'b1),
    .hit_valid   (8'h00),
    .hit_data    (256'h0),
    .l1a_valid   (1'b0),
    .l1a_bx      (12'h000),
    .trig_valid  (),
    .trig_word   (),
    .ro_valid    (),
    .ro_last     (),
    .ro_data     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );
`else
  mcf_station dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .lane_valid       (2'b00),
    .lane_data        (64'h0),
    .win_start        (1'b0),
    .win_number       (6'h00),
    .cfg_threshold    (3'h2),
    .scan_out         (scan_out),
    .rec_valid        (),
    .rec_first        (),
    .rec_data         (),
    .replay_req       (1'b0),
    .replay_window    (6'h00),
    .replay_crossing  (3'h0),
    .replay_credit    (1'b0),
    .replay_valid     (),
    .replay_data      (),
    .replay_done      (),
    .replay_truncated (),
    .replay_overflow  (),
    .slot_ovf_inc     (),
    .list_ovf_inc     ()
  );
`endif

  // PATTERNS
  // Each chain gets an alternating run as long as the chain, then a single
  // zero in ones, which must leave exactly its length later.
  int lengths [CHAINS];
  int longest = 0;
  int zero_at [CHAINS];
  int flip_chain = -1;
  int flip_cycle = 0;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < 0)
      return 1'bx;
    if (cycle < lengths[chain] + 8)
      return cycle[0];
    return cycle != zero_at[chain];
  endfunction

  int errors = 0;
  int compared = 0;
  int seen_zero [CHAINS];

  initial begin
    int cycles;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c])) begin
        $error("SCAN FAIL no length given for chain %0d", c);
        $finish;
      end
      if (lengths[c] > longest)
        longest = lengths[c];
      zero_at[c] = lengths[c] + 8 + 5 + c;
      seen_zero[c] = -1;
    end
    void'($value$plusargs("flip_chain=%d", flip_chain));
    void'($value$plusargs("flip_cycle=%d", flip_cycle));
    cycles = 2 * longest + 40;

    // Inputs change and outputs are read at the falling edge, half a
    // period away from the capturing edge.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= lengths[c]) begin
          expected = pattern(c, n - lengths[c]);
          if (c == flip_chain && n - lengths[c] == flip_cycle)
            expected = ~expected;
          compared++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b", c, n, scan_out[c], expected);
          end
          if (scan_out[c] === 1'b0 && n - lengths[c] >= lengths[c] + 8 && seen_zero[c] < 0)
            seen_zero[c] = n;
        end
        scan_in[c] = pattern(c, n);
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: length %0d, walking zero out after %0d shifts", c, lengths[c],
               seen_zero[c] < 0 ? -1 : seen_zero[c] - zero_at[c]);
    $display("%0d bits compared over %0d shifts, %0d mismatches", compared, cycles, errors);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end
endmodule
