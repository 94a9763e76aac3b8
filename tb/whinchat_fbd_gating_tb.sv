`timescale 1ns/1ps

module whinchat_fbd_gating_tb;

  localparam int MAX_GATES = 60;
  localparam int MAX_PARTS = 4;
  localparam int MAX_PROBES = 256;
  localparam int GAT_LINES = 65536;
  localparam int EDGE_BITS = 24;
  localparam int REPORT = 8;

  // the port-level bench drives and checks the block
  whinchat_fbd_tb u_bench ();

  // gate list of the vector set, in bit order
  int gates = 0;
  int field = 0;
  string gate_name [0:MAX_GATES-1];
  string gate_part [0:MAX_GATES-1][0:MAX_PARTS-1];
  int gate_parts [0:MAX_GATES-1];

  // probes, one per clock-gate cell, mapped to a gate once the list is read
  int probes = 0;
  string probe_path [0:MAX_PROBES-1];
  int probe_gate [0:MAX_PROBES-1];
  logic probe_seen [0:MAX_PROBES-1];
  logic mapped = 1'b0;

  logic [MAX_GATES+EDGE_BITS+3:0] expect_line [0:GAT_LINES-1];
  logic [MAX_GATES-1:0] seen = '0;
  logic [MAX_GATES-1:0] expected = '0;
  int found [0:MAX_GATES-1] = '{default: 0};
  int pulses [0:MAX_GATES-1] = '{default: 0};
  int loads [0:MAX_GATES-1] = '{default: 0};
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

  function automatic int register_probe(input string path);
    if (probes >= MAX_PROBES) begin
      $display("more than %0d clock-gate cells", MAX_PROBES);
      errors = errors + 1;
      return -1;
    end
    probe_path[probes] = path;
    probe_gate[probes] = -1;
    probe_seen[probes] = 1'b0;
    probes = probes + 1;
    return probes - 1;
  endfunction

  function automatic void pulse(input int index);
    if (index >= 0) probe_seen[index] = 1'b1;
  endfunction

  // a gate matches a probe when each instance name of its line is in the probe's path
  function automatic void map_probes();
    for (int p = 0; p < probes; p++) begin
      int hits;
      hits = 0;
      for (int g = 0; g < gates; g++) begin
        bit hit;
        hit = 1'b1;
        for (int k = 0; k < gate_parts[g]; k++)
          if (!contains(probe_path[p], gate_part[g][k])) hit = 1'b0;
        if (hit) begin
          hits = hits + 1;
          probe_gate[p] = g;
        end
      end
      if (hits == 0) begin
        $display("gated clock %s not known", probe_path[p]);
        errors = errors + 1;
      end else if (hits > 1) begin
        $display("gated clock %s matches %0d gates of the list", probe_path[p], hits);
        errors = errors + 1;
        probe_gate[p] = -1;
      end else found[probe_gate[p]] = found[probe_gate[p]] + 1;
    end
    mapped = 1'b1;
  endfunction

  // gates.txt holds one gate a line: its name, then the instance names that its path contains
  task automatic read_gates(input string path);
    int fd;
    string line;
    string word [0:MAX_PARTS];
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("gate list %s missing or unreadable", path);
      errors = errors + 1;
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      foreach (word[i]) word[i] = "";
      count = 0;
      for (int i = 0; i < line.len(); i++) begin
        byte c;
        c = line[i];
        if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
          if (count <= MAX_PARTS && word[count] != "") count = count + 1;
        end else if (count <= MAX_PARTS) word[count] = {word[count], c};
        else count = MAX_PARTS + 2;
      end
      if (count <= MAX_PARTS && word[count] != "") count = count + 1;
      if (count < 2 || count > MAX_PARTS + 1 || gates >= MAX_GATES) begin
        $display("gate list %s: line %0d not read: %s", path, gates + 1, line);
        errors = errors + 1;
        continue;
      end
      gate_name[gates] = word[0];
      gate_parts[gates] = count - 1;
      for (int k = 0; k < count - 1; k++) gate_part[gates][k] = word[k + 1];
      gates = gates + 1;
    end
    $fclose(fd);
  endtask

  initial begin
    string test;
    string vectors;
    for (int i = 0; i < GAT_LINES; i++) expect_line[i] = '1;
    if (!$value$plusargs("test=%s", test)) test = "none";
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases";
    read_gates({vectors, "/gates.txt"});
    if (gates == 0) begin
      $display("no gate in the gate list of %s", vectors);
      errors = errors + 1;
    end

    // the gate field is rounded up to whole hex digits with one bit spare, edge above it
    field = 4 * ((gates + 4) / 4);
    $readmemh({vectors, "/", test, ".gat.hex"}, expect_line);
    if (&expect_line[0]) begin
      $display("gating vectors of run %s missing or unreadable", test);
      errors = errors + 1;
    end
    if (!(&expect_line[GAT_LINES-1])) begin
      $display("gating vectors of run %s larger than the bench array", test);
      errors = errors + 1;
    end
    $display("gating: %0d gates from %s", gates, vectors);
    loaded = 1'b1;
  end

  function automatic int line_edge(input int index);
    return int'((expect_line[index] >> field) & ((1 << EDGE_BITS) - 1));
  endfunction

  function automatic logic [MAX_GATES-1:0] line_gates(input int index);
    logic [MAX_GATES+EDGE_BITS+3:0] mask;
    mask = '1;
    return MAX_GATES'(expect_line[index] & ~(mask << field));
  endfunction

  always @(posedge u_bench.clk) edge_count = edge_count + 1;

  // every gated clock compared at every clk edge from the first one in reset, k + 2
  always @(negedge u_bench.clk) begin
    if (loaded && !mapped && edge_count >= 1) map_probes();
    seen = '0;
    for (int p = 0; p < probes; p++)
      if (probe_seen[p] && probe_gate[p] >= 0) seen[probe_gate[p]] = 1'b1;
    if (loaded && edge_count >= 1) begin
      while (gat_ptr < GAT_LINES && !(&expect_line[gat_ptr]) && line_edge(gat_ptr) <= edge_count) begin
        expected = line_gates(gat_ptr);
        gat_ptr = gat_ptr + 1;
      end
      if (edge_count >= int'(u_bench.judge_clk) - 1 && edge_count <= int'(u_bench.n_clk)) begin
        judged = judged + 1;
        for (int i = 0; i < gates; i++) begin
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
    for (int p = 0; p < probes; p++) probe_seen[p] = 1'b0;
  end

  final begin
    for (int i = 0; i < gates; i++) begin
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

  initial index = whinchat_fbd_gating_tb.register_probe($sformatf("%m"));

  always @(posedge gclk) whinchat_fbd_gating_tb.pulse(index);

endmodule

bind ICGx1_ASAP7_75t_R fbd_gate_probe u_gate_probe (.gclk(GCLK));
