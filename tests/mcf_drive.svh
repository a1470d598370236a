// Clocks, inputs and workload of the top for the project's own benches.

  // CLOCKS AND SETTINGS
  real clk_period = 9.98;
  real pclk_period = 40.0;
  real pclk_phase = 13.3;
  real drive_delay = 1.2;
  real apb_delay = 2.5;
  int  seed = 1;
  int  windows = 160;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // PORTS
  logic         rst_n;
  logic [7:0]   hit_valid = '0;
  logic [255:0] hit_data = '0;
  logic         l1a_valid = 1'b0;
  logic [11:0]  l1a_bx = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic         presetn;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // FRAME
  // The first edge that samples rst_n high is R, and the inputs sampled at
  // edge R + 2 + f are frame cycle f.
  longint edge_count = 0;
  longint release_edge = -1;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (rst_n === 1'b1 && release_edge < 0)
      release_edge <= edge_count;
  end

  // WORKLOAD
  // The sustained workload of the top-level bench: busy windows in every
  // station with noise, illegal and excess hits, and accepts of which most
  // are served and some are out of range.
  mcf_stimulus plan;

  task automatic plan_workload();
    plan = new(seed, "workload");
    for (longint w = 1; w <= windows; w++) begin
      plan.busy_window(w, 2, 5, 4, 10, 2);
      if (w > 24 && w % 3 == 0 && plan.chance(80))
        plan.put_accept(w, plan.rand_range(0, 19), plan.bunch(w - plan.rand_range(16, 24), plan.rand_range(0, 7)));
      else if (w > 24 && plan.chance(8))
        plan.put_accept(w, plan.rand_range(0, 19), plan.bunch(w - plan.rand_range(25, 40), plan.rand_range(0, 7)));
    end
  endtask

  always @(posedge clk_core) begin
    logic [7:0]   valid;
    logic [255:0] data;
    logic         accept;
    logic [11:0]  bx;
    #(drive_delay);
    valid = '0;
    data = '0;
    accept = 1'b0;
    bx = '0;
    if (release_edge >= 0 && plan != null)
      plan.take(edge_count + 1 - (release_edge + 2), valid, data, accept, bx);
    hit_valid = valid;
    hit_data = data;
    l1a_valid = accept;
    l1a_bx = bx;
  end

  // APB
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] value);
    @(posedge pclk);
    #(apb_delay);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #(apb_delay);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 64; waits++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    #(apb_delay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // Reads of the identity, the window and a setting every 8 windows, and a
  // write of SPREAD once
  task automatic apb_traffic();
    for (longint w = 1; w <= windows; w++) begin
      while (release_edge < 0 || edge_count < release_edge + 2 + 20 * w)
        @(posedge clk_core);
      if (w == 12)
        apb_transfer(1'b1, 12'h00C, 32'd6);
      if (w % 8 == 0) begin
        apb_transfer(1'b0, 12'h000, '0);
        apb_transfer(1'b0, 12'h010, '0);
        apb_transfer(1'b0, 12'h004 + 12'(4 * plan.rand_range(0, 2)), '0);
      end
    end
  endtask

  // RESETS
  // Both resets fall at time 0 from unknown. rst_n rises just after an edge
  // and presetn just after a pclk edge, as in the top-level bench.
  task automatic assert_resets();
    rst_n = 1'b0;
    presetn = 1'b0;
  endtask

  task automatic release_resets();
    fork
      begin
        repeat (6) @(posedge clk_core);
        #(drive_delay + 0.4);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        #(apb_delay + 1.1);
        presetn = 1'b1;
      end
    join
  endtask
