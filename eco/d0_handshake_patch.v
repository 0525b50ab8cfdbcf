// ============================================================================
// d0_handshake_patch.v : D0 reset handshake and access retry on C0 nets
// ============================================================================
module d0_handshake_patch #(
  parameter CORE_RESET_INVERTED     = 1,
  parameter APB_RESET_INVERTED      = 1,
  parameter APB_RESET_CORE_INVERTED = 1,
  parameter CORE_RESET_APB_INVERTED = 1,
  parameter REQUEST_INVERTED        = 1,
  parameter ACKNOWLEDGE_INVERTED    = 1,
  parameter PENDING_INVERTED        = 1,
  parameter READY_INVERTED          = 1,
  parameter REQUEST_APB_INVERTED    = 1,
  parameter ACKNOWLEDGE_APB_INVERTED = 1
) (
  input  wire clk,
  input  wire pclk,
  input  wire scan_enable,
  input  wire scan_input,
  input  wire core_reset_in,
  input  wire apb_reset_in,
  input  wire apb_reset_core_in,
  input  wire apb_reset_core_true_in,
  input  wire core_reset_true_in,
  input  wire request_true_in,
  input  wire acknowledge_true_in,
  input  wire core_reset_apb_in,
  input  wire request_in,
  input  wire acknowledge_in,
  input  wire pending_in,
  input  wire ready_in,
  input  wire select_in,
  input  wire enable_in,
  input  wire [4:2] address_in,
  input  wire immediate_in,
  input  wire request_apb_in,
  input  wire acknowledge_apb_in,
  output wire core_blocked,
  output wire core_blocked_n,
  output wire take,
  output wire take_n,
  output wire immediate,
  output wire core_register_n,
  output wire service_block,
  output wire acknowledge_next
);

  // Inputs as stored
  wire core_reset_n     = CORE_RESET_INVERTED     ? ~core_reset_in     : core_reset_in;
  wire apb_reset_buffered;
  wire apb_reset_n      = APB_RESET_INVERTED      ? ~apb_reset_buffered : apb_reset_buffered;
  wire apb_reset_core_buffered;
  wire apb_reset_n_core = APB_RESET_CORE_INVERTED ? ~apb_reset_core_buffered : apb_reset_core_buffered;

  // C0's flops of the synchronized APB reset, in both domains, drive their
  // own loads too, so the patch reads each through one buffer beside it
  BUFx2_ASAP7_75t_R timed_reset_buffer (.A(apb_reset_core_in), .Y(apb_reset_core_buffered));
  BUFx2_ASAP7_75t_R timed_apb_reset_buffer (.A(apb_reset_in), .Y(apb_reset_buffered));
  wire core_reset_n_apb = CORE_RESET_APB_INVERTED ? ~core_reset_apb_in : core_reset_apb_in;
  wire request_core     = REQUEST_INVERTED        ? ~request_in        : request_in;
  wire acknowledge      = ACKNOWLEDGE_INVERTED    ? ~acknowledge_in    : acknowledge_in;
  wire pending          = PENDING_INVERTED        ? ~pending_in        : pending_in;
  wire ready            = READY_INVERTED          ? ~ready_in          : ready_in;
  wire request          = REQUEST_APB_INVERTED    ? ~request_apb_in    : request_apb_in;
  wire acknowledge_apb  = ACKNOWLEDGE_APB_INVERTED ? ~acknowledge_apb_in : acknowledge_apb_in;

  // Core side state. flush_owned holds the complement, so that QN is the
  // value itself. flush, flush_wanted and request_stale hold the value, so
  // that QN gives the service gates their enables directly.
  wire flush, flush_owned, flush_wanted, request_stale;
  wire flush_n, flush_wanted_n, request_stale_n;
  wire flush_next, owned_next, wanted_next, stale_next;

  SDFHx1_ASAP7_75t_R register_flush (
    .CLK(clk), .D(flush_next), .SE(scan_enable), .SI(scan_input), .QN(flush_n));
  SDFHx1_ASAP7_75t_R register_flush_owned (
    .CLK(clk), .D(~owned_next), .SE(scan_enable), .SI(scan_input), .QN(flush_owned));
  SDFHx1_ASAP7_75t_R register_flush_wanted (
    .CLK(clk), .D(wanted_next), .SE(scan_enable), .SI(scan_input), .QN(flush_wanted_n));
  SDFHx1_ASAP7_75t_R register_request_stale (
    .CLK(clk), .D(stale_next), .SE(scan_enable), .SI(scan_input), .QN(request_stale_n));

  // The service gates take the QN of these flops alone, and the rest of the
  // patch a buffered copy beside each flop, to keep the slew of their weak
  // outputs within the limit
  wire flush_n_buffered, flush_wanted_n_buffered, request_stale_n_buffered;

  BUFx2_ASAP7_75t_R flush_buffer (.A(flush_n), .Y(flush_n_buffered));
  BUFx2_ASAP7_75t_R flush_wanted_buffer (.A(flush_wanted_n), .Y(flush_wanted_n_buffered));
  BUFx2_ASAP7_75t_R request_stale_buffer (.A(request_stale_n), .Y(request_stale_n_buffered));

  assign flush         = ~flush_n_buffered;
  assign flush_wanted  = ~flush_wanted_n_buffered;
  assign request_stale = ~request_stale_n_buffered;

  // Synchronizers: the first stage holds the value, the second its
  // complement, whose QN is then the synchronized value
  wire flushed;
  wire flush_stage1_n, flush_apb;
  wire flushed_stage1_n, flushed_core;

  SDFHx1_ASAP7_75t_R register_sync_flush_1 (
    .CLK(pclk), .D(flush), .SE(scan_enable), .SI(scan_input), .QN(flush_stage1_n));
  wire flush_apb_q;

  SDFHx1_ASAP7_75t_R register_sync_flush_2 (
    .CLK(pclk), .D(flush_stage1_n), .SE(scan_enable), .SI(scan_input), .QN(flush_apb_q));
  BUFx2_ASAP7_75t_R flush_apb_buffer (.A(flush_apb_q), .Y(flush_apb));
  SDFHx1_ASAP7_75t_R register_sync_flushed_1 (
    .CLK(clk), .D(flushed), .SE(scan_enable), .SI(scan_input), .QN(flushed_stage1_n));
  SDFHx1_ASAP7_75t_R register_sync_flushed_2 (
    .CLK(clk), .D(flushed_stage1_n), .SE(scan_enable), .SI(scan_input), .QN(flushed_core));

  // Launch, hold and release of the flush request
  wire launch = ~flush & ~flushed_core & apb_reset_n_core &
                (flush_wanted | (~core_reset_n & ~flush_owned));

  assign flush_next  = !apb_reset_n_core ? 1'b0 : launch ? 1'b1 : flushed_core ? 1'b0 : flush;
  assign owned_next  = (core_reset_n | !apb_reset_n_core) ? 1'b0 : launch ? 1'b1 : flush_owned;
  assign wanted_next = launch ? 1'b0 : (!core_reset_n & !flush_owned) ? 1'b1 : flush_wanted;
  assign stale_next  = !apb_reset_n_core ? 1'b1 : !request_core ? 1'b0 : request_stale;

  // Service gating, in place of the core side's APB reset at the service
  // gates: a NAND of the five enables in three levels, from the true resets
  // that C0 already buffers and from the flops' QN. B0 and C0 took the NAND2,
  // NOR2 and INV spares by the APB slave, so these gates are AOI22 and OAI22
  // with paired or joined inputs, which are still free there. They are placed
  // first, on the line from their flops to the service gates, because every
  // core register write and read runs through them within the clk cycle.
  wire service_resets, service_handshake, service_enable;

  AOI22x1_ASAP7_75t_R timed_service_resets (
    .A1(apb_reset_core_true_in), .A2(core_reset_true_in), .B1(apb_reset_core_true_in), .B2(core_reset_true_in),
    .Y(service_resets));
  AOI22x1_ASAP7_75t_R timed_service_handshake (
    .A1(flush_n), .A2(flush_wanted_n), .B1(flush_n), .B2(flush_wanted_n), .Y(service_handshake));
  AOI22x1_ASAP7_75t_R timed_service_enable (
    .A1(service_resets), .A2(service_resets), .B1(service_handshake), .B2(service_handshake),
    .Y(service_enable));
  AOI22x1_ASAP7_75t_R timed_service_block (
    .A1(service_enable), .A2(request_stale_n), .B1(service_enable), .B2(request_stale_n), .Y(service_block));

  // The acknowledgement follows the request while serviced, and is cleared
  // by the APB reset and by the handshake's answer, no longer by the core
  // reset. Its gates are timed as the service gates are, from C0's true
  // request and acknowledgement. The mux is written as
  // request ^ (service_block & (request ^ acknowledge)), so that
  // service_block takes one more pin alone.
  wire request_differs = request_true_in ^ acknowledge_true_in;
  wire acknowledge_hold_n, acknowledge_mux_n;
  wire acknowledge_clear = ~apb_reset_n_core | (flush & flushed_core);

  NAND2x1_ASAP7_75t_R timed_acknowledge_hold (.A(service_block), .B(request_differs), .Y(acknowledge_hold_n));
  XOR2x1_ASAP7_75t_R timed_acknowledge_mux (.A(request_true_in), .B(acknowledge_hold_n), .Y(acknowledge_mux_n));
  NOR2x1_ASAP7_75t_R timed_acknowledge_next (.A(acknowledge_mux_n), .B(acknowledge_clear), .Y(acknowledge_next));

  // APB side answer, high in APB reset
  wire flushed_next = ~apb_reset_n | flush_apb;

  SDFHx1_ASAP7_75t_R register_flushed (
    .CLK(pclk), .D(~flushed_next), .SE(scan_enable), .SI(scan_input), .QN(flushed));

  // Blocked core side, for the immediate error, the pending access and the
  // request toggle. STATUS bit 0 keeps the core reset alone.
  assign core_blocked   = ~core_reset_n_apb | (flush_apb & ~flushed);
  assign core_blocked_n = ~core_blocked;

  // An access is taken in its setup phase, and again in its access phase
  // while deferred. An access phase that was never taken (orphan) ends with
  // an error, which the C0 logic gives when take and the immediate error are
  // both set, and which nothing else sets in that phase.
  wire deferred, deferred_next;
  wire setup          = select_in & ~enable_in;
  wire access_taken   = select_in & enable_in & deferred;
  wire orphan         = select_in & enable_in & ~ready & ~pending & ~deferred;
  wire take_d0        = setup | access_taken;
  wire core_register  = ~(~address_in[2] & address_in[3] & address_in[4]);

  assign take        = take_d0 | orphan;
  assign take_n      = ~take;
  assign immediate = immediate_in | orphan;

  // An orphan access phase also counts as a core register access, so that
  // its error comes before STATUS's answer. C0's pins take the complement
  // alone, as they do of the immediate error the true value alone.
  assign core_register_n = ~(core_register | orphan);

  assign deferred_next = apb_reset_n & take_d0 & ~immediate_in & core_register & (acknowledge_apb != request);

  wire deferred_q;

  SDFHx1_ASAP7_75t_R register_deferred (
    .CLK(pclk), .D(~deferred_next), .SE(scan_enable), .SI(scan_input), .QN(deferred_q));
  BUFx2_ASAP7_75t_R deferred_buffer (.A(deferred_q), .Y(deferred));

endmodule
