module cqs_bank_xbar
  import cqs_pkg::*;
#(
  parameter int CTX_BANKS = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  output logic                        init_active,
  output logic [7:0]                  init_row,
  output logic                        core_ready,
  output logic                        core_ready_next,

  input  logic                        read_valid,
  input  queue_t                      read_queue,
  input  ctx_op_t                     advance_op,
  output logic                        advance_ack,
  input  ctx_op_t                     link_op,
  output logic                        link_ack,
  input  ctx_op_t                     append_op,
  output logic                        append_ack,
  input  ctx_op_t                     credit_op,
  output logic                        credit_ack,
  input  sts_op_t                     sq_head_op,
  output logic                        sq_head_ack,
  input  sts_op_t                     capsule_op,
  output logic                        capsule_ack,

  input  logic                        qnt_req,
  input  logic                        qnt_write,
  input  queue_t                      qnt_queue,
  input  logic [7:0]                  qnt_wdata,
  output logic                        qnt_done,
  output logic [7:0]                  qnt_rdata,

  output logic [CTX_BANKS-1:0]        bank_grant_request,
  output ctx_op_t [CTX_BANKS-1:0]     bank_ctx_op,
  input  logic [CTX_BANKS-1:0]        bank_ctx_ack,
  input  logic [CTX_BANKS-1:0]        bank_chase_valid,
  input  queue_t [CTX_BANKS-1:0]      bank_chase_next,
  input  ctx_result_t [CTX_BANKS-1:0] bank_ctx_result,
  output sts_op_t [CTX_BANKS-1:0]     bank_sts_op,
  input  logic [CTX_BANKS-1:0]        bank_sts_ack,
  input  sts_result_t [CTX_BANKS-1:0] bank_sts_result,

  output logic                        chase_valid,
  output queue_t                      chase_next,
  output ctx_result_t                 grant_result,
  output ctx_result_t                 append_result,
  output ctx_result_t                 credit_result,
  output ctx_result_t                 advance_result,
  output sts_result_t                 capsule_result,
  output sts_result_t                 sq_head_result,
  output logic                        crd_ovf_inc,
  output logic                        cnt_ovf_inc
);

  localparam int BANK_BITS = $clog2(CTX_BANKS);

  function automatic logic in_bank(queue_t queue, int bank);
    return queue[BANK_BITS-1:0] == bank[BANK_BITS-1:0];
  endfunction

  // initialization
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'hff)
        init_active <= 1'b0;
    end
  end

  assign core_ready = !init_active;
  assign core_ready_next = !init_active | (init_row == 8'hff);

  // quantum access
  logic    quantum_wait;
  logic [2:0] quantum_waited;
  ctx_op_t quantum_op;
  logic    quantum_ack;

  always_comb begin
    quantum_op.valid = qnt_req & !quantum_wait;
    quantum_op.urgent = quantum_waited == 3'(URGENT_WAIT);
    quantum_op.kind = CTX_QUANTUM;
    quantum_op.queue = qnt_queue;
    quantum_op.arg = {9'b0, qnt_write, qnt_wdata};
  end

  // context operations, highest priority first, appends and credits in turn; an urgent
  // quantum, append or credit goes first
  logic [CTX_BANKS-1:0] urgent_here;
  logic [CTX_BANKS-1:0] append_want;
  logic [CTX_BANKS-1:0] credit_want;
  logic [CTX_BANKS-1:0] credit_first;
  logic [CTX_BANKS-1:0] advance_here;
  logic [CTX_BANKS-1:0] link_here;
  logic [CTX_BANKS-1:0] quantum_here;
  logic [CTX_BANKS-1:0] append_here;
  logic [CTX_BANKS-1:0] credit_here;

  always_comb begin
    for (int b = 0; b < CTX_BANKS; b++) begin
      bank_grant_request[b] = read_valid & in_bank(read_queue, b);
      urgent_here[b] = (quantum_op.valid & quantum_op.urgent & in_bank(quantum_op.queue, b))
                     | (append_op.valid & append_op.urgent & in_bank(append_op.queue, b))
                     | (credit_op.valid & credit_op.urgent & in_bank(credit_op.queue, b));
      advance_here[b] = advance_op.valid & in_bank(advance_op.queue, b) & !urgent_here[b];
      link_here[b] = link_op.valid & in_bank(link_op.queue, b) & !urgent_here[b] & !advance_here[b];
      quantum_here[b] = quantum_op.valid & in_bank(quantum_op.queue, b)
                      & (quantum_op.urgent | (!advance_here[b] & !link_here[b]));
      append_want[b] = append_op.valid & in_bank(append_op.queue, b) & !quantum_here[b]
                     & (append_op.urgent | (!urgent_here[b] & !advance_here[b] & !link_here[b]));
      credit_want[b] = credit_op.valid & in_bank(credit_op.queue, b) & !quantum_here[b]
                     & (credit_op.urgent | (!urgent_here[b] & !advance_here[b] & !link_here[b]));
      append_here[b] = append_want[b] & (!credit_want[b] | !credit_first[b]);
      credit_here[b] = credit_want[b] & !append_here[b];
      if (advance_here[b])
        bank_ctx_op[b] = advance_op;
      else if (link_here[b])
        bank_ctx_op[b] = link_op;
      else if (quantum_here[b])
        bank_ctx_op[b] = quantum_op;
      else if (append_here[b])
        bank_ctx_op[b] = append_op;
      else if (credit_here[b])
        bank_ctx_op[b] = credit_op;
      else
        bank_ctx_op[b] = '0;
    end
  end

  assign advance_ack = |(bank_ctx_ack & advance_here);
  assign link_ack = |(bank_ctx_ack & link_here);
  assign quantum_ack = |(bank_ctx_ack & quantum_here);
  assign append_ack = |(bank_ctx_ack & append_here);
  assign credit_ack = |(bank_ctx_ack & credit_here);

  // status operations, taken in turn when both wait on one bank
  logic [CTX_BANKS-1:0] sq_head_here;
  logic [CTX_BANKS-1:0] capsule_here;
  logic [CTX_BANKS-1:0] capsule_first;
  logic [CTX_BANKS-1:0] capsule_pick;

  always_comb begin
    for (int b = 0; b < CTX_BANKS; b++) begin
      sq_head_here[b] = sq_head_op.valid & in_bank(sq_head_op.queue, b);
      capsule_here[b] = capsule_op.valid & in_bank(capsule_op.queue, b);
      capsule_pick[b] = capsule_here[b] & (!sq_head_here[b] | capsule_first[b]);
      if (capsule_pick[b])
        bank_sts_op[b] = capsule_op;
      else if (sq_head_here[b])
        bank_sts_op[b] = sq_head_op;
      else
        bank_sts_op[b] = '0;
    end
  end

  assign capsule_ack = |(bank_sts_ack & capsule_pick);
  assign sq_head_ack = |(bank_sts_ack & sq_head_here & ~capsule_pick);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capsule_first <= '0;
      credit_first <= '0;
      quantum_wait <= 1'b0;
      quantum_waited <= '0;
    end else begin
      for (int b = 0; b < CTX_BANKS; b++) begin
        if (bank_sts_ack[b] & sq_head_here[b] & capsule_here[b])
          capsule_first[b] <= !capsule_pick[b];
        if (bank_ctx_ack[b] & append_want[b] & credit_want[b])
          credit_first[b] <= append_here[b];
      end
      if (quantum_ack)
        quantum_wait <= 1'b1;
      else if (qnt_done)
        quantum_wait <= 1'b0;
      if (!quantum_op.valid | quantum_ack)
        quantum_waited <= '0;
      else if (!quantum_op.urgent)
        quantum_waited <= quantum_waited + 1'b1;
    end
  end

  // each kind of result comes from one bank at most, so it is an OR over the banks
  ctx_result_t quantum_result;

  always_comb begin
    chase_valid = 1'b0;
    chase_next = '0;
    grant_result = '0;
    append_result = '0;
    credit_result = '0;
    advance_result = '0;
    quantum_result = '0;
    capsule_result = '0;
    sq_head_result = '0;
    for (int b = 0; b < CTX_BANKS; b++) begin
      chase_valid = chase_valid | bank_chase_valid[b];
      chase_next = chase_next | (bank_chase_valid[b] ? bank_chase_next[b] : '0);
      if (bank_ctx_result[b].valid) begin
        case (bank_ctx_result[b].kind)
          CTX_GRANT:   grant_result = grant_result | bank_ctx_result[b];
          CTX_APPEND:  append_result = append_result | bank_ctx_result[b];
          CTX_CREDIT:  credit_result = credit_result | bank_ctx_result[b];
          CTX_ADVANCE: advance_result = advance_result | bank_ctx_result[b];
          CTX_QUANTUM: quantum_result = quantum_result | bank_ctx_result[b];
          default: begin
          end
        endcase
      end
      if (bank_sts_result[b].valid) begin
        if (bank_sts_result[b].kind == STS_CAPSULE)
          capsule_result = capsule_result | bank_sts_result[b];
        else
          sq_head_result = sq_head_result | bank_sts_result[b];
      end
    end
  end

  assign qnt_done = quantum_result.valid;
  assign qnt_rdata = quantum_result.quantum;
  // counter pulses are registered because the counters sit in the register port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crd_ovf_inc <= 1'b0;
      cnt_ovf_inc <= 1'b0;
    end else begin
      crd_ovf_inc <= credit_result.valid & credit_result.overflow;
      cnt_ovf_inc <= capsule_result.valid & capsule_result.overflow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n & !init_active) begin
      assert ($onehot0(bank_chase_valid))
        else $error("two scheduler reads in one cycle");
    end
  end

endmodule
