// Combiner of the four stations' cluster records into the trigger word.
module top_combiner #(
    parameter N_SLOTS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        running,
    input  wire [4:0]  slot,
    input  wire [5:0]  window,
    input  wire [5:0]  window_count,
    input  wire [6:0]  cfg_spread,
    input  wire        window_done,
    input  wire        window_excess,
    input  wire        window_illegal,
    input  wire [3:0]  station_mask,
    input  wire [3:0]  rec_valid,
    input  wire [3:0]  rec_first,
    input  wire [4*(38*((N_SLOTS+1)/2)+1)-1:0] rec_data,
    output reg         trig_valid,
    output reg  [63:0] trig_word
);

    localparam PER_BEAT   = (N_SLOTS + 1) / 2;
    localparam BEAT_WIDTH = 38 * PER_BEAT + 1;
    localparam FLAG_BIT   = BEAT_WIDTH - 1;

    // Stage strobes in slots of the input register. Slot 19 of window w is in
    // the input register in cycle L+1, so record beat 1 is on the station pins
    // in slot 5 and the trigger word register loads at the end of slot 13 of
    // window w+3.
    localparam [4:0] SLOT_MASK      = 5'd4;
    localparam [4:0] SLOT_BEAT1     = 5'd5;
    localparam [4:0] SLOT_BEAT2     = 5'd6;
    localparam [4:0] SLOT_FIRST     = 5'd6;
    localparam [4:0] SLOT_CANDIDATE = 5'd7;
    localparam [4:0] SLOT_MATCH     = 5'd8;
    localparam [4:0] SLOT_GROUP     = 5'd9;
    localparam [4:0] SLOT_CHOICE    = 5'd10;
    localparam [4:0] SLOT_PAIRS     = 5'd11;
    localparam [4:0] SLOT_FIELDS    = 5'd12;
    localparam [4:0] SLOT_WORD      = 5'd13;
    localparam [5:0] WORD_DELAY     = 6'd3;

    // Record fields without the unstored bit: valid, phi_lo, phi_hi, eta_lo,
    // eta_hi, size, tmin, tmax
    localparam CW = 37;

    function automatic [CW-1:0] summary;
        input [35:0] fields;
        begin
            summary = {1'b1, fields};
        end
    endfunction

    // Largest valid record of eight in slot order, lowest slot among equal
    // sizes. Every pair is compared at once and the winner selected one-hot,
    // which is shallower than a tree of compare and select steps.
    function automatic [CW-1:0] largest;
        input [8*CW-1:0] records;
        reg   [7:0]      wins;
        reg   [CW-1:0]   chosen;
        integer          item;
        integer          rival;
        begin
            for (item = 0; item < 8; item = item + 1) begin
                wins[item] = records[CW*item + 36];
                for (rival = 0; rival < 8; rival = rival + 1) begin
                    if (rival < item && records[CW*rival + 36]
                            && records[CW*rival + 14 +: 6] >= records[CW*item + 14 +: 6])
                        wins[item] = 1'b0;
                    if (rival > item && records[CW*rival + 36]
                            && records[CW*rival + 14 +: 6] > records[CW*item + 14 +: 6])
                        wins[item] = 1'b0;
                end
            end
            chosen = {CW{1'b0}};
            for (item = 0; item < 8; item = item + 1)
                chosen = chosen | ({CW{wins[item]}} & records[CW*item +: CW]);
            largest = chosen;
        end
    endfunction

    // CLOCK GATES
    wire landing_enable   = running && ((slot == SLOT_BEAT1) || (slot == SLOT_BEAT2));
    wire first_enable     = running && (slot == SLOT_FIRST);
    wire candidate_enable = running && (slot == SLOT_CANDIDATE);
    wire match_enable     = running && (slot == SLOT_MATCH);
    wire group_enable     = running && (slot == SLOT_GROUP);
    wire choice_enable    = running && (slot == SLOT_CHOICE);
    wire pairs_enable     = running && (slot == SLOT_PAIRS);
    wire fields_enable    = running && (slot == SLOT_FIELDS);
    wire landing_clk;
    wire first_clk;
    wire candidate_clk;
    wire match_clk;
    wire group_clk;
    wire choice_clk;
    wire pairs_clk;
    wire fields_clk;

    clock_gate u_landing_gate (
        .clk         (clk),
        .enable      (landing_enable),
        .test_enable (test_enable),
        .gclk        (landing_clk)
    );

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_enable),
        .test_enable (test_enable),
        .gclk        (first_clk)
    );

    clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (candidate_enable),
        .test_enable (test_enable),
        .gclk        (candidate_clk)
    );

    clock_gate u_match_gate (
        .clk         (clk),
        .enable      (match_enable),
        .test_enable (test_enable),
        .gclk        (match_clk)
    );

    clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (test_enable),
        .gclk        (group_clk)
    );

    clock_gate u_choice_gate (
        .clk         (clk),
        .enable      (choice_enable),
        .test_enable (test_enable),
        .gclk        (choice_clk)
    );

    clock_gate u_pairs_gate (
        .clk         (clk),
        .enable      (pairs_enable),
        .test_enable (test_enable),
        .gclk        (pairs_clk)
    );

    clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (fields_enable),
        .test_enable (test_enable),
        .gclk        (fields_clk)
    );

    // STATION MASK
    // Taken once a window, one slot ahead of the first record beat, so that
    // both beats of a window's records see the same mask.
    reg [3:0] window_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_mask <= 4'd0;
        else if (running && (slot == SLOT_MASK))
            window_mask <= station_mask;
    end

    // RECORD LANDING
    // A masked station's beats land as if it had sent no record.
    reg [3:0]              landed_valid;
    reg [3:0]              landed_first;
    reg [4*BEAT_WIDTH-1:0] landed_data;

    always @(posedge landing_clk or negedge rst_n) begin
        if (!rst_n) begin
            landed_valid <= 4'd0;
            landed_first <= 4'd0;
            landed_data  <= {4*BEAT_WIDTH{1'b0}};
        end else begin
            landed_valid <= rec_valid & ~window_mask;
            landed_first <= rec_first;
            landed_data  <= rec_data;
        end
    end

    // FIRST BEAT
    reg [4*CW-1:0] first_best;
    reg [11:0]     first_count;
    reg [3:0]      first_unstored;
    reg [4*CW-1:0] first_best_next;
    reg [11:0]     first_count_next;
    reg [3:0]      first_unstored_next;
    reg [8*CW-1:0] items;
    reg [3:0]      valid_count;
    reg            unstored;
    reg [37:0]     record;
    reg            beat_good;
    integer        station;
    integer        position;

    always @* begin
        for (station = 0; station < 4; station = station + 1) begin
            beat_good   = landed_valid[station] && landed_first[station];
            items       = {8*CW{1'b0}};
            valid_count = 4'd0;
            unstored    = 1'b0;
            for (position = 0; position < PER_BEAT; position = position + 1) begin
                record = landed_data[BEAT_WIDTH*station + 38*position +: 38];
                if (position < N_SLOTS && record[37] && beat_good) begin
                    valid_count = valid_count + 4'd1;
                    unstored    = unstored || record[36];
                    items[CW*position +: CW] = summary(record[35:0]);
                end
            end
            first_best_next[CW*station +: CW] = largest(items);
            first_count_next[3*station +: 3]  = valid_count[2:0];
            first_unstored_next[station]      = unstored;
        end
    end

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_best     <= {4*CW{1'b0}};
            first_count    <= 12'd0;
            first_unstored <= 4'd0;
        end else begin
            first_best     <= first_best_next;
            first_count    <= first_count_next;
            first_unstored <= first_unstored_next;
        end
    end

    // CANDIDATES
    reg [4*CW-1:0] candidate;
    reg [3:0]      clusters;
    reg [3:0]      overflow;
    reg [4*CW-1:0] candidate_next;
    reg [3:0]      overflow_next;
    reg [5:0]      cluster_total;
    reg [8*CW-1:0] second_items;
    reg [3:0]      second_count;
    reg            second_unstored;
    reg [37:0]     second_record;
    reg            second_good;

    always @* begin
        cluster_total = 6'd0;
        for (station = 0; station < 4; station = station + 1) begin
            second_good     = landed_valid[station] && !landed_first[station];
            second_items    = {{7*CW{1'b0}}, first_best[CW*station +: CW]};
            second_count    = {1'b0, first_count[3*station +: 3]};
            second_unstored = first_unstored[station]
                           || (second_good && landed_data[BEAT_WIDTH*station + FLAG_BIT]);
            for (position = 0; position < PER_BEAT; position = position + 1) begin
                second_record = landed_data[BEAT_WIDTH*station + 38*position +: 38];
                if (position + PER_BEAT < N_SLOTS && second_record[37] && second_good) begin
                    second_count    = second_count + 4'd1;
                    second_unstored = second_unstored || second_record[36];
                    second_items[CW*(position+1) +: CW] = summary(second_record[35:0]);
                end
            end
            candidate_next[CW*station +: CW] = largest(second_items);
            overflow_next[station]           = second_unstored;
            cluster_total                    = cluster_total + {2'd0, second_count};
        end
    end

    always @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= {4*CW{1'b0}};
            clusters  <= 4'd0;
            overflow  <= 4'd0;
        end else begin
            candidate <= candidate_next;
            clusters  <= (cluster_total > 6'd15) ? 4'd15 : cluster_total[3:0];
            overflow  <= overflow_next;
        end
    end

    // CANDIDATE FIELDS
    wire [3:0]  present;
    wire [23:0] phi_lo;
    wire [23:0] phi_hi;
    wire [7:0]  eta_lo;
    wire [7:0]  eta_hi;
    wire [23:0] size;
    wire [27:0] tmin;
    wire [27:0] tmax;

    genvar field;
    generate
        for (field = 0; field < 4; field = field + 1) begin : g_field
            assign present[field]          = candidate[CW*field + 36];
            assign phi_lo[6*field +: 6]    = candidate[CW*field + 30 +: 6];
            assign phi_hi[6*field +: 6]    = candidate[CW*field + 24 +: 6];
            assign eta_lo[2*field +: 2]    = candidate[CW*field + 22 +: 2];
            assign eta_hi[2*field +: 2]    = candidate[CW*field + 20 +: 2];
            assign size[6*field +: 6]      = candidate[CW*field + 14 +: 6];
            assign tmin[7*field +: 7]      = candidate[CW*field + 7 +: 7];
            assign tmax[7*field +: 7]      = candidate[CW*field +: 7];
        end
    endgenerate

    // MATCHES
    // Each phi run is widened by one column on both sides. Two cyclic runs
    // share a column when one of them holds the first column of the other.
    function automatic [5:0] column_distance;
        input [5:0] to;
        input [5:0] from;
        reg   [6:0] raw;
        begin
            raw             = {1'b0, to} - {1'b0, from};
            column_distance = raw[6] ? raw[5:0] + 6'd36 : raw[5:0];
        end
    endfunction

    reg [23:0] run_start;       // first column of each widened run
    reg [23:0] run_span;        // columns after the first in each plain run
    reg [3:0]  run_full;        // the widened run covers all 36 columns
    reg [5:0]  match;           // pairs 01, 02, 03, 12, 13, 23
    reg [5:0]  match_next;
    reg        holds_other;
    reg        held_by_other;
    integer    other;
    integer    pair;

    always @* begin
        for (station = 0; station < 4; station = station + 1) begin
            run_start[6*station +: 6] = column_distance(phi_lo[6*station +: 6], 6'd1);
            run_span[6*station +: 6]  = column_distance(phi_hi[6*station +: 6], phi_lo[6*station +: 6]);
            run_full[station]         = (run_span[6*station +: 6] >= 6'd33);
        end
        pair = 0;
        for (station = 0; station < 3; station = station + 1)
            for (other = station + 1; other < 4; other = other + 1) begin
                holds_other   = ({1'b0, column_distance(run_start[6*other +: 6], run_start[6*station +: 6])}
                                 <= {1'b0, run_span[6*station +: 6]} + 7'd2);
                held_by_other = ({1'b0, column_distance(run_start[6*station +: 6], run_start[6*other +: 6])}
                                 <= {1'b0, run_span[6*other +: 6]} + 7'd2);
                match_next[pair] = present[station] && present[other]
                                && (run_full[station] || run_full[other] || holds_other || held_by_other);
                pair = pair + 1;
            end
    end

    always @(posedge match_clk or negedge rst_n) begin
        if (!rst_n)
            match <= 6'd0;
        else
            match <= match_next;
    end

    function automatic matched;
        input [5:0] pairs;
        input [1:0] first;
        input [1:0] second;
        begin
            case ({first, second})
                4'b0001, 4'b0100: matched = pairs[0];
                4'b0010, 4'b1000: matched = pairs[1];
                4'b0011, 4'b1100: matched = pairs[2];
                4'b0110, 4'b1001: matched = pairs[3];
                4'b0111, 4'b1101: matched = pairs[4];
                4'b1011, 4'b1110: matched = pairs[5];
                default:          matched = 1'b1;
            endcase
        end
    endfunction

    // GROUPS
    reg [15:0] group_members;   // bits 4k+3:4k: stations in the group of seed k
    reg [11:0] group_count;
    reg [31:0] group_size;
    reg [15:0] members_next;
    reg [11:0] count_next;
    reg [31:0] size_next;
    reg [2:0]  member_count;
    reg [7:0]  member_size;

    always @* begin
        for (station = 0; station < 4; station = station + 1) begin
            member_count = 3'd0;
            member_size  = 8'd0;
            for (other = 0; other < 4; other = other + 1) begin
                members_next[4*station + other] = present[station] && present[other]
                                               && matched(match, station[1:0], other[1:0]);
                if (members_next[4*station + other]) begin
                    member_count = member_count + 3'd1;
                    member_size  = member_size + {2'd0, size[6*other +: 6]};
                end
            end
            count_next[3*station +: 3] = member_count;
            size_next[8*station +: 8]  = member_size;
        end
    end

    always @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_members <= 16'd0;
            group_count   <= 12'd0;
            group_size    <= 32'd0;
        end else begin
            group_members <= members_next;
            group_count   <= count_next;
            group_size    <= size_next;
        end
    end

    // CHOICE
    // Most stations, then the largest total size, then the lowest seed
    function automatic better;
        input [2:0] count_a;
        input [7:0] size_a;
        input [2:0] count_b;
        input [7:0] size_b;
        begin
            better = (count_b > count_a) || ((count_b == count_a) && (size_b > size_a));
        end
    endfunction

    wire       pick_1      = better(group_count[2:0], group_size[7:0], group_count[5:3], group_size[15:8]);
    wire       pick_3      = better(group_count[8:6], group_size[23:16], group_count[11:9], group_size[31:24]);
    wire [1:0] seed_low    = pick_1 ? 2'd1 : 2'd0;
    wire [1:0] seed_high   = pick_3 ? 2'd3 : 2'd2;
    wire       pick_high   = better(group_count[3*seed_low +: 3], group_size[8*seed_low +: 8],
                                    group_count[3*seed_high +: 3], group_size[8*seed_high +: 8]);
    wire [1:0] seed_chosen = pick_high ? seed_high : seed_low;

    reg [1:0] seed;
    reg [3:0] stations;
    reg [2:0] multiplicity;
    reg [7:0] total_size;

    always @(posedge choice_clk or negedge rst_n) begin
        if (!rst_n) begin
            seed         <= 2'd0;
            stations     <= 4'd0;
            multiplicity <= 3'd0;
            total_size   <= 8'd0;
        end else begin
            seed         <= seed_chosen;
            stations     <= group_members[4*seed_chosen +: 4];
            multiplicity <= group_count[3*seed_chosen +: 3];
            total_size   <= group_size[8*seed_chosen +: 8];
        end
    end

    // GROUP FIELDS
    // Extents and times are reduced over member pairs 0-1 and 2-3 first,
    // then over the two pairs. Only members of size 1 or more give times.
    reg [1:0]  pair_member;
    reg [3:0]  pair_eta_lo;
    reg [3:0]  pair_eta_hi;
    reg [1:0]  pair_timed;
    reg [13:0] pair_tmin;
    reg [13:0] pair_tmax;
    reg [1:0]  pair_member_next;
    reg [3:0]  pair_eta_lo_next;
    reg [3:0]  pair_eta_hi_next;
    reg [1:0]  pair_timed_next;
    reg [13:0] pair_tmin_next;
    reg [13:0] pair_tmax_next;
    reg [3:0]  timed_member;
    integer    half;
    integer    low;
    integer    high;

    always @* begin
        for (other = 0; other < 4; other = other + 1)
            timed_member[other] = stations[other] && (size[6*other +: 6] != 6'd0);
        for (half = 0; half < 2; half = half + 1) begin
            low  = 2 * half;
            high = 2 * half + 1;
            pair_member_next[half] = stations[low] || stations[high];
            pair_timed_next[half]  = timed_member[low] || timed_member[high];
            if (!stations[low] || (stations[high] && eta_lo[2*high +: 2] < eta_lo[2*low +: 2]))
                pair_eta_lo_next[2*half +: 2] = eta_lo[2*high +: 2];
            else
                pair_eta_lo_next[2*half +: 2] = eta_lo[2*low +: 2];
            if (!stations[low] || (stations[high] && eta_hi[2*high +: 2] > eta_hi[2*low +: 2]))
                pair_eta_hi_next[2*half +: 2] = eta_hi[2*high +: 2];
            else
                pair_eta_hi_next[2*half +: 2] = eta_hi[2*low +: 2];
            if (!timed_member[low] || (timed_member[high] && tmin[7*high +: 7] < tmin[7*low +: 7]))
                pair_tmin_next[7*half +: 7] = tmin[7*high +: 7];
            else
                pair_tmin_next[7*half +: 7] = tmin[7*low +: 7];
            if (!timed_member[low] || (timed_member[high] && tmax[7*high +: 7] > tmax[7*low +: 7]))
                pair_tmax_next[7*half +: 7] = tmax[7*high +: 7];
            else
                pair_tmax_next[7*half +: 7] = tmax[7*low +: 7];
        end
    end

    always @(posedge pairs_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_member <= 2'd0;
            pair_eta_lo <= 4'd0;
            pair_eta_hi <= 4'd0;
            pair_timed  <= 2'd0;
            pair_tmin   <= 14'd0;
            pair_tmax   <= 14'd0;
        end else begin
            pair_member <= pair_member_next;
            pair_eta_lo <= pair_eta_lo_next;
            pair_eta_hi <= pair_eta_hi_next;
            pair_timed  <= pair_timed_next;
            pair_tmin   <= pair_tmin_next;
            pair_tmax   <= pair_tmax_next;
        end
    end

    reg [5:0] group_phi_lo;
    reg [5:0] group_phi_hi;
    reg [1:0] group_eta_lo;
    reg [1:0] group_eta_hi;
    reg [6:0] group_tmin;
    reg [6:0] group_tmax;
    reg       group_timed;
    reg [1:0] lowest_eta;
    reg [1:0] highest_eta;
    reg [6:0] earliest;
    reg [6:0] latest;

    always @* begin
        if (!pair_member[0] || (pair_member[1] && pair_eta_lo[3:2] < pair_eta_lo[1:0]))
            lowest_eta = pair_eta_lo[3:2];
        else
            lowest_eta = pair_eta_lo[1:0];
        if (!pair_member[0] || (pair_member[1] && pair_eta_hi[3:2] > pair_eta_hi[1:0]))
            highest_eta = pair_eta_hi[3:2];
        else
            highest_eta = pair_eta_hi[1:0];
        if (!pair_timed[0] || (pair_timed[1] && pair_tmin[13:7] < pair_tmin[6:0]))
            earliest = pair_tmin[13:7];
        else
            earliest = pair_tmin[6:0];
        if (!pair_timed[0] || (pair_timed[1] && pair_tmax[13:7] > pair_tmax[6:0]))
            latest = pair_tmax[13:7];
        else
            latest = pair_tmax[6:0];
    end

    always @(posedge fields_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_phi_lo <= 6'd0;
            group_phi_hi <= 6'd0;
            group_eta_lo <= 2'd0;
            group_eta_hi <= 2'd0;
            group_tmin   <= 7'd0;
            group_tmax   <= 7'd0;
            group_timed  <= 1'b0;
        end else begin
            group_phi_lo <= phi_lo[6*seed +: 6];
            group_phi_hi <= phi_hi[6*seed +: 6];
            group_eta_lo <= (|pair_member) ? lowest_eta : 2'd0;
            group_eta_hi <= (|pair_member) ? highest_eta : 2'd0;
            group_tmin   <= (|pair_timed) ? earliest : 7'd0;
            group_tmax   <= (|pair_timed) ? latest : 7'd0;
            group_timed  <= |pair_timed;
        end
    end

    // ROUTER FLAGS
    // The flags cross the die from the west strip and are landed first. Those
    // of window w are landed in cycle L+4 and read at L+55, so they pass two
    // later windows' flags in a three-deep shift.
    reg       landed_done;
    reg       landed_excess;
    reg       landed_illegal;
    reg [5:0] window_flags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed_done    <= 1'b0;
            landed_excess  <= 1'b0;
            landed_illegal <= 1'b0;
        end else begin
            landed_done    <= window_done;
            landed_excess  <= window_excess;
            landed_illegal <= window_illegal;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_flags <= 6'd0;
        else if (landed_done)
            window_flags <= {window_flags[3:0], landed_excess, landed_illegal};
    end

    // TRIGGER WORD
    wire       found     = (multiplicity != 3'd0);
    wire [6:0] spread    = group_tmax - group_tmin;
    wire       narrow    = (spread <= cfg_spread);
    wire [5:0] window_id = window - WORD_DELAY;
    reg  [2:0] word_class;

    always @* begin
        if (!found)
            word_class = 3'd0;
        else if (!group_timed)
            word_class = 3'd7;
        else if (multiplicity == 3'd1)
            word_class = narrow ? 3'd1 : 3'd2;
        else if (multiplicity == 3'd2)
            word_class = narrow ? 3'd3 : 3'd4;
        else
            word_class = narrow ? 3'd5 : 3'd6;
    end

    wire [47:0] group_fields = {word_class, multiplicity, stations, group_phi_lo, group_phi_hi,
                                group_eta_lo, group_eta_hi, total_size, group_tmin, group_tmax};
    wire        word_due     = running && (slot == SLOT_WORD) && (window_count >= WORD_DELAY);

    // The word is zero except in the cycle after word_due, so it loads only
    // then and to clear it in the cycle after.
    wire word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_due || trig_valid),
        .test_enable (test_enable),
        .gclk        (word_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            trig_valid <= 1'b0;
        else
            trig_valid <= word_due;
    end

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
            trig_word <= 64'd0;
        else if (word_due)
            trig_word <= {window_id, found ? group_fields : 48'd0, clusters, overflow, window_flags[5:4]};
        else
            trig_word <= 64'd0;
    end

    // RECORD BEAT ALIGNMENT
    // Once words are due, every unmasked station's first record beat has
    // landed by SLOT_FIRST and its second by SLOT_CANDIDATE; a masked
    // station's landed_valid is held at 0. The check starts at the first
    // reset, because a random start state can break it before then. Nothing
    // but the assertions reads checking, so synthesis keeps no flop for it.
    reg checking;

    initial checking = 1'b0;

    always @(negedge rst_n)
        checking <= 1'b1;

    always @(posedge clk) begin
        if (checking && running && window_count >= WORD_DELAY && slot == SLOT_FIRST)
            assert (&(landed_valid | window_mask) && !(|(landed_valid & window_mask)) && &(landed_first | window_mask));
        if (checking && running && window_count >= WORD_DELAY && slot == SLOT_CANDIDATE)
            assert (&(landed_valid | window_mask) && !(|(landed_valid & window_mask)) && !(|(landed_first & ~window_mask)));
    end

endmodule
