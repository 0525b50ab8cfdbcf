// ============================================================================
// ifu_data_array.sv : sixteen data banks and read crossbar
// ============================================================================
module ifu_data_array (
  input  logic         clk,

  // bank pair owners from the arbiter
  input  logic [7:0]   owner0,
  input  logic [7:0]   owner1,
  input  logic [7:0]   owner_fill,
  input  logic [7:0]   row0,
  input  logic [7:0]   row1,
  input  logic [7:0]   fill_row,
  input  logic [255:0] fill_data,

  // data stage pair selects
  input  logic [7:0]   read_pair0,
  input  logic [7:0]   read_pair1,
  output logic [255:0] read_data0,
  output logic [255:0] read_data1
);

  logic [127:0] bank_data [16];

  // ---------------------------------------------------------------------------
  // Banks, index {way[1], set[0], half, chunk[0]}
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    localparam int PAIR  = bank / 2;
    localparam int CHUNK = bank % 2;

    logic       chip_enable;
    logic [7:0] address;

    assign chip_enable = owner0[PAIR] | owner1[PAIR] | owner_fill[PAIR];
    assign address     = ({8{owner0[PAIR]}} & row0)
                       | ({8{owner1[PAIR]}} & row1)
                       | ({8{owner_fill[PAIR]}} & fill_row);

    ifu_sram_data u_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (owner_fill[PAIR]),
      .address      (address),
      .write_data   (fill_data[CHUNK*128 +: 128]),
      .read_data    (bank_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read crossbar
  // ---------------------------------------------------------------------------
  always_comb begin
    read_data0 = '0;
    read_data1 = '0;
    for (int pair = 0; pair < 8; pair++) begin
      read_data0 |= {{128{read_pair0[pair]}} & bank_data[2*pair+1],
                     {128{read_pair0[pair]}} & bank_data[2*pair]};
      read_data1 |= {{128{read_pair1[pair]}} & bank_data[2*pair+1],
                     {128{read_pair1[pair]}} & bank_data[2*pair]};
    end
  end

endmodule
