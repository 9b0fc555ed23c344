// Tournament tree

module tournament_tree #(
  parameter int FLOWS_PER_LANE = 176
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             update,
  input  logic [7:0]       flow,
  input  logic [3:0]       leaf_valid,
  input  logic [3:0][19:0] leaf_ts,

  output logic             root_valid,
  output logic [19:0]      root_ts,
  output logic [7:0]       root_flow,
  output logic             busy
);

  localparam int LEVEL1_NODES = FLOWS_PER_LANE / 4;
  localparam int LEVEL2_NODES = (LEVEL1_NODES + 3) / 4;
  localparam int LEVEL3_NODES = (LEVEL2_NODES + 3) / 4;
  localparam int NODE_BITS    = 29;

  // Node layout {valid, ts, flow}
  typedef logic [NODE_BITS-1:0] node_t;

  // Pick the first valid child with the earliest ts. Children come in
  // increasing flow order, so a tie goes to the lower index. The six pairwise
  // comparisons run side by side to keep the level inside one cycle.
  function automatic node_t minimum(input node_t [3:0] child);
    logic [3:0][3:0] beats;
    logic [19:0]     difference;
    node_t           winner;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        difference  = child[j][27:8] - child[i][27:8];
        beats[i][j] = child[i][28] && (!child[j][28] || !difference[19]);
        beats[j][i] = !beats[i][j];
      end
      beats[i][i] = 1'b1;
    end
    if (&beats[0])      winner = child[0];
    else if (&beats[1]) winner = child[1];
    else if (&beats[2]) winner = child[2];
    else                winner = child[3];
    winner[28] = |{child[3][28], child[2][28], child[1][28], child[0][28]};
    return winner;
  endfunction

  // Level storage
  logic [LEVEL1_NODES-1:0] level1_valid;
  logic [27:0]             level1_data [LEVEL1_NODES];
  logic [LEVEL2_NODES-1:0] level2_valid;
  logic [27:0]             level2_data [LEVEL2_NODES];
  logic [LEVEL3_NODES-1:0] level3_valid;
  logic [27:0]             level3_data [LEVEL3_NODES];

  // Padded views in whole groups of four
  node_t [LEVEL2_NODES*4-1:0] level1;
  node_t [LEVEL3_NODES*4-1:0] level2;
  node_t [3:0]                level3;

  node_t [3:0] leaves;
  node_t [3:0] level1_children;
  node_t [3:0] level2_children;
  node_t       level1_node;
  node_t       level2_node;
  node_t       level3_node;
  node_t       root_node;

  logic [2:0]  stage;
  logic        settle;
  logic [3:0]  level2_group;
  logic [1:0]  level3_group;

  // Track the levels still to update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage  <= 3'b000;
      settle <= 1'b0;
    end else begin
      stage  <= {stage[1:0], update};
      settle <= stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (update)   level2_group <= flow[7:4];
    if (stage[0]) level3_group <= level2_group[3:2];
  end

  assign busy = |{stage, settle};

  // Level 1 from the four leaves
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      leaves[i] = {leaf_valid[i], leaf_ts[i], flow[7:2], 2'(i)};
    end
    level1_node = minimum(leaves);
  end

  // Level 2 from the level 1 nodes of the group
  always_comb begin
    level1_children = '0;
    for (int g = 0; g < LEVEL2_NODES; g++) begin
      if (level2_group == 4'(g)) level1_children = level1[g*4 +: 4];
    end
    level2_node = minimum(level1_children);
  end

  // Level 3 from the level 2 nodes of the group
  always_comb begin
    level2_children = '0;
    for (int g = 0; g < LEVEL3_NODES; g++) begin
      if (level3_group == 2'(g)) level2_children = level2[g*4 +: 4];
    end
    level3_node = minimum(level2_children);
  end

  // Root from the level 3 nodes
  assign root_node = minimum(level3);

  always_comb begin
    level1 = '0;
    level2 = '0;
    level3 = '0;
    for (int k = 0; k < LEVEL1_NODES; k++) level1[k] = {level1_valid[k], level1_data[k]};
    for (int k = 0; k < LEVEL2_NODES; k++) level2[k] = {level2_valid[k], level2_data[k]};
    for (int k = 0; k < LEVEL3_NODES; k++) level3[k] = {level3_valid[k], level3_data[k]};
  end

  // Write each level's node on the flow's path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_valid <= '0;
      level2_valid <= '0;
      level3_valid <= '0;
    end else begin
      for (int k = 0; k < LEVEL1_NODES; k++) begin
        if (update && flow[7:2] == 6'(k)) level1_valid[k] <= level1_node[28];
      end
      for (int k = 0; k < LEVEL2_NODES; k++) begin
        if (stage[0] && level2_group == 4'(k)) level2_valid[k] <= level2_node[28];
      end
      for (int k = 0; k < LEVEL3_NODES; k++) begin
        if (stage[1] && level3_group == 2'(k)) level3_valid[k] <= level3_node[28];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LEVEL1_NODES; k++) begin
      if (update && flow[7:2] == 6'(k)) level1_data[k] <= level1_node[27:0];
    end
    for (int k = 0; k < LEVEL2_NODES; k++) begin
      if (stage[0] && level2_group == 4'(k)) level2_data[k] <= level2_node[27:0];
    end
    for (int k = 0; k < LEVEL3_NODES; k++) begin
      if (stage[1] && level3_group == 2'(k)) level3_data[k] <= level3_node[27:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) root_valid <= 1'b0;
    else if (stage[2]) root_valid <= root_node[28];
  end

  always_ff @(posedge clk) begin
    if (stage[2]) {root_ts, root_flow} <= root_node[27:0];
  end


endmodule
