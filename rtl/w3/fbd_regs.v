`timescale 1ns/1ps

module fbd_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        xreq,
    input  wire [15:0] addr_hold,
    input  wire        we_hold,
    input  wire [31:0] wdata_hold,
    input  wire        clear_busy,
    input  wire        drain_busy,
    input  wire        drain_done,
    input  wire        drain_clear,
    input  wire [2:0]  drain_tables,
    input  wire        record_entering,
    input  wire        count_record,
    input  wire        count_drain,
    input  wire [2:0]  count_overflow,
    output reg         ack,
    output reg  [31:0] rdata_hold,
    output reg  [7:0]  threshold_row,
    output reg  [7:0]  threshold_col,
    output reg  [7:0]  threshold_clu,
    output reg  [5:0]  decoder_bits,
    output reg  [7:0]  aggressor,
    output reg  [23:0] seed_row,
    output reg  [23:0] seed_col,
    output reg  [23:0] seed_clu,
    output wire        drain_start,
    output wire        drain_start_clear,
    output wire [2:0]  drain_start_tables
);

    localparam [15:0] ADDRESS_ID = 16'h0000;
    localparam [15:0] ADDRESS_THRESH = 16'h0004;
    localparam [15:0] ADDRESS_AGGRESSOR = 16'h0008;
    localparam [15:0] ADDRESS_SEED_ROW = 16'h0010;
    localparam [15:0] ADDRESS_SEED_COL = 16'h0014;
    localparam [15:0] ADDRESS_SEED_CLU = 16'h0018;
    localparam [15:0] ADDRESS_ACTIVE_ROW = 16'h0020;
    localparam [15:0] ADDRESS_ACTIVE_COL = 16'h0024;
    localparam [15:0] ADDRESS_ACTIVE_CLU = 16'h0028;
    localparam [15:0] ADDRESS_DRAIN = 16'h0030;
    localparam [15:0] ADDRESS_STATUS = 16'h0034;
    localparam [15:0] ADDRESS_COUNTERS = 16'h0040;

    // access, performed once per crossed request
    wire request;

    fbd_sync u_request_sync (
        .clk(clk),
        .rst(rst),
        .d(xreq),
        .q(request)
    );

    wire perform = request & ~ack & ~clear_busy;
    wire write = perform & we_hold;
    wire read = perform & ~we_hold;

    always @(posedge clk) begin
        if (rst)
            ack <= 1'b0;
        else if (perform)
            ack <= 1'b1;
        else if (~request)
            ack <= 1'b0;
    end

    // configuration registers
    reg [23:0] pending_row;
    reg [23:0] pending_col;
    reg [23:0] pending_clu;
    reg        seeds_pending;
    reg        switch_blocked;
    reg        record_seen;

    wire seed_write = write & ((addr_hold == ADDRESS_SEED_ROW) | (addr_hold == ADDRESS_SEED_COL) | (addr_hold == ADDRESS_SEED_CLU));

    assign drain_start = write & (addr_hold == ADDRESS_DRAIN) & wdata_hold[0] & (|wdata_hold[4:2]) & ~drain_busy;
    assign drain_start_clear = wdata_hold[1];
    assign drain_start_tables = wdata_hold[4:2];

    wire drain_all = drain_done & drain_clear & (&drain_tables);
    wire seed_switch = drain_all & ~record_seen;

    always @(posedge clk) begin
        if (rst) begin
            threshold_row <= 8'h10;
            threshold_col <= 8'h10;
            threshold_clu <= 8'h08;
            decoder_bits <= 6'h20;
            aggressor <= 8'h00;
        end else if (write & (addr_hold == ADDRESS_THRESH)) begin
            threshold_row <= wdata_hold[7:0];
            threshold_col <= wdata_hold[15:8];
            threshold_clu <= wdata_hold[23:16];
            decoder_bits <= wdata_hold[29:24];
        end else if (write & (addr_hold == ADDRESS_AGGRESSOR)) begin
            aggressor <= wdata_hold[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pending_row <= 24'd0;
            pending_col <= 24'd0;
            pending_clu <= 24'd0;
        end else begin
            if (write & (addr_hold == ADDRESS_SEED_ROW))
                pending_row <= wdata_hold[23:0];
            if (write & (addr_hold == ADDRESS_SEED_COL))
                pending_col <= wdata_hold[23:0];
            if (write & (addr_hold == ADDRESS_SEED_CLU))
                pending_clu <= wdata_hold[23:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            seed_row <= 24'd0;
            seed_col <= 24'd0;
            seed_clu <= 24'd0;
        end else if (seed_switch) begin
            seed_row <= pending_row;
            seed_col <= pending_col;
            seed_clu <= pending_clu;
        end
    end

    // a seed written at the switch edge is not the one made active, so it stays pending
    always @(posedge clk) begin
        if (rst)
            seeds_pending <= 1'b0;
        else if (seed_write)
            seeds_pending <= 1'b1;
        else if (seed_switch)
            seeds_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            switch_blocked <= 1'b0;
        else if (drain_start)
            switch_blocked <= 1'b0;
        else if (drain_all & record_seen)
            switch_blocked <= 1'b1;
    end

    // records entering X since the drain started, checked at its last slot
    always @(posedge clk) begin
        if (rst)
            record_seen <= 1'b0;
        else if (drain_start)
            record_seen <= 1'b0;
        else if (record_entering)
            record_seen <= 1'b1;
    end

    // event counters, a write wins over an increment
    wire [4:0]   increment = {count_overflow, count_drain, count_record};
    wire [159:0] counter;

    genvar i;

    generate
        for (i = 0; i < 5; i = i + 1) begin : event_counter
            localparam [15:0] ADDRESS = ADDRESS_COUNTERS + 4 * i;

            reg [31:0] value;

            always @(posedge clk) begin
                if (rst)
                    value <= 32'd0;
                else if (write & (addr_hold == ADDRESS))
                    value <= wdata_hold;
                else if (increment[i] & ~&value)
                    value <= value + 32'd1;
            end

            assign counter[32*i +: 32] = value;
        end
    endgenerate

    // read data, the value held before the access edge
    reg [31:0] read_value;

    always @* begin
        case (addr_hold)
            ADDRESS_ID:
                read_value = 32'h46424403;
            ADDRESS_THRESH:
                read_value = {2'b00, decoder_bits, threshold_clu, threshold_col, threshold_row};
            ADDRESS_AGGRESSOR:
                read_value = {24'd0, aggressor};
            ADDRESS_SEED_ROW:
                read_value = {8'd0, pending_row};
            ADDRESS_SEED_COL:
                read_value = {8'd0, pending_col};
            ADDRESS_SEED_CLU:
                read_value = {8'd0, pending_clu};
            ADDRESS_ACTIVE_ROW:
                read_value = {8'd0, seed_row};
            ADDRESS_ACTIVE_COL:
                read_value = {8'd0, seed_col};
            ADDRESS_ACTIVE_CLU:
                read_value = {8'd0, seed_clu};
            ADDRESS_DRAIN:
                read_value = {27'd0, drain_tables, drain_clear, drain_busy};
            ADDRESS_STATUS:
                read_value = {29'd0, switch_blocked, seeds_pending, drain_busy};
            ADDRESS_COUNTERS:
                read_value = counter[31:0];
            ADDRESS_COUNTERS + 16'h0004:
                read_value = counter[63:32];
            ADDRESS_COUNTERS + 16'h0008:
                read_value = counter[95:64];
            ADDRESS_COUNTERS + 16'h000C:
                read_value = counter[127:96];
            ADDRESS_COUNTERS + 16'h0010:
                read_value = counter[159:128];
            default:
                read_value = 32'd0;
        endcase
    end

    // crossing register, no reset
    always @(posedge clk) begin
        if (read)
            rdata_hold <= read_value;
    end

endmodule
