// ============================================================================
// c0_reset_fix_patch.v : grade's reset handshake on C0 nets, costed only
// ============================================================================
module reset_fix_patch #(
  parameter CORE_RESET_INVERTED     = 1,
  parameter APB_RESET_INVERTED      = 1,
  parameter APB_RESET_CORE_INVERTED = 1,
  parameter HELD_COMPLEMENT         = 1
) (
  input  wire clk,
  input  wire pclk,
  input  wire scan_enable,
  input  wire scan_input,
  input  wire core_reset_in,
  input  wire apb_reset_in,
  input  wire apb_reset_core_in,
  input  wire core_in_reset_in,
  input  wire mismatch_in,
  output wire service_block_out,
  output wire core_blocked_n_out,
  output wire core_blocked_out,
  output wire immediate_n_out
);

  // Inputs as stored
  wire core_reset_n     = CORE_RESET_INVERTED     ? ~core_reset_in     : core_reset_in;
  wire apb_reset_n      = APB_RESET_INVERTED      ? ~apb_reset_in      : apb_reset_in;
  wire apb_reset_n_core = APB_RESET_CORE_INVERTED ? ~apb_reset_core_in : apb_reset_core_in;

  // Core side state, each in a spare flop. With HELD_COMPLEMENT the flop
  // holds the complement, so that QN is the value itself.
  wire flush, flush_owned, flush_wanted;
  wire flush_next, owned_next, wanted_next;
  wire flush_qn, owned_qn, wanted_qn;

  SDFHx1_ASAP7_75t_R register_flush (
    .CLK(clk), .D(HELD_COMPLEMENT ? ~flush_next : flush_next), .SE(scan_enable), .SI(scan_input), .QN(flush_qn));
  SDFHx1_ASAP7_75t_R register_flush_owned (
    .CLK(clk), .D(HELD_COMPLEMENT ? ~owned_next : owned_next), .SE(scan_enable), .SI(scan_input), .QN(owned_qn));
  SDFHx1_ASAP7_75t_R register_flush_wanted (
    .CLK(clk), .D(HELD_COMPLEMENT ? ~wanted_next : wanted_next), .SE(scan_enable), .SI(scan_input), .QN(wanted_qn));

  assign flush        = HELD_COMPLEMENT ? flush_qn  : ~flush_qn;
  assign flush_owned  = HELD_COMPLEMENT ? owned_qn  : ~owned_qn;
  assign flush_wanted = HELD_COMPLEMENT ? wanted_qn : ~wanted_qn;

  // Synchronizers: the first stage takes the true value, the second its QN
  wire flushed;
  wire flushed_stage1_n, flushed_core;
  wire flush_stage1_n, flush_apb;

  SDFHx1_ASAP7_75t_R register_sync_flush_1 (
    .CLK(pclk), .D(flush), .SE(scan_enable), .SI(scan_input), .QN(flush_stage1_n));
  SDFHx1_ASAP7_75t_R register_sync_flush_2 (
    .CLK(pclk), .D(flush_stage1_n), .SE(scan_enable), .SI(scan_input), .QN(flush_apb));
  SDFHx1_ASAP7_75t_R register_sync_flushed_1 (
    .CLK(clk), .D(flushed), .SE(scan_enable), .SI(scan_input), .QN(flushed_stage1_n));
  SDFHx1_ASAP7_75t_R register_sync_flushed_2 (
    .CLK(clk), .D(flushed_stage1_n), .SE(scan_enable), .SI(scan_input), .QN(flushed_core));

  // Launch, hold and release of the flush request
  wire launch = ~flush & ~flushed_core & apb_reset_n_core &
                (flush_wanted | (~core_reset_n & ~flush_owned));

  assign flush_next  = !apb_reset_n_core ? 1'b0 : launch ? 1'b1 : flushed_core ? 1'b0 : flush;
  assign owned_next  = (core_reset_n | !apb_reset_n_core) ? 1'b0 : launch ? 1'b1 : flush_owned;
  assign wanted_next = launch ? 1'b0 : (!core_reset_n & !flush_owned) ? 1'b1 :
                       !apb_reset_n_core ? 1'b0 : flush_wanted;

  // Service gating: replaces the APB reset at the two service gates
  assign service_block_out = ~apb_reset_n_core | flush | flush_wanted;

  // APB side answer, read high in APB reset
  wire flushed_next = ~apb_reset_n | flush_apb;
  wire flushed_qn;

  SDFHx1_ASAP7_75t_R register_flushed (
    .CLK(pclk), .D(HELD_COMPLEMENT ? ~flushed_next : flushed_next), .SE(scan_enable), .SI(scan_input), .QN(flushed_qn));

  assign flushed = HELD_COMPLEMENT ? flushed_qn : ~flushed_qn;

  // Blocked core side, for the pending access, the request toggle and the
  // immediate error
  wire core_blocked = core_in_reset_in | (flush_apb & ~flushed);

  assign core_blocked_out   = core_blocked;
  assign core_blocked_n_out = ~core_blocked;
  assign immediate_n_out    = ~(core_blocked | mismatch_in);

endmodule
