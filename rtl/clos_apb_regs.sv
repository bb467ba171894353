module clos_apb_regs
  import clos_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                request,
  output logic                send_net_en,
  output logic [CLUSTERS-1:0] send_port_en,
  input  logic                acknowledge,
  input  logic [31:0]         status_delivered,
  input  logic [31:0]         status_losses,
  input  logic                status_idle,
  input  logic                status_net_en,
  input  logic [CLUSTERS-1:0] status_port_en
);

  // register offsets in words
  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] PORT_EN_INDEX = 10'h002;
  localparam logic [9:0] STATUS_INDEX = 10'h003;
  localparam logic [9:0] DELIVERED_INDEX = 10'h004;
  localparam logic [9:0] LOSSES_INDEX = 10'h005;

  localparam logic [31:0] ID_VALUE = {ID_CODE, 8'(EGRESS_DEPTH), 8'(QUEUE_DEPTH)};

  logic [9:0]          index;
  logic                write;
  logic                port_en_enable;
  logic                port_en_clk;
  logic                net_en;
  logic [CLUSTERS-1:0] port_en;
  logic                acknowledge_synced;
  logic [1:0]          request_history;
  logic                settled;
  logic                start;
  logic                capture;
  logic                send_clk;
  logic                copy_enable;
  logic                copy_clk;
  logic [31:0]         copy_delivered;
  logic [31:0]         copy_losses;
  logic                copy_idle;
  logic                copy_net_en;
  logic [CLUSTERS-1:0] copy_port_en;
  logic                captured_net_en;
  logic [CLUSTERS-1:0] captured_port_en;
  logic                cfg_applied;
  logic                words_current;
  logic                address_known;

  assign index = apb_paddr[11:2];
  assign write = apb_psel & apb_penable & apb_pwrite;

  // CTRL and PORT_EN
  always_ff @(posedge clk) begin
    if (!rst_n)
      net_en <= 1'b1;
    else if (write && index == CTRL_INDEX)
      net_en <= apb_pwdata[0];
  end

  assign port_en_enable = (write && index == PORT_EN_INDEX) || !rst_n;

  clos_clock_gate u_port_en_gate (
    .clk      (clk),
    .enable   (port_en_enable),
    .scan_en  (scan_en),
    .gated_clk(port_en_clk)
  );

  always_ff @(posedge port_en_clk) begin
    if (!rst_n)
      port_en <= '1;
    else
      port_en <= apb_pwdata[CLUSTERS-1:0];
  end

  // handshake
  clos_sync u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  // the acknowledge is read only from the third edge after the request
  // changed, by when the core has answered (it needs well under one cycle).
  // a core reset in mid-round can leave a stale pulse in the synchronizer,
  // which would otherwise keep extra requests circulating for good.
  always_ff @(posedge clk) begin
    request_history <= {request_history[0], request};
  end

  assign settled = request_history == {2{request}};
  assign start = settled & !request & !acknowledge_synced;
  assign capture = settled & request & acknowledge_synced;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (capture)
      request <= 1'b0;
  end

  // configuration word, held until the next round
  clos_clock_gate u_send_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_net_en <= net_en;
    send_port_en <= port_en;
  end

  // status copy
  assign copy_enable = capture | !rst_n;

  clos_clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (copy_enable),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy_delivered <= '0;
      copy_losses <= '0;
      copy_idle <= 1'b0;
      copy_net_en <= 1'b0;
      copy_port_en <= '0;
      captured_net_en <= 1'b0;
      captured_port_en <= '0;
    end else begin
      copy_delivered <= status_delivered;
      copy_losses <= status_losses;
      copy_idle <= status_idle;
      copy_net_en <= status_net_en;
      copy_port_en <= status_port_en;
      captured_net_en <= send_net_en;
      captured_port_en <= send_port_en;
    end
  end

  assign cfg_applied = copy_net_en == net_en && copy_port_en == port_en;

  // the echo is the word in force before the captured round's load. IDLE also needs the word that
  // round loaded and the word of the round in progress (the send register) to equal the registers,
  // so that a word sent since the echo and written over again cannot read as in force.
  assign words_current = captured_net_en == net_en && captured_port_en == port_en
                         && send_net_en == net_en && send_port_en == port_en;

  // read
  always_comb begin
    address_known = 1'b1;
    case (index)
      ID_INDEX: apb_prdata = ID_VALUE;
      CTRL_INDEX: apb_prdata = 32'(net_en);
      PORT_EN_INDEX: apb_prdata = 32'(port_en);
      STATUS_INDEX: apb_prdata = {30'b0, cfg_applied, copy_idle & cfg_applied & words_current};
      DELIVERED_INDEX: apb_prdata = copy_delivered;
      LOSSES_INDEX: apb_prdata = copy_losses;
      default: begin
        apb_prdata = '0;
        address_known = 1'b0;
      end
    endcase
  end

  assign apb_pready = rst_n;
  assign apb_pslverr = apb_psel & apb_penable & !address_known;

endmodule
