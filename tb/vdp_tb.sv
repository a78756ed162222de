module vdp_tb;

  localparam logic [11:0] AddrStart     = 12'h400;
  localparam logic [11:0] AddrStatus    = 12'h401;
  localparam logic [11:0] AddrBsEnd     = 12'h402;
  localparam logic [11:0] AddrMbox0     = 12'h404;
  localparam logic [11:0] AddrMboxCount = 12'h408;
  localparam logic [11:0] AddrMboxDone  = 12'h409;

  localparam int    ResetNs = 40;
  localparam int    FrameWords = 768;
  localparam int    MaxRequests = 512;
  localparam logic [31:0] Nop = 32'h0000_0013;

  // run selection
  string test;
  int    seed;
  real   period_ns;

  // ports
  logic         clk = 0;
  logic         rst_n = 1;
  logic         reg_clk = 0;
  logic         reg_rst_n = 1;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bs_valid;
  logic [31:0]  bs_data;
  logic         bs_ready;
  logic         rf_valid;
  logic [127:0] rf_data;
  logic         rf_ready;
  logic         px_valid;
  logic [127:0] px_data;
  logic         px_ready;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // reset windows in which no handshake may complete
  logic core_quiet = 0;
  logic reg_quiet = 0;

  vdp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .bs_valid  (bs_valid),
    .bs_data   (bs_data),
    .bs_ready  (bs_ready),
    .rf_valid  (rf_valid),
    .rf_data   (rf_data),
    .rf_ready  (rf_ready),
    .px_valid  (px_valid),
    .px_data   (px_data),
    .px_ready  (px_ready),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  vdp_tb_register_port u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .core_reset (!rst_n),
    .quiet     (reg_quiet),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  vdp_tb_stream_source u_stream (
    .clk      (clk),
    .hold     (core_hold),
    .quiet    (core_quiet),
    .bs_valid (bs_valid),
    .bs_data  (bs_data),
    .bs_ready (bs_ready)
  );

  vdp_tb_fill_source u_fill (
    .clk      (clk),
    .hold     (core_hold),
    .quiet    (core_quiet),
    .rf_valid (rf_valid),
    .rf_data  (rf_data),
    .rf_ready (rf_ready)
  );

  vdp_tb_pixel_sink u_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .quiet    (core_quiet),
    .px_valid (px_valid),
    .px_data  (px_data),
    .px_ready (px_ready)
  );

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.122;
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(real'($urandom_range(4999)) / 1000.0);
    forever #2.5 reg_clk = !reg_clk;
  end

  // A transfer may still complete at the first three edges after a reset pin falls. From the
  // fourth edge until the pin rises the handshakes are forced low (hold), and no transfer may
  // complete until the fourth edge after it rises (quiet).
  logic core_hold = 0;
  logic reg_hold = 0;
  int   core_fall_edges = 0;
  int   core_rise_edges = 0;
  int   reg_fall_edges = 0;
  int   reg_rise_edges = 0;
  bit   core_seen_reset = 0;
  bit   reg_seen_reset = 0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_seen_reset = 1;
  end

  always @(posedge rst_n)
    core_rise_edges = 0;

  always @(posedge clk)
    if (!rst_n)
      core_fall_edges++;
    else
      core_rise_edges++;

  always @(negedge clk) begin
    core_hold <= !rst_n && core_fall_edges + 1 >= 4;
    core_quiet <= (!rst_n && core_fall_edges + 1 >= 4) || (rst_n && core_seen_reset && core_rise_edges + 1 <= 3);
  end

  always @(negedge reg_rst_n) begin
    reg_fall_edges = 0;
    reg_seen_reset = 1;
  end

  always @(posedge reg_rst_n)
    reg_rise_edges = 0;

  always @(posedge reg_clk)
    if (!reg_rst_n)
      reg_fall_edges++;
    else
      reg_rise_edges++;

  always @(negedge reg_clk) begin
    reg_hold <= !reg_rst_n && reg_fall_edges + 1 >= 4;
    reg_quiet <= (!reg_rst_n && reg_fall_edges + 1 >= 4) || (reg_rst_n && reg_seen_reset && reg_rise_edges + 1 <= 3);
  end

  // The reg_clk side of the bridge takes rst_n through its own three-stage synchronizer and is
  // held idle while that reset is asserted, so reg_ack rises at no reg_clk edge from the fifth after
  // rst_n falls to the third after it rises. Pin times are compared between edges, and an edge that
  // meets the pin is counted in the design's favour.
  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;
  realtime reg_edge_time = 0.0;
  realtime counted_fall_time = -1.0;
  realtime counted_rise_time = -1.0;
  int      reg_edges_after_fall = 0;
  int      reg_edges_after_rise = 0;
  logic    reg_ack_before = 0;
  int      acks_at_fourth_edge = 0;

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(posedge rst_n)
    core_rise_time = $realtime;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  always @(negedge reg_clk) begin
    bit low_at_edge;
    bit risen_at_edge;
    if (counted_fall_time != core_fall_time) begin
      counted_fall_time = core_fall_time;
      reg_edges_after_fall = 0;
    end
    if (counted_rise_time != core_rise_time) begin
      counted_rise_time = core_rise_time;
      reg_edges_after_rise = 0;
    end
    if (core_fall_time >= 0.0 && reg_edge_time > core_fall_time)
      reg_edges_after_fall++;
    if (core_rise_time >= 0.0 && reg_edge_time >= core_rise_time)
      reg_edges_after_rise++;
    risen_at_edge = core_rise_time > core_fall_time && core_rise_time <= reg_edge_time;
    low_at_edge = core_fall_time >= 0.0 && core_fall_time < reg_edge_time && !risen_at_edge;
    if (reg_ack === 1'b1 && reg_ack_before === 1'b0) begin
      if (low_at_edge && reg_edges_after_fall >= 5)
        fail($sformatf("reg_ack rose at reg_clk edge %0d after rst_n fell, with rst_n still low",
                       reg_edges_after_fall));
      if (risen_at_edge && reg_edges_after_rise <= 3)
        fail($sformatf("reg_ack rose at reg_clk edge %0d after rst_n rose", reg_edges_after_rise));
      if (risen_at_edge && reg_edges_after_rise == 4)
        acks_at_fourth_edge++;
    end
    reg_ack_before = reg_ack;
  end

  // cycle count for rates measured by the bench itself
  longint cycles = 0;
  always @(posedge clk)
    cycles++;

  // verdict
  int errors = 0;

  function automatic int total_errors();
    return errors + u_reg.errors + u_stream.errors + u_fill.errors + u_sink.errors;
  endfunction

  task automatic fail(input string message);
    $display("ERROR %t %s", $realtime, message);
    errors++;
  endtask

  task automatic finish_run();
    int count;
    count = total_errors();
    if (count == 0) begin
      $display("test %s: %0d register transfers, %0d pixel words, %0d cycles", test, u_reg.transfers,
               u_sink.received, cycles);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test, count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms");
    finish_run();
  end

  // case files
  logic [31:0]  info [16];
  logic [31:0]  program_words [1024];
  logic [31:0]  mailbox [MaxRequests * 4];
  logic [127:0] frame [FrameWords];
  string        case_name;
  string        case_folder = "tests/cases";
  int           program_length;
  int           request_count;
  logic [31:0]  expected_status;

  task automatic load_case(input string name);
    string base;
    base = {case_folder, "/", name};
    case_name = name;
    for (int i = 0; i < 16; i++)
      info[i] = 0;
    $readmemh({base, ".info.hex"}, info);
    program_length = int'(info[0]);
    request_count = int'(info[3]);
    expected_status = info[6];
    if (program_length == 0 || program_length > 1024)
      $fatal(1, "case %s: bad program length %0d", name, program_length);
    $readmemh({base, ".imem.hex"}, program_words, 0, program_length - 1);
    u_stream.enabled = 0;
    u_stream.load({base, ".bs.hex"}, int'(info[1]));
    u_sink.load({base, ".px.hex"}, {base, ".kind.hex"}, int'(info[2]));
    if (request_count > MaxRequests)
      $fatal(1, "case %s: %0d mailbox requests", name, request_count);
    if (request_count > 0)
      $readmemh({base, ".mbox.hex"}, mailbox, 0, request_count * 4 - 1);
    if (int'(info[4]) != vdp_pkg::INTERP_LANES)
      fail($sformatf("case %s was generated for %0d lanes, the design has %0d", name, info[4],
                     vdp_pkg::INTERP_LANES));
  endtask

  // register port
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit ok;
    u_reg.write(address, data, ok);
    if (!ok)
      fail($sformatf("register write %h = %h was cut short", address, data));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    u_reg.read(address, data, ok);
    if (!ok)
      fail($sformatf("register read %h was cut short", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic load_program(input int first, input int length);
    for (int i = 0; i < length; i += 2) begin
      reg_write(12'(first + i), program_words[i]);
      reg_write(12'(first + i + 1), i + 1 < length ? program_words[i + 1] : Nop);
    end
  endtask

  // resets
  task automatic reset_pins(input bit core, input bit port, input real length_ns);
    #(real'($urandom_range(3000)) / 1000.0 + 0.013);
    if (core)
      rst_n = 0;
    if (port)
      reg_rst_n = 0;
    #(length_ns);
    if (core)
      rst_n = 1;
    if (port)
      reg_rst_n = 1;
  endtask

  task automatic settle();
    repeat (6) @(posedge reg_clk);
    repeat (8) @(posedge clk);
  endtask

  // host: serves mailbox requests until the program halts
  int          served = 0;
  int          fetched = 0;
  bit          bs_end_sent = 0;
  bit          bs_end_attempted = 0;
  bit          host_abort = 0;
  bit          host_running = 0;
  bit          cut_allowed = 0;
  bit          resync = 0;
  int          fill_delay = 0;
  longint      transform_cycles = 0;
  longint      transform_blocks = 0;
  longint      luma_cycles = 0;
  longint      luma_pixels = 0;
  int          reported_lanes = 0;
  longint      lanes_cycles [3];
  longint      lanes_pixels [3];

  // a transfer cut by a register-port reset is an error unless the test asked for that reset
  task automatic host_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit ok);
    u_reg.transfer(write, address, data, read_data, ok);
    if ($test$plusargs("trace_host"))
      $display("%t host %s %h %h ok %0d served %0d", $realtime, write ? "write" : "read", address,
               write ? data : read_data, ok, served);
    if (!ok) begin
      if (!cut_allowed)
        fail($sformatf("register %s of %h was cut short", write ? "write" : "read", address));
      resync = 1;
    end
  endtask

  // frame fetch unit: picture samples with the edges extended
  function automatic logic [7:0] sample(input int component, input int x, input int y);
    int width;
    int height;
    int base;
    int words_per_row;
    width = component == 0 ? 128 : 64;
    height = component == 0 ? 64 : 32;
    base = component == 0 ? 0 : component == 1 ? 512 : 640;
    words_per_row = width / 16;
    x = x < 0 ? 0 : x >= width ? width - 1 : x;
    y = y < 0 ? 0 : y >= height ? height - 1 : y;
    return frame[base + y * words_per_row + x / 16][8 * (x % 16) +: 8];
  endfunction

  task automatic push_fetch(input int index, input logic [31:0] words [4]);
    int mvx;
    int mvy;
    int component;
    int width;
    int height;
    int x;
    int y;
    int width_bytes;
    int words_per_row;
    int rows;
    logic [127:0] word;
    mvx = int'(signed'(words[0][15:0]));
    mvy = int'(signed'(words[0][31:16]));
    component = int'(words[1][7:0]);
    width = int'(words[1][23:16]);
    height = int'(words[1][31:24]);
    x = int'(words[2][15:0]);
    y = int'(words[2][31:16]);
    if (component > 2 || words[1][15:8] != 0) begin
      fail($sformatf("fetch %0d names component %0d, reference %0d", index, component, words[1][15:8]));
      return;
    end
    if (component == 0) begin
      x = x + (mvx >>> 2) - 2;
      y = y + (mvy >>> 2) - 2;
      width_bytes = width + 5;
      rows = height + 5;
    end else begin
      x = x + (mvx >>> 3);
      y = y + (mvy >>> 3);
      width_bytes = width + 1;
      rows = height + 1;
    end
    words_per_row = (width_bytes + 15) / 16;
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < words_per_row; c++) begin
        for (int i = 0; i < 16; i++)
          word[8 * i +: 8] = sample(component, x + 16 * c + i, y + r);
        u_fill.push(word);
      end
    fetched = index + 1;
  endtask

  // every request is a fetch, checked word for word against the model's
  task automatic handle_request(input int index, input logic [31:0] words [4]);
    if (index >= request_count) begin
      fail($sformatf("unexpected mailbox request %0d: %h %h %h %h", index, words[0], words[1],
                     words[2], words[3]));
      return;
    end
    for (int i = 0; i < 4; i++)
      if (words[i] !== mailbox[index * 4 + i])
        fail($sformatf("mailbox request %0d: MBOX%0d %h, expected %h", index, i, words[i],
                       mailbox[index * 4 + i]));
    repeat (fill_delay) @(posedge clk);
    if (index >= fetched)
      push_fetch(index, words);
    while (!u_fill.drained() && !host_abort)
      @(posedge clk);
  endtask

  // report words: tag, then up to three measured values
  task automatic take_reports();
    foreach (u_sink.reports[i]) begin
      logic [127:0] word;
      logic [7:0]   ident;
      word = u_sink.reports[i];
      ident = word[7:0];
      case (ident)
        1: begin
          transform_cycles += word[63:32];
          transform_blocks += word[95:64];
        end
        2: begin
          luma_cycles += word[63:32];
          luma_pixels += word[95:64];
        end
        3: reported_lanes = int'(word[63:32]);
        4, 5, 6: begin
          lanes_cycles[ident - 4] += word[63:32];
          lanes_pixels[ident - 4] += word[95:64];
        end
        default: ;
      endcase
      if (ident != 3 && (word[63:32] == 0 || word[63:32] > 32'd1_000_000))
        fail($sformatf("report %0d: implausible cycle count %0d", ident, word[63:32]));
    end
  endtask

  task automatic check_status(input logic [31:0] status, input bit final_state);
    logic [31:0] expected;
    if (status[31:3] != 0 || status[2] !== bs_end_sent)
      fail($sformatf("STATUS %h with BS_END %0d", status, bs_end_sent));
    expected = expected_status | (32'(bs_end_sent) << 2);
    if (final_state && status !== expected)
      fail($sformatf("final STATUS %h, expected %h", status, expected));
  endtask

  // after a register-port reset the host learns what landed from the block itself
  task automatic host_resync(output bit ok);
    logic [31:0] data;
    host_transfer(0, AddrMboxDone, 0, data, ok);
    if (!ok)
      return;
    if (int'(data) != served && int'(data) != served + 1)
      fail($sformatf("MBOX_DONE %0d after a register-port reset, %0d requests served", data, served));
    served = int'(data);
    host_transfer(0, AddrStatus, 0, data, ok);
    if (!ok)
      return;
    if (data[2] && !bs_end_attempted)
      fail($sformatf("STATUS %h after a register-port reset: BS_END set, and the host never wrote it", data));
    bs_end_sent = data[2];
    resync = 0;
  endtask

  task automatic serve(input int limit_us);
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] words [4];
    logic [31:0] unused;
    realtime     deadline;
    bit          ok;
    host_running = 1;
    deadline = $realtime + limit_us * 1000.0;
    while (!host_abort) begin
      if ($realtime > deadline) begin
        fail($sformatf("case %s did not halt within %0d us (%0d of %0d requests served)", case_name,
                       limit_us, served, request_count));
        break;
      end
      if (resync) begin
        host_resync(ok);
        continue;
      end
      if (!bs_end_sent && u_stream.done() && info[7] != 0) begin
        bs_end_attempted = 1;
        host_transfer(1, AddrBsEnd, 1, unused, ok);
        if (!ok)
          continue;
        bs_end_sent = 1;
      end
      // a read that met the reset behind an abort returns the state after that reset
      host_transfer(0, AddrMboxCount, 0, count, ok);
      if (!ok || host_abort)
        continue;
      if (count[31:16] != 0 || int'(count) < served)
        fail($sformatf("MBOX_COUNT %h after %0d requests served", count, served));
      while (served < int'(count[15:0]) && !host_abort && ok) begin
        for (int i = 0; i < 4 && ok; i++)
          host_transfer(0, 12'(AddrMbox0 + i), 0, words[i], ok);
        if (!ok || host_abort)
          break;
        handle_request(served, words);
        if (host_abort)
          break;
        host_transfer(1, AddrMboxDone, 32'(served + 1), unused, ok);
        if (ok)
          served++;
      end
      if (!ok || host_abort)
        continue;
      host_transfer(0, AddrStatus, 0, status, ok);
      if (!ok || host_abort)
        continue;
      check_status(status, 0);
      if (status[0] && served == int'(count[15:0])) begin
        host_transfer(0, AddrMboxCount, 0, count, ok);
        if (ok && int'(count) == served)
          break;
      end
    end
    host_running = 0;
  endtask

  // final state of a completed run
  task automatic check_end();
    logic [31:0] status;
    reg_read(AddrStatus, status);
    check_status(status, 1);
    reg_expect(AddrMboxCount, 32'(request_count), "MBOX_COUNT at the end");
    reg_expect(AddrMboxDone, 32'(served), "MBOX_DONE at the end");
    if (request_count > 0)
      for (int i = 0; i < 4; i++)
        reg_expect(12'(AddrMbox0 + i), mailbox[(request_count - 1) * 4 + i], "last mailbox words");
    reg_expect(AddrStart, info[5], "START");
    reg_expect(AddrBsEnd, 32'(bs_end_sent), "BS_END");
    if (served != request_count)
      fail($sformatf("%0d mailbox requests served, expected %0d", served, request_count));
    repeat (40) @(posedge clk);
    if (!u_sink.done())
      fail($sformatf("case %s: %0d pixel words received, expected %0d", case_name, u_sink.received,
                     u_sink.count));
    take_reports();
  endtask

  // unlisted addresses read as zero and ignore writes
  task automatic check_unlisted();
    logic [11:0] addresses [6] = '{12'h403, 12'h40a, 12'h40f, 12'h410, 12'h800, 12'hfff};
    foreach (addresses[i]) begin
      reg_write(addresses[i], $urandom);
      reg_expect(addresses[i], 0, "unlisted address");
    end
  endtask

  // sources and sink back to the start of the case, as after a core reset
  task automatic rewind();
    served = 0;
    fetched = 0;
    bs_end_sent = 0;
    bs_end_attempted = 0;
    resync = 0;
    u_stream.restart();
    u_fill.flush();
    u_sink.restart();
  endtask

  task automatic start_case();
    int percent;
    host_abort = 0;
    u_stream.enabled = 1;
    if ($value$plusargs("stream_percent=%d", percent))
      u_stream.valid_percent = percent;
    $display("%t case %s starts", $realtime, case_name);
    reg_write(AddrStart, info[5]);
  endtask

  task automatic expect_idle_after_core_reset(input string what);
    reg_expect(AddrStatus, 32'h1, {what, ": STATUS"});
    reg_expect(AddrMboxCount, 32'h0, {what, ": MBOX_COUNT"});
    reg_write(AddrMboxDone, 0);
    reg_expect(AddrMboxDone, 32'h0, {what, ": MBOX_DONE"});
    if (px_valid)
      fail({what, ": px_valid high with the pixel FIFO reset"});
  endtask

  // every case starts from a core reset: halted, ring, FIFOs and mailbox empty
  task automatic core_reset(input string what);
    u_stream.enabled = 0;
    u_stream.restart();
    u_fill.flush();
    reset_pins(1, 0, ResetNs);
    settle();
    expect_idle_after_core_reset(what);
  endtask

  task automatic run_case(input string name, input int limit_us);
    core_reset({"before case ", name});
    load_case(name);
    load_program(0, program_length);
    rewind();
    start_case();
    serve(limit_us);
    check_end();
  endtask

  // the first fetch goes out as soon as the port opens, ahead of its request
  task automatic prefill_first_fetch();
    logic [31:0] words [4];
    for (int i = 0; i < request_count; i++)
      if (mailbox[i * 4 + 3][31:24] == 1) begin
        if (i == 0) begin
          for (int k = 0; k < 4; k++)
            words[k] = mailbox[k];
          push_fetch(0, words);
        end
        break;
      end
  endtask

  task automatic first_reset();
    rst_n = 0;
    reg_rst_n = 0;
    #(real'(ResetNs) + 10.0);
    rst_n = 1;
    reg_rst_n = 1;
    settle();
    u_reg.armed = 1;
    u_sink.armed = 1;
  endtask

  // figures, with the stated rates as bounds: a block every two cycles, L luma pixels a cycle
  task automatic report_figures();
    real rate;
    if (reported_lanes > 0)
      $display("FIGURE interp_lanes %0d", reported_lanes);
    else
      fail("no lane count was reported");
    if (transform_blocks > 0) begin
      rate = real'(transform_cycles) / real'(transform_blocks);
      $display("FIGURE transform_cycles_per_block %0.3f", rate);
      if (rate > 2.0)
        fail($sformatf("transform burst takes %0.3f cycles a block, more than 2", rate));
    end else
      fail("no transform burst was reported");
    if (luma_cycles > 0) begin
      rate = real'(luma_pixels) / real'(luma_cycles);
      $display("FIGURE luma_pixels_per_cycle %0.3f", rate);
      if (rate < real'(reported_lanes))
        fail($sformatf("luma rate %0.3f pixels a cycle, below %0d lanes", rate, reported_lanes));
    end else
      fail("no luma rate was reported");
  endtask

  // runs
  task automatic test_workload();
    first_reset();
    u_sink.ready_percent = 85;
    u_stream.valid_percent = 90;
    u_fill.valid_percent = 90;
    run_case("workload", 1500);
    report_figures();
  endtask

  // the sink alternates long stalls, which fill the pixel FIFO, with bursts
  task automatic test_hazards();
    first_reset();
    u_sink.mode = 3;
    u_stream.valid_percent = 60;
    u_fill.valid_percent = 50;
    run_case("hazards", 1000);
  endtask

  task automatic test_backpressure();
    first_reset();
    u_sink.mode = 1;
    u_stream.valid_percent = 50;
    u_fill.valid_percent = 40;
    fork
      forever begin
        repeat (700) @(posedge clk);
        case (u_sink.mode)
          1: begin
            u_sink.mode = 0;
            u_sink.ready_percent = 50;
          end
          0: u_sink.mode = u_sink.ready_percent == 50 ? 3 : 1;
          default: begin
            u_sink.mode = 0;
            u_sink.ready_percent = 15;
          end
        endcase
      end
    join_none
    run_case("backpressure", 1000);
    disable fork;
  endtask

  task automatic test_stream_end();
    first_reset();
    u_stream.valid_percent = 30;
    run_case("stream_end", 500);
    u_stream.valid_percent = 100;
    run_case("stream_end", 500);

    // a stream that starts late and then trickles in, so that decodes wait on a short window
    u_stream.delay = 300;
    u_stream.gap = 20;
    run_case("stream_end", 500);
    u_stream.delay = 0;
    u_stream.gap = 0;
  endtask

  // a slow fetch unit that starts late: reads must wait for the ring and let the fill through
  task automatic test_ring_wait();
    first_reset();
    u_fill.gap = 11;
    fill_delay = 150;
    u_sink.ready_percent = 70;
    run_case("ring_wait", 1000);
  endtask

  task automatic test_lanes();
    first_reset();
    u_sink.ready_percent = 90;
    run_case("lanes_luma", 1000);
    run_case("lanes_chroma", 1000);
    for (int i = 0; i < 3; i++)
      if (lanes_cycles[i] > 0) begin
        real rate;
        rate = real'(lanes_pixels[i]) / real'(lanes_cycles[i]);
        $display("FIGURE lanes_w%0d_luma_pixels_per_cycle %0.3f", 4 << i, rate);
        if ((4 << i) % vdp_pkg::INTERP_LANES == 0 && rate < real'(vdp_pkg::INTERP_LANES))
          fail($sformatf("width %0d: %0.3f luma pixels a cycle, below %0d lanes", 4 << i, rate,
                         vdp_pkg::INTERP_LANES));
      end else
        fail($sformatf("no rate reported for width %0d", 4 << i));
  endtask

  // base instructions, permute functions, unit registers and unimplemented instructions
  task automatic test_isa();
    string error_cases [7] = '{"isa_opcode", "isa_perm", "isa_system", "isa_fence", "isa_funct7",
                               "isa_shift", "isa_drain"};
    first_reset();
    u_sink.ready_percent = 70;

    // a START while the core runs is ignored
    core_reset("before case isa");
    load_case("isa");
    load_program(0, program_length);
    rewind();
    start_case();
    reg_write(AddrStart, info[5]);
    reg_expect(AddrStatus, 32'h0, "STATUS after a START while running");
    serve(200);
    check_end();

    run_case("isa_units", 200);

    // ERROR holds until a START that starts the core, here at the ecall in word 0
    foreach (error_cases[i]) begin
      run_case(error_cases[i], 100);
      reg_write(AddrStart, 0);
      repeat (20) @(posedge clk);
      reg_expect(AddrStatus, 32'h1, {error_cases[i], ": STATUS after a START at the ecall"});
    end
  endtask

  // resets
  task automatic randomize_inputs(input int length_ns);
    u_reg.armed = 0;
    u_reg.chaos = 1;
    u_stream.chaos = 1;
    u_fill.chaos = 1;
    u_sink.mode = 0;
    u_sink.ready_percent = 50;
    #(real'(length_ns));
  endtask

  task automatic calm_inputs();
    u_reg.armed = 1;
    u_reg.chaos = 0;
    u_stream.chaos = 0;
    u_fill.chaos = 0;
    u_reg.reg_req <= 0;
  endtask


  // one reset in the middle of the traffic case, then the case again from its start
  task automatic reset_mid_traffic(input bit core, input bit port, input int delay_cycles);
    string what;
    what = $sformatf("reset core %0d port %0d after %0d cycles", core, port, delay_cycles);
    core_reset(what);
    load_case("traffic");
    rewind();
    start_case();
    fork
      serve(400);
    join_none
    repeat (delay_cycles) @(posedge clk);
    if (!host_running)
      fail({what, ": the case ended before the reset"});
    cut_allowed = port;
    $display("%t %s", $realtime, what);
    if (core) begin
      host_abort = 1;
      fork
        reset_pins(1, port, ResetNs);
      join_none

      // the senders start over while the ports are held, so word 0 waits at the pins
      wait (core_hold);
      u_stream.restart();
      u_fill.flush();
      u_sink.restart();
      fetched = 0;
      prefill_first_fetch();
      wait (!host_running);
      wait (rst_n && reg_rst_n);
      cut_allowed = 0;
      served = 0;
      bs_end_sent = 0;
      bs_end_attempted = 0;
      resync = 0;
      settle();
      expect_idle_after_core_reset(what);
      start_case();
      serve(400);
    end else begin
      reset_pins(0, 1, ResetNs);
      wait (!host_running);
      cut_allowed = 0;
    end
    check_end();
  endtask

  // a status read and a write that meet a core reset wait for it to end
  task automatic access_during_core_reset();
    logic [31:0] data;
    realtime     rise;
    bit          ok;
    rst_n = 0;
    #(5.0 + real'($urandom_range(2000)) / 1000.0);
    fork
      begin
        #(real'(ResetNs) - 5.0);
        rst_n = 1;
        rise = $realtime;
      end
      u_reg.read(AddrStatus, data, ok);
    join
    if (!ok || data !== 32'h1)
      fail($sformatf("STATUS read during a core reset: %h (ok %0d), expected 1", data, ok));
    if (u_reg.ack_time < rise + 3.0 * period_ns)
      fail($sformatf("STATUS read during a core reset acknowledged at %t, reset ended at %t",
                     u_reg.ack_time, rise));
    rst_n = 0;
    #3.0;
    fork
      begin
        #(real'(ResetNs) - 3.0);
        rst_n = 1;
        rise = $realtime;
      end
      u_reg.write(AddrMboxDone, 32'h5a5a, ok);
    join
    if (!ok || u_reg.ack_time < rise + 3.0 * period_ns)
      fail($sformatf("MBOX_DONE write during a core reset acknowledged at %t, reset ended at %t",
                     u_reg.ack_time, rise));
    reg_expect(AddrMboxDone, 32'h5a5a, "MBOX_DONE written during a core reset");
    reg_write(AddrMboxDone, 0);
  endtask

  task automatic test_resets();
    int delay;
    // both resets together from a random state; the inputs calm down as the pins rise
    randomize_inputs(120);
    reset_pins(1, 1, ResetNs);
    calm_inputs();
    rewind();
    settle();
    u_reg.armed = 1;
    u_sink.armed = 1;
    u_sink.ready_percent = 80;
    expect_idle_after_core_reset("first reset from a random state");
    run_case("traffic", 400);

    // each reset alone and both together, in mid-traffic
    u_stream.valid_percent = 80;
    u_fill.valid_percent = 80;
    reset_mid_traffic(1, 0, 600 + int'($urandom_range(1500)));
    delay = 600 + int'($urandom_range(1500));
    void'($value$plusargs("port_reset_delay=%d", delay));
    reset_mid_traffic(0, 1, delay);
    reset_mid_traffic(1, 1, 600 + int'($urandom_range(1500)));

    // random state again, with the core running
    core_reset("before the random state");
    load_case("traffic");
    rewind();
    start_case();
    fork
      serve(400);
    join_none
    repeat (1000) @(posedge clk);
    host_abort = 1;
    wait (!host_running);
    randomize_inputs(30);
    reset_pins(1, 1, ResetNs);
    calm_inputs();
    rewind();
    settle();
    u_sink.ready_percent = 80;
    expect_idle_after_core_reset("both resets with random inputs");
    start_case();
    serve(400);
    check_end();

    access_during_core_reset();
  endtask

  // sweep a reset's start over one register transfer
  task automatic reset_in_transfer(input bit core, input bit port, input bit write, input int step);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    bit          ok;
    string       what;
    what = $sformatf("reset core %0d port %0d at step %0d of a %s", core, port, step,
                     write ? "write" : "read");
    previous = $urandom & 32'hffff;
    value = ($urandom & 32'hfffe) | 32'h1;
    reg_write(AddrMboxDone, previous);
    cut_allowed = port;
    fork
      u_reg.transfer(write, write ? AddrMboxDone : AddrStatus, value, data, ok);
      begin
        @(posedge reg_req);
        #(real'(step) * period_ns);
        reset_pins(core, port, ResetNs);
      end
    join
    cut_allowed = 0;
    settle();
    if (!write && ok && data !== 32'h1)
      fail($sformatf("%s: STATUS %h, expected 1", what, data));
    if (!port && !ok)
      fail({what, ": transfer cut short by a core reset"});
    reg_read(AddrMboxDone, data);
    if (write) begin
      if (!(data === value || (core && data === 0) || (!core && data === previous)))
        fail($sformatf("%s: MBOX_DONE %h, expected %h or %h", what, data, value, core ? 0 : previous));
    end else if (!(data === previous || (core && data === 0)))
      fail($sformatf("%s: MBOX_DONE %h, expected %h%s", what, data, previous, core ? " or 0" : ""));
    value = $urandom & 32'hffff;
    reg_write(AddrMboxDone, value);
    reg_expect(AddrMboxDone, value, {what, ": MBOX_DONE written afterwards"});
    reg_expect(AddrStatus, 32'h1, {what, ": STATUS afterwards"});
  endtask

  // a read held over a core reset, with the pin rising at ten points of the reg_clk period
  task automatic read_over_core_release();
    logic [31:0] data;
    bit          ok;
    acks_at_fourth_edge = 0;
    for (int step = 0; step < 10; step++) begin
      reg_write(AddrMboxDone, 32'h3c5a + step);
      @(posedge reg_clk);
      #1.0;
      rst_n = 0;
      fork
        u_reg.read(AddrMboxDone, data, ok);
        begin
          #(real'(ResetNs));
          @(posedge reg_clk);
          #(0.25 + 0.5 * real'(step));
          rst_n = 1;
        end
      join
      if (!ok || data !== 32'h0)
        fail($sformatf("MBOX_DONE read over a core reset that ends %0.2f ns after a reg_clk edge: %h (ok %0d)",
                       0.25 + 0.5 * real'(step), data, ok));
      settle();
    end
    $display("%t %0d of 10 reads over a core reset acknowledged at the fourth reg_clk edge", $realtime,
             acks_at_fourth_edge);
  endtask

  task automatic test_reset_cdc();
    first_reset();
    for (int kind = 1; kind <= 3; kind++)
      for (int step = 0; step < 56; step += 1)
        reset_in_transfer(kind[0], kind[1], step[0], step);
    read_over_core_release();
    reg_write(AddrMboxDone, 0);
    run_case("traffic", 400);
  endtask

  // instruction loads
  task automatic write_pair(input int address, input logic [31:0] even, input logic [31:0] odd);
    reg_write(12'(address), even);
    reg_write(12'(address + 1), odd);
  endtask

  task automatic run_loaded(input string name);
    core_reset({"before case ", name});
    load_case(name);
    rewind();
    start_case();
    serve(400);
    check_end();
  endtask

  task automatic test_program_load();
    int          slot;
    logic [31:0] base_even;
    logic [31:0] base_odd;
    logic [31:0] new_even;
    logic [31:0] new_odd;
    logic [31:0] unused;
    realtime     rise;
    bit          ok;
    first_reset();

    // a program of odd length that fills the memory
    run_case("load_full", 400);

    // writes while running are dropped
    load_case("load_base");
    slot = int'(info[8]);
    base_even = program_words[slot];
    base_odd = program_words[slot + 1];
    new_even = info[9];
    new_odd = info[10];
    core_reset("before the running load");
    load_program(0, program_length);
    rewind();
    start_case();
    repeat (200) @(posedge clk);
    reg_expect(AddrStatus, 32'h0, "STATUS of the waiting program");
    write_pair(slot, new_even, new_odd);
    serve(400);
    check_end();

    // a pair written during a core reset lands once the reset ends
    rst_n = 0;
    #10.0;
    fork
      begin
        #(real'(ResetNs) + 60.0);
        rst_n = 1;
        rise = $realtime;
      end
      write_pair(slot, new_even, new_odd);
    join
    if (u_reg.ack_time < rise + 3.0 * period_ns)
      fail($sformatf("instruction write during a core reset acknowledged at %t, reset ended at %t",
                     u_reg.ack_time, rise));
    settle();
    run_loaded("load_patched");

    // the held even word survives a core reset
    write_pair(slot, base_even, base_odd);
    run_loaded("load_base");
    reg_write(12'(slot), new_even);
    reset_pins(1, 0, ResetNs);
    settle();
    reg_write(12'(slot + 1), new_odd);
    run_loaded("load_patched");

    // a register-port reset loses it, and the pair is loaded again
    reg_write(12'(slot), base_even);
    reset_pins(0, 1, ResetNs);
    settle();
    write_pair(slot, base_even, base_odd);
    run_loaded("load_base");

    // instruction memory reads as zero
    reg_expect(12'(slot), 32'h0, "IMEM read");
    reg_expect(12'h3ff, 32'h0, "IMEM read");
  endtask

  initial begin
    for (int i = 0; i < 3; i++) begin
      lanes_cycles[i] = 0;
      lanes_pixels[i] = 0;
    end
    void'($value$plusargs("cases=%s", case_folder));
    $readmemh({case_folder, "/frame.hex"}, frame);
    #1;
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":     test_workload();
      "hazards":      test_hazards();
      "resets":       test_resets();
      "reset_cdc":    test_reset_cdc();
      "backpressure": test_backpressure();
      "program_load": test_program_load();
      "stream_end":   test_stream_end();
      "ring_wait":    test_ring_wait();
      "lanes":        test_lanes();
      "isa":          test_isa();
      default:        fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
