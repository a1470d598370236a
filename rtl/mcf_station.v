// Station partition of the cluster finder: binning, sweep, hit lists, totals and replay.
module mcf_station #(
    parameter N_SLOTS = 7
) (
    input  wire                        clk_core,
    input  wire                        rst_core_n,
    input  wire                        test_mode,
    input  wire                        scan_en,
    input  wire [1:0]                  scan_in,
    input  wire [1:0]                  lane_valid,
    input  wire [63:0]                 lane_data,
    input  wire                        win_start,
    input  wire [5:0]                  win_number,
    input  wire [2:0]                  cfg_threshold,
    output wire [1:0]                  scan_out,
    output wire                        rec_valid,
    output wire                        rec_first,
    output wire [38*((N_SLOTS+1)/2):0] rec_data,
    input  wire                        replay_req,
    input  wire [5:0]                  replay_window,
    input  wire [2:0]                  replay_crossing,
    input  wire                        replay_credit,
    output wire                        replay_valid,
    output wire [31:0]                 replay_data,
    output wire                        replay_done,
    output wire                        replay_truncated,
    output wire                        replay_overflow,
    output wire [1:0]                  slot_ovf_inc,
    output reg  [1:0]                  list_ovf_inc
);

    localparam LABEL_BITS = (N_SLOTS > 8) ? 4 : 3;
    localparam N = N_SLOTS;

    wire clk = clk_core;
    wire rst_n;

    station_reset u_reset (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    // INPUT REGISTERS
    reg [1:0]  in_valid;
    reg [63:0] in_data;
    reg        in_start;
    reg [5:0]  in_window;
    reg [2:0]  in_threshold;
    reg        in_replay_req;
    reg [5:0]  in_replay_window;
    reg [2:0]  in_replay_crossing;
    reg        in_replay_credit;
    reg [1:0]  scan_tail;           // chain tails until scan stitching

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 2'd0;
            in_data <= 64'd0;
            in_start <= 1'b0;
            in_window <= 6'd0;
            in_threshold <= 3'd2;
            in_replay_req <= 1'b0;
            in_replay_window <= 6'd0;
            in_replay_crossing <= 3'd0;
            in_replay_credit <= 1'b0;
            scan_tail <= 2'd0;
        end else begin
            in_valid <= lane_valid;
            in_data <= lane_data;
            in_start <= win_start;
            in_window <= win_number;
            in_threshold <= cfg_threshold;
            in_replay_req <= replay_req;
            in_replay_window <= replay_window;
            in_replay_crossing <= replay_crossing;
            in_replay_credit <= replay_credit;
            scan_tail <= scan_in;
        end
    end

    assign scan_out = scan_tail;

    // FRAME
    wire [4:0] slot;
    wire       sweep_live;
    wire [5:0] write_window;
    wire [5:0] reread_window;

    station_frame u_frame (
        .clk           (clk),
        .rst_n         (rst_n),
        .win_start     (in_start),
        .win_number    (in_window),
        .slot          (slot),
        .sweep_live    (sweep_live),
        .write_window  (write_window),
        .reread_window (reread_window)
    );

    // HIT LISTS
    wire [1:0]  hit_unstored;
    wire [1:0]  replay_slot;
    wire [1:0]  replay_issue;
    wire [9:0]  replay_address [0:1];
    wire [4:0]  lookup_count [0:1];
    wire [63:0] read_data;
    wire [1:0]  reread_return;
    wire [1:0]  replay_return;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            station_hitlist u_hitlist (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .hit_valid      (in_valid[lane]),
                .hit_data       (in_data[32*lane +: 32]),
                .hit_first      (in_start),
                .hit_window     (in_window),
                .write_window   (write_window),
                .hit_unstored   (hit_unstored[lane]),
                .slot           (slot),
                .reread_window  (reread_window),
                .replay_slot    (replay_slot[lane]),
                .replay_issue   (replay_issue[lane]),
                .replay_address (replay_address[lane]),
                .lookup_region  (in_replay_window),
                .lookup_count   (lookup_count[lane]),
                .read_data      (read_data[32*lane +: 32]),
                .reread_return  (reread_return[lane]),
                .replay_return  (replay_return[lane])
            );
        end
    endgenerate

    // OCCUPANCY MAP
    wire [4:0]  sweep_pair = (slot == 5'd19) ? 5'd0 : slot + 5'd1;
    wire [23:0] pair_count;
    wire [7:0]  pair_unstored;

    station_occupancy u_occupancy (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .hit_first     (in_start),
        .hit_valid     (in_valid),
        .hit_eta       ({in_data[61:60], in_data[29:28]}),
        .hit_phi       ({in_data[59:54], in_data[27:22]}),
        .hit_unstored  (hit_unstored),
        .sweep_pair    (sweep_pair),
        .pair_count    (pair_count),
        .pair_unstored (pair_unstored)
    );

    // SWEEP
    wire [7:0] dense;
    wire [7:0] in_second;
    wire       first_present;
    wire       second_present;
    wire [3:0] first_touch;
    wire [3:0] second_touch;
    wire [3:0] first_rows;
    wire [3:0] second_rows;
    wire [5:0] first_lo;
    wire [5:0] first_hi;
    wire [5:0] second_lo;
    wire [5:0] second_hi;
    wire       first_unstored;
    wire       second_unstored;

    station_pair_links u_pair_links (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (slot == 5'd19),
        .pair            (sweep_pair),
        .cfg_threshold   (in_threshold),
        .cell_count      (pair_count),
        .cell_unstored   (pair_unstored),
        .dense           (dense),
        .in_second       (in_second),
        .first_present   (first_present),
        .second_present  (second_present),
        .first_touch     (first_touch),
        .second_touch    (second_touch),
        .first_rows      (first_rows),
        .second_rows     (second_rows),
        .first_lo        (first_lo),
        .first_hi        (first_hi),
        .second_lo       (second_lo),
        .second_hi       (second_hi),
        .first_unstored  (first_unstored),
        .second_unstored (second_unstored)
    );

    wire                    map_write;
    wire [4:0]              map_pair;
    wire [7:0]              map_valid;
    wire [8*LABEL_BITS-1:0] map_label;
    wire [1:0]              lost_count;
    wire                    res_live;
    wire                    res_overflow;
    wire [N*LABEL_BITS-1:0] res_root;
    wire [N-1:0]            res_valid;
    wire [N-1:0]            res_unstored;
    wire [2*N-1:0]          res_eta_lo;
    wire [2*N-1:0]          res_eta_hi;
    wire [6*N-1:0]          res_phi_lo;
    wire [6*N-1:0]          res_phi_hi;

    station_sweep #(
        .N_SLOTS    (N_SLOTS),
        .LABEL_BITS (LABEL_BITS)
    ) u_sweep (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .slot            (slot),
        .sweep_live      (sweep_live),
        .dense           (dense),
        .in_second       (in_second),
        .first_present   (first_present),
        .second_present  (second_present),
        .first_touch     (first_touch),
        .second_touch    (second_touch),
        .first_rows      (first_rows),
        .second_rows     (second_rows),
        .first_lo        (first_lo),
        .first_hi        (first_hi),
        .second_lo       (second_lo),
        .second_hi       (second_hi),
        .first_unstored  (first_unstored),
        .second_unstored (second_unstored),
        .map_write       (map_write),
        .map_pair        (map_pair),
        .map_valid       (map_valid),
        .map_label       (map_label),
        .lost_count      (lost_count),
        .res_live        (res_live),
        .res_overflow    (res_overflow),
        .res_root        (res_root),
        .res_valid       (res_valid),
        .res_unstored    (res_unstored),
        .res_eta_lo      (res_eta_lo),
        .res_eta_hi      (res_eta_hi),
        .res_phi_lo      (res_phi_lo),
        .res_phi_hi      (res_phi_hi)
    );

    // LABEL MAP
    wire [3:0]              lookup_eta;
    wire [11:0]             lookup_phi;
    wire [1:0]              label_valid;
    wire [2*LABEL_BITS-1:0] label;

    station_label_map #(
        .LABEL_BITS (LABEL_BITS)
    ) u_label_map (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (map_write),
        .window_done  (slot == 5'd19),
        .write_pair   (map_pair),
        .write_valid  (map_valid),
        .write_label  (map_label),
        .read_eta     (lookup_eta),
        .read_phi     (lookup_phi),
        .read_valid   (label_valid),
        .read_label   (label)
    );

    // TOTALS AND RECORDS
    wire [38*N-1:0] records;
    wire            records_overflow;
    wire            records_live;

    station_totals #(
        .N_SLOTS    (N_SLOTS),
        .LABEL_BITS (LABEL_BITS)
    ) u_totals (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .slot             (slot),
        .hit_valid        (reread_return),
        .hit_fields       ({read_data[61:47], read_data[29:15]}),
        .lookup_eta       (lookup_eta),
        .lookup_phi       (lookup_phi),
        .label_valid      (label_valid),
        .label            (label),
        .res_live         (res_live),
        .res_overflow     (res_overflow),
        .res_root         (res_root),
        .res_valid        (res_valid),
        .res_unstored     (res_unstored),
        .res_eta_lo       (res_eta_lo),
        .res_eta_hi       (res_eta_hi),
        .res_phi_lo       (res_phi_lo),
        .res_phi_hi       (res_phi_hi),
        .records          (records),
        .records_overflow (records_overflow),
        .records_live     (records_live)
    );

    station_records #(
        .N_SLOTS (N_SLOTS)
    ) u_records (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .slot             (slot),
        .records          (records),
        .records_overflow (records_overflow),
        .records_live     (records_live),
        .rec_valid        (rec_valid),
        .rec_first        (rec_first),
        .rec_data         (rec_data)
    );

    // REPLAY
    station_replay u_replay (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .request          (in_replay_req),
        .request_window   (in_replay_window),
        .request_crossing (in_replay_crossing),
        .credit           (in_replay_credit),
        .current_window   (in_window),
        .lookup_count0    (lookup_count[0]),
        .lookup_count1    (lookup_count[1]),
        .replay_slot      (replay_slot),
        .issue            (replay_issue),
        .issue_address0   (replay_address[0]),
        .issue_address1   (replay_address[1]),
        .return_valid     (replay_return),
        .return_data      (read_data),
        .replay_valid     (replay_valid),
        .replay_data      (replay_data),
        .replay_done      (replay_done),
        .replay_truncated (replay_truncated),
        .replay_overflow  (replay_overflow)
    );

    // COUNTER OUTPUTS
    // A pair holds at most two components, so bit 2 of the slot count is always 0.
    reg [1:0] slot_lost;

    assign slot_ovf_inc = slot_lost;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_lost <= 2'd0;
            list_ovf_inc <= 2'd0;
        end else begin
            slot_lost <= lost_count;
            list_ovf_inc <= {1'b0, hit_unstored[0]} + {1'b0, hit_unstored[1]};
        end
    end

endmodule
