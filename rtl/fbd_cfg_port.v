`timescale 1ns/1ps

module fbd_cfg_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire        ack,
    input  wire [31:0] rdata_hold,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    output reg         xreq,
    output reg  [15:0] addr_hold,
    output reg         we_hold,
    output reg  [31:0] wdata_hold
);

    wire ack_seen;

    fbd_sync u_ack_sync (
        .clk(cfg_clk),
        .rst(cfg_rst),
        .d(ack),
        .q(ack_seen)
    );

    wire complete = xreq & ack_seen;

    // set while an acknowledged request is still held and kept through cfg_rst, which clears cfg_ack, so
    // that a master that is not reset with the port cannot have its access taken again after the reset
    reg req_acked;

    always @(posedge cfg_clk) begin
        req_acked <= cfg_req & (req_acked | cfg_ack);
    end

    // the port is idle with xreq low and no acknowledged request held. req_acked is loaded only at the
    // edge after cfg_ack rises, so cfg_ack itself blocks that edge: a rst_n reset can clear ack_seen by then
    wire accept = ~cfg_rst & cfg_req & ~xreq & ~cfg_ack & ~req_acked & ~ack_seen;

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            xreq <= 1'b0;
            cfg_ack <= 1'b0;
        end else if (accept) begin
            xreq <= 1'b1;
        end else if (complete) begin
            xreq <= 1'b0;
            cfg_ack <= 1'b1;
        end else if (cfg_ack & ~cfg_req) begin
            cfg_ack <= 1'b0;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            cfg_rdata <= 32'd0;
        else if (complete & ~we_hold)
            cfg_rdata <= rdata_hold;
    end

    // hold registers keep their value through cfg_rst, so the clk side never sees them move under a crossed request
    always @(posedge cfg_clk) begin
        if (accept) begin
            addr_hold <= cfg_addr;
            we_hold <= cfg_we;
            wdata_hold <= cfg_wdata;
        end
    end

endmodule
