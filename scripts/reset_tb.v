`timescale 1ns/1ps

module reset_tb;

    reg          clk = 1'b0;
    reg          cfg_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          cfg_rst_n = 1'b0;
    reg  [175:0] s_axis_tdata = 176'd0;
    reg          s_axis_tvalid = 1'b0;
    reg          s_axis_tlast = 1'b0;
    reg          cfg_req = 1'b0;
    reg          cfg_we = 1'b0;
    reg  [15:0]  cfg_addr = 16'd0;
    reg  [31:0]  cfg_wdata = 32'd0;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire [7:0]   scan_out;

    whinchat_fbd dut (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // clk at 800 MHz unless +clk_ps gives its period, cfg_clk at 100 MHz 3.3 ns off the clk grid
    integer clk_ps = 1250;
    real clk_half = 0.625;

    initial begin
        if ($value$plusargs("clk_ps=%d", clk_ps))
            clk_half = clk_ps / 2000.0;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #3.3;
        forever #5 cfg_clk = ~cfg_clk;
    end

    // resets at their minimum length, four edges of their clock, from the first edge on
    integer clk_edges = 0;
    integer cfg_edges = 0;

    always @(posedge clk)
        clk_edges <= clk_edges + 1;

    always @(posedge cfg_clk)
        cfg_edges <= cfg_edges + 1;

    initial begin
        repeat (4) @(posedge clk);
        #0.3 rst_n = 1'b1;
    end

    initial begin
        repeat (4) @(posedge cfg_clk);
        #2 cfg_rst_n = 1'b1;
    end

    // control outputs, checked mid-cycle from the edge that clears the control flip-flops,
    // two edges after the first that samples the reset low unless +reset_edges gives another count
    integer reset_edges = 2;
    integer clk_checks = 0;
    integer cfg_checks = 0;
    integer unknown = 0;
    integer events = 0;

    initial
        if (!$value$plusargs("reset_edges=%d", reset_edges))
            reset_edges = 2;

    always @(negedge clk) begin
        if (clk_edges >= reset_edges + 1) begin
            clk_checks = clk_checks + 1;
            if (^{m_axis_tvalid, m_axis_tlast, scan_out} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("UNKNOWN at %0t ps: m_axis_tvalid %b, m_axis_tlast %b, scan_out %b",
                             $time, m_axis_tvalid, m_axis_tlast, scan_out);
            end
            if (m_axis_tvalid === 1'b1)
                events = events + 1;
        end
    end

    always @(negedge cfg_clk) begin
        if (cfg_edges >= 3) begin
            cfg_checks = cfg_checks + 1;
            if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("UNKNOWN at %0t ps: cfg_ack %b", $time, cfg_ack);
            end
        end
    end

    // five records after the table clear, then a read of ID
    integer records = 5;
    integer acknowledged = 0;
    integer n;
    reg [11:0] row;

    initial begin
        wait (rst_n === 1'b1);
        repeat (140) @(posedge clk);
        for (n = 0; n < records; n = n + 1) begin
            #0.2;
            s_axis_tvalid = 1'b1;
            s_axis_tlast = (n == records - 1);
            row = 16 * n;
            s_axis_tdata = {1'b0, 3'd1, 8'd3, row, 8'd1, 144'd1 << (7 * n)};
            @(posedge clk);
        end
        #0.2 s_axis_tvalid = 1'b0;
        repeat (12) @(posedge clk);

        @(negedge cfg_clk);
        cfg_addr = 16'h0000;
        cfg_we = 1'b0;
        cfg_req = 1'b1;
        repeat (20) begin
            @(negedge cfg_clk);
            if (cfg_ack === 1'b1 && acknowledged == 0) begin
                acknowledged = 1;
                cfg_req = 1'b0;
            end
        end
        $display("RESULT clk_checks %0d cfg_checks %0d unknown %0d events %0d of %0d acknowledged %0d cfg_ack %b",
                 clk_checks, cfg_checks, unknown, events, records, acknowledged, cfg_ack);
        $finish;
    end

endmodule
