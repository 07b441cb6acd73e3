// Epoch queue and grant of up to eight records a cycle.
// The two oldest epochs sit in their own registers with the rest of the
// queue as a FIFO behind them. Their sites are laid out in grant order (oldest
// from the pointer, oldest below it, next from the pointer, next below it),
// and saturating counts over that list in thermometer code give each site its
// rank. The k-th grant of a cycle goes to bank (write_count + k) mod 8; the
// allocator registers each rank's site one-hot with the write count's low
// bits, and the crossbar turns ranks into banks in the next cycle.
module fca_allocator
  import fca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SITES-1:0]                  push,
  input  logic [SITES-1:0]                  at_risk,
  input  logic [SEQ_WIDTH-1:0]              drain_count,
  input  logic [LEVEL_WIDTH-1:0]            drain_level,
  output logic [SITES-1:0]                  grant_q,
  output logic [BANKS-1:0]                  bank_valid_q,
  output logic [BANKS-1:0][SITES-1:0]       rank_site_q,
  output logic [2:0]                        grant_base_q,
  output logic [SEQ_WIDTH-1:0]              write_count
);

  localparam int BACKLOG = EPOCHS - 2;
  localparam int INDEX_WIDTH = width_of(BACKLOG - 1);
  localparam int QUEUE_WIDTH = width_of(EPOCHS);
  localparam int SPAN = 4 * SITES;
  localparam int GROUP = 4;
  localparam int GROUPS = SPAN / GROUP;
  localparam int LEVELS = width_of(GROUPS - 1);
  localparam int TALLY = BANKS + 1;

  // bit k of a tally is set when the count is above k
  typedef logic [TALLY-1:0] tally_t;

  logic [SITES-1:0]              oldest_mask;
  logic [SITES-1:0]              next_mask;
  logic [SITES-1:0]              pointer_mask;
  logic [QUEUE_WIDTH-1:0]        queued;
  logic [BACKLOG-1:0][SITES-1:0] backlog;
  logic [INDEX_WIDTH-1:0]        backlog_head;
  logic [INDEX_WIDTH-1:0]        backlog_tail;

  logic [SEQ_WIDTH-1:0]          free_now;
  logic [2*TALLY-1:0]            free_above;
  tally_t                        free_q;
  logic                          cap_seven;
  tally_t                        budget;

  logic [SITES-1:0]              next_open;
  logic [SPAN-1:0]               listed;
  tally_t [LEVELS:0][GROUPS-1:0] stage;
  tally_t [GROUPS-1:0]           running_total;
  tally_t                        oldest_total;
  tally_t                        list_total;
  tally_t                        oldest_granted;

  logic [SPAN-1:0]               granted;
  logic [2*SITES-1:0]            last_granted;
  logic [SITES-1:0]              grant_oldest;
  logic [SITES-1:0]              grant_next;
  logic [SITES-1:0]              last_oldest;
  logic [SITES-1:0]              after_last;
  logic [BANKS-1:0][SPAN-1:0]    rank_at;
  logic [BANKS-1:0][SITES-1:0]  rank_site;
  logic [BANKS-1:0]              rank_valid;
  logic [BANKS-1:0]              bank_valid;
  tally_t                        grant_count;
  logic [3:0]                    grant_total;
  logic [3:0]                    write_low;
  logic [SEQ_WIDTH-4:0]          write_high;

  logic                          oldest_done;
  logic                          next_done;
  logic [1:0]                    pops;
  logic                          pushing;
  logic [SITES-1:0]              oldest_left;
  logic [SITES-1:0]              next_left;
  logic [SITES-1:0]              third;
  logic [SITES-1:0]              fourth;
  logic [QUEUE_WIDTH-1:0]        queued_in;
  logic [2:0][QUEUE_WIDTH-1:0]   queued_after;
  logic [2:0][INDEX_WIDTH-1:0]   head_after;
  logic [2:0]                    backlog_push;
  logic [1:0]                    backlog_pops;

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((value >> width) != 0) begin
      width++;
    end
    return width;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] wrap(input logic [INDEX_WIDTH:0] index);
    if (index >= (INDEX_WIDTH+1)'(BACKLOG)) begin
      return INDEX_WIDTH'(index - (INDEX_WIDTH+1)'(BACKLOG));
    end
    return index[INDEX_WIDTH-1:0];
  endfunction

  function automatic tally_t tally_sum(input tally_t a, input tally_t b);
    tally_t sum;
    sum = a | b;
    for (int k = 1; k < TALLY; k++) begin
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-1-i]);
      end
    end
    return sum;
  endfunction

  // what is left of a after taking b, not below zero
  function automatic tally_t tally_minus(input tally_t a, input tally_t b);
    tally_t rest;
    for (int r = 0; r < TALLY; r++) begin
      rest[r] = a[r] && !b[0];
      for (int m = 1; m + r < TALLY; m++) begin
        rest[r] = rest[r] | (b[m-1] && !(m < TALLY && b[m]) && a[m+r]);
      end
    end
    return rest;
  endfunction

  function automatic tally_t tally_pair(input logic [1:0] bits);
    return TALLY'({bits[1] & bits[0], bits[1] | bits[0]});
  endfunction

  function automatic tally_t tally_count(input logic [GROUP-1:0] bits);
    return tally_sum(tally_pair(bits[1:0]), tally_pair(bits[3:2]));
  endfunction

  function automatic tally_t tally_sites(input logic [SITES-1:0] bits);
    tally_t low;
    tally_t high;
    low = tally_sum(tally_count(bits[3:0]), tally_count(bits[7:4]));
    high = tally_sum(tally_count(bits[11:8]), tally_count(bits[15:12]));
    return tally_sum(low, high);
  endfunction

  // budget: eight, free slots, cap
  // The free-slot tally is registered, so the budget starts at a register.
  // Its next value compares this cycle's free slots with every possible
  // grant count ahead of the grants, and the grant count only selects. The
  // drain count reaches it a cycle later than before, which only ever holds
  // a grant back.
  assign free_now = drain_count - write_count + SEQ_WIDTH'(RING_SLOTS);

  always_comb begin
    for (int j = 0; j < 2 * TALLY; j++) begin
      free_above[j] = free_now > SEQ_WIDTH'(j);
    end
  end

  assign cap_seven = (drain_level < LEVEL_WIDTH'(DRAIN_LOW_MARK)) && !(|at_risk);

  always_comb begin
    budget = free_q;
    budget[BANKS-1] = free_q[BANKS-1] && !cap_seven;
    budget[BANKS] = 1'b0;
  end

  // totals straight from the epoch registers, ahead of the ranks
  assign oldest_total = tally_sites(oldest_mask);
  assign list_total = tally_sites(oldest_mask | next_mask);
  assign oldest_granted = budget & oldest_total;
  assign grant_count = budget & list_total;

  // grant order: oldest from the pointer, oldest below it, then the same for next
  assign next_open = next_mask & ~oldest_mask;
  assign listed = {next_open & ~pointer_mask, next_open & pointer_mask, oldest_mask & ~pointer_mask, oldest_mask & pointer_mask};

  // running totals over groups of four list positions
  for (genvar g = 0; g < GROUPS; g++) begin : g_total
    assign stage[0][g] = tally_count(listed[GROUP*g +: GROUP]);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar g = 0; g < GROUPS; g++) begin : g_sum
      if (g >= (1 << level)) begin : g_add
        assign stage[level+1][g] = tally_sum(stage[level][g], stage[level][g - (1 << level)]);
      end else begin : g_keep
        assign stage[level+1][g] = stage[level][g];
      end
    end
  end

  assign running_total = stage[LEVELS];

  // grants and ranks within each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    tally_t base;
    tally_t room;

    if (g == 0) begin : g_first
      assign base = '0;
    end else begin : g_later
      assign base = running_total[g-1];
    end

    // budget left for this group
    assign room = tally_minus(budget, base);

    for (genvar i = 0; i < GROUP; i++) begin : g_position
      localparam int J = GROUP * g + i;
      tally_t local_count;
      tally_t local_rank;
      tally_t ahead;

      // local_rank is one-hot, the count of earlier members of the group
      assign local_count = tally_count(listed[GROUP*g +: GROUP] & GROUP'((1 << i) - 1));
      assign local_rank = ~local_count & {local_count[TALLY-2:0], 1'b1};
      assign ahead = tally_sum(base, local_count);
      assign granted[J] = listed[J] && |(room & local_rank);

      // the last oldest grant, where the oldest grants left for this group match its rank
      if (g < GROUPS / 2) begin : g_oldest
        tally_t last_room;

        assign last_room = tally_minus(oldest_granted, base);
        assign last_granted[J] = listed[J] && |(last_room & ~(last_room >> 1) & local_rank);
      end

      assign rank_at[0][J] = listed[J] && !ahead[0];

      for (genvar k = 1; k < BANKS; k++) begin : g_rank
        assign rank_at[k][J] = listed[J] && ahead[k-1] && !ahead[k];
      end
    end
  end

  assign grant_oldest = granted[SITES-1:0] | granted[2*SITES-1:SITES];
  assign grant_next = granted[3*SITES-1:2*SITES] | granted[4*SITES-1:3*SITES];

  // site of each rank, one-hot
  for (genvar k = 0; k < BANKS; k++) begin : g_rank_site
    for (genvar s = 0; s < SITES; s++) begin : g_site
      assign rank_site[k][s] = rank_valid[k] && (rank_at[k][s] || rank_at[k][SITES+s] || rank_at[k][2*SITES+s] || rank_at[k][3*SITES+s]);
    end
  end

  assign rank_valid = grant_count[BANKS-1:0];

  always_comb begin
    bank_valid = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (3'(write_count[2:0] + 3'(k)) == 3'(b)) begin
          bank_valid[b] = rank_valid[k];
        end
      end
    end
  end

  // write count, with the carry into the upper bits selected late
  always_comb begin
    grant_total = '0;
    for (int k = 0; k < TALLY; k++) begin
      if (grant_count[k] && (k == TALLY - 1 || !grant_count[k+1])) begin
        grant_total = grant_total | 4'(k + 1);
      end
    end
  end

  assign write_low = {1'b0, write_count[2:0]} + grant_total;
  assign write_high = write_count[SEQ_WIDTH-1:3] + (SEQ_WIDTH-3)'(1);

  // pointer moves past the last site granted from the oldest epoch
  assign last_oldest = last_granted[SITES-1:0] | last_granted[2*SITES-1:SITES];

  always_comb begin
    for (int s = 0; s < SITES; s++) begin
      after_last[s] = last_oldest[SITES-1] | (|(last_oldest & ((SITES'(1) << s) - SITES'(1))));
    end
  end

  // epochs left after this cycle
  assign oldest_left = oldest_mask & ~grant_oldest;
  assign next_left = next_mask & ~grant_next;
  assign oldest_done = (queued != '0) && !(|(oldest_total & ~budget));
  assign next_done = oldest_done && (queued > QUEUE_WIDTH'(1)) && !(|(next_mask & oldest_mask)) && !(|(list_total & ~budget));
  assign pops = {1'b0, oldest_done} + {1'b0, next_done};
  assign pushing = |push;

  // refill from the backlog, or from this cycle's push while the backlog is short
  assign third = (queued > QUEUE_WIDTH'(2)) ? backlog[backlog_head] : push;
  assign fourth = (queued > QUEUE_WIDTH'(3)) ? backlog[head_after[1]] : ((queued == QUEUE_WIDTH'(3)) ? push : '0);

  // queue and backlog pointers for each number of pops
  assign queued_in = queued + QUEUE_WIDTH'(pushing);

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      queued_after[p] = queued_in - QUEUE_WIDTH'(p);
      head_after[p] = wrap({1'b0, backlog_head} + (INDEX_WIDTH+1)'(p));
      backlog_push[p] = pushing && (queued > QUEUE_WIDTH'(p + 1));
    end
    backlog_pops = '0;
    if (queued > QUEUE_WIDTH'(2)) begin
      backlog_pops = (pops == 2'd2 && queued > QUEUE_WIDTH'(3)) ? 2'd2 : {1'b0, pops != 2'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_mask <= '0;
      next_mask <= '0;
      pointer_mask <= '1;
      queued <= '0;
      backlog_head <= '0;
      backlog_tail <= '0;
      grant_q <= '0;
      bank_valid_q <= '0;
      rank_site_q <= '0;
      grant_base_q <= '0;
      write_count <= '0;
      free_q <= '1;
    end else begin
      case (pops)
        2'd0: begin
          oldest_mask <= oldest_left | ((queued == '0) ? push : '0);
          next_mask <= next_left | ((queued == QUEUE_WIDTH'(1)) ? push : '0);
        end
        2'd1: begin
          oldest_mask <= next_left | ((queued == QUEUE_WIDTH'(1)) ? push : '0);
          next_mask <= (queued > QUEUE_WIDTH'(1)) ? third : '0;
        end
        default: begin
          oldest_mask <= third;
          next_mask <= fourth;
        end
      endcase
      if (|oldest_granted) begin
        pointer_mask <= after_last;
      end
      queued <= queued_after[pops];
      backlog_head <= head_after[backlog_pops];
      if (backlog_push[pops]) begin
        backlog_tail <= wrap({1'b0, backlog_tail} + (INDEX_WIDTH+1)'(1));
      end
      grant_q <= grant_oldest | grant_next;
      bank_valid_q <= bank_valid;
      rank_site_q <= rank_site;
      grant_base_q <= write_count[2:0];
      write_count <= {write_low[3] ? write_high : write_count[SEQ_WIDTH-1:3], write_low[2:0]};
      for (int k = 0; k < TALLY; k++) begin
        free_q[k] <= free_above[k + int'(grant_total)];
      end
    end
  end

  // A push is written at the tail even when it goes straight to the epoch
  // registers. The slot is outside the backlog then, so nothing reads it.
  always_ff @(posedge clk) begin
    if (pushing) begin
      backlog[backlog_tail] <= push;
    end
  end

  // the ingress FIFOs hold at most EPOCHS ungranted records
  assert property (@(posedge clk) !pushing || queued_after[pops] <= QUEUE_WIDTH'(EPOCHS));

endmodule
