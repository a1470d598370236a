// Muon shower cluster finder top level with four station partitions.
module mcf_top (
    // WEST EDGE
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire [7:0]   hit_valid,
    input  wire [255:0] hit_data,
    input  wire         l1a_valid,
    input  wire [11:0]  l1a_bx,

    // EAST EDGE
    output wire         trig_valid,
    output wire [63:0]  trig_word,
    output wire         ro_valid,
    output wire         ro_last,
    output wire [31:0]  ro_data,

    // SOUTH EDGE
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr
);

    localparam N_SLOTS    = 7;               // the station default
    localparam BEAT_WIDTH = 38 * ((N_SLOTS + 1) / 2) + 1;

    // RESETS
    wire rst_core_n;
    wire rst_apb_n;

    top_reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    top_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_sync_n (rst_apb_n)
    );

    // WINDOW TIMERS
    // The east strip runs its own copy of the timer from the same reset, so
    // that no frame signal has to cross the die. The west copy keeps only the
    // slot and window number that the router needs.
    wire        running;
    wire [4:0]  slot;
    wire [5:0]  window;

    /* verilator lint_off PINCONNECTEMPTY */
    top_window_timer #(
        .WINDOW_BITS (6),
        .BUNCHES     (0)
    ) u_timer (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .running      (running),
        .slot         (slot),
        .crossing     (),
        .window       (window),
        .window_count (),
        .bunch        ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire        east_running;
    wire [4:0]  east_slot;
    wire [2:0]  east_crossing;
    wire [15:0] east_window;
    wire [5:0]  east_window_count;
    wire [11:0] east_bunch;

    top_window_timer u_east_timer (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .running      (east_running),
        .slot         (east_slot),
        .crossing     (east_crossing),
        .window       (east_window),
        .window_count (east_window_count),
        .bunch        (east_bunch)
    );

    // INPUT REGISTERS
    wire [7:0]   hit_valid_q;
    wire [255:0] hit_data_q;
    wire         l1a_valid_q;
    wire [11:0]  l1a_bx_q;

    top_input u_input (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .hit_valid   (hit_valid),
        .hit_data    (hit_data),
        .l1a_valid   (l1a_valid),
        .l1a_bx      (l1a_bx),
        .hit_valid_q (hit_valid_q),
        .hit_data_q  (hit_data_q),
        .l1a_valid_q (l1a_valid_q),
        .l1a_bx_q    (l1a_bx_q)
    );

    // ROUTER
    wire [2:0]   cfg_threshold;
    wire [5:0]   cfg_latency;
    wire [6:0]   cfg_spread;
    wire [3:0]   station_mask;
    wire [7:0]   lane_valid;
    wire [255:0] lane_data;
    wire [3:0]   win_start;
    wire [23:0]  win_number;
    wire [11:0]  station_threshold;
    wire [11:0]  excess_inc;
    wire [3:0]   illegal_inc;
    wire         window_done;
    wire         window_excess;
    wire         window_illegal;

    top_router u_router (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .test_enable       (scan_en),
        .running           (running),
        .slot              (slot),
        .window            (window),
        .hit_valid         (hit_valid_q),
        .hit_data          (hit_data_q),
        .cfg_threshold     (cfg_threshold),
        .lane_valid        (lane_valid),
        .lane_data         (lane_data),
        .win_start         (win_start),
        .win_number        (win_number),
        .station_threshold (station_threshold),
        .excess_inc        (excess_inc),
        .illegal_inc       (illegal_inc),
        .window_done       (window_done),
        .window_excess     (window_excess),
        .window_illegal    (window_illegal)
    );

    // STATION PARTITIONS
    wire [7:0]              station_scan_out;
    wire [3:0]              rec_valid;
    wire [3:0]              rec_first;
    wire [4*BEAT_WIDTH-1:0] rec_data;
    wire [3:0]              replay_req;
    wire [23:0]             replay_window;
    wire [11:0]             replay_crossing;
    wire [3:0]              replay_credit;
    wire [3:0]              replay_valid;
    wire [127:0]            replay_data;
    wire [3:0]              replay_done;
    wire [3:0]              replay_truncated;
    wire [3:0]              replay_overflow;
    wire [7:0]              slot_ovf_inc;
    wire [7:0]              list_ovf_inc;

    mcf_station u_station0 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[1:0]),
        .lane_valid       (lane_valid[1:0]),
        .lane_data        (lane_data[63:0]),
        .win_start        (win_start[0]),
        .win_number       (win_number[5:0]),
        .cfg_threshold    (station_threshold[2:0]),
        .scan_out         (station_scan_out[1:0]),
        .rec_valid        (rec_valid[0]),
        .rec_first        (rec_first[0]),
        .rec_data         (rec_data[0 +: BEAT_WIDTH]),
        .replay_req       (replay_req[0]),
        .replay_window    (replay_window[5:0]),
        .replay_crossing  (replay_crossing[2:0]),
        .replay_credit    (replay_credit[0]),
        .replay_valid     (replay_valid[0]),
        .replay_data      (replay_data[31:0]),
        .replay_done      (replay_done[0]),
        .replay_truncated (replay_truncated[0]),
        .replay_overflow  (replay_overflow[0]),
        .slot_ovf_inc     (slot_ovf_inc[1:0]),
        .list_ovf_inc     (list_ovf_inc[1:0])
    );

    mcf_station u_station1 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:2]),
        .lane_valid       (lane_valid[3:2]),
        .lane_data        (lane_data[127:64]),
        .win_start        (win_start[1]),
        .win_number       (win_number[11:6]),
        .cfg_threshold    (station_threshold[5:3]),
        .scan_out         (station_scan_out[3:2]),
        .rec_valid        (rec_valid[1]),
        .rec_first        (rec_first[1]),
        .rec_data         (rec_data[BEAT_WIDTH +: BEAT_WIDTH]),
        .replay_req       (replay_req[1]),
        .replay_window    (replay_window[11:6]),
        .replay_crossing  (replay_crossing[5:3]),
        .replay_credit    (replay_credit[1]),
        .replay_valid     (replay_valid[1]),
        .replay_data      (replay_data[63:32]),
        .replay_done      (replay_done[1]),
        .replay_truncated (replay_truncated[1]),
        .replay_overflow  (replay_overflow[1]),
        .slot_ovf_inc     (slot_ovf_inc[3:2]),
        .list_ovf_inc     (list_ovf_inc[3:2])
    );

    mcf_station u_station2 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[5:4]),
        .lane_valid       (lane_valid[5:4]),
        .lane_data        (lane_data[191:128]),
        .win_start        (win_start[2]),
        .win_number       (win_number[17:12]),
        .cfg_threshold    (station_threshold[8:6]),
        .scan_out         (station_scan_out[5:4]),
        .rec_valid        (rec_valid[2]),
        .rec_first        (rec_first[2]),
        .rec_data         (rec_data[2*BEAT_WIDTH +: BEAT_WIDTH]),
        .replay_req       (replay_req[2]),
        .replay_window    (replay_window[17:12]),
        .replay_crossing  (replay_crossing[8:6]),
        .replay_credit    (replay_credit[2]),
        .replay_valid     (replay_valid[2]),
        .replay_data      (replay_data[95:64]),
        .replay_done      (replay_done[2]),
        .replay_truncated (replay_truncated[2]),
        .replay_overflow  (replay_overflow[2]),
        .slot_ovf_inc     (slot_ovf_inc[5:4]),
        .list_ovf_inc     (list_ovf_inc[5:4])
    );

    mcf_station u_station3 (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:6]),
        .lane_valid       (lane_valid[7:6]),
        .lane_data        (lane_data[255:192]),
        .win_start        (win_start[3]),
        .win_number       (win_number[23:18]),
        .cfg_threshold    (station_threshold[11:9]),
        .scan_out         (station_scan_out[7:6]),
        .rec_valid        (rec_valid[3]),
        .rec_first        (rec_first[3]),
        .rec_data         (rec_data[3*BEAT_WIDTH +: BEAT_WIDTH]),
        .replay_req       (replay_req[3]),
        .replay_window    (replay_window[23:18]),
        .replay_crossing  (replay_crossing[11:9]),
        .replay_credit    (replay_credit[3]),
        .replay_valid     (replay_valid[3]),
        .replay_data      (replay_data[127:96]),
        .replay_done      (replay_done[3]),
        .replay_truncated (replay_truncated[3]),
        .replay_overflow  (replay_overflow[3]),
        .slot_ovf_inc     (slot_ovf_inc[7:6]),
        .list_ovf_inc     (list_ovf_inc[7:6])
    );

    // SCAN
    // Chain 8 runs on pclk and is stitched by the flow, so it is open here.
    // The byte lane bits of the APB address are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] unused_inputs = {scan_in[8], apb_paddr[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = {1'b0, station_scan_out};

    // COMBINER
    top_combiner #(
        .N_SLOTS (N_SLOTS)
    ) u_combiner (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .test_enable    (scan_en),
        .running        (east_running),
        .slot           (east_slot),
        .window         (east_window[5:0]),
        .window_count   (east_window_count),
        .cfg_spread     (cfg_spread),
        .window_done    (window_done),
        .window_excess  (window_excess),
        .window_illegal (window_illegal),
        .station_mask   (station_mask),
        .rec_valid      (rec_valid),
        .rec_first      (rec_first),
        .rec_data       (rec_data),
        .trig_valid     (trig_valid),
        .trig_word      (trig_word)
    );

    // ACCEPT QUEUE
    wire        head_valid;
    wire [33:0] head_entry;
    wire        next_valid;
    wire [33:0] next_entry;
    wire        pop;
    wire        drop_inc;
    wire        out_of_range_inc;
    wire        truncated_inc;

    top_accept u_accept (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .l1a_valid        (l1a_valid_q),
        .l1a_bx           (l1a_bx_q),
        .crossing         (east_crossing),
        .bunch            (east_bunch),
        .window           (east_window[5:0]),
        .window_count     (east_window_count),
        .cfg_latency      (cfg_latency),
        .pop              (pop),
        .head_valid       (head_valid),
        .head_entry       (head_entry),
        .next_valid       (next_valid),
        .next_entry       (next_entry),
        .drop_inc         (drop_inc),
        .out_of_range_inc (out_of_range_inc)
    );

    // READOUT MERGE
    top_readout u_readout (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .head_valid       (head_valid),
        .head_entry       (head_entry),
        .next_valid       (next_valid),
        .next_entry       (next_entry),
        .pop              (pop),
        .replay_req       (replay_req),
        .replay_window    (replay_window),
        .replay_crossing  (replay_crossing),
        .replay_credit    (replay_credit),
        .replay_valid     (replay_valid),
        .replay_data      (replay_data),
        .replay_done      (replay_done),
        .replay_truncated (replay_truncated),
        .replay_overflow  (replay_overflow),
        .truncated_inc    (truncated_inc),
        .ro_valid         (ro_valid),
        .ro_last          (ro_last),
        .ro_data          (ro_data)
    );

    // APB BRIDGE AND REGISTER FILE
    wire        request;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire        request_write;
    wire        acknowledge;
    wire [31:0] response_data;
    wire        response_error;

    top_apb_bridge u_bridge (
        .pclk        (pclk),
        .rst_n       (rst_apb_n),
        .core_rst_n  (rst_n),
        .test_enable (scan_en),
        .psel        (apb_psel),
        .penable     (apb_penable),
        .pwrite      (apb_pwrite),
        .paddr       (apb_paddr[11:2]),
        .pwdata      (apb_pwdata),
        .prdata      (apb_prdata),
        .pready      (apb_pready),
        .pslverr     (apb_pslverr),
        .request     (request),
        .address     (request_address),
        .write_data  (request_data),
        .write       (request_write),
        .acknowledge (acknowledge),
        .read_data   (response_data),
        .error       (response_error)
    );

    top_regfile u_regfile (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .request          (request),
        .address          (request_address),
        .write_data       (request_data),
        .write            (request_write),
        .acknowledge      (acknowledge),
        .read_data        (response_data),
        .error            (response_error),
        .window           (east_window),
        .excess_inc       (excess_inc),
        .illegal_inc      (illegal_inc),
        .slot_ovf_inc     (slot_ovf_inc),
        .list_ovf_inc     (list_ovf_inc),
        .drop_inc         (drop_inc),
        .out_of_range_inc (out_of_range_inc),
        .truncated_inc    (truncated_inc),
        .cfg_threshold    (cfg_threshold),
        .cfg_latency      (cfg_latency),
        .cfg_spread       (cfg_spread),
        .station_mask     (station_mask)
    );

endmodule
