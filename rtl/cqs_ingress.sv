module cqs_ingress
  import cqs_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         core_ready_next,
  input  logic         room,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [159:0] cpl_data,
  output logic         cpl_drop_inc,

  input  index_t       pool_first,
  input  index_t       pool_second,
  input  logic         pool_after_take,
  input  logic         pool_after_idle,
  output logic         take,
  output logic         reserve,

  output ctx_op_t      append_op,
  input  logic         append_ack,
  input  ctx_result_t  append_result,

  output logic         free_valid,
  output index_t       free_index,
  output logic         write_valid,
  output index_t       write_index,
  output entry_t       write_entry
);

  localparam int DEPTH = 4;

  typedef logic [2:0] pointer_t;

  typedef struct packed {
    index_t      free_second;
    index_t      free_first;
    logic [31:0] queue_word;
    logic [31:0] dword3;
    logic [31:0] dword1;
    logic [31:0] dword0;
  } held_t;

  logic     ready;
  logic     accept;
  logic     reserved_set;
  logic     accept_good;
  pointer_t alloc_ptr;
  pointer_t issue_ptr;
  pointer_t write_ptr;
  pointer_t count_next;
  held_t    incoming;
  held_t [DEPTH-1:0] held;

  // reserved dword 2 drops the completion. Its two free entries wait in the spare pair for
  // the next completion, which keeps the data check off the pool and the load enables.
  logic   spare_valid;
  index_t spare_first;
  index_t spare_second;
  logic   spare_next;

  assign cpl_ready = core_rst_n & ready;
  assign accept = cpl_valid & cpl_ready;
  assign reserved_set = |cpl_data[95:64];
  assign accept_good = accept & !reserved_set;
  assign take = accept & !spare_valid;
  assign reserve = accept_good;
  assign spare_next = accept ? reserved_set : spare_valid;

  assign incoming = '{free_second: spare_valid ? spare_second : pool_second,
                      free_first:  spare_valid ? spare_first : pool_first,
                      queue_word:  cpl_data[159:128],
                      dword3:      cpl_data[127:96],
                      dword1:      cpl_data[63:32],
                      dword0:      cpl_data[31:0]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    logic  load;
    logic  gated_clk;
    held_t data;

    assign load = accept & (alloc_ptr[1:0] == i[1:0]);

    cqs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= incoming;
    end

    assign held[i] = data;
  end

  // append to the queue's bank
  held_t issue_entry;

  assign issue_entry = held[issue_ptr[1:0]];

  logic [2:0] append_waited;

  always_comb begin
    append_op.valid = issue_ptr != alloc_ptr;
    append_op.urgent = append_waited == 3'(URGENT_WAIT);
    append_op.kind = CTX_APPEND;
    append_op.queue = issue_entry.queue_word[10:0];
    append_op.arg = {issue_entry.free_second, issue_entry.free_first};
  end

  // entry write at the index the bank chose
  held_t write_held;

  assign write_held = held[write_ptr[1:0]];
  assign write_valid = append_result.valid;
  assign write_index = append_result.first_index;
  assign write_entry = '{spare:      '0,
                         next:       append_result.second_index,
                         queue_word: write_held.queue_word[31:11],
                         dword3:     write_held.dword3,
                         dword1:     write_held.dword1,
                         dword0:     write_held.dword0};
  assign free_valid = append_result.valid & append_result.third_valid;
  assign free_index = append_result.third_index;

  assign count_next = alloc_ptr - write_ptr + pointer_t'(accept_good) - pointer_t'(append_result.valid);

  always_ff @(posedge core_clk) begin
    if (!spare_valid) begin
      spare_first <= pool_first;
      spare_second <= pool_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      append_waited <= '0;
      spare_valid <= 1'b0;
      cpl_drop_inc <= 1'b0;
      alloc_ptr <= '0;
      issue_ptr <= '0;
      write_ptr <= '0;
    end else begin
      cpl_drop_inc <= accept & reserved_set;
      spare_valid <= spare_next;
      ready <= core_ready_next & room & (count_next < pointer_t'(DEPTH))
             & (spare_next | (take ? pool_after_take : pool_after_idle));
      if (accept_good)
        alloc_ptr <= alloc_ptr + 1'b1;
      if (append_ack)
        issue_ptr <= issue_ptr + 1'b1;
      if (!append_op.valid | append_ack)
        append_waited <= '0;
      else if (!append_op.urgent)
        append_waited <= append_waited + 1'b1;
      if (append_result.valid)
        write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(append_result.valid & (write_ptr == issue_ptr)))
        else $error("append result with no append outstanding");
    end
  end

endmodule
