// ============================================================================
// ifu_apb_regs.sv : APB register file, mode bits and counters
// ============================================================================
module ifu_apb_regs #(
  parameter int DELIVERY_DEPTH = 4
) (
  // core domain
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        single_issue,
  output logic        parity_check,
  output logic        parity_inject,
  input  logic        conflict_event0,
  input  logic        conflict_event1,
  input  logic        fill_wait_event,
  input  logic        parity_event0,
  input  logic        parity_event1,

  // APB domain
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [3:0]  apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam logic [2:0] MODE          = 3'd0;
  localparam logic [2:0] SNAPSHOT      = 3'd1;
  localparam logic [2:0] CONFLICT_P0   = 3'd2;
  localparam logic [2:0] CONFLICT_P1   = 3'd3;
  localparam logic [2:0] FILL_WAIT     = 3'd4;
  localparam logic [2:0] PARITY_ERRORS = 3'd5;
  localparam logic [2:0] STATUS        = 3'd6;

  // ===========================================================================
  // Crossings
  // ===========================================================================
  logic request;
  logic acknowledge;
  logic request_core;
  logic acknowledge_apb;
  logic core_reset_n_apb;
  logic apb_reset_n_core;

  ifu_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  ifu_sync u_sync_acknowledge (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_apb)
  );

  ifu_sync u_sync_core_reset (
    .clk      (pclk),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_apb)
  );

  ifu_sync u_sync_apb_reset (
    .clk      (clk),
    .data_in  (apb_reset_n),
    .data_out (apb_reset_n_core)
  );

  // ===========================================================================
  // APB side
  // ===========================================================================
  logic        core_in_reset;
  logic        pending;
  logic [2:0]  held_register;
  logic        held_write;
  logic [3:0]  held_data;
  logic [31:0] core_read_data;
  logic [2:0]  register_index;
  logic        mapped;
  logic        read_only;
  logic        core_register;
  logic        immediate_error;
  logic        take;
  logic        start;

  assign core_in_reset   = ~core_reset_n_apb;
  assign register_index  = apb_paddr[4:2];
  assign mapped          = (apb_paddr[11:5] == 7'd0) & (register_index != 3'd7);
  assign read_only       = register_index >= CONFLICT_P0;
  assign core_register   = register_index != STATUS;
  assign immediate_error = ~mapped | (apb_pwrite & read_only) | (core_register & core_in_reset);
  assign take            = apb_psel & ~apb_penable;
  assign start           = take & ~immediate_error & core_register & (acknowledge_apb == request);

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pending     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (pending) begin
      // A core reset ends a pending access with an error
      if (core_in_reset) begin
        pending     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (acknowledge_apb == request) begin
        pending     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata  <= core_read_data;
      end
    end else if (take & immediate_error) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (take & ~core_register) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= {24'd0, 4'(DELIVERY_DEPTH), 3'd0, core_in_reset};
    end else if (start) begin
      pending     <= 1'b1;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Reset by either domain to keep the pair in phase when one side resets alone
  always_ff @(posedge pclk) begin
    if (!apb_reset_n | core_in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= ~request;
    end
  end

  // Held stable from the request toggle until the acknowledgement returns
  always_ff @(posedge pclk) begin
    if (start) begin
      held_register <= register_index;
      held_write    <= apb_pwrite;
      held_data     <= apb_pwdata;
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================
  logic        service;
  logic [3:0]  mode;
  logic [31:0] counter  [4];
  logic [31:0] snapshot [4];
  logic        write_mode;
  logic        write_snapshot;
  logic        count_enable;

  assign service        = (request_core != acknowledge) & apb_reset_n_core;
  assign write_mode     = service & held_write & (held_register == MODE);
  assign write_snapshot = service & held_write & (held_register == SNAPSHOT);

  always_ff @(posedge clk) begin
    if (!core_reset_n | !apb_reset_n_core) begin
      acknowledge <= 1'b0;
    end else if (service) begin
      acknowledge <= request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mode <= 4'h6;
    end else if (write_mode) begin
      mode <= held_data;
    end
  end

  assign single_issue  = mode[0];
  assign parity_check  = mode[1];
  assign count_enable  = mode[2];
  assign parity_inject = mode[3];

  // Read data is captured before the acknowledgement toggles
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_read_data <= '0;
    end else if (service) begin
      case (held_register)
        MODE:          core_read_data <= {28'd0, mode};
        CONFLICT_P0:   core_read_data <= snapshot[0];
        CONFLICT_P1:   core_read_data <= snapshot[1];
        FILL_WAIT:     core_read_data <= snapshot[2];
        PARITY_ERRORS: core_read_data <= snapshot[3];
        default:       core_read_data <= '0;
      endcase
    end
  end

  // ===========================================================================
  // Counters and snapshots
  // ===========================================================================
  logic [31:0] increment [4];

  assign increment[0] = {31'd0, conflict_event0};
  assign increment[1] = {31'd0, conflict_event1};
  assign increment[2] = {31'd0, fill_wait_event};
  assign increment[3] = {31'd0, parity_event0} + {31'd0, parity_event1};

  for (genvar i = 0; i < 4; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        counter[i] <= '0;
      end else if (count_enable) begin
        counter[i] <= counter[i] + increment[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        snapshot[i] <= '0;
      end else if (write_snapshot) begin
        snapshot[i] <= counter[i];
      end
    end
  end

endmodule
