module cqs_capsule
  import cqs_pkg::*;
#(
  parameter int CTX_BANKS = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  grant_t [CTX_BANKS-1:0] grant,
  output logic [CTX_BANKS-1:0]   grant_take,
  input  logic                   write_valid,
  input  index_t                 write_index,
  output logic                   read_valid,
  output index_t                 read_index,
  input  entry_t                 read_entry,

  output ctx_op_t                advance_op,
  input  logic                   advance_ack,
  output sts_op_t                capsule_op,
  input  logic                   capsule_ack,
  input  sts_result_t            capsule_result,
  input  sts_result_t            sq_head_result,

  output logic                   dsc_valid,
  input  logic                   dsc_ready,
  output logic [191:0]           dsc_data
);

  localparam int DEPTH = 4;
  localparam int BANK_BITS = $clog2(CTX_BANKS);

  typedef logic [2:0] pointer_t;

  // capsules in order of their grants
  pointer_t alloc_ptr;
  pointer_t advance_ptr;
  pointer_t status_ptr;
  pointer_t result_ptr;
  pointer_t out_ptr;

  queue_t [DEPTH-1:0]      held_queue;
  index_t [DEPTH-1:0]      held_tail;
  logic [DEPTH-1:0][11:0]  held_credits;
  logic [DEPTH-1:0]        held_hold;
  slot_t [DEPTH-1:0]       held_slot;
  entry_t [DEPTH-1:0]      held_entry;
  logic [DEPTH-1:0]        held_more;
  logic [DEPTH-1:0]        loaded;
  logic [DEPTH-1:0][15:0]  held_sq_head;
  logic [DEPTH-1:0][7:0]   held_count;
  logic [DEPTH-1:0][9:0]   held_age;
  logic [DEPTH-1:0]        held_flag;

  logic                    read_due;
  logic [1:0]              read_slot;
  logic [BANK_BITS-1:0]    rotate;

  // grant selection, in turn over the banks, avoiding the macro being written
  pointer_t             behind_out;
  pointer_t             behind_advance;
  logic                 room_for_grant;
  logic [CTX_BANKS-1:0] eligible;
  logic [BANK_BITS-1:0] take_bank;
  logic                 take;

  assign behind_out = alloc_ptr - out_ptr;
  assign behind_advance = alloc_ptr - advance_ptr;
  assign room_for_grant = (behind_out < pointer_t'(DEPTH)) & (behind_advance < pointer_t'(DEPTH));

  always_comb begin
    logic [BANK_BITS-1:0] bank;
    for (int b = 0; b < CTX_BANKS; b++)
      eligible[b] = grant[b].valid & !(write_valid & (write_index[0] == grant[b].entry[0]));
    take_bank = rotate;
    for (int i = CTX_BANKS - 1; i >= 0; i--) begin
      bank = rotate + BANK_BITS'(i);
      if (eligible[bank])
        take_bank = bank;
    end
    take = room_for_grant & (|eligible);
    grant_take = '0;
    grant_take[take_bank] = take;
  end

  assign read_valid = take;
  assign read_index = grant[take_bank].entry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_ptr <= '0;
      read_due <= 1'b0;
      rotate <= '0;
    end else begin
      read_due <= take;
      if (take) begin
        alloc_ptr <= alloc_ptr + 1'b1;
        rotate <= take_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_slot <= alloc_ptr[1:0];
    if (take) begin
      held_queue[alloc_ptr[1:0]] <= grant[take_bank].queue;
      held_tail[alloc_ptr[1:0]] <= grant[take_bank].tail;
      held_credits[alloc_ptr[1:0]] <= grant[take_bank].credits;
      held_hold[alloc_ptr[1:0]] <= grant[take_bank].hold;
      held_slot[alloc_ptr[1:0]] <= grant[take_bank].slot;
    end
  end

  // entry data, one cycle after the read
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   capture;
    logic   gated_clk;
    entry_t data;

    assign capture = read_due & (read_slot == i[1:0]);

    cqs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= read_entry;
    end

    assign held_entry[i] = data;
  end

  always_ff @(posedge core_clk) begin
    if (read_due)
      held_more[read_slot] <= read_entry.next != held_tail[read_slot];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      loaded <= '0;
    end else begin
      if (take)
        loaded[alloc_ptr[1:0]] <= 1'b0;
      if (read_due)
        loaded[read_slot] <= 1'b1;
    end
  end

  // head advance back to the bank, and the status read for the capsule
  logic [1:0] advance_slot;
  logic [1:0] status_slot;
  logic       advance_ready;
  logic       status_ready;

  assign advance_slot = advance_ptr[1:0];
  assign status_slot = status_ptr[1:0];
  assign advance_ready = (advance_ptr != alloc_ptr) & loaded[advance_slot];
  assign status_ready = (status_ptr != alloc_ptr) & loaded[status_slot];

  always_comb begin
    advance_op.valid = advance_ready;
    advance_op.urgent = 1'b0;
    advance_op.kind = CTX_ADVANCE;
    advance_op.queue = held_queue[advance_slot];
    advance_op.arg = {6'b0, held_slot[advance_slot], held_hold[advance_slot], held_entry[advance_slot].next};
    capsule_op.valid = status_ready;
    capsule_op.kind = STS_CAPSULE;
    capsule_op.queue = held_queue[status_slot];
    capsule_op.arg = {15'b0, held_more[status_slot]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      advance_ptr <= '0;
      status_ptr <= '0;
      result_ptr <= '0;
    end else begin
      if (advance_ack)
        advance_ptr <= advance_ptr + 1'b1;
      if (capsule_ack)
        status_ptr <= status_ptr + 1'b1;
      if (capsule_result.valid)
        result_ptr <= result_ptr + 1'b1;
    end
  end

  // status results arrive in order, and later SQ-head updates replace the value read
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (sq_head_result.valid & (held_queue[i] == sq_head_result.queue))
        held_sq_head[i] <= sq_head_result.sq_head;
    end
    if (capsule_result.valid) begin
      held_sq_head[result_ptr[1:0]] <= capsule_result.sq_head;
      held_count[result_ptr[1:0]] <= capsule_result.count;
      held_age[result_ptr[1:0]] <= capsule_result.age;
      held_flag[result_ptr[1:0]] <= capsule_result.flag;
    end
  end

  // descriptor register
  logic        out_slot_ready;
  logic        arriving;
  logic [1:0]  out_slot;
  logic        dsc_held;
  logic        dsc_free;
  logic        dsc_load;
  logic [15:0] out_sq_head;
  logic [7:0]  out_count;
  logic [9:0]  out_age;
  logic        out_flag;
  entry_t      out_entry;
  logic [191:0] dsc_next;
  logic        dsc_clk;

  assign out_slot = out_ptr[1:0];
  assign arriving = capsule_result.valid & (result_ptr == out_ptr);
  assign out_slot_ready = (out_ptr != result_ptr) | arriving;
  assign dsc_valid = core_rst_n & dsc_held;
  assign dsc_free = !dsc_held | dsc_ready;
  assign dsc_load = dsc_free & out_slot_ready;
  assign out_entry = held_entry[out_slot];

  always_comb begin
    if (arriving) begin
      out_sq_head = capsule_result.sq_head;
      out_count = capsule_result.count;
      out_age = capsule_result.age;
      out_flag = capsule_result.flag;
    end else begin
      out_sq_head = held_sq_head[out_slot];
      out_count = held_count[out_slot];
      out_age = held_age[out_slot];
      out_flag = held_flag[out_slot];
      if (sq_head_result.valid & (held_queue[out_slot] == sq_head_result.queue))
        out_sq_head = sq_head_result.sq_head;
    end
    dsc_next = {held_credits[out_slot],
                out_age,
                out_count,
                held_more[out_slot],
                out_flag,
                out_entry.queue_word,
                held_queue[out_slot],
                out_entry.dword3,
                out_entry.queue_word[20:5],
                out_sq_head,
                out_entry.dword1,
                out_entry.dword0};
  end

  cqs_clock_gate u_dsc_gate (
    .clk         (core_clk),
    .enable      (dsc_load),
    .test_enable (scan_en),
    .gated_clk   (dsc_clk)
  );

  always_ff @(posedge dsc_clk) begin
    dsc_data <= dsc_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dsc_held <= 1'b0;
      out_ptr <= '0;
    end else begin
      if (dsc_load) begin
        dsc_held <= 1'b1;
        out_ptr <= out_ptr + 1'b1;
      end else if (dsc_ready) begin
        dsc_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(capsule_result.valid & (result_ptr == status_ptr)))
        else $error("capsule status result with no read outstanding");
      assert (!(advance_ack & !advance_ready) & !(capsule_ack & !status_ready))
        else $error("capsule operation taken while not offered");
    end
  end

endmodule
