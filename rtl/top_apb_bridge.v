// APB3 bridge on pclk with a request and acknowledge handshake to the core.
module top_apb_bridge (
    input  wire        pclk,
    input  wire        rst_n,            // synchronized presetn
    input  wire        core_rst_n,       // raw rst_n
    input  wire        test_enable,
    input  wire        psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        penable,          // not needed: see TRANSFER STATE
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        pwrite,
    input  wire [11:2] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         request,
    output reg  [9:0]  address,          // held, no reset
    output reg  [31:0] write_data,       // held, no reset
    output reg         write,            // held, no reset
    input  wire        acknowledge,      // from clk_core
    input  wire [31:0] read_data,        // from clk_core, held
    input  wire        error             // from clk_core, held
);

    // CORE RESET FLAG
    // rst_n clears core_released at once and releases it two pclk edges
    // after it rises. The second synchronizer is not reset by rst_n, so every
    // bridge flop sees the flag change at the same edge.
    wire core_released;
    wire core_ready;
    wire acknowledge_sync;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_core_flag (
        .clk   (pclk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_released)
    );

    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_core_flag_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_released),
        .q     (core_ready)
    );

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // TRANSFER STATE
    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] WAIT_ACK = 3'd1;    // previous acknowledge still high
    localparam [2:0] REQUEST  = 3'd2;
    localparam [2:0] SETTLE   = 3'd3;    // three edges with the flag clear
    localparam [2:0] FINISH   = 3'd4;

    reg  [2:0] state;
    reg  [1:0] settle_count;
    wire       start = (state == IDLE) && psel;

    // A transfer is also started from its access phase, which is the first
    // phase that the bridge sees when presetn rose one cycle before. The
    // handshake takes at least seven wait states, so the access phase has
    // always begun when pready rises, and penable is not read.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            settle_count <= 2'd0;
            request      <= 1'b0;
            pready       <= 1'b0;
            pslverr      <= 1'b0;
            prdata       <= 32'd0;
        end else begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
            case (state)
                IDLE: begin
                    if (psel)
                        state <= WAIT_ACK;
                end

                WAIT_ACK: begin
                    if (!core_ready) begin
                        state   <= FINISH;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (!acknowledge_sync) begin
                        state   <= REQUEST;
                        request <= 1'b1;
                    end
                end

                REQUEST: begin
                    if (!core_ready) begin
                        state   <= FINISH;
                        request <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (acknowledge_sync) begin
                        state        <= SETTLE;
                        request      <= 1'b0;
                        settle_count <= 2'd0;
                    end
                end

                SETTLE: begin
                    if (!core_ready) begin
                        state   <= FINISH;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (settle_count == 2'd2) begin
                        state   <= FINISH;
                        pready  <= 1'b1;
                        pslverr <= error;
                        prdata  <= write ? 32'd0 : read_data;
                    end else begin
                        settle_count <= settle_count + 2'd1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // HOLDING REGISTERS
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (pclk),
        .enable      (start),
        .test_enable (test_enable),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk) begin
        address    <= paddr[11:2];
        write_data <= pwdata;
        write      <= pwrite;
    end

endmodule
