module cqs_drr_sched
  import cqs_pkg::*;
#(
  parameter int CTX_BANKS = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  ctx_result_t          append_result,
  input  ctx_result_t          credit_result,
  input  ctx_result_t          advance_result,
  input  ctx_result_t          grant_result,
  input  logic [1:0]           reserve,
  output logic                 room,

  output logic                 read_valid,
  output queue_t               read_queue,
  output slot_t                read_slot,
  input  logic                 chase_valid,
  input  queue_t               chase_next,
  input  logic [CTX_BANKS-1:0] grant_busy,

  output ctx_op_t              link_op,
  input  logic                 link_ack
);

  localparam int BANK_BITS = $clog2(CTX_BANKS);
  localparam int LINK_BITS = $clog2(LINK_ENTRIES);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_READ,
    SLOT_RETRY,
    SLOT_GRANTED
  } slot_state_t;

  typedef logic [LINK_BITS-1:0] link_index_t;

  // window
  slot_state_t [WINDOW_SLOTS-1:0] slot_state;
  queue_t [WINDOW_SLOTS-1:0]      slot_queue;
  logic                           issued_valid;
  slot_t                          issued_slot;
  logic                           settled_valid;
  slot_t                          settled_slot;

  // two active lists, appended to and taken from in turn
  logic [1:0]   list_filled;
  logic [1:0]   list_known;
  logic [1:0]   list_lookup;
  logic [1:0]   list_override;
  queue_t [1:0] list_head;
  queue_t [1:0] list_tail;
  queue_t [1:0] list_from;
  queue_t [1:0] list_override_to;
  slot_t [1:0]  list_chase_slot;
  logic         append_turn;
  logic         take_turn;

  // links written to context words and not yet read back
  logic [LINK_ENTRIES-1:0]  link_valid;
  queue_t                   link_from [LINK_ENTRIES];
  queue_t                   link_to [LINK_ENTRIES];
  logic                     link_sending;
  link_index_t              link_entry;
  queue_t                   link_send_from;
  queue_t                   link_send_to;
  logic [5:0]               held;
  logic [5:0]               link_count;

  // activations in a free order
  logic [2:0]   activate;
  queue_t [2:0] activate_queue;
  logic [1:0]   release_valid;
  logic         requeue_valid;
  queue_t       requeue_queue;
  logic [1:0]   activate_count;
  queue_t [2:0] ordered;
  logic [1:0]   first_valid;
  logic [1:0]   second_valid;
  queue_t [1:0] first_queue;
  queue_t [1:0] second_queue;

  assign activate = {requeue_valid,
                     credit_result.valid & credit_result.activate,
                     append_result.valid & append_result.activate};
  assign activate_queue = {requeue_queue, credit_result.queue, append_result.queue};
  assign release_valid = {credit_result.valid, append_result.valid};

  always_comb begin
    activate_count = 2'(activate[0]) + 2'(activate[1]) + 2'(activate[2]);
    ordered[0] = activate[0] ? activate_queue[0] : (activate[1] ? activate_queue[1] : activate_queue[2]);
    ordered[1] = (activate[0] & activate[1]) ? activate_queue[1] : activate_queue[2];
    ordered[2] = activate_queue[2];
    for (int k = 0; k < 2; k++) begin
      if (k[0] == append_turn) begin
        first_valid[k] = activate_count >= 2'd1;
        first_queue[k] = ordered[0];
        second_valid[k] = activate_count == 2'd3;
        second_queue[k] = ordered[2];
      end else begin
        first_valid[k] = activate_count >= 2'd2;
        first_queue[k] = ordered[1];
        second_valid[k] = 1'b0;
        second_queue[k] = ordered[2];
      end
    end
  end

  // visits in the order they began; a requeue joins the list only after every earlier visit
  // has ended, so a short visit cannot lap a long one. It also waits for the room flag, and
  // takes its link entry only when it joins.
  localparam int VISITS = 16;

  typedef logic [$clog2(VISITS):0] visit_pointer_t;

  queue_t [VISITS-1:0]  visit_queue;
  logic [VISITS-1:0]    visit_ended;
  logic [VISITS-1:0]    visit_requeue;
  visit_pointer_t       visit_first;
  visit_pointer_t       visit_last;
  logic                 visit_room;
  logic                 visit_end;
  logic [VISITS-1:0]    visit_match;
  logic                 visit_pop;

  assign visit_room = (visit_last - visit_first) < visit_pointer_t'(VISITS);
  assign visit_end = advance_result.valid & (!advance_result.report | advance_result.left);
  assign visit_pop = (visit_first != visit_last) & visit_ended[visit_first[$clog2(VISITS)-1:0]]
                   & (room | !visit_requeue[visit_first[$clog2(VISITS)-1:0]]);
  assign requeue_valid = visit_pop & visit_requeue[visit_first[$clog2(VISITS)-1:0]];
  assign requeue_queue = visit_queue[visit_first[$clog2(VISITS)-1:0]];

  always_comb begin
    for (int v = 0; v < VISITS; v++) begin
      visit_pointer_t offset;
      offset = visit_pointer_t'(v) - visit_first;
      offset[$clog2(VISITS)] = 1'b0;
      visit_match[v] = visit_end & (offset < (visit_last - visit_first)) & !visit_ended[v]
                     & (visit_queue[v] == advance_result.queue);
    end
  end

  // a list whose chased queue is its tail has nothing left to take
  logic [1:0]   list_live;
  logic [1:0]   chase_hit;
  queue_t [1:0] resolved;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      list_live[k] = list_filled[k] & (list_known[k] | (list_from[k] != list_tail[k]));
      chase_hit[k] = issued_valid & chase_valid & list_live[k] & !list_known[k]
                   & (list_chase_slot[k] == issued_slot);
      resolved[k] = list_override[k] ? list_override_to[k] : chase_next;
    end
  end

  // next read, a retry before the head of the list whose turn it is
  // a retry waits while its bank still holds a grant, going by a hint one cycle old, and
  // retries take turns so that no slot keeps the bank to itself
  logic [CTX_BANKS-1:0]    busy_seen;
  slot_t                   retry_turn;
  logic [WINDOW_SLOTS-1:0] retry_ready;
  logic [WINDOW_SLOTS-1:0] slot_free;
  logic                    retry;
  slot_t                   retry_slot;
  slot_t                   free_slot;
  logic                    take_known;
  logic                    take_chase;
  logic                    take_bypass;
  logic                    take;
  queue_t                  take_queue;

  always_comb begin
    retry_slot = '0;
    free_slot = '0;
    for (int s = WINDOW_SLOTS - 1; s >= 0; s--) begin
      retry_ready[s] = (slot_state[s] == SLOT_RETRY) & !busy_seen[slot_queue[s][BANK_BITS-1:0]];
      slot_free[s] = slot_state[s] == SLOT_FREE;
      if (slot_free[s])
        free_slot = slot_t'(s);
    end
    for (int i = WINDOW_SLOTS - 1; i >= 0; i--)
      if (retry_ready[i])
        retry_slot = slot_t'(i);
    retry = |retry_ready;
    take_known = list_live[take_turn] & list_known[take_turn];
    take_chase = chase_hit[take_turn];
    take_bypass = !list_live[take_turn] & first_valid[take_turn];
    take = !retry & (|slot_free) & visit_room & (take_known | take_chase | take_bypass);
    if (take_known)
      take_queue = list_head[take_turn];
    else if (take_chase)
      take_queue = resolved[take_turn];
    else
      take_queue = first_queue[take_turn];
  end

  // window slots
  slot_state_t [WINDOW_SLOTS-1:0] slot_state_next;

  always_comb begin
    slot_state_next = slot_state;
    if (issued_valid & !chase_valid)
      slot_state_next[issued_slot] = SLOT_RETRY;
    if (settled_valid) begin
      if (!grant_result.granted)
        slot_state_next[settled_slot] = SLOT_RETRY;
      else if (grant_result.hold)
        slot_state_next[settled_slot] = SLOT_GRANTED;
      else
        slot_state_next[settled_slot] = SLOT_FREE;
    end
    if (advance_result.valid & advance_result.report) begin
      if (advance_result.left)
        slot_state_next[advance_result.slot] = SLOT_FREE;
      else if (!advance_result.granted)
        slot_state_next[advance_result.slot] = SLOT_RETRY;
      else if (advance_result.hold)
        slot_state_next[advance_result.slot] = SLOT_GRANTED;
      else
        slot_state_next[advance_result.slot] = SLOT_FREE;
    end
    if (retry)
      slot_state_next[retry_slot] = SLOT_READ;
    else if (take)
      slot_state_next[free_slot] = SLOT_READ;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_seen <= '0;
      retry_turn <= '0;
      slot_state <= {WINDOW_SLOTS{SLOT_FREE}};
      read_valid <= 1'b0;
      issued_valid <= 1'b0;
      settled_valid <= 1'b0;
    end else begin
      busy_seen <= grant_busy;
      if (retry)
        retry_turn <= retry_slot + 1'b1;
      slot_state <= slot_state_next;
      read_valid <= retry | take;
      issued_valid <= read_valid;
      settled_valid <= issued_valid & chase_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take & !retry)
      slot_queue[free_slot] <= take_queue;
    read_queue <= retry ? slot_queue[retry_slot] : take_queue;
    read_slot <= retry ? retry_slot : free_slot;
    issued_slot <= read_slot;
    settled_slot <= issued_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      visit_first <= '0;
      visit_last <= '0;
    end else begin
      if (take)
        visit_last <= visit_last + 1'b1;
      if (visit_pop)
        visit_first <= visit_first + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int v = 0; v < VISITS; v++) begin
      if (take & (visit_last[$clog2(VISITS)-1:0] == $clog2(VISITS)'(v))) begin
        visit_queue[v] <= take_queue;
        visit_ended[v] <= 1'b0;
      end else if (visit_match[v]) begin
        visit_ended[v] <= 1'b1;
        visit_requeue[v] <= advance_result.activate;
      end
    end
  end

  // lists
  logic [1:0]   list_filled_next;
  logic [1:0]   list_known_next;
  logic [1:0]   list_moving;
  logic [1:0]   list_bypass;
  queue_t [1:0] list_head_next;
  queue_t [1:0] list_tail_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      list_moving[k] = take & (take_turn == k[0]) & !take_bypass;
      list_bypass[k] = take & (take_turn == k[0]) & take_bypass;
      list_filled_next[k] = list_filled[k];
      list_known_next[k] = list_known[k];
      list_head_next[k] = list_head[k];
      list_tail_next[k] = list_tail[k];
      if (!list_live[k]) begin
        list_known_next[k] = 1'b1;
        if (list_bypass[k]) begin
          list_filled_next[k] = second_valid[k];
          list_head_next[k] = second_queue[k];
          list_tail_next[k] = second_queue[k];
        end else begin
          list_filled_next[k] = first_valid[k];
          list_head_next[k] = first_queue[k];
          list_tail_next[k] = second_valid[k] ? second_queue[k] : first_queue[k];
        end
      end else begin
        if (list_moving[k])
          list_known_next[k] = 1'b0;
        else if (chase_hit[k]) begin
          list_known_next[k] = 1'b1;
          list_head_next[k] = resolved[k];
        end
        if (first_valid[k])
          list_tail_next[k] = second_valid[k] ? second_queue[k] : first_queue[k];
      end
    end
  end

  // new links from a live tail to the first activation and from the first to the second
  logic [3:0]   new_link;
  queue_t [3:0] new_from;
  queue_t [3:0] new_to;
  logic [2:0]   new_count;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      new_link[2 * k] = list_live[k] & first_valid[k];
      new_from[2 * k] = list_tail[k];
      new_to[2 * k] = first_queue[k];
      new_link[2 * k + 1] = second_valid[k] & !list_bypass[k];
      new_from[2 * k + 1] = first_queue[k];
      new_to[2 * k + 1] = second_queue[k];
    end
    new_count = 3'(new_link[0]) + 3'(new_link[1]) + 3'(new_link[2]) + 3'(new_link[3]);
  end

  // free link entries, lowest first, filled in the order of the new links
  link_index_t [2:0] free_entry;
  logic [2:0]        free_found;
  logic [2:0]        source_valid;
  queue_t [2:0]      source_from;
  queue_t [2:0]      source_to;
  logic [LINK_ENTRIES-1:0] allocate;

  always_comb begin
    logic [LINK_ENTRIES-1:0] unused;
    logic [1:0] rank;
    unused = ~link_valid;
    for (int n = 0; n < 3; n++) begin
      free_entry[n] = '0;
      free_found[n] = 1'b0;
      for (int e = LINK_ENTRIES - 1; e >= 0; e--) begin
        if (unused[e]) begin
          free_entry[n] = link_index_t'(e);
          free_found[n] = 1'b1;
        end
      end
      if (free_found[n])
        unused[free_entry[n]] = 1'b0;
    end
    source_valid = '0;
    source_from = '0;
    source_to = '0;
    rank = '0;
    for (int c = 0; c < 4; c++) begin
      if (new_link[c] & (rank != 2'd3)) begin
        source_valid[rank] = 1'b1;
        source_from[rank] = new_from[c];
        source_to[rank] = new_to[c];
        rank = rank + 1'b1;
      end
    end
    allocate = '0;
    for (int n = 0; n < 3; n++)
      if (source_valid[n])
        allocate[free_entry[n]] = 1'b1;
  end

  // a link still in the buffer overrides the context word of the queue just taken
  logic [1:0]              lookup_hit;
  queue_t [1:0]            lookup_to;
  logic [LINK_ENTRIES-1:0] consume;
  logic [1:0][LINK_ENTRIES-1:0] match;

  always_comb begin
    consume = '0;
    for (int k = 0; k < 2; k++) begin
      lookup_to[k] = '0;
      for (int e = 0; e < LINK_ENTRIES; e++) begin
        match[k][e] = list_lookup[k] & link_valid[e] & (link_from[e] == list_from[k]);
        lookup_to[k] = lookup_to[k] | (match[k][e] ? link_to[e] : '0);
      end
      lookup_hit[k] = |match[k];
      consume = consume | match[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      list_filled <= '0;
      list_known <= '1;
      list_lookup <= '0;
      list_override <= '0;
      append_turn <= 1'b0;
      take_turn <= 1'b0;
    end else begin
      list_filled <= list_filled_next;
      list_known <= list_known_next;
      list_lookup <= list_moving;
      for (int k = 0; k < 2; k++) begin
        if (list_moving[k])
          list_override[k] <= 1'b0;
        else if (list_lookup[k])
          list_override[k] <= lookup_hit[k];
      end
      append_turn <= append_turn ^ activate_count[0];
      if (take)
        take_turn <= !take_turn;
    end
  end

  always_ff @(posedge core_clk) begin
    list_head <= list_head_next;
    list_tail <= list_tail_next;
    for (int k = 0; k < 2; k++) begin
      if (list_moving[k]) begin
        list_from[k] <= take_queue;
        list_chase_slot[k] <= free_slot;
      end
      if (list_lookup[k])
        list_override_to[k] <= lookup_to[k];
    end
  end

  // link buffer and the one link on its way to a bank
  logic                    link_done;
  logic                    link_cancel;
  logic [LINK_ENTRIES-1:0] link_candidate;
  logic                    link_load;
  link_index_t             link_pick;
  logic [LINK_ENTRIES-1:0] link_retire;

  // a link taken by a lookup leaves the send register in the next cycle. One that still
  // reaches its bank lands long before its queue can be appended again.
  logic sending_live;
  logic sending_consumed;

  always_comb begin
    sending_live = 1'b0;
    sending_consumed = 1'b0;
    for (int e = 0; e < LINK_ENTRIES; e++) begin
      if (link_entry == link_index_t'(e)) begin
        sending_live = link_valid[e];
        sending_consumed = consume[e];
      end
    end
    link_done = link_sending & link_ack;
    link_cancel = link_sending & !sending_live & !link_ack;
    link_candidate = link_valid;
    if (link_sending)
      link_candidate[link_entry] = 1'b0;
    link_pick = '0;
    for (int e = LINK_ENTRIES - 1; e >= 0; e--)
      if (link_candidate[e])
        link_pick = link_index_t'(e);
    link_load = (!link_sending | link_done | link_cancel) & (|link_candidate);
    link_retire = consume;
    if (link_done)
      link_retire[link_entry] = 1'b1;
  end

  always_comb begin
    link_op.valid = link_sending;
    link_op.urgent = 1'b0;
    link_op.kind = CTX_LINK;
    link_op.queue = link_send_from;
    link_op.arg = {7'b0, link_send_to};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_valid <= '0;
      link_sending <= 1'b0;
    end else begin
      link_valid <= (link_valid & ~link_retire) | allocate;
      if (link_load)
        link_sending <= 1'b1;
      else if (link_done | link_cancel)
        link_sending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 3; n++) begin
      if (source_valid[n]) begin
        link_from[free_entry[n]] <= source_from[n];
        link_to[free_entry[n]] <= source_to[n];
      end
    end
    if (link_load) begin
      link_entry <= link_pick;
      link_send_from <= link_from[link_pick];
      link_send_to <= link_to[link_pick];
    end
  end

  // an accepted completion or credit return holds a reservation until its activation is placed.
  // Reservations are counted a cycle late, which the margin of the room flag covers.
  logic [1:0] reserve_seen;
  logic       link_landed;
  logic [5:0] held_next;
  logic [5:0] link_count_next;

  assign link_landed = link_done & sending_live & !sending_consumed;

  always_comb begin
    held_next = held + 6'(reserve_seen[0]) + 6'(reserve_seen[1])
              - 6'(release_valid[0]) - 6'(release_valid[1]);
    link_count_next = link_count + 6'(new_count) - 6'(lookup_hit[0]) - 6'(lookup_hit[1])
                    - 6'(link_landed);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserve_seen <= '0;
      held <= '0;
      link_count <= '0;
      room <= 1'b1;
    end else begin
      reserve_seen <= reserve;
      held <= held_next;
      link_count <= link_count_next;
      room <= (held_next + link_count_next) <= 6'(LINK_ENTRIES - LINK_MARGIN);
    end
  end

  // invariants
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (held + link_count <= 6'(LINK_ENTRIES))
        else $error("link buffer overcommitted");
      assert ((new_count <= 3'd3) & ((new_count == '0) | free_found[2'(new_count - 1'b1)]))
        else $error("link buffer overflow");
      assert ($onehot0(match[0]) & $onehot0(match[1]))
        else $error("two links from one queue");
      assert ($onehot0(visit_match) & (!visit_end | (|visit_match)))
        else $error("visit end without its visit");
      assert (!settled_valid | (grant_result.valid & (grant_result.slot == settled_slot)))
        else $error("scheduler read without its result");
      assert (6'($countones(link_valid)) == link_count)
        else $error("link count out of step");
    end
  end

`ifndef SYNTHESIS
  // These checks stay out of synthesis, which would keep their history register.
  // A queue must not be activated while a link from it can still land, because the
  // link would overwrite the next field that the activation cleared. A chase must
  // see every link from its queue, in the link buffer or in the context word.
  logic [2:0]   activated;
  queue_t [2:0] activated_queue;
  logic [2:0]   activated_link;
  logic [1:0]   chase_open;
  logic [1:0]   chase_link_waits;
  logic [1:0]   chase_link_new;
  logic         landed_last;
  queue_t       landed_from;

  assign activated = {advance_result.valid & advance_result.activate,
                      credit_result.valid & credit_result.activate,
                      append_result.valid & append_result.activate};
  assign activated_queue = {advance_result.queue, credit_result.queue, append_result.queue};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      activated_link[j] = (link_sending & (sending_live | link_ack) & (link_send_from == activated_queue[j]))
                        | (landed_last & (landed_from == activated_queue[j]));
      for (int e = 0; e < LINK_ENTRIES; e++)
        activated_link[j] = activated_link[j] | (link_valid[e] & (link_from[e] == activated_queue[j]));
    end
    for (int k = 0; k < 2; k++) begin
      chase_open[k] = list_live[k] & !list_known[k];
      chase_link_waits[k] = 1'b0;
      chase_link_new[k] = 1'b0;
      for (int e = 0; e < LINK_ENTRIES; e++)
        chase_link_waits[k] = chase_link_waits[k] | (link_valid[e] & (link_from[e] == list_from[k]));
      for (int c = 0; c < 4; c++)
        chase_link_new[k] = chase_link_new[k] | (new_link[c] & (new_from[c] == list_from[k]));
    end
  end

  // a link taken in one cycle runs through its loop after an operation taken the cycle before
  always_ff @(posedge core_clk) begin
    landed_last <= core_rst_n & link_done;
    landed_from <= link_send_from;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(|(activated & activated_link)))
        else $error("queue activated while a link from it can still land");
      assert (!(|(chase_open & chase_link_new)))
        else $error("link written from a queue whose chase is open");
      assert (!(|(chase_hit & ~list_override & chase_link_waits)))
        else $error("chase took a next field while a link from its queue waits");
    end
  end
`endif

endmodule
