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
  output logic       c0_kill_all,
  output logic       c1_kill_valid,
  output logic [5:0] c1_kill_seq,
  output logic       c1_kill_all,
  output logic       ord_kill_valid,
  output logic [5:0] ord_kill_seq,
  output logic       ord_kill_all,
  output logic       bp_kill_valid,
  output logic [5:0] bp_kill_seq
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
  // A cluster can still raise a resteer from a killed block at the pins in the
  // three cycles after the kill's own redirect. Each of those kills keeps its own
  // rule, with the youngest block from before that kill, because a later kill
  // renumbers from its block. After a back-end kill every cluster block is gone.
  logic       history_valid    [3];
  logic       history_all      [3];
  logic [5:0] history_youngest [3];
  logic [5:0] history_distance [3];
  logic [2:0] c0_stale;
  logic [2:0] c1_stale;
  logic       c0_ignored;
  logic       c1_ignored;

  for (genvar k = 0; k < 3; k++) begin : g_history
    logic [5:0] c0_age;
    logic [5:0] c1_age;

    assign c0_age      = history_youngest[k] - c0_seq;
    assign c1_age      = history_youngest[k] - c1_seq;
    assign c0_stale[k] = history_valid[k] & (history_all[k] | (c0_age < history_distance[k]));
    assign c1_stale[k] = history_valid[k] & (history_all[k] | (c1_age < history_distance[k]));
  end

  assign c0_ignored = |c0_stale;
  assign c1_ignored = |c1_stale;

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
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
      history_valid[2] <= 1'b0;
    end else begin
      history_valid[0] <= kill_valid;
      history_valid[1] <= history_valid[0];
      history_valid[2] <= history_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    history_all[0]      <= be_valid;
    history_youngest[0] <= youngest;
    history_distance[0] <= kill_distance;
    history_all[1]      <= history_all[0];
    history_youngest[1] <= history_youngest[0];
    history_distance[1] <= history_distance[0];
    history_all[2]      <= history_all[1];
    history_youngest[2] <= history_youngest[1];
    history_distance[2] <= history_distance[1];
  end

  // ---------------------------------------------------------------------------
  // Kill outputs
  // ---------------------------------------------------------------------------
  // One register for each receiver, placed at its own edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c0_kill_valid  <= 1'b0;
      c0_kill_seq    <= '0;
      c0_kill_all    <= 1'b0;
      c1_kill_valid  <= 1'b0;
      c1_kill_seq    <= '0;
      c1_kill_all    <= 1'b0;
      ord_kill_valid <= 1'b0;
      ord_kill_seq   <= '0;
      ord_kill_all   <= 1'b0;
      bp_kill_valid  <= 1'b0;
      bp_kill_seq    <= '0;
    end else begin
      c0_kill_valid  <= kill_valid;
      c0_kill_seq    <= kill_seq;
      c0_kill_all    <= be_valid;
      c1_kill_valid  <= kill_valid;
      c1_kill_seq    <= kill_seq;
      c1_kill_all    <= be_valid;
      ord_kill_valid <= kill_valid;
      ord_kill_seq   <= kill_seq;
      ord_kill_all   <= be_valid;
      bp_kill_valid  <= kill_valid;
      bp_kill_seq    <= kill_seq;
    end
  end

endmodule
