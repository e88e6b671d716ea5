module permuter_tb;

  import tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PORT_STATUS = 12'h040;
  localparam logic [11:0] REG_LOCAL_OFFSET = 12'h100;
  localparam logic [11:0] REG_EXPERT_BASE = 12'h140;
  localparam logic [11:0] REG_EXPERT_TOTAL = 12'h180;
  localparam logic [11:0] REG_TOKENS = 12'h1C0;
  localparam logic [11:0] REG_EXPECTED = 12'h1C4;
  localparam logic [11:0] REG_RECEIVED = 12'h1C8;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;
  localparam int RESP_HUNG = 3;

  localparam int EXPECT_CLEAN = 0;
  localparam int EXPECT_ERROR = 1;

  // run settings
  string test;
  int seed;
  int first_batch;
  real core_period;
  real peer_ns;
  int timeout_us;

  // clocks
  logic core_clk;
  logic hclk;
  logic scan_clk;
  logic [PORTS-1:0] tx_clk;

  // pins
  logic core_rst_n;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [27:0] scan_in;
  logic [27:0] scan_out;
  logic route_tvalid;
  logic route_tready;
  logic route_tlast;
  logic [63:0] route_tdata;
  logic row0_tvalid;
  logic row0_tready;
  logic row0_tlast;
  logic [127:0] row0_tdata;
  logic [15:0] row0_tuser;
  logic row1_tvalid;
  logic row1_tready;
  logic row1_tlast;
  logic [127:0] row1_tdata;
  logic [15:0] row1_tuser;
  logic [PORTS-1:0] wr_valid;
  logic [PORTS-1:0] wr_ready;
  logic [28:0] wr_addr [PORTS];
  logic [127:0] wr_data [PORTS];
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic [PORTS-1:0] tx_fclk;
  logic [143:0] tx_data [PORTS];
  logic [PORTS-1:0] rx_fclk;
  logic [143:0] rx_data [PORTS];
  logic [PORTS-1:0] link_rst_n;
  logic [PORTS-1:0] link_rst_req;

  assign hready = hreadyout;

  permuter dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .route_tvalid(route_tvalid),
    .route_tready(route_tready),
    .route_tlast(route_tlast),
    .route_tdata(route_tdata),
    .row0_tvalid(row0_tvalid),
    .row0_tready(row0_tready),
    .row0_tlast(row0_tlast),
    .row0_tdata(row0_tdata),
    .row0_tuser(row0_tuser),
    .row1_tvalid(row1_tvalid),
    .row1_tready(row1_tready),
    .row1_tlast(row1_tlast),
    .row1_tdata(row1_tdata),
    .row1_tuser(row1_tuser),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_addr(wr_addr[0]),
    .wr0_data(wr_data[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_addr(wr_addr[1]),
    .wr1_data(wr_data[1]),
    .wr2_valid(wr_valid[2]),
    .wr2_ready(wr_ready[2]),
    .wr2_addr(wr_addr[2]),
    .wr2_data(wr_data[2]),
    .wr3_valid(wr_valid[3]),
    .wr3_ready(wr_ready[3]),
    .wr3_addr(wr_addr[3]),
    .wr3_data(wr_data[3]),
    .wr4_valid(wr_valid[4]),
    .wr4_ready(wr_ready[4]),
    .wr4_addr(wr_addr[4]),
    .wr4_data(wr_data[4]),
    .wr5_valid(wr_valid[5]),
    .wr5_ready(wr_ready[5]),
    .wr5_addr(wr_addr[5]),
    .wr5_data(wr_data[5]),
    .wr6_valid(wr_valid[6]),
    .wr6_ready(wr_ready[6]),
    .wr6_addr(wr_addr[6]),
    .wr6_data(wr_data[6]),
    .wr7_valid(wr_valid[7]),
    .wr7_ready(wr_ready[7]),
    .wr7_addr(wr_addr[7]),
    .wr7_data(wr_data[7]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .p0_tx_clk(tx_clk[0]),
    .p0_tx_fclk(tx_fclk[0]),
    .p0_tx_data(tx_data[0]),
    .p0_rx_fclk(rx_fclk[0]),
    .p0_rx_data(rx_data[0]),
    .p0_link_rst_n(link_rst_n[0]),
    .p0_link_rst_req(link_rst_req[0]),
    .p1_tx_clk(tx_clk[1]),
    .p1_tx_fclk(tx_fclk[1]),
    .p1_tx_data(tx_data[1]),
    .p1_rx_fclk(rx_fclk[1]),
    .p1_rx_data(rx_data[1]),
    .p1_link_rst_n(link_rst_n[1]),
    .p1_link_rst_req(link_rst_req[1]),
    .p2_tx_clk(tx_clk[2]),
    .p2_tx_fclk(tx_fclk[2]),
    .p2_tx_data(tx_data[2]),
    .p2_rx_fclk(rx_fclk[2]),
    .p2_rx_data(rx_data[2]),
    .p2_link_rst_n(link_rst_n[2]),
    .p2_link_rst_req(link_rst_req[2]),
    .p3_tx_clk(tx_clk[3]),
    .p3_tx_fclk(tx_fclk[3]),
    .p3_tx_data(tx_data[3]),
    .p3_rx_fclk(rx_fclk[3]),
    .p3_rx_data(rx_data[3]),
    .p3_link_rst_n(link_rst_n[3]),
    .p3_link_rst_req(link_rst_req[3]),
    .p4_tx_clk(tx_clk[4]),
    .p4_tx_fclk(tx_fclk[4]),
    .p4_tx_data(tx_data[4]),
    .p4_rx_fclk(rx_fclk[4]),
    .p4_rx_data(rx_data[4]),
    .p4_link_rst_n(link_rst_n[4]),
    .p4_link_rst_req(link_rst_req[4]),
    .p5_tx_clk(tx_clk[5]),
    .p5_tx_fclk(tx_fclk[5]),
    .p5_tx_data(tx_data[5]),
    .p5_rx_fclk(rx_fclk[5]),
    .p5_rx_data(rx_data[5]),
    .p5_link_rst_n(link_rst_n[5]),
    .p5_link_rst_req(link_rst_req[5]),
    .p6_tx_clk(tx_clk[6]),
    .p6_tx_fclk(tx_fclk[6]),
    .p6_tx_data(tx_data[6]),
    .p6_rx_fclk(rx_fclk[6]),
    .p6_rx_data(rx_data[6]),
    .p6_link_rst_n(link_rst_n[6]),
    .p6_link_rst_req(link_rst_req[6]),
    .p7_tx_clk(tx_clk[7]),
    .p7_tx_fclk(tx_fclk[7]),
    .p7_tx_data(tx_data[7]),
    .p7_rx_fclk(rx_fclk[7]),
    .p7_rx_data(rx_data[7]),
    .p7_link_rst_n(link_rst_n[7]),
    .p7_link_rst_req(link_rst_req[7])
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    logic clock;

    // transmit clock of port p, 1 GHz with a phase of its own
    initial begin
      clock = 1'b0;
      #0.002;
      #((mix32(32'(seed) * 32'd131 + 32'(p) + 32'd17) % 1000) / 1000.0);
      forever begin
        clock = 1'b1;
        #0.5;
        clock = 1'b0;
        #0.5;
        if (clocks_held || chip_clocks_held) begin
          wait (!clocks_held && !chip_clocks_held);
        end
      end
    end

    assign tx_clk[p] = clock;

    link_peer u_peer (
      .port(3'(p)),
      .tx_clk(tx_clk[p]),
      .tx_fclk(tx_fclk[p]),
      .tx_data(tx_data[p]),
      .rx_fclk(rx_fclk[p]),
      .rx_data(rx_data[p]),
      .link_rst_req(link_rst_req[p]),
      .link_rst_n(link_rst_n[p])
    );

    always @(negedge tx_fclk[p]) begin
      watch_credit(p, tx_data[p]);
    end
  end

  // core and fabric clocks
  initial begin
    int high_ps;
    int low_ps;
    core_clk = 1'b0;
    #0.001;
    high_ps = $rtoi(core_period * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(core_period * 1000.0 + 0.5) - high_ps;
    #((mix32(32'(seed) + 32'd5) % 900) / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #(low_ps / 1000.0);
      if (clocks_held || chip_clocks_held) begin
        wait (!clocks_held && !chip_clocks_held);
      end
    end
  end

  initial begin
    hclk = 1'b0;
    #0.001;
    #((mix32(32'(seed) + 32'd7) % 2000) / 1000.0);
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #1.0;
      if (clocks_held || chip_clocks_held) begin
        wait (!clocks_held && !chip_clocks_held);
      end
    end
  end

  longint core_cycle;
  longint hclk_cycle;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // write-port sinks
  // Loops carry unroll_disable because Verilator inlines every task into its caller and would copy each
  // unrolled loop into every call site; the bench then takes half an hour to compile.
  bit ready_always;
  int ready_percent;
  bit [PORTS-1:0] stall;
  bit [PORTS-1:0] stall_on_last;
  int frames_landed [MAX_BATCHES];
  logic [PORTS-1:0] offered;
  logic [28:0] offered_addr [PORTS];
  logic [127:0] offered_data [PORTS];
  int released [PORTS];
  real release_time [PORTS][$];
  logic [3:0] release_value [PORTS][$];
  real credit_worst;
  int credit_samples;

  always @(negedge core_clk) begin
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (stall_on_last[p] && wr_valid[p] === 1'b1 && wr_addr[p][2:0] == 3'd7) begin
        stall[p] = 1'b1;
        stall_on_last[p] = 1'b0;
      end
      wr_ready[p] <= !stall[p] && (ready_always || $urandom_range(99) < ready_percent);
    end
  end

  function automatic void take_flit(int p);
    landing_t head;
    bit found;
    int index;
    found = 0;
    while (landing[p].size() > 0) begin
      head = landing[p][0];
      if (head.addr == wr_addr[p] && head.data == wr_data[p]) begin
        found = 1;
        break;
      end
      if (head.generation == link_generation[p]) begin
        break;
      end
      void'(landing[p].pop_front());
    end
    if (!found) begin
      index = -1;
      /* verilator unroll_disable */
      foreach (landing[p][i]) begin
        if (landing[p][i].addr == wr_addr[p] && index < 0) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail($sformatf("write port %0d: unexpected flit at 0x%08h (next expected 0x%08h of %0d waiting)", p,
                       wr_addr[p], landing[p].size() > 0 ? landing[p][0].addr : 29'h0, landing[p].size()));
        return;
      end
      if (landing[p][index].data != wr_data[p]) begin
        fail($sformatf("write port %0d: flit at 0x%08h has wrong data", p, wr_addr[p]));
      end else begin
        fail($sformatf("write port %0d: flit at 0x%08h lands out of order, %0d flits before it are missing", p,
                       wr_addr[p], index));
      end
      /* verilator unroll_disable */
      for (int i = 0; i < index; i++) begin
        void'(landing[p].pop_front());
      end
      head = landing[p][0];
    end
    void'(landing[p].pop_front());
    if (head.last && head.generation == link_generation[p] && link_rst_n[p] === 1'b1) begin
      released[p] = (released[p] + 1) % 16;
      frames_landed[head.batch]++;
      release_time[p].push_back($realtime);
      release_value[p].push_back(4'(released[p]));
    end
  endfunction

  // edges seen with each reset low; outputs at the first such edge were set up before the reset
  int core_low_edges;
  int link_low_edges [PORTS];

  always @(posedge core_clk) begin
    // a reset that falls on this edge may or may not be seen by the flops at it
    core_low_edges = (core_rst_n !== 1'b1 && !(core_low_edges == 0 && core_fell == $realtime)) ? core_low_edges + 1 : 0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      link_low_edges[p] = (link_rst_n[p] !== 1'b1) ? link_low_edges[p] + 1 : 0;
      if (link_rst_n[p] !== 1'b1) begin
        released[p] = 0;
        release_time[p].delete();
        release_value[p].delete();
      end
      if (core_low_edges > 1) begin
        if (wr_valid[p] === 1'b1 && wr_ready[p] === 1'b1 && core_cycle > 3) begin
          fail($sformatf("write port %0d transfers while the core is in reset (core_rst_n fell at %0.3f ns)", p,
                         core_fell));
        end
        offered[p] = 1'b0;
      end else begin
        if (offered[p] && core_low_edges == 0
            && (wr_valid[p] !== 1'b1 || wr_addr[p] !== offered_addr[p] || wr_data[p] !== offered_data[p])) begin
          fail($sformatf("write port %0d withdrew or changed the flit on offer at 0x%08h", p, offered_addr[p]));
        end
        // a flit loaded at the first edge of a link reset is offered from the second
        if (!offered[p] && wr_valid[p] === 1'b1 && link_low_edges[p] > 2) begin
          fail($sformatf("write port %0d offers a new flit at 0x%08h while its link is in reset (fell at %0.3f ns)", p,
                         wr_addr[p], link_fell[p]));
        end
        if (wr_valid[p] === 1'b1 && wr_ready[p] === 1'b1 && core_cycle > 3) begin
          take_flit(p);
          offered[p] = 1'b0;
        end else begin
          offered[p] = (wr_valid[p] === 1'b1) && core_low_edges == 0;
          offered_addr[p] = wr_addr[p];
          offered_data[p] = wr_data[p];
        end
      end
    end
  end

  real link_fell [PORTS];
  real core_fell;

  always @(negedge core_rst_n) begin
    core_fell = $realtime;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_reset_time
    always @(negedge link_rst_n[p]) begin
      link_fell[p] = $realtime;
    end
  end

  // release count on the transmit pins, against the write-port transfer that freed it
  function automatic void watch_credit(int p, logic [143:0] word);
    logic [3:0] field;
    real cycles;
    if (link_rst_n[p] !== 1'b1 || core_rst_n !== 1'b1) begin
      return;
    end
    field = word_sideband(word)[4:1];
    if (4'(field - 4'(released[p])) inside {[4'd1 : 4'd7]}) begin
      fail($sformatf("port %0d returns credit %0d before the frame is taken at the write port (%0d taken)", p,
                     field, released[p]));
    end
    while (release_value[p].size() > 0 && 4'(field - release_value[p][0]) < 4'd8) begin
      cycles = ($realtime - 0.5 - release_time[p][0]) / core_period;
      if (cycles > credit_worst) begin
        credit_worst = cycles;
      end
      credit_samples++;
      void'(release_time[p].pop_front());
      void'(release_value[p].pop_front());
    end
  endfunction

  // stream and reset monitors
  logic configured_seen;

  always @(posedge core_clk) begin
    // flops start in any state, so the first edges come before the reset has acted
    if (core_low_edges > 1 && core_cycle > 3 && (route_tready === 1'b1 || row0_tready === 1'b1 || row1_tready === 1'b1)) begin
      fail($sformatf("a stream is ready while the core is in reset (core_rst_n fell at %0.3f ns)", core_fell));
    end
    if (core_rst_n === 1'b1 && !configured_seen && route_tready === 1'b1) begin
      fail("route_tready before the first apply was written");
    end
    if (core_rst_n === 1'b1 && $isunknown({route_tready, row0_tready, row1_tready, wr_valid, link_rst_req})) begin
      fail("a control output of the core is unknown");
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && $isunknown({hreadyout, hresp, irq})) begin
      fail("an AHB output is unknown");
    end
  end

  // own streams: valid held with stable data until taken
  logic route_held;
  logic [64:0] route_seen;
  logic [1:0] lane_held;
  logic [144:0] lane_seen [2];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (route_held && (!route_tvalid || {route_tlast, route_tdata} != route_seen)) begin
        fail("routing stream changed a beat before it was taken");
      end
      if (lane_held[0] && (!row0_tvalid || {row0_tlast, row0_tuser, row0_tdata} != lane_seen[0])) begin
        fail("row lane 0 changed a beat before it was taken");
      end
      if (lane_held[1] && (!row1_tvalid || {row1_tlast, row1_tuser, row1_tdata} != lane_seen[1])) begin
        fail("row lane 1 changed a beat before it was taken");
      end
    end
    route_held <= route_tvalid && !route_tready && core_rst_n;
    route_seen <= {route_tlast, route_tdata};
    lane_held[0] <= row0_tvalid && !row0_tready && core_rst_n;
    lane_seen[0] <= {row0_tlast, row0_tuser, row0_tdata};
    lane_held[1] <= row1_tvalid && !row1_tready && core_rst_n;
    lane_seen[1] <= {row1_tlast, row1_tuser, row1_tdata};
  end

  // ahb-lite master
  bit ahb_busy;

  task automatic ahb_lock();
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 0;
  endtask

  // one transfer; with now set the address phase is driven without waiting for a falling edge
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit now, output logic [31:0] rdata, output int resp);
    int waited;
    bit previous_error;
    bit previous_ready;
    if (!now) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'h3;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (hresetn !== 1'b1) begin
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        resp = RESP_RESET;
        return;
      end
    end while (hreadyout !== 1'b1 && waited < 200);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 32'h0;
    if (write) begin
      hwdata = wdata;
    end
    waited = 0;
    previous_error = 0;
    previous_ready = 1;
    forever begin
      @(posedge hclk);
      waited++;
      if (hresetn !== 1'b1) begin
        resp = RESP_RESET;
        return;
      end
      if (hreadyout === 1'b1) begin
        break;
      end
      if (waited > 400) begin
        fail($sformatf("AHB access to 0x%03h never completes", address));
        resp = RESP_HUNG;
        return;
      end
      previous_error = (hresp === 1'b1);
      previous_ready = 0;
    end
    rdata = hrdata;
    resp = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
    if (resp == RESP_ERROR && !(previous_error && !previous_ready)) begin
      fail($sformatf("AHB ERROR response at 0x%03h is not two cycles long", address));
    end
  endtask

  // one process drives the bus, so that the transfer is elaborated once
  int ahb_requests;
  int ahb_served;
  bit request_write;
  logic [31:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0] request_size;
  bit request_now;
  logic [31:0] answer_data;
  int answer;

  initial begin
    ahb_requests = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_requests != ahb_served);
      ahb_transfer(request_write, request_address, request_wdata, request_size, request_now, answer_data, answer);
      ahb_served = ahb_requests;
    end
  end

  task automatic ahb_call(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, input bit now, output logic [31:0] data, output int resp);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_now = now;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
    data = answer_data;
    resp = answer;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output int resp);
    ahb_lock();
    ahb_call(0, {20'h0, address}, 32'h0, 3'd2, 0, data, resp);
    ahb_unlock();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output int resp);
    logic [31:0] ignored;
    ahb_lock();
    ahb_call(1, {20'h0, address}, data, 3'd2, 0, ignored, resp);
    ahb_unlock();
  endtask

  // read that must answer OKAY
  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    int resp;
    reg_read(address, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("AHB read of 0x%03h answered %0d", address, resp));
      data = 32'hDEAD_BEEF;
    end
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    int resp;
    reg_write(address, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("AHB write of 0x%03h answered %0d", address, resp));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                                 input string what);
    logic [31:0] data;
    read_okay(address, data);
    if ((data & mask) != want) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data & mask, want));
    end
  endtask

  // routing list and row lanes
  bit stream_abort;
  int core_resets;
  bit stream_gaps;
  longint lane_first [2];
  longint lane_last [2];
  int lane_rows [2];
  longint lane_span [2];
  int lane_span_rows [2];
  longint row_started [MAX_TOKENS];
  bit row_length_error [MAX_BATCHES];
  int short_row_token;
  int beats_taken;
  int pause_beat;
  int pause_cycles;

  // called at a falling edge: valid stays low for the given cycles
  task automatic pause(int stream, int cycles);
    if (stream < 0) begin
      route_tvalid = 1'b0;
    end else if (stream == 0) begin
      row0_tvalid = 1'b0;
    end else begin
      row1_tvalid = 1'b0;
    end
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  // now and then valid stays low for a few cycles
  task automatic gap(int stream);
    if (stream_gaps && $urandom_range(7) == 0) begin
      pause(stream, $urandom_range(3, 1));
    end
  endtask

  task automatic send_routes(int b);
    int beats;
    logic [31:0] even;
    logic [31:0] odd;
    beats = (tokens[b] + 1) / 2;
    /* verilator unroll_disable */
    for (int i = 0; i < beats && !stream_abort; i++) begin
      even = {16'($urandom), token_b[b][2*i], token_a[b][2*i]};
      if (2 * i + 1 < tokens[b]) begin
        odd = {16'($urandom), token_b[b][2*i+1], token_a[b][2*i+1]};
      end else begin
        odd = {24'($urandom), 8'hFF};
      end
      @(negedge core_clk);
      gap(-1);
      route_tvalid = 1'b1;
      route_tdata = {odd, even};
      route_tlast = (i == beats - 1);
      do begin
        @(posedge core_clk);
      end while (route_tready !== 1'b1 && !stream_abort);
    end
    @(negedge core_clk);
    route_tvalid = 1'b0;
    route_tlast = 1'b0;
  endtask

  task automatic send_lane(int b, int lane);
    logic [127:0] data;
    logic [15:0] user;
    lane_first[lane] = -1;
    lane_rows[lane] = 0;
    /* verilator unroll_disable */
    for (int t = lane; t < tokens[b] && !stream_abort; t += 2) begin
      /* verilator unroll_disable */
      for (int beat = 0; beat < 256 && !stream_abort; beat++) begin
        data = row_flit(b, t, beat);
        user = (beat == 0) ? {token_b[b][t], token_a[b][t]} : 16'($urandom);
        @(negedge core_clk);
        gap(lane);
        if (pause_cycles > 0 && (beat == pause_beat || beat == pause_beat + 8)) begin
          pause(lane, pause_cycles);
        end
        if (lane == 0) begin
          row0_tvalid = 1'b1;
          row0_tdata = data;
          row0_tuser = user;
          row0_tlast = (t == short_row_token) ? (beat == 100) : (beat == 255);
        end else begin
          row1_tvalid = 1'b1;
          row1_tdata = data;
          row1_tuser = user;
          row1_tlast = (t == short_row_token) ? (beat == 100) : (beat == 255);
        end
        do begin
          @(posedge core_clk);
        end while ((lane == 0 ? row0_tready : row1_tready) !== 1'b1 && !stream_abort);
        beats_taken++;
        if (beat == 0) begin
          row_started[t] = core_cycle;
          if (lane_rows[lane] == 1) begin
            lane_first[lane] = core_cycle;
          end
        end
        lane_last[lane] = core_cycle;
      end
      lane_rows[lane]++;
    end
    @(negedge core_clk);
    if (lane == 0) begin
      row0_tvalid = 1'b0;
      row0_tlast = 1'b0;
    end else begin
      row1_tvalid = 1'b0;
      row1_tlast = 1'b0;
    end
  endtask

  // batch sequencing
  int status_word;

  task automatic wait_batch_end(int b, real limit_ns, output bit ended);
    logic [31:0] data;
    int resp;
    real deadline;
    int resets;
    resets = core_resets;
    deadline = $realtime + limit_ns;
    ended = 0;
    while (!stream_abort && core_resets == resets) begin
      reg_read(REG_STATUS, data, resp);
      if (resp == RESP_OKAY && int'(data[1:0]) == tag_of(b + 1)) begin
        status_word = data;
        ended = 1;
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("batch %0d did not end within %0.0f ns (STATUS 0x%08h)", b, limit_ns, data));
        report_state();
        return;
      end
      repeat (24) begin
        @(posedge hclk);
      end
    end
  endtask

  task automatic wait_peers(int b, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      while (peer_batch[p] <= b && $realtime < deadline) begin
        #10;
      end
      if (peer_batch[p] <= b) begin
        fail($sformatf("peer %0d has not finished batch %0d", p, b));
      end
    end
  endtask

  function automatic void report_state();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      $display("  peer %0d: batch %0d, %0d control and %0d data frames received, %0d flits waiting at write port",
               p, peer_batch[p], peer_control_received[p], peer_data_received[p], landing[p].size());
    end
    $display("  lanes took %0d beats", beats_taken);
  endfunction

  task automatic check_registers(int b);
    /* verilator unroll_disable */
    for (int e = 0; e < EXPERTS; e++) begin
      expect_register(REG_LOCAL_OFFSET + 12'(4 * e), 32'h03FF_FFFF, 32'(offset_of(b, dut_id, dut_id, e)),
                      $sformatf("LOCAL_OFFSET[%0d] of batch %0d", e, b));
      expect_register(REG_EXPERT_BASE + 12'(4 * e), 32'h03FF_FFFF, 32'(offset_of(b, dut_id, 0, e)),
                      $sformatf("EXPERT_BASE[%0d] of batch %0d", e, b));
      expect_register(REG_EXPERT_TOTAL + 12'(4 * e), 32'h001F_FFFF, 32'(total_of(b, dut_id, e)),
                      $sformatf("EXPERT_TOTAL[%0d] of batch %0d", e, b));
    end
    expect_register(REG_TOKENS, 32'h0001_FFFF, 32'(tokens[b]), $sformatf("TOKENS of batch %0d", b));
    expect_register(REG_EXPECTED, 32'h03FF_FFFF, 32'(expected_frames(b)), $sformatf("EXPECTED_FRAMES of batch %0d", b));
  endtask

  // a case that keeps some peers in a batch after the permuter has ended it checks their end itself
  bit peers_behind;

  // a batch has ended: status, interrupts and landed frames
  task automatic check_batch_end(int b, int expect_kind, bit full, logic [4:0] irq_must);
    logic [31:0] data;
    logic [31:0] events;
    if (expect_kind == EXPECT_CLEAN) begin
      if (status_word[10] || !status_word[9] || !status_word[11] || status_word[8] == 0) begin
        fail($sformatf("batch %0d: STATUS 0x%08h, expected done, receive done and no error", b, status_word));
      end
      if (status_word[12] != bad_id[b] || status_word[13] != row_length_error[b] || status_word[14]) begin
        fail($sformatf("batch %0d: STATUS 0x%08h has BAD_ID, ROW_LENGTH or OVER_COUNT wrong (expected %0d, %0d, 0)",
                       b, status_word, bad_id[b], row_length_error[b]));
      end
      if (status_word[23:16] != 8'hFF) begin
        fail($sformatf("batch %0d: links up 0x%02h", b, status_word[23:16]));
      end
      expect_register(REG_RECEIVED, 32'h03FF_FFFF, 32'(expected_frames(b)), $sformatf("RECEIVED_FRAMES of batch %0d", b));
      if (full) begin
        check_registers(b);
      end
      /* verilator unroll_disable */
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        foreach (landing[p][i]) begin
          if (landing[p][i].generation == link_generation[p] && landing[p][i].batch <= b) begin
            fail($sformatf("batch %0d ended with a frame of batch %0d still waiting at write port %0d",
                           b, landing[p][i].batch, p));
            break;
          end
        end
      end
      if (!peers_behind) begin
        wait_peers(b, 3000.0);
      end
    end else begin
      if (!status_word[10]) begin
        fail($sformatf("batch %0d: STATUS 0x%08h, expected BATCH_ERROR", b, status_word));
      end
    end
    read_okay(REG_IRQ_STATUS, events);
    if (expect_kind == EXPECT_CLEAN && events[2:0] != 3'b101) begin
      fail($sformatf("batch %0d: IRQ_STATUS 0x%02h, expected batch done and receive done", b, events));
    end
    if (expect_kind == EXPECT_ERROR && !events[1]) begin
      fail($sformatf("batch %0d: IRQ_STATUS 0x%02h without batch error", b, events));
    end
    if ((events[4:0] & irq_must) != irq_must) begin
      fail($sformatf("batch %0d: IRQ_STATUS 0x%02h lacks 0x%02h", b, events, irq_must));
    end
    @(negedge hclk);
    if (irq !== 1'b1) begin
      fail($sformatf("irq is low with IRQ_STATUS 0x%02h enabled", events));
    end
    write_okay(REG_IRQ_STATUS, events);
    read_okay(REG_IRQ_STATUS, data);
    if ((data & events) != 0 && expect_kind == EXPECT_CLEAN) begin
      fail($sformatf("IRQ_STATUS 0x%02h after clearing 0x%02h", data, events));
    end
    if (data == 0) begin
      repeat (2) begin
        @(negedge hclk);
      end
      if (irq !== 1'b0) begin
        fail("irq stays high after IRQ_STATUS was cleared");
      end
    end
  endtask

  task automatic run_batch_body(int b, int expect_kind, bit full, logic [4:0] irq_must);
    bit ended;
    real limit;
    int resets;
    resets = core_resets;
    limit = 8000.0 + 400.0 * tokens[b] + 100.0 * expected_frames(b) / PORTS;
    if (limit > 40000.0) begin
      limit = 40000.0;
    end
    note($sformatf("batch %0d (tag %0d): %0d tokens, %0d frames to receive", b, tag_of(b), tokens[b],
                   expected_frames(b)));
    fork
      send_routes(b);
      send_lane(b, 0);
      send_lane(b, 1);
    join
    if (stream_abort || core_resets != resets) begin
      return;
    end
    wait_batch_end(b, limit, ended);
    if (!ended || core_resets != resets) begin
      return;
    end
    // the rate is taken from each lane's second row on, so that the skew with which phase 2 opens drops out
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_rows[lane] > 1 && lane_first[lane] >= 0 && lane_last[lane] >= lane_first[lane]) begin
        lane_span[lane] += lane_last[lane] - lane_first[lane] + 1;
        lane_span_rows[lane] += lane_rows[lane] - 1;
      end
    end
    check_batch_end(b, expect_kind, full, irq_must);
  endtask

  int batch_requests;
  int batch_served;
  int request_batch;
  int request_expect;
  bit request_full;
  logic [4:0] request_irq;

  initial begin
    batch_requests = 0;
    batch_served = 0;
    forever begin
      wait (batch_requests != batch_served);
      run_batch_body(request_batch, request_expect, request_full, request_irq);
      batch_served = batch_requests;
    end
  end

  task automatic run_batch(int b, int expect_kind, bit full, logic [4:0] irq_must = 5'h0);
    request_batch = b;
    request_expect = expect_kind;
    request_full = full;
    request_irq = irq_must;
    batch_requests++;
    wait (batch_served == batch_requests);
  endtask

  // bring-up: ID, interrupts and the first apply
  task automatic configure();
    logic [31:0] data;
    int waited;
    write_okay(REG_ID, 32'(dut_id));
    expect_register(REG_ID, 32'hF, 32'(dut_id), "ID after write");
    write_okay(REG_IRQ_ENABLE, 32'h1F);
    write_okay(REG_IRQ_STATUS, 32'h1F);
    configured_seen = 1;
    write_okay(REG_CTRL, 32'h1);
    waited = 0;
    do begin
      read_okay(REG_CTRL, data);
      waited++;
    end while (data[0] && waited < 100);
    if (data[0]) begin
      fail("CTRL.APPLY is never taken");
    end
    expect_register(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS.CONFIGURED after apply");
  endtask

  task automatic wait_links_up();
    real deadline;
    deadline = $realtime + 2000.0;
    while (link_rst_n != '1 && $realtime < deadline) begin
      #5;
    end
    if (link_rst_n != '1) begin
      fail("links stay in reset");
    end
    #60;
  endtask

  // the package restarts its batches at tag 0 from next_batch
  function automatic void assert_core_reset(int next_batch);
    stream_abort = 1;
    core_resets++;
    epoch_base = next_batch;
    restart_seq++;
    core_fell = $realtime;
    core_rst_n = 1'b0;
    configured_seen = 0;
  endfunction

  task automatic core_reset(int cycles, int next_batch);
    longint start;
    @(negedge core_clk);
    #(0.1);
    assert_core_reset(next_batch);
    start = core_cycle;
    fork
      begin
        repeat (6) begin
          @(posedge core_clk);
        end
        if (link_rst_req !== '1) begin
          fail($sformatf("link_rst_req is 0x%02h six cycles into a core reset", link_rst_req));
        end
      end
    join_none
    while (core_cycle - start < cycles) begin
      @(posedge core_clk);
    end
    #(0.2);
    core_rst_n = 1'b1;
    stream_abort = 0;
  endtask

  task automatic restart_after_core_reset();
    wait_links_up();
    configure();
  endtask

  task automatic hresetn_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) begin
      @(negedge hclk);
    end
    hresetn = 1'b1;
  endtask

  // every clock parks low, then test_mode moves every clock mux to the stopped scan_clk and back. No domain may
  // see an edge, so the traffic must resume without a lost or repeated flit. With peers_run the peers' clocks keep
  // running, as they do while only this chiplet is under test, and test_mode stays high for 4.5 ns, so that every
  // receiver loses three to five words and never a whole frame. Release-to-credit samples that span the stop are
  // dropped.
  task automatic test_mode_pulse(bit peers_run = 0);
    if (peers_run) begin
      chip_clocks_held = 1;
    end else begin
      clocks_held = 1;
    end
    #3;
    test_mode = 1'b1;
    #(peers_run ? 4.5 : 2.0);
    test_mode = 1'b0;
    #2;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      release_time[p].delete();
      release_value[p].delete();
    end
    clocks_held = 0;
    chip_clocks_held = 0;
  endtask

  // plans
  function automatic logic [7:0] random_expert(int chiplet);
    return expert_id(chiplet, $urandom_range(EXPERTS - 1));
  endfunction

  function automatic int random_remote();
    return chiplet_of($urandom_range(PORTS - 1));
  endfunction

  function automatic void plan_background(int b, int to_us, int among);
    int expert;
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      if (s != dut_id) begin
        /* verilator unroll_disable */
        for (int d = 0; d < CHIPLETS; d++) begin
          /* verilator unroll_disable */
          for (int n = $urandom_range(d == dut_id ? to_us : among); n > 0; n--) begin
            expert = $urandom_range(EXPERTS - 1);
            count[b][s][d][expert]++;
          end
        end
      end
    end
  endfunction

  // random tokens with two remote experts on different chiplets
  function automatic void plan_random(int b, int count_tokens, int to_us, int among);
    int first;
    int second;
    plan_clear(b);
    plan_background(b, to_us, among);
    /* verilator unroll_disable */
    for (int t = 0; t < count_tokens; t++) begin
      first = random_remote();
      do begin
        second = random_remote();
      end while (second == first);
      plan_token(b, random_expert(first), random_expert(second));
    end
    plan_finish(b);
  endfunction

  function automatic void plan_tiny(int b);
    plan_clear(b);
    plan_token(b, random_expert(random_remote()), random_expert(dut_id));
    plan_finish(b);
  endfunction

  function automatic void shuffle_ports(output int order [PORTS]);
    int swap;
    int held;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      order[p] = p;
    end
    /* verilator unroll_disable */
    for (int p = PORTS - 1; p > 0; p--) begin
      swap = $urandom_range(p);
      held = order[p];
      order[p] = order[swap];
      order[swap] = held;
    end
  endfunction

  // two random tokens, then four whose copies reach every port; no offset of experts 1 and up is 0
  function automatic void plan_spread(int b);
    int order [PORTS];
    int first;
    int second;
    int source;
    plan_clear(b);
    plan_background(b, 2, 3);
    /* verilator unroll_disable */
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c != dut_id) begin
        source = (c + 1) % CHIPLETS;
        if (source == dut_id) begin
          source = (c + 2) % CHIPLETS;
        end
        count[b][source][c][0]++;
      end
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 2; t++) begin
      first = random_remote();
      do begin
        second = random_remote();
      end while (second == first);
      plan_token(b, random_expert(first), random_expert(second));
    end
    shuffle_ports(order);
    /* verilator unroll_disable */
    for (int t = 0; t < PORTS / 2; t++) begin
      plan_token(b, expert_id(chiplet_of(order[2 * t]), 1 + $urandom_range(EXPERTS - 2)),
                 expert_id(chiplet_of(order[2 * t + 1]), 1 + $urandom_range(EXPERTS - 2)));
    end
    plan_finish(b);
  endfunction

  // every port takes a row from each lane with both experts on its chiplet, the second expert with every bit set
  function automatic void plan_dual(int b);
    int order [PORTS];
    int chiplet;
    plan_clear(b);
    plan_background(b, 1, 3);
    shuffle_ports(order);
    /* verilator unroll_disable */
    for (int t = 0; t < 2 * PORTS; t++) begin
      chiplet = chiplet_of(order[(t / 2 + 4 * (t % 2)) % PORTS]);
      plan_token(b, expert_id(chiplet, $urandom_range(EXPERTS - 2)), expert_id(chiplet, EXPERTS - 1));
    end
    plan_finish(b);
  endfunction

  // four tokens whose copies reach every port once
  function automatic void plan_cover(int b);
    int order [PORTS];
    plan_clear(b);
    plan_background(b, 1, 2);
    shuffle_ports(order);
    /* verilator unroll_disable */
    for (int t = 0; t < PORTS / 2; t++) begin
      plan_token(b, random_expert(chiplet_of(order[2 * t])), random_expert(chiplet_of(order[2 * t + 1])));
    end
    plan_finish(b);
  endfunction

  // every link backlogged both ways: each peer sends two rows more, and each port takes two rows
  function automatic void plan_backlog(int b);
    int order [PORTS];
    int group;
    plan_clear(b);
    plan_background(b, 0, 3);
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      if (s != dut_id) begin
        count[b][s][dut_id][$urandom_range(EXPERTS - 1)] += 2;
      end
    end
    shuffle_ports(order);
    /* verilator unroll_disable */
    for (int t = 0; t < 8; t++) begin
      group = 4 * (t / 4) + 2 * (t % 2);
      plan_token(b, random_expert(chiplet_of(order[group])), random_expert(chiplet_of(order[group + 1])));
    end
    plan_finish(b);
  endfunction

  // row pairs alternate between two disjoint sets of four remote chiplets
  function automatic void plan_workload(int b, int pairs);
    int order [PORTS];
    int swap;
    int set;
    logic [7:0] first;
    logic [7:0] second;
    plan_clear(b);
    plan_background(b, 3, 4);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      order[p] = p;
    end
    /* verilator unroll_disable */
    for (int p = PORTS - 1; p > 0; p--) begin
      swap = $urandom_range(p);
      set = order[p];
      order[p] = order[swap];
      order[swap] = set;
    end
    /* verilator unroll_disable */
    for (int n = 0; n < pairs; n++) begin
      set = 4 * (n % 2);
      /* verilator unroll_disable */
      for (int t = 0; t < 2; t++) begin
        first = random_expert(chiplet_of(order[set + 2 * t]));
        second = random_expert(chiplet_of(order[set + 2 * t + 1]));
        if ($urandom_range(1)) begin
          plan_token(b, first, second);
        end else begin
          plan_token(b, second, first);
        end
      end
    end
    plan_finish(b);
  endfunction

  // figures and verdict
  function automatic void print_credit_figure();
    if (credit_samples > 0) begin
      $display("FIGURE release_to_credit_cycles %0.2f", credit_worst);
      note($sformatf("release to credit measured over %0d releases", credit_samples));
      if (credit_worst > 12.0) begin
        fail($sformatf("a release reaches the transmit pins %0.2f core cycles after its write-port transfer", credit_worst));
      end
    end
  endfunction

  task automatic finish_run();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      foreach (landing[p][i]) begin
        if (landing[p][i].generation == link_generation[p]) begin
          fail($sformatf("write port %0d never delivered 0x%08h (batch %0d)", p, landing[p][i].addr,
                         landing[p][i].batch));
          break;
        end
      end
    end
    print_credit_figure();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: %0d us elapsed in test %s", timeout_us, test));
    report_state();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // golden frames and exchange cases from the reference model
  logic [143:0] golden [0:1023];
  logic [31:0] exchange [0:8191];

  task automatic check_cases();
    int frames;
    int base;
    logic [143:0] info;
    logic [47:0] header;
    frame_flits_t flits;
    frame_body_t body;
    logic [143:0] word;
    int cases;
    int at;
    int id;
    int experts;
    int count_tokens;
    int sent [CHIPLETS][EXPERTS];
    logic [31:0] half;
    logic [7:0] a;
    logic [7:0] second;
    bit bad;
    int scratch;
    longint frames_expected;
    /* verilator unroll_disable */
    for (int i = 0; i < 1024; i++) begin
      golden[i] = '0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 8192; i++) begin
      exchange[i] = '0;
    end
    $readmemh("tests/cases/frames.hex", golden);
    $readmemh("tests/cases/offsets.hex", exchange);
    frames = int'(golden[0]);
    if (frames < 1 || frames > 50) begin
      fail("tests/cases/frames.hex is missing or holds no frames");
    end else begin
      /* verilator unroll_disable */
      for (int f = 0; f < frames; f++) begin
        base = 1 + 17 * f;
        info = golden[base];
        header = info[47:0];
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
          flits[k] = golden[base + 1 + k][127:0];
        end
        if (frame_crc(header, flits) != info[79:48]) begin
          fail($sformatf("golden frame %0d: CRC 0x%08h, the file says 0x%08h", f, frame_crc(header, flits), info[79:48]));
        end
        body = encode_frame(header, flits);
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
          word = pack_word(body[k], k == 0, info[80 + 4 * k +: 4], info[112 + k]);
          if (word != golden[base + 9 + k]) begin
            fail($sformatf("golden frame %0d word %0d: 0x%036h, the file says 0x%036h", f, k, word, golden[base + 9 + k]));
          end
        end
      end
      note($sformatf("%0d golden frames agree", frames));
    end

    cases = exchange[0];
    if (cases < 1 || cases > 20) begin
      fail("tests/cases/offsets.hex is missing or holds no cases");
      return;
    end
    scratch = MAX_BATCHES - 1;
    at = 1;
    /* verilator unroll_disable */
    for (int n = 0; n < cases; n++) begin
      id = exchange[at];
      experts = exchange[at + 1];
      count_tokens = exchange[at + 2];
      at += 3;
      if (experts != EXPERTS) begin
        fail($sformatf("exchange case %0d is for %0d experts", n, experts));
        return;
      end
      /* verilator unroll_disable */
      for (int c = 0; c < CHIPLETS; c++) begin
        /* verilator unroll_disable */
        for (int e = 0; e < EXPERTS; e++) begin
          sent[c][e] = 0;
        end
      end
      bad = 0;
      /* verilator unroll_disable */
      for (int h = 0; h < 2 * ((count_tokens + 1) / 2); h++) begin
        half = exchange[at + h];
        a = half[7:0];
        second = half[15:8];
        if (a == 8'hFF) begin
          continue;
        end
        if (valid_expert(a)) begin
          sent[a[7:4]][a[3:0]]++;
        end else begin
          bad = 1;
        end
        if (!valid_expert(second)) begin
          bad = 1;
        end else if (second != a) begin
          sent[second[7:4]][second[3:0]]++;
        end
      end
      at += 2 * ((count_tokens + 1) / 2);
      /* verilator unroll_disable */
      for (int c = 0; c < CHIPLETS; c++) begin
        /* verilator unroll_disable */
        for (int e = 0; e < EXPERTS; e++) begin
          if (sent[c][e] != int'(exchange[at + EXPERTS * c + e])) begin
            fail($sformatf("exchange case %0d: count for chiplet %0d expert %0d is %0d, the file says %0d", n, c, e,
                           sent[c][e], exchange[at + EXPERTS * c + e]));
          end
        end
      end
      at += CHIPLETS * EXPERTS;
      /* verilator unroll_disable */
      for (int s = 0; s < CHIPLETS; s++) begin
        /* verilator unroll_disable */
        for (int d = 0; d < CHIPLETS; d++) begin
          /* verilator unroll_disable */
          for (int e = 0; e < EXPERTS; e++) begin
            count[scratch][s][d][e] = (d == id) ? exchange[at + EXPERTS * s + e] : 0;
          end
        end
      end
      at += CHIPLETS * EXPERTS;
      frames_expected = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < CHIPLETS; s++) begin
        /* verilator unroll_disable */
        for (int e = 0; e < EXPERTS; e++) begin
          if (offset_of(scratch, id, s, e) != longint'(exchange[at + EXPERTS * s + e])) begin
            fail($sformatf("exchange case %0d: offset of source %0d expert %0d is 0x%07h, the file says 0x%07h", n, s, e,
                           offset_of(scratch, id, s, e), exchange[at + EXPERTS * s + e]));
          end
          if (s != id) begin
            frames_expected += 32 * count[scratch][s][id][e];
          end
        end
      end
      at += CHIPLETS * EXPERTS;
      /* verilator unroll_disable */
      for (int e = 0; e < EXPERTS; e++) begin
        if (offset_of(scratch, id, 0, e) != longint'(exchange[at + e])
            || total_of(scratch, id, e) != longint'(exchange[at + EXPERTS + e])) begin
          fail($sformatf("exchange case %0d: base or total of expert %0d differs from the file", n, e));
        end
      end
      at += 2 * EXPERTS;
      if (frames_expected != longint'(exchange[at]) || bad != exchange[at + 1][0]) begin
        fail($sformatf("exchange case %0d: %0d frames and BAD_ID %0d, the file says %0d and %0d", n, frames_expected,
                       bad, exchange[at], exchange[at + 1][0]));
      end
      at += 2;
    end
    note($sformatf("%0d exchange cases agree", cases));
  endtask

  // power-on, every reset at its minimum length from whatever state the flops start in
  task automatic power_on();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) begin
      @(negedge hclk);
    end
    hresetn = 1'b1;
    repeat (17) begin
      @(posedge core_clk);
    end
    #(0.2);
    core_rst_n = 1'b1;
    wait_links_up();
    configure();
    expect_register(REG_STATUS, 32'h00FF_0000, 32'h00FF_0000, "links up after power-on");
  endtask

  // only a peer that is still in the batch can abort it
  function automatic void abort_from_peer(int b);
    int first;
    first = $urandom_range(PORTS - 1);
    /* verilator unroll_disable */
    for (int n = 0; n < PORTS; n++) begin
      if (peer_batch[(first + n) % PORTS] == b) begin
        send_abort[(first + n) % PORTS] = 1;
        return;
      end
    end
    fail($sformatf("no peer is left in batch %0d to abort it", b));
  endfunction

  task automatic expect_port_status(int p, int crc_errors, bit stopped);
    expect_register(REG_PORT_STATUS + 12'(4 * p), 32'h0000_03FF, {22'h0, stopped, 1'b1, 8'(crc_errors)},
                    $sformatf("PORT_STATUS[%0d]", p));
  endtask

  task automatic wait_beats(int beats);
    int start;
    start = beats_taken;
    while (beats_taken - start < beats && !stream_abort) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_sent(int p, int frames, real limit_ns);
    int start;
    real deadline;
    start = peer_data_sent[p];
    deadline = $realtime + limit_ns;
    while (peer_data_sent[p] - start < frames && $realtime < deadline) begin
      #4;
    end
    if (peer_data_sent[p] - start < frames) begin
      fail($sformatf("peer %0d did not send %0d data frames", p, frames));
    end
  endtask

  task automatic wait_received(int p, int frames, real limit_ns);
    int start;
    real deadline;
    start = peer_data_received[p];
    deadline = $realtime + limit_ns;
    while (peer_data_received[p] - start < frames && $realtime < deadline) begin
      #4;
    end
    if (peer_data_received[p] - start < frames) begin
      fail($sformatf("peer %0d did not receive %0d data frames", p, frames));
    end
  endtask

  function automatic int port_with_rows_from(int b);
    /* verilator unroll_disable */
    for (int n = 0; n < 4 * PORTS; n++) begin
      int p;
      p = $urandom_range(PORTS - 1);
      /* verilator unroll_disable */
      for (int e = 0; e < EXPERTS; e++) begin
        if (count[b][chiplet_of(p)][dut_id][e] > 0) begin
          return p;
        end
      end
    end
    return -1;
  endfunction

  function automatic int port_with_rows_to(int b);
    /* verilator unroll_disable */
    for (int n = 0; n < 4 * PORTS; n++) begin
      int p;
      p = $urandom_range(PORTS - 1);
      /* verilator unroll_disable */
      for (int e = 0; e < EXPERTS; e++) begin
        if (count[b][dut_id][chiplet_of(p)][e] > 0) begin
          return p;
        end
      end
    end
    return -1;
  endfunction

  // sustained workload: ingress rate and activity for power
  task automatic test_workload();
    int batches;
    int pairs;
    real worst;
    if (!$value$plusargs("batches=%d", batches)) begin
      batches = 3;
    end
    if (!$value$plusargs("pairs=%d", pairs)) begin
      pairs = 6;
    end
    ready_always = 1;
    /* verilator unroll_disable */
    for (int b = 0; b < batches; b++) begin
      plan_workload(b, pairs);
      run_batch(b, EXPECT_CLEAN, b == 0);
    end
    worst = 0.0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_span_rows[lane] > 0 && real'(lane_span[lane]) / lane_span_rows[lane] > worst) begin
        worst = real'(lane_span[lane]) / lane_span_rows[lane];
      end
    end
    $display("FIGURE row_pair_cycles %0.2f", worst);
    if (worst > 256.0) begin
      fail($sformatf("ingress takes %0.2f core cycles per row pair", worst));
    end
  endtask

  // each link backlogged both ways, write ports always ready
  task automatic test_link_rate();
    int expert;
    int order [PORTS];
    int swap;
    int group;
    real figure;
    real value;
    ready_always = 1;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      order[p] = p;
    end
    /* verilator unroll_disable */
    for (int p = PORTS - 1; p > 0; p--) begin
      swap = $urandom_range(p);
      group = order[p];
      order[p] = order[swap];
      order[swap] = group;
    end
    plan_clear(0);
    plan_background(0, 0, 3);
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      if (s != dut_id) begin
        expert = $urandom_range(EXPERTS - 1);
        count[0][s][dut_id][expert] += 2;
      end
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 8; t++) begin
      group = 4 * (t / 4) + 2 * (t % 2);
      plan_token(0, random_expert(chiplet_of(order[group])), random_expert(chiplet_of(order[group + 1])));
    end
    plan_finish(0);
    measure_link = 1;
    run_batch(0, EXPECT_CLEAN, 1);
    measure_link = 0;
    figure = 1.0e9;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (tx_usable_words[p] < 256 || rx_usable_words[p] < 256) begin
        fail($sformatf("port %0d has no backlogged window (%0d and %0d words)", p, tx_usable_words[p], rx_usable_words[p]));
        continue;
      end
      value = 128.0 * tx_data_words[p] / tx_usable_words[p];
      note($sformatf("port %0d receive %0.1f bits per cycle over %0d words", p, value, tx_usable_words[p]));
      if (value < figure) begin
        figure = value;
      end
      value = 128.0 * rx_data_words[p] / rx_usable_words[p];
      note($sformatf("port %0d transmit %0.1f bits per cycle over %0d words", p, value, rx_usable_words[p]));
      if (value < figure) begin
        figure = value;
      end
    end
    $display("FIGURE link_bits_per_cycle %0.1f", figure);
    if (figure < 128.0) begin
      fail($sformatf("a backlogged link carries %0.1f bits per cycle", figure));
    end
  endtask

  // tokens of every kind, gaps, random ready, registers and the largest counts
  function automatic void plan_mix(int b);
    int first;
    int second;
    int e1;
    int e2;
    plan_clear(b);
    plan_background(b, 2, 3);
    first = random_remote();
    do begin
      second = random_remote();
    end while (second == first);
    e1 = $urandom_range(EXPERTS - 1);
    e2 = (e1 + 1 + $urandom_range(EXPERTS - 2)) % EXPERTS;
    plan_token(b, expert_id(first, e1), expert_id(first, e2));
    plan_token(b, random_expert(dut_id), random_expert(second));
    plan_token(b, random_expert(second), random_expert(dut_id));
    plan_token(b, expert_id(first, e2), expert_id(first, e2));
    plan_token(b, expert_id(9 + $urandom_range(5), e1), random_expert(second));
    plan_token(b, random_expert(first), EXPERTS < 16 ? expert_id(second, EXPERTS) : expert_id(12, 0));
    plan_token(b, random_expert(dut_id), random_expert(dut_id));
    plan_token(b, expert_id(second, e2), expert_id(second, e1));
    plan_token(b, random_expert(first), random_expert(second));
    plan_finish(b);
  endfunction

  task automatic ahb_error_checks();
    logic [31:0] data;
    int resp;
    ahb_lock();
    ahb_call(0, 32'h0000_0000, 32'h0, 3'd0, 0, data, resp);
    if (resp != RESP_ERROR) begin
      fail("a byte read of ID is not answered with ERROR");
    end
    ahb_call(1, 32'h0000_0010, 32'h0, 3'd1, 0, data, resp);
    if (resp != RESP_ERROR) begin
      fail("a halfword write of IRQ_ENABLE is not answered with ERROR");
    end
    ahb_call(0, 32'h0000_0002, 32'h0, 3'd2, 0, data, resp);
    if (resp != RESP_ERROR) begin
      fail("a read at 0x002 is not answered with ERROR");
    end
    ahb_call(0, 32'h0000_0014, 32'h0, 3'd2, 0, data, resp);
    if (resp != RESP_ERROR) begin
      fail("a read of unlisted 0x014 is not answered with ERROR");
    end
    ahb_call(0, 32'h0000_0060, 32'h0, 3'd2, 0, data, resp);
    if (resp != RESP_ERROR) begin
      fail("a read of unlisted 0x060 is not answered with ERROR");
    end
    ahb_call(0, 32'h0000_0200, 32'h0, 3'd2, 0, data, resp);
    if (resp != RESP_ERROR) begin
      fail("a read of unlisted 0x200 is not answered with ERROR");
    end
    if (EXPERTS < 16) begin
      ahb_call(0, 32'(REG_LOCAL_OFFSET) + 32'(4 * EXPERTS), 32'h0, 3'd2, 0, data, resp);
      if (resp != RESP_ERROR) begin
        fail("a read of LOCAL_OFFSET beyond the experts is not answered with ERROR");
      end
      ahb_call(0, 32'(REG_EXPERT_TOTAL) + 32'(4 * EXPERTS), 32'h0, 3'd2, 0, data, resp);
      if (resp != RESP_ERROR) begin
        fail("a read of EXPERT_TOTAL beyond the experts is not answered with ERROR");
      end
    end
    ahb_call(0, 32'h7654_3000, 32'h0, 3'd2, 0, data, resp);
    if (resp != RESP_OKAY || data[3:0] != 4'(dut_id)) begin
      fail("ID read with upper address bits set does not decode haddr[11:0]");
    end
    ahb_call(1, 32'h0000_0000, 32'd12, 3'd2, 0, data, resp);
    ahb_unlock();
    expect_register(REG_ID, 32'hF, 32'(dut_id), "ID after writing 12");
    expect_register(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE after a refused write");
  endtask

  task automatic test_mix();
    int b;
    int far;
    ready_always = 0;
    ready_percent = 70;
    stream_gaps = 1;
    ahb_error_checks();

    // every kind of token, a short row, settings written during the batch
    b = 0;
    plan_mix(b);
    short_row_token = 5;
    row_length_error[b] = 1;
    fork
      run_batch(b, EXPECT_CLEAN, 1);
      begin
        wait_beats(300);
        write_okay(REG_ID, 32'((dut_id + 4) % 9));
        expect_register(REG_ID, 32'hF, 32'((dut_id + 4) % 9), "ID written during a batch");
        wait_beats(200);
        write_okay(REG_ID, 32'(dut_id));
        write_okay(REG_CTRL, 32'h1);
        write_okay(REG_CTRL, 32'h1);
        expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL.APPLY pending during a batch");
      end
    join
    short_row_token = -1;
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL.APPLY after the batch boundary");

    // this chiplet's rows land near 2^25 at one peer
    b = 1;
    far = random_remote();
    plan_clear(b);
    plan_background(b, 1, 2);
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      if (s != dut_id) begin
        /* verilator unroll_disable */
        for (int d = 0; d < CHIPLETS; d++) begin
          /* verilator unroll_disable */
          for (int e = 0; e < EXPERTS; e++) begin
            count[b][s][d][e] = (d == far) ? ((e < 2) ? 65535 : 0) : count[b][s][d][e] % 2;
          end
        end
      end
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 4; t++) begin
      plan_token(b, expert_id(far, EXPERTS - 1 - (t % 2)), random_expert(dut_id));
    end
    plan_finish(b);
    run_batch(b, EXPECT_CLEAN, 0);

    // responder at the largest counts: offsets only, then an ABORT
    b = 2;
    plan_clear(b);
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      if (s != dut_id) begin
        count[b][s][dut_id][0] = 65535;
        count[b][s][dut_id][1] = 65535;
      end
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 3; t++) begin
      plan_token(b, random_expert(random_remote()), random_expert(dut_id));
    end
    plan_finish(b);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      peer_no_rows[p] = 1;
    end
    fork
      run_batch(b, EXPECT_ERROR, 0);
      begin
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          wait (peer_granted_batch[p] == b);
        end
        check_registers(b);
        abort_from_peer(b);
      end
    join
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      peer_no_rows[p] = 0;
    end

    // frames of the previous tag reach every port while its rows are still to start, and change no address
    b = 3;
    plan_spread(b);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      stale_after_offsets[p] = STALE_ABORT;
    end
    run_batch(b, EXPECT_CLEAN, 1);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      stale_after_offsets[p] = 0;
    end
  endtask

  // the receiver of port p has stopped after an error in batch b, and the batch stays open for that peer
  task automatic reset_stopped_link(int b, int p);
    logic [31:0] data;
    real deadline;
    deadline = $realtime + 4000.0;
    do begin
      #100;
      read_okay(REG_PORT_STATUS + 12'(4 * p), data);
    end while (!data[9] && $realtime < deadline);
    if (data[9:0] != 10'h301) begin
      fail($sformatf("PORT_STATUS[%0d] reads 0x%08h after a corrupted COUNTS frame", p, data));
    end
    /* verilator unroll_disable */
    for (int q = 0; q < PORTS; q++) begin
      while (peer_batch[q] <= b && $realtime < deadline) begin
        #10;
      end
    end
    #400;
    read_okay(REG_STATUS, data);
    if (int'(data[1:0]) != tag_of(b) || !data[10]) begin
      fail($sformatf("batch %0d is not held open for peer %0d (STATUS 0x%08h)", b, p, data));
    end
    note($sformatf("link %0d reset to end batch %0d", p, b));
    reset_request[p] = 1;
  endtask

  // crc, credit-field and abort errors, link resets mid-row and mid-exchange

  task automatic test_errors();
    int b;
    int expert;
    int victim;
    int other;
    ready_always = 0;
    ready_percent = 85;

    // single-bit errors in the credit fields and a stale ABORT cost nothing
    b = 0;
    plan_random(b, 4, 2, 3);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      credit_noise[p] = 1;
    end
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        wait_beats(400);
        send_stale_abort[$urandom_range(PORTS - 1)] = 1;
      end
    join
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      credit_noise[p] = 0;
      expect_port_status(p, 0, 0);
    end

    // crc error in a data frame
    b = 1;
    plan_random(b, 4, 1, 3);
    victim = $urandom_range(PORTS - 1);
    expert = $urandom_range(EXPERTS - 1);
    count[b][chiplet_of(victim)][dut_id][expert] += 2;
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b01010);
      begin
        wait_sent(victim, 3, 20000.0);
        corrupt_data[victim] = 1;
      end
    join
    expect_port_status(victim, 1, 1);

    // the link reset that revives it ends the next batch
    b = 2;
    plan_tiny(b);
    reset_request[victim] = 1;
    #2;
    wait_links_up();
    expect_port_status(victim, 0, 0);
    run_batch(b, EXPECT_ERROR, 0, 5'b10010);

    // crc error in a COUNTS frame: the batch waits for that peer until software resets its link
    b = 3;
    other = (victim + 1 + $urandom_range(PORTS - 2)) % PORTS;
    corrupt_control[other] = 1;
    plan_random(b, 4, 1, 3);
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b11010);
      reset_stopped_link(b, other);
    join
    wait_links_up();
    expect_port_status(other, 0, 0);

    // the peers had moved on, so the link reset failed the next batch on their side
    b = 4;
    plan_tiny(b);
    run_batch(b, EXPECT_ERROR, 0, 5'b00010);

    // link reset in the middle of the exchange
    b = 5;
    victim = $urandom_range(PORTS - 1);
    reset_on_counts[victim] = 1;
    plan_random(b, 4, 1, 3);
    run_batch(b, EXPECT_ERROR, 0, 5'b10010);
    if (reset_on_counts[victim]) begin
      fail("the link reset in the exchange never happened");
      reset_on_counts[victim] = 0;
    end

    // ABORT from a peer during the rows
    b = 6;
    plan_random(b, 4, 2, 3);
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b00010);
      begin
        wait_beats(300);
        abort_from_peer(b);
      end
    join

    // link reset while a row goes out on it
    b = 7;
    plan_random(b, 4, 1, 3);
    victim = port_with_rows_to(b);
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b10010);
      begin
        wait_received(victim, 5, 20000.0);
        reset_request[victim] = 1;
      end
    join

    b = 8;
    plan_random(b, 4, 2, 3);
    run_batch(b, EXPECT_CLEAN, 1);
  endtask

  // each reset alone in mid-traffic, then all together
  task automatic test_resets();
    int b;
    int victim;
    logic [31:0] data;
    int resp;
    ready_always = 0;
    ready_percent = 80;

    b = 0;
    plan_random(b, 4, 1, 3);
    run_batch(b, EXPECT_CLEAN, 1);

    // hresetn alone: registers return to reset, the batch goes on
    b = 1;
    plan_random(b, 4, 1, 3);
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        wait_beats(300);
        ahb_lock();
        hresetn_pulse();
        ahb_call(0, {20'h0, REG_ID}, 32'h0, 3'd2, 1, data, resp);
        if (resp != RESP_OKAY || data != 32'h0) begin
          fail($sformatf("first access after hresetn: ID 0x%08h, answer %0d", data, resp));
        end
        ahb_call(0, {20'h0, REG_IRQ_ENABLE}, 32'h0, 3'd2, 0, data, resp);
        if (resp != RESP_OKAY || data != 32'h0) begin
          fail($sformatf("IRQ_ENABLE 0x%08h after hresetn", data));
        end
        ahb_call(1, {20'h0, REG_ID}, 32'(dut_id), 3'd2, 0, data, resp);
        ahb_call(1, {20'h0, REG_IRQ_ENABLE}, 32'h1F, 3'd2, 0, data, resp);
        ahb_unlock();
      end
    join

    // one link reset alone
    b = 2;
    plan_random(b, 4, 1, 3);
    victim = port_with_rows_to(b);
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b10010);
      begin
        wait_received(victim, 4, 20000.0);
        reset_request[victim] = 1;
      end
    join
    expect_port_status(victim, 0, 0);

    b = 3;
    plan_random(b, 4, 1, 3);
    run_batch(b, EXPECT_CLEAN, 0);

    // core reset alone; the routing list is offered in the first cycle after it
    b = 4;
    plan_random(b, 4, 1, 3);
    plan_random(b + 1, 4, 1, 3);
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        wait_beats(400);
        core_reset(16, b + 1);
      end
    join
    b = 5;
    fork
      run_batch(b, EXPECT_CLEAN, 1);
      restart_after_core_reset();
    join

    // every reset at once
    b = 6;
    plan_random(b, 4, 1, 3);
    plan_random(b + 1, 4, 1, 3);
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        wait_beats(350);
        @(negedge core_clk);
        #(0.1);
        assert_core_reset(b + 1);
        hresetn = 1'b0;
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          reset_request[p] = 1;
        end
        fork
          begin
            repeat (2) begin
              @(posedge hclk);
            end
            @(negedge hclk);
            hresetn = 1'b1;
          end
          begin
            repeat (16) begin
              @(posedge core_clk);
            end
            #(0.2);
            core_rst_n = 1'b1;
            stream_abort = 0;
          end
        join
      end
    join
    b = 7;
    fork
      run_batch(b, EXPECT_CLEAN, 1);
      restart_after_core_reset();
    join
  endtask

  // resets in every cycle of a crossing
  task automatic test_reset_sweep();
    int b;
    int expert;
    logic [31:0] data;
    int resp;
    longint asserted;
    longint ended;
    ready_always = 0;
    ready_percent = 90;
    b = 0;

    // core reset in each hclk cycle of a core register read
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      ahb_lock();
      asserted = -1;
      fork
        begin
          ahb_call(0, {20'h0, REG_STATUS}, 32'h0, 3'd2, 0, data, resp);
          ended = hclk_cycle;
        end
        begin
          @(negedge hclk);
          repeat (k) begin
            @(posedge hclk);
          end
          #(0.3);
          assert_core_reset(b);
          asserted = hclk_cycle;
        end
      join
      if (resp == RESP_HUNG) begin
        fail($sformatf("the read hangs with a core reset %0d cycles in", k));
      end
      if (resp == RESP_OKAY && ended > asserted + 3) begin
        fail($sformatf("a read answered OKAY %0d cycles into a core reset", ended - asserted));
      end
      ahb_call(0, {20'h0, REG_TOKENS}, 32'h0, 3'd2, 0, data, resp);
      if (resp != RESP_ERROR) begin
        fail("a core register read during a core reset is not answered with ERROR");
      end
      repeat (17) begin
        @(posedge core_clk);
      end
      @(negedge hclk);
      #(0.2);
      core_rst_n = 1'b1;
      stream_abort = 0;
      ahb_call(0, {20'h0, REG_STATUS}, 32'h0, 3'd2, 1, data, resp);
      if (resp == RESP_HUNG || resp == RESP_RESET) begin
        fail("the first access after a core reset is lost");
      end
      ahb_unlock();
      restart_after_core_reset();
    end

    // hresetn in each hclk cycle of a core register read, an access right after it
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      ahb_lock();
      fork
        ahb_call(0, {20'h0, REG_EXPECTED}, 32'h0, 3'd2, 0, data, resp);
        begin
          @(negedge hclk);
          repeat (k) begin
            @(negedge hclk);
          end
          hresetn = 1'b0;
          repeat (2) begin
            @(negedge hclk);
          end
          hresetn = 1'b1;
        end
      join
      ahb_call(1, {20'h0, REG_IRQ_ENABLE}, 32'h1F, 3'd2, 1, data, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("the write in the first cycle after hresetn answered %0d", resp));
      end
      ahb_call(0, {20'h0, REG_IRQ_ENABLE}, 32'h0, 3'd2, 0, data, resp);
      if (resp != RESP_OKAY || data[4:0] != 5'h1F) begin
        fail("the write in the first cycle after hresetn was lost");
      end
      ahb_call(1, {20'h0, REG_ID}, 32'(dut_id), 3'd2, 0, data, resp);
      ahb_unlock();
    end

    // a link reset in each word of a data frame crossing into the core
    plan_random(b, 4, 2, 3);
    /* verilator unroll_disable */
    for (int s = 0; s < CHIPLETS; s++) begin
      if (s != dut_id) begin
        expert = $urandom_range(EXPERTS - 1);
        count[b][s][dut_id][expert] += 2;
      end
    end
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b10010);
      begin
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          wait_sent(p, 3, 20000.0);
        end
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          reset_on_data_word[p] = p;
        end
      end
    join
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (reset_on_data_word[p] >= 0) begin
        fail($sformatf("link %0d saw no data word %0d before batch %0d ended", p, reset_on_data_word[p], b));
        reset_on_data_word[p] = -1;
      end
    end
    wait_links_up();

    b = 1;
    plan_random(b, 4, 1, 3);
    run_batch(b, EXPECT_CLEAN, 1);
  endtask

  // the lane held by one port, slots in list order, a write port stalled over a batch boundary, lanes paused mid-row,
  // and test_mode with every clock parked and with the peers' clocks running
  task automatic test_stress();
    int b;
    int q;
    int expert;
    real per_row;
    int sent_before [PORTS];
    logic [31:0] data;
    real deadline;
    ready_always = 1;

    b = 0;
    q = $urandom_range(PORTS - 1);
    expert = $urandom_range(EXPERTS - 1);
    plan_clear(b);
    plan_background(b, 1, 2);
    /* verilator unroll_disable */
    for (int t = 0; t < 6; t++) begin
      plan_token(b, expert_id(chiplet_of(q), expert), (t % 3 == 0) ? random_expert(dut_id)
                                                                  : expert_id(chiplet_of(q), expert));
    end
    plan_finish(b);
    hold_release[q] = 1;
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        wait_beats(100);
        #600;
        hold_release[q] = 0;
      end
    join
    per_row = real'(row_started[5] - row_started[2]) / 3.0;
    note($sformatf("rows to one port take %0.1f core cycles each", per_row));
    if (per_row < 273.0 || per_row > 290.0) begin
      fail($sformatf("back-to-back rows to one port take %0.1f core cycles each, expected about 281.6", per_row));
    end

    // write port stalled until the next batch's counts are in. Both lanes also pause twice in the second half of
    // every row, a frame apart, for longer than the links take to send every complete frame, so each send buffer
    // runs empty past half a row at an even and at an odd frame count.
    b = 1;
    plan_cover(b);
    plan_dual(b + 1);
    pause_beat = 8 * (16 + $urandom_range(13)) + $urandom_range(7);
    pause_cycles = 150;
    q = port_with_rows_from(b);
    if (q < 0) begin
      q = 0;
      count[b][chiplet_of(q)][dut_id][0] = 1;
    end
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        wait_sent(q, 10, 20000.0);
        stall[q] = 1;
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          if (p != q) begin
            wait (peer_batch[p] > b);
          end
        end
        #300;
        stall[q] = 0;
      end
    join
    pause_cycles = 0;
    b = 2;
    run_batch(b, EXPECT_CLEAN, 1);

    // write port stalled while the batch is aborted
    b = 3;
    plan_random(b, 4, 2, 3);
    plan_random(b + 1, 4, 1, 3);
    q = port_with_rows_from(b);
    if (q < 0) begin
      q = 0;
      count[b][chiplet_of(q)][dut_id][0] = 1;
    end
    fork
      begin
        run_batch(b, EXPECT_ERROR, 0, 5'b00010);
        run_batch(b + 1, EXPECT_CLEAN, 1);
      end
      begin
        wait_sent(q, 8, 20000.0);
        stall[q] = 1;
        #100;
        abort_from_peer(b);
        #1500;
        stall[q] = 0;
      end
    join

    // clocks stopped and test_mode pulsed while every link carries data both ways
    b = 5;
    plan_backlog(b);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      sent_before[p] = peer_data_sent[p];
    end
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          while (peer_data_sent[p] - sent_before[p] < 6) begin
            #4;
          end
        end
        repeat (3) begin
          test_mode_pulse();
          #80;
        end
      end
    join

    // test_mode between batches with the peers still sending: every receiver loses words, stops on a framing error
    // and stays stopped until its link reset, and the batch that has just begun fails
    b = 6;
    test_mode_pulse(1);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      deadline = $realtime + 1000.0;
      do begin
        read_okay(REG_PORT_STATUS + 12'(4 * p), data);
      end while (!data[9] && $realtime < deadline);
      if (data[9:8] != 2'b11 || data[7:0] == 8'd0) begin
        fail($sformatf("PORT_STATUS[%0d] reads 0x%08h after test_mode with its peer's clock running", p, data));
      end
    end

    // the peers take the permuter's ABORT and move on, so the link resets fail their next batch as well
    wait_peers(b, 2000.0);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      reset_request[p] = 1;
    end
    #2;
    wait_links_up();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      expect_port_status(p, 0, 0);
    end
    plan_random(b, 4, 1, 3);
    plan_random(b + 1, 4, 1, 3);
    run_batch(b, EXPECT_ERROR, 0, 5'b11010);
    b = 7;
    run_batch(b, EXPECT_ERROR, 0, 5'b00010);
    b = 8;
    plan_random(b, 4, 2, 3);
    run_batch(b, EXPECT_CLEAN, 1);
  endtask

  // rules from the protocol model

  function automatic int peer_in_batch(int b, int other);
    int first;
    first = $urandom_range(PORTS - 1);
    /* verilator unroll_disable */
    for (int n = 0; n < PORTS; n++) begin
      if (peer_batch[(first + n) % PORTS] == b && (first + n) % PORTS != other) begin
        return (first + n) % PORTS;
      end
    end
    fail($sformatf("no peer but %0d is left in batch %0d", other, b));
    return (other + 1) % PORTS;
  endfunction

  // rule 5: COUNTS, OFFSETS and ABORT of the previous tag, during the exchange and during the rows
  task automatic protocol_previous_tag(inout int b);
    plan_spread(b);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      stale_after_counts[p] = STALE_COUNTS | STALE_OFFSETS | STALE_ABORT;
      stale_after_offsets[p] = STALE_COUNTS | STALE_OFFSETS | STALE_ABORT;
    end
    run_batch(b, EXPECT_CLEAN, 1);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      stale_after_counts[p] = 0;
      stale_after_offsets[p] = 0;
    end
    b++;
  endtask

  // rule 2: a peer that has finished this batch aborts the next one, and no other chiplet has heard of it
  task automatic protocol_next_abort(inout int b);
    int x;
    int first;
    int second;
    x = $urandom_range(PORTS - 1);
    plan_clear(b);
    plan_background(b, 1, 3);
    /* verilator unroll_disable */
    for (int e = 0; e < EXPERTS; e++) begin
      count[b][chiplet_of(x)][dut_id][e] = 0;
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 4; t++) begin
      do begin
        first = random_remote();
      end while (first == chiplet_of(x));
      do begin
        second = random_remote();
      end while (second == chiplet_of(x) || second == first);
      plan_token(b, random_expert(first), random_expert(second));
    end
    plan_finish(b);
    abort_alone[x] = 1;
    fork
      run_batch(b, EXPECT_CLEAN, 0);
      begin
        wait (peer_batch[x] == b + 1);
        #20;
        note($sformatf("peer %0d aborts batch %0d while the permuter is still in batch %0d", x, b + 1, b));
        send_abort[x] = 1;
      end
    join
    plan_random(b + 1, 4, 1, 3);
    run_batch(b + 1, EXPECT_ERROR, 0, 5'b00010);
    abort_alone[x] = 0;
    b += 2;
  endtask

  // rule 3: the error comes while the permuter's OFFSETS wait for a peer's control credit
  task automatic protocol_abort_credit(inout int b);
    int y;
    int z;
    int taken;
    real deadline;
    y = $urandom_range(PORTS - 1);
    plan_random(b, 4, 1, 3);
    mailbox_hold[y] = 1;
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b00010);
      begin
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          if (p != y) begin
            wait (peer_granted_batch[p] == b);
          end
        end
        #100;
        z = peer_in_batch(b, y);
        note($sformatf("peer %0d aborts batch %0d while peer %0d holds the control credit", z, b, y));
        send_abort[z] = 1;
        #400;
        taken = peer_control_received[y];
        abort_expected_tag[y] = tag_of(b);
        mailbox_hold[y] = 0;
        wait (peer_control_received[y] > taken);
        abort_expected[y] = 1;
        deadline = $realtime + 2000.0;
        while (abort_expected[y] && $realtime < deadline) begin
          #4;
        end
        if (abort_expected[y]) begin
          fail($sformatf("no control frame reached peer %0d after its control credit came back", y));
          abort_expected[y] = 0;
        end
      end
    join
    b++;
  endtask

  // rules 3 and 4: after the failure one peer stays silent and the batch waits for it, while another holds the
  // permuter's COUNTS in its mailbox and the ABORT waits for that control credit
  task automatic protocol_silent_peer(inout int b);
    int s;
    int y;
    int z;
    int seen [PORTS];
    int taken;
    logic [31:0] data;
    real deadline;
    s = $urandom_range(PORTS - 1);
    y = (s + 1 + $urandom_range(PORTS - 2)) % PORTS;
    plan_random(b, 4, 1, 3);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = peer_control_received[p];
    end
    silent[s] = 1;
    mailbox_hold[y] = 1;
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b00010);
      begin
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          if (p != y) begin
            wait (peer_control_received[p] > seen[p]);
          end
        end
        #50;
        z = peer_in_batch(b, s);
        if (z == y) begin
          z = peer_in_batch(b, y);
        end
        note($sformatf("peer %0d aborts batch %0d while peer %0d stays silent and peer %0d holds its mailbox", z, b,
                       s, y));
        send_abort[z] = 1;
        deadline = $realtime + 600.0;
        while ($realtime < deadline) begin
          read_okay(REG_STATUS, data);
          if (int'(data[1:0]) != tag_of(b)) begin
            fail($sformatf("batch %0d ended before peer %0d was heard from (STATUS 0x%08h)", b, s, data));
            break;
          end
          #100;
        end

        // a held frame is taken first, and the ABORT must follow it
        taken = peer_control_received[y];
        abort_expected_tag[y] = tag_of(b);
        if (peer_mailbox_full[y]) begin
          mailbox_hold[y] = 0;
          wait (peer_control_received[y] > taken);
        end
        abort_expected[y] = 1;
        mailbox_hold[y] = 0;
        deadline = $realtime + 1000.0;
        while (abort_expected[y] && $realtime < deadline) begin
          #4;
        end
        if (abort_expected[y]) begin
          fail($sformatf("no ABORT reached peer %0d after its control credit came back", y));
          abort_expected[y] = 0;
        end
        read_okay(REG_STATUS, data);
        if (int'(data[1:0]) != tag_of(b)) begin
          fail($sformatf("batch %0d ended before peer %0d was heard from (STATUS 0x%08h)", b, s, data));
        end
        silent[s] = 0;
      end
    join
    b++;
  endtask

  // rule 3 with the next batch: every peer keeps the failed batch's ABORT in its mailbox, so the next COUNTS
  // waits in each partition for the credit while the responder moves on to OFFSETS
  task automatic protocol_held_counts(inout int b);
    int s;
    int z;
    int seen [PORTS];
    logic [31:0] data;
    real deadline;
    s = $urandom_range(PORTS - 1);
    z = (s + 1 + $urandom_range(PORTS - 2)) % PORTS;
    plan_random(b, 4, 1, 3);
    plan_random(b + 1, 4, 1, 3);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = peer_control_received[p];
    end
    silent[s] = 1;
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b00010);
      begin
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          wait (peer_control_received[p] > seen[p]);
          mailbox_hold[p] = 1;
        end
        note($sformatf("peer %0d aborts batch %0d while peer %0d stays silent and every mailbox is held", z, b, s));
        send_abort[z] = 1;
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          wait (peer_mailbox_full[p]);
        end
        silent[s] = 0;
      end
    join
    b++;
    fork
      run_batch(b, EXPECT_CLEAN, 1);
      begin
        deadline = $realtime + 6000.0;
        do begin
          #100;
          read_okay(REG_STATUS, data);
        end while ((int'(data[1:0]) != tag_of(b) || data[4:2] != 3'd3) && $realtime < deadline);
        if ($realtime >= deadline) begin
          fail($sformatf("batch %0d did not reach its exchange with every mailbox held", b));
        end
        #600;
        note($sformatf("mailboxes freed with the COUNTS of batch %0d held", b));
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          mailbox_hold[p] = 0;
        end
      end
    join
    b++;
  endtask

  // rule 3 across a batch end: every peer but z answers the permuter's COUNTS from its mailbox and frees it only once
  // the permuter has ended the batch, so seven partitions still hold that batch's OFFSETS when z aborts the next
  // one. A held frame of another tag must leave first, with its own tag, and the ABORT after it.
  task automatic protocol_late_credit(inout int b);
    int z;
    int first;
    int second;
    int seen;
    real deadline;
    z = $urandom_range(PORTS - 1);

    // only z sends rows here, since the other peers get their OFFSETS after the batch has ended
    plan_clear(b);
    plan_background(b, 1, 3);
    /* verilator unroll_disable */
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c != chiplet_of(z)) begin
        /* verilator unroll_disable */
        for (int e = 0; e < EXPERTS; e++) begin
          count[b][c][dut_id][e] = 0;
        end
      end
    end
    /* verilator unroll_disable */
    for (int t = 0; t < 4; t++) begin
      first = random_remote();
      do begin
        second = random_remote();
      end while (second == first);
      plan_token(b, random_expert(first), random_expert(second));
    end
    plan_finish(b);
    plan_random(b + 1, 4, 1, 3);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (p != z) begin
        wait (!peer_mailbox_full[p]);
        mailbox_hold[p] = 1;
        answer_held[p] = 1;
      end
    end
    peers_behind = 1;
    run_batch(b, EXPECT_CLEAN, 0);
    peers_behind = 0;

    deadline = $realtime + 2000.0;
    while (peer_batch[z] != b + 1 && $realtime < deadline) begin
      #10;
    end
    seen = peer_control_received[z];
    note($sformatf("peer %0d aborts batch %0d while every other partition holds the OFFSETS of batch %0d", z, b + 1, b));
    send_abort[z] = 1;
    while (peer_control_received[z] == seen && $realtime < deadline) begin
      #4;
    end
    if (peer_control_received[z] == seen) begin
      fail($sformatf("the ABORT of batch %0d never reached peer %0d", b + 1, z));
    end
    #100;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      mailbox_hold[p] = 0;
      answer_held[p] = 0;
    end

    // each held OFFSETS keeps its tag and goes ahead of the ABORT
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (p != z) begin
        deadline = $realtime + 2000.0;
        while (peer_granted_batch[p] != b && $realtime < deadline) begin
          #4;
        end
        if (peer_granted_batch[p] != b) begin
          fail($sformatf("the OFFSETS of batch %0d held across its end never reached peer %0d", b, p));
        end
        abort_expected_tag[p] = tag_of(b + 1);
        abort_expected[p] = 1;
      end
    end
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      deadline = $realtime + 2000.0;
      while (abort_expected[p] && $realtime < deadline) begin
        #4;
      end
      if (abort_expected[p]) begin
        fail($sformatf("no ABORT of batch %0d followed the held OFFSETS to peer %0d", b + 1, p));
        abort_expected[p] = 0;
      end
    end
    wait_peers(b, 3000.0);
    b++;
    run_batch(b, EXPECT_ERROR, 0, 5'b00010);
    b++;
  endtask

  // a flit on offer with the last flit of a frame, kept across a link reset of its port
  task automatic keep_flit(int b, int q);
    wait_sent(q, 3, 20000.0);
    stall_on_last[q] = 1;
    wait (stall[q]);
    #20;
    note($sformatf("link %0d reset with flit 0x%08h kept on offer", q, wr_addr[q]));
    reset_request[q] = 1;
  endtask

  function automatic int port_for_rows_from(int b);
    int q;
    q = $urandom_range(PORTS - 1);
    count[b][chiplet_of(q)][dut_id][$urandom_range(EXPERTS - 1)] += 3;
    return q;
  endfunction

  // rules 1 and 7: the next batch's OFFSETS wait while the kept flit is on offer, and it is never counted
  task automatic protocol_kept_offsets(inout int b);
    int q;
    bit early;
    int seen [PORTS];
    plan_random(b, 4, 1, 3);
    q = port_for_rows_from(b);
    plan_random(b + 1, 4, 1, 3);
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b10010);
      keep_flit(b, q);
    join
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = peer_control_received[p];
    end
    fork
      run_batch(b + 1, EXPECT_CLEAN, 1);
      begin
        // every peer holds the permuter's COUNTS, so only the kept flit may hold back the OFFSETS
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          wait (peer_control_received[p] > seen[p]);
        end
        early = 0;
        repeat (60) begin
          #10;
          /* verilator unroll_disable */
          for (int p = 0; p < PORTS; p++) begin
            if (peer_granted_batch[p] == b + 1 && !early) begin
              fail($sformatf("OFFSETS of batch %0d reached peer %0d while write port %0d still offered a kept flit",
                             b + 1, p, q));
              early = 1;
            end
          end
        end
        if (wr_valid[q] !== 1'b1) begin
          fail($sformatf("write port %0d no longer offers the kept flit", q));
        end
        stall[q] = 1'b0;
      end
    join
    b += 2;
  endtask

  // rule 7: the kept flit is taken inside the failed batch and is not counted in RECEIVED_FRAMES
  task automatic protocol_kept_count(inout int b);
    int q;
    real deadline;
    plan_random(b, 4, 1, 3);
    q = port_for_rows_from(b);
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b10010);
      begin
        keep_flit(b, q);
        #2;
        wait_links_up();
        #200;
        stall[q] = 1'b0;
      end
    join
    deadline = $realtime + 5000.0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      while ((peer_batch[p] <= b || waiting_flits(p) > 0) && $realtime < deadline) begin
        #10;
      end
    end
    expect_register(REG_RECEIVED, 32'h03FF_FFFF, 32'(frames_landed[b]),
                    $sformatf("RECEIVED_FRAMES of failed batch %0d with a kept flit taken", b));
    b++;
  endtask

  function automatic int waiting_flits(int p);
    int waiting;
    waiting = 0;
    /* verilator unroll_disable */
    foreach (landing[p][i]) begin
      if (landing[p][i].generation == link_generation[p]) begin
        waiting++;
      end
    end
    return waiting;
  endfunction

  task automatic test_protocol();
    int b;
    int rule;
    if (!$value$plusargs("rule=%d", rule)) begin
      rule = 0;
    end
    ready_always = 1;
    b = 0;
    if (rule == 0 || rule == 2) begin
      protocol_next_abort(b);
    end

    // every later case starts after a finished batch
    if (b == 0) begin
      plan_random(b, 4, 1, 3);
      run_batch(b, EXPECT_CLEAN, 0);
      b = 1;
    end
    if (rule == 0 || rule == 5) begin
      protocol_previous_tag(b);
    end
    if (rule == 0 || rule == 3 || rule == 4) begin
      protocol_silent_peer(b);
    end
    if (rule == 0 || rule == 3) begin
      protocol_abort_credit(b);
      protocol_held_counts(b);
      protocol_late_credit(b);
    end
    if (rule == 0 || rule == 7) begin
      protocol_kept_count(b);
    end
    if (rule == 0 || rule == 1) begin
      protocol_kept_offsets(b);
    end

    // the rule 1 and rule 5 cases already end on a clean batch with every register checked
    if (rule != 0 && rule != 1 && rule != 5) begin
      plan_random(b, 4, 1, 3);
      run_batch(b, EXPECT_CLEAN, 1);
    end
  endtask

  // resets around the first apply and around the end of a failed batch

  // each port's chiplet gets one copy, to an expert of its own, so COUNTS sent with another ID differ at every peer
  function automatic void plan_ports(int b);
    plan_clear(b);
    plan_background(b, 1, 2);
    /* verilator unroll_disable */
    for (int t = 0; t < PORTS / 2; t++) begin
      plan_token(b, expert_id(chiplet_of(2 * t), (2 * t) % EXPERTS),
                 expert_id(chiplet_of(2 * t + 1), (2 * t + 1) % EXPERTS));
    end
    plan_finish(b);
  endfunction

  // core reset with a CTRL.APPLY write at its end. The address phase is sampled at the first hclk edge after
  // core_rst_n rises for lead -1, and lead edges ahead of the last edge before the rise otherwise.
  task automatic apply_across_core_reset(int next_batch, int lead, output int resp);
    logic [31:0] ignored;
    @(negedge core_clk);
    #(0.1);
    assert_core_reset(next_batch);
    repeat (17) begin
      @(posedge core_clk);
    end
    ahb_lock();
    @(negedge hclk);
    configured_seen = 1;
    if (lead < 0) begin
      #(0.2);
      core_rst_n = 1'b1;
      stream_abort = 0;
      ahb_call(1, {20'h0, REG_CTRL}, 32'h1, 3'd2, 1, ignored, resp);
    end else begin
      fork
        ahb_call(1, {20'h0, REG_CTRL}, 32'h1, 3'd2, 1, ignored, resp);
        begin
          repeat (lead + 1) begin
            @(posedge hclk);
          end
          #(0.2);
          core_rst_n = 1'b1;
          stream_abort = 0;
        end
      join
    end
    ahb_unlock();
  endtask

  task automatic wait_apply_taken(string what);
    logic [31:0] data;
    int waited;
    waited = 0;
    do begin
      read_okay(REG_CTRL, data);
      waited++;
    end while (data[0] && waited < 100);
    if (data[0]) begin
      fail($sformatf("%s: CTRL.APPLY is never taken", what));
    end
  endtask

  // a refused write changes nothing and software applies again; a write answered OKAY must be taken
  task automatic apply_outcome(int resp, string what);
    logic [31:0] data;
    #20;
    if (resp == RESP_ERROR) begin
      note($sformatf("%s: APPLY refused with ERROR, applied again", what));
      #200;
      expect_register(REG_CTRL, 32'h1, 32'h0, $sformatf("%s: CTRL after the refused APPLY", what));
      expect_register(REG_STATUS, 32'h0000_0100, 32'h0,
                      $sformatf("%s: STATUS.CONFIGURED after the refused APPLY", what));
      write_okay(REG_CTRL, 32'h1);
    end else if (resp != RESP_OKAY) begin
      fail($sformatf("%s: APPLY write answered %0d", what, resp));
      write_okay(REG_CTRL, 32'h1);
    end else begin
      note($sformatf("%s: APPLY answered OKAY", what));
    end
    wait_apply_taken(what);
    read_okay(REG_STATUS, data);
    if (!data[8]) begin
      fail($sformatf("%s: APPLY answered OKAY and CTRL reads 0, but the core has not taken it (STATUS 0x%08h)",
                     what, data));
      write_okay(REG_CTRL, 32'h1);
      wait_apply_taken(what);
    end
  endtask

  // APPLY at the end of a core reset, then a core register read and an ID write in the first cycle after each reset
  task automatic test_apply_reset(inout int b);
    int resp;
    int lead;
    int only;
    logic [31:0] data;
    logic [31:0] ignored;
    string what;
    if (!$value$plusargs("case=%d", only)) begin
      only = 0;
    end
    ready_always = 1;
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      if (only != 0 && only != n + 1) begin
        continue;
      end
      lead = n == 0 ? -1 : (n == 1 ? 0 : 3);
      what = lead < 0 ? "APPLY at the first hclk edge after a core reset"
                      : (lead == 0 ? "APPLY at the last hclk edge of a core reset"
                                   : $sformatf("APPLY %0d hclk edges before the end of a core reset", lead + 1));
      plan_ports(b);
      apply_across_core_reset(b, lead, resp);
      apply_outcome(resp, what);
      wait_links_up();
      run_batch(b, EXPECT_CLEAN, 1);
      b++;
    end
    if (only != 0 && only != 4) begin
      return;
    end

    // STATUS read in the first hclk cycle after a core reset
    @(negedge core_clk);
    #(0.1);
    assert_core_reset(b);
    repeat (17) begin
      @(posedge core_clk);
    end
    ahb_lock();
    @(negedge hclk);
    #(0.2);
    core_rst_n = 1'b1;
    stream_abort = 0;
    ahb_call(0, {20'h0, REG_STATUS}, 32'h0, 3'd2, 1, data, resp);
    ahb_unlock();
    if (resp == RESP_OKAY && (data & 32'h0000_7FFF) != 32'h0) begin
      fail($sformatf("STATUS read in the first cycle after a core reset is 0x%08h, expected phase 0 and no flags",
                     data));
    end else if (resp != RESP_OKAY && resp != RESP_ERROR) begin
      fail($sformatf("STATUS read in the first cycle after a core reset answered %0d", resp));
    end

    // ID write in the first hclk cycle after hresetn
    ahb_lock();
    hresetn_pulse();
    ahb_call(1, {20'h0, REG_ID}, 32'(dut_id), 3'd2, 1, ignored, resp);
    ahb_unlock();
    if (resp != RESP_OKAY) begin
      fail($sformatf("ID write in the first cycle after hresetn answered %0d", resp));
    end
    expect_register(REG_ID, 32'hF, 32'(dut_id), "ID written in the first cycle after hresetn");
    plan_ports(b);
    restart_after_core_reset();
    run_batch(b, EXPECT_CLEAN, 1);
    b++;
  endtask

  // the PHY holds link p in reset for the given link cycles, 16 at least
  task automatic link_hold(int p, int cycles);
    reset_request[p] = 1;
    wait (link_rst_n[p] === 1'b0);
    reset_request[p] = 1;
    #(cycles * 1.0);
    reset_request[p] = 0;
  endtask

  // a link reset while the core waits for its first apply fails batch 0. The peer on that link stays silent and
  // tells no other peer, so only the permuter can fail the batch for the package.
  task automatic test_reset_before_apply(inout int b);
    int p;
    logic [31:0] data;
    real deadline;
    ready_always = 1;
    plan_random(b, 4, 1, 3);
    plan_random(b + 1, 4, 1, 3);
    core_reset(16, b);
    #600;
    expect_register(REG_STATUS, 32'h0000_07FF, 32'h0, "STATUS while waiting for the first apply");
    /* verilator unroll_disable */
    for (int q = 0; q < PORTS; q++) begin
      if (peer_batch[q] != b) begin
        fail($sformatf("peer %0d is in batch %0d before the first apply", q, peer_batch[q]));
      end
      abort_expected_tag[q] = tag_of(b);
      abort_expected[q] = 1;
    end
    write_okay(REG_IRQ_STATUS, 32'h1F);
    p = $urandom_range(PORTS - 1);
    silent[p] = 1;
    abort_alone[p] = 1;
    note($sformatf("link %0d reset before the first apply", p));
    link_hold(p, $urandom_range(40, 16));
    wait_links_up();
    #400;
    read_okay(REG_STATUS, data);
    if (data[4:2] != 3'd0 || int'(data[1:0]) != tag_of(b) || !data[10]) begin
      fail($sformatf("STATUS 0x%08h after a link reset before the first apply, expected BATCH_ERROR in phase 0", data));
    end
    read_okay(REG_IRQ_STATUS, data);
    if (data[1] != 1'b1 || data[4] != 1'b1) begin
      fail($sformatf("IRQ_STATUS 0x%02h after a link reset before the first apply, expected batch error and link reset",
                     data));
    end

    // every peer, that of link p too, gets the ABORT of tag 0 as its first control frame
    deadline = $realtime + 2000.0;
    /* verilator unroll_disable */
    for (int q = 0; q < PORTS; q++) begin
      while (abort_expected[q] && $realtime < deadline) begin
        #4;
      end
      if (abort_expected[q]) begin
        fail($sformatf("no ABORT of tag %0d reached peer %0d before the first apply", tag_of(b), q));
        abort_expected[q] = 0;
      end
    end
    silent[p] = 0;
    configured_seen = 1;
    write_okay(REG_CTRL, 32'h1);
    wait_apply_taken("first apply after a link reset");
    run_batch(b, EXPECT_ERROR, 0, 5'b10010);
    abort_alone[p] = 0;
    run_batch(b + 1, EXPECT_CLEAN, 1);
    b += 2;
  endtask

  // a case that follows another starts from a core reset, as the first one starts from power-on
  task automatic fresh_start(int b);
    if (b != 0) begin
      core_reset(16, b);
      restart_after_core_reset();
    end
  endtask

  // a failed batch 0 waits only for the send buffer of port z, whose peer's host has stopped taking frames, and
  // link z is then reset; the reset belongs to batch 0 alone
  task automatic test_reset_at_failed_end(inout int b);
    int z;
    int y;
    int start;
    int beats;
    logic [31:0] data;
    real deadline;
    bit reached;
    ready_always = 1;
    fresh_start(b);
    z = $urandom_range(PORTS - 1);
    y = (z + 1 + $urandom_range(PORTS - 2)) % PORTS;
    plan_clear(b);
    plan_background(b, 0, 2);
    count[b][chiplet_of(y)][dut_id][$urandom_range(EXPERTS - 1)] = 1;
    count[b][chiplet_of(z)][dut_id][$urandom_range(EXPERTS - 1)] = 1;
    plan_token(b, random_expert(chiplet_of(z)), random_expert(dut_id));
    plan_finish(b);
    plan_random(b + 1, 4, 1, 3);
    peer_no_rows[y] = 1;
    start = peer_released[z];
    beats = beats_taken;
    fork
      run_batch(b, EXPECT_ERROR, 0, 5'b10010);
      begin
        // peer z's row stalls at this write port, which keeps that peer in batch 0 after it has failed
        wait_sent(z, 2, 20000.0);
        stall[z] = 1;
      end
      begin
        wait (peer_released[z] - start >= 12);
        hold_release[z] = 1;
        note($sformatf("host of peer %0d stops taking after 12 frames", z));
        wait (beats_taken - beats >= 256);
        #100;
        note($sformatf("peer %0d, whose row never comes, aborts batch %0d", y, b));
        send_abort[y] = 1;
        deadline = $realtime + 2000.0;
        reached = 0;
        while (!reached && $realtime < deadline) begin
          #50;
          read_okay(REG_STATUS, data);
          reached = int'(data[1:0]) == tag_of(b) && data[4:2] == 3'd5 && data[10];
        end
        if (!reached) begin
          fail($sformatf("batch %0d does not wait in phase 5 with BATCH_ERROR (STATUS 0x%08h)", b, data));
        end
        #3000;
        read_okay(REG_STATUS, data);
        if (int'(data[1:0]) != tag_of(b) || data[4:2] != 3'd5) begin
          fail($sformatf("batch %0d ended before link %0d was reset (STATUS 0x%08h)", b, z, data));
        end
        if (peer_batch[z] != b) begin
          fail($sformatf("peer %0d left batch %0d before its link reset", z, b));
        end
        peer_no_rows[y] = 0;
        link_hold(z, 16);
        hold_release[z] = 0;
        wait_links_up();
        #200;
        stall[z] = 0;
      end
    join
    run_batch(b + 1, EXPECT_CLEAN, 1);
    b += 2;
  endtask

  // frames of a failed batch released after its end do not count, and RECEIVED_FRAMES holds until the next exchange
  task automatic test_received_after_error(inout int b);
    int x;
    int w;
    int start;
    int abort_frame;
    int landed_at_end;
    logic [31:0] data;
    logic [31:0] at_end;
    real deadline;
    ready_always = 1;
    fresh_start(b);
    x = $urandom_range(PORTS - 1);
    w = (x + 1 + $urandom_range(PORTS - 2)) % PORTS;
    plan_clear(b);
    plan_background(b, 0, 2);
    count[b][chiplet_of(x)][dut_id][$urandom_range(EXPERTS - 1)] = 6;
    count[b][chiplet_of(w)][dut_id][$urandom_range(EXPERTS - 1)] = 1;
    plan_token(b, random_expert(dut_id), random_expert(dut_id));
    plan_token(b, random_expert(dut_id), random_expert(dut_id));
    plan_finish(b);
    plan_random(b + 1, 4, 1, 3);
    peer_no_rows[w] = 1;
    row_gap[x] = 100;
    start = peer_data_sent[x];
    note($sformatf("batch %0d (tag %0d): peer %0d sends six rows, peer %0d holds its row", b, tag_of(b), x, w));
    fork
      send_routes(b);
      send_lane(b, 0);
      send_lane(b, 1);
    join

    // the exchange is over and peer x is in its fourth row
    deadline = $realtime + 20000.0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      while (peer_granted_batch[p] != b && $realtime < deadline) begin
        #10;
      end
    end
    abort_frame = 3 * ROW_FRAMES + $urandom_range(20, 4);
    while (peer_data_sent[x] - start < abort_frame && $realtime < deadline) begin
      #2;
    end
    if (peer_data_sent[x] - start < 3 * ROW_FRAMES + 4 || peer_data_sent[x] - start >= 4 * ROW_FRAMES) begin
      fail($sformatf("peer %0d had sent %0d frames when the ABORT was due, expected part of its fourth row", x,
                     peer_data_sent[x] - start));
    end
    note($sformatf("peer %0d aborts batch %0d", w, b));
    send_abort[w] = 1;

    // end of the batch, read back to back
    deadline = $realtime + 4000.0;
    do begin
      read_okay(REG_STATUS, data);
    end while (int'(data[1:0]) != tag_of(b + 1) && $realtime < deadline);
    status_word = data;
    read_okay(REG_RECEIVED, at_end);
    landed_at_end = frames_landed[b];
    if (int'(data[1:0]) != tag_of(b + 1) || data[4:2] != 3'd1) begin
      fail($sformatf("batch %0d did not end at the ABORT (STATUS 0x%08h, expected tag %0d in phase 1)", b, data,
                     tag_of(b + 1)));
    end
    if (at_end[25:0] == 26'd0 || int'(at_end[25:0]) > landed_at_end) begin
      fail($sformatf("RECEIVED_FRAMES reads %0d at the end of batch %0d, with %0d frames released", at_end[25:0], b,
                     landed_at_end));
    end

    // peer x finishes its row, and its frames land in the next batch
    deadline = $realtime + 4000.0;
    while ((peer_batch[x] <= b || waiting_flits(x) > 0) && $realtime < deadline) begin
      #10;
    end
    #200;
    if (frames_landed[b] - landed_at_end < 8) begin
      fail($sformatf("only %0d frames of batch %0d were released after its end", frames_landed[b] - landed_at_end, b));
    end
    expect_register(REG_RECEIVED, 32'h03FF_FFFF, at_end & 32'h03FF_FFFF,
                    $sformatf("RECEIVED_FRAMES after %0d frames of failed batch %0d were released past its end",
                              frames_landed[b] - landed_at_end, b));
    check_batch_end(b, EXPECT_ERROR, 0, 5'b00010);
    peer_no_rows[w] = 0;
    row_gap[x] = 0;
    #500;
    expect_register(REG_RECEIVED, 32'h03FF_FFFF, at_end & 32'h03FF_FFFF,
                    $sformatf("RECEIVED_FRAMES of failed batch %0d before the next list", b));
    run_batch(b + 1, EXPECT_CLEAN, 1);
    b += 2;
  endtask

  initial begin
    errors = 0;
    quiet = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    if (!$value$plusargs("peer_ns=%f", peer_ns)) begin
      peer_ns = 5.0;
    end
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 80;
    end
    if ($test$plusargs("quiet")) begin
      quiet = 1;
    end
    void'($urandom(seed));
    make_keystream();
    dut_id = $urandom_range(CHIPLETS - 1);
    // an apply taken with ID 0 shows only where the written ID is another
    if ((test == "apply_reset" || test == "first_apply") && dut_id == 0) begin
      dut_id = 1 + $urandom_range(CHIPLETS - 2);
    end
    channel_cycles = $rtoi(peer_ns + 0.5);
    release_delay = 16;
    credit_delay = 6;
    sender_delay = 12;
    epoch_base = 0;
    restart_seq = 1;
    plans_ready = 0;
    measure_link = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      hold_release[p] = 0;
      corrupt_data[p] = 0;
      corrupt_control[p] = 0;
      credit_noise[p] = 0;
      send_abort[p] = 0;
      send_stale_abort[p] = 0;
      reset_request[p] = 0;
      reset_on_data_word[p] = -1;
      reset_on_counts[p] = 0;
      peer_no_rows[p] = 0;
      stale_after_counts[p] = 0;
      stale_after_offsets[p] = 0;
      mailbox_hold[p] = 0;
      silent[p] = 0;
      abort_alone[p] = 0;
      abort_expected[p] = 0;
      abort_expected_tag[p] = 0;
      peer_granted_batch[p] = -1;
      peer_mailbox_full[p] = 0;
      peer_batch[p] = 0;
      peer_control_received[p] = 0;
      peer_data_received[p] = 0;
      peer_data_sent[p] = 0;
      peer_released[p] = 0;
      row_gap[p] = 0;
      link_generation[p] = 0;
      tx_data_words[p] = 0;
      tx_usable_words[p] = 0;
      rx_data_words[p] = 0;
      rx_usable_words[p] = 0;
      released[p] = 0;
      link_low_edges[p] = 0;
    end
    /* verilator unroll_disable */
    for (int b = 0; b < MAX_BATCHES; b++) begin
      row_length_error[b] = 0;
      batch_failed[b] = 0;
      frames_landed[b] = 0;
    end
    short_row_token = -1;
    pause_beat = -1;
    pause_cycles = 0;
    clocks_held = 0;
    chip_clocks_held = 0;
    peers_behind = 0;
    offered = '0;
    stall = '0;
    stall_on_last = '0;
    ready_always = 1;
    ready_percent = 100;
    stream_gaps = 0;
    stream_abort = 0;
    core_resets = 0;
    ahb_busy = 0;
    configured_seen = 0;
    credit_worst = 0.0;
    credit_samples = 0;
    beats_taken = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    core_low_edges = 0;
    route_held = 0;
    lane_held = '0;
    lane_span[0] = 0;
    lane_span[1] = 0;
    lane_span_rows[0] = 0;
    lane_span_rows[1] = 0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    route_tvalid = 1'b0;
    route_tlast = 1'b0;
    route_tdata = '0;
    row0_tvalid = 1'b0;
    row0_tlast = 1'b0;
    row0_tdata = '0;
    row0_tuser = '0;
    row1_tvalid = 1'b0;
    row1_tlast = 1'b0;
    row1_tdata = '0;
    row1_tuser = '0;
    wr_ready = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'h3;
    hwdata = '0;
    $display("test %s, seed %0d, chiplet ID %0d, core clock %0.3f ns, channel %0d ns", test, seed, dut_id,
             core_period, channel_cycles);
    check_cases();
    power_on();
    first_batch = 0;
    case (test)
      "workload": test_workload();
      "link_rate": test_link_rate();
      "mix": test_mix();
      "errors": test_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "stress": test_stress();
      "protocol": test_protocol();
      "apply_reset": test_apply_reset(first_batch);
      "reset_before_apply": test_reset_before_apply(first_batch);
      "reset_at_failed_end": test_reset_at_failed_end(first_batch);
      "received_after_error": test_received_after_error(first_batch);
      "first_apply": begin
        test_apply_reset(first_batch);
        test_reset_before_apply(first_batch);
      end
      "failed_batch_end": begin
        test_reset_at_failed_end(first_batch);
        test_received_after_error(first_batch);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    #200;
    finish_run();
  end

endmodule
