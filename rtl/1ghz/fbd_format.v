`timescale 1ns/1ps

module fbd_format #(
    parameter WAYS = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        drain_start,
    input  wire        drain_start_clear,
    input  wire [2:0]  drain_start_tables,
    input  wire        drain_take,
    input  wire        x_valid,
    input  wire        x_last,
    input  wire [7:0]  x_mem,
    input  wire [11:0] x_row,
    input  wire [7:0]  x_col,
    input  wire [7:0]  x_count,
    input  wire [7:0]  x_first,
    input  wire [7:0]  x_last_bit,
    input  wire [3:0]  x_runs,
    input  wire        c_rec_row,
    input  wire        c_stored_row,
    input  wire        c_drain_row,
    input  wire        c_hit_valid_row,
    input  wire [2:0]  c_class_row,
    input  wire [63:0] c_entry_row,
    input  wire [1:0]  c_way_row,
    input  wire        c_rec_col,
    input  wire        c_stored_col,
    input  wire        c_drain_col,
    input  wire        c_hit_valid_col,
    input  wire [2:0]  c_class_col,
    input  wire [63:0] c_entry_col,
    input  wire [1:0]  c_way_col,
    input  wire        c_rec_clu,
    input  wire        c_stored_clu,
    input  wire        c_drain_clu,
    input  wire        c_hit_valid_clu,
    input  wire [2:0]  c_class_clu,
    input  wire [63:0] c_entry_clu,
    input  wire [1:0]  c_way_clu,
    output wire        drain_req,
    output reg  [1:0]  drain_table,
    output reg  [6:0]  drain_set,
    output reg  [1:0]  drain_way,
    output reg         drain_clear,
    output reg  [2:0]  drain_tables,
    output reg         drain_busy,
    output wire        drain_done,
    output reg         f_valid,
    output reg         f_last,
    output reg  [63:0] f_data,
    output reg         f_record,
    output reg         f_drain,
    output reg  [2:0]  f_overflow
);

    localparam integer LAST = WAYS - 1;
    localparam [1:0] LAST_WAY = LAST[1:0];

    // reset copy of the unit
    reg reset_copy;

    (* keep *)
    always @(posedge clk) begin
        reset_copy <= rst;
    end

    // drain sequencer
    reg drain_last;

    wire later_col = drain_tables[1] & (drain_table == 2'd0);
    wire last_set_done = (drain_way == LAST_WAY) & (drain_set == 7'd127);
    wire [1:0] first_table = drain_start_tables[0] ? 2'd0 : (drain_start_tables[1] ? 2'd1 : 2'd2);

    // slot that follows the one taken now
    wire [1:0] next_table = last_set_done ? (later_col ? 2'd1 : 2'd2) : drain_table;
    wire [6:0] next_set = (drain_way == LAST_WAY) ? drain_set + 7'd1 : drain_set;
    wire [1:0] next_way = (drain_way == LAST_WAY) ? 2'd0 : drain_way + 2'd1;
    wire next_later_col = drain_tables[1] & (next_table == 2'd0);
    wire next_later_clu = drain_tables[2] & (next_table != 2'd2);
    wire next_last = (next_way == LAST_WAY) & (next_set == 7'd127) & ~next_later_col & ~next_later_clu;

    // the last slot is flagged one slot ahead, so the seed switch is decided from registers
    assign drain_req = drain_busy;
    assign drain_done = drain_take & drain_last;

    always @(posedge clk) begin
        if (reset_copy) begin
            drain_busy <= 1'b0;
            drain_last <= 1'b0;
            drain_table <= 2'd0;
            drain_set <= 7'd0;
            drain_way <= 2'd0;
            drain_clear <= 1'b0;
            drain_tables <= 3'd0;
        end else if (drain_start) begin
            drain_busy <= 1'b1;
            drain_last <= 1'b0;
            drain_table <= first_table;
            drain_set <= 7'd0;
            drain_way <= 2'd0;
            drain_clear <= drain_start_clear;
            drain_tables <= drain_start_tables;
        end else if (drain_take) begin
            if (drain_done)
                drain_busy <= 1'b0;
            drain_last <= next_last;
            drain_table <= next_table;
            drain_set <= next_set;
            drain_way <= next_way;
        end
    end

    // M summary
    reg        m_valid;
    reg        m_last;
    reg [7:0]  m_mem;
    reg [11:0] m_row;
    reg [7:0]  m_col;
    reg [7:0]  m_count;
    reg [7:0]  m_first;
    reg [7:0]  m_last_bit;
    reg [3:0]  m_runs;

    wire m_enable = x_valid | reset_copy;
    wire m_clock;

    fbd_clock_gate u_m_gate (
        .clk(clk),
        .en(m_enable),
        .scan_en(scan_en),
        .gclk(m_clock)
    );

    always @(posedge clk) begin
        if (reset_copy)
            m_valid <= 1'b0;
        else
            m_valid <= x_valid;
    end

    always @(posedge m_clock) begin
        if (reset_copy) begin
            m_last <= 1'b0;
            m_mem <= 8'd0;
            m_row <= 12'd0;
            m_col <= 8'd0;
            m_count <= 8'd0;
            m_first <= 8'd0;
            m_last_bit <= 8'd0;
            m_runs <= 4'd0;
        end else begin
            m_last <= x_last;
            m_mem <= x_mem;
            m_row <= x_row;
            m_col <= x_col;
            m_count <= x_count;
            m_first <= x_first;
            m_last_bit <= x_last_bit;
            m_runs <= x_runs;
        end
    end

    // C summary
    reg        c_valid;
    reg        c_last;
    reg [7:0]  c_mem;
    reg [11:0] c_row;
    reg [7:0]  c_col;
    reg [7:0]  c_count;
    reg [7:0]  c_first;
    reg [7:0]  c_last_bit;
    reg [3:0]  c_runs;

    wire c_enable = m_valid | reset_copy;
    wire c_clock;

    fbd_clock_gate u_c_gate (
        .clk(clk),
        .en(c_enable),
        .scan_en(scan_en),
        .gclk(c_clock)
    );

    always @(posedge clk) begin
        if (reset_copy)
            c_valid <= 1'b0;
        else
            c_valid <= m_valid;
    end

    always @(posedge c_clock) begin
        if (reset_copy) begin
            c_last <= 1'b0;
            c_mem <= 8'd0;
            c_row <= 12'd0;
            c_col <= 8'd0;
            c_count <= 8'd0;
            c_first <= 8'd0;
            c_last_bit <= 8'd0;
            c_runs <= 4'd0;
        end else begin
            c_last <= m_last;
            c_mem <= m_mem;
            c_row <= m_row;
            c_col <= m_col;
            c_count <= m_count;
            c_first <= m_first;
            c_last_bit <= m_last_bit;
            c_runs <= m_runs;
        end
    end

    // record class from the tables that stored the record, cell classes being 1 to 3
    wire decoder_any = (c_stored_row & (c_class_row == 3'd7)) | (c_stored_col & (c_class_col == 3'd7)) | (c_stored_clu & (c_class_clu == 3'd7));
    wire row_fault = c_stored_row & (c_class_row == 3'd4);
    wire col_fault = c_stored_col & (c_class_col == 3'd5);
    wire clu_fault = c_stored_clu & (c_class_clu == 3'd6);
    wire row_cell = c_stored_row & ~c_class_row[2] & (|c_class_row[1:0]);
    wire col_cell = c_stored_col & ~c_class_col[2] & (|c_class_col[1:0]);
    wire clu_cell = c_stored_clu & ~c_class_clu[2] & (|c_class_clu[1:0]);

    reg [2:0] record_class;

    always @* begin
        if (decoder_any)
            record_class = 3'd7;
        else if (row_fault)
            record_class = 3'd4;
        else if (col_fault)
            record_class = 3'd5;
        else if (clu_fault)
            record_class = 3'd6;
        else if (row_cell)
            record_class = c_class_row;
        else if (col_cell)
            record_class = c_class_col;
        else if (clu_cell)
            record_class = c_class_clu;
        else
            record_class = 3'd0;
    end

    wire [63:0] record_word = {2'b00, record_class, c_stored_row, c_stored_col, c_stored_clu, c_mem, c_row, c_col, c_count, c_first, c_last_bit, c_runs};

    // drained entry of the table in C
    wire drained_row = c_drain_row & c_hit_valid_row;
    wire drained_col = c_drain_col & c_hit_valid_col;
    wire drained_clu = c_drain_clu & c_hit_valid_clu;
    wire drained = drained_row | drained_col | drained_clu;

    wire [63:0] entry = ({64{c_drain_row}} & c_entry_row) | ({64{c_drain_col}} & c_entry_col) | ({64{c_drain_clu}} & c_entry_clu);
    wire [2:0]  entry_class = ({3{c_drain_row}} & c_class_row) | ({3{c_drain_col}} & c_class_col) | ({3{c_drain_clu}} & c_class_clu);
    wire [1:0]  entry_way = ({2{c_drain_row}} & c_way_row) | ({2{c_drain_col}} & c_way_col) | ({2{c_drain_clu}} & c_way_clu);
    wire [1:0]  entry_table = {c_drain_clu, c_drain_col};

    wire [63:0] drain_word = {2'b01, entry_table, entry_class, entry[62:43], entry[42:35], entry[34:19], entry[18:17], entry[16:9], 1'b0, entry_way};

    // F register
    wire f_next = c_valid | drained;
    wire f_enable = f_next | reset_copy;
    wire f_clock;

    fbd_clock_gate u_f_gate (
        .clk(clk),
        .en(f_enable),
        .scan_en(scan_en),
        .gclk(f_clock)
    );

    always @(posedge clk) begin
        if (reset_copy) begin
            f_valid <= 1'b0;
            f_record <= 1'b0;
            f_drain <= 1'b0;
            f_overflow <= 3'd0;
        end else begin
            f_valid <= f_next;
            f_record <= c_valid;
            f_drain <= drained;
            f_overflow <= {c_rec_clu & ~c_stored_clu, c_rec_col & ~c_stored_col, c_rec_row & ~c_stored_row};
        end
    end

    always @(posedge f_clock) begin
        if (reset_copy) begin
            f_last <= 1'b0;
            f_data <= 64'd0;
        end else begin
            f_last <= c_valid & c_last;
            f_data <= c_valid ? record_word : drain_word;
        end
    end

endmodule
