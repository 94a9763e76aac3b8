`timescale 1ns/1ps

module whinchat_fbd #(
    parameter WAYS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire [175:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output reg  [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // chains are stitched by the flow
    assign scan_out = 8'd0;

    // resets
    wire rst;
    wire cfg_rst;

    fbd_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .rst(rst)
    );

    fbd_reset_sync u_cfg_reset_sync (
        .clk(cfg_clk),
        .rst_n_in(cfg_rst_n),
        .rst(cfg_rst)
    );

    // table clear, one set of every way per cycle after the reset
    reg       clear_busy;
    reg [6:0] clear_set;

    always @(posedge clk) begin
        if (rst) begin
            clear_busy <= 1'b1;
            clear_set <= 7'd0;
        end else if (clear_busy) begin
            clear_set <= clear_set + 7'd1;
            if (clear_set == 7'd127)
                clear_busy <= 1'b0;
        end
    end

    // I0 port flops
    reg         i0_valid;
    reg         i0_last;
    reg [175:0] i0_data;

    wire accept = s_axis_tvalid & ~clear_busy;
    wire i0_enable = accept | rst;
    wire i0_clock;

    fbd_clock_gate u_i0_gate (
        .clk(clk),
        .en(i0_enable),
        .scan_en(scan_en),
        .gclk(i0_clock)
    );

    always @(posedge clk) begin
        if (rst)
            i0_valid <= 1'b0;
        else
            i0_valid <= accept;
    end

    always @(posedge i0_clock) begin
        if (rst) begin
            i0_last <= 1'b0;
            i0_data <= 176'd0;
        end else begin
            i0_last <= s_axis_tlast;
            i0_data <= s_axis_tdata;
        end
    end

    // stage I1
    wire        i1_valid;
    wire        i1_last;
    wire        i1_nonzero;
    wire [7:0]  i1_mem;
    wire [11:0] i1_row;
    wire [7:0]  i1_col;
    wire [2:0]  i1_elem;
    wire        i1_pol;
    wire [29:0] i1_group_count;
    wire [23:0] i1_group_runs;
    wire [7:0]  i1_first;
    wire [7:0]  i1_last_bit;
    wire [15:0] i1_fold;

    fbd_ingress u_ingress (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .i0_valid(i0_valid),
        .i0_last(i0_last),
        .i0_data(i0_data),
        .i1_valid(i1_valid),
        .i1_last(i1_last),
        .i1_nonzero(i1_nonzero),
        .i1_mem(i1_mem),
        .i1_row(i1_row),
        .i1_col(i1_col),
        .i1_elem(i1_elem),
        .i1_pol(i1_pol),
        .i1_group_count(i1_group_count),
        .i1_group_runs(i1_group_runs),
        .i1_first(i1_first),
        .i1_last_bit(i1_last_bit),
        .i1_fold(i1_fold)
    );

    // stage X
    wire        rd_en_row;
    wire [6:0]  rd_set_row;
    wire        rd_same1_row;
    wire        rd_same2_row;
    wire        rd_same3_row;
    wire        x_drain_row;
    wire [6:0]  x_set_row;
    wire [19:0] x_key_row;
    wire        x_samekey1_row;
    wire        c_rec_row;
    wire        c_stored_row;
    wire        c_drain_row;
    wire        c_hit_valid_row;
    wire [2:0]  c_class_row;
    wire [63:0] c_entry_row;
    wire [1:0]  c_way_row;
    wire [7:0]  threshold_row;
    wire [23:0] seed_row;

    wire        rd_en_col;
    wire [6:0]  rd_set_col;
    wire        rd_same1_col;
    wire        rd_same2_col;
    wire        rd_same3_col;
    wire        x_drain_col;
    wire [6:0]  x_set_col;
    wire [19:0] x_key_col;
    wire        x_samekey1_col;
    wire        c_rec_col;
    wire        c_stored_col;
    wire        c_drain_col;
    wire        c_hit_valid_col;
    wire [2:0]  c_class_col;
    wire [63:0] c_entry_col;
    wire [1:0]  c_way_col;
    wire [7:0]  threshold_col;
    wire [23:0] seed_col;

    wire        rd_en_clu;
    wire [6:0]  rd_set_clu;
    wire        rd_same1_clu;
    wire        rd_same2_clu;
    wire        rd_same3_clu;
    wire        x_drain_clu;
    wire [6:0]  x_set_clu;
    wire [19:0] x_key_clu;
    wire        x_samekey1_clu;
    wire        c_rec_clu;
    wire        c_stored_clu;
    wire        c_drain_clu;
    wire        c_hit_valid_clu;
    wire [2:0]  c_class_clu;
    wire [63:0] c_entry_clu;
    wire [1:0]  c_way_clu;
    wire [7:0]  threshold_clu;
    wire [23:0] seed_clu;

    wire        drain_req;
    wire [1:0]  drain_table;
    wire [6:0]  drain_set;
    wire [1:0]  drain_way;
    wire        drain_clear;
    wire [2:0]  drain_tables;
    wire        drain_busy;
    wire        drain_done;
    wire        drain_take;
    wire        drain_start;
    wire        drain_start_clear;
    wire [2:0]  drain_start_tables;
    wire        x_valid;
    wire        x_rec;
    wire        x_last;
    wire [7:0]  x_mem;
    wire [11:0] x_row;
    wire [7:0]  x_col;
    wire [7:0]  x_count;
    wire [7:0]  x_first;
    wire [7:0]  x_last_bit;
    wire [3:0]  x_runs;
    wire [15:0] x_fold;
    wire        x_pol;
    wire [2:0]  x_elem;
    wire [5:0]  x_bits;
    wire [1:0]  x_drain_way;
    wire        x_drain_clear;
    wire [5:0]  decoder_bits;
    wire [7:0]  aggressor;

    fbd_index u_index (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .i1_valid(i1_valid),
        .i1_last(i1_last),
        .i1_nonzero(i1_nonzero),
        .i1_mem(i1_mem),
        .i1_row(i1_row),
        .i1_col(i1_col),
        .i1_elem(i1_elem),
        .i1_pol(i1_pol),
        .i1_group_count(i1_group_count),
        .i1_group_runs(i1_group_runs),
        .i1_first(i1_first),
        .i1_last_bit(i1_last_bit),
        .i1_fold(i1_fold),
        .seed_row(seed_row),
        .seed_col(seed_col),
        .seed_clu(seed_clu),
        .drain_req(drain_req),
        .drain_table(drain_table),
        .drain_set(drain_set),
        .drain_way(drain_way),
        .drain_clear(drain_clear),
        .drain_take(drain_take),
        .rd_en_row(rd_en_row),
        .rd_en_col(rd_en_col),
        .rd_en_clu(rd_en_clu),
        .rd_set_row(rd_set_row),
        .rd_same1_row(rd_same1_row),
        .rd_same2_row(rd_same2_row),
        .rd_same3_row(rd_same3_row),
        .rd_set_col(rd_set_col),
        .rd_same1_col(rd_same1_col),
        .rd_same2_col(rd_same2_col),
        .rd_same3_col(rd_same3_col),
        .rd_set_clu(rd_set_clu),
        .rd_same1_clu(rd_same1_clu),
        .rd_same2_clu(rd_same2_clu),
        .rd_same3_clu(rd_same3_clu),
        .x_valid(x_valid),
        .x_rec(x_rec),
        .x_drain_row(x_drain_row),
        .x_drain_col(x_drain_col),
        .x_drain_clu(x_drain_clu),
        .x_set_row(x_set_row),
        .x_set_col(x_set_col),
        .x_set_clu(x_set_clu),
        .x_key_row(x_key_row),
        .x_key_col(x_key_col),
        .x_key_clu(x_key_clu),
        .x_samekey1_row(x_samekey1_row),
        .x_samekey1_col(x_samekey1_col),
        .x_samekey1_clu(x_samekey1_clu),
        .x_last(x_last),
        .x_mem(x_mem),
        .x_row(x_row),
        .x_col(x_col),
        .x_count(x_count),
        .x_first(x_first),
        .x_last_bit(x_last_bit),
        .x_runs(x_runs),
        .x_fold(x_fold),
        .x_pol(x_pol),
        .x_elem(x_elem),
        .x_bits(x_bits),
        .x_drain_way(x_drain_way),
        .x_drain_clear(x_drain_clear)
    );

    // stages M, C and W
    fbd_table #(
        .WAYS(WAYS),
        .TABLE(0)
    ) u_row_table (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .clear_busy(clear_busy),
        .clear_set(clear_set),
        .rd_en(rd_en_row),
        .rd_set(rd_set_row),
        .rd_same1(rd_same1_row),
        .rd_same2(rd_same2_row),
        .rd_same3(rd_same3_row),
        .x_rec(x_rec),
        .x_drain(x_drain_row),
        .x_set(x_set_row),
        .x_key(x_key_row),
        .x_samekey1(x_samekey1_row),
        .x_fold(x_fold),
        .x_pol(x_pol),
        .x_elem(x_elem),
        .x_bits(x_bits),
        .x_drain_way(x_drain_way),
        .x_drain_clear(x_drain_clear),
        .threshold(threshold_row),
        .decoder_bits(decoder_bits),
        .aggressor(aggressor),
        .c_rec(c_rec_row),
        .c_stored(c_stored_row),
        .c_drain(c_drain_row),
        .c_hit_valid(c_hit_valid_row),
        .c_class(c_class_row),
        .c_entry(c_entry_row),
        .c_way(c_way_row)
    );

    fbd_table #(
        .WAYS(WAYS),
        .TABLE(1)
    ) u_col_table (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .clear_busy(clear_busy),
        .clear_set(clear_set),
        .rd_en(rd_en_col),
        .rd_set(rd_set_col),
        .rd_same1(rd_same1_col),
        .rd_same2(rd_same2_col),
        .rd_same3(rd_same3_col),
        .x_rec(x_rec),
        .x_drain(x_drain_col),
        .x_set(x_set_col),
        .x_key(x_key_col),
        .x_samekey1(x_samekey1_col),
        .x_fold(x_fold),
        .x_pol(x_pol),
        .x_elem(x_elem),
        .x_bits(x_bits),
        .x_drain_way(x_drain_way),
        .x_drain_clear(x_drain_clear),
        .threshold(threshold_col),
        .decoder_bits(decoder_bits),
        .aggressor(aggressor),
        .c_rec(c_rec_col),
        .c_stored(c_stored_col),
        .c_drain(c_drain_col),
        .c_hit_valid(c_hit_valid_col),
        .c_class(c_class_col),
        .c_entry(c_entry_col),
        .c_way(c_way_col)
    );

    fbd_table #(
        .WAYS(WAYS),
        .TABLE(2)
    ) u_clu_table (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .clear_busy(clear_busy),
        .clear_set(clear_set),
        .rd_en(rd_en_clu),
        .rd_set(rd_set_clu),
        .rd_same1(rd_same1_clu),
        .rd_same2(rd_same2_clu),
        .rd_same3(rd_same3_clu),
        .x_rec(x_rec),
        .x_drain(x_drain_clu),
        .x_set(x_set_clu),
        .x_key(x_key_clu),
        .x_samekey1(x_samekey1_clu),
        .x_fold(x_fold),
        .x_pol(x_pol),
        .x_elem(x_elem),
        .x_bits(x_bits),
        .x_drain_way(x_drain_way),
        .x_drain_clear(x_drain_clear),
        .threshold(threshold_clu),
        .decoder_bits(decoder_bits),
        .aggressor(aggressor),
        .c_rec(c_rec_clu),
        .c_stored(c_stored_clu),
        .c_drain(c_drain_clu),
        .c_hit_valid(c_hit_valid_clu),
        .c_class(c_class_clu),
        .c_entry(c_entry_clu),
        .c_way(c_way_clu)
    );

    // stage F and drain sequencer
    wire        f_valid;
    wire        f_last;
    wire [63:0] f_data;
    wire        f_record;
    wire        f_drain;
    wire [2:0]  f_overflow;

    fbd_format #(
        .WAYS(WAYS)
    ) u_format (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .drain_start(drain_start),
        .drain_start_clear(drain_start_clear),
        .drain_start_tables(drain_start_tables),
        .drain_take(drain_take),
        .x_valid(x_valid),
        .x_last(x_last),
        .x_mem(x_mem),
        .x_row(x_row),
        .x_col(x_col),
        .x_count(x_count),
        .x_first(x_first),
        .x_last_bit(x_last_bit),
        .x_runs(x_runs),
        .c_rec_row(c_rec_row),
        .c_stored_row(c_stored_row),
        .c_drain_row(c_drain_row),
        .c_hit_valid_row(c_hit_valid_row),
        .c_class_row(c_class_row),
        .c_entry_row(c_entry_row),
        .c_way_row(c_way_row),
        .c_rec_col(c_rec_col),
        .c_stored_col(c_stored_col),
        .c_drain_col(c_drain_col),
        .c_hit_valid_col(c_hit_valid_col),
        .c_class_col(c_class_col),
        .c_entry_col(c_entry_col),
        .c_way_col(c_way_col),
        .c_rec_clu(c_rec_clu),
        .c_stored_clu(c_stored_clu),
        .c_drain_clu(c_drain_clu),
        .c_hit_valid_clu(c_hit_valid_clu),
        .c_class_clu(c_class_clu),
        .c_entry_clu(c_entry_clu),
        .c_way_clu(c_way_clu),
        .drain_req(drain_req),
        .drain_table(drain_table),
        .drain_set(drain_set),
        .drain_way(drain_way),
        .drain_clear(drain_clear),
        .drain_tables(drain_tables),
        .drain_busy(drain_busy),
        .drain_done(drain_done),
        .f_valid(f_valid),
        .f_last(f_last),
        .f_data(f_data),
        .f_record(f_record),
        .f_drain(f_drain),
        .f_overflow(f_overflow)
    );

    // O port flops, data held while no event is sent
    wire o_enable = f_valid | rst;
    wire o_clock;

    fbd_clock_gate u_o_gate (
        .clk(clk),
        .en(o_enable),
        .scan_en(scan_en),
        .gclk(o_clock)
    );

    reg o_valid;

    always @(posedge clk) begin
        if (rst)
            o_valid <= 1'b0;
        else
            o_valid <= f_valid;
    end

    // the synchronized reset clears o_valid only some edges after rst_n falls, so the pin itself holds
    // m_axis_tvalid low while it is low
    assign m_axis_tvalid = o_valid & rst_n;

    always @(posedge o_clock) begin
        if (rst) begin
            m_axis_tdata <= 64'd0;
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tdata <= f_data;
            m_axis_tlast <= f_last;
        end
    end

    // register port
    wire        xreq;
    wire [15:0] addr_hold;
    wire        we_hold;
    wire [31:0] wdata_hold;
    wire        ack;
    wire [31:0] rdata_hold;

    fbd_regs u_regs (
        .clk(clk),
        .rst(rst),
        .xreq(xreq),
        .addr_hold(addr_hold),
        .we_hold(we_hold),
        .wdata_hold(wdata_hold),
        .clear_busy(clear_busy),
        .drain_busy(drain_busy),
        .drain_done(drain_done),
        .drain_clear(drain_clear),
        .drain_tables(drain_tables),
        .record_entering(i1_valid & i1_nonzero),
        .count_record(f_record),
        .count_drain(f_drain),
        .count_overflow(f_overflow),
        .ack(ack),
        .rdata_hold(rdata_hold),
        .threshold_row(threshold_row),
        .threshold_col(threshold_col),
        .threshold_clu(threshold_clu),
        .decoder_bits(decoder_bits),
        .aggressor(aggressor),
        .seed_row(seed_row),
        .seed_col(seed_col),
        .seed_clu(seed_clu),
        .drain_start(drain_start),
        .drain_start_clear(drain_start_clear),
        .drain_start_tables(drain_start_tables)
    );

    fbd_cfg_port u_cfg_port (
        .cfg_clk(cfg_clk),
        .cfg_rst(cfg_rst),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .ack(ack),
        .rdata_hold(rdata_hold),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .xreq(xreq),
        .addr_hold(addr_hold),
        .we_hold(we_hold),
        .wdata_hold(wdata_hold)
    );

endmodule
