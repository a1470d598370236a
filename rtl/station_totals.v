// Cluster totals of the re-read hits, accumulated into the window's records.
module station_totals #(
    parameter N_SLOTS    = 7,
    parameter LABEL_BITS = 3
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,
    input  wire [4:0]                    slot,

    // RE-READ HITS
    input  wire [1:0]                    hit_valid,
    input  wire [29:0]                   hit_fields,       // bits 29:15 of each lane's hit word
    output wire [3:0]                    lookup_eta,
    output wire [11:0]                   lookup_phi,
    input  wire [1:0]                    label_valid,
    input  wire [2*LABEL_BITS-1:0]       label,

    // RESOLVED SLOTS
    input  wire                          res_live,
    input  wire                          res_overflow,
    input  wire [N_SLOTS*LABEL_BITS-1:0] res_root,
    input  wire [N_SLOTS-1:0]            res_valid,
    input  wire [N_SLOTS-1:0]            res_unstored,
    input  wire [2*N_SLOTS-1:0]          res_eta_lo,
    input  wire [2*N_SLOTS-1:0]          res_eta_hi,
    input  wire [6*N_SLOTS-1:0]          res_phi_lo,
    input  wire [6*N_SLOTS-1:0]          res_phi_hi,

    // RECORDS
    output wire [38*N_SLOTS-1:0]         records,
    output reg                           records_overflow,
    output reg                           records_live
);

    localparam N = N_SLOTS;

    // The records take the resolved slots in slot 3, after the last window's
    // second beat has left and before the first re-read hit arrives.
    wire load = slot == 5'd3;

    assign lookup_eta = {hit_fields[29:28], hit_fields[14:13]};
    assign lookup_phi = {hit_fields[27:22], hit_fields[12:7]};

    // LABEL STAGE
    reg [1:0]              label_hit;
    reg [2*LABEL_BITS-1:0] label_stage;
    reg [13:0]             label_time;

    // The label and time fields are read only with label_hit, and the root
    // stage only with root_hit, so they load only behind a returned hit.
    wire label_clk;

    clock_gate u_label_gate (
        .clk         (clk),
        .enable      (hit_valid != 2'd0),
        .test_enable (scan_en),
        .gclk        (label_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            label_hit <= 2'd0;
        else
            label_hit <= hit_valid & label_valid;
    end

    always @(posedge label_clk or negedge rst_n) begin
        if (!rst_n) begin
            label_stage <= {(2*LABEL_BITS){1'b0}};
            label_time <= 14'd0;
        end else begin
            label_stage <= label;
            label_time <= {hit_fields[21:15], hit_fields[6:0]};
        end
    end

    // ROOT STAGE
    reg  [N-1:0]          root_now [0:1];
    reg  [N-1:0]          root_hit [0:1];
    reg  [6:0]            root_time [0:1];
    reg  [6:0]            time_low;
    reg  [6:0]            time_high;
    reg  [LABEL_BITS-1:0] root_index;
    reg                   root_found;
    integer               lane;
    integer               candidate;

    always @(*) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            root_index = {LABEL_BITS{1'b0}};
            root_found = 1'b0;
            for (candidate = 0; candidate < N; candidate = candidate + 1)
                if (label_stage[LABEL_BITS*lane +: LABEL_BITS] == candidate[LABEL_BITS-1:0]) begin
                    root_index = res_root[LABEL_BITS*candidate +: LABEL_BITS];
                    root_found = label_hit[lane];
                end
            for (candidate = 0; candidate < N; candidate = candidate + 1)
                root_now[lane][candidate] = root_found && (root_index == candidate[LABEL_BITS-1:0]);
        end
    end

    wire any_hit;
    wire root_clk;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      ((label_hit != 2'd0) || any_hit),
        .test_enable (scan_en),
        .gclk        (root_clk)
    );

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            root_hit[0] <= {N{1'b0}};
            root_hit[1] <= {N{1'b0}};
            root_time[0] <= 7'd0;
            root_time[1] <= 7'd0;
            time_low <= 7'd0;
            time_high <= 7'd0;
        end else begin
            root_hit[0] <= root_now[0];
            root_hit[1] <= root_now[1];
            root_time[0] <= label_time[6:0];
            root_time[1] <= label_time[13:7];
            time_low <= (label_time[13:7] < label_time[6:0]) ? label_time[13:7] : label_time[6:0];
            time_high <= (label_time[13:7] > label_time[6:0]) ? label_time[13:7] : label_time[6:0];
        end
    end

    // RECORD FIELDS
    assign any_hit = (root_hit[0] | root_hit[1]) != {N{1'b0}};
    wire fields_clk;
    wire totals_clk;

    clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (fields_clk)
    );

    clock_gate u_totals_gate (
        .clk         (clk),
        .enable      (load || any_hit),
        .test_enable (scan_en),
        .gclk        (totals_clk)
    );

    always @(posedge fields_clk or negedge rst_n) begin
        if (!rst_n) begin
            records_overflow <= 1'b0;
            records_live <= 1'b0;
        end else if (load) begin
            records_overflow <= res_overflow;
            records_live <= res_live;
        end
    end

    genvar s;
    generate
        for (s = 0; s < N; s = s + 1) begin : g_slot
            reg        valid;
            reg        unstored;
            reg  [5:0] phi_lo;
            reg  [5:0] phi_hi;
            reg  [1:0] eta_lo;
            reg  [1:0] eta_hi;
            reg  [5:0] size;
            reg  [6:0] tmin;
            reg  [6:0] tmax;
            wire       hit0 = root_hit[0][s];
            wire       hit1 = root_hit[1][s];
            wire [6:0] new_min = (hit0 && hit1) ? time_low : (hit0 ? root_time[0] : root_time[1]);
            wire [6:0] new_max = (hit0 && hit1) ? time_high : (hit0 ? root_time[0] : root_time[1]);
            wire [6:0] sum = {1'b0, size} + {6'd0, hit0} + {6'd0, hit1};

            always @(posedge fields_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    unstored <= 1'b0;
                    phi_lo <= 6'd0;
                    phi_hi <= 6'd0;
                    eta_lo <= 2'd0;
                    eta_hi <= 2'd0;
                end else if (load) begin
                    valid <= res_valid[s];
                    unstored <= res_unstored[s];
                    phi_lo <= res_phi_lo[6*s +: 6];
                    phi_hi <= res_phi_hi[6*s +: 6];
                    eta_lo <= res_eta_lo[2*s +: 2];
                    eta_hi <= res_eta_hi[2*s +: 2];
                end
            end

            // Times of a slot without a hit stay 0, so a record of size 0 has times of 0.
            always @(posedge totals_clk or negedge rst_n) begin
                if (!rst_n) begin
                    size <= 6'd0;
                    tmin <= 7'd0;
                    tmax <= 7'd0;
                end else if (load) begin
                    size <= 6'd0;
                    tmin <= 7'd0;
                    tmax <= 7'd0;
                end else if (hit0 || hit1) begin
                    size <= sum[6] ? 6'd63 : sum[5:0];
                    tmin <= ((size != 6'd0) && (tmin < new_min)) ? tmin : new_min;
                    tmax <= ((size != 6'd0) && (tmax > new_max)) ? tmax : new_max;
                end
            end

            assign records[38*s +: 38] = {valid, unstored, phi_lo, phi_hi, eta_lo, eta_hi, size, tmin, tmax};
        end
    endgenerate

endmodule
