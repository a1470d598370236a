// Register file on clk_core, served through the bridge handshake.
module top_regfile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        request,          // from pclk
    input  wire [9:0]  address,          // held by the bridge while request is high
    input  wire [31:0] write_data,
    input  wire        write,
    output reg         acknowledge,
    output reg  [31:0] read_data,        // held until the next request
    output reg         error,
    input  wire [15:0] window,
    input  wire [11:0] excess_inc,
    input  wire [3:0]  illegal_inc,
    input  wire [7:0]  slot_ovf_inc,     // station pins
    input  wire [7:0]  list_ovf_inc,     // station pins
    input  wire        drop_inc,
    input  wire        out_of_range_inc,
    input  wire        truncated_inc,
    output reg  [2:0]  cfg_threshold,
    output reg  [5:0]  cfg_latency,
    output reg  [6:0]  cfg_spread,
    output reg  [3:0]  station_mask
);

    localparam [31:0] ID_VALUE = 32'h4D434631;

    // REQUEST HANDSHAKE
    // The synchronizer resets to 1, so a request left high across a core
    // reset is served only after it has been seen low.
    wire request_sync;
    reg  request_seen_low;
    wire serve = request_sync && request_seen_low && !acknowledge;

    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen_low <= 1'b0;
            acknowledge      <= 1'b0;
        end else if (!request_sync) begin
            request_seen_low <= 1'b1;
            acknowledge      <= 1'b0;
        end else if (serve) begin
            request_seen_low <= 1'b0;
            acknowledge      <= 1'b1;
        end
    end

    // COUNT LANDING
    // The router's counts cross the die from the west strip, so they are
    // registered before they gate a counter, like the stations' counts.
    reg [11:0] excess_landed;
    reg [3:0]  illegal_landed;
    reg [7:0]  slot_ovf_landed;
    reg [7:0]  list_ovf_landed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            excess_landed   <= 12'd0;
            illegal_landed  <= 4'd0;
            slot_ovf_landed <= 8'd0;
            list_ovf_landed <= 8'd0;
        end else begin
            excess_landed   <= excess_inc;
            illegal_landed  <= illegal_inc;
            slot_ovf_landed <= slot_ovf_inc;
            list_ovf_landed <= list_ovf_inc;
        end
    end

    // COUNTERS
    // Index 0-3 EXCESS, 4 ILLEGAL, 5-8 SLOTOVF, 9-12 LISTOVF, 13 L1ADROP,
    // 14 L1AOOR, 15 TRUNCATED
    wire [255:0] counter;
    reg  [15:0]  clear;

    genvar station;
    generate
        for (station = 0; station < 4; station = station + 1) begin : g_station_counters
            top_counter #(
                .INC_WIDTH (3)
            ) u_excess (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .clear       (clear[station]),
                .increment   (excess_landed[3*station +: 3]),
                .value       (counter[16*station +: 16])
            );

            top_counter #(
                .INC_WIDTH (2)
            ) u_slot_overflow (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .clear       (clear[5+station]),
                .increment   (slot_ovf_landed[2*station +: 2]),
                .value       (counter[16*(5+station) +: 16])
            );

            top_counter #(
                .INC_WIDTH (2)
            ) u_list_overflow (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .clear       (clear[9+station]),
                .increment   (list_ovf_landed[2*station +: 2]),
                .value       (counter[16*(9+station) +: 16])
            );
        end
    endgenerate

    top_counter #(
        .INC_WIDTH (4)
    ) u_illegal (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (clear[4]),
        .increment   (illegal_landed),
        .value       (counter[16*4 +: 16])
    );

    top_counter #(
        .INC_WIDTH (1)
    ) u_drop (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (clear[13]),
        .increment   (drop_inc),
        .value       (counter[16*13 +: 16])
    );

    top_counter #(
        .INC_WIDTH (1)
    ) u_out_of_range (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (clear[14]),
        .increment   (out_of_range_inc),
        .value       (counter[16*14 +: 16])
    );

    top_counter #(
        .INC_WIDTH (1)
    ) u_truncated (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (clear[15]),
        .increment   (truncated_inc),
        .value       (counter[16*15 +: 16])
    );

    // REQUEST COPY
    // The address and data are held from before the request rises, and the
    // request reaches the core two edges later, so a copy taken every cycle
    // is settled at the serve edge. This keeps the decode off the crossing.
    reg [9:0] request_address;
    reg       request_write;
    reg [3:0] request_legal;    // the data fits THRESHOLD, LATENCY, SPREAD, STATION_MASK

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_address <= 10'd0;
            request_write   <= 1'b0;
            request_legal   <= 4'd0;
        end else begin
            request_address  <= address;
            request_write    <= write;
            request_legal[0] <= (write_data >= 32'd1) && (write_data <= 32'd7);
            request_legal[1] <= (write_data >= 32'd8) && (write_data <= 32'd32);
            request_legal[2] <= (write_data <= 32'd127);
            request_legal[3] <= (write_data <= 32'd15);
        end
    end

    // ADDRESS DECODE
    reg        known;
    reg        read_only;
    reg        value_legal;
    reg [3:0]  counter_index;
    reg        counter_hit;
    reg [31:0] value;

    always @* begin
        known         = 1'b1;
        read_only     = 1'b0;
        value_legal   = 1'b1;
        counter_hit   = 1'b0;
        counter_index = 4'd0;
        value         = 32'd0;
        case (request_address)
            10'h000: begin
                value     = ID_VALUE;
                read_only = 1'b1;
            end
            10'h001: begin
                value       = {29'd0, cfg_threshold};
                value_legal = request_legal[0];
            end
            10'h002: begin
                value       = {26'd0, cfg_latency};
                value_legal = request_legal[1];
            end
            10'h003: begin
                value       = {25'd0, cfg_spread};
                value_legal = request_legal[2];
            end
            10'h004: begin
                value     = {16'd0, window};
                read_only = 1'b1;
            end
            10'h005: begin
                value_legal = request_legal[3];
            end
            10'h008, 10'h009, 10'h00A, 10'h00B: begin
                counter_hit   = 1'b1;
                counter_index = {2'd0, request_address[1:0]};
            end
            10'h00C: begin
                counter_hit   = 1'b1;
                counter_index = 4'd4;
            end
            10'h010, 10'h011, 10'h012, 10'h013: begin
                counter_hit   = 1'b1;
                counter_index = 4'd5 + {2'd0, request_address[1:0]};
            end
            10'h014, 10'h015, 10'h016, 10'h017: begin
                counter_hit   = 1'b1;
                counter_index = 4'd9 + {2'd0, request_address[1:0]};
            end
            10'h018, 10'h019, 10'h01A: begin
                counter_hit   = 1'b1;
                counter_index = 4'd13 + {2'd0, request_address[1:0]};
            end
            default: begin
                known = 1'b0;
            end
        endcase
        if (counter_hit)
            value = {16'd0, counter[16*counter_index +: 16]};
    end

    // RESET GUARD
    // The bridge sees a core reset up to three pclk edges late, so for 20
    // cycles after its reset ends the core refuses every request. A write
    // served in that time would land and still end with an error.
    reg [4:0] guard;
    wire      guarded = (guard != 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            guard <= 5'd20;
        else if (guarded)
            guard <= guard - 5'd1;
    end

    wire refused     = guarded || !known || (request_write && (read_only || !value_legal));
    wire write_taken = serve && request_write && !refused;

    always @* begin
        clear = 16'd0;
        if (write_taken && counter_hit)
            clear[counter_index] = 1'b1;
    end

    // CONFIGURATION
    wire config_write = write_taken && (request_address == 10'h001 || request_address == 10'h002
                                     || request_address == 10'h003);
    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write),
        .test_enable (test_enable),
        .gclk        (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_threshold <= 3'd2;
            cfg_latency   <= 6'd20;
            cfg_spread    <= 7'd8;
        end else begin
            if (request_address == 10'h001)
                cfg_threshold <= write_data[2:0];
            if (request_address == 10'h002)
                cfg_latency <= write_data[5:0];
            if (request_address == 10'h003)
                cfg_spread <= write_data[6:0];
        end
    end

    // STATION MASK
    wire mask_selected = (request_address == 10'h005);
    wire mask_write    = write_taken && mask_selected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            station_mask <= 4'd0;
        else if (mask_write)
            station_mask <= write_data[3:0];
    end

    // READ STAGE
    // The counters stand by the router in the west strip and the response
    // registers by the APB pins in the east strip, so the decoded value is
    // registered every cycle beside the multiplexer, and the response takes
    // that copy. The bridge loads the address a pclk cycle before it raises
    // the request, so the copy already holds the settled address's value one
    // edge before the serve edge; the served value is one cycle older.
    reg [31:0] value_read;

    always @(posedge clk) begin
        value_read <= value;
    end

    // RESPONSE
    // The response registers have no reset: the bridge reads them only
    // after the acknowledge that follows their load. STATION_MASK stands
    // beside them in the east strip, so its read bypasses the value stage.
    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (serve),
        .test_enable (test_enable),
        .gclk        (response_clk)
    );

    always @(posedge response_clk) begin
        read_data <= (request_write || refused) ? 32'd0 : (mask_selected ? {28'd0, station_mask} : value_read);
        error     <= refused;
    end

endmodule
