module clos_top_tb;
  import clos_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_BOUND = 600 * QUEUE_DEPTH;
  localparam int IDLE_LATENCY = 6;
  localparam int LATENCY_LIMIT = 11;
  localparam int BURST_LENGTH = 3 * QUEUE_DEPTH;
  localparam int VIRUS_WINDOW = 1500;
  localparam int VIRUS_STEP = 40;
  localparam real THROUGHPUT_LIMIT = 0.70;
  localparam logic [31:0] ID_VALUE = {ID_CODE, 8'(EGRESS_DEPTH), 8'(QUEUE_DEPTH)};
  localparam logic [CLUSTERS-1:0] ALL_PORTS = '1;
  localparam realtime NEVER = 1.0e15;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PORT_EN = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_DELIVERED = 12'h010;
  localparam logic [11:0] ADDR_LOSSES = 12'h014;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_APPLIED = 32'h2;

  // the apb clock starts at an odd phase so that its edges drift across the core clock
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_OFFSET = 3.217;
  localparam realtime ROUND_NS = 60.0;

  // interface limits of the crossing
  localparam realtime IN_FORCE_NS = 70.0;
  localparam realtime STATUS_AGE_NS = 90.0;
  localparam realtime READY_NS = 2.0 * ROUND_NS;
  localparam int READY_CYCLES = 9;
  localparam realtime APB_READY_NS = 3.0 * PCLK_PERIOD;
  localparam realtime IDLE_EARLIEST_NS = 110.0;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [CLUSTERS-1:0] cl_valid = '0;
  logic [CLUSTERS*FLIT_WIDTH-1:0] cl_flit = '0;
  logic [CLUSTERS-1:0] cl_ready;
  logic [CLUSTERS-1:0] sl_valid;
  logic [CLUSTERS*FLIT_WIDTH-1:0] sl_flit;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  clos_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cl_valid   (cl_valid),
    .cl_flit    (cl_flit),
    .cl_ready   (cl_ready),
    .sl_valid   (sl_valid),
    .sl_flit    (sl_flit),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // clocks
  realtime period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // edge counts
  longint cycle = 0;
  int reset_edges = 0;
  int apb_reset_edges = 0;
  int apb_run_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge pclk) begin
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
    apb_run_edges <= presetn ? apb_run_edges + 1 : 0;
  end

  // errors and random numbers
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors == 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  longint unsigned traffic_state = 64'h2545_f491_4f6c_dd1d;
  longint unsigned test_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic logic [31:0] traffic_random();
    return next_random(traffic_state);
  endfunction

  function automatic int test_random(int range);
    logic [31:0] value;
    value = next_random(test_state);
    return int'(value % range);
  endfunction

  // traffic settings
  typedef enum int {DEST_RANDOM, DEST_SWEEP, DEST_VIRUS, DEST_FIXED, DEST_SPREAD, DEST_ROUTE, DEST_EGRESS} dest_rule_t;

  logic [CLUSTERS-1:0] gen_sources = '0;
  int gen_rate = 0;
  int gen_replace = 0;
  dest_rule_t gen_dest_rule = DEST_RANDOM;
  int gen_fixed_dest = 0;
  int gen_route [CLUSTERS];
  int gen_limit = 0;
  bit gen_virus_data = 1'b0;
  int gen_period = 1;
  int gen_phase [CLUSTERS];
  bit drain = 1'b0;
  bit single_request [CLUSTERS];
  int single_dest [CLUSTERS];

  // port state
  logic [CLUSTERS-1:0] ready_seen = '0;
  int sent [CLUSTERS];
  logic [31:0] sequence_number [CLUSTERS];
  logic [63:0] pattern [CLUSTERS];
  longint handshakes [CLUSTERS];
  realtime last_handshake [CLUSTERS];
  longint in_flight [CLUSTERS];
  realtime ready_from [CLUSTERS];
  realtime closed_after [CLUSTERS];
  realtime closing_write = 0.0;
  bit closing_reported = 1'b0;

  // scoreboard
  longint pending [logic [FLIT_WIDTH-1:0]];
  bit discarded [logic [FLIT_WIDTH-1:0]];
  bit monitor_on = 1'b0;
  bit apb_monitor_on = 1'b0;
  logic [CLUSTERS-1:0] forbidden = '0;
  longint accepted_total = 0;
  longint delivered_total = 0;
  longint delivered_since_reset = 0;
  longint discarded_total = 0;
  bit expect_no_discard = 1'b0;
  int age_limit = 0;
  bit check_idle_latency = 1'b0;
  int latency_max = 0;
  int source_wait_max [CLUSTERS];
  longint over_limit = 0;
  bit count_window = 1'b0;
  longint window_accepted = 0;
  longint window_cycles = 0;
  longint slice_deliveries [CLUSTERS];
  realtime last_delivery = 0.0;
  int burst_port = -1;
  longint burst_edges [$];

  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      gen_phase[c] = 0;
      single_request[c] = 1'b0;
      single_dest[c] = 0;
      sent[c] = 0;
      sequence_number[c] = '0;
      handshakes[c] = 0;
      last_handshake[c] = 0.0;
      in_flight[c] = 0;
      ready_from[c] = NEVER;
      closed_after[c] = NEVER;
      gen_route[c] = 0;
      source_wait_max[c] = 0;
      slice_deliveries[c] = 0;
      pattern[c] = '0;
    end
  end

  // reference run, flits keyed by cluster and sequence number
  int reference_slice [int];
  longint reference_accept [int];
  longint reference_deliver [int];
  int reference_count [CLUSTERS];
  int reference_next [CLUSTERS];
  int reference_key [logic [FLIT_WIDTH-1:0]];
  longint reference_flits = 0;
  longint reference_losses = 0;
  longint reference_last = 0;
  bit reference_armed = 1'b0;
  bit reference_on = 1'b0;
  longint reference_start = 0;
  longint reference_seen = 0;
  longint reference_mismatches = 0;
  longint reference_total_mismatches = 0;

  function automatic int flit_key(int c, int k);
    return c * 65536 + k;
  endfunction

  function automatic void reference_mismatch(string text);
    reference_mismatches++;
    if (reference_mismatches <= 8)
      $display("reference mismatch at edge %0d: %s", cycle - reference_start, text);
  endfunction

  function automatic void reference_accepted(int c, logic [FLIT_WIDTH-1:0] flit);
    int k;
    longint edge_index;
    k = int'(flit[55:32]);
    edge_index = cycle - reference_start;
    reference_key[flit] = flit_key(c, k);
    if (edge_index != reference_accept[flit_key(c, k)])
      reference_mismatch($sformatf("flit %0d of cluster %0d accepted, the model accepts it at edge %0d", k, c,
                                   reference_accept[flit_key(c, k)]));
  endfunction

  function automatic void reference_delivered(int s, logic [FLIT_WIDTH-1:0] flit);
    int key;
    longint edge_index;
    key = reference_key[flit];
    reference_key.delete(flit);
    reference_seen++;
    edge_index = cycle - reference_start;
    if (edge_index != reference_deliver[key] || s != reference_slice[key])
      reference_mismatch($sformatf("flit %0d of cluster %0d delivered at slice %0d, the model delivers it at edge %0d",
                                   key % 65536, key / 65536, s, reference_deliver[key]));
  endfunction

  // every flit carries its source in data bits 62:58, inverted when bit 63 is set
  function automatic int source_of(logic [FLIT_WIDTH-1:0] flit);
    logic [4:0] source;
    source = flit[62:58] ^ {5{flit[63]}};
    return int'(source);
  endfunction

  function automatic void accept_flit(int c, logic [FLIT_WIDTH-1:0] flit);
    if (forbidden[c])
      fail($sformatf("cluster port %0d accepted a flit while it is disabled or the network is off", c));
    if ($realtime - period_ns / 2.0 > closed_after[c] && !closing_reported) begin
      fail($sformatf("cluster port %0d accepted a flit %.1f ns after the write that disabled it", c,
                     $realtime - period_ns / 2.0 - closing_write));
      closing_reported = 1'b1;
    end
    if (pending.exists(flit))
      fail($sformatf("testbench made the flit %h twice", flit));
    pending[flit] = cycle;
    accepted_total++;
    handshakes[c]++;
    in_flight[c]++;
    sent[c]++;
    last_handshake[c] = $realtime - period_ns / 2.0;
    if (count_window)
      window_accepted++;
    if (c == burst_port)
      burst_edges.push_back(cycle);
    if (reference_on)
      reference_accepted(c, flit);
  endfunction

  function automatic void deliver_flit(int s, logic [FLIT_WIDTH-1:0] flit);
    int latency;
    int source;
    if (int'(flit[DEST_LSB +: DEST_WIDTH]) != s)
      fail($sformatf("flit %h for slice %0d delivered at slice %0d", flit, flit[DEST_LSB +: DEST_WIDTH], s));
    if (!pending.exists(flit)) begin
      if (discarded.exists(flit))
        fail($sformatf("flit %h at slice %0d was discarded by a core reset and still delivered", flit, s));
      else
        fail($sformatf("flit %h at slice %0d was never accepted, or is delivered twice or changed", flit, s));
      return;
    end
    latency = int'(cycle - pending[flit]);
    pending.delete(flit);
    if (reference_key.exists(flit))
      reference_delivered(s, flit);
    delivered_total++;
    delivered_since_reset++;
    last_delivery = $realtime - period_ns / 2.0;
    slice_deliveries[s]++;
    source = source_of(flit);
    in_flight[source]--;
    if (latency > source_wait_max[source])
      source_wait_max[source] = latency;
    if (latency_max == 0 || latency > latency_max)
      latency_max = latency;
    if (check_idle_latency && latency != IDLE_LATENCY)
      fail($sformatf("flit %h took %0d cycles without contention, not %0d", flit, latency, IDLE_LATENCY));
    if (age_limit > 0 && latency > age_limit) begin
      over_limit++;
      if (over_limit == 1)
        fail($sformatf("flit %h from cluster %0d waited %0d cycles, over %0d", flit, source, latency, age_limit));
    end
  endfunction

  function automatic void discard_all();
    if (expect_no_discard && pending.size() > 0)
      fail($sformatf("core reset after STATUS.IDLE read 1 discarded %0d flits", pending.size()));
    foreach (pending[flit])
      discarded[flit] = 1'b1;
    discarded_total += pending.size();
    pending.delete();
    delivered_since_reset = 0;
    for (int c = 0; c < CLUSTERS; c++)
      in_flight[c] = 0;
  endfunction

  // report the first flit that outlives the bound, the rest show up in the count at delivery
  bit age_reported = 1'b0;

  function automatic void check_ages();
    if (age_reported)
      return;
    foreach (pending[flit])
      if (cycle - pending[flit] > age_limit && !age_reported) begin
        fail($sformatf("flit %h from cluster %0d is still undelivered after %0d cycles", flit, source_of(flit),
                       cycle - pending[flit]));
        age_reported = 1'b1;
      end
  endfunction

  // Every VIRUS_STEP flits the virus moves each port one slice port on, so that the port bits stored in an
  // entry change. The egress switch keeps its sequence: a step in it made flits of the routed netlists
  // meet, so bits 67:66 of an entry stay fixed.
  function automatic int pick_dest(int c);
    int n;
    int dest;
    n = sent[c];
    case (gen_dest_rule)
      DEST_SWEEP: dest = (c + n) % CLUSTERS;
      DEST_VIRUS: dest = 4 * ((c / 4 + c % 4 + n) % 8) + (c + n / VIRUS_STEP) % 4;
      DEST_FIXED: dest = gen_fixed_dest;
      DEST_SPREAD: dest = PORTS * ((c / PORTS + n) % TILES) + (c + n) % PORTS;
      DEST_ROUTE: dest = gen_route[c];
      DEST_EGRESS: dest = PORTS * gen_fixed_dest + int'(traffic_random() % PORTS);
      default: dest = int'(traffic_random() % CLUSTERS);
    endcase
    return dest;
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] make_flit(int c, int dest);
    logic [63:0] data;
    logic [31:0] header;
    bit invert;
    bit turn;
    int n;
    n = sent[c];
    sequence_number[c]++;
    if (gen_virus_data) begin
      // Flits n and n + QUEUE_DEPTH usually share a queue entry, so the phase flips once more every
      // QUEUE_DEPTH flits and each entry is written with the inverse of its last word. A link stage or
      // egress FIFO takes every eighth flit of a port, all in one phase, so the phase also turns every
      // VIRUS_STEP flits.
      turn = (n / VIRUS_STEP) % 2 == 1;
      invert = ((n + n / QUEUE_DEPTH) % 2 == 1) ^ turn;
      data = invert ? ~pattern[c] : pattern[c];

      // The sequence number flips with the data but for bit 2, which changes at every rewrite of an
      // entry by itself and follows the turn alone. VIRUS_STEP is no power of two, so that no higher
      // bit of the sequence number turns in step with the phase.
      header = sequence_number[c] ^ (invert ? 32'hFFFF_FFFB : 32'h0) ^ (turn ? 32'h4 : 32'h0);
    end else begin
      data = {1'b0, 5'(c), 2'b00, sequence_number[c][23:0], traffic_random()};
      header = traffic_random();
    end
    return {header[10:0], 5'(dest), data};
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] reference_flit(int c, int k);
    logic [63:0] data;
    logic [31:0] header;
    data = {1'b0, 5'(c), 2'b00, 24'(k), traffic_random()};
    header = traffic_random();
    return {header[10:0], 5'(reference_slice[flit_key(c, k)]), data};
  endfunction

  // core side: handshakes, deliveries and the next inputs, half a cycle away from the edges
  always @(negedge clk) begin
    logic [CLUSTERS-1:0] accepted;
    logic [CLUSTERS-1:0] next_valid;
    logic [CLUSTERS*FLIT_WIDTH-1:0] next_flit;

    accepted = cl_valid & ready_seen;
    if (monitor_on) begin
      if ($isunknown(cl_ready) || $isunknown(sl_valid))
        fail($sformatf("cl_ready %h or sl_valid %h is unknown", cl_ready, sl_valid));
      for (int c = 0; c < CLUSTERS; c++)
        if (accepted[c] === 1'b1)
          accept_flit(c, cl_flit[c*FLIT_WIDTH +: FLIT_WIDTH]);
      if (!rst_n && reset_edges >= 3 && cl_ready != '0)
        fail($sformatf("cl_ready is %h %0d cycles into the core reset", cl_ready, reset_edges));
      if (!rst_n && reset_edges >= 6 && sl_valid != '0)
        fail($sformatf("sl_valid is %h %0d cycles into the core reset", sl_valid, reset_edges));
      for (int s = 0; s < CLUSTERS; s++)
        if (sl_valid[s] === 1'b1)
          deliver_flit(s, sl_flit[s*FLIT_WIDTH +: FLIT_WIDTH]);
      if (!rst_n && reset_edges == 6)
        discard_all();

      // an allowed port with a free entry is ready, and an entry is free while fewer flits are undelivered
      for (int c = 0; c < CLUSTERS; c++)
        if (rst_n && $realtime - period_ns / 2.0 >= ready_from[c] && in_flight[c] < QUEUE_DEPTH
            && cl_ready[c] !== 1'b1) begin
          fail($sformatf("cluster port %0d is not ready with %0d flits undelivered", c, in_flight[c]));
          ready_from[c] = NEVER;
        end
      if (age_limit > 0 && cycle % 16 == 0)
        check_ages();
      if (count_window)
        window_cycles++;
    end

    // next inputs
    if (reference_armed && !reference_on) begin
      reference_on = 1'b1;
      reference_start = cycle;
    end
    next_valid = '0;
    next_flit = cl_flit;
    for (int c = 0; c < CLUSTERS; c++) begin
      bit waiting;
      waiting = cl_valid[c] && !accepted[c];
      // a refused flit may be withdrawn or swapped only after a cycle with cl_ready 0
      if (waiting && ready_seen[c] !== 1'b1 && (drain || (gen_replace > 0 && traffic_random() % 256 < gen_replace)))
        waiting = 1'b0;
      if (waiting) begin
        next_valid[c] = 1'b1;
      end else if (single_request[c]) begin
        single_request[c] = 1'b0;
        next_valid[c] = 1'b1;
        next_flit[c*FLIT_WIDTH +: FLIT_WIDTH] = make_flit(c, single_dest[c]);
      end else if (reference_on && reference_next[c] < reference_count[c]) begin
        next_valid[c] = 1'b1;
        next_flit[c*FLIT_WIDTH +: FLIT_WIDTH] = reference_flit(c, reference_next[c]);
        reference_next[c]++;
      end else if (!drain && gen_sources[c] && (gen_limit == 0 || sent[c] < gen_limit)
                   && cycle % gen_period == gen_phase[c]
                   && (gen_rate >= 256 || traffic_random() % 256 < gen_rate)) begin
        next_valid[c] = 1'b1;
        next_flit[c*FLIT_WIDTH +: FLIT_WIDTH] = make_flit(c, pick_dest(c));
      end
    end
    ready_seen = cl_ready;
    cl_valid = next_valid;
    cl_flit = next_flit;
  end

  // apb side
  always @(negedge pclk)
    if (apb_monitor_on) begin
      if (!presetn && apb_reset_edges >= 3 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b %0d cycles into the APB reset", apb_pready, apb_reset_edges));
      if (presetn && apb_run_edges >= 3 && apb_pready !== 1'b1)
        fail($sformatf("apb_pready is %b %0d cycles after the APB reset", apb_pready, apb_run_edges));
    end

  realtime last_write_edge = 0.0;
  realtime last_read_edge = 0.0;
  realtime last_read_sample = 0.0;
  int pending_at_read = 0;
  longint accepted_at_read = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit at_once = 1'b0);
    int waits;
    if (!at_once)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD / 4.0);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
      waits++;
    end
    if (waits > 0)
      fail($sformatf("APB access to %h waited %0d cycles", address, waits));
    rdata = apb_prdata;
    error = apb_pslverr;
    last_read_sample = $realtime;
    pending_at_read = pending.size();
    accepted_at_read = accepted_total;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("APB access to %h returns unknown data %h or error %b", address, rdata, error));
    @(posedge pclk);
    if (write)
      last_write_edge = $realtime;
    else
      last_read_edge = $realtime;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error, at_once);
    if (error !== 1'b0)
      fail($sformatf("read of %h completes with apb_pslverr", address));
  endtask

  // enables as written, and the time from which each port must be allowed in the core
  logic ctrl_value = 1'b1;
  logic [CLUSTERS-1:0] port_en_value = '1;

  function automatic logic [CLUSTERS-1:0] allowed_ports();
    return ctrl_value ? port_en_value : '0;
  endfunction

  function automatic void stop_ports(input logic [CLUSTERS-1:0] ports);
    for (int c = 0; c < CLUSTERS; c++)
      if (ports[c])
        ready_from[c] = NEVER;
  endfunction

  function automatic void allow_ports(input logic [CLUSTERS-1:0] ports, input realtime from);
    for (int c = 0; c < CLUSTERS; c++)
      if (ports[c])
        ready_from[c] = from;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] unused;
    logic error;
    logic [CLUSTERS-1:0] old_allowed;
    bit enables;
    old_allowed = allowed_ports();
    enables = address[11:2] == ADDR_CTRL[11:2] || address[11:2] == ADDR_PORT_EN[11:2];
    if (address[11:2] == ADDR_CTRL[11:2])
      ctrl_value = data[0];
    if (address[11:2] == ADDR_PORT_EN[11:2])
      port_en_value = data;
    if (enables)
      stop_ports(old_allowed & ~allowed_ports());
    apb_access(1'b1, address, data, unused, error, at_once);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h completes with apb_pslverr", data, address));
    if (enables)
      allow_ports(allowed_ports() & ~old_allowed, last_write_edge + IN_FORCE_NS);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input bit at_once = 1'b0);
    logic [31:0] data;
    reg_read(address, data, at_once);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic unmapped_access(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s of unmapped offset %h completes without apb_pslverr", write ? "write" : "read", address));
    if (!write && data !== '0)
      fail($sformatf("read of unmapped offset %h returns %h", address, data));
  endtask

  task automatic wait_status(input logic [31:0] mask, input realtime limit, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == mask)
        break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: STATUS still %h after %.0f ns", what, status, $realtime - start));
        break;
      end
    end
  endtask

  // apply the enables, and forbid handshakes on stopped ports once STATUS shows them in force
  realtime disable_ns_max = 0.0;

  task automatic configure(input bit network, input logic [CLUSTERS-1:0] ports, input string what,
                           input bit expect_drop = 1'b0);
    logic [31:0] status;
    logic [CLUSTERS-1:0] stopped;
    realtime written;
    bit changed;
    stopped = network ? ~ports : ALL_PORTS;
    forbidden = forbidden & stopped;
    changed = 1'b0;
    written = $realtime;
    if (network != ctrl_value) begin
      reg_write(ADDR_CTRL, {31'b0, network});
      written = last_write_edge;
      changed = 1'b1;
    end
    if (ports != port_en_value) begin
      reg_write(ADDR_PORT_EN, ports);
      written = changed ? written : last_write_edge;
      changed = 1'b1;
    end
    if (expect_drop) begin
      reg_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b00)
        fail($sformatf("%s: STATUS reads %h right after the write", what, status));
    end
    wait_status(STATUS_APPLIED, 8 * ROUND_NS, what);
    for (int c = 0; c < CLUSTERS; c++)
      if (changed && stopped[c] && !forbidden[c] && last_handshake[c] > written) begin
        if (last_handshake[c] - written > disable_ns_max)
          disable_ns_max = last_handshake[c] - written;
        if (last_handshake[c] > written + IN_FORCE_NS)
          fail($sformatf("%s: cluster port %0d accepted %.1f ns after the write", what, c, last_handshake[c] - written));
      end
    forbidden = stopped;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  realtime ready_ns_max = 0.0;

  task automatic wait_ready(input logic [CLUSTERS-1:0] mask, input realtime since, input realtime limit,
                            input string what);
    logic [CLUSTERS-1:0] seen;
    realtime rise;
    seen = cl_ready;
    rise = $realtime;
    while ((seen & mask) != mask) begin
      @(negedge clk);
      seen = seen | cl_ready;
      rise = $realtime - period_ns / 2.0;
      if (rise - since > limit + 2.0 * ROUND_NS) begin
        fail($sformatf("%s: cluster ports %h not ready %.1f ns after the reset", what, mask & ~seen, rise - since));
        return;
      end
    end
    if (rise - since > limit)
      fail($sformatf("%s: cl_ready rose %.1f ns after the reset, over %.1f ns", what, rise - since, limit));
    if (rise - since > ready_ns_max)
      ready_ns_max = rise - since;
    allow_ports(mask, $realtime);
  endtask

  task automatic drain_network(input string what);
    longint start;
    drain = 1'b1;
    start = cycle;
    while (pending.size() > 0 && cycle - start < WAIT_BOUND + 200)
      @(negedge clk);
    if (pending.size() > 0) begin
      int shown = 0;
      fail($sformatf("%s: %0d flits undelivered %0d cycles after the traffic stopped", what, pending.size(), cycle - start));
      foreach (pending[flit])
        if (shown++ < 4)
          $display("  flit %h from cluster %0d accepted at cycle %0d", flit, source_of(flit), pending[flit]);
    end
    wait_cycles(2);
    drain = 1'b0;
  endtask

  task automatic stop_traffic();
    gen_sources = '0;
    gen_rate = 0;
    gen_replace = 0;
    gen_period = 1;
    gen_limit = 0;
    gen_dest_rule = DEST_RANDOM;
    gen_virus_data = 1'b0;
    for (int c = 0; c < CLUSTERS; c++)
      gen_phase[c] = 0;
  endtask

  task automatic start_traffic(input int rate, input int replace);
    stop_traffic();
    gen_rate = rate;
    gen_replace = replace;
    gen_sources = ALL_PORTS;
  endtask

  task automatic reset_latency();
    latency_max = 0;
    for (int c = 0; c < CLUSTERS; c++)
      source_wait_max[c] = 0;
  endtask

  function automatic bit pclk_phase_within(realtime low, realtime high);
    realtime phase;
    phase = $realtime - PCLK_OFFSET;
    phase = phase - $floor(phase / PCLK_PERIOD) * PCLK_PERIOD;
    return phase >= low && phase <= high;
  endfunction

  realtime reset_released = 0.0;

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    stop_ports(ALL_PORTS);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    reset_released = $realtime;
    allow_ports(allowed_ports(), reset_released + READY_NS + READY_CYCLES * period_ns);
  endtask

  // disabled ports may come back once the reset values can reach the core
  task automatic apb_reset();
    realtime start;
    @(negedge pclk);
    presetn = 1'b0;
    start = $realtime;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    reset_released = $realtime;
    ctrl_value = 1'b1;
    port_en_value = '1;
    forbidden = '0;
    for (int c = 0; c < CLUSTERS; c++)
      if (ready_from[c] > start)
        ready_from[c] = reset_released + APB_READY_NS + READY_NS;
  endtask

  task automatic wait_apb_ready();
    int count = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && count < 10) begin
      @(negedge pclk);
      count++;
    end
  endtask

  // power-up
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(40.0);
    monitor_on = 1'b1;
    #(40.0);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_ready(ALL_PORTS, $realtime, APB_READY_NS + READY_NS + READY_CYCLES * period_ns, "power-up");
    apb_monitor_on = 1'b1;
  endtask

  // end of every run
  task automatic final_checks(input string what);
    logic [31:0] losses;
    stop_traffic();
    drain_network(what);
    #(STATUS_AGE_NS);
    reg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_APPLIED, "STATUS after the drain");
    reg_expect(ADDR_DELIVERED, delivered_since_reset[31:0], "DELIVERED after the drain");
    reg_read(ADDR_LOSSES, losses);
    if (over_limit > 0)
      fail($sformatf("%0d flits waited longer than %0d cycles", over_limit, WAIT_BOUND));
    if (ready_ns_max > 0.0)
      $display("FIGURE ready_ns %.1f", ready_ns_max);
    if (disable_ns_max > 0.0)
      $display("FIGURE disable_ns %.1f", disable_ns_max);
    $display("FIGURE losses %0d", losses);
    $display("FIGURE delivered %0d", delivered_total);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic read_losses(output logic [31:0] losses);
    #(STATUS_AGE_NS);
    reg_read(ADDR_LOSSES, losses);
  endtask

  task automatic wait_all_sent(input int count, input int limit);
    longint start;
    bit done;
    start = cycle;
    do begin
      @(negedge clk);
      done = 1'b1;
      for (int c = 0; c < CLUSTERS; c++)
        if (gen_sources[c] && sent[c] < count)
          done = 1'b0;
    end while (!done && cycle - start < limit);
    if (!done)
      fail($sformatf("not every cluster sent %0d flits in %0d cycles", count, limit));
  endtask

  // smoke
  task automatic test_smoke();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    start_traffic(64, 32);
    gen_dest_rule = DEST_SWEEP;
    gen_limit = CLUSTERS;
    for (int c = 0; c < CLUSTERS; c++)
      sent[c] = 0;
    wait_all_sent(CLUSTERS, 2000);
    start_traffic(256, 0);
    wait_cycles(300);
    stop_traffic();
    drain_network("smoke");
    for (int s = 0; s < CLUSTERS; s++)
      if (slice_deliveries[s] < CLUSTERS)
        fail($sformatf("slice %0d received %0d flits, expected at least %0d", s, slice_deliveries[s], CLUSTERS));
  endtask

  // uniform random
  task automatic test_uniform();
    real throughput;
    start_traffic(256, 0);
    wait_cycles(200);
    window_accepted = 0;
    window_cycles = 0;
    count_window = 1'b1;
    wait_cycles(1000);
    count_window = 1'b0;
    throughput = real'(window_accepted) / (real'(CLUSTERS) * real'(window_cycles));
    $display("FIGURE uniform_throughput %.3f", throughput);
    if (throughput < THROUGHPUT_LIMIT)
      fail($sformatf("uniform throughput %.3f is below %.2f", throughput, THROUGHPUT_LIMIT));
  endtask

  // single flits through an idle network
  task automatic test_idle();
    logic [31:0] losses;
    stop_traffic();
    reset_latency();
    check_idle_latency = 1'b1;
    for (int c = 0; c < CLUSTERS; c++)
      for (int e = 0; e < TILES; e++) begin
        longint target;
        longint start;
        target = delivered_total + 1;
        single_dest[c] = PORTS * e + (c + e) % PORTS;
        single_request[c] = 1'b1;
        start = cycle;
        while (delivered_total < target && cycle - start < 10 * LATENCY_LIMIT)
          @(negedge clk);
        if (delivered_total < target)
          fail($sformatf("single flit from cluster %0d to slice %0d not delivered", c, single_dest[c]));
        wait_cycles(4);
      end
    $display("FIGURE idle_latency %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("idle latency %0d is over %0d", latency_max, LATENCY_LIMIT));

    // back-to-back bursts, each entry freed at E4 and written again at E5
    for (int c = 0; c < CLUSTERS; c++) begin
      longint start;
      burst_port = c;
      burst_edges.delete();
      sent[c] = 0;
      gen_dest_rule = DEST_SPREAD;
      gen_rate = 256;
      gen_limit = BURST_LENGTH;
      gen_sources = 32'h1 << c;
      start = cycle;
      while ((sent[c] < BURST_LENGTH || pending.size() > 0) && cycle - start < 4 * BURST_LENGTH + 10 * LATENCY_LIMIT)
        @(negedge clk);
      stop_traffic();
      if (burst_edges.size() != BURST_LENGTH || pending.size() > 0)
        fail($sformatf("burst of cluster %0d: %0d of %0d flits accepted, %0d undelivered", c, burst_edges.size(),
                       BURST_LENGTH, pending.size()));
      foreach (burst_edges[k])
        if (burst_edges[k] - burst_edges[0] != k + k / QUEUE_DEPTH) begin
          fail($sformatf("burst of cluster %0d: flit %0d accepted %0d cycles after the first, expected %0d", c, k,
                         burst_edges[k] - burst_edges[0], k + k / QUEUE_DEPTH));
          break;
        end
      wait_cycles(4);
    end
    burst_port = -1;
    check_idle_latency = 1'b0;
    read_losses(losses);
    if (losses != 0)
      fail($sformatf("LOSSES reads %0d after single flits and bursts from one port", losses));
  endtask

  // power virus
  task automatic test_workload();
    real rate;
    realtime start;
    longint count_before [CLUSTERS];
    logic [31:0] losses;
    stop_traffic();
    for (int c = 0; c < CLUSTERS; c++) begin
      sent[c] = 0;
      pattern[c] = {1'b0, 5'(c), 26'(traffic_random()), traffic_random()};
    end
    gen_virus_data = 1'b1;
    gen_dest_rule = DEST_VIRUS;
    gen_rate = 256;
    gen_sources = ALL_PORTS;
    check_idle_latency = 1'b1;
    wait_cycles(100);
    window_accepted = 0;
    window_cycles = 0;
    start = $realtime;
    count_window = 1'b1;
    for (int c = 0; c < CLUSTERS; c++)
      count_before[c] = handshakes[c];
    wait_cycles(VIRUS_WINDOW);
    count_window = 1'b0;
    rate = real'(window_accepted) / (real'(CLUSTERS) * real'(window_cycles));
    $display("FIGURE virus_accept_rate %.3f", rate);
    $display("FIGURE workload_start_ns %.1f", start);
    $display("FIGURE workload_end_ns %.1f", $realtime);

    // the virus flits never meet, so every port runs at the cap of QUEUE_DEPTH flits in five cycles
    for (int c = 0; c < CLUSTERS; c++)
      if (handshakes[c] - count_before[c] != QUEUE_DEPTH * VIRUS_WINDOW / 5)
        fail($sformatf("cluster port %0d accepted %0d flits in %0d cycles of the virus, expected %0d", c,
                       handshakes[c] - count_before[c], VIRUS_WINDOW, QUEUE_DEPTH * VIRUS_WINDOW / 5));
    stop_traffic();
    drain_network("workload");
    check_idle_latency = 1'b0;
    read_losses(losses);
    if (losses != 0)
      fail($sformatf("LOSSES reads %0d after the virus pattern", losses));
  endtask

  // every cluster to one slice
  task automatic test_hotspot();
    logic [31:0] losses;
    int hot;
    hot = test_random(CLUSTERS);
    start_traffic(256, 0);
    gen_dest_rule = DEST_FIXED;
    gen_fixed_dest = hot;
    reset_latency();
    age_limit = WAIT_BOUND;
    wait_cycles(3000);
    stop_traffic();
    drain_network("hotspot");
    age_limit = 0;
    $display("hot slice %0d", hot);
    $display("FIGURE hotspot_max_wait %0d", latency_max);
    $write("longest wait of each cluster:");
    for (int c = 0; c < CLUSTERS; c++)
      $write(" %0d", source_wait_max[c]);
    $write("\n");
    for (int c = 0; c < CLUSTERS; c++)
      if (source_wait_max[c] == 0)
        fail($sformatf("cluster %0d got no flit through to hot slice %0d", c, hot));
    read_losses(losses);
    if (losses == 0)
      fail("LOSSES reads 0 after a hot spot");
  endtask

  // registers, enables and counters
  realtime status_age_max = 0.0;

  task automatic test_apb();
    logic [31:0] values [4];
    logic [11:0] unmapped [7];
    longint count_before [CLUSTERS];
    values = '{32'h1234_5678, 32'hEDCB_A987, 32'hA5A5_5A5A, 32'hFFFF_FFFF};
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h104, 12'h408, 12'h804, 12'hFFC};

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL");
    reg_expect(ADDR_PORT_EN, 32'hFFFF_FFFF, "PORT_EN");
    reg_expect(ADDR_DELIVERED, 32'h0, "DELIVERED");
    reg_expect(ADDR_LOSSES, 32'h0, "LOSSES");
    reg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_APPLIED, "STATUS");

    // read and write
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFE");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing FFFFFFFF");
    foreach (values[i]) begin
      reg_write(ADDR_PORT_EN, values[i]);
      reg_expect(ADDR_PORT_EN, values[i], "PORT_EN");
    end
    reg_write(ADDR_PORT_EN | 12'h3, 32'h0F0F_F0F0);
    reg_expect(ADDR_PORT_EN | 12'h1, 32'h0F0F_F0F0, "PORT_EN at offset 009");
    reg_expect(ADDR_CTRL | 12'h2, 32'h1, "CTRL at offset 006");
    reg_write(ADDR_PORT_EN, 32'hFFFF_FFFF);
    wait_status(STATUS_IDLE | STATUS_APPLIED, 8 * ROUND_NS, "enables restored");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_DELIVERED, 32'h5555_5555);
    reg_write(ADDR_LOSSES, 32'hAAAA_AAAA);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_APPLIED, "STATUS after a write");
    reg_expect(ADDR_DELIVERED, 32'h0, "DELIVERED after a write");
    reg_expect(ADDR_LOSSES, 32'h0, "LOSSES after a write");

    // unmapped offsets, including aliases of CTRL and PORT_EN in the upper address bits
    foreach (unmapped[i]) begin
      unmapped_access(1'b0, unmapped[i]);
      unmapped_access(1'b1, unmapped[i]);
    end
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    reg_expect(ADDR_PORT_EN, 32'hFFFF_FFFF, "PORT_EN after unmapped writes");

    // a single delivery shows in DELIVERED within the age of a status copy, at several phases of the round
    for (int round = 0; round < 8; round++) begin
      logic [31:0] count;
      longint target;
      longint start;
      realtime stale;
      repeat (test_random(6)) @(negedge pclk);
      target = delivered_since_reset + 1;
      single_dest[4 * round] = 31 - 3 * round;
      single_request[4 * round] = 1'b1;
      start = cycle;
      while (delivered_since_reset < target && cycle - start < 10 * LATENCY_LIMIT)
        @(negedge clk);
      stale = 0.0;
      do begin
        reg_read(ADDR_DELIVERED, count);
        if (count != 32'(target))
          stale = last_read_sample - last_delivery;
      end while (count != 32'(target) && stale < 2.0 * STATUS_AGE_NS);
      if (stale > status_age_max)
        status_age_max = stale;
      if (stale >= STATUS_AGE_NS)
        fail($sformatf("DELIVERED still reads %0d %.1f ns after delivery %0d", count, stale, target));
    end
    $display("FIGURE status_age_ns %.1f", status_age_max);

    // two ports off in mid-traffic
    start_traffic(192, 64);
    wait_cycles(200);
    configure(1'b1, ~32'h0010_0020, "ports 5 and 20 off", 1'b1);
    for (int c = 0; c < CLUSTERS; c++)
      count_before[c] = handshakes[c];
    wait_cycles(300);
    for (int c = 0; c < CLUSTERS; c++)
      if (!forbidden[c] && handshakes[c] == count_before[c])
        fail($sformatf("cluster port %0d accepted nothing while ports 5 and 20 were off", c));
    configure(1'b1, ALL_PORTS, "ports back on");
    wait_cycles(200);

    // the network off in mid-traffic, queued flits still drain
    configure(1'b0, ALL_PORTS, "network off", 1'b1);
    wait_cycles(WAIT_BOUND / 8);
    if (pending.size() > 0)
      fail($sformatf("%0d flits still queued with the network off", pending.size()));
    wait_status(STATUS_IDLE | STATUS_APPLIED, 8 * ROUND_NS, "network off and idle");
    #(STATUS_AGE_NS);
    reg_expect(ADDR_DELIVERED, delivered_since_reset[31:0], "DELIVERED with the network off");
    configure(1'b1, ALL_PORTS, "network on");
    wait_cycles(300);
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    configure(1'b1, 32'h7FFF_FFFF, "port 31 off");
    start_traffic(256, 0);
    for (int round = 0; round < 3; round++) begin
      int length;
      length = (round == 1) ? 64 : 16;
      wait_cycles(200 + test_random(200));

      // an APB read overlaps the reset, and at length 64 whole reads fit inside it
      fork
        begin
          @(negedge pclk);
          core_reset(length);
          wait_ready(32'h7FFF_FFFF, reset_released, READY_NS + READY_CYCLES * period_ns, "core reset");
        end
        begin
          @(negedge pclk);
          reg_read(ADDR_CTRL, data, 1'b1);
          if (data !== 32'h1)
            fail($sformatf("CTRL reads %h during the core reset", data));
          if (round == 1) begin
            reg_expect(ADDR_PORT_EN, 32'h7FFF_FFFF, "PORT_EN during the core reset");
            reg_read(ADDR_DELIVERED, data);
          end
        end
      join
      reg_expect(ADDR_CTRL, 32'h1, "CTRL after the core reset");
      reg_expect(ADDR_PORT_EN, 32'h7FFF_FFFF, "PORT_EN after the core reset");
    end
    if (discarded_total == 0)
      fail("the core resets found no flit to discard");
    wait_cycles(300);
  endtask

  // apb reset alone, its start swept over the cycles of a round
  task automatic test_apb_reset();
    logic [11:0] first [3];
    realtime enable_ns_max;
    first = '{ADDR_STATUS, ADDR_DELIVERED, ADDR_LOSSES};
    enable_ns_max = 0.0;
    start_traffic(128, 64);
    wait_cycles(100);
    for (int offset = 0; offset < 8; offset++) begin
      longint during;
      longint count_before [CLUSTERS];
      bit back;

      // a reference reset starts a fresh round, then an enable write, then the swept reset
      apb_reset();
      wait_apb_ready();
      reg_write(ADDR_PORT_EN, 32'hFFFF_0FFF);
      repeat (offset) @(negedge pclk);
      during = accepted_total;
      apb_reset();
      if (accepted_total == during)
        fail("no flit accepted during the APB reset");
      for (int c = 0; c < CLUSTERS; c++)
        count_before[c] = handshakes[c];

      // the first access after the reset sees reset values and zero status copies
      fork
        begin
          wait_apb_ready();
          reg_expect(first[offset % 3], 32'h0, "status copy in the first access after the APB reset", 1'b1);
          reg_expect(ADDR_CTRL, 32'h1, "CTRL after the APB reset");
          reg_expect(ADDR_PORT_EN, 32'hFFFF_FFFF, "PORT_EN after the APB reset");
          wait_status(STATUS_APPLIED, 8 * ROUND_NS, "reset values in force");
        end
        begin
          do begin
            @(negedge clk);
            back = 1'b1;
            for (int c = 12; c < 16; c++)
              if (handshakes[c] == count_before[c])
                back = 1'b0;
          end while (!back && $realtime - reset_released < 8.0 * ROUND_NS);
          if ($realtime - reset_released > enable_ns_max)
            enable_ns_max = $realtime - reset_released;
          if (!back)
            fail("cluster ports 12 to 15 did not come back after the APB reset");
        end
      join

      // the handshake still carries new writes
      configure(1'b1, 32'hFFFF_0FFF, "ports 12 to 15 off after the APB reset", 1'b1);
      wait_cycles(50);
    end
    configure(1'b1, ALL_PORTS, "all ports on");
    $display("FIGURE apb_reset_enable_ns %.1f", enable_ns_max);
    wait_cycles(200);
  endtask

  // both resets together at minimum length
  task automatic test_both_reset();
    logic [11:0] first [3];
    first = '{ADDR_STATUS, ADDR_DELIVERED, ADDR_LOSSES};
    for (int round = 0; round < 6; round++) begin
      logic [CLUSTERS-1:0] ports;
      ports = ALL_PORTS;
      for (int k = 0; k < 3; k++)
        ports[test_random(CLUSTERS)] = 1'b0;
      configure(1'b1, ports, "random ports off");
      start_traffic(64 + test_random(192), 32);
      wait_cycles(50 + test_random(400));

      // both inputs move at a core clock negedge well inside an apb clock cycle
      do @(negedge clk); while (!pclk_phase_within(1.5, 7.5));
      rst_n = 1'b0;
      presetn = 1'b0;
      stop_ports(ALL_PORTS);
      forbidden = '0;
      ctrl_value = 1'b1;
      port_en_value = '1;
      fork
        begin
          repeat (16) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          #(4.0 * PCLK_PERIOD);
          do @(negedge clk); while (!pclk_phase_within(1.5, 8.5));
          presetn = 1'b1;
          reset_released = $realtime;
        end
      join
      fork
        begin
          wait_apb_ready();
          reg_expect(first[round % 3], 32'h0, "status copy in the first access after both resets", 1'b1);
          reg_expect(ADDR_CTRL, 32'h1, "CTRL after both resets");
          reg_expect(ADDR_PORT_EN, 32'hFFFF_FFFF, "PORT_EN after both resets");
        end
        wait_ready(ALL_PORTS, reset_released, APB_READY_NS + READY_NS + READY_CYCLES * period_ns, "both resets");
      join
      wait_cycles(200);
    end
  endtask

  // network off, wait for idle, then a core reset that must find nothing
  task automatic test_idle_disable();
    for (int round = 0; round < 3; round++) begin
      start_traffic(8 + 24 * round, 32);
      wait_cycles(200 + test_random(200));
      configure(1'b0, ALL_PORTS, "network off");
      wait_status(STATUS_IDLE, 16 * ROUND_NS, "idle after the network is off");
      if (pending.size() > 0)
        fail($sformatf("STATUS.IDLE reads 1 with %0d flits undelivered", pending.size()));
      expect_no_discard = 1'b1;
      core_reset(16);
      #(4.0 * ROUND_NS);
      expect_no_discard = 1'b0;
      if (cl_ready != '0)
        fail($sformatf("cl_ready is %h with the network off after a core reset", cl_ready));
      configure(1'b1, ALL_PORTS, "network on again");
      wait_cycles(100);
    end
  endtask

  // one flit against a periodic pattern of competitors at one egress link
  task automatic test_starve();
    logic [31:0] losses;
    int victim;
    int slice;
    victim = 8;
    slice = 13;
    reset_latency();
    age_limit = WAIT_BOUND;
    for (int phase = 0; phase < 4; phase++) begin
      stop_traffic();
      gen_rate = 256;
      gen_period = 4;
      gen_dest_rule = DEST_FIXED;
      gen_fixed_dest = slice;
      gen_sources = 32'hF000_000F | (32'h1 << victim);
      gen_phase[victim] = phase;
      wait_cycles(600);
    end
    stop_traffic();
    drain_network("starve");
    age_limit = 0;
    $display("FIGURE starve_max_wait %0d", source_wait_max[victim]);
    if (source_wait_max[victim] == 0)
      fail($sformatf("no flit of cluster %0d got through", victim));
    read_losses(losses);
    if (losses == 0)
      fail("LOSSES reads 0 after the starvation pattern");
  endtask

  // every cluster to the slices of one egress switch, so that all eight ingress switches meet at each middle
  // switch's link to it, one egress switch after another
  task automatic test_egress_sweep();
    for (int e = 0; e < TILES; e++) begin
      start_traffic(256, 0);
      gen_dest_rule = DEST_EGRESS;
      gen_fixed_dest = e;
      wait_cycles(300);
    end
    stop_traffic();
    drain_network("egress sweep");
  endtask

  // ports that a write has disabled
  task automatic close_ports(input logic [CLUSTERS-1:0] ports, input realtime written, input realtime limit);
    closing_write = written;
    closing_reported = 1'b0;
    for (int c = 0; c < CLUSTERS; c++)
      if (ports[c])
        closed_after[c] = limit;
  endtask

  task automatic open_ports();
    for (int c = 0; c < CLUSTERS; c++)
      closed_after[c] = NEVER;
  endtask

  // ports or network opened for about a round and closed again, STATUS polled from the close
  realtime idle_close_ns_min = NEVER;

  // The earliest idle read is stated for a clear of CTRL.NET_EN, and holds only when the opening word reached
  // the core, seen by a handshake.
  task automatic poll_idle(input realtime closed, input longint accepted_before, input bit network,
                           input string what);
    logic [31:0] status;
    longint accepted_at_idle;
    close_ports(ALL_PORTS, closed, closed + IN_FORCE_NS);
    do begin
      reg_read(ADDR_STATUS, status, 1'b1);
      if (status[0] && pending_at_read > 0)
        fail($sformatf("%s: STATUS reads %h %.1f ns after the close with %0d flits undelivered", what, status,
                       last_read_edge - closed, pending_at_read));
      else if (status[0] && network && accepted_total > accepted_before
               && last_read_edge - closed < IDLE_EARLIEST_NS)
        fail($sformatf("%s: STATUS.IDLE reads 1 %.1f ns after the close", what, last_read_edge - closed));
    end while (!status[0] && last_read_edge - closed < 16.0 * ROUND_NS);
    accepted_at_idle = accepted_at_read;
    if (!status[0])
      fail($sformatf("%s: STATUS still %h %.0f ns after the close", what, status, last_read_edge - closed));
    else if (network && accepted_total > accepted_before && last_read_edge - closed < idle_close_ns_min)
      idle_close_ns_min = last_read_edge - closed;

    // nothing enters once idle has been read, and a core reset finds nothing to discard
    expect_no_discard = status[0];
    core_reset(16);
    #(4.0 * ROUND_NS);
    expect_no_discard = 1'b0;
    if (status[0] && accepted_total > accepted_at_idle)
      fail($sformatf("%s: %0d flits accepted after STATUS.IDLE read 1", what, accepted_total - accepted_at_idle));
    if (cl_ready != '0)
      fail($sformatf("%s: cl_ready is %h after the core reset", what, cl_ready));
    forbidden = ALL_PORTS;
    open_ports();
  endtask

  // A word that is in force for a single round is caught only when a round starts between the two writes,
  // so each case is tried until the network has opened twice.
  task automatic test_idle_race();
    string cases [3];
    cases = '{"PORT_EN set and cleared 20 ns apart", "CTRL.NET_EN set and cleared 20 ns apart",
              "CTRL.NET_EN cleared at once after an APB reset"};
    start_traffic(256, 0);
    foreach (cases[k]) begin
      int opened;
      int tries;
      longint most;
      if (k == 0)
        configure(1'b1, '0, "ports off");
      else
        configure(1'b0, ALL_PORTS, "network off");
      opened = 0;
      most = 0;
      for (tries = 0; tries < 12 && opened < 2; tries++) begin
        longint accepted_before;
        wait_status(STATUS_IDLE | STATUS_APPLIED, 16 * ROUND_NS, cases[k]);
        repeat (tries % 6) @(negedge pclk);
        accepted_before = accepted_total;
        forbidden = '0;
        case (k)
          0: begin
            reg_write(ADDR_PORT_EN, ALL_PORTS);
            reg_write(ADDR_PORT_EN, '0, 1'b1);
          end
          1: begin
            reg_write(ADDR_CTRL, 32'h1);
            reg_write(ADDR_CTRL, 32'h0, 1'b1);
          end
          default: begin
            apb_reset();
            wait_apb_ready();
            reg_write(ADDR_CTRL, 32'h0, 1'b1);
          end
        endcase
        poll_idle(last_write_edge, accepted_before, k > 0, cases[k]);
        if (accepted_total > accepted_before)
          opened++;
        if (accepted_total - accepted_before > most)
          most = accepted_total - accepted_before;
      end
      $display("%s: opened in %0d of %0d tries, at most %0d flits accepted", cases[k], opened, tries, most);
      if (opened < 2)
        fail($sformatf("%s: the network opened %0d times in %0d tries", cases[k], opened, tries));
    end
    $display("FIGURE idle_close_ns %.1f", idle_close_ns_min);
    configure(1'b1, ALL_PORTS, "network on");
    wait_cycles(100);
  endtask

  // port enable writes near a core reset, swept over both of its edges
  localparam logic [CLUSTERS-1:0] RESET_WRITE_PORTS = 32'h39E2_53B7;
  localparam realtime RESET_WRITE_LENGTH = 72.0;

  // An APB reset ahead of each write restarts the handshake, so the phase of the round is set by the number
  // of cycles between the two.
  task automatic write_near_reset(input realtime offset, input int phase, input realtime length = RESET_WRITE_LENGTH);
    realtime written;
    realtime rise;
    realtime limit;
    open_ports();
    apb_reset();
    wait_apb_ready();
    written = $realtime + (10.0 + phase) * PCLK_PERIOD + 2.5 * PCLK_PERIOD;
    rise = written - offset + length;

    // disabled ports stop 70 ns after the write, or when a reset that the write precedes ends
    limit = written + IN_FORCE_NS;
    if (rise > written && rise < limit)
      limit = rise;
    close_ports(~RESET_WRITE_PORTS, written, limit);
    fork
      begin
        repeat (10 + phase) @(negedge pclk);
        reg_write(ADDR_PORT_EN, RESET_WRITE_PORTS);
      end
      begin
        #(written - offset - $realtime);
        rst_n = 1'b0;
        stop_ports(ALL_PORTS);
        #(length);
        rst_n = 1'b1;
        reset_released = $realtime;
        allow_ports(allowed_ports(), reset_released + READY_NS + READY_CYCLES * period_ns);
      end
    join
    if (last_write_edge - written > 0.01 || written - last_write_edge > 0.01)
      fail($sformatf("write meant for %.3f ns took effect at %.3f ns", written, last_write_edge));
    #(READY_NS + ROUND_NS);
  endtask

  task automatic test_reset_enable();
    realtime offsets [8];
    realtime gaps [4];
    offsets = '{-60.0, -30.0, -10.0, 0.2, 50.0, 71.8, 72.2, 100.0};
    gaps = '{193.0, 90.0, 30.0, 8.0};
    start_traffic(32, 0);

    // the write takes effect 0.2 ns before the fall of a core reset alone, 36 ns after, and inside a reset of
    // minimum length, at every phase
    for (int phase = 0; phase < 6; phase++) begin
      write_near_reset(-0.2, phase);
      write_near_reset(36.0, phase);
      write_near_reset(7.0, phase, 16.0 * period_ns);
    end
    foreach (offsets[k])
      write_near_reset(offsets[k], k % 6);

    // both resets, and the write between the APB reset's end and the core reset's end
    foreach (gaps[k]) begin
      realtime written;
      open_ports();
      configure(1'b1, ALL_PORTS, "all ports on");
      wait_cycles(20);
      do @(negedge clk); while (!pclk_phase_within(1.5, 7.5));
      rst_n = 1'b0;
      presetn = 1'b0;
      stop_ports(ALL_PORTS);
      forbidden = '0;
      ctrl_value = 1'b1;
      port_en_value = '1;
      #(4.0 * PCLK_PERIOD);
      do @(negedge clk); while (!pclk_phase_within(1.5, 8.5));
      presetn = 1'b1;
      wait_apb_ready();
      reg_write(ADDR_PORT_EN, RESET_WRITE_PORTS, 1'b1);
      written = last_write_edge;
      close_ports(~RESET_WRITE_PORTS, written, written + (gaps[k] < IN_FORCE_NS ? gaps[k] : IN_FORCE_NS));
      #(written + gaps[k] - $realtime);
      rst_n = 1'b1;
      reset_released = $realtime;
      wait_ready(RESET_WRITE_PORTS, reset_released, READY_NS + READY_CYCLES * period_ns, "write in a core reset");
      #(ROUND_NS);
    end
    open_ports();
    configure(1'b1, ALL_PORTS, "all ports on");
    wait_cycles(100);
  endtask

  // two clusters to one slice and a third to another slice, every port keeps its turn at the matcher
  task automatic test_grant_turns();
    logic [CLUSTERS-1:0] sources;
    longint count_before [CLUSTERS];
    sources = 32'h0000_7000;
    stop_traffic();
    reset_latency();
    gen_route[12] = 23;
    gen_route[13] = 23;
    gen_route[14] = 18;
    for (int c = 0; c < CLUSTERS; c++)
      count_before[c] = handshakes[c];

    // W is stated for one common slice, and this lighter load is held to it as well
    age_limit = WAIT_BOUND;
    gen_dest_rule = DEST_ROUTE;
    gen_rate = 256;
    gen_sources = sources;
    wait_cycles(WAIT_BOUND + WAIT_BOUND / 2);
    stop_traffic();
    drain_network("grant turns");
    age_limit = 0;
    $write("handshakes and longest wait of each cluster:");
    for (int c = 0; c < CLUSTERS; c++)
      if (sources[c])
        $write(" %0d: %0d %0d", c, handshakes[c] - count_before[c], source_wait_max[c]);
    $write("\n");
    $display("FIGURE grant_turns_max_wait %0d", latency_max);
    for (int c = 0; c < CLUSTERS; c++)
      if (sources[c] && source_wait_max[c] == 0)
        fail($sformatf("cluster %0d got no flit through", c));
  endtask

  // flits of the cycle model, each with its handshake and delivery edge
  task automatic load_reference(input string file);
    int fd;
    string line;
    string word;
    int value;
    int rows;
    int delivery, slice, source, k, handshake;
    reference_slice.delete();
    reference_accept.delete();
    reference_deliver.delete();
    reference_flits = 0;
    reference_losses = 0;
    reference_last = 0;
    rows = 0;
    for (int c = 0; c < CLUSTERS; c++)
      reference_count[c] = 0;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", file));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d", delivery, slice, source, k, handshake) == 5) begin
        reference_slice[flit_key(source, k)] = slice;
        reference_accept[flit_key(source, k)] = handshake;
        reference_deliver[flit_key(source, k)] = delivery;
        if (k >= reference_count[source])
          reference_count[source] = k + 1;
        if (delivery > reference_last)
          reference_last = delivery;
        rows++;
      end else if ($sscanf(line, "%s %d", word, value) == 2) begin
        if (word == "flits")
          reference_flits = value;
        else if (word == "losses")
          reference_losses = value;
      end
    end
    $fclose(fd);
    if (rows == 0 || rows != reference_flits)
      fail($sformatf("%s holds %0d flits, its count line says %0d", file, rows, reference_flits));
    for (int c = 0; c < CLUSTERS; c++)
      for (int n = 0; n < reference_count[c]; n++)
        if (!reference_slice.exists(flit_key(c, n))) begin
          fail($sformatf("%s has no flit %0d of cluster %0d", file, n, c));
          return;
        end
  endtask

  // present the model's flits from an idle network, and compare every handshake and delivery
  task automatic reference_pass(input string file, input string what);
    longint start;
    logic [31:0] losses;
    load_reference(file);
    if (cl_valid != '0)
      fail($sformatf("%s: clusters still present flits before the reference flits", what));
    for (int c = 0; c < CLUSTERS; c++)
      reference_next[c] = 0;
    reference_seen = 0;
    reference_mismatches = 0;
    reference_key.delete();
    reference_armed = 1'b1;
    start = cycle;
    while (reference_seen < reference_flits && cycle - start < reference_last + WAIT_BOUND)
      @(negedge clk);
    reference_armed = 1'b0;
    reference_on = 1'b0;
    $display("%s: %0d flits, %0d handshakes or deliveries differ from the cycle model", what, reference_flits,
             reference_mismatches);
    reference_total_mismatches += reference_mismatches;
    if (reference_seen < reference_flits)
      fail($sformatf("%s: %0d of %0d reference flits delivered", what, reference_seen, reference_flits));
    if (reference_mismatches > 0)
      fail($sformatf("%s: %0d handshakes or deliveries differ from the cycle model", what, reference_mismatches));

    // counters since the core reset hold the reference flits alone
    #(STATUS_AGE_NS);
    reg_expect(ADDR_DELIVERED, 32'(reference_flits), $sformatf("DELIVERED %s", what));
    reg_read(ADDR_LOSSES, losses);
    if (losses != 32'(reference_losses))
      fail($sformatf("%s: LOSSES reads %0d, the cycle model counts %0d", what, losses, reference_losses));
  endtask

  // the core reset must return every pointer and flag to its reset value
  task automatic reset_for_reference(input bit scramble);
    if (scramble) begin
      start_traffic(256, 0);
      wait_cycles(300);
      stop_traffic();
    end
    drain = 1'b1;
    core_reset(16);
    wait_ready(ALL_PORTS, reset_released, READY_NS + READY_CYCLES * period_ns, "core reset");
    drain = 1'b0;
  endtask

  task automatic test_reference();
    reference_pass("tests/cases/reference_uniform.txt", "uniform traffic from power-up");
    reset_for_reference(1'b1);
    reference_pass("tests/cases/reference_hotspot_5.txt", "hot spot on slice 5 after a core reset");
    reset_for_reference(1'b0);
    reference_pass("tests/cases/reference_hotspot_21.txt", "hot spot on slice 21 after a core reset");
    reset_for_reference(1'b0);
    reference_pass("tests/cases/reference_uniform.txt", "uniform traffic after a core reset");
    $display("FIGURE reference_mismatches %0d", reference_total_mismatches);
  endtask

  // run control, where +test=NAME,NAME runs the tests in turn after one power-up
  string test_name = "smoke";
  string tests [$];
  int seed = 1;
  realtime watchdog_ns = 0.0;

  function automatic realtime watchdog_of(string name);
    case (name)
      "hotspot", "starve": return 20000.0;
      "apb", "apb_reset", "core_reset", "both_reset", "idle_disable", "idle_race", "reset_enable": return 40000.0;
      "grant_turns": return 5.0 * WAIT_BOUND + 5000.0;
      default: return 15000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "smoke": test_smoke();
      "uniform": test_uniform();
      "idle": test_idle();
      "workload": test_workload();
      "hotspot": test_hotspot();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_reset": test_both_reset();
      "idle_disable": test_idle_disable();
      "starve": test_starve();
      "reference": test_reference();
      "idle_race": test_idle_race();
      "reset_enable": test_reset_enable();
      "grant_turns": test_grant_turns();
      "egress_sweep": test_egress_sweep();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    traffic_state ^= 64'(seed) * 64'h0000_0100_0000_01B3;
    test_state ^= 64'(seed) * 64'h0000_0001_0000_0193;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (tests[k])
      watchdog_ns += watchdog_of(tests[k]);

    fork
      begin
        #(watchdog_ns);
        $display("ERROR: watchdog, test %s still running after %.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    start_up();
    foreach (tests[k])
      run_test(tests[k]);
    final_checks(test_name);

    $display("accepted %0d, delivered %0d, discarded by core resets %0d", accepted_total, delivered_total,
             discarded_total);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
