// Hit list of one lane: write stream, region count table and the read port frame.
module station_hitlist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // WRITE
    input  wire        hit_valid,
    input  wire [31:0] hit_data,
    input  wire        hit_first,          // slot 0 of a window
    input  wire [5:0]  hit_window,
    input  wire [5:0]  write_window,       // hit_window one cycle later
    output wire        hit_unstored,

    // READ FRAME
    input  wire [4:0]  slot,
    input  wire [5:0]  reread_window,
    output wire        replay_slot,        // this slot of the frame is free for a replay read
    input  wire        replay_issue,
    input  wire [9:0]  replay_address,
    input  wire [5:0]  lookup_region,
    output wire [4:0]  lookup_count,

    // READ DATA
    output wire [31:0] read_data,
    output wire        reread_return,
    output wire        replay_return
);

    // FILL AND WRITE REGISTER
    // A fill of 17 marks a region whose lane dropped hits.
    reg  [4:0]  fill;
    reg         write_enable;
    reg  [3:0]  write_entry;
    wire [9:0]  write_address = {write_window, write_entry};
    reg  [31:0] write_data;
    wire [4:0]  fill_base = hit_first ? 5'd0 : fill;
    wire        list_full = fill_base[4];
    wire [4:0]  fill_next = !hit_valid ? fill_base : (list_full ? 5'd17 : fill_base + 5'd1);

    assign hit_unstored = hit_valid && list_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 5'd0;
            write_enable <= 1'b0;
            write_entry <= 4'd0;
        end else begin
            fill <= fill_next;
            write_enable <= hit_valid && !list_full;
            write_entry <= fill_base[3:0];
        end
    end

    // The macro takes the word only with write_enable, so it loads only with
    // a valid hit.
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (hit_valid),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 32'd0;
        else
            write_data <= hit_data;
    end

    // COUNT TABLE
    // Each entry has its own clock gate, so the table needs no hold multiplexers.
    wire [5*64-1:0] count_entries;

    genvar region;
    generate
        for (region = 0; region < 64; region = region + 1) begin : g_region
            wire      entry_clk;
            reg [4:0] count;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((hit_first || hit_valid) && (hit_window == region)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 5'd0;
                else
                    count <= fill_next;
            end

            assign count_entries[5*region +: 5] = count;
        end
    endgenerate

    assign lookup_count = count_entries[5*lookup_region +: 5];

    // RE-READ COUNT
    reg  [4:0] done_fill;
    reg  [4:0] reread_fill;
    wire [4:0] reread_limit = (reread_fill > 5'd16) ? 5'd16 : reread_fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_fill <= 5'd0;
            reread_fill <= 5'd0;
        end else if (slot == 5'd19) begin
            done_fill <= fill;
            reread_fill <= done_fill;
        end
    end

    // READ PORT
    // Slots 0 to count - 1 of the frame re-read the last window, the rest serve replay.
    wire       reread_now = slot < reread_limit;
    reg        read_enable;
    reg  [9:0] read_address;
    reg  [2:0] reread_stage;
    reg  [2:0] replay_stage;

    assign replay_slot = !reread_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            reread_stage <= 3'd0;
            replay_stage <= 3'd0;
        end else begin
            read_enable <= reread_now || replay_issue;
            reread_stage <= {reread_stage[1:0], reread_now};
            replay_stage <= {replay_stage[1:0], !reread_now && replay_issue};
        end
    end

    // The macro reads the address only with read_enable, so it loads only
    // for a read.
    wire address_clk;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (reread_now || replay_issue),
        .test_enable (scan_en),
        .gclk        (address_clk)
    );

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n)
            read_address <= 10'd0;
        else
            read_address <= reread_now ? {reread_window, slot[3:0]} : replay_address;
    end

    assign reread_return = reread_stage[2];
    assign replay_return = replay_stage[2];

    // The read port must never read the region that the write port is writing.
    // The check starts at the first reset, because a random start state can
    // enable both ports on one region before it. Nothing but the assertion
    // reads checking, so synthesis keeps no flop for it.
    reg checking;

    initial checking = 1'b0;

    always @(negedge rst_n)
        checking <= 1'b1;

    always @(posedge clk) begin
        if (checking && write_enable && read_enable)
            assert (write_address[9:4] != read_address[9:4]);
    end

    hitlist_ram u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule
