module ahb_regs
  import edp_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic core_up,
  input  logic hsel,
  input  logic [31:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq,
  output logic read_request,
  output logic [9:0] read_word,
  input  logic read_done,
  input  logic [31:0] read_data,
  output logic apply_request,
  output logic [3:0] apply_id,
  input  logic apply_ack,
  input  logic [4:0] event_toggle,
  output logic [4:0] event_ack
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR,
    STATE_ERROR_END,
    STATE_CORE_START,
    STATE_CORE_REQUEST,
    STATE_CORE_WAIT,
    STATE_CORE_CAPTURE,
    STATE_CORE_DONE
  } state_t;

  // core_up clears at any time against hclk, so it is taken through one flop to let every
  // register here see the core reset at the same edge
  logic core_running;

  always_ff @(posedge hclk) begin
    core_running <= core_up;
  end

  // crossings from core_clk, which reset with the core alone, as do their partners here
  logic done_sync;
  logic apply_ack_sync;
  logic [31:0] data_sync;
  logic [4:0] event_sync;

  sync_bit u_done_sync (
    .clk(hclk),
    .rst_n(core_running),
    .d(read_done),
    .q(done_sync)
  );

  sync_bit u_apply_ack_sync (
    .clk(hclk),
    .rst_n(core_running),
    .d(apply_ack),
    .q(apply_ack_sync)
  );

  sync_bus #(.WIDTH(32)) u_data_sync (
    .clk(hclk),
    .rst_n(core_running),
    .d(read_data),
    .q(data_sync)
  );

  sync_bus #(.WIDTH(5)) u_event_sync (
    .clk(hclk),
    .rst_n(core_running),
    .d(event_toggle),
    .q(event_sync)
  );

  // address decode
  logic [9:0] word;
  logic transfer;
  logic word_config;
  logic word_core;
  logic access_bad;

  assign word = haddr[11:2];
  assign transfer = hsel && hready && htrans[1];
  assign word_config = word == WORD_ID || word == WORD_CTRL || word == WORD_IRQ_STATUS || word == WORD_IRQ_ENABLE;

  always_comb begin
    word_core = word == 10'h002 || (word >= 10'h010 && word < 10'h010 + 10'(PORTS)) ||
                (word >= 10'h070 && word <= 10'h072);
    for (int e = 0; e < EXPERTS; e++) begin
      if (word == 10'h040 + 10'(e) || word == 10'h050 + 10'(e) || word == 10'h060 + 10'(e)) begin
        word_core = 1'b1;
      end
    end
  end

  // core registers are read only, and they and CTRL writes are refused while the core is in reset
  assign access_bad = hsize != 3'b010 || haddr[1:0] != 2'b00 || !(word_config || word_core) ||
                      (word_core && (hwrite || !core_running)) ||
                      (word == WORD_CTRL && hwrite && !core_running);

  state_t state;
  logic data_write;
  logic data_read;
  logic [9:0] data_word;
  logic [31:0] core_value;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_word <= '0;
      core_value <= '0;
    end else begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      case (state)
        STATE_ERROR: begin
          state <= STATE_ERROR_END;
        end
        STATE_CORE_START: begin
          if (!core_running) begin
            state <= STATE_ERROR;
          end else if (done_sync == read_request) begin
            state <= STATE_CORE_REQUEST;
          end
        end
        STATE_CORE_REQUEST: begin
          if (core_running) begin
            state <= STATE_CORE_WAIT;
          end else begin
            state <= STATE_ERROR;
          end
        end
        STATE_CORE_WAIT: begin
          if (!core_running) begin
            state <= STATE_ERROR;
          end else if (done_sync == read_request) begin
            state <= STATE_CORE_CAPTURE;
          end
        end
        STATE_CORE_CAPTURE: begin
          core_value <= data_sync;
          if (core_running) begin
            state <= STATE_CORE_DONE;
          end else begin
            state <= STATE_ERROR;
          end
        end
        default: begin
          state <= STATE_IDLE;
          if (transfer) begin
            data_word <= word;
            if (access_bad) begin
              state <= STATE_ERROR;
            end else if (word_core) begin
              state <= STATE_CORE_START;
            end else begin
              data_write <= hwrite;
              data_read <= !hwrite;
            end
          end
        end
      endcase
    end
  end

  assign hreadyout = state == STATE_IDLE || state == STATE_ERROR_END || state == STATE_CORE_DONE;
  assign hresp = state == STATE_ERROR || state == STATE_ERROR_END;

  // read request to the core
  always_ff @(posedge hclk) begin
    if (!core_running) begin
      read_word <= '0;
      read_request <= 1'b0;
    end else if (state == STATE_CORE_START && hresetn) begin
      read_word <= data_word;
    end else if (state == STATE_CORE_REQUEST && hresetn) begin
      read_request <= !read_request;
    end
  end

  // configuration registers
  logic [3:0] id;
  logic apply_start;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] event_seen;
  logic [4:0] event_new;
  logic apply_busy;

  assign event_new = event_sync ^ event_seen;
  assign apply_busy = apply_start || apply_request || apply_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      id <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
      apply_start <= 1'b0;
    end else begin
      apply_start <= 1'b0;
      if (data_write && data_word == WORD_ID && hwdata[3:0] <= 4'd8) begin
        id <= hwdata[3:0];
      end
      if (data_write && data_word == WORD_CTRL && hwdata[0] && !apply_busy) begin
        apply_start <= 1'b1;
      end
      if (data_write && data_word == WORD_IRQ_ENABLE) begin
        irq_enable <= hwdata[4:0];
      end
      if (data_write && data_word == WORD_IRQ_STATUS) begin
        irq_status <= (irq_status & ~hwdata[4:0]) | event_new;
      end else begin
        irq_status <= irq_status | event_new;
      end
      irq <= (irq_status & irq_enable) != '0;
    end
  end

  // the ID is held from the APPLY write until the core has fetched it
  always_ff @(posedge hclk) begin
    if (!core_running) begin
      apply_id <= '0;
    end else if (data_write && data_word == WORD_CTRL && hwdata[0] && !apply_busy && hresetn) begin
      apply_id <= id;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || !core_running) begin
      apply_request <= 1'b0;
    end else if (apply_start) begin
      apply_request <= 1'b1;
    end else if (apply_ack_sync) begin
      apply_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!core_running) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_sync;
    end
  end

  assign event_ack = event_seen;

  // read data
  always_comb begin
    hrdata = '0;
    if (state == STATE_CORE_DONE) begin
      hrdata = core_value;
    end else if (data_read) begin
      case (data_word)
        WORD_ID: hrdata = {28'd0, id};
        WORD_CTRL: hrdata = {31'd0, apply_busy};
        WORD_IRQ_STATUS: hrdata = {27'd0, irq_status};
        WORD_IRQ_ENABLE: hrdata = {27'd0, irq_enable};
        default: hrdata = '0;
      endcase
    end
  end

endmodule
