module cqs_free_map
  import cqs_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         take,
  output index_t       pool_first,
  output index_t       pool_second,
  output logic         pool_after_take,
  output logic         pool_after_idle,

  input  logic [2:0]   free_valid,
  input  index_t [2:0] free_index
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = ENTRIES / GROUPS;
  localparam int POOL = 4;

  logic [ENTRIES-1:0]     free_bits;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][5:0] group_first;
  logic [GROUPS-1:0]      group_recent;
  index_t [POOL-1:0]      pool;
  logic [2:0]             pool_count;

  // search each group in one cycle, pick from the registered result in the next
  logic [GROUPS-1:0]      search_any;
  logic [GROUPS-1:0][5:0] search_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      search_any[g] = |free_bits[g * GROUP_SIZE +: GROUP_SIZE];
      search_first[g] = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--)
        if (free_bits[g * GROUP_SIZE + i])
          search_first[g] = 6'(i);
    end
  end

  // a group picked in the last cycle has a stale result, so it waits a cycle
  logic [GROUPS-1:0] eligible;
  logic [GROUPS-1:0] rest;
  logic [2:0]        pick_group [2];
  logic [1:0]        pick_valid;
  index_t [1:0]      pick_index;
  logic [GROUPS-1:0] picked;
  logic [2:0]        pick_room;

  always_comb begin
    eligible = group_any & ~group_recent;
    pick_room = 3'(POOL) - pool_count;
    pick_group[0] = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (eligible[g])
        pick_group[0] = 3'(g);
    rest = eligible;
    rest[pick_group[0]] = 1'b0;
    pick_group[1] = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (rest[g])
        pick_group[1] = 3'(g);
    pick_valid[0] = (|eligible) & (pick_room != '0);
    pick_valid[1] = (|rest) & (pick_room > 3'd1);
    picked = '0;
    for (int p = 0; p < 2; p++) begin
      pick_index[p] = {pick_group[p], group_first[pick_group[p]]};
      if (pick_valid[p])
        picked[pick_group[p]] = 1'b1;
    end
  end

  logic [ENTRIES-1:0] clear_bits;
  logic [ENTRIES-1:0] set_bits;

  always_comb begin
    clear_bits = '0;
    set_bits = '0;
    for (int p = 0; p < 2; p++)
      if (pick_valid[p])
        clear_bits[pick_index[p]] = 1'b1;
    for (int f = 0; f < 3; f++)
      if (free_valid[f])
        set_bits[free_index[f]] = 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_bits <= '1;
      group_any <= '0;
      group_recent <= '0;
    end else begin
      free_bits <= (free_bits & ~clear_bits) | set_bits;
      group_any <= search_any;
      group_recent <= picked;
    end
  end

  always_ff @(posedge core_clk) begin
    group_first <= search_first;
  end

  // pool of ready indices in a ring, so a take moves only the read pointer
  logic [1:0] pool_read;
  logic [2:0] pick_count;

  assign pick_count = 3'(pick_valid[0]) + 3'(pick_valid[1]);
  assign pool_first = pool[pool_read];
  assign pool_second = pool[pool_read + 2'd1];
  assign pool_after_take = pool_count + pick_count >= 3'd4;
  assign pool_after_idle = pool_count + pick_count >= 3'd2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pool_read <= '0;
      pool_count <= '0;
    end else begin
      if (take)
        pool_read <= pool_read + 2'd2;
      pool_count <= pool_count + pick_count - (take ? 3'd2 : 3'd0);
    end
  end

  // picks go after the last entry, which a take in the same cycle does not move
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++)
      if (pick_valid[p])
        pool[pool_read + pool_count[1:0] + 2'(p)] <= pick_index[p];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(take & (pool_count < 3'd2)))
        else $error("completion taken with fewer than two free entries");
      for (int f = 0; f < 3; f++)
        if (free_valid[f])
          assert (!free_bits[free_index[f]])
            else $error("response entry freed twice");
    end
  end

endmodule
