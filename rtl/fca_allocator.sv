// Epoch queue and grant of up to eight records a cycle.
// Every capture cycle pushes the mask of sites that wrote a record. The
// oldest epoch is granted first, in rotated order from a pointer, and the
// next epoch only once the oldest is finished, leaving out the sites just
// granted. The k-th grant of a cycle goes to bank (write_count + k) mod 8.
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
  output logic [BANKS-1:0][SITE_WIDTH-1:0]  bank_site_q,
  output logic [SEQ_WIDTH-1:0]              write_count
);

  localparam int INDEX_WIDTH = 6;
  localparam int RANK_WIDTH = 5;

  logic [EPOCHS-1:0][SITES-1:0]  queue_mask;
  logic [INDEX_WIDTH-1:0]        head;
  logic [INDEX_WIDTH-1:0]        queued;
  logic [SITE_WIDTH-1:0]         pointer;

  logic [INDEX_WIDTH-1:0]        next_index;
  logic [INDEX_WIDTH-1:0]        tail_index;
  logic [SITES-1:0]              oldest;
  logic [SITES-1:0]              next;
  logic [SEQ_WIDTH-1:0]          ring_used;
  logic [SEQ_WIDTH-1:0]          free_slots;
  logic                          cap_seven;
  logic [3:0]                    budget;

  logic [SITES-1:0]              oldest_rotated;
  logic [SITES-1:0]              next_rotated;
  logic [SITES-1:0][RANK_WIDTH-1:0] oldest_prefix;
  logic [SITES-1:0][RANK_WIDTH-1:0] next_prefix;
  logic [RANK_WIDTH-1:0]         oldest_total;
  logic [SITES-1:0]              first_rotated;
  logic [SITES-1:0]              second_rotated;
  logic [SITES-1:0][2:0]         target_bank;
  logic [SITES-1:0]              grant_first;
  logic [SITES-1:0]              grant_second;
  logic [SITES-1:0]              grant;
  logic [BANKS-1:0]              bank_valid;
  logic [BANKS-1:0][SITE_WIDTH-1:0] bank_site;
  logic [3:0]                    grant_total;
  logic [SITE_WIDTH-1:0]         last_first;
  logic [SITES-1:0]              oldest_left;
  logic [SITES-1:0]              next_left;
  logic                          oldest_done;
  logic                          next_done;
  logic [1:0]                    pops;
  logic                          pushing;

  // queue positions, wrapping at EPOCHS
  function automatic logic [INDEX_WIDTH-1:0] wrap(input logic [INDEX_WIDTH:0] index);
    if (index >= (INDEX_WIDTH+1)'(EPOCHS)) begin
      return INDEX_WIDTH'(index - (INDEX_WIDTH+1)'(EPOCHS));
    end
    return index[INDEX_WIDTH-1:0];
  endfunction

  // inclusive prefix counts in four adder levels
  function automatic logic [SITES-1:0][RANK_WIDTH-1:0] prefix_count(input logic [SITES-1:0] bits);
    logic [SITES-1:0][RANK_WIDTH-1:0] level;
    level = '0;
    for (int i = 0; i < SITES; i++) begin
      level[i] = RANK_WIDTH'(bits[i]);
    end
    for (int span = 1; span < SITES; span = span * 2) begin
      for (int i = SITES - 1; i >= span; i--) begin
        level[i] = level[i] + level[i - span];
      end
    end
    return level;
  endfunction

  assign next_index = wrap({1'b0, head} + 7'd1);
  assign tail_index = wrap({1'b0, head} + {1'b0, queued});
  assign oldest = (queued != '0) ? queue_mask[head] : '0;
  assign next = (queued > INDEX_WIDTH'(1)) ? queue_mask[next_index] : '0;
  assign pushing = |push;

  // budget: eight, free slots, cap
  assign ring_used = write_count - drain_count;
  assign free_slots = SEQ_WIDTH'(RING_SLOTS) - ring_used;
  assign cap_seven = (drain_level < LEVEL_WIDTH'(DRAIN_LOW_MARK)) && !(|at_risk);

  always_comb begin
    budget = cap_seven ? 4'd7 : 4'd8;
    if (free_slots < SEQ_WIDTH'(budget)) begin
      budget = free_slots[3:0];
    end
  end

  // rotate so that the pointer site comes first
  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      oldest_rotated[i] = oldest[SITE_WIDTH'(pointer + SITE_WIDTH'(i))];
      next_rotated[i] = next[SITE_WIDTH'(pointer + SITE_WIDTH'(i))] && !oldest[SITE_WIDTH'(pointer + SITE_WIDTH'(i))];
    end
  end

  assign oldest_prefix = prefix_count(oldest_rotated);
  assign next_prefix = prefix_count(next_rotated);
  assign oldest_total = oldest_prefix[SITES-1];

  // grants and their banks
  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      first_rotated[i] = oldest_rotated[i] && (oldest_prefix[i] <= RANK_WIDTH'(budget));
      second_rotated[i] = next_rotated[i] && (oldest_total + next_prefix[i] <= RANK_WIDTH'(budget));
      if (oldest_rotated[i]) begin
        target_bank[i] = write_count[2:0] + 3'(oldest_prefix[i] - RANK_WIDTH'(1));
      end else begin
        target_bank[i] = write_count[2:0] + 3'(oldest_total + next_prefix[i] - RANK_WIDTH'(1));
      end
    end
  end

  always_comb begin
    bank_valid = '0;
    bank_site = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SITES; i++) begin
        if ((first_rotated[i] || second_rotated[i]) && target_bank[i] == 3'(b)) begin
          bank_valid[b] = 1'b1;
          bank_site[b] = bank_site[b] | SITE_WIDTH'(pointer + SITE_WIDTH'(i));
        end
      end
    end
  end

  always_comb begin
    grant_first = '0;
    grant_second = '0;
    for (int i = 0; i < SITES; i++) begin
      grant_first[SITE_WIDTH'(pointer + SITE_WIDTH'(i))] = first_rotated[i];
      grant_second[SITE_WIDTH'(pointer + SITE_WIDTH'(i))] = second_rotated[i];
    end
  end

  assign grant = grant_first | grant_second;

  always_comb begin
    if (oldest_total >= RANK_WIDTH'(budget)) begin
      grant_total = budget;
    end else if (oldest_total + next_prefix[SITES-1] >= RANK_WIDTH'(budget)) begin
      grant_total = budget;
    end else begin
      grant_total = 4'(oldest_total + next_prefix[SITES-1]);
    end
  end

  // pointer moves past the last site granted from the oldest epoch
  always_comb begin
    last_first = '0;
    for (int i = 0; i < SITES; i++) begin
      if (first_rotated[i]) begin
        last_first = SITE_WIDTH'(i);
      end
    end
  end

  // epochs left after this cycle
  assign oldest_left = oldest & ~grant_first;
  assign next_left = next & ~grant_second;
  assign oldest_done = (queued != '0) && (oldest_left == '0);
  assign next_done = oldest_done && (queued > INDEX_WIDTH'(1)) && (next_left == '0);
  assign pops = {1'b0, oldest_done} + {1'b0, next_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      queued <= '0;
      pointer <= '0;
      grant_q <= '0;
      bank_valid_q <= '0;
      bank_site_q <= '0;
      write_count <= '0;
    end else begin
      head <= wrap({1'b0, head} + 7'(pops));
      queued <= queued - INDEX_WIDTH'(pops) + INDEX_WIDTH'(pushing);
      if (|first_rotated) begin
        pointer <= pointer + last_first + SITE_WIDTH'(1);
      end
      grant_q <= grant;
      bank_valid_q <= bank_valid;
      bank_site_q <= bank_site;
      write_count <= write_count + SEQ_WIDTH'(grant_total);
    end
  end

  // queue entries have no reset, since queued marks the live ones
  always_ff @(posedge clk) begin
    if (queued != '0) begin
      queue_mask[head] <= oldest_left;
    end
    if (queued > INDEX_WIDTH'(1)) begin
      queue_mask[next_index] <= next_left;
    end
    if (pushing) begin
      queue_mask[tail_index] <= push;
    end
  end

  // the ingress FIFOs hold at most EPOCHS ungranted records
  assert property (@(posedge clk) !pushing || queued - INDEX_WIDTH'(pops) < INDEX_WIDTH'(EPOCHS));

endmodule
