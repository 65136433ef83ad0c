// Fabric scheduler of hs_buffer.
// Every cycle it proposes one context queue to send from. Tier 1 is the set
// of eligible queues whose head is fresh, and the earliest head deadline wins
// through a seven-level tree. Tier 2 holds the rest, served by class and then
// round robin, ahead of tier 1 when tier 1 is empty or when its share is due.
module hs_buffer_sched (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [127:0]         nonempty,
  input  logic [127:0]         single,
  input  logic [127:0]         tier2,
  input  logic [127:0][15:0]   head_deadline,
  input  logic [31:0]          held,
  input  logic [7:0]           share,

  input  logic                 take_ready,
  input  logic                 accept,

  output logic                 decision_valid,
  output logic [6:0]           decision_context
);

  // Leaf masking
  // A queue whose last cell was just taken stays visible in the nonempty
  // flags until the dequeue has been written back, three cycles later. We
  // mask it from the cycle it is taken, or the next choice would name an
  // empty queue and cost a whole cell slot. In the cycle of the take itself
  // the mask is applied at the level-2 register of the tree, where one node
  // covers the four classes of one destination, to keep it off the leaves.
  logic [127:0] mask_now;
  logic [127:0] mask_next;
  logic [127:0] mask_later;
  logic [127:0] mask_last;
  logic [127:0] eligible;
  logic [127:0] eligible1;
  logic [127:0] eligible2;
  logic         take_single;

  always_comb
    for (int i = 0; i < 128; i++) begin
      mask_now[i] = decision_context == 7'(i) && single[i];
      eligible[i] = nonempty[i] && !held[i / 4] && !(mask_next[i] || mask_later[i] || mask_last[i]);
    end

  assign eligible1   = eligible & ~tier2;
  assign eligible2   = eligible & tier2;
  assign take_single = take_ready && decision_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mask_next  <= '0;
      mask_later <= '0;
      mask_last  <= '0;
    end else begin
      mask_next  <= accept ? mask_now : '0;
      mask_later <= mask_next;
      mask_last  <= mask_later;
    end

  // Tier 1 tree
  logic [127:0][6:0] leaf_context;

  for (genvar i = 0; i < 128; i++) begin : leaf
    assign leaf_context[i] = 7'(i);
  end

  logic [63:0]       l1_valid;
  logic [63:0][15:0] l1_deadline;
  logic [63:0][6:0]  l1_context;
  logic [31:0]       l2_valid;
  logic [31:0][15:0] l2_deadline;
  logic [31:0][6:0]  l2_context;
  logic [15:0]       l3_valid;
  logic [15:0][15:0] l3_deadline;
  logic [15:0][6:0]  l3_context;
  logic [7:0]        l4_valid;
  logic [7:0][15:0]  l4_deadline;
  logic [7:0][6:0]   l4_context;
  logic [3:0]        l5_valid;
  logic [3:0][15:0]  l5_deadline;
  logic [3:0][6:0]   l5_context;
  logic [1:0]        l6_valid;
  logic [1:0][15:0]  l6_deadline;
  logic [1:0][6:0]   l6_context;
  logic              l7_valid;
  // The winning deadline itself is not needed past the root
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       l7_deadline;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]        l7_context;

  hs_edf_level #(.PAIRS(64), .REGISTERED(1'b0)) level1 (
    .clk(clk), .rst(rst),
    .in_valid(eligible1), .in_deadline(head_deadline), .in_context(leaf_context),
    .out_valid(l1_valid), .out_deadline(l1_deadline), .out_context(l1_context));

  logic [31:0]       l2_comb_valid;
  logic [31:0][15:0] l2_comb_deadline;
  logic [31:0][6:0]  l2_comb_context;

  hs_edf_level #(.PAIRS(32), .REGISTERED(1'b0)) level2 (
    .clk(clk), .rst(rst),
    .in_valid(l1_valid), .in_deadline(l1_deadline), .in_context(l1_context),
    .out_valid(l2_comb_valid), .out_deadline(l2_comb_deadline), .out_context(l2_comb_context));

  for (genvar d = 0; d < 32; d++) begin : node_mask
    always_ff @(posedge clk or posedge rst)
      if (rst)
        l2_valid[d] <= 1'b0;
      else
        l2_valid[d] <= l2_comb_valid[d]
                       && !(take_single && decision_context[6:2] == 5'(d)
                            && l2_comb_context[d][1:0] == decision_context[1:0]
                            && single[4*d + int'(l2_comb_context[d][1:0])]);
  end

  always_ff @(posedge clk) begin
    l2_deadline <= l2_comb_deadline;
    l2_context  <= l2_comb_context;
  end

  hs_edf_level #(.PAIRS(16), .REGISTERED(1'b0)) level3 (
    .clk(clk), .rst(rst),
    .in_valid(l2_valid), .in_deadline(l2_deadline), .in_context(l2_context),
    .out_valid(l3_valid), .out_deadline(l3_deadline), .out_context(l3_context));

  hs_edf_level #(.PAIRS(8), .REGISTERED(1'b1)) level4 (
    .clk(clk), .rst(rst),
    .in_valid(l3_valid), .in_deadline(l3_deadline), .in_context(l3_context),
    .out_valid(l4_valid), .out_deadline(l4_deadline), .out_context(l4_context));

  hs_edf_level #(.PAIRS(4), .REGISTERED(1'b0)) level5 (
    .clk(clk), .rst(rst),
    .in_valid(l4_valid), .in_deadline(l4_deadline), .in_context(l4_context),
    .out_valid(l5_valid), .out_deadline(l5_deadline), .out_context(l5_context));

  hs_edf_level #(.PAIRS(2), .REGISTERED(1'b1)) level6 (
    .clk(clk), .rst(rst),
    .in_valid(l5_valid), .in_deadline(l5_deadline), .in_context(l5_context),
    .out_valid(l6_valid), .out_deadline(l6_deadline), .out_context(l6_context));

  hs_edf_level #(.PAIRS(1), .REGISTERED(1'b0)) level7 (
    .clk(clk), .rst(rst),
    .in_valid(l6_valid), .in_deadline(l6_deadline), .in_context(l6_context),
    .out_valid(l7_valid), .out_deadline(l7_deadline), .out_context(l7_context));

  // Tier 2, by class and then round robin over destinations
  logic [127:0]     t2_eligible;
  logic [31:0]      t2_members;
  logic [31:0]      t2_after;
  logic [1:0]       t2_class;
  logic             t2_any;
  logic             t2_valid;
  logic [6:0]       t2_context;
  logic [3:0][31:0] after_served;

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++)
      index = index | (one_hot[i] ? 5'(i) : 5'd0);
    return index;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      t2_eligible <= '0;
      t2_any      <= 1'b0;
      t2_valid    <= 1'b0;
    end else begin
      t2_eligible <= eligible2;
      t2_any      <= |t2_eligible;
      t2_valid    <= t2_any;
    end

  always_ff @(posedge clk) begin
    logic [127:0] by_class;
    logic [1:0]   pick;
    for (int d = 0; d < 32; d++)
      for (int k = 0; k < 4; k++)
        by_class[32*k + d] = t2_eligible[4*d + k];
    pick = 2'd3;
    for (int k = 3; k >= 0; k--)
      if (by_class[32*k +: 32] != '0)
        pick = 2'(k);
    t2_members <= by_class[32*pick +: 32];
    t2_after   <= by_class[32*pick +: 32] & after_served[pick];
    t2_class   <= pick;
  end

  // First member after the last one served, else the first of all. The
  // lowest set bit is isolated with x & -x so that it runs on the carry chain.
  always_ff @(posedge clk) begin
    logic [31:0] candidates;
    candidates = t2_after != '0 ? t2_after : t2_members;
    t2_context <= {encode(candidates & (~candidates + 32'd1)), t2_class};
  end

  // Decision
  // share_run counts tier-1 cells sent while tier 2 had an eligible queue.
  logic [7:0] share_run;
  logic       share_due;
  logic       pick_tier2;
  logic       decision_tier2;
  logic       decision_t2_present;

  assign share_due  = {1'b0, share_run} + 9'd1 >= {1'b0, share};
  assign pick_tier2 = t2_valid && (share_due || !l7_valid);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decision_valid      <= 1'b0;
      decision_tier2      <= 1'b0;
      decision_t2_present <= 1'b0;
    end else begin
      decision_valid      <= l7_valid || t2_valid;
      decision_tier2      <= pick_tier2;
      decision_t2_present <= t2_valid;
    end

  always_ff @(posedge clk)
    decision_context <= pick_tier2 ? t2_context : l7_context;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      share_run    <= '0;
      after_served <= '0;
    end else if (accept) begin
      if (decision_tier2) begin
        share_run <= '0;
        after_served[decision_context[1:0]] <= ~((32'd2 << decision_context[6:2]) - 32'd1);
      end else if (decision_t2_present) begin
        share_run <= share_run == 8'hFF ? share_run : share_run + 8'd1;
      end else begin
        share_run <= '0;
      end
    end

endmodule
