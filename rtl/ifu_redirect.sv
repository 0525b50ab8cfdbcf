// ============================================================================
// ifu_redirect.sv : redirect selection and kill broadcast
// ============================================================================
module ifu_redirect (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       init_active,
  input  logic [5:0] youngest,

  // redirect pins
  input  logic       c0_resteer_valid,
  input  logic [5:0] c0_resteer_seq,
  input  logic       c1_resteer_valid,
  input  logic [5:0] c1_resteer_seq,
  input  logic       be_redirect_valid,
  input  logic [5:0] be_redirect_seq,

  // applied kill
  output logic       kill_valid,
  output logic       kill_all,
  output logic       kill_c0,
  output logic       kill_c1,
  output logic [5:0] kill_seq,
  output logic [5:0] kill_seq0,
  output logic [5:0] kill_seq1,
  output logic [5:0] kill_distance0,
  output logic [5:0] kill_distance1,

  // kill outputs
  output logic       c0_kill_valid,
  output logic [5:0] c0_kill_seq,
  output logic       c1_kill_valid,
  output logic [5:0] c1_kill_seq,
  output logic       ord_kill_valid,
  output logic [5:0] ord_kill_seq
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic       c0_valid;
  logic [5:0] c0_seq;
  logic       c1_valid;
  logic [5:0] c1_seq;
  logic       be_valid;
  logic [5:0] be_seq;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      be_valid <= 1'b0;
    end else begin
      c0_valid <= c0_resteer_valid & ~init_active;
      c1_valid <= c1_resteer_valid & ~init_active;
      be_valid <= be_redirect_valid & ~init_active;
    end
  end

  always_ff @(posedge clk) begin
    c0_seq <= c0_resteer_seq;
    c1_seq <= c1_resteer_seq;
    be_seq <= be_redirect_seq;
  end

  // ---------------------------------------------------------------------------
  // Stale resteer window after a kill
  // ---------------------------------------------------------------------------
  // Each of the last two kills keeps its own rule, with the youngest block from
  // before that kill. A later kill renumbers from its block, so its rule alone
  // would let a resteer from a block removed by the earlier kill through.
  logic       recent_valid;
  logic [5:0] recent_youngest;
  logic [5:0] recent_distance;
  logic       older_valid;
  logic [5:0] older_youngest;
  logic [5:0] older_distance;
  logic [5:0] c0_recent_age;
  logic [5:0] c1_recent_age;
  logic [5:0] c0_older_age;
  logic [5:0] c1_older_age;
  logic       c0_ignored;
  logic       c1_ignored;

  assign c0_recent_age = recent_youngest - c0_seq;
  assign c1_recent_age = recent_youngest - c1_seq;
  assign c0_older_age  = older_youngest - c0_seq;
  assign c1_older_age  = older_youngest - c1_seq;

  // A resteer from a block that either kill removed names a younger block
  assign c0_ignored = (recent_valid & (c0_recent_age < recent_distance)) |
                      (older_valid & (c0_older_age < older_distance));
  assign c1_ignored = (recent_valid & (c1_recent_age < recent_distance)) |
                      (older_valid & (c1_older_age < older_distance));

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------
  logic [5:0] c0_distance;
  logic [5:0] c1_distance;
  logic [5:0] be_distance;
  logic       c0_live;
  logic       c1_live;
  logic       pick_c0;
  logic [5:0] kill_distance;

  assign c0_distance = youngest - c0_seq;
  assign c1_distance = youngest - c1_seq;
  assign be_distance = youngest - be_seq;

  assign c0_live = c0_valid & ~c0_ignored;
  assign c1_live = c1_valid & ~c1_ignored;

  // The older named block is the one further from the youngest issued block
  assign pick_c0 = c0_live & (~c1_live | (c0_distance >= c1_distance));

  // Each stage compares its blocks against both resteers and the selects pick one
  assign kill_all       = be_valid;
  assign kill_c0        = ~be_valid & pick_c0;
  assign kill_c1        = ~be_valid & c1_live & ~pick_c0;
  assign kill_valid     = be_valid | c0_live | c1_live;
  assign kill_seq       = be_valid ? be_seq : (pick_c0 ? c0_seq : c1_seq);
  assign kill_seq0      = c0_seq;
  assign kill_seq1      = c1_seq;
  assign kill_distance0 = c0_distance;
  assign kill_distance1 = c1_distance;
  assign kill_distance  = be_valid ? be_distance : (pick_c0 ? c0_distance : c1_distance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recent_valid <= 1'b0;
      older_valid  <= 1'b0;
    end else begin
      recent_valid <= kill_valid;
      older_valid  <= recent_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_youngest <= youngest;
    recent_distance <= kill_distance;
    older_youngest  <= recent_youngest;
    older_distance  <= recent_distance;
  end

  // ---------------------------------------------------------------------------
  // Kill outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c0_kill_valid  <= 1'b0;
      c0_kill_seq    <= '0;
      c1_kill_valid  <= 1'b0;
      c1_kill_seq    <= '0;
      ord_kill_valid <= 1'b0;
      ord_kill_seq   <= '0;
    end else begin
      c0_kill_valid  <= kill_valid;
      c0_kill_seq    <= kill_seq;
      c1_kill_valid  <= kill_valid;
      c1_kill_seq    <= kill_seq;
      ord_kill_valid <= kill_valid;
      ord_kill_seq   <= kill_seq;
    end
  end

endmodule
