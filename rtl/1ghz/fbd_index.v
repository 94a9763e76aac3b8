`timescale 1ns/1ps

module fbd_index (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        i1_valid,
    input  wire        i1_last,
    input  wire        i1_nonzero,
    input  wire [7:0]  i1_mem,
    input  wire [11:0] i1_row,
    input  wire [7:0]  i1_col,
    input  wire [2:0]  i1_elem,
    input  wire        i1_pol,
    input  wire [47:0] i1_group_count,
    input  wire [35:0] i1_group_runs,
    input  wire [11:0] i1_group_any,
    input  wire [47:0] i1_group_first,
    input  wire [47:0] i1_group_last,
    input  wire [15:0] i1_fold,
    input  wire [23:0] seed_row,
    input  wire [23:0] seed_col,
    input  wire [23:0] seed_clu,
    input  wire        drain_req,
    input  wire [1:0]  drain_table,
    input  wire [6:0]  drain_set,
    input  wire [1:0]  drain_way,
    input  wire        drain_clear,
    output wire        drain_take,
    output wire        rd_en_row,
    output wire        rd_en_col,
    output wire        rd_en_clu,
    output wire [6:0]  rd_set_row,
    output wire [6:0]  rd_set_col,
    output wire [6:0]  rd_set_clu,
    output wire        rd_same1_row,
    output wire        rd_same2_row,
    output wire        rd_same3_row,
    output wire        rd_same1_col,
    output wire        rd_same2_col,
    output wire        rd_same3_col,
    output wire        rd_same1_clu,
    output wire        rd_same2_clu,
    output wire        rd_same3_clu,
    output reg         x_valid,
    output reg         x_rec,
    output reg         x_drain_row,
    output reg         x_drain_col,
    output reg         x_drain_clu,
    output reg  [6:0]  x_set_row,
    output reg  [6:0]  x_set_col,
    output reg  [6:0]  x_set_clu,
    output wire [19:0] x_key_row,
    output wire [19:0] x_key_col,
    output wire [19:0] x_key_clu,
    output reg         x_samekey1_row,
    output reg         x_samekey1_col,
    output reg         x_samekey1_clu,
    output reg         x_last,
    output reg  [7:0]  x_mem,
    output reg  [11:0] x_row,
    output reg  [7:0]  x_col,
    output reg  [7:0]  x_count,
    output reg  [7:0]  x_first,
    output reg  [7:0]  x_last_bit,
    output reg  [3:0]  x_runs,
    output reg  [15:0] x_fold,
    output reg         x_pol,
    output reg  [2:0]  x_elem,
    output reg  [5:0]  x_bits,
    output reg  [1:0]  x_drain_way,
    output reg         x_drain_clear
);

    // reset copy of the unit
    reg reset_copy;

    (* keep *)
    always @(posedge clk) begin
        reset_copy <= rst;
    end

    function [6:0] hashed_set;
        input [19:0] key;
        input [23:0] seed;
        reg   [19:0] mixed;
        reg   [19:0] turned1;
        reg   [19:0] turned2;
        reg   [19:0] turned4;
        reg   [19:0] turned8;
        begin
            mixed = key ^ seed[19:0];
            turned1 = seed[20] ? {mixed[18:0], mixed[19]} : mixed;
            turned2 = seed[21] ? {turned1[17:0], turned1[19:18]} : turned1;
            turned4 = seed[22] ? {turned2[15:0], turned2[19:16]} : turned2;
            turned8 = seed[23] ? {turned4[11:0], turned4[19:12]} : turned4;
            hashed_set = turned8[6:0] ^ turned8[13:7] ^ {1'b0, turned8[19:14]};
        end
    endfunction

    genvar i;
    integer index;

    // keys of the record in I1
    wire [19:0] key_row = {i1_mem, i1_row};
    wire [19:0] key_col = {4'b0000, i1_mem, i1_col};
    wire [19:0] key_clu = {i1_mem, i1_row[11:4], i1_col[7:4]};

    // slot loaded into K at the coming edge
    wire record = i1_valid & i1_nonzero;

    assign drain_take = drain_req & ~i1_valid;

    wire take_row = drain_take & (drain_table == 2'd0);
    wire take_col = drain_take & (drain_table == 2'd1);
    wire take_clu = drain_take & (drain_table == 2'd2);

    wire [6:0] set_row = i1_valid ? hashed_set(key_row, seed_row) : drain_set;
    wire [6:0] set_col = i1_valid ? hashed_set(key_col, seed_col) : drain_set;
    wire [6:0] set_clu = i1_valid ? hashed_set(key_clu, seed_clu) : drain_set;

    // count and runs as trees of pairwise sums of the twelve group sums
    wire [29:0] count_level1;
    wire [23:0] runs_level1;

    generate
        for (i = 0; i < 6; i = i + 1) begin : level1
            assign count_level1[5*i +: 5] = {1'b0, i1_group_count[8*i +: 4]} + {1'b0, i1_group_count[8*i+4 +: 4]};
            assign runs_level1[4*i +: 4] = {1'b0, i1_group_runs[6*i +: 3]} + {1'b0, i1_group_runs[6*i+3 +: 3]};
        end
    endgenerate

    wire [17:0] count_level2;
    wire [14:0] runs_level2;

    generate
        for (i = 0; i < 3; i = i + 1) begin : level2
            assign count_level2[6*i +: 6] = {1'b0, count_level1[10*i +: 5]} + {1'b0, count_level1[10*i+5 +: 5]};
            assign runs_level2[5*i +: 5] = {1'b0, runs_level1[8*i +: 4]} + {1'b0, runs_level1[8*i+4 +: 4]};
        end
    endgenerate

    wire [6:0] count_level3 = {1'b0, count_level2[5:0]} + {1'b0, count_level2[11:6]};
    wire [5:0] runs_level3 = {1'b0, runs_level2[4:0]} + {1'b0, runs_level2[9:5]};

    wire [7:0] count = {1'b0, count_level3} + {2'b00, count_level2[17:12]};
    wire [6:0] run_total = {1'b0, runs_level3} + {2'b00, runs_level2[14:10]};

    // first and last failing bit from the lowest and highest group with a one
    wire [11:0] first_group;
    wire [11:0] last_group;
    wire [95:0] first_position;
    wire [95:0] last_position;

    generate
        for (i = 0; i < 12; i = i + 1) begin : group
            localparam [11:0] BELOW = (12'd1 << i) - 12'd1;
            localparam [11:0] ABOVE = ~BELOW & ~(12'd1 << i);
            localparam [7:0] BASE = 12 * i;

            assign first_group[i] = i1_group_any[i] & ~(|(i1_group_any & BELOW));
            assign last_group[i] = i1_group_any[i] & ~(|(i1_group_any & ABOVE));
            assign first_position[8*i +: 8] = BASE + {4'd0, i1_group_first[4*i +: 4]};
            assign last_position[8*i +: 8] = BASE + {4'd0, i1_group_last[4*i +: 4]};
        end
    endgenerate

    reg [7:0] first;
    reg [7:0] last_bit;

    always @* begin
        first = 8'd0;
        last_bit = 8'd0;
        for (index = 0; index < 12; index = index + 1) begin
            first = first | ({8{first_group[index]}} & first_position[8*index +: 8]);
            last_bit = last_bit | ({8{last_group[index]}} & last_position[8*index +: 8]);
        end
    end

    // K valid bits
    reg k_valid;
    reg k_rec;
    reg k_drain_row;
    reg k_drain_col;
    reg k_drain_clu;

    always @(posedge clk) begin
        if (reset_copy) begin
            k_valid <= 1'b0;
            k_rec <= 1'b0;
            k_drain_row <= 1'b0;
            k_drain_col <= 1'b0;
            k_drain_clu <= 1'b0;
        end else begin
            k_valid <= i1_valid;
            k_rec <= record;
            k_drain_row <= take_row;
            k_drain_col <= take_col;
            k_drain_clu <= take_clu;
        end
    end

    // K register, shared by records and drain slots
    reg [6:0]  k_set_row;
    reg [6:0]  k_set_col;
    reg [6:0]  k_set_clu;
    reg [1:0]  k_drain_way;
    reg        k_drain_clear;
    reg        k_last;
    reg [7:0]  k_mem;
    reg [11:0] k_row;
    reg [7:0]  k_col;
    reg [7:0]  k_count;
    reg [7:0]  k_first;
    reg [7:0]  k_last_bit;
    reg [3:0]  k_runs;
    reg [15:0] k_fold;
    reg        k_pol;
    reg [2:0]  k_elem;
    reg [5:0]  k_bits;

    wire key_enable = i1_valid | drain_take | reset_copy;
    wire key_clock;

    fbd_clock_gate u_key_gate (
        .clk(clk),
        .en(key_enable),
        .scan_en(scan_en),
        .gclk(key_clock)
    );

    always @(posedge key_clock) begin
        if (reset_copy) begin
            k_set_row <= 7'd0;
            k_set_col <= 7'd0;
            k_set_clu <= 7'd0;
            k_drain_way <= 2'd0;
            k_drain_clear <= 1'b0;
            k_last <= 1'b0;
            k_mem <= 8'd0;
            k_row <= 12'd0;
            k_col <= 8'd0;
            k_count <= 8'd0;
            k_first <= 8'd0;
            k_last_bit <= 8'd0;
            k_runs <= 4'd0;
            k_fold <= 16'd0;
            k_pol <= 1'b0;
            k_elem <= 3'd0;
            k_bits <= 6'd0;
        end else begin
            k_set_row <= set_row;
            k_set_col <= set_col;
            k_set_clu <= set_clu;
            k_drain_way <= drain_way;
            k_drain_clear <= drain_clear;
            k_last <= i1_last;
            k_mem <= i1_mem;
            k_row <= i1_row;
            k_col <= i1_col;
            k_count <= count;
            k_first <= first;
            k_last_bit <= last_bit;
            k_runs <= (|run_total[6:4]) ? 4'd15 : run_total[3:0];
            k_fold <= i1_fold;
            k_pol <= i1_pol;
            k_elem <= i1_elem;
            k_bits <= (|count[7:6]) ? 6'd63 : count[5:0];
        end
    end

    // keys of the slot in K and of the slot in X
    wire [19:0] k_key_row = {k_mem, k_row};
    wire [19:0] k_key_col = {4'b0000, k_mem, k_col};
    wire [19:0] k_key_clu = {k_mem, k_row[11:4], k_col[7:4]};

    assign x_key_row = {x_mem, x_row};
    assign x_key_col = {4'b0000, x_mem, x_col};
    assign x_key_clu = {x_mem, x_row[11:4], x_col[7:4]};

    // the SRAMs read the set of the slot in K as it enters X
    assign rd_en_row = k_rec | k_drain_row;
    assign rd_en_col = k_rec | k_drain_col;
    assign rd_en_clu = k_rec | k_drain_clu;

    assign rd_set_row = k_set_row;
    assign rd_set_col = k_set_col;
    assign rd_set_clu = k_set_clu;

    // set history of the slots two and three ahead
    wire x_busy_row = x_rec | x_drain_row;
    wire x_busy_col = x_rec | x_drain_col;
    wire x_busy_clu = x_rec | x_drain_clu;

    reg       ahead2_busy_row;
    reg       ahead2_busy_col;
    reg       ahead2_busy_clu;
    reg       ahead3_busy_row;
    reg       ahead3_busy_col;
    reg       ahead3_busy_clu;
    reg [6:0] ahead2_set_row;
    reg [6:0] ahead2_set_col;
    reg [6:0] ahead2_set_clu;
    reg [6:0] ahead3_set_row;
    reg [6:0] ahead3_set_col;
    reg [6:0] ahead3_set_clu;

    always @(posedge clk) begin
        if (reset_copy) begin
            ahead2_busy_row <= 1'b0;
            ahead2_busy_col <= 1'b0;
            ahead2_busy_clu <= 1'b0;
            ahead3_busy_row <= 1'b0;
            ahead3_busy_col <= 1'b0;
            ahead3_busy_clu <= 1'b0;
        end else begin
            ahead2_busy_row <= x_busy_row;
            ahead2_busy_col <= x_busy_col;
            ahead2_busy_clu <= x_busy_clu;
            ahead3_busy_row <= ahead2_busy_row;
            ahead3_busy_col <= ahead2_busy_col;
            ahead3_busy_clu <= ahead2_busy_clu;
        end
    end

    wire ahead2_enable = x_rec | x_drain_row | x_drain_col | x_drain_clu | reset_copy;
    wire ahead3_enable = ahead2_busy_row | ahead2_busy_col | ahead2_busy_clu | reset_copy;
    wire ahead2_clock;
    wire ahead3_clock;

    fbd_clock_gate u_ahead2_gate (
        .clk(clk),
        .en(ahead2_enable),
        .scan_en(scan_en),
        .gclk(ahead2_clock)
    );

    fbd_clock_gate u_ahead3_gate (
        .clk(clk),
        .en(ahead3_enable),
        .scan_en(scan_en),
        .gclk(ahead3_clock)
    );

    always @(posedge ahead2_clock) begin
        if (reset_copy) begin
            ahead2_set_row <= 7'd0;
            ahead2_set_col <= 7'd0;
            ahead2_set_clu <= 7'd0;
        end else begin
            ahead2_set_row <= x_set_row;
            ahead2_set_col <= x_set_col;
            ahead2_set_clu <= x_set_clu;
        end
    end

    always @(posedge ahead3_clock) begin
        if (reset_copy) begin
            ahead3_set_row <= 7'd0;
            ahead3_set_col <= 7'd0;
            ahead3_set_clu <= 7'd0;
        end else begin
            ahead3_set_row <= ahead2_set_row;
            ahead3_set_col <= ahead2_set_col;
            ahead3_set_clu <= ahead2_set_clu;
        end
    end

    // set hazards of the read, registered per way in each table
    assign rd_same1_row = rd_en_row & x_busy_row & (x_set_row == k_set_row);
    assign rd_same2_row = rd_en_row & ahead2_busy_row & (ahead2_set_row == k_set_row);
    assign rd_same3_row = rd_en_row & ahead3_busy_row & (ahead3_set_row == k_set_row);
    assign rd_same1_col = rd_en_col & x_busy_col & (x_set_col == k_set_col);
    assign rd_same2_col = rd_en_col & ahead2_busy_col & (ahead2_set_col == k_set_col);
    assign rd_same3_col = rd_en_col & ahead3_busy_col & (ahead3_set_col == k_set_col);
    assign rd_same1_clu = rd_en_clu & x_busy_clu & (x_set_clu == k_set_clu);
    assign rd_same2_clu = rd_en_clu & ahead2_busy_clu & (ahead2_set_clu == k_set_clu);
    assign rd_same3_clu = rd_en_clu & ahead3_busy_clu & (ahead3_set_clu == k_set_clu);

    // key hazard against the slot one ahead
    wire follows = k_rec & x_rec;

    always @(posedge clk) begin
        if (reset_copy) begin
            x_samekey1_row <= 1'b0;
            x_samekey1_col <= 1'b0;
            x_samekey1_clu <= 1'b0;
        end else begin
            x_samekey1_row <= follows & rd_same1_row & (x_key_row == k_key_row);
            x_samekey1_col <= follows & rd_same1_col & (x_key_col == k_key_col);
            x_samekey1_clu <= follows & rd_same1_clu & (x_key_clu == k_key_clu);
        end
    end

    // X valid bits
    always @(posedge clk) begin
        if (reset_copy) begin
            x_valid <= 1'b0;
            x_rec <= 1'b0;
            x_drain_row <= 1'b0;
            x_drain_col <= 1'b0;
            x_drain_clu <= 1'b0;
        end else begin
            x_valid <= k_valid;
            x_rec <= k_rec;
            x_drain_row <= k_drain_row;
            x_drain_col <= k_drain_col;
            x_drain_clu <= k_drain_clu;
        end
    end

    // X register, shared by records and drain slots
    wire slot_enable = k_valid | k_drain_row | k_drain_col | k_drain_clu | reset_copy;
    wire slot_clock;

    fbd_clock_gate u_slot_gate (
        .clk(clk),
        .en(slot_enable),
        .scan_en(scan_en),
        .gclk(slot_clock)
    );

    always @(posedge slot_clock) begin
        if (reset_copy) begin
            x_set_row <= 7'd0;
            x_set_col <= 7'd0;
            x_set_clu <= 7'd0;
            x_drain_way <= 2'd0;
            x_drain_clear <= 1'b0;
            x_last <= 1'b0;
            x_mem <= 8'd0;
            x_row <= 12'd0;
            x_col <= 8'd0;
            x_count <= 8'd0;
            x_first <= 8'd0;
            x_last_bit <= 8'd0;
            x_runs <= 4'd0;
            x_fold <= 16'd0;
            x_pol <= 1'b0;
            x_elem <= 3'd0;
            x_bits <= 6'd0;
        end else begin
            x_set_row <= k_set_row;
            x_set_col <= k_set_col;
            x_set_clu <= k_set_clu;
            x_drain_way <= k_drain_way;
            x_drain_clear <= k_drain_clear;
            x_last <= k_last;
            x_mem <= k_mem;
            x_row <= k_row;
            x_col <= k_col;
            x_count <= k_count;
            x_first <= k_first;
            x_last_bit <= k_last_bit;
            x_runs <= k_runs;
            x_fold <= k_fold;
            x_pol <= k_pol;
            x_elem <= k_elem;
            x_bits <= k_bits;
        end
    end

endmodule
