module imola_cqs #(
  parameter int CTX_BANKS = 8,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   tick_1us,
  input  logic                   cpl_valid,
  output logic                   cpl_ready,
  input  logic [159:0]           cpl_data,
  input  logic                   sqh_valid,
  output logic                   sqh_ready,
  input  logic [31:0]            sqh_data,
  output logic                   dsc_valid,
  input  logic                   dsc_ready,
  output logic [191:0]           dsc_data,
  input  logic                   crd_valid,
  output logic                   crd_ready,
  input  logic [31:0]            crd_data,
  input  logic                   ahb_hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import cqs_pkg::*;

  // chains are stitched in the layout
  assign scan_out = '0;

  // initialization and registers
  logic        init_active;
  logic [7:0]  init_row;
  logic        core_ready;
  logic        core_ready_next;
  logic [7:0]  cnt_thresh;
  logic [7:0]  age_thresh;
  logic        crd_ovf_inc;
  logic        cnt_ovf_inc;
  logic        cpl_drop_inc;
  logic        sqh_drop_inc;
  logic        crd_drop_inc;
  logic        qnt_req;
  logic        qnt_write;
  queue_t      qnt_queue;
  logic [7:0]  qnt_wdata;
  logic        qnt_done;
  logic [7:0]  qnt_rdata;

  // tick
  logic [9:0]  tick_count;
  logic        scrub_valid;

  // free entries
  logic        take;
  index_t      pool_first;
  index_t      pool_second;
  logic        pool_after_take;
  logic        pool_after_idle;
  logic        free_valid;
  index_t      free_index;

  // response buffer
  logic        write_valid;
  index_t      write_index;
  entry_t      write_entry;
  logic        read_valid;
  index_t      read_index;
  entry_t      read_entry;

  // requests to the banks
  logic        room;
  logic [1:0]  reserve;
  logic        sched_read_valid;
  queue_t      sched_read_queue;
  slot_t       sched_read_slot;
  ctx_op_t     advance_op;
  logic        advance_ack;
  ctx_op_t     link_op;
  logic        link_ack;
  ctx_op_t     append_op;
  logic        append_ack;
  ctx_op_t     credit_op;
  logic        credit_ack;
  sts_op_t     sq_head_op;
  logic        sq_head_ack;
  sts_op_t     capsule_op;
  logic        capsule_ack;

  // results
  logic        chase_valid;
  queue_t      chase_next;
  ctx_result_t grant_result;
  ctx_result_t append_result;
  ctx_result_t credit_result;
  ctx_result_t advance_result;
  sts_result_t capsule_result;
  sts_result_t sq_head_result;

  // bank side
  logic [CTX_BANKS-1:0]        bank_grant_request;
  ctx_op_t [CTX_BANKS-1:0]     bank_ctx_op;
  logic [CTX_BANKS-1:0]        bank_ctx_ack;
  logic [CTX_BANKS-1:0]        bank_chase_valid;
  queue_t [CTX_BANKS-1:0]      bank_chase_next;
  ctx_result_t [CTX_BANKS-1:0] bank_ctx_result;
  grant_t [CTX_BANKS-1:0]      bank_grant;
  logic [CTX_BANKS-1:0]        bank_grant_take;
  logic [CTX_BANKS-1:0]        bank_grant_busy;
  sts_op_t [CTX_BANKS-1:0]     bank_sts_op;
  logic [CTX_BANKS-1:0]        bank_sts_ack;
  sts_result_t [CTX_BANKS-1:0] bank_sts_result;

  always_comb begin
    for (int b = 0; b < CTX_BANKS; b++)
      bank_grant_busy[b] = bank_grant[b].valid;
  end

  cqs_ahb_regs u_regs (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .cnt_thresh    (cnt_thresh),
    .age_thresh    (age_thresh),
    .crd_ovf_inc   (crd_ovf_inc),
    .cnt_ovf_inc   (cnt_ovf_inc),
    .cpl_drop_inc  (cpl_drop_inc),
    .sqh_drop_inc  (sqh_drop_inc),
    .crd_drop_inc  (crd_drop_inc),
    .qnt_req       (qnt_req),
    .qnt_write     (qnt_write),
    .qnt_queue     (qnt_queue),
    .qnt_wdata     (qnt_wdata),
    .qnt_done      (qnt_done),
    .qnt_rdata     (qnt_rdata)
  );

  cqs_age_timer u_age_timer (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tick_1us    (tick_1us),
    .tick_count  (tick_count),
    .scrub_valid (scrub_valid)
  );

  cqs_free_map u_free_map (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .take            (take),
    .pool_first      (pool_first),
    .pool_second     (pool_second),
    .pool_after_take (pool_after_take),
    .pool_after_idle (pool_after_idle),
    .free_valid      ({advance_result.valid & advance_result.third_valid,
                       advance_result.valid,
                       free_valid}),
    .free_index      ({advance_result.third_index,
                       advance_result.first_index,
                       free_index})
  );

  cqs_ingress u_ingress (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .core_ready_next (core_ready_next),
    .room            (room),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .cpl_drop_inc    (cpl_drop_inc),
    .pool_first      (pool_first),
    .pool_second     (pool_second),
    .pool_after_take (pool_after_take),
    .pool_after_idle (pool_after_idle),
    .take            (take),
    .reserve         (reserve[0]),
    .append_op       (append_op),
    .append_ack      (append_ack),
    .append_result   (append_result),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .write_valid     (write_valid),
    .write_index     (write_index),
    .write_entry     (write_entry)
  );

  cqs_event_in u_event_in (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_ready_next (core_ready_next),
    .room            (room),
    .crd_valid       (crd_valid),
    .crd_ready       (crd_ready),
    .crd_data        (crd_data),
    .sqh_valid       (sqh_valid),
    .sqh_ready       (sqh_ready),
    .sqh_data        (sqh_data),
    .crd_drop_inc    (crd_drop_inc),
    .sqh_drop_inc    (sqh_drop_inc),
    .reserve         (reserve[1]),
    .credit_op       (credit_op),
    .credit_ack      (credit_ack),
    .sq_head_op      (sq_head_op),
    .sq_head_ack     (sq_head_ack)
  );

  cqs_rsp_buffer u_rsp_buffer (
    .core_clk    (core_clk),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_entry (write_entry),
    .read_valid  (read_valid),
    .read_index  (read_index),
    .read_entry  (read_entry)
  );

  cqs_bank_xbar #(
    .CTX_BANKS (CTX_BANKS)
  ) u_xbar (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .init_active        (init_active),
    .init_row           (init_row),
    .core_ready         (core_ready),
    .core_ready_next    (core_ready_next),
    .read_valid         (sched_read_valid),
    .read_queue         (sched_read_queue),
    .advance_op         (advance_op),
    .advance_ack        (advance_ack),
    .link_op            (link_op),
    .link_ack           (link_ack),
    .append_op          (append_op),
    .append_ack         (append_ack),
    .credit_op          (credit_op),
    .credit_ack         (credit_ack),
    .sq_head_op         (sq_head_op),
    .sq_head_ack        (sq_head_ack),
    .capsule_op         (capsule_op),
    .capsule_ack        (capsule_ack),
    .qnt_req            (qnt_req),
    .qnt_write          (qnt_write),
    .qnt_queue          (qnt_queue),
    .qnt_wdata          (qnt_wdata),
    .qnt_done           (qnt_done),
    .qnt_rdata          (qnt_rdata),
    .bank_grant_request (bank_grant_request),
    .bank_ctx_op        (bank_ctx_op),
    .bank_ctx_ack       (bank_ctx_ack),
    .bank_chase_valid   (bank_chase_valid),
    .bank_chase_next    (bank_chase_next),
    .bank_ctx_result    (bank_ctx_result),
    .bank_sts_op        (bank_sts_op),
    .bank_sts_ack       (bank_sts_ack),
    .bank_sts_result    (bank_sts_result),
    .chase_valid        (chase_valid),
    .chase_next         (chase_next),
    .grant_result       (grant_result),
    .append_result      (append_result),
    .credit_result      (credit_result),
    .advance_result     (advance_result),
    .capsule_result     (capsule_result),
    .sq_head_result     (sq_head_result),
    .crd_ovf_inc        (crd_ovf_inc),
    .cnt_ovf_inc        (cnt_ovf_inc)
  );

  cqs_ctx_bank #(
    .CTX_BANKS (CTX_BANKS)
  ) u_bank [CTX_BANKS-1:0] (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .init_active   (init_active),
    .init_row      (init_row),
    .grant_request (bank_grant_request),
    .grant_queue   (sched_read_queue),
    .grant_slot    (sched_read_slot),
    .ctx_op        (bank_ctx_op),
    .ctx_ack       (bank_ctx_ack),
    .chase_valid   (bank_chase_valid),
    .chase_next    (bank_chase_next),
    .ctx_result    (bank_ctx_result),
    .grant         (bank_grant),
    .grant_take    (bank_grant_take),
    .sts_op        (bank_sts_op),
    .sts_ack       (bank_sts_ack),
    .sts_result    (bank_sts_result),
    .tick_count    (tick_count),
    .scrub_valid   (scrub_valid),
    .cnt_thresh    (cnt_thresh),
    .age_thresh    (age_thresh)
  );

  cqs_drr_sched #(
    .CTX_BANKS (CTX_BANKS)
  ) u_sched (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .append_result  (append_result),
    .credit_result  (credit_result),
    .advance_result (advance_result),
    .grant_result   (grant_result),
    .reserve        (reserve),
    .room           (room),
    .read_valid     (sched_read_valid),
    .read_queue     (sched_read_queue),
    .read_slot      (sched_read_slot),
    .chase_valid    (chase_valid),
    .chase_next     (chase_next),
    .grant_busy     (bank_grant_busy),
    .link_op        (link_op),
    .link_ack       (link_ack)
  );

  cqs_capsule #(
    .CTX_BANKS (CTX_BANKS)
  ) u_capsule (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .grant          (bank_grant),
    .grant_take     (bank_grant_take),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_entry     (read_entry),
    .advance_op     (advance_op),
    .advance_ack    (advance_ack),
    .capsule_op     (capsule_op),
    .capsule_ack    (capsule_ack),
    .capsule_result (capsule_result),
    .sq_head_result (sq_head_result),
    .dsc_valid      (dsc_valid),
    .dsc_ready      (dsc_ready),
    .dsc_data       (dsc_data)
  );

endmodule
