`timescale 1ns/1ps

module whinchat_fbd_tb;

  localparam int HEADER_WORDS = 64;
  localparam int CLK_LINES = 32768;
  localparam int CFG_LINES = 8192;
  localparam int EXP_LINES = 65536;
  localparam int CXP_LINES = 16384;
  localparam int QUEUE = 16384;
  localparam int REPORT = 8;
  localparam logic [31:0] MAGIC = 32'hfbd00002;
  localparam longint CFG_PERIOD_MIN_PS = 9900;
  localparam longint CFG_PERIOD_MAX_PS = 10100;
  localparam int MAX_OFFSETS = (HEADER_WORDS - 16) / 2;

  localparam int M_IDLE = 0;
  localparam int M_REQ = 1;
  localparam int M_HOLD = 2;
  localparam int M_LOW = 3;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic [175:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [31:0] hdr [0:HEADER_WORDS-1];
  logic [207:0] clk_stim [0:CLK_LINES-1];
  logic [91:0] cfg_stim [0:CFG_LINES-1];
  logic [91:0] exp_clk [0:EXP_LINES-1];
  logic [59:0] exp_cfg [0:CXP_LINES-1];

  string test;
  string vectors;
  string files [0:4] = '{"hdr", "clk", "cfg", "exp", "cxp"};
  int missing = 0;
  real period_ns;
  real half_ns;
  longint clk_period_ps;
  logic started = 1'b0;
  logic clk_done = 1'b0;
  logic cfg_done = 1'b0;
  logic [31:0] junk;
  int n_clk, n_cfg, judge_clk, judge_cfg;
  int n_clk_stim, n_cfg_stim, n_exp, n_cxp, n_access;
  int window_first, window_last;
  int n_offsets;
  longint cfg_period_ps;

  // checking
  int errors;
  int setup_errors;
  logic [91:0] clk_expect;
  logic [59:0] cfg_expect;
  int exp_ptr, cxp_ptr, stim_ptr, rst_ptr, access_ptr;
  int queue_edge [0:QUEUE-1];
  int queue_head, queue_tail;
  int latency, latency_spread_errors;
  int window_events;
  int record_events;

  // register master
  int m_state, m_count, access_done;
  logic access_valid;
  int access_start, access_hold;
  logic access_we;
  logic access_keep;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  task automatic mismatch(input string domain, input int edge_index, input string port,
                          input logic [63:0] expected, input logic [63:0] got);
    if (errors < REPORT)
      $display("mismatch %s edge %0d %s expected %h got %h", domain, edge_index, port, expected, got);
    errors = errors + 1;
  endtask

  function automatic logic [175:0] junk176();
    logic [191:0] wide;
    wide = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return wide[175:0];
  endfunction

  // header of the vectors
  task automatic check_header();
    real ratio;
    if (clk_period_ps < 2 || clk_period_ps > cfg_period_ps / 2) begin
      $display("clk period of the vectors (%0d ps) not supported", clk_period_ps);
      setup_errors = setup_errors + 1;
      clk_period_ps = 1;
    end

    // the vectors fix the clk period, and +period_ns must agree with it
    $display("clk period %0d ps from %s, +period_ns=%f", clk_period_ps, vectors, period_ns);
    ratio = period_ns * 1000.0 / real'(clk_period_ps);
    if (period_ns > 0.0 && (ratio < 0.99 || ratio > 1.01)) begin
      $display("+period_ns=%f differs from the clk period of the vectors (%0d ps) by more than 1%%",
               period_ns, clk_period_ps);
      setup_errors = setup_errors + 1;
    end
    if (cfg_period_ps < CFG_PERIOD_MIN_PS || cfg_period_ps > CFG_PERIOD_MAX_PS || n_offsets < 1
        || n_offsets > MAX_OFFSETS || hdr[16] !== 32'd0) begin
      $display("cfg_clk period or offsets of the vectors not supported");
      setup_errors = setup_errors + 1;
    end else begin
      // an offset only lengthens a cfg_clk cycle, by less than a clk period
      for (int i = 1; i < n_offsets; i++) begin
        if (hdr[16 + 2 * i] <= hdr[14 + 2 * i] || hdr[17 + 2 * i] < hdr[15 + 2 * i]
            || longint'(hdr[17 + 2 * i] - hdr[15 + 2 * i]) >= clk_period_ps) begin
          $display("cfg_clk offset %0d of the vectors not supported", i);
          setup_errors = setup_errors + 1;
        end
      end
      $display("cfg_clk period %0d ps", cfg_period_ps);
      for (int i = 0; i < n_offsets; i++)
        $display("cfg_clk phase %0d ps from cfg_clk edge %0d",
                 (longint'(hdr[16 + 2 * i]) * cfg_period_ps + longint'(hdr[17 + 2 * i])) % clk_period_ps,
                 hdr[16 + 2 * i]);
    end
    if (n_clk_stim > CLK_LINES || n_cfg_stim > CFG_LINES || n_exp > EXP_LINES || n_cxp > CXP_LINES) begin
      $display("vector files larger than the bench arrays");
      setup_errors = setup_errors + 1;
    end
  endtask

  // setup
  initial begin
    errors = 0;
    setup_errors = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_expect = '0;
    cfg_expect = '0;
    exp_ptr = 0;
    cxp_ptr = 0;
    stim_ptr = 0;
    rst_ptr = 0;
    access_ptr = 0;
    queue_head = 0;
    queue_tail = 0;
    latency = -1;
    latency_spread_errors = 0;
    window_events = 0;
    record_events = 0;
    m_state = M_IDLE;
    m_count = 0;
    access_done = 0;
    access_valid = 1'b0;
    access_start = 0;
    access_hold = 0;
    access_we = 1'b0;
    access_keep = 1'b0;
    access_addr = '0;
    access_wdata = '0;
    for (int i = 0; i < HEADER_WORDS; i++) hdr[i] = '0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test=NAME given");
      setup_errors = setup_errors + 1;
      test = "none";
    end
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns given");
      setup_errors = setup_errors + 1;
      period_ns = 0.0;
    end

    // $readmemh of a missing file only warns, so every file is opened first
    foreach (files[i]) begin
      int fd;
      fd = $fopen({vectors, "/", test, ".", files[i], ".hex"}, "r");
      if (fd == 0) begin
        $display("vector set %s: %s.%s.hex missing or unreadable", vectors, test, files[i]);
        missing = missing + 1;
      end else $fclose(fd);
    end
    if (missing == 0) begin
      $readmemh({vectors, "/", test, ".hdr.hex"}, hdr);
      $readmemh({vectors, "/", test, ".clk.hex"}, clk_stim);
      $readmemh({vectors, "/", test, ".cfg.hex"}, cfg_stim);
      $readmemh({vectors, "/", test, ".exp.hex"}, exp_clk);
      $readmemh({vectors, "/", test, ".cxp.hex"}, exp_cfg);
    end

    n_clk = hdr[1];
    n_cfg = hdr[2];
    judge_clk = hdr[3];
    judge_cfg = hdr[4];
    n_clk_stim = hdr[5];
    n_cfg_stim = hdr[6];
    n_exp = hdr[7];
    n_cxp = hdr[8];
    window_first = hdr[9];
    window_last = hdr[10];
    n_access = hdr[11];
    n_offsets = hdr[14];
    cfg_period_ps = hdr[13];
    clk_period_ps = hdr[12];
    half_ns = real'(clk_period_ps) / 2000.0;

    if (hdr[0] !== MAGIC) begin
      if (missing == 0) $display("vectors of run %s in %s not readable", test, vectors);
      setup_errors = setup_errors + 1;
    end else check_header();
    if (setup_errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      next_access();
      started = 1'b1;
    end
  end

  // clk edge n rises at n periods, with times kept in ps so that an odd period does not accumulate rounding
  initial begin
    longint now_ps;
    clk = 1'b0;
    wait (started);
    now_ps = 0;
    for (longint n = 1; ; n++) begin
      #(real'(n * clk_period_ps - now_ps) / 1000.0) clk = 1'b1;
      #(real'(clk_period_ps / 2) / 1000.0) clk = 1'b0;
      now_ps = n * clk_period_ps + clk_period_ps / 2;
    end
  end

  // cfg_clk edge m rises at m periods plus the offset in force at m
  initial begin
    longint now_ps, rise_ps, offset_ps;
    int next_offset;
    cfg_clk = 1'b0;
    wait (started);
    now_ps = 0;
    offset_ps = 0;
    next_offset = 0;
    for (longint m = 0; ; m++) begin
      while (next_offset < n_offsets && longint'(hdr[16 + 2 * next_offset]) <= m) begin
        offset_ps = hdr[17 + 2 * next_offset];
        next_offset = next_offset + 1;
      end
      rise_ps = m * cfg_period_ps + offset_ps;

      // the model orders the edges of both clocks, so two edges at one time have no expected outcome
      if (rise_ps % clk_period_ps == 0) begin
        if (errors < REPORT) $display("cfg_clk edge %0d on a clk edge at %0d ps", m, rise_ps);
        errors = errors + 1;
      end
      #(real'(rise_ps - now_ps) / 1000.0) cfg_clk = 1'b1;
      #(real'(cfg_period_ps / 2) / 1000.0) cfg_clk = 1'b0;
      now_ps = rise_ps + cfg_period_ps / 2;
    end
  end

  // clk domain, checked and driven half a period before each edge
  task automatic check_clk(input int n);
    if (exp_ptr < n_exp && int'(exp_clk[exp_ptr][91:68]) == n) begin
      clk_expect = exp_clk[exp_ptr];
      exp_ptr = exp_ptr + 1;
    end
    if (n < judge_clk) return;
    if (m_axis_tvalid !== clk_expect[64])
      mismatch("clk", n, "m_axis_tvalid", {63'd0, clk_expect[64]}, {63'd0, m_axis_tvalid});
    if (m_axis_tlast !== clk_expect[65])
      mismatch("clk", n, "m_axis_tlast", {63'd0, clk_expect[65]}, {63'd0, m_axis_tlast});
    if (m_axis_tdata !== clk_expect[63:0])
      mismatch("clk", n, "m_axis_tdata", clk_expect[63:0], m_axis_tdata);
    if (m_axis_tvalid === 1'b1 && m_axis_tdata[63:62] === 2'b00) begin
      record_events = record_events + 1;
      if (queue_head == queue_tail) begin
        $display("record event at edge %0d with no record outstanding", n);
        latency_spread_errors = latency_spread_errors + 1;
      end else begin
        if (latency < 0) latency = n - queue_edge[queue_head % QUEUE];
        else if (n - queue_edge[queue_head % QUEUE] != latency) begin
          if (latency_spread_errors < REPORT)
            $display("latency %0d cycles for the record at edge %0d, earlier records %0d",
                     n - queue_edge[queue_head % QUEUE], queue_edge[queue_head % QUEUE], latency);
          latency_spread_errors = latency_spread_errors + 1;
        end
        if (queue_edge[queue_head % QUEUE] >= window_first && queue_edge[queue_head % QUEUE] <= window_last)
          window_events = window_events + 1;
        queue_head = queue_head + 1;
      end
    end
  endtask

  task automatic drive_clk(input int n);
    logic [207:0] line;
    if (stim_ptr < n_clk_stim && int'(clk_stim[stim_ptr][207:184]) == n) begin
      line = clk_stim[stim_ptr];
      stim_ptr = stim_ptr + 1;
      rst_n = line[182];
      if (line[180]) begin
        s_axis_tvalid = 1'b1;
        s_axis_tlast = line[181];
        s_axis_tdata = line[175:0];
      end else begin
        s_axis_tvalid = 1'b0;
        junk = $urandom;
        s_axis_tlast = junk[0];
        s_axis_tdata = junk176();
      end
      if (line[183]) begin
        queue_edge[queue_tail % QUEUE] = n;
        queue_tail = queue_tail + 1;
      end
    end else begin
      s_axis_tvalid = 1'b0;
      junk = $urandom;
      s_axis_tlast = junk[0];
      s_axis_tdata = junk176();
    end
  endtask

  initial begin
    int n;
    wait (started);
    #(half_ns);
    for (n = 1; n <= n_clk; n++) begin
      if (n > 1) @(negedge clk);
      check_clk(n);
      drive_clk(n);
    end
    clk_done = 1'b1;
  end

  // cfg_clk domain and the register master
  task automatic next_access();
    logic [91:0] line;
    access_valid = 1'b0;
    while (access_ptr < n_cfg_stim && cfg_stim[access_ptr][91:88] != 4'd2)
      access_ptr = access_ptr + 1;
    if (access_ptr < n_cfg_stim) begin
      line = cfg_stim[access_ptr];
      access_ptr = access_ptr + 1;
      access_valid = 1'b1;
      access_start = int'(line[87:64]);
      access_hold = int'(line[63:56]);
      access_we = line[52];
      access_keep = line[53];
      access_addr = line[47:32];
      access_wdata = line[31:0];
    end
  endtask

  task automatic check_cfg(input int m);
    if (cxp_ptr < n_cxp && int'(exp_cfg[cxp_ptr][59:36]) == m) begin
      cfg_expect = exp_cfg[cxp_ptr];
      cxp_ptr = cxp_ptr + 1;
    end
    if (m < judge_cfg) return;
    if (cfg_ack !== cfg_expect[32])
      mismatch("cfg_clk", m, "cfg_ack", {63'd0, cfg_expect[32]}, {63'd0, cfg_ack});
    if (cfg_rdata !== cfg_expect[31:0])
      mismatch("cfg_clk", m, "cfg_rdata", {32'd0, cfg_expect[31:0]}, {32'd0, cfg_rdata});
  endtask

  task automatic master_step(input int m);
    logic ack;
    logic in_reset;
    ack = (cfg_ack === 1'b1);
    in_reset = (cfg_rst_n === 1'b0);
    case (m_state)
      M_REQ:
        if (ack) begin
          if (access_hold == 0) begin
            cfg_req = 1'b0;
            m_state = M_LOW;
          end else begin
            m_count = access_hold;
            m_state = M_HOLD;
          end
        end
      M_HOLD: begin
        m_count = m_count - 1;
        if (m_count == 0) begin
          cfg_req = 1'b0;
          m_state = M_LOW;
        end
      end
      default: ;
    endcase

    // a master in reset abandons the access it has not seen acknowledged
    // bit 53 of an access marks a master that is not reset with the port, which keeps holding cfg_req after cfg_ack
    if (in_reset && m_state == M_REQ) begin
      cfg_req = 1'b0;
      m_state = M_IDLE;
    end else if (in_reset && m_state == M_HOLD && !access_keep) begin
      cfg_req = 1'b0;
      m_state = M_LOW;
    end

    if (m_state == M_LOW && !ack) begin
      access_done = access_done + 1;
      next_access();
      m_state = M_IDLE;
    end
    if (m_state == M_IDLE && access_valid && !in_reset && m >= access_start && !ack) begin
      cfg_req = 1'b1;
      cfg_we = access_we;
      cfg_addr = access_addr;
      cfg_wdata = access_wdata;
      m_state = M_REQ;
    end

    // between accesses the fields carry a live write, which a port must not take
    if (!cfg_req) begin
      junk = $urandom;
      cfg_we = 1'b1;
      case (junk[1:0])
        2'd0: cfg_addr = 16'h0004;
        2'd1: cfg_addr = 16'h0008;
        2'd2: cfg_addr = 16'h0030;
        default: cfg_addr = 16'h0040;
      endcase
      cfg_wdata = $urandom;
    end
  endtask

  task automatic drive_cfg_reset(input int m);
    while (rst_ptr < n_cfg_stim && cfg_stim[rst_ptr][91:88] != 4'd1)
      rst_ptr = rst_ptr + 1;
    if (rst_ptr < n_cfg_stim && int'(cfg_stim[rst_ptr][87:64]) == m) begin
      cfg_rst_n = cfg_stim[rst_ptr][52];
      rst_ptr = rst_ptr + 1;
    end
  endtask

  initial begin
    int m;
    wait (started);
    for (m = 0; m < n_cfg; m++) begin
      if (m > 0) @(negedge cfg_clk);
      check_cfg(m);
      drive_cfg_reset(m);
      master_step(m);
    end
    cfg_done = 1'b1;
  end

  // end of run
  initial begin
    real rate;
    wait (started);
    wait (clk_done && cfg_done);
    if (exp_ptr != n_exp || cxp_ptr != n_cxp) begin
      $display("expected vectors not all reached (%0d of %0d, %0d of %0d)", exp_ptr, n_exp, cxp_ptr, n_cxp);
      errors = errors + 1;
    end
    if (access_done != n_access) begin
      $display("register master finished %0d of %0d accesses", access_done, n_access);
      errors = errors + 1;
    end
    if (queue_head != queue_tail || record_events != int'(hdr[15])) begin
      $display("%0d record events seen, %0d expected, %0d outstanding", record_events, hdr[15],
               queue_tail - queue_head);
      errors = errors + 1;
    end
    if (latency < 0) begin
      $display("no record event, latency not measured");
      errors = errors + 1;
    end
    if (latency_spread_errors != 0) begin
      $display("latency not the same for every record (%0d differ)", latency_spread_errors);
      errors = errors + 1;
    end
    $display("FIGURE cycles %0d", n_clk);
    $display("FIGURE latency_cycles %0d", latency);
    if (window_last != 0) begin
      rate = real'(window_events) / real'(window_last - window_first + 1);
      $display("FIGURE records_per_cycle %0.3f", rate);
      if (window_events != window_last - window_first + 1) begin
        $display("records per cycle below 1.0 over edges %0d to %0d", window_first, window_last);
        errors = errors + 1;
      end
    end
    $display("run %s: %0d clk edges, %0d cfg_clk edges, %0d mismatches", test, n_clk, n_cfg, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    wait (started);
    #(real'(n_clk + 2000) * real'(clk_period_ps) / 1000.0);
    $display("watchdog: run %s did not end", test);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
