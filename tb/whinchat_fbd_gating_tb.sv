`timescale 1ns/1ps

module whinchat_fbd_gating_tb;

  localparam int GATES = 19;
  localparam int GAT_LINES = 65536;
  localparam int REPORT = 8;
  localparam logic [23:0] NO_EDGE = 24'hffffff;

  // the port-level bench drives and checks the block
  whinchat_fbd_tb u_bench ();

  string gate_name [0:GATES-1] = '{"i0", "i1", "x_record", "x_slot", "x_ahead2", "x_ahead3",
                                   "row_m", "row_c", "row_w", "col_m", "col_c", "col_w",
                                   "clu_m", "clu_c", "clu_w", "format_m", "format_c", "format_f", "o"};

  logic [43:0] expect_line [0:GAT_LINES-1];
  logic [GATES-1:0] seen = '0;
  logic [GATES-1:0] expected = '0;
  int found [0:GATES-1] = '{default: 0};
  int pulses [0:GATES-1] = '{default: 0};
  int loads [0:GATES-1] = '{default: 0};
  int gat_ptr = 0;
  int edge_count = 0;
  int judged = 0;
  int errors = 0;
  logic loaded = 1'b0;

  // probe names carry the instance path, which differs between hierarchical and flattened builds
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int gate_index(input string path);
    string scope;
    string stage;
    if (contains(path, "u_row_table")) scope = "row_";
    else if (contains(path, "u_col_table")) scope = "col_";
    else if (contains(path, "u_clu_table")) scope = "clu_";
    else if (contains(path, "u_format")) scope = "format_";
    else scope = "";
    if (contains(path, "u_i0_gate")) stage = "i0";
    else if (contains(path, "u_i1_gate")) stage = "i1";
    else if (contains(path, "u_record_gate")) stage = "x_record";
    else if (contains(path, "u_slot_gate")) stage = "x_slot";
    else if (contains(path, "u_ahead2_gate")) stage = "x_ahead2";
    else if (contains(path, "u_ahead3_gate")) stage = "x_ahead3";
    else if (contains(path, "u_m_gate")) stage = {scope, "m"};
    else if (contains(path, "u_c_gate")) stage = {scope, "c"};
    else if (contains(path, "u_w_gate")) stage = {scope, "w"};
    else if (contains(path, "u_f_gate")) stage = {scope, "f"};
    else if (contains(path, "u_o_gate")) stage = "o";
    else stage = "";
    for (int i = 0; i < GATES; i++)
      if (gate_name[i] == stage) begin
        found[i] = found[i] + 1;
        return i;
      end
    $display("gated clock %s not known", path);
    errors = errors + 1;
    return -1;
  endfunction

  function automatic void pulse(input int index);
    if (index >= 0) seen[index] = 1'b1;
  endfunction

  initial begin
    string test;
    for (int i = 0; i < GAT_LINES; i++) expect_line[i] = '1;
    if (!$value$plusargs("test=%s", test)) test = "none";
    $readmemh({"tests/cases/", test, ".gat.hex"}, expect_line);
    if (expect_line[0][43:20] == NO_EDGE) begin
      $display("gating vectors of run %s missing or unreadable", test);
      errors = errors + 1;
    end
    loaded = 1'b1;
  end

  always @(posedge u_bench.clk) edge_count = edge_count + 1;

  // every gated clock compared at every clk edge from the first one in reset, k + 2
  always @(negedge u_bench.clk) begin
    if (loaded && edge_count >= 1) begin
      while (gat_ptr < GAT_LINES && expect_line[gat_ptr][43:20] != NO_EDGE
             && int'(expect_line[gat_ptr][43:20]) <= edge_count) begin
        expected = expect_line[gat_ptr][GATES-1:0];
        gat_ptr = gat_ptr + 1;
      end
      if (edge_count >= int'(u_bench.judge_clk) - 1 && edge_count <= int'(u_bench.n_clk)) begin
        judged = judged + 1;
        for (int i = 0; i < GATES; i++) begin
          if (expected[i]) loads[i] = loads[i] + 1;
          if (seen[i]) pulses[i] = pulses[i] + 1;
          if (seen[i] !== expected[i]) begin
            if (errors < REPORT)
              $display("gating mismatch clk edge %0d %s: expected %0d pulses, got %0d",
                       edge_count, gate_name[i], expected[i], seen[i]);
            errors = errors + 1;
          end
        end
      end
    end
    seen = '0;
  end

  final begin
    for (int i = 0; i < GATES; i++) begin
      if (found[i] != 1) begin
        $display("gated clock %s found %0d times", gate_name[i], found[i]);
        errors = errors + 1;
      end
      $display("gate %s: %0d pulses, %0d expected", gate_name[i], pulses[i], loads[i]);
    end
    if (judged == 0 || gat_ptr == 0) begin
      $display("no clk edge judged for gating");
      errors = errors + 1;
    end
    $display("gating: %0d clk edges judged, %0d mismatches", judged, errors);
    if (errors == 0 && u_bench.errors == 0 && u_bench.setup_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule

module fbd_gate_probe (
  input wire gclk
);

  int index;

  initial index = whinchat_fbd_gating_tb.gate_index($sformatf("%m"));

  always @(posedge gclk) whinchat_fbd_gating_tb.pulse(index);

endmodule

bind ICGx1_ASAP7_75t_R fbd_gate_probe u_gate_probe (.gclk(GCLK));
