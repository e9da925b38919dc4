module cqs_ahb_regs (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  output logic [7:0]  cnt_thresh,
  output logic [7:0]  age_thresh,
  input  logic        crd_ovf_inc,
  input  logic        cnt_ovf_inc,
  input  logic        cpl_drop_inc,
  input  logic        sqh_drop_inc,
  input  logic        crd_drop_inc,
  output logic        qnt_req,
  output logic        qnt_write,
  output logic [10:0] qnt_queue,
  output logic [7:0]  qnt_wdata,
  input  logic        qnt_done,
  input  logic [7:0]  qnt_rdata
);

  localparam logic [31:0] VERSION = 32'h0001_0000;

  // AHB cycles after ahb_hresetn before the first request, enough for a
  // request seen by the core just before the reset to show as core_busy
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_WAIT,
    CORE_REQUEST
  } bus_state_t;

  bus_state_t  state;
  logic        bus_ready;
  logic        accept;
  logic        word_access;
  logic        version_hit;
  logic        status_hit;
  logic        thresh_hit;
  logic        counter_hit;
  logic        quantum_hit;
  logic        address_error;
  logic [11:0] access_word;
  logic        access_write;
  logic        write_error;
  logic [3:0]  settle_count;
  logic        clear;
  logic        raise;
  logic        finish;
  logic        request;
  logic [11:0] hold_word;
  logic        hold_write;
  logic [7:0]  hold_wdata;
  logic        ready_seen;
  logic        busy_seen;
  logic        ack_seen;
  logic [31:0] read_data;

  logic        request_seen;
  logic        start;
  logic        dispatch;
  logic        local_done;
  logic        quantum_done;
  logic        core_busy;
  logic        core_ack;
  logic [11:0] cmd_word;
  logic        cmd_write;
  logic [7:0]  cmd_wdata;
  logic [4:0]  increments;
  logic [4:0][15:0] counters;
  logic [15:0] local_value;
  logic [15:0] read_hold;

  // address phase decode
  assign bus_ready = (state == IDLE) | (state == ERROR_SECOND);
  assign accept = ahb_hresetn & ahb_hsel & ahb_hready & ahb_htrans[1] & bus_ready;
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign version_hit = ahb_haddr[15:2] == 14'h0000;
  assign status_hit = ahb_haddr[15:2] == 14'h0001;
  assign thresh_hit = ahb_haddr[15:3] == 13'h0002;
  assign counter_hit = (ahb_haddr[15:2] >= 14'h0008) & (ahb_haddr[15:2] <= 14'h000c);
  assign quantum_hit = ahb_haddr[15:13] == 3'b001;
  assign address_error = !word_access
                       | !(version_hit | status_hit | thresh_hit | counter_hit | quantum_hit)
                       | (ahb_hwrite & (version_hit | status_hit | counter_hit));

  always_ff @(posedge ahb_hclk) begin
    if (accept) begin
      access_word <= ahb_haddr[13:2];
      access_write <= ahb_hwrite;
    end
  end

  // data phase of a core access
  assign write_error = access_write & ((ahb_hwdata[31:8] != '0) | (access_word[11] & (ahb_hwdata[7:0] == '0)));
  assign clear = (settle_count == '0) & !busy_seen & !ack_seen;
  assign raise = ahb_hresetn & (state == CORE_WAIT) & !write_error & ready_seen & clear;
  assign finish = (state == CORE_REQUEST) & ready_seen & ack_seen;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE, ERROR_SECOND:
          if (!accept)
            state <= IDLE;
          else if (address_error)
            state <= ERROR_FIRST;
          else if (version_hit | status_hit)
            state <= IDLE;
          else
            state <= CORE_WAIT;
        ERROR_FIRST:
          state <= ERROR_SECOND;
        CORE_WAIT:
          if (write_error | !ready_seen)
            state <= ERROR_FIRST;
          else if (clear)
            state <= CORE_REQUEST;
        CORE_REQUEST:
          if (!ready_seen)
            state <= ERROR_FIRST;
          else if (ack_seen)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      settle_count <= 4'(SETTLE_CYCLES);
    else if (settle_count != '0)
      settle_count <= settle_count - 1'b1;
  end

  // request and held fields
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      request <= 1'b0;
    else if (raise)
      request <= 1'b1;
    else if ((state == CORE_REQUEST) & (ack_seen | !ready_seen))
      request <= 1'b0;
  end

  // no reset, to keep them stable for the core across an AHB reset
  always_ff @(posedge ahb_hclk) begin
    if (raise) begin
      hold_word <= access_word;
      hold_write <= access_write;
      hold_wdata <= ahb_hwdata[7:0];
    end
  end

  cqs_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (ahb_hclk),
    .d   ({core_ready, core_busy, core_ack}),
    .q   ({ready_seen, busy_seen, ack_seen})
  );

  // read data and response
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn)
      read_data <= '0;
    else if (accept & version_hit)
      read_data <= VERSION;
    else if (accept & status_hit)
      read_data <= {31'b0, ready_seen};
    else if (finish)
      read_data <= {16'b0, read_hold};
  end

  // the reset pin itself gates the response, because the state only resets at the next edge
  assign ahb_hrdata = read_data;
  assign ahb_hreadyout = !ahb_hresetn | bus_ready;
  assign ahb_hresp = ahb_hresetn & ((state == ERROR_FIRST) | (state == ERROR_SECOND));

  // core side of the handshake
  cqs_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign start = request_seen & !core_busy & core_ready;
  assign local_done = dispatch & !cmd_word[11];
  assign quantum_done = qnt_req & qnt_done;

  always_ff @(posedge core_clk) begin
    if (start) begin
      cmd_word <= hold_word;
      cmd_write <= hold_write;
      cmd_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      dispatch <= 1'b0;
      qnt_req <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      dispatch <= start;

      if (start)
        core_busy <= 1'b1;
      else if (core_ack & !request_seen)
        core_busy <= 1'b0;

      if (dispatch & cmd_word[11])
        qnt_req <= 1'b1;
      else if (qnt_done)
        qnt_req <= 1'b0;

      if (local_done | quantum_done)
        core_ack <= 1'b1;
      else if (!request_seen)
        core_ack <= 1'b0;
    end
  end

  assign qnt_write = cmd_write;
  assign qnt_queue = cmd_word[10:0];
  assign qnt_wdata = cmd_wdata;

  // thresholds
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cnt_thresh <= 8'd8;
      age_thresh <= 8'd16;
    end else if (local_done & cmd_write) begin
      if (cmd_word[3:0] == 4'h4)
        cnt_thresh <= cmd_wdata;
      if (cmd_word[3:0] == 4'h5)
        age_thresh <= cmd_wdata;
    end
  end

  // event counters
  assign increments = {crd_drop_inc, sqh_drop_inc, cpl_drop_inc, cnt_ovf_inc, crd_ovf_inc};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 5; i++)
        if (increments[i] & (counters[i] != 16'hffff))
          counters[i] <= counters[i] + 1'b1;
    end
  end

  // core read data
  always_comb begin
    case (cmd_word[3:0])
      4'h4:    local_value = {8'b0, cnt_thresh};
      4'h5:    local_value = {8'b0, age_thresh};
      4'h8:    local_value = counters[0];
      4'h9:    local_value = counters[1];
      4'ha:    local_value = counters[2];
      4'hb:    local_value = counters[3];
      default: local_value = counters[4];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (local_done)
      read_hold <= local_value;
    else if (quantum_done)
      read_hold <= {8'b0, qnt_rdata};
  end

endmodule
