// ============================================================================
// ifu_bank_arbiter.sv : data bank grants for two pipelines and fills
// ============================================================================
module ifu_bank_arbiter #(
  parameter int DELIVERY_DEPTH = 4
) (
  input  logic       clk,
  input  logic       reset_n,

  // pipeline 0 arbitrate register
  input  logic       request_valid0,
  input  logic [7:0] request_pair0,
  input  logic [5:0] request_seq0,
  input  logic [2:0] occupancy0,
  input  logic       data_pending0,
  input  logic       register_pending0,
  input  logic       delivered0,

  // pipeline 1 arbitrate register
  input  logic       request_valid1,
  input  logic [7:0] request_pair1,
  input  logic [5:0] request_seq1,
  input  logic [2:0] occupancy1,
  input  logic       data_pending1,
  input  logic       register_pending1,
  input  logic       delivered1,

  // buffered fill beat
  input  logic       fill_request,
  input  logic [7:0] fill_pair,

  // grants
  output logic       grant0,
  output logic       grant1,
  output logic       fill_grant,
  output logic [7:0] owner0,
  output logic [7:0] owner1,
  output logic [7:0] owner_fill,

  // counter events
  output logic       conflict_lost0,
  output logic       conflict_lost1,
  output logic       fill_wait
);

  localparam logic [3:0] CAPACITY = 4'(DELIVERY_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Delivery credit
  // ---------------------------------------------------------------------------
  logic [3:0] committed0;
  logic [3:0] committed1;
  logic [3:0] committed0_next;
  logic [3:0] committed1_next;
  logic       credit0;
  logic       credit1;

  // Packets in the data stage and data register already own a slot. The credit is
  // registered from this cycle's count, grant and delivery, which keeps the sum out
  // of the arbitrate stage. Kills are left out, which only delays a grant by a cycle.
  assign committed0      = {1'b0, occupancy0} + {3'b0, data_pending0} + {3'b0, register_pending0};
  assign committed1      = {1'b0, occupancy1} + {3'b0, data_pending1} + {3'b0, register_pending1};
  assign committed0_next = committed0 + {3'b0, grant0} - {3'b0, delivered0};
  assign committed1_next = committed1 + {3'b0, grant1} - {3'b0, delivered1};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit0 <= 1'b1;
      credit1 <= 1'b1;
    end else begin
      credit0 <= committed0_next < CAPACITY;
      credit1 <= committed1_next < CAPACITY;
    end
  end

  // ---------------------------------------------------------------------------
  // Conflict and age
  // ---------------------------------------------------------------------------
  logic       want0;
  logic       want1;
  logic       older0;
  logic       conflict;

  assign want0 = request_valid0 & credit0;
  assign want1 = request_valid1 & credit1;

  // Blocks in the two arbitrate registers are always less than 32 apart
  assign older0 = 6'(request_seq1 - request_seq0) < 6'd32;

  assign conflict = want0 & want1 & (|(request_pair0 & request_pair1));

  assign grant0 = want0 & ~(conflict & ~older0);
  assign grant1 = want1 & ~(conflict & older0);

  assign owner0 = request_pair0 & {8{grant0}};
  assign owner1 = request_pair1 & {8{grant1}};

  // ---------------------------------------------------------------------------
  // Fill placement on free banks
  // ---------------------------------------------------------------------------
  logic [7:0] pipe_pairs;

  assign pipe_pairs = (request_pair0 & {8{want0}}) | (request_pair1 & {8{want1}});
  assign fill_grant = fill_request & ~(|(fill_pair & pipe_pairs));
  assign owner_fill = fill_pair & {8{fill_grant}};

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  assign conflict_lost0 = conflict & ~older0;
  assign conflict_lost1 = conflict & older0;
  assign fill_wait      = fill_request & ~fill_grant;

endmodule
