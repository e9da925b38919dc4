module cqs_ctx_bank
  import cqs_pkg::*;
#(
  parameter int CTX_BANKS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        init_active,
  input  logic [7:0]  init_row,

  input  logic        grant_request,
  input  queue_t      grant_queue,
  input  slot_t       grant_slot,
  input  ctx_op_t     ctx_op,
  output logic        ctx_ack,
  output logic        chase_valid,
  output queue_t      chase_next,
  output ctx_result_t ctx_result,
  output grant_t      grant,
  input  logic        grant_take,

  input  sts_op_t     sts_op,
  output logic        sts_ack,
  output sts_result_t sts_result,
  input  logic [9:0]  tick_count,
  input  logic        scrub_valid,
  input  logic [7:0]  cnt_thresh,
  input  logic [7:0]  age_thresh
);

  localparam int BANK_BITS = $clog2(CTX_BANKS);
  localparam int ROW_BITS = QUEUE_BITS - BANK_BITS;
  localparam int MACROS = 8 / CTX_BANKS;

  typedef logic [ROW_BITS-1:0] row_t;

  localparam context_t INIT_CONTEXT = '{quantum: 8'd1, default: '0};

  function automatic row_t row_of(queue_t queue);
    return queue[QUEUE_BITS-1:BANK_BITS];
  endfunction

  function automatic logic [7:0] address_of(row_t row);
    return row[ROW_BITS-1 -: 8];
  endfunction

  function automatic logic in_macro(row_t row, int macro);
    if (MACROS == 1)
      return 1'b1;
    else
      return row[0] == macro[0];
  endfunction

  // context port
  grant_t         grant_word;
  logic           grant_valid;
  logic           ctx_stage_valid;
  ctx_kind_t      ctx_stage_kind;
  queue_t         ctx_stage_queue;
  logic [17:0]    ctx_stage_arg;
  row_t           ctx_stage_row;
  logic [1:0]     ctx_held_valid;
  row_t [1:0]     ctx_held_row;
  context_t [1:0] ctx_held_word;
  logic [1:0]     ctx_hit;
  logic           ctx_stage_writes;
  logic           ctx_must_drain;
  logic           ctx_full;
  logic           ctx_drain;
  logic           ctx_drain_entry;
  logic           take_grant;
  logic           take_ctx_op;
  row_t           ctx_port_row;
  logic [MACROS-1:0] ctx_ce;
  logic           ctx_we;
  logic [7:0]     ctx_address;
  logic [63:0]    ctx_wdata;
  logic [MACROS-1:0][63:0] ctx_rdata;

  assign ctx_stage_row = row_of(ctx_stage_queue);

  always_comb begin
    for (int i = 0; i < 2; i++)
      ctx_hit[i] = ctx_held_valid[i] & (ctx_held_row[i] == ctx_stage_row);
  end

  // a refused grant and a quantum read leave the word as it was
  assign ctx_stage_writes = ctx_stage_valid
                          & !((ctx_stage_kind == CTX_GRANT) & grant_valid)
                          & !((ctx_stage_kind == CTX_QUANTUM) & !ctx_stage_arg[8]);
  assign ctx_full = &ctx_held_valid;
  assign ctx_must_drain = ctx_full & ctx_stage_writes & !(|ctx_hit);

  // port order: forced drain, urgent operation, scheduler read, drain when full, other
  // operation, idle drain
  logic take_urgent;

  assign take_urgent = !init_active & !ctx_must_drain & ctx_op.valid & ctx_op.urgent;
  assign take_grant = !init_active & !ctx_must_drain & !take_urgent & grant_request;
  assign take_ctx_op = take_urgent
                     | (!init_active & !ctx_must_drain & !grant_request & !ctx_full & ctx_op.valid);
  assign ctx_drain = !init_active & (ctx_must_drain | (!take_grant & !take_ctx_op & (|ctx_held_valid)));
  assign ctx_ack = take_ctx_op;

  // drain the entry that the loop does not hit, so a merged word is not written twice
  always_comb begin
    if (ctx_held_valid[0] & !ctx_hit[0])
      ctx_drain_entry = 1'b0;
    else if (ctx_held_valid[1] & !ctx_hit[1])
      ctx_drain_entry = 1'b1;
    else
      ctx_drain_entry = !ctx_held_valid[0];
  end

  always_comb begin
    if (take_grant)
      ctx_port_row = row_of(grant_queue);
    else if (take_ctx_op)
      ctx_port_row = row_of(ctx_op.queue);
    else
      ctx_port_row = ctx_held_row[ctx_drain_entry];
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      ctx_ce[m] = init_active | ((take_grant | take_ctx_op | ctx_drain) & in_macro(ctx_port_row, m));
  end

  assign ctx_we = init_active | ctx_drain;
  assign ctx_address = init_active ? init_row : address_of(ctx_port_row);
  assign ctx_wdata = init_active ? INIT_CONTEXT : ctx_held_word[ctx_drain_entry];

  cqs_sram_256x64 u_ctx_ram [MACROS-1:0] (
    .clk   (core_clk),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  (ctx_address),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ctx_stage_valid <= 1'b0;
    else
      ctx_stage_valid <= take_grant | take_ctx_op;
  end

  always_ff @(posedge core_clk) begin
    if (take_grant) begin
      ctx_stage_kind <= CTX_GRANT;
      ctx_stage_queue <= grant_queue;
      ctx_stage_arg <= {16'b0, grant_slot};
    end else if (take_ctx_op) begin
      ctx_stage_kind <= ctx_op.kind;
      ctx_stage_queue <= ctx_op.queue;
      ctx_stage_arg <= ctx_op.arg;
    end
  end

  // context loop
  context_t    ctx_word;
  context_t    ctx_new;
  ctx_result_t ctx_loop;
  grant_t      grant_loop;
  index_t      advance_next;
  logic        advance_empty;
  logic [12:0] credit_sum;
  logic        has_response;

  logic [63:0] ctx_read_word;

  if (MACROS == 1) begin : g_ctx_one
    assign ctx_read_word = ctx_rdata[0];
  end else begin : g_ctx_two
    logic read_macro;

    always_ff @(posedge core_clk) begin
      read_macro <= ctx_port_row[0];
    end

    assign ctx_read_word = ctx_rdata[read_macro];
  end

  always_comb begin
    if (ctx_hit[0])
      ctx_word = ctx_held_word[0];
    else if (ctx_hit[1])
      ctx_word = ctx_held_word[1];
    else
      ctx_word = context_t'(ctx_read_word);
  end

  assign chase_valid = ctx_stage_valid & (ctx_stage_kind == CTX_GRANT);
  assign chase_next = ctx_word.next;

  assign advance_next = ctx_stage_arg[8:0];
  assign advance_empty = advance_next == ctx_word.tail;
  assign credit_sum = {1'b0, ctx_word.credits} + {1'b0, ctx_stage_arg[11:0]};
  assign has_response = ctx_word.valid & (ctx_word.head != ctx_word.tail);

  always_comb begin
    ctx_new = ctx_word;
    ctx_loop = '0;
    ctx_loop.valid = ctx_stage_valid;
    ctx_loop.kind = ctx_stage_kind;
    ctx_loop.queue = ctx_stage_queue;
    ctx_loop.quantum = ctx_word.quantum;
    grant_loop = '0;
    grant_loop.queue = ctx_stage_queue;
    grant_loop.tail = ctx_word.tail;
    grant_loop.credits = ctx_word.credits - 1'b1;
    grant_loop.hold = ctx_word.deficit != 8'd1;

    case (ctx_stage_kind)
      CTX_GRANT: begin
        ctx_loop.slot = ctx_stage_arg[1:0];
        grant_loop.entry = ctx_word.head;
        grant_loop.slot = ctx_stage_arg[1:0];
        if (!grant_valid) begin
          ctx_new.credits = ctx_word.credits - 1'b1;
          ctx_new.deficit = ctx_word.deficit - 1'b1;
          grant_loop.valid = ctx_stage_valid;
          ctx_loop.granted = 1'b1;
          ctx_loop.hold = grant_loop.hold;
        end
      end

      CTX_ADVANCE: begin
        ctx_loop.report = ctx_stage_arg[9];
        ctx_loop.slot = ctx_stage_arg[11:10];
        ctx_loop.first_index = ctx_word.head;
        ctx_loop.third_index = ctx_word.tail;
        grant_loop.entry = advance_next;
        grant_loop.slot = ctx_stage_arg[11:10];
        ctx_new.head = advance_next;
        if (advance_empty) begin
          ctx_new.valid = 1'b0;
          ctx_new.active = 1'b0;
          ctx_new.deficit = '0;
          ctx_loop.third_valid = 1'b1;
          ctx_loop.left = 1'b1;
        end else if (ctx_word.credits == '0) begin
          ctx_new.active = 1'b0;
          ctx_new.deficit = '0;
          ctx_loop.left = 1'b1;
        end else if (ctx_word.deficit == '0) begin
          ctx_new.deficit = ctx_word.quantum;
          ctx_new.next = '0;
          ctx_loop.activate = 1'b1;
        end else if (!grant_valid) begin
          ctx_new.credits = ctx_word.credits - 1'b1;
          ctx_new.deficit = ctx_word.deficit - 1'b1;
          grant_loop.valid = ctx_stage_valid;
          ctx_loop.granted = 1'b1;
          ctx_loop.hold = grant_loop.hold;
        end
      end

      CTX_LINK: begin
        ctx_new.next = ctx_stage_arg[10:0];
      end

      CTX_QUANTUM: begin
        if (ctx_stage_arg[8])
          ctx_new.quantum = ctx_stage_arg[7:0];
      end

      CTX_APPEND: begin
        if (ctx_word.valid) begin
          ctx_loop.first_index = ctx_word.tail;
          ctx_loop.second_index = ctx_stage_arg[8:0];
          ctx_loop.third_valid = 1'b1;
          ctx_loop.third_index = ctx_stage_arg[17:9];
          ctx_new.tail = ctx_stage_arg[8:0];
        end else begin
          ctx_loop.first_index = ctx_stage_arg[8:0];
          ctx_loop.second_index = ctx_stage_arg[17:9];
          ctx_new.head = ctx_stage_arg[8:0];
          ctx_new.tail = ctx_stage_arg[17:9];
          ctx_new.valid = 1'b1;
        end
        if (!ctx_word.active & (ctx_word.credits != '0)) begin
          ctx_new.active = 1'b1;
          ctx_new.deficit = ctx_word.quantum;
          ctx_new.next = '0;
          ctx_loop.activate = 1'b1;
        end
      end

      CTX_CREDIT: begin
        ctx_loop.overflow = credit_sum[12];
        ctx_new.credits = credit_sum[12] ? 12'hfff : credit_sum[11:0];
        if (!ctx_word.active & (credit_sum != '0) & has_response) begin
          ctx_new.active = 1'b1;
          ctx_new.deficit = ctx_word.quantum;
          ctx_new.next = '0;
          ctx_loop.activate = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // context write-back buffer
  logic [1:0] ctx_kept;
  logic       ctx_target;
  logic [1:0] ctx_load;

  always_comb begin
    for (int i = 0; i < 2; i++)
      ctx_kept[i] = ctx_held_valid[i] & !(ctx_drain & (ctx_drain_entry == i[0]));
    if (|ctx_hit)
      ctx_target = ctx_hit[1];
    else
      ctx_target = ctx_kept[0];
    for (int i = 0; i < 2; i++)
      ctx_load[i] = ctx_stage_writes & (ctx_target == i[0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ctx_held_valid <= '0;
    else
      ctx_held_valid <= ctx_kept | ctx_load;
  end

  for (genvar i = 0; i < 2; i++) begin : g_ctx_held
    logic     gated_clk;
    row_t     row;
    context_t word;

    cqs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (ctx_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= ctx_stage_row;
      word <= ctx_new;
    end

    assign ctx_held_row[i] = row;
    assign ctx_held_word[i] = word;
  end

  // results
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctx_result <= '0;
      grant_valid <= 1'b0;
    end else begin
      ctx_result <= ctx_loop;
      if (grant_loop.valid)
        grant_valid <= 1'b1;
      else if (grant_take)
        grant_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant_loop.valid)
      grant_word <= grant_loop;
  end

  always_comb begin
    grant = grant_word;
    grant.valid = grant_valid;
  end

  // status port
  logic          sts_stage_valid;
  sts_kind_t     sts_stage_kind;
  queue_t        sts_stage_queue;
  logic [15:0]   sts_stage_arg;
  row_t          sts_stage_row;
  logic [1:0]    sts_held_valid;
  row_t [1:0]    sts_held_row;
  status_t [1:0] sts_held_word;
  logic [1:0]    sts_hit;
  logic          sts_must_drain;
  logic          sts_drain;
  logic          sts_drain_entry;
  logic          take_scrub;
  logic          take_sts_op;
  row_t          sts_port_row;
  row_t          scrub_port_row;
  logic [MACROS-1:0] scrub_pending;
  logic [MACROS-1:0] scrub_taken;
  logic [7:0]    scrub_address;
  logic [MACROS-1:0] sts_ce;
  logic          sts_we;
  logic [7:0]    sts_address;
  logic [33:0]   sts_wdata;
  logic [MACROS-1:0][33:0] sts_rdata;

  always_comb begin
    for (int i = 0; i < 2; i++)
      sts_hit[i] = sts_held_valid[i] & (sts_held_row[i] == sts_stage_row);
  end

  // a scrub counts as a write here, because whether it clamps is known only from the data
  assign sts_must_drain = (&sts_held_valid) & sts_stage_valid & !(|sts_hit);

  // port order: forced drain, scrub, other operation, idle drain
  assign take_scrub = !init_active & !sts_must_drain & (|scrub_pending);
  assign take_sts_op = !init_active & !sts_must_drain & !(|scrub_pending) & sts_op.valid;
  assign sts_drain = !init_active
                   & (sts_must_drain | (!(|scrub_pending) & !sts_op.valid & (|sts_held_valid)));
  assign sts_ack = take_sts_op;

  always_comb begin
    scrub_taken = '0;
    scrub_port_row = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (scrub_pending[m]) begin
        scrub_taken = '0;
        scrub_taken[m] = take_scrub;
        if (MACROS == 1)
          scrub_port_row = row_t'(scrub_address);
        else
          scrub_port_row = row_t'({scrub_address, m[0]});
      end
    end
  end

  always_comb begin
    if (sts_held_valid[0] & !sts_hit[0])
      sts_drain_entry = 1'b0;
    else if (sts_held_valid[1] & !sts_hit[1])
      sts_drain_entry = 1'b1;
    else
      sts_drain_entry = !sts_held_valid[0];
  end

  always_comb begin
    if (take_scrub)
      sts_port_row = scrub_port_row;
    else if (take_sts_op)
      sts_port_row = row_of(sts_op.queue);
    else
      sts_port_row = sts_held_row[sts_drain_entry];
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      sts_ce[m] = init_active | ((take_scrub | take_sts_op | sts_drain) & in_macro(sts_port_row, m));
  end

  assign sts_we = init_active | sts_drain;
  assign sts_address = init_active ? init_row : address_of(sts_port_row);
  assign sts_wdata = init_active ? '0 : sts_held_word[sts_drain_entry];

  cqs_sram_256x34 u_sts_ram [MACROS-1:0] (
    .clk   (core_clk),
    .ce    (sts_ce),
    .we    (sts_we),
    .addr  (sts_address),
    .wdata (sts_wdata),
    .rdata (sts_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_stage_valid <= 1'b0;
      scrub_pending <= '0;
    end else begin
      sts_stage_valid <= take_scrub | take_sts_op;
      if (scrub_valid)
        scrub_pending <= '1;
      else
        scrub_pending <= scrub_pending & ~scrub_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    if (scrub_valid)
      scrub_address <= tick_count[7:0];
  end

  always_ff @(posedge core_clk) begin
    if (take_scrub) begin
      sts_stage_kind <= STS_SCRUB;
      sts_stage_row <= scrub_port_row;
    end else if (take_sts_op) begin
      sts_stage_kind <= sts_op.kind;
      sts_stage_queue <= sts_op.queue;
      sts_stage_arg <= sts_op.arg;
      sts_stage_row <= row_of(sts_op.queue);
    end
  end

  // status loop
  status_t     sts_word;
  status_t     sts_new;
  sts_result_t sts_loop;
  logic        sts_writes;
  logic        first_capsule;
  logic [9:0]  stamp_age;
  logic [7:0]  count_next;
  logic        count_full;
  logic        count_reached;
  logic        age_reached;

  logic [33:0] sts_read_word;

  if (MACROS == 1) begin : g_sts_one
    assign sts_read_word = sts_rdata[0];
  end else begin : g_sts_two
    logic read_macro;

    always_ff @(posedge core_clk) begin
      read_macro <= sts_port_row[0];
    end

    assign sts_read_word = sts_rdata[read_macro];
  end

  always_comb begin
    if (sts_hit[0])
      sts_word = sts_held_word[0];
    else if (sts_hit[1])
      sts_word = sts_held_word[1];
    else
      sts_word = status_t'(sts_read_word);
  end

  assign first_capsule = sts_word.count == '0;
  assign stamp_age = tick_count - sts_word.stamp;
  assign count_full = sts_word.count == 8'hff;
  assign count_next = count_full ? 8'hff : sts_word.count + 1'b1;
  assign count_reached = (cnt_thresh != '0) & (count_next >= cnt_thresh);
  assign age_reached = (age_thresh != '0) & !first_capsule & (stamp_age >= {2'b0, age_thresh});

  always_comb begin
    sts_new = sts_word;
    sts_writes = sts_stage_valid;
    sts_loop = '0;
    sts_loop.kind = sts_stage_kind;
    sts_loop.queue = sts_stage_queue;
    sts_loop.sq_head = sts_word.sq_head;
    sts_loop.count = count_next;
    sts_loop.age = first_capsule ? '0 : stamp_age;
    sts_loop.flag = count_reached | age_reached | !sts_stage_arg[0];
    sts_loop.overflow = count_full;

    case (sts_stage_kind)
      STS_CAPSULE: begin
        sts_loop.valid = sts_stage_valid;
        sts_new.count = sts_loop.flag ? '0 : count_next;
        if (first_capsule)
          sts_new.stamp = tick_count;
      end

      STS_SQ_HEAD: begin
        sts_loop.valid = sts_stage_valid;
        sts_new.sq_head = sts_stage_arg;
        sts_loop.sq_head = sts_stage_arg;
      end

      STS_SCRUB: begin
        sts_writes = sts_stage_valid & (stamp_age > 10'd512);
        sts_new.stamp = tick_count - 10'd512;
      end

      default: begin
      end
    endcase
  end

  // status write-back buffer
  logic [1:0] sts_kept;
  logic       sts_target;
  logic [1:0] sts_load;

  always_comb begin
    for (int i = 0; i < 2; i++)
      sts_kept[i] = sts_held_valid[i] & !(sts_drain & (sts_drain_entry == i[0]));
    if (|sts_hit)
      sts_target = sts_hit[1];
    else
      sts_target = sts_kept[0];
    for (int i = 0; i < 2; i++)
      sts_load[i] = sts_writes & (sts_target == i[0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sts_held_valid <= '0;
    else
      sts_held_valid <= sts_kept | sts_load;
  end

  for (genvar i = 0; i < 2; i++) begin : g_sts_held
    logic     gated_clk;
    row_t     row;
    status_t  word;

    cqs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (sts_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= sts_stage_row;
      word <= sts_new;
    end

    assign sts_held_row[i] = row;
    assign sts_held_word[i] = word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sts_result <= '0;
    else
      sts_result <= sts_loop;
  end

  // invariants
  always_ff @(posedge core_clk) begin
    if (core_rst_n & !init_active) begin
      assert (!(ctx_stage_writes & !(|ctx_hit) & ctx_kept[0] & ctx_kept[1]))
        else $error("context write-back buffer overflow");
      assert (!(sts_writes & !(|sts_hit) & sts_kept[0] & sts_kept[1]))
        else $error("status write-back buffer overflow");
      if (ctx_stage_valid & (ctx_stage_kind == CTX_GRANT) & !grant_valid)
        assert (ctx_word.active & has_response & (ctx_word.credits != '0) & (ctx_word.deficit != '0))
          else $error("grant read of a queue that is not eligible");
      if (ctx_stage_valid & (ctx_stage_kind == CTX_ADVANCE))
        assert (ctx_word.valid & (ctx_stage_arg[9] == (ctx_word.deficit != '0)))
          else $error("head advance out of step with its grant");
    end
  end

endmodule
