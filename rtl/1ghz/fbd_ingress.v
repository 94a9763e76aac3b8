`timescale 1ns/1ps

module fbd_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         i0_valid,
    input  wire         i0_last,
    input  wire [175:0] i0_data,
    output reg          i1_valid,
    output reg          i1_last,
    output reg          i1_nonzero,
    output reg  [7:0]   i1_mem,
    output reg  [11:0]  i1_row,
    output reg  [7:0]   i1_col,
    output reg  [2:0]   i1_elem,
    output reg          i1_pol,
    output reg  [47:0]  i1_group_count,
    output reg  [35:0]  i1_group_runs,
    output reg  [11:0]  i1_group_any,
    output reg  [47:0]  i1_group_first,
    output reg  [47:0]  i1_group_last,
    output reg  [15:0]  i1_fold
);

    // reset copy of the unit
    reg reset_copy;

    (* keep *)
    always @(posedge clk) begin
        reset_copy <= rst;
    end

    wire [143:0] vector = i0_data[143:0];

    // a run starts at every one whose lower neighbour is zero
    wire [143:0] starts = vector & ~{vector[142:0], 1'b0};

    genvar i;

    // full adders on groups of three bits
    wire [95:0] ones_level1;
    wire [95:0] starts_level1;

    generate
        for (i = 0; i < 48; i = i + 1) begin : level1
            assign ones_level1[2*i +: 2] = {1'b0, vector[3*i]} + {1'b0, vector[3*i+1]} + {1'b0, vector[3*i+2]};
            assign starts_level1[2*i +: 2] = {1'b0, starts[3*i]} + {1'b0, starts[3*i+1]} + {1'b0, starts[3*i+2]};
        end
    endgenerate

    // balanced sums of pairs
    wire [71:0] ones_level2;
    wire [71:0] starts_level2;

    generate
        for (i = 0; i < 24; i = i + 1) begin : level2
            assign ones_level2[3*i +: 3] = {1'b0, ones_level1[4*i +: 2]} + {1'b0, ones_level1[4*i+2 +: 2]};
            assign starts_level2[3*i +: 3] = {1'b0, starts_level1[4*i +: 2]} + {1'b0, starts_level1[4*i+2 +: 2]};
        end
    endgenerate

    // sums of twelve 12-bit groups, added up in stage K
    wire [47:0] ones_level3;
    wire [35:0] starts_level3;

    // a group holds at most six run starts, so three bits are enough
    generate
        for (i = 0; i < 12; i = i + 1) begin : level3
            assign ones_level3[4*i +: 4] = {1'b0, ones_level2[6*i +: 3]} + {1'b0, ones_level2[6*i+3 +: 3]};
            assign starts_level3[3*i +: 3] = starts_level2[6*i +: 3] + starts_level2[6*i+3 +: 3];
        end
    endgenerate

    // lowest and highest one of each group
    function [3:0] lowest_one;
        input [11:0] bits;
        integer index;
        begin
            lowest_one = 4'd0;
            for (index = 11; index >= 0; index = index - 1)
                if (bits[index])
                    lowest_one = index[3:0];
        end
    endfunction

    function [3:0] highest_one;
        input [11:0] bits;
        integer index;
        begin
            highest_one = 4'd0;
            for (index = 0; index < 12; index = index + 1)
                if (bits[index])
                    highest_one = index[3:0];
        end
    endfunction

    wire [11:0] group_any;
    wire [47:0] group_first;
    wire [47:0] group_last;

    generate
        for (i = 0; i < 12; i = i + 1) begin : group
            wire [11:0] bits = vector[12*i +: 12];

            assign group_any[i] = |bits;
            assign group_first[4*i +: 4] = lowest_one(bits);
            assign group_last[4*i +: 4] = highest_one(bits);
        end
    endgenerate

    // folded position mask
    wire [15:0] fold;

    generate
        for (i = 0; i < 16; i = i + 1) begin : fold_bit
            assign fold[i] = |vector[9*i +: 9];
        end
    endgenerate

    // I1 register
    wire i1_enable = i0_valid | reset_copy;
    wire i1_clock;

    fbd_clock_gate u_i1_gate (
        .clk(clk),
        .en(i1_enable),
        .scan_en(scan_en),
        .gclk(i1_clock)
    );

    always @(posedge clk) begin
        if (reset_copy)
            i1_valid <= 1'b0;
        else
            i1_valid <= i0_valid;
    end

    always @(posedge i1_clock) begin
        if (reset_copy) begin
            i1_last <= 1'b0;
            i1_nonzero <= 1'b0;
            i1_mem <= 8'd0;
            i1_row <= 12'd0;
            i1_col <= 8'd0;
            i1_elem <= 3'd0;
            i1_pol <= 1'b0;
            i1_group_count <= 48'd0;
            i1_group_runs <= 36'd0;
            i1_group_any <= 12'd0;
            i1_group_first <= 48'd0;
            i1_group_last <= 48'd0;
            i1_fold <= 16'd0;
        end else begin
            i1_last <= i0_last;
            i1_nonzero <= |vector;
            i1_mem <= i0_data[151:144];
            i1_row <= i0_data[163:152];
            i1_col <= i0_data[171:164];
            i1_elem <= i0_data[174:172];
            i1_pol <= i0_data[175];
            i1_group_count <= ones_level3;
            i1_group_runs <= starts_level3;
            i1_group_any <= group_any;
            i1_group_first <= group_first;
            i1_group_last <= group_last;
            i1_fold <= fold;
        end
    end

endmodule
