// Fabric scheduler of hs_buffer.
// Every cycle it proposes one context queue to send from. Tier-1 queues
// compete on their head deadline through a seven-level tree with a register
// after every level, and a queue just taken competes at the root with its
// next cell until the tree catches up. Tier 2 is served by class and round
// robin when tier 1 is empty or its share is due. The take is registered with
// the proposal, from a check against the live queue flags and the read side's
// next state.
module hs_buffer_sched (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [127:0]         nonempty,
  input  logic [127:0]         single,
  input  logic [127:0]         double,
  input  logic [127:0]         tier2,
  input  logic [127:0][15:0]   head_deadline,
  input  logic [63:0]          right_first,
  input  logic [31:0]          held,
  input  logic [31:0]          held_next,
  input  logic [7:0]           share,

  input  logic                 link_valid,
  input  logic [6:0]           link_context,
  input  logic [15:0]          link_deadline,
  input  logic                 commit_valid,
  input  logic                 commit_tier1,

  input  logic                 take_ready_next,
  input  logic                 stopped,

  output logic                 accept,
  output logic [6:0]           decision_context
);

  // Local release stage
  // The buffer's own stage would otherwise drive about 1,960 reset flops, so
  // the scheduler's 585 release from a stage of their own. It releases one
  // edge after the rest of the buffer. Every queue is empty then, because the
  // free list is still being rebuilt, and with no queue the scheduler's state
  // does not leave its reset values, so the later release changes nothing.
  logic sched_rst;

  hs_reset_stage sched_reset (
    .clk       (clk),
    .async_rst (rst),
    .rst       (sched_rst)
  );

  logic decision_single;
  logic decision_tier2;

  // Takes that drop their queue
  // The queue still shows its old head until the commit reaches the flags,
  // five cycles after the take. For the take cycle and the four after it
  // the queue is kept off the leaves and out of the tier-2 choice. A tier-1
  // queue with more cells competes at the root meanwhile with its next cell.
  logic       take_drop;
  logic       recent_active;
  logic [6:0] recent_context;
  logic [1:0] recent_age;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst) begin
      recent_active <= 1'b0;
      recent_age    <= '0;
    end else if (take_drop) begin
      recent_active <= 1'b1;
      recent_age    <= '0;
    end else if (recent_active) begin
      recent_age    <= recent_age + 2'd1;
      recent_active <= recent_age != 2'd3;
    end

  always_ff @(posedge clk)
    if (take_drop)
      recent_context <= decision_context;

  // Drop flags per group of four queues
  // proposal_group is the destination of the proposal as a one-hot
  // register, and recent_group the same for the queue in the drop window.
  // Each tree input tests only its own bit and the two low context bits, so
  // the drop check needs no wide compare and no net with a large fan-out.
  logic [31:0] proposal_group;
  logic [31:0] recent_group;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst)
      recent_group <= '0;
    else if (take_drop)
      recent_group <= proposal_group;
    else if (!recent_active || recent_age == 2'd3)
      recent_group <= '0;

  // Next cell of a queue just taken
  // The link read gives the next head two cycles after the take, and the
  // tree shows it to the root nine cycles after that. Two slots cover the
  // gap. A later take of the same queue clears its slot, and a third deep
  // take within the gap reuses the slot closer to its end.
  logic             take_deep;
  logic             slot_load;
  logic             load_slot;
  logic [1:0]       slot_valid;
  logic [1:0][3:0]  slot_age;
  logic [1:0][6:0]  slot_context;
  logic [1:0][31:0] slot_group;
  logic [1:0][15:0] slot_deadline;
  logic [1:0]       slot_single;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst)
      take_deep <= 1'b0;
    else if (accept)
      take_deep <= !decision_single && !decision_tier2;

  assign slot_load = link_valid && take_deep;
  assign load_slot = slot_valid[0] && (!slot_valid[1] || slot_age[1] < slot_age[0]);

  // The tier of the next cell is known only at the commit, a cycle after
  // the load. A tier-2 cell leaves its slot then, so it can jump the tier
  // choice for one cycle at most.
  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst) begin
      slot_valid <= '0;
      slot_age   <= '0;
    end else begin
      for (int k = 0; k < 2; k++)
        if (slot_load && load_slot == 1'(k)) begin
          slot_valid[k] <= 1'b1;
          slot_age[k]   <= 4'd9;
        end else if ((accept && decision_context == slot_context[k])
                     || (commit_valid && !commit_tier1 && link_context == slot_context[k])) begin
          slot_valid[k] <= 1'b0;
          slot_age[k]   <= '0;
        end else if (slot_valid[k]) begin
          slot_age[k]   <= slot_age[k] - 4'd1;
          slot_valid[k] <= slot_age[k] != 4'd1;
        end
    end

  // The flags still show the count before the take, so double means the
  // next take empties the queue. Later enqueues can only make this
  // pessimistic, which costs a drop window and no correctness.
  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      if (slot_load && load_slot == 1'(k)) begin
        slot_context[k]  <= link_context;
        slot_group[k]    <= 32'd1 << link_context[6:2];
        slot_deadline[k] <= link_deadline;
        slot_single[k]   <= double[link_context];
      end

  // Last take of any queue
  // Its commit reaches the flags at the end of the fourth cycle after the
  // take, so until then they show the count before it. A proposal of that
  // queue will leave it empty after its own take when it holds two cells.
  logic       pending_active;
  logic [6:0] pending_context;
  logic [1:0] pending_age;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst) begin
      pending_active <= 1'b0;
      pending_age    <= '0;
    end else if (accept) begin
      pending_active <= 1'b1;
      pending_age    <= '0;
    end else if (pending_active) begin
      pending_age    <= pending_age + 2'd1;
      pending_active <= pending_age != 2'd3;
    end

  always_ff @(posedge clk)
    if (accept)
      pending_context <= decision_context;

  logic [127:0] drop_mask;

  assign drop_mask = (take_drop ? 128'd1 << decision_context : 128'd0)
                   | (recent_active ? 128'd1 << recent_context : 128'd0);

  function automatic logic dropped(input logic [6:0] context_index, input logic now,
                                   input logic [6:0] now_context, input logic active,
                                   input logic [6:0] active_context);
    return (now && context_index == now_context) || (active && context_index == active_context);
  endfunction

  // Leaf eligibility, registered
  logic [127:0] leaf1;
  logic [127:0] leaf2;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst) begin
      leaf1 <= '0;
      leaf2 <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        logic open;
        open = nonempty[i] && !held[i / 4] && !drop_mask[i];
        leaf1[i] <= open && !tier2[i];
        leaf2[i] <= open && tier2[i];
      end
    end

  // Tier 1 tree
  logic [63:0]       l1_valid;
  logic [63:0][15:0] l1_deadline;
  logic [63:0][6:0]  l1_context;
  logic [31:0]       l2_valid;
  logic [31:0][15:0] l2_deadline;
  logic [31:0][6:0]  l2_context;
  logic [31:0]       l2_drop;
  logic [15:0]       l3_valid;
  logic [15:0][15:0] l3_deadline;
  logic [15:0][6:0]  l3_context;
  logic [15:0]       l3_drop;
  logic [7:0]        l4_valid;
  logic [7:0][15:0]  l4_deadline;
  logic [7:0][6:0]   l4_context;
  logic [3:0]        l5_valid;
  logic [3:0][15:0]  l5_deadline;
  logic [3:0][6:0]   l5_context;
  logic [1:0]        l6_valid;
  logic [1:0][15:0]  l6_deadline;
  logic [1:0][6:0]   l6_context;

  // Level 1 takes its order from right_first and needs no comparator
  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst)
      l1_valid <= '0;
    else
      for (int i = 0; i < 64; i++)
        l1_valid[i] <= leaf1[2*i] || leaf1[2*i + 1];

  always_ff @(posedge clk)
    for (int i = 0; i < 64; i++) begin
      logic take;
      take = leaf1[2*i + 1] && (!leaf1[2*i] || right_first[i]);
      l1_deadline[i] <= take ? head_deadline[2*i + 1] : head_deadline[2*i];
      l1_context[i]  <= {6'(i), take};
    end

  hs_edf_level #(.PAIRS(32)) level2 (
    .clk(clk), .rst(sched_rst),
    .in_valid(l1_valid), .in_drop('0), .in_deadline(l1_deadline), .in_context(l1_context),
    .out_valid(l2_valid), .out_deadline(l2_deadline), .out_context(l2_context));

  // Drop at levels 3 and 4
  // The proposal that the next take can use is formed from the level-3
  // entries of the take cycle, which were chosen before the take. An entry
  // naming the queue just emptied is dropped at the inputs of levels 3 and
  // 4 for five cycles. The first proposal after the take then lacks the
  // other seven queues of its group of eight, and the next one only the
  // other three of its group of four.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [1:0] entry;
      entry      = 2'(l2_context[i]);
      l2_drop[i] = (take_drop && proposal_group[i] && entry == decision_context[1:0])
                   || (recent_group[i] && entry == recent_context[1:0]);
    end
    for (int i = 0; i < 16; i++) begin
      logic [2:0] entry;
      logic       proposal_bit;
      logic       recent_bit;
      entry        = 3'(l3_context[i]);
      proposal_bit = entry[2] ? proposal_group[2*i + 1] : proposal_group[2*i];
      recent_bit   = entry[2] ? recent_group[2*i + 1] : recent_group[2*i];
      l3_drop[i]   = (take_drop && proposal_bit && entry[1:0] == decision_context[1:0])
                     || (recent_bit && entry[1:0] == recent_context[1:0]);
    end
  end

  hs_edf_level #(.PAIRS(16)) level3 (
    .clk(clk), .rst(sched_rst),
    .in_valid(l2_valid), .in_drop(l2_drop), .in_deadline(l2_deadline), .in_context(l2_context),
    .out_valid(l3_valid), .out_deadline(l3_deadline), .out_context(l3_context));


  hs_edf_level #(.PAIRS(8)) level4 (
    .clk(clk), .rst(sched_rst),
    .in_valid(l3_valid), .in_drop(l3_drop), .in_deadline(l3_deadline), .in_context(l3_context),
    .out_valid(l4_valid), .out_deadline(l4_deadline), .out_context(l4_context));

  hs_edf_level #(.PAIRS(4)) level5 (
    .clk(clk), .rst(sched_rst),
    .in_valid(l4_valid), .in_drop('0), .in_deadline(l4_deadline), .in_context(l4_context),
    .out_valid(l5_valid), .out_deadline(l5_deadline), .out_context(l5_context));

  hs_edf_level #(.PAIRS(2)) level6 (
    .clk(clk), .rst(sched_rst),
    .in_valid(l5_valid), .in_drop('0), .in_deadline(l5_deadline), .in_context(l5_context),
    .out_valid(l6_valid), .out_deadline(l6_deadline), .out_context(l6_context));

  // Any tier-1 queue, summed beside the tree and never dropped, so that a
  // dropped entry cannot hand its slot to tier 2.
  logic [7:0] tier1_group;
  logic [4:0] tier1_any;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst) begin
      tier1_group <= '0;
      tier1_any   <= '0;
    end else begin
      for (int g = 0; g < 8; g++)
        tier1_group[g] <= |leaf1[16*g +: 16];
      tier1_any <= {tier1_any[3:0], |tier1_group};
    end

  // Tier 2, by class and then round robin over destinations
  logic [3:0][31:0] after_served;
  logic [31:0]      t2_members;
  logic [31:0]      t2_after;
  logic [31:0]      t2_candidates;
  logic [31:0]      t2_lowest;
  logic [1:0]       t2_class_1;
  logic [1:0]       t2_class_2;
  logic [1:0]       t2_class_3;
  logic [3:0]       t2_stage_valid;
  logic             t2_valid;
  logic [6:0]       t2_context;
  logic [31:0]      t2_group;

  // Built from equality terms on purpose. A subtract here becomes a carry
  // chain, and synthesis then reuses its outputs for the drop checks of the
  // tree, which puts the whole chain on their path.
  function automatic logic [31:0] destinations_after(input logic [4:0] served);
    logic [31:0] after;
    after = '0;
    for (int d = 1; d < 32; d++)
      after[d] = after[d-1] || served == 5'(d - 1);
    return after;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++)
      index = index | (one_hot[i] ? 5'(i) : 5'd0);
    return index;
  endfunction

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst)
      t2_stage_valid <= '0;
    else
      t2_stage_valid <= {t2_stage_valid[2:0], |leaf2};

  always_ff @(posedge clk) begin
    logic [127:0] by_class;
    logic [1:0]   pick;
    for (int d = 0; d < 32; d++)
      for (int k = 0; k < 4; k++)
        by_class[32*k + d] = leaf2[4*d + k];
    pick = 2'd3;
    for (int k = 3; k >= 0; k--)
      if (by_class[32*k +: 32] != '0)
        pick = 2'(k);
    t2_members <= by_class[32*pick +: 32];
    t2_after   <= by_class[32*pick +: 32] & after_served[pick];
    t2_class_1 <= pick;
  end

  // First member after the last one served, else the first of all. The
  // lowest set bit is isolated with x & -x so that it runs on the carry chain.
  always_ff @(posedge clk) begin
    t2_candidates <= t2_after != '0 ? t2_after : t2_members;
    t2_class_2    <= t2_class_1;
    t2_lowest     <= t2_candidates & (~t2_candidates + 32'd1);
    t2_class_3    <= t2_class_2;
    t2_context    <= {encode(t2_lowest), t2_class_3};
    t2_group      <= t2_lowest;
  end

  assign t2_valid = t2_stage_valid[3];

  // Decision
  // share_run counts tier-1 cells sent while tier 2 had an eligible queue.
  logic [7:0] share_run;
  logic       share_due;
  logic       take_right;
  logic [1:0]      slot_ok;
  logic [1:0]      slot_wins;
  logic [1:0][4:0] slot_destination;

  assign slot_destination = {slot_context[1][6:2], slot_context[0][6:2]};
  logic       l7_valid;
  logic [6:0] l7_context;
  logic       t2_ok;
  logic       pick_tier2;
  logic       decision_t2_present;

  assign take_right = l6_valid[1] && (!l6_valid[0] || 16'(l6_deadline[1] - l6_deadline[0]) >= 16'h8000);
  assign l7_valid   = l6_valid[0] || l6_valid[1] || slot_ok != '0;
  assign l7_context = slot_wins[0] ? slot_context[0]
                    : slot_wins[1] ? slot_context[1]
                    : take_right   ? l6_context[1] : l6_context[0];

  // A slot wins at the root only when strictly earlier than both level-6
  // entries. All comparisons run in parallel, and slot 0 wins a tie with
  // slot 1.
  always_comb begin
    logic [1:0] before_left;
    logic [1:0] before_right;
    logic       one_first;
    for (int k = 0; k < 2; k++) begin
      before_left[k]  = !l6_valid[0] || 16'(slot_deadline[k] - l6_deadline[0]) >= 16'h8000;
      before_right[k] = !l6_valid[1] || 16'(slot_deadline[k] - l6_deadline[1]) >= 16'h8000;
      slot_ok[k]      = slot_valid[k] && !held_next[slot_destination[k]];
    end
    one_first    = 16'(slot_deadline[1] - slot_deadline[0]) >= 16'h8000;
    slot_wins[0] = slot_ok[0] && before_left[0] && before_right[0] && !(slot_ok[1] && one_first);
    slot_wins[1] = slot_ok[1] && before_left[1] && before_right[1] && !(slot_ok[0] && !one_first);
  end

  // A tier-2 proposal that names a queue just emptied is passed over, so
  // tier 1 gets the slot instead of losing it.
  assign t2_ok = t2_valid
                 && !dropped(t2_context, take_drop, decision_context, recent_active, recent_context);

  assign pick_tier2 = t2_ok && (share_due || !(tier1_any[4] || slot_ok != '0));

  // Live flags of the three candidates
  // They are looked up in parallel with the level-7 comparison and then
  // selected. held_next is the flow-control vector one cycle before it lands
  // in held, so the registered flags are those of the cycle of the take.
  logic [2:0]      candidate_ok;
  logic [2:0]      candidate_single;
  logic [2:0][6:0] candidate_context;

  assign candidate_context = {t2_context, l6_context[1], l6_context[0]};

  always_comb
    for (int k = 0; k < 3; k++) begin
      logic [6:0] index;
      index = candidate_context[k];
      candidate_ok[k] = nonempty[index] && !held_next[index[6:2]];
      if (pending_active && index == pending_context)
        candidate_single[k] = double[index];
      else
        candidate_single[k] = single[index];
    end

  logic next_ok;
  logic next_single;
  logic next_take;

  always_comb begin
    if (pick_tier2) begin
      next_ok     = candidate_ok[2];
      next_single = candidate_single[2];
    end else if (slot_wins[0]) begin
      next_ok     = 1'b1;
      next_single = slot_single[0];
    end else if (slot_wins[1]) begin
      next_ok     = 1'b1;
      next_single = slot_single[1];
    end else if (take_right) begin
      next_ok     = candidate_ok[1];
      next_single = candidate_single[1];
    end else begin
      next_ok     = candidate_ok[0];
      next_single = candidate_single[0];
    end
  end

  assign next_take = take_ready_next && (pick_tier2 || l7_valid) && next_ok;

  // The take is registered, set when the proposal of the next cycle passes
  // its check and the read side will have room, so no logic sits between
  // the read side's state and the many loads of the take. Only stopped
  // (a pointer parity failure) gates it late. The drop logic uses
  // take_drop ungated, since after a failure nothing is taken again until
  // reset and the proposals no longer matter.
  logic take_planned;

  assign accept = take_planned && !stopped;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst) begin
      take_planned        <= 1'b0;
      take_drop           <= 1'b0;
      decision_single     <= 1'b0;
      decision_tier2      <= 1'b0;
      decision_t2_present <= 1'b0;
    end else begin
      take_planned        <= next_take;
      take_drop           <= next_take && (next_single || !pick_tier2);
      decision_single     <= next_single;
      decision_tier2      <= pick_tier2;
      decision_t2_present <= t2_ok;
    end

  // proposal_group is selected from one-hot forms of the candidates, so
  // no decoder sits behind the root select. Each level-6 entry covers one
  // half of the destinations.
  always_ff @(posedge clk) begin
    logic [15:0] left_group;
    logic [15:0] right_group;
    left_group       = 16'd1 << l6_context[0][5:2];
    right_group      = 16'd1 << l6_context[1][5:2];
    decision_context <= pick_tier2 ? t2_context : l7_context;
    proposal_group   <= pick_tier2   ? t2_group
                      : slot_wins[0] ? slot_group[0]
                      : slot_wins[1] ? slot_group[1]
                      : take_right   ? {right_group, 16'd0} : {16'd0, left_group};
  end

  // Share rule, a cycle ahead
  // share_due is registered from the three counts that share_run can take
  // next, against a local copy of the setting, so neither the host block's
  // register nor the compare's carry chain is in front of the tier choice.
  // A new share setting therefore acts two cycles late.
  logic [7:0] share_setting;
  logic       due_restart;
  logic       due_hold;
  logic       due_count;

  always_ff @(posedge clk)
    share_setting <= share;

  assign due_restart = 9'd1 >= {1'b0, share_setting};
  assign due_hold    = {1'b0, share_run} + 9'd1 >= {1'b0, share_setting};
  assign due_count   = {1'b0, share_run} + 9'd2 >= {1'b0, share_setting};

  always_ff @(posedge clk)
    if (accept && !decision_tier2 && decision_t2_present)
      share_due <= due_count;
    else if (accept)
      share_due <= due_restart;
    else
      share_due <= due_hold;

  always_ff @(posedge clk or posedge sched_rst)
    if (sched_rst) begin
      share_run    <= '0;
      after_served <= '0;
    end else if (accept) begin
      if (decision_tier2) begin
        share_run <= '0;
        after_served[decision_context[1:0]] <= destinations_after(decision_context[6:2]);
      end else if (decision_t2_present) begin
        share_run <= share_run == 8'hFF ? share_run : share_run + 8'd1;
      end else begin
        share_run <= '0;
      end
    end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (!rst && sched_rst && nonempty != '0)
      $error("hs_buffer_sched: a queue holds cells before the scheduler left reset");
  /* verilator lint_on SYNCASYNCNET */

  // The registered share rule against the direct compare, once the setting
  // has been steady for three cycles
  logic [7:0] share_before;
  logic [1:0] share_steady;

  always_ff @(posedge clk) begin
    share_before <= share;
    share_steady <= {share_steady[0], share == share_before};
  end

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (!sched_rst && share_steady == 2'b11 && share == share_before
        && share_due != ({1'b0, share_run} + 9'd1 >= {1'b0, share}))
      $error("hs_buffer_sched: share_due %0d with share_run %0d and share %0d",
             share_due, share_run, share);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
