// RESULTS
// Shared by every bound instance, so the top's checker can give one verdict.
package port_check_results;
  int     stations = 0;
  longint station_cycles = 0;
  longint top_cycles = 0;
  longint failures = 0;
  string  first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
      $error("first port failure %s", message);
    end
  endfunction
endpackage

// STATION PORTS
// Sampled at the falling edge, once the station's own reset has been seen,
// so every cycle from the first reset on is checked, later resets included.
module station_port_checks #(
  parameter N_SLOTS = 7
) (
  input logic                        clk_core,
  input logic                        rst_n,
  input logic                        rec_valid,
  input logic                        rec_first,
  input logic [38*((N_SLOTS+1)/2):0] rec_data,
  input logic                        replay_valid,
  input logic [31:0]                 replay_data,
  input logic                        replay_done,
  input logic                        replay_truncated,
  input logic                        replay_overflow
);
  longint edges = 0;
  bit     armed = 0;
  string  scope = $sformatf("%m");

  initial port_check_results::stations++;

  always @(posedge clk_core)
    edges <= edges + 1;

  function automatic void fail(string port, string seen);
    port_check_results::fail($sformatf("at edge %0d in %s port %s %s", edges + 1, scope, port, seen));
  endfunction

  always @(negedge clk_core) begin
    if (rst_n === 1'b0)
      armed = 1;
    if (armed) begin
      port_check_results::station_cycles++;

      if (rec_valid !== 1'b1 && rec_data !== '0)
        fail("rec_data", $sformatf("%h with rec_valid %b", rec_data, rec_valid));
      if (rec_valid !== 1'b1 && rec_first !== 1'b0)
        fail("rec_first", $sformatf("%b with rec_valid %b", rec_first, rec_valid));

      if (replay_valid !== 1'b1 && replay_data !== '0)
        fail("replay_data", $sformatf("%h with replay_valid %b", replay_data, replay_valid));
      if (replay_done !== 1'b1 && replay_truncated !== 1'b0)
        fail("replay_truncated", $sformatf("%b with replay_done %b", replay_truncated, replay_done));
      if (replay_done !== 1'b1 && replay_overflow !== 1'b0)
        fail("replay_overflow", $sformatf("%b with replay_done %b", replay_overflow, replay_done));
    end
  end
endmodule

// TOP PORTS
module top_port_checks (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        trig_valid,
  input logic [63:0] trig_word,
  input logic        ro_valid,
  input logic        ro_last,
  input logic [31:0] ro_data
);
  localparam int STATIONS = 4;

  longint edges = 0;
  bit     armed = 0;
  string  scope = $sformatf("%m");

  always @(posedge clk_core)
    edges <= edges + 1;

  function automatic void fail(string port, string seen);
    port_check_results::fail($sformatf("at edge %0d in %s port %s %s", edges + 1, scope, port, seen));
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0)
      armed = 1;
    if (armed) begin
      port_check_results::top_cycles++;

      if (trig_valid !== 1'b1 && trig_word !== '0)
        fail("trig_word", $sformatf("%h with trig_valid %b", trig_word, trig_valid));

      if (ro_valid !== 1'b1 && ro_data !== '0)
        fail("ro_data", $sformatf("%h with ro_valid %b", ro_data, ro_valid));
      if (ro_valid !== 1'b1 && ro_last !== 1'b0)
        fail("ro_last", $sformatf("%b with ro_valid %b", ro_last, ro_valid));
    end
  end

  // VERDICT
  // A run that checked no cycle, or fewer stations than the design has,
  // fails like a run that found a fault.
  final begin
    $display("port checks: %0d stations, %0d top cycles, %0d station cycles, %0d failures",
             port_check_results::stations, port_check_results::top_cycles,
             port_check_results::station_cycles, port_check_results::failures);
    if (port_check_results::stations != STATIONS)
      $error("PORT CHECKS FAIL %0d stations bound, %0d expected", port_check_results::stations, STATIONS);
    else if (port_check_results::top_cycles == 0 || port_check_results::station_cycles == 0)
      $error("PORT CHECKS FAIL no cycle checked");
    else if (port_check_results::failures != 0)
      $error("PORT CHECKS FAIL %0d failures, the first %s", port_check_results::failures,
             port_check_results::first_failure);
    else
      $display("PORT CHECKS PASS");
  end
endmodule

// ATTACHMENT
bind mcf_station station_port_checks #(.N_SLOTS(N_SLOTS)) port_checks (.*);
bind mcf_top top_port_checks port_checks (.*);
