module clos_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import clos_pkg::*;

  // interface figures: reset lengths, and the edges after which each output is defined
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_EDGES = 3;
  localparam int VALID_EDGES = 6;
  localparam int APB_READY_EDGES = 3;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_OFFSET = 3.217;
  localparam int RUN_CYCLES = 800;
  localparam int FLITS_PER_CLUSTER = 16;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PORT_EN = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_DELIVERED = 12'h010;
  localparam logic [11:0] ADDR_LOSSES = 12'h014;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h018;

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

  // both resets are low from time 0, so edges count from their fall
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge pclk) apb_edges <= apb_edges + 1;

  // findings, the first of each signal in full and then a count
  int unknowns = 0;
  int errors = 0;
  longint samples = 0;
  longint tile_samples = 0;
  int unknown_count [string];
  int unknown_first [string];
  int unknown_last [string];

  function automatic void unknown_at(string name, string value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = core_edges;
      $display("XCHECK unknown at %.3f ns, core edge %0d, apb edge %0d: %s %s", $realtime, core_edges, apb_edges, name,
               value);
    end
    unknown_count[name]++;
    unknown_last[name] = core_edges;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("XCHECK error at %.3f ns: %s", $realtime, text);
  endfunction

  // the check means nothing if the simulator starts its registers at a known value
  initial begin
    #(period_ns / 4.0);
    if (!$isunknown(sl_valid))
      fail($sformatf("sl_valid is %h before the first clock edge, so registers did not start unknown", sl_valid));
  end

  // core outputs, sampled between edges
  always @(negedge clk) begin
    if (core_edges >= READY_EDGES) begin
      samples++;
      if ($isunknown(cl_ready))
        unknown_at("cl_ready", $sformatf("%h", cl_ready));
    end
    // scan_out is undefined in mode func
    if (core_edges >= VALID_EDGES) begin
      if ($isunknown(sl_valid))
        unknown_at("sl_valid", $sformatf("%h", sl_valid));
    end
  end

  always @(negedge pclk)
    if (apb_edges >= APB_READY_EDGES && $isunknown(apb_pready))
      unknown_at("apb_pready", $sformatf("%b", apb_pready));

  // apb reads, with read data and error checked in the access phase
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD / 4.0);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready is %b in the access phase of a read of %h", apb_pready, address));
    if ($isunknown(apb_prdata))
      unknown_at($sformatf("apb_prdata of %h", address), $sformatf("%h", apb_prdata));
    if ($isunknown(apb_pslverr))
      unknown_at($sformatf("apb_pslverr of %h", address), $sformatf("%b", apb_pslverr));
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_all(output logic [31:0] delivered);
    logic [31:0] data;
    apb_read(ADDR_ID, data);
    apb_read(ADDR_CTRL, data);
    apb_read(ADDR_PORT_EN, data);
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_DELIVERED, delivered);
    apb_read(ADDR_LOSSES, data);
    apb_read(ADDR_UNMAPPED, data);
  endtask

  // traffic once the ports are ready, so that outputs are also seen with flits in flight
  logic [CLUSTERS-1:0] ready_seen = '0;
  bit traffic_on = 1'b0;
  int sent [CLUSTERS];
  longint accepted_total = 0;
  longint delivered_total = 0;

  initial
    for (int c = 0; c < CLUSTERS; c++)
      sent[c] = 0;

  always @(negedge clk) begin
    logic [CLUSTERS-1:0] accepted;
    accepted = cl_valid & ready_seen;
    for (int c = 0; c < CLUSTERS; c++)
      if (accepted[c] === 1'b1) begin
        accepted_total++;
        sent[c]++;
      end
    for (int s = 0; s < CLUSTERS; s++)
      if (sl_valid[s] === 1'b1)
        delivered_total++;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (cl_valid[c] && accepted[c] !== 1'b1)
        continue;
      cl_valid[c] = traffic_on && sent[c] < FLITS_PER_CLUSTER;
      cl_flit[c*FLIT_WIDTH +: FLIT_WIDTH] = {11'(sent[c]), 5'((c + 7 * sent[c]) % CLUSTERS), 32'(c), 32'(sent[c])};
    end
    ready_seen = cl_ready;
  end

  // run
  initial begin
    logic [31:0] delivered;

    // at power-up rst_n may rise no earlier than presetn
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        wait (presetn === 1'b1);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    repeat (APB_READY_EDGES) @(posedge pclk);
    read_all(delivered);
    traffic_on = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    read_all(delivered);

    if (accepted_total != CLUSTERS * FLITS_PER_CLUSTER)
      fail($sformatf("%0d of %0d flits accepted", accepted_total, CLUSTERS * FLITS_PER_CLUSTER));
    if (delivered_total != accepted_total)
      fail($sformatf("%0d flits delivered of %0d accepted", delivered_total, accepted_total));
    if (delivered !== 32'(delivered_total))
      fail($sformatf("DELIVERED reads %h, %0d flits were delivered", delivered, delivered_total));
    if (tile_samples == 0)
      fail("no tile port was sampled");

    foreach (unknown_count[name])
      $display("XCHECK unknown %s in %0d samples, core edges %0d to %0d", name, unknown_count[name], unknown_first[name],
               unknown_last[name]);
    $display("XCHECK samples %0d at the top, %0d at the tile ports, %0d unknown", samples, tile_samples, unknowns);
    if (errors > 0 || unknowns > 0) begin
      $display("XCHECK FAIL: %0d unknown, %0d other errors", unknowns, errors);
      $fatal(1, "four-state reset check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(20000.0);
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule

// control outputs of every tile at its own ports, from the edge at which the tile's registers take
// their reset, which is also the edge that defines sl_valid
module clos_tile_x_probe
  import clos_pkg::*;
(
  input logic             clk,
  input logic [PORTS-1:0] cl_ready,
  input logic [PORTS-1:0] sl_valid,
  input logic [TILES-1:0] up_valid,
  input logic [TILES-1:0] mi_win,
  input logic [TILES-1:0] mo_valid,
  input logic [TILES-1:0] mo_avail,
  input logic [TILES-1:0] eg_credit
);

  string where;

  initial where = $sformatf("%m");

  function automatic void report(string port, string value);
    clos_reset_x_tb.unknown_at({where, ".", port}, value);
  endfunction

  always @(negedge clk)
    if (clos_reset_x_tb.core_edges >= clos_reset_x_tb.VALID_EDGES) begin
      clos_reset_x_tb.tile_samples++;
      if ($isunknown(cl_ready))
        report("cl_ready", $sformatf("%b", cl_ready));
      if ($isunknown(sl_valid))
        report("sl_valid", $sformatf("%b", sl_valid));
      if ($isunknown(up_valid))
        report("up_valid", $sformatf("%b", up_valid));
      if ($isunknown(mi_win))
        report("mi_win", $sformatf("%b", mi_win));
      if ($isunknown(mo_valid))
        report("mo_valid", $sformatf("%b", mo_valid));
      if ($isunknown(mo_avail))
        report("mo_avail", $sformatf("%b", mo_avail));
      if ($isunknown(eg_credit))
        report("eg_credit", $sformatf("%b", eg_credit));
    end

endmodule

bind clos_tile clos_tile_x_probe u_x_probe (.*);
