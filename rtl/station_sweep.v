// Connected-component labeling of the occupancy map, two phi columns per cycle.
module station_sweep #(
    parameter N_SLOTS    = 7,
    parameter LABEL_BITS = 3
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire [4:0]                   slot,
    input  wire                         sweep_live,

    // PAIR LINKS
    input  wire [7:0]                   dense,
    input  wire [7:0]                   in_second,
    input  wire                         first_present,
    input  wire                         second_present,
    input  wire [3:0]                   first_touch,
    input  wire [3:0]                   second_touch,
    input  wire [3:0]                   first_rows,
    input  wire [3:0]                   second_rows,
    input  wire [5:0]                   first_lo,
    input  wire [5:0]                   first_hi,
    input  wire [5:0]                   second_lo,
    input  wire [5:0]                   second_hi,
    input  wire                         first_unstored,
    input  wire                         second_unstored,

    // LABEL MAP WRITE
    output reg                          map_write,
    output reg  [4:0]                   map_pair,
    output reg  [7:0]                   map_valid,
    output reg  [8*LABEL_BITS-1:0]      map_label,

    output wire [1:0]                   lost_count,       // components without a slot, this cycle

    // RESOLVED SLOTS
    output reg                          res_live,
    output reg                          res_overflow,
    output reg  [N_SLOTS*LABEL_BITS-1:0] res_root,
    output reg  [N_SLOTS-1:0]           res_valid,
    output reg  [N_SLOTS-1:0]           res_unstored,
    output reg  [2*N_SLOTS-1:0]         res_eta_lo,
    output reg  [2*N_SLOTS-1:0]         res_eta_hi,
    output reg  [6*N_SLOTS-1:0]         res_phi_lo,
    output reg  [6*N_SLOTS-1:0]         res_phi_hi
);

    localparam N = N_SLOTS;

    function automatic [N-1:0] lowest;
        input [N-1:0] value;
        begin
            lowest = value & (~value + {{(N-1){1'b0}}, 1'b1});
        end
    endfunction

    function automatic [LABEL_BITS-1:0] index_of;
        input [N-1:0] hot;
        integer i;
        begin
            index_of = {LABEL_BITS{1'b0}};
            for (i = 0; i < N; i = i + 1)
                if (hot[i])
                    index_of = index_of | i[LABEL_BITS-1:0];
        end
    endfunction

    // Masked minimum as a balanced tree: entries outside the mask read as 63.
    function automatic [5:0] masked_min;
        input [6*N-1:0] values;
        input [N-1:0]   mask;
        reg   [6*16-1:0] level;
        integer i;
        integer step;
        begin
            level = {(6*16){1'b1}};
            for (i = 0; i < N; i = i + 1)
                level[6*i +: 6] = values[6*i +: 6] | {6{~mask[i]}};
            for (step = 1; step < 16; step = step * 2)
                for (i = 0; i + step < 16; i = i + 2 * step)
                    if (level[6*(i+step) +: 6] < level[6*i +: 6])
                        level[6*i +: 6] = level[6*(i+step) +: 6];
            masked_min = level[5:0];
        end
    endfunction

    function automatic [3:0] masked_rows;
        input [4*N-1:0] values;
        input [N-1:0]   mask;
        integer i;
        begin
            masked_rows = 4'd0;
            for (i = 0; i < N; i = i + 1)
                if (mask[i])
                    masked_rows = masked_rows | values[4*i +: 4];
        end
    endfunction

    // STEPS
    wire label_step = slot < 5'd18;
    wire first_pair = slot == 5'd0;
    wire wrap_step = slot == 5'd18;
    wire resolve_step = slot == 5'd19;

    // STATE
    reg [4*N-1:0] prev_label;           // one-hot root per row of the last column, zero when unlabeled
    reg [4*N-1:0] edge_label;           // one-hot label per row of column 0
    reg [N-1:0]   taken;
    reg [N*N-1:0] parent;               // one-hot root of every slot
    reg [4*N-1:0] rows;
    reg [6*N-1:0] lo;
    reg [6*N-1:0] hi;
    reg [N-1:0]   unstored;
    reg           overflow;
    reg [4*N-1:0] node_value;           // roots that met at the wrap
    reg [4*N-1:0] node_root;            // root of each of their groups

    // LABEL PAIR
    reg [4*N-1:0] prev_now;
    reg [N-1:0]   taken_now;
    reg [N-1:0]   touch_a;
    reg [N-1:0]   touch_b;
    reg           same_group;
    reg [N-1:0]   merge_a;
    reg [N-1:0]   merge_b;
    reg [N-1:0]   root_a;
    reg [N-1:0]   root_b;
    reg           need_a;
    reg           need_b;
    reg [N-1:0]   free_one;
    reg [N-1:0]   free_two;
    reg [N-1:0]   new_a;
    reg [N-1:0]   new_b;
    reg [N-1:0]   label_a;
    reg [N-1:0]   label_b;
    reg [1:0]     lost;
    integer       row;

    always @(*) begin
        prev_now = first_pair ? {(4*N){1'b0}} : prev_label;
        taken_now = first_pair ? {N{1'b0}} : taken;
        touch_a = {N{1'b0}};
        touch_b = {N{1'b0}};
        for (row = 0; row < 4; row = row + 1) begin
            if (first_touch[row])
                touch_a = touch_a | prev_now[N*row +: N];
            if (second_touch[row])
                touch_b = touch_b | prev_now[N*row +: N];
        end
        same_group = (touch_a & touch_b) != {N{1'b0}};
        merge_a = same_group ? (touch_a | touch_b) : touch_a;
        merge_b = same_group ? {N{1'b0}} : touch_b;
        root_a = lowest(merge_a);
        root_b = lowest(merge_b);
        need_a = first_present && (touch_a == {N{1'b0}});
        need_b = second_present && (touch_b == {N{1'b0}});
        free_one = lowest(~taken_now);
        free_two = lowest(~taken_now & ~free_one);
        new_a = need_a ? free_one : {N{1'b0}};
        new_b = need_b ? (need_a ? free_two : free_one) : {N{1'b0}};
        label_a = (merge_a != {N{1'b0}}) ? root_a : new_a;
        label_b = same_group ? root_a : ((merge_b != {N{1'b0}}) ? root_b : new_b);
        lost = {1'b0, need_a && (new_a == {N{1'b0}})} + {1'b0, need_b && (new_b == {N{1'b0}})};
    end

    assign lost_count = label_step ? lost : 2'd0;

    // MERGED EXTENTS
    wire [3:0] rows_a = masked_rows(rows, merge_a) | first_rows | (same_group ? second_rows : 4'd0);
    wire [3:0] rows_b = masked_rows(rows, merge_b) | second_rows;
    wire [5:0] lo_a = masked_min(lo, merge_a);
    wire [5:0] lo_b = masked_min(lo, merge_b);
    wire [5:0] hi_a = (same_group && (second_hi > first_hi)) ? second_hi : first_hi;
    wire       unstored_a = ((unstored & merge_a) != {N{1'b0}}) || first_unstored || (same_group && second_unstored);
    wire       unstored_b = ((unstored & merge_b) != {N{1'b0}}) || second_unstored;

    // WRAP LINK
    // Column 35 and column 0 each hold at most two components, so at most four
    // roots meet here: the labels of the lowest and highest labeled rows of each
    // column. Two squarings of their 4 x 4 link matrix reach every path.
    reg [N-1:0]   wrap_node [0:3];
    reg [4*N-1:0] edge_root;
    reg [3:0]     node_rows [0:3];      // rows of its column that carry the node
    reg [3:0]     link [0:3];
    reg [3:0]     reach2 [0:3];
    reg [3:0]     reach4 [0:3];
    reg [N-1:0]   group [0:3];
    reg [N-1:0]   group_root [0:3];
    reg [N*N-1:0] parent_wrap;
    integer       node;
    integer       wrap_row;
    integer       other;
    integer       middle;
    integer       slot_index;
    integer       row35;
    integer       row0;

    always @(*) begin
        for (wrap_row = 0; wrap_row < 4; wrap_row = wrap_row + 1) begin
            edge_root[N*wrap_row +: N] = {N{1'b0}};
            for (slot_index = 0; slot_index < N; slot_index = slot_index + 1)
                if (edge_label[N*wrap_row + slot_index])
                    edge_root[N*wrap_row +: N] = edge_root[N*wrap_row +: N] | parent[N*slot_index +: N];
        end
        for (node = 0; node < 4; node = node + 1)
            wrap_node[node] = {N{1'b0}};
        for (wrap_row = 3; wrap_row >= 0; wrap_row = wrap_row - 1) begin
            if (prev_label[N*wrap_row +: N] != {N{1'b0}})
                wrap_node[0] = prev_label[N*wrap_row +: N];
            if (edge_root[N*wrap_row +: N] != {N{1'b0}})
                wrap_node[2] = edge_root[N*wrap_row +: N];
        end
        for (wrap_row = 0; wrap_row < 4; wrap_row = wrap_row + 1) begin
            if (prev_label[N*wrap_row +: N] != {N{1'b0}})
                wrap_node[1] = prev_label[N*wrap_row +: N];
            if (edge_root[N*wrap_row +: N] != {N{1'b0}})
                wrap_node[3] = edge_root[N*wrap_row +: N];
        end
        for (node = 0; node < 4; node = node + 1)
            for (wrap_row = 0; wrap_row < 4; wrap_row = wrap_row + 1)
                if (node < 2)
                    node_rows[node][wrap_row] = (prev_label[N*wrap_row +: N] & wrap_node[node]) != {N{1'b0}};
                else
                    node_rows[node][wrap_row] = (edge_root[N*wrap_row +: N] & wrap_node[node]) != {N{1'b0}};
        for (node = 0; node < 4; node = node + 1)
            for (other = 0; other < 4; other = other + 1)
                link[node][other] = (wrap_node[node] & wrap_node[other]) != {N{1'b0}};
        for (node = 0; node < 2; node = node + 1)
            for (other = 2; other < 4; other = other + 1)
                for (row35 = 0; row35 < 4; row35 = row35 + 1)
                    for (row0 = 0; row0 < 4; row0 = row0 + 1)
                        if ((row35 - row0 <= 1) && (row0 - row35 <= 1) && node_rows[node][row35] && node_rows[other][row0]) begin
                            link[node][other] = 1'b1;
                            link[other][node] = 1'b1;
                        end
        for (node = 0; node < 4; node = node + 1)
            for (other = 0; other < 4; other = other + 1) begin
                reach2[node][other] = 1'b0;
                for (middle = 0; middle < 4; middle = middle + 1)
                    reach2[node][other] = reach2[node][other] | (link[node][middle] & link[middle][other]);
            end
        for (node = 0; node < 4; node = node + 1)
            for (other = 0; other < 4; other = other + 1) begin
                reach4[node][other] = 1'b0;
                for (middle = 0; middle < 4; middle = middle + 1)
                    reach4[node][other] = reach4[node][other] | (reach2[node][middle] & reach2[middle][other]);
            end
        for (node = 0; node < 4; node = node + 1) begin
            group[node] = {N{1'b0}};
            for (other = 0; other < 4; other = other + 1)
                if (reach4[node][other])
                    group[node] = group[node] | wrap_node[other];
            group_root[node] = lowest(group[node]);
        end
        for (slot_index = 0; slot_index < N; slot_index = slot_index + 1) begin
            parent_wrap[N*slot_index +: N] = parent[N*slot_index +: N];
            for (node = 3; node >= 0; node = node - 1)
                if ((parent[N*slot_index +: N] & wrap_node[node]) != {N{1'b0}})
                    parent_wrap[N*slot_index +: N] = group_root[node];
        end
    end

    // STATE GATES
    // Without a component in the pair a label step changes no slot, except
    // in slot 0, where taken and overflow are cleared. A touch implies a
    // present component, since the pair links register both from the same rows.
    wire pair_busy = first_present || second_present;
    wire prev_busy = (dense[7:4] != 4'd0) || (prev_label != {(4*N){1'b0}});
    wire state_clk;
    wire prev_clk;
    wire edge_clk;
    wire node_clk;

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (wrap_step || (label_step && (first_pair || pair_busy))),
        .test_enable (scan_en),
        .gclk        (state_clk)
    );

    clock_gate u_prev_gate (
        .clk         (clk),
        .enable      (label_step && prev_busy),
        .test_enable (scan_en),
        .gclk        (prev_clk)
    );

    clock_gate u_edge_gate (
        .clk         (clk),
        .enable      (first_pair),
        .test_enable (scan_en),
        .gclk        (edge_clk)
    );

    clock_gate u_node_gate (
        .clk         (clk),
        .enable      (wrap_step),
        .test_enable (scan_en),
        .gclk        (node_clk)
    );

    // STATE UPDATE
    integer s;
    integer update_row;
    integer update_node;

    always @(posedge prev_clk or negedge rst_n) begin
        if (!rst_n)
            prev_label <= {(4*N){1'b0}};
        else
            for (update_row = 0; update_row < 4; update_row = update_row + 1)
                prev_label[N*update_row +: N] <= dense[4+update_row] ? (in_second[4+update_row] ? label_b : label_a) : {N{1'b0}};
    end

    always @(posedge edge_clk or negedge rst_n) begin
        if (!rst_n)
            edge_label <= {(4*N){1'b0}};
        else
            for (update_row = 0; update_row < 4; update_row = update_row + 1)
                edge_label[N*update_row +: N] <= dense[update_row] ? (in_second[update_row] ? label_b : label_a) : {N{1'b0}};
    end

    always @(posedge node_clk or negedge rst_n) begin
        if (!rst_n) begin
            node_value <= {(4*N){1'b0}};
            node_root <= {(4*N){1'b0}};
        end else begin
            for (update_node = 0; update_node < 4; update_node = update_node + 1) begin
                node_value[N*update_node +: N] <= wrap_node[update_node];
                node_root[N*update_node +: N] <= group_root[update_node];
            end
        end
    end

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= {N{1'b0}};
            parent <= {(N*N){1'b0}};
            rows <= {(4*N){1'b0}};
            lo <= {(6*N){1'b0}};
            hi <= {(6*N){1'b0}};
            unstored <= {N{1'b0}};
            overflow <= 1'b0;
        end else if (label_step) begin
            taken <= taken_now | new_a | new_b;
            overflow <= (!first_pair && overflow) || (lost != 2'd0);
            for (s = 0; s < N; s = s + 1) begin
                if (new_a[s] || new_b[s])
                    parent[N*s +: N] <= {{(N-1){1'b0}}, 1'b1} << s;
                else if (taken_now[s] && ((parent[N*s +: N] & merge_a) != {N{1'b0}}))
                    parent[N*s +: N] <= root_a;
                else if (taken_now[s] && ((parent[N*s +: N] & merge_b) != {N{1'b0}}))
                    parent[N*s +: N] <= root_b;
                if (root_a[s]) begin
                    rows[4*s +: 4] <= rows_a;
                    lo[6*s +: 6] <= lo_a;
                    hi[6*s +: 6] <= hi_a;
                    unstored[s] <= unstored_a;
                end else if (root_b[s]) begin
                    rows[4*s +: 4] <= rows_b;
                    lo[6*s +: 6] <= lo_b;
                    hi[6*s +: 6] <= second_hi;
                    unstored[s] <= unstored_b;
                end else if (new_a[s]) begin
                    rows[4*s +: 4] <= first_rows;
                    lo[6*s +: 6] <= first_lo;
                    hi[6*s +: 6] <= first_hi;
                    unstored[s] <= first_unstored;
                end else if (new_b[s]) begin
                    rows[4*s +: 4] <= second_rows;
                    lo[6*s +: 6] <= second_lo;
                    hi[6*s +: 6] <= second_hi;
                    unstored[s] <= second_unstored;
                end
            end
        end else begin
            parent <= parent_wrap;
        end
    end

    // LABEL MAP WRITE
    reg [8*N-1:0] cell_labels;
    integer       position;

    always @(*) begin
        for (position = 0; position < 8; position = position + 1)
            cell_labels[N*position +: N] = dense[position] ? (in_second[position] ? label_b : label_a) : {N{1'b0}};
    end

    // A pair without a dense cell writes zero labels, so the fields load
    // only for a dense cell or to clear the last pair's.
    integer cell_index;
    wire    map_clk;

    clock_gate u_map_gate (
        .clk         (clk),
        .enable      ((dense != 8'd0) || (map_valid != 8'd0)),
        .test_enable (scan_en),
        .gclk        (map_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_write <= 1'b0;
            map_pair <= 5'd0;
        end else begin
            map_write <= label_step;
            map_pair <= slot;
        end
    end

    always @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 8'd0;
            map_label <= {(8*LABEL_BITS){1'b0}};
        end else begin
            for (cell_index = 0; cell_index < 8; cell_index = cell_index + 1) begin
                map_valid[cell_index] <= cell_labels[N*cell_index +: N] != {N{1'b0}};
                map_label[LABEL_BITS*cell_index +: LABEL_BITS] <= index_of(cell_labels[N*cell_index +: N]);
            end
        end
    end

    // RESOLVE
    reg [3:0]            node_row_set [0:3];
    reg [5:0]            node_lo [0:3];
    reg [5:0]            node_hi [0:3];
    reg [3:0]            node_unstored;
    reg [N-1:0]          node_slot;
    reg [3:0]            member;
    reg                  joined;
    reg [5:0]            x_lo;
    reg [5:0]            y_hi;
    reg                  full;
    reg [3:0]            final_rows;
    reg                  final_unstored;
    reg                  is_root;
    reg [N*LABEL_BITS-1:0] next_root;
    reg [N-1:0]          next_valid;
    reg [N-1:0]          next_unstored;
    reg [2*N-1:0]        next_eta_lo;
    reg [2*N-1:0]        next_eta_hi;
    reg [6*N-1:0]        next_phi_lo;
    reg [6*N-1:0]        next_phi_hi;
    integer              resolve_node;
    integer              member_slot;
    integer              g;

    always @(*) begin
        for (resolve_node = 0; resolve_node < 4; resolve_node = resolve_node + 1) begin
            node_slot = node_value[N*resolve_node +: N];
            node_row_set[resolve_node] = masked_rows(rows, node_slot);
            node_lo[resolve_node] = 6'd0;
            node_hi[resolve_node] = 6'd0;
            for (member_slot = 0; member_slot < N; member_slot = member_slot + 1)
                if (node_slot[member_slot]) begin
                    node_lo[resolve_node] = node_lo[resolve_node] | lo[6*member_slot +: 6];
                    node_hi[resolve_node] = node_hi[resolve_node] | hi[6*member_slot +: 6];
                end
            node_unstored[resolve_node] = (unstored & node_slot) != {N{1'b0}};
        end
        for (g = 0; g < N; g = g + 1) begin
            for (resolve_node = 0; resolve_node < 4; resolve_node = resolve_node + 1)
                member[resolve_node] = node_root[N*resolve_node + g];
            joined = (member[0] || member[1]) && (member[2] || member[3]);
            if (member[0] && member[1])
                x_lo = (node_lo[1] < node_lo[0]) ? node_lo[1] : node_lo[0];
            else
                x_lo = member[0] ? node_lo[0] : node_lo[1];
            if (member[2] && member[3])
                y_hi = (node_hi[3] > node_hi[2]) ? node_hi[3] : node_hi[2];
            else
                y_hi = member[2] ? node_hi[2] : node_hi[3];
            full = x_lo <= y_hi + 6'd1;
            final_rows = rows[4*g +: 4];
            final_unstored = unstored[g];
            for (resolve_node = 0; resolve_node < 4; resolve_node = resolve_node + 1)
                if (member[resolve_node]) begin
                    final_rows = final_rows | node_row_set[resolve_node];
                    final_unstored = final_unstored | node_unstored[resolve_node];
                end
            is_root = taken[g] && parent[N*g + g];
            next_root[LABEL_BITS*g +: LABEL_BITS] = index_of(parent[N*g +: N]);
            next_valid[g] = is_root;
            next_unstored[g] = is_root && final_unstored;
            next_eta_lo[2*g +: 2] = !is_root ? 2'd0 : final_rows[0] ? 2'd0 : final_rows[1] ? 2'd1 : final_rows[2] ? 2'd2 : 2'd3;
            next_eta_hi[2*g +: 2] = !is_root ? 2'd0 : final_rows[3] ? 2'd3 : final_rows[2] ? 2'd2 : final_rows[1] ? 2'd1 : 2'd0;
            if (!is_root) begin
                next_phi_lo[6*g +: 6] = 6'd0;
                next_phi_hi[6*g +: 6] = 6'd0;
            end else if (!joined) begin
                next_phi_lo[6*g +: 6] = lo[6*g +: 6];
                next_phi_hi[6*g +: 6] = hi[6*g +: 6];
            end else if (full) begin
                next_phi_lo[6*g +: 6] = 6'd0;
                next_phi_hi[6*g +: 6] = 6'd35;
            end else begin
                next_phi_lo[6*g +: 6] = x_lo;
                next_phi_hi[6*g +: 6] = y_hi;
            end
        end
    end

    wire resolve_clk;

    clock_gate u_resolve_gate (
        .clk         (clk),
        .enable      (resolve_step),
        .test_enable (scan_en),
        .gclk        (resolve_clk)
    );

    always @(posedge resolve_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_live <= 1'b0;
            res_overflow <= 1'b0;
            res_root <= {(N*LABEL_BITS){1'b0}};
            res_valid <= {N{1'b0}};
            res_unstored <= {N{1'b0}};
            res_eta_lo <= {(2*N){1'b0}};
            res_eta_hi <= {(2*N){1'b0}};
            res_phi_lo <= {(6*N){1'b0}};
            res_phi_hi <= {(6*N){1'b0}};
        end else begin
            res_live <= sweep_live;
            res_overflow <= overflow;
            res_root <= next_root;
            res_valid <= next_valid;
            res_unstored <= next_unstored;
            res_eta_lo <= next_eta_lo;
            res_eta_hi <= next_eta_hi;
            res_phi_lo <= next_phi_lo;
            res_phi_hi <= next_phi_hi;
        end
    end

endmodule
