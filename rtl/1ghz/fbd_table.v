`timescale 1ns/1ps

module fbd_table #(
    parameter WAYS = 4,
    parameter TABLE = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        clear_busy,
    input  wire [6:0]  clear_set,
    input  wire        rd_en,
    input  wire [6:0]  rd_set,
    input  wire        rd_same1,
    input  wire        rd_same2,
    input  wire        rd_same3,
    input  wire        x_rec,
    input  wire        x_drain,
    input  wire [6:0]  x_set,
    input  wire [19:0] x_key,
    input  wire        x_samekey1,
    input  wire [15:0] x_fold,
    input  wire        x_pol,
    input  wire [2:0]  x_elem,
    input  wire [5:0]  x_bits,
    input  wire [1:0]  x_drain_way,
    input  wire        x_drain_clear,
    input  wire [7:0]  threshold,
    input  wire [5:0]  decoder_bits,
    input  wire [7:0]  aggressor,
    output reg         c_rec,
    output reg         c_stored,
    output reg         c_drain,
    output wire        c_hit_valid,
    output wire [2:0]  c_class,
    output reg  [63:0] c_entry,
    output reg  [1:0]  c_way
);

    // reset copy of the unit
    reg reset_copy;

    (* keep *)
    always @(posedge clk) begin
        reset_copy <= rst;
    end

    // M register
    reg            m_rec;
    reg            m_drain;
    reg            m_stored;
    reg            m_clear;
    reg [WAYS-1:0] m_write;
    reg [6:0]      m_set;
    reg [1:0]      m_way;
    reg            m_valid;
    reg [19:0]     m_tag;
    reg [7:0]      m_count;
    reg [15:0]     m_position;
    reg [1:0]      m_polarity;
    reg [7:0]      m_element;
    reg [5:0]      m_bits;

    // C register write port
    reg [WAYS-1:0] c_write;
    reg [6:0]      c_set;

    // W register
    reg [60:0]     w_body;

    // forward flags of the slot in X, one flop per way
    reg [WAYS-1:0] x_same1;
    reg [WAYS-1:0] x_same2;
    reg [WAYS-1:0] x_same3;

    // forwarded entries without the class field
    wire [59:0] m_body = {m_tag, m_count, m_position, m_polarity, m_element, m_bits};
    wire [60:0] c_body = {c_stored, c_entry[62:9], c_entry[5:0]};

    wire [63:0] write_word = c_entry & {64{c_stored}};

    // record masks
    wire [1:0] record_polarity = {x_pol, ~x_pol};
    wire [7:0] record_element = 8'd1 << x_elem;

    // key compares of the entries held in C and W, shared by all ways
    wire c_match = c_stored & (c_entry[62:43] == x_key);
    wire w_match = w_body[60] & (w_body[59:40] == x_key);

    // ways
    wire [WAYS-1:0]      hit;
    wire [WAYS-1:0]      empty;
    wire [WAYS-1:0]      drain_select;
    wire [61*WAYS-1:0]   way_body;
    wire [8*WAYS-1:0]    merged_count;
    wire [WAYS-1:0]      grows;
    wire [6*WAYS-1:0]    way_bits;

    // counts and bit maxima of the entries held in M, C and W, shared by all ways
    wire [7:0] m_raised = m_count + {7'd0, ~&m_count};
    wire [7:0] c_raised = c_entry[42:35] + {7'd0, ~&c_entry[42:35]};
    wire [7:0] w_raised = w_body[39:32] + {7'd0, ~&w_body[39:32]};
    wire       m_grows = m_bits > x_bits;
    wire       c_grows = c_entry[5:0] > x_bits;
    wire       w_grows = w_body[5:0] > x_bits;

    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : u_way
            localparam [1:0] NUMBER = way;

            wire [63:0] word;

            fbd_sram u_sram (
                .clk(clk),
                .rd_en(rd_en),
                .rd_addr(rd_set),
                .rd_data(word),
                .wr_en(c_write[way]),
                .wr_addr(c_set),
                .wr_data(write_word)
            );

            // forward select, newest first
            wire from_m = x_same1[way] & m_write[way];
            wire from_c = x_same2[way] & ~from_m;
            wire from_w = x_same3[way] & ~from_m & ~from_c;
            wire from_sram = ~from_m & ~from_c & ~from_w;

            wire [59:0] held = ({60{from_m}} & m_body) | ({60{from_c}} & c_body[59:0]) | ({60{from_w}} & w_body[59:0]);
            wire [59:0] fields = ({60{from_sram}} & {word[62:9], word[5:0]}) | held;

            // The way that M wrote holds the key of the slot in M, so its hit is the registered key flag and its
            // valid bit is that of a slot other than a drain with clear. This keeps a tag compare out of the merge loop.
            wire valid = (from_sram & word[63]) | (from_m & ~m_clear) | (from_c & c_stored) | (from_w & w_body[60]);
            wire sram_hit = from_sram & word[63] & (word[62:43] == x_key);

            assign hit[way] = sram_hit | (from_m & x_samekey1) | (from_c & c_match) | (from_w & w_match);
            assign empty[way] = ~valid;
            assign drain_select[way] = x_drain_way == NUMBER;
            assign way_body[61*way +: 61] = {valid, fields};

            // merged count and bits of this way, worked out on each source before the forward select
            wire [7:0] sram_count = word[42:35];
            wire [5:0] sram_bits = word[5:0];
            wire [7:0] sram_raised = sram_count + {7'd0, ~&sram_count};
            wire       sram_grows = sram_bits > x_bits;

            assign merged_count[8*way +: 8] = ({8{from_sram}} & sram_raised) | ({8{from_m}} & m_raised) | ({8{from_c}} & c_raised) | ({8{from_w}} & w_raised);
            assign grows[way] = (from_sram & sram_grows) | (from_m & m_grows) | (from_c & c_grows) | (from_w & w_grows);
            assign way_bits[6*way +: 6] = fields[5:0];
        end
    endgenerate

    // flags against M, one copy per way
    // The keep attribute stops synthesis from merging the copies into one flop that drives every way.
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : u_flag
            (* keep *)
            always @(posedge clk) begin
                if (reset_copy)
                    x_same1[way] <= 1'b0;
                else
                    x_same1[way] <= rd_same1;
            end
        end
    endgenerate

    // flags against C and W, with the way enables that C and W load at this edge
    // The table clear also loads C, but no slot is in X while it runs.
    always @(posedge clk) begin
        if (reset_copy) begin
            x_same2 <= {WAYS{1'b0}};
            x_same3 <= {WAYS{1'b0}};
        end else begin
            x_same2 <= {WAYS{rd_same2}} & m_write;
            x_same3 <= {WAYS{rd_same3}} & c_write;
        end
    end

    // M register selects
    wire use_short = x_rec & x_samekey1 & m_stored;
    wire use_normal = x_rec & ~(x_samekey1 & m_stored);
    wire drain_write = x_drain & x_drain_clear;

    wire [WAYS-1:0] take = hit & {WAYS{use_normal}};
    wire            hit_any = |hit;
    wire            allocate = use_normal & ~hit_any;

    // lowest empty way, and the way numbers of the hit and of the victim
    reg [WAYS-1:0] victim;
    reg            found;
    reg [1:0]      hit_way;
    reg [1:0]      victim_way;

    integer index;

    always @* begin
        victim = {WAYS{1'b0}};
        found = 1'b0;
        hit_way = 2'd0;
        victim_way = 2'd0;
        for (index = 0; index < WAYS; index = index + 1) begin
            victim[index] = empty[index] & ~found;
            found = found | empty[index];
            hit_way = hit_way | ({2{hit[index]}} & index[1:0]);
            victim_way = victim_way | ({2{victim[index]}} & index[1:0]);
        end
    end

    wire [WAYS-1:0] chosen = take | (victim & {WAYS{allocate}});
    wire            stored = use_short | (use_normal & (hit_any | found));

    // count and bits of a record that hits or allocates, with the hit as the last select
    // A record that overflows gets the allocation values too, which nothing reads because it is not stored.
    wire [WAYS-1:0] raise = hit & grows;
    reg  [7:0]      normal_count;
    reg  [5:0]      normal_bits;

    always @* begin
        normal_count = {7'd0, ~hit_any};
        normal_bits = {6{~|raise}} & x_bits;
        for (index = 0; index < WAYS; index = index + 1) begin
            normal_count = normal_count | ({8{hit[index]}} & merged_count[8*index +: 8]);
            normal_bits = normal_bits | ({6{raise[index]}} & way_bits[6*index +: 6]);
        end
    end

    // same-key merge from the M register
    wire [7:0] short_count = m_count + {7'd0, ~&m_count};
    wire [5:0] short_bits = (m_bits > x_bits) ? m_bits : x_bits;

    // merge, allocation, shortcut and drain form one sum of one-hot terms, so a hit passes only two gates to the M register
    reg [60:0] drained;
    reg [1:0]  next_way;
    reg [7:0]  next_count;
    reg [5:0]  next_bits;
    reg [15:0] next_position;
    reg [1:0]  next_polarity;
    reg [7:0]  next_element;

    always @* begin
        drained = 61'd0;
        next_way = ({2{use_short}} & m_way) | ({2{x_drain}} & x_drain_way) | ({2{use_normal}} & (hit_any ? hit_way : victim_way));
        next_count = ({8{use_normal}} & normal_count) | ({8{use_short}} & short_count);
        next_bits = ({6{use_normal}} & normal_bits) | ({6{use_short}} & short_bits);
        next_position = ({16{x_rec}} & x_fold) | ({16{use_short}} & m_position);
        next_polarity = ({2{x_rec}} & record_polarity) | ({2{use_short}} & m_polarity);
        next_element = ({8{x_rec}} & record_element) | ({8{use_short}} & m_element);
        for (index = 0; index < WAYS; index = index + 1) begin
            drained = drained | ({61{drain_select[index]}} & way_body[61*index +: 61]);
            next_position = next_position | ({16{take[index]}} & way_body[61*index+16 +: 16]);
            next_polarity = next_polarity | ({2{take[index]}} & way_body[61*index+14 +: 2]);
            next_element = next_element | ({8{take[index]}} & way_body[61*index+6 +: 8]);
        end
        next_count = next_count | ({8{x_drain}} & drained[39:32]);
        next_bits = next_bits | ({6{x_drain}} & drained[5:0]);
        next_position = next_position | ({16{x_drain}} & drained[31:16]);
        next_polarity = next_polarity | ({2{x_drain}} & drained[15:14]);
        next_element = next_element | ({8{x_drain}} & drained[13:6]);
    end

    // M stage
    wire m_enable = x_rec | x_drain | reset_copy;
    wire m_clock;

    fbd_clock_gate u_m_gate (
        .clk(clk),
        .en(m_enable),
        .scan_en(scan_en),
        .gclk(m_clock)
    );

    always @(posedge clk) begin
        if (reset_copy) begin
            m_rec <= 1'b0;
            m_drain <= 1'b0;
            m_stored <= 1'b0;
            m_clear <= 1'b0;
            m_write <= {WAYS{1'b0}};
        end else begin
            m_rec <= x_rec;
            m_drain <= x_drain;
            m_stored <= stored;
            m_clear <= drain_write;
            m_write <= ({WAYS{use_short}} & m_write) | chosen | ({WAYS{drain_write}} & drain_select);
        end
    end

    always @(posedge m_clock) begin
        if (reset_copy) begin
            m_set <= 7'd0;
            m_way <= 2'd0;
            m_valid <= 1'b0;
            m_tag <= 20'd0;
            m_count <= 8'd0;
            m_position <= 16'd0;
            m_polarity <= 2'd0;
            m_element <= 8'd0;
            m_bits <= 6'd0;
        end else begin
            m_set <= x_set;
            m_way <= next_way;
            m_valid <= stored | (x_drain & drained[60]);
            m_tag <= x_drain ? drained[59:40] : x_key;
            m_count <= next_count;
            m_position <= next_position;
            m_polarity <= next_polarity;
            m_element <= next_element;
            m_bits <= next_bits;
        end
    end

    // C stage
    wire [2:0] entry_class;

    fbd_classify #(
        .TABLE(TABLE)
    ) u_classify (
        .count(m_count),
        .polarity(m_polarity),
        .element(m_element),
        .bits(m_bits),
        .threshold(threshold),
        .decoder_bits(decoder_bits),
        .aggressor(aggressor),
        .entry_class(entry_class)
    );

    wire c_enable = m_rec | m_drain | clear_busy | reset_copy;
    wire c_clock;

    fbd_clock_gate u_c_gate (
        .clk(clk),
        .en(c_enable),
        .scan_en(scan_en),
        .gclk(c_clock)
    );

    // the table clear writes all ways of clear_set through the C register
    always @(posedge clk) begin
        if (reset_copy) begin
            c_rec <= 1'b0;
            c_drain <= 1'b0;
            c_stored <= 1'b0;
            c_write <= {WAYS{1'b0}};
        end else begin
            c_rec <= m_rec;
            c_drain <= m_drain;
            c_stored <= m_stored;
            c_write <= clear_busy ? {WAYS{1'b1}} : m_write;
        end
    end

    always @(posedge c_clock) begin
        if (reset_copy) begin
            c_set <= 7'd0;
            c_way <= 2'd0;
            c_entry <= 64'd0;
        end else begin
            c_set <= clear_busy ? clear_set : m_set;
            c_way <= m_way;
            c_entry <= {m_valid, m_tag, m_count, m_position, m_polarity, m_element, entry_class, m_bits};
        end
    end

    assign c_hit_valid = c_drain & c_entry[63];
    assign c_class = c_entry[8:6];

    // W stage
    wire w_enable = (|c_write) | reset_copy;
    wire w_clock;

    fbd_clock_gate u_w_gate (
        .clk(clk),
        .en(w_enable),
        .scan_en(scan_en),
        .gclk(w_clock)
    );

    always @(posedge w_clock) begin
        if (reset_copy)
            w_body <= 61'd0;
        else
            w_body <= c_body;
    end

endmodule
