module cqs_event_in
  import cqs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready_next,
  input  logic        room,

  input  logic        crd_valid,
  output logic        crd_ready,
  input  logic [31:0] crd_data,
  input  logic        sqh_valid,
  output logic        sqh_ready,
  input  logic [31:0] sqh_data,
  output logic        crd_drop_inc,
  output logic        sqh_drop_inc,
  output logic        reserve,

  output ctx_op_t     credit_op,
  input  logic        credit_ack,
  output sts_op_t     sq_head_op,
  input  logic        sq_head_ack
);

  localparam int DEPTH = 4;

  typedef logic [2:0] pointer_t;

  // credit returns
  logic        credit_ready;
  logic        credit_accept;
  logic        credit_reserved;
  logic        credit_push;
  pointer_t    credit_head;
  pointer_t    credit_tail;
  queue_t      credit_queue [DEPTH];
  logic [11:0] credit_amount [DEPTH];

  assign crd_ready = core_rst_n & credit_ready;
  assign credit_accept = crd_valid & crd_ready;
  assign credit_reserved = (|crd_data[15:11]) | (|crd_data[31:28]);
  assign credit_push = credit_accept & !credit_reserved;
  assign reserve = credit_push;

  logic [2:0] credit_waited;

  always_comb begin
    credit_op.valid = credit_head != credit_tail;
    credit_op.urgent = credit_waited == 3'(URGENT_WAIT);
    credit_op.kind = CTX_CREDIT;
    credit_op.queue = credit_queue[credit_head[1:0]];
    credit_op.arg = {6'b0, credit_amount[credit_head[1:0]]};
  end

  // the next ready leaves out the bank's take in this cycle, to keep the bank's answer
  // off the path to the ready register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_ready <= 1'b0;
      credit_waited <= '0;
      crd_drop_inc <= 1'b0;
      credit_head <= '0;
      credit_tail <= '0;
    end else begin
      credit_ready <= core_ready_next & room & ((credit_tail - credit_head + pointer_t'(credit_push)) < pointer_t'(DEPTH));
      crd_drop_inc <= credit_accept & credit_reserved;
      if (credit_push)
        credit_tail <= credit_tail + 1'b1;
      if (credit_ack)
        credit_head <= credit_head + 1'b1;
      if (!credit_op.valid | credit_ack)
        credit_waited <= '0;
      else if (!credit_op.urgent)
        credit_waited <= credit_waited + 1'b1;
    end
  end

  // the tail entry loads whenever the FIFO is ready, because only the tail pointer says
  // whether a word was kept, and this keeps the input pins off the load enables
  always_ff @(posedge core_clk) begin
    if (credit_ready) begin
      credit_queue[credit_tail[1:0]] <= crd_data[10:0];
      credit_amount[credit_tail[1:0]] <= crd_data[27:16];
    end
  end

  // SQ-head updates
  logic        head_ready;
  logic        head_accept;
  logic        head_reserved;
  logic        head_push;
  pointer_t    head_first;
  pointer_t    head_last;
  queue_t      head_queue [DEPTH];
  logic [15:0] head_value [DEPTH];

  assign sqh_ready = core_rst_n & head_ready;
  assign head_accept = sqh_valid & sqh_ready;
  assign head_reserved = |sqh_data[15:11];
  assign head_push = head_accept & !head_reserved;

  always_comb begin
    sq_head_op.valid = head_first != head_last;
    sq_head_op.kind = STS_SQ_HEAD;
    sq_head_op.queue = head_queue[head_first[1:0]];
    sq_head_op.arg = head_value[head_first[1:0]];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_ready <= 1'b0;
      sqh_drop_inc <= 1'b0;
      head_first <= '0;
      head_last <= '0;
    end else begin
      head_ready <= core_ready_next & ((head_last - head_first + pointer_t'(head_push)) < pointer_t'(DEPTH));
      sqh_drop_inc <= head_accept & head_reserved;
      if (head_push)
        head_last <= head_last + 1'b1;
      if (sq_head_ack)
        head_first <= head_first + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_ready) begin
      head_queue[head_last[1:0]] <= sqh_data[10:0];
      head_value[head_last[1:0]] <= sqh_data[31:16];
    end
  end

endmodule
