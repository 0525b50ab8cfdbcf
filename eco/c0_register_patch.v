// ============================================================================
// c0_register_patch.v : C0 ARBITRATION register from B0 APB nets
// ============================================================================
module c0_register_patch #(
  parameter HELD_REGISTER_INVERTED = 1,
  parameter HELD_WRITE_INVERTED    = 1,
  parameter HELD_DATA_INVERTED     = 1,
  parameter REQUEST_INVERTED       = 1,
  parameter ACKNOWLEDGE_INVERTED   = 1,
  parameter APB_RESET_INVERTED     = 1,
  parameter RESET_INVERTED         = 1,
  parameter READ_INVERTED          = 0
) (
  input  wire       clk,
  input  wire       scan_enable,
  input  wire       scan_input,
  input  wire [2:0] held_register_in,
  input  wire       held_write_in,
  input  wire [1:0] held_data_in,
  input  wire       request_in,
  input  wire       acknowledge_in,
  input  wire       apb_reset_in,
  input  wire       reset_in,
  input  wire [1:0] read_d_in,
  input  wire       index7_in,
  input  wire       write_error_in,
  output wire [1:0] read_d_out,
  output wire       write_error_out,
  output wire [1:0] rule
);

  // Inputs as stored
  wire [2:0] held_register = HELD_REGISTER_INVERTED ? ~held_register_in : held_register_in;
  wire       held_write    = HELD_WRITE_INVERTED    ? ~held_write_in    : held_write_in;
  wire [1:0] held_data     = HELD_DATA_INVERTED     ? ~held_data_in     : held_data_in;
  wire       request       = REQUEST_INVERTED       ? ~request_in       : request_in;
  wire       acknowledge   = ACKNOWLEDGE_INVERTED   ? ~acknowledge_in   : acknowledge_in;
  wire       apb_reset_n   = APB_RESET_INVERTED     ? ~apb_reset_in     : apb_reset_in;
  wire       reset_n       = RESET_INVERTED         ? ~reset_in         : reset_in;

  // Offset 0x01C: mapped, and no longer read-only
  assign write_error_out = write_error_in & ~index7_in;

  // Serviced access to index 7
  wire service = (request ^ acknowledge) & apb_reset_n;
  wire select  = service & (&held_register);
  wire write   = select & held_write;

  // Bits in spare flops, set in every cycle of the core reset. Bit 0 is
  // held as its complement, so that QN drives the winner gates directly.
  wire [1:0] bits;
  wire       bit1_n;
  wire [1:0] bits_next = !reset_n ? 2'b11 : write ? held_data : bits;

  SDFHx1_ASAP7_75t_R register_arbitration_0 (
    .CLK(clk), .D(~bits_next[0]), .SE(scan_enable), .SI(scan_input), .QN(bits[0]));
  SDFHx1_ASAP7_75t_R register_arbitration_1 (
    .CLK(clk), .D(bits_next[1]), .SE(scan_enable), .SI(scan_input), .QN(bit1_n));

  assign bits[1] = ~bit1_n;
  assign rule    = bits;

  // Read data
  wire [1:0] read_bits = {2{select & reset_n}} & bits;

  assign read_d_out = READ_INVERTED ? (read_d_in & ~read_bits) : (read_d_in | read_bits);

endmodule
