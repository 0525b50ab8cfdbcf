// ============================================================================
// apb_reset_sweep.sv : register accesses across core and APB resets
// ============================================================================
`timescale 1ns/1ps

module apb_reset_sweep;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam longint PCLK_PS       = 10000;
  localparam longint PCLK_FIRST_PS = 3330;
  localparam int     TIMEOUT       = 100;
  localparam int     BOUND_ALONE   = 5;
  localparam int     BOUND_CLOSE   = 12;
  // Both bounds are one edge later where synchronizers resolve a cycle
  // late, and two where an APB reset overlaps, since the handshake then
  // also waits for the end of the APB reset to cross
  int                bound_alone   = BOUND_ALONE;
  int                bound_close   = BOUND_CLOSE;
  int                apb_margin    = 0;
  localparam int     LONGEST       = 60;
  localparam int     TRACE_LINES   = 60;

  localparam logic [11:0] MODE        = 12'h000;
  localparam logic [11:0] SNAPSHOT    = 12'h004;
  localparam logic [11:0] CONFLICT_P0 = 12'h008;
  localparam logic [11:0] STATUS      = 12'h018;
  localparam logic [11:0] ARBITRATION = 12'h01C;
  localparam logic [11:0] UNMAPPED    = 12'h040;

`ifdef SWEEP_ARBITRATION
  localparam bit HAS_ARBITRATION = 1'b1;
`else
  localparam bit HAS_ARBITRATION = 1'b0;
`endif

  // Phases of the first rst_n fall after a pclk edge: the first four wait for
  // the next clk falling edge, the last four are used as they stand
  localparam int  PHASES = 8;
  localparam real PHASE_NS [PHASES] = '{0.6, 3.1, 5.6, 8.1, 1.73, 4.09, 6.58, 9.41};

  real    period_ns = 1.25;
  longint clk_ps    = 0;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    wait (clk_ps > 0);
    forever begin
      #(clk_ps / 2000.0) clk = 1'b1;
      #(clk_ps / 2000.0) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_FIRST_PS / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(longint t);
    longint now = now_ps();
    if (t > now) #((t - now) / 1000.0);
  endtask

  function automatic longint edge_ps(longint k);
    return PCLK_FIRST_PS + (k - 1) * PCLK_PS;
  endfunction

  // pclk rising edges at or before t
  function automatic longint edges_through(longint t);
    return t < PCLK_FIRST_PS ? 0 : (t - PCLK_FIRST_PS) / PCLK_PS + 1;
  endfunction

  // clk falling edges are at multiples of the period
  function automatic longint next_negedge(longint t);
    return (t / clk_ps + 1) * clk_ps;
  endfunction

  // ==========================================================================
  // Design, fetch idle
  // ==========================================================================
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  bachata_ifu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bp_valid          (1'b0),
    .bp_ready          (),
    .bp_restart        (1'b0),
    .bp_kill_valid     (),
    .bp_kill_seq       (),
    .bp_start_addr     (48'd0),
    .bp_taken_valid    (2'd0),
    .bp_taken_end0     (6'd0),
    .bp_taken_end1     (6'd0),
    .bp_target0        (6'd0),
    .itlb_frame        (34'd0),
    .c0_pkt_valid      (),
    .c0_pkt_ready      (1'b1),
    .c0_pkt_data       (),
    .c0_pkt_start      (),
    .c0_pkt_end        (),
    .c0_pkt_seq        (),
    .c0_kill_valid     (),
    .c0_kill_seq       (),
    .c0_kill_all       (),
    .c0_resteer_valid  (1'b0),
    .c0_resteer_seq    (6'd0),
    .c1_pkt_valid      (),
    .c1_pkt_ready      (1'b1),
    .c1_pkt_data       (),
    .c1_pkt_start      (),
    .c1_pkt_end        (),
    .c1_pkt_seq        (),
    .c1_kill_valid     (),
    .c1_kill_seq       (),
    .c1_kill_all       (),
    .c1_resteer_valid  (1'b0),
    .c1_resteer_seq    (6'd0),
    .l2_req_valid      (),
    .l2_req_ready      (1'b1),
    .l2_req_paddr      (),
    .l2_fill_valid     (1'b0),
    .l2_fill_paddr     (40'd0),
    .l2_fill_half      (1'b0),
    .l2_fill_data      (256'd0),
    .be_redirect_valid (1'b0),
    .be_redirect_seq   (6'd0),
    .ord_valid         (),
    .ord_ready         (1'b1),
    .ord_seq           (),
    .ord_kill_valid    (),
    .ord_kill_seq      (),
    .ord_kill_all      (),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          ()
  );

  // ==========================================================================
  // Accesses
  // ==========================================================================
  class Access;
    string       name;
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
    bit          core;
    logic [31:0] expected;
    string       expectation;
    longint      take_edge;
    longint      end_edge;
    bit          ended;
    bit          error;
    bit          dropped;
    bit          hung;
    logic [31:0] read_data;
    int          take_epoch;
    int          end_epoch;
    int          services;
    int          service_epoch;
    bit          blind;

    function new(string name, logic [11:0] address, bit write, logic [31:0] data);
      this.name     = name;
      this.address  = address;
      this.write    = write;
      this.data     = data;
      this.expected = 'x;
      this.core     = address[11:5] == 7'd0 && address[4:2] != STATUS[4:2] &&
                      (address[4:2] != ARBITRATION[4:2] || HAS_ARBITRATION) &&
                      !(write && address[4:2] >= CONFLICT_P0[4:2] && address[4:2] != ARBITRATION[4:2]);
    endfunction
  endclass

  // ==========================================================================
  // Rules, trace and counts
  // ==========================================================================
  string  case_name;
  string  case_family;
  int     family_breaks[string];
  string  trace[$];
  bit     case_dump;
  int     case_shortest;
  int     rule_count[string];
  int     rule_longest[string];
  string  rule_case[string];

  int     cases[string];
  int     taken_count;
  int     error_count;
  int     pending_completed;
  int     pending_errors;
  int     low_taken;
  int     dropped_count;
  int     bound_late;
  int     service_count;
  int     latest_end[string];
  int     latest_take[string];

  longint origin_edge = 0;

  // Edges are named from the last edge before the first rst_n fall, once it is planned
  function automatic string edge_name(longint k);
    if (origin_edge == 0) return $sformatf("pclk edge %0d", k);
    return $sformatf("pclk edge %0d (f%s%0d)", k, k < origin_edge ? "-" : "+",
                     k < origin_edge ? origin_edge - k : k - origin_edge);
  endfunction

  function automatic void note(string text);
    if (trace.size() < TRACE_LINES)
      trace.push_back($sformatf("%11.3f ns  %s", $realtime, text));
  endfunction

  function automatic void broke(string rule, string detail);
    if (!rule_count.exists(rule)) begin
      rule_count[rule] = 0;
      rule_case[rule]    = case_name;
      rule_longest[rule] = 0;
      $display("SWEEP FAIL %s: %s; %s", rule, detail, case_name);
      case_dump = 1'b1;
    end else if (rule_count[rule] < 3) begin
      $display("SWEEP AGAIN %s: %s; %s", rule, detail, case_name);
    end
    rule_count[rule]++;
    family_breaks[case_family]++;
    if (case_shortest > rule_longest[rule]) rule_longest[rule] = case_shortest;
  endfunction

  // ==========================================================================
  // Services of the core side (RTL only)
  // ==========================================================================
  // Each service is charged to the access whose setup phase started the
  // request, and each clk cycle of synchronized core reset opens an epoch.
  Access taking;
  Access held;
  int    core_epoch = 0;

`ifdef SWEEP_RTL
  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b0 && taking != null)
      taking.take_epoch = core_epoch;
    if (dut.u_apb.start === 1'b1)
      held = taking;
  end

  always @(posedge clk) begin
    if (dut.u_apb.core_reset_n !== 1'b1) begin
      core_epoch++;
    end else if (dut.u_apb.service === 1'b1) begin
      service_count++;
      if (held == null) begin
        note("service with no access started");
        broke("service without an access", "the core serviced a request that no access started");
      end else begin
        held.services++;
        note($sformatf("service of %s (%0d)", held.name, held.services));
        if (held.services > 1)
          broke("access serviced twice", $sformatf("%s serviced %0d times", held.name, held.services));
        if (core_epoch != held.take_epoch)
          broke("access serviced after a core reset",
                $sformatf("%s taken on %s was serviced after a synchronized core reset that followed its take",
                          held.name, edge_name(held.take_edge)));
        else if (held.ended && !held.dropped)
          broke("access serviced after it ended", $sformatf("%s serviced again after it ended", held.name));
        held.service_epoch = core_epoch;
      end
    end
  end

  // Synchronizers whose first stage resolves late (+late_sync=NAME, or all):
  // on the first edge of its clock after the input changes, the first stage
  // keeps its old value, so that the change crosses one cycle later than
  // others launched on the same edge, as a flop that goes metastable and
  // resolves to its old value does
  string late_sync = "";
  initial void'($value$plusargs("late_sync=%s", late_sync));

  always @(dut.u_apb.u_sync_request.data_in) begin
    if ((late_sync == "request" || late_sync == "all") && $realtime > 500.0) begin
      force dut.u_apb.u_sync_request.stage1 = ~dut.u_apb.u_sync_request.data_in;
      @(posedge clk);
      #0.001 release dut.u_apb.u_sync_request.stage1;
    end
  end

  always @(dut.u_apb.u_sync_acknowledge.data_in) begin
    if ((late_sync == "acknowledge" || late_sync == "all") && $realtime > 500.0) begin
      force dut.u_apb.u_sync_acknowledge.stage1 = ~dut.u_apb.u_sync_acknowledge.data_in;
      @(posedge pclk);
      #0.001 release dut.u_apb.u_sync_acknowledge.stage1;
    end
  end

  always @(dut.u_apb.u_sync_core_reset.data_in) begin
    if ((late_sync == "core_reset" || late_sync == "all") && $realtime > 500.0) begin
      force dut.u_apb.u_sync_core_reset.stage1 = ~dut.u_apb.u_sync_core_reset.data_in;
      @(posedge pclk);
      #0.001 release dut.u_apb.u_sync_core_reset.stage1;
    end
  end

  always @(dut.u_apb.u_sync_apb_reset.data_in) begin
    if ((late_sync == "apb_reset" || late_sync == "all") && $realtime > 500.0) begin
      force dut.u_apb.u_sync_apb_reset.stage1 = ~dut.u_apb.u_sync_apb_reset.data_in;
      @(posedge clk);
      #0.001 release dut.u_apb.u_sync_apb_reset.stage1;
    end
  end

`ifdef SWEEP_HANDSHAKE
  always @(dut.u_apb.u_sync_flush.data_in) begin
    if ((late_sync == "flush" || late_sync == "all") && $realtime > 500.0) begin
      force dut.u_apb.u_sync_flush.stage1 = ~dut.u_apb.u_sync_flush.data_in;
      @(posedge pclk);
      #0.001 release dut.u_apb.u_sync_flush.stage1;
    end
  end
`endif

`ifdef SWEEP_HANDSHAKE
  always @(dut.u_apb.u_sync_flushed.data_in) begin
    if ((late_sync == "flushed" || late_sync == "all") && $realtime > 500.0) begin
      force dut.u_apb.u_sync_flushed.stage1 = ~dut.u_apb.u_sync_flushed.data_in;
      @(posedge clk);
      #0.001 release dut.u_apb.u_sync_flushed.stage1;
    end
  end
`endif

  always @(dut.u_apb.core_reset_n)
    note($sformatf("synchronized core reset %s", dut.u_apb.core_reset_n ? "ends" : "asserted"));
  always @(dut.u_apb.core_in_reset)
    note($sformatf("STATUS bit 0 becomes %b", dut.u_apb.core_in_reset));
`endif

  // ==========================================================================
  // APB master
  // ==========================================================================
  // The setup phase is driven 1 ns after the edge before the take edge, and
  // apb_pready is sampled mid-cycle, where a netlist's flops have settled.
  task automatic transfer(Access a, longint take_edge, ref Access log[$]);
    longint earliest = edges_through(now_ps() - 1001) + 2;
    longint last;

    if (take_edge < earliest) take_edge = earliest;
    wait_until(edge_ps(take_edge - 1) + 1000);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = a.write;
    apb_paddr   = a.address;
    apb_pwdata  = a.data;
    taking      = a;
    a.take_edge = take_edge;
    a.take_epoch = core_epoch;
    log.push_back(a);
    taken_count++;
    note($sformatf("%s set up for %s", a.name, edge_name(take_edge)));

    wait_until(edge_ps(take_edge) + 1000);
    apb_penable = 1'b1;
    last = take_edge + TIMEOUT;
    for (longint k = take_edge; k < last; k++) begin
      wait_until(edge_ps(k) + 6000);
      if (presetn !== 1'b1 && !a.blind) begin
        a.dropped = 1'b1;
        dropped_count++;
        note($sformatf("%s dropped by presetn", a.name));
        break;
      end
      if ($isunknown(apb_pready) || (apb_pready === 1'b1 && $isunknown(apb_pslverr))) begin
        broke("unknown APB response", $sformatf("apb_pready %b, apb_pslverr %b during %s", apb_pready,
                                                apb_pslverr, a.name));
      end
      if (apb_pready === 1'b1) begin
        a.ended     = 1'b1;
        a.end_edge  = k + 1;
        a.error     = apb_pslverr === 1'b1;
        a.read_data = apb_prdata;
        a.end_epoch = core_epoch;
        if (a.error) error_count++;
        note($sformatf("%s ends on %s %s", a.name, edge_name(k + 1),
                       a.error ? "with apb_pslverr" : $sformatf("normally, data 0x%0h", apb_prdata)));
        wait_until(edge_ps(k + 1) + 1000);
        break;
      end
    end
    if (!a.ended && !a.dropped) begin
      a.hung = 1'b1;
      broke("access hung", $sformatf("%s taken on %s had no apb_pready in %0d pclk cycles", a.name,
                                     edge_name(take_edge), TIMEOUT));
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  class Plan;
    string  family;
    int     kind;
    int     lead;
    int     phase;
    int     lengths[$];
    int     gaps[$];
    bit     probe;
    int     probe_start;
    int     bound;
    bit     apb;
    real    apb_offset_ns;
    real    apb_length_ns;
  endclass

  int case_index = 0;

  function automatic logic [3:0] mode_value(int n);
    logic [3:0] values [8] = '{4'h2, 4'h9, 4'hD, 4'h1, 4'hF, 4'h0, 4'h4, 4'hB};
    return values[n % 8];
  endfunction

  function automatic string access_name(Plan p, int lead);
    string kinds [4] = '{"MODE write", HAS_ARBITRATION ? "ARBITRATION write" : "SNAPSHOT write", "MODE read",
                         "access with an address error"};
    return $sformatf("%s taken on f%s%0d", kinds[p.kind], lead ? "-" : "+", lead);
  endfunction

  function automatic string plan_name(Plan p, longint falls[$], longint rises[$]);
    string text;
    string pulses = "";
    foreach (falls[i])
      pulses = {pulses, $sformatf("%s%0d clk cycles (%.3f to %.3f ns)", i ? " then " : "",
                                  p.lengths[i], falls[i] / 1000.0, rises[i] / 1000.0)};
    text = $sformatf("%s case %0d at %.3f ns: core reset of %s, first fall %.3f ns after %s %s, %s",
                     p.family, case_index, clk_ps / 1000.0, pulses,
                     ((falls[0] - PCLK_FIRST_PS) % PCLK_PS) / 1000.0, edge_name(edges_through(falls[0])),
                     p.phase < 4 ? "on a clk falling edge" : "at an arbitrary time", access_name(p, p.lead));
    if (p.apb)
      text = {text, $sformatf(", presetn low %.1f ns from %.1f ns after the first fall", p.apb_length_ns,
                              p.apb_offset_ns)};
    return text;
  endfunction

  task automatic run_case(Plan p);
    Access      log[$];
    Access      a;
    longint     falls[$];
    longint     rises[$];
    longint     take_edge;
    longint     time_ps;
    longint     reference;
    longint     rise_edges;
    longint     apb_fall = 0;
    longint     apb_rise = 0;
    logic [3:0] prime_mode = mode_value(case_index);
    logic [1:0] prime_arbitration = 2'(case_index % 3);
    int         first_post;

    case_index++;
    origin_edge = 0;
    trace.delete();
    case_dump = 1'b0;
    case_name = $sformatf("%s case %0d", p.family, case_index);
    case_shortest = p.lengths[0];
    foreach (p.lengths[i])
      if (p.lengths[i] < case_shortest) case_shortest = p.lengths[i];
    if (!cases.exists(p.family)) begin
      cases[p.family]       = 0;
      latest_end[p.family]  = 0;
      latest_take[p.family] = 0;
    end
    cases[p.family]++;
    case_family = p.family;
    if (!family_breaks.exists(p.family)) family_breaks[p.family] = 0;

    // Registers away from their reset values, in either order
    if (HAS_ARBITRATION && case_index % 2) begin
      a = new($sformatf("ARBITRATION write 0x%0h", prime_arbitration), ARBITRATION, 1'b1, 32'(prime_arbitration));
      transfer(a, 0, log);
    end
    a = new($sformatf("MODE write 0x%0h", prime_mode), MODE, 1'b1, 32'(prime_mode));
    transfer(a, 0, log);
    if (HAS_ARBITRATION && !(case_index % 2)) begin
      a = new($sformatf("ARBITRATION write 0x%0h", prime_arbitration), ARBITRATION, 1'b1, 32'(prime_arbitration));
      transfer(a, 0, log);
    end
    foreach (log[i])
      if (log[i].error || log[i].hung)
        broke("write before the reset failed", $sformatf("%s did not complete", log[i].name));
    log.delete();

    // Resets, timed from the pending access's take edge
    take_edge = edges_through(now_ps()) + 2;
    time_ps = edge_ps(take_edge + p.lead) + longint'(PHASE_NS[p.phase] * 1000.0);
    if (p.phase < 4) time_ps = next_negedge(time_ps);
    foreach (p.lengths[i]) begin
      falls.push_back(time_ps);
      rises.push_back(time_ps + p.lengths[i] * clk_ps);
      time_ps = rises[i] + (i < p.gaps.size() ? p.gaps[i] : 0) * clk_ps;
    end
    origin_edge = edges_through(falls[0]);
    rise_edges  = edges_through(rises[$]);
    reference  = rise_edges;
    if (p.apb) begin
      apb_fall  = falls[0] + longint'(p.apb_offset_ns * 1000.0);
      apb_rise  = apb_fall + longint'(p.apb_length_ns * 1000.0);
      // The APB side leaves its reset on the third edge after presetn rises,
      // the first on which its registers leave their reset values
      if (edges_through(apb_rise) + 3 > reference) reference = edges_through(apb_rise) + 3;
    end
    case_name = plan_name(p, falls, rises);

    fork
      begin
        foreach (falls[i]) begin
          wait_until(falls[i]);
          rst_n = 1'b0;
          note("rst_n falls");
          wait_until(rises[i]);
          rst_n = 1'b1;
          note($sformatf("rst_n rises; the bound is %s", edge_name(reference + p.bound)));
        end
      end
      if (p.apb) begin
        wait_until(apb_fall);
        presetn = 1'b0;
        note("presetn falls");
        wait_until(apb_rise);
        presetn = 1'b1;
        note("presetn rises");
      end
      if (p.apb) begin
        // apb_pready low from the third edge after presetn falls to the APB side's leaving
        for (longint k = edges_through(apb_fall) + 3; k <= edges_through(apb_rise) + 2; k++) begin
          wait_until(edge_ps(k) + 6000);
          if (apb_pready !== 1'b0)
            broke("apb_pready high in APB reset", $sformatf("apb_pready %b after %s", apb_pready, edge_name(k)));
        end
      end
      begin
        // Access pending across the reset
        case (p.kind)
          0: a = new($sformatf("MODE write 0x%0h", mode_value(case_index + 3)), MODE, 1'b1,
                     32'(mode_value(case_index + 3)));
          1: if (HAS_ARBITRATION) a = new("ARBITRATION write 0x0", ARBITRATION, 1'b1, 32'hFFFF_FFFC);
             else                 a = new("SNAPSHOT write", SNAPSHOT, 1'b1, 32'h0);
          2: begin
               a = new("MODE read", MODE, 1'b0, 32'h0);
               a.expected = 32'(prime_mode);
               a.expectation = "the value written before the reset";
             end
          default:
            case (case_index % 3)
              0: a = new("CONFLICT_P0 write", CONFLICT_P0, 1'b1, 32'h5);
              1: a = new("unmapped read of 0x040", UNMAPPED, 1'b0, 32'h0);
              default:
                if (HAS_ARBITRATION) a = new("STATUS write", STATUS, 1'b1, 32'h1);
                else                 a = new("unmapped read of 0x01C", ARBITRATION, 1'b0, 32'h0);
            endcase
        endcase
        transfer(a, take_edge, log);
        if (a.core && a.ended) begin
          if (a.error) pending_errors++;
          else         pending_completed++;
        end

        // MODE writes taken while rst_n is low or between two resets
        if (!p.apb) begin
          int n = 0;
          forever begin
            longint k = edges_through(now_ps() - 1001) + 2;
            if (k <= edges_through(falls[0])) k = edges_through(falls[0]) + 1;
            if (edge_ps(k) >= rises[$]) break;
            a = new($sformatf("MODE write 0x%0h in reset", mode_value(case_index + 5 + n)), MODE, 1'b1,
                    32'(mode_value(case_index + 5 + n)));
            transfer(a, k, log);
            n++;
          end
        end

        // Reads after the reset
        first_post = log.size();
        if (p.probe) begin
          longint k = reference + p.probe_start;
          while (1) begin
            a = new("MODE read", MODE, 1'b0, 32'h0);
            a.expected = 32'h6;
            a.expectation = "the reset value";
            transfer(a, k, log);
            if (a.take_edge >= reference + bound_close || a.hung) break;
            k = 0;
          end
        end else begin
          a = new("MODE read", MODE, 1'b0, 32'h0);
          a.expected = 32'h6;
          a.expectation = "the reset value";
          transfer(a, reference + p.bound, log);
          if (a.take_edge != reference + p.bound) begin
            bound_late++;
            note($sformatf("first access after the reset taken late, on %s", edge_name(a.take_edge)));
          end
        end
        if (HAS_ARBITRATION) begin
          a = new("ARBITRATION read", ARBITRATION, 1'b0, 32'h0);
          a.expected = 32'h3;
          a.expectation = "the reset value";
          transfer(a, 0, log);
        end
        a = new("snapshot read", CONFLICT_P0 + 12'(4 * (case_index % 4)), 1'b0, 32'h0);
        a.expected = 32'h0;
        a.expectation = "the reset value";
        transfer(a, 0, log);
      end
    join

    // ------------------------------------------------------------------------
    // Outcomes against the table of section 8.1
    // ------------------------------------------------------------------------
    foreach (log[i]) begin
      longint take_ps;
      bit     low;
      a = log[i];
      if (a.dropped || a.hung) continue;
      // An access taken within two clk cycles after rst_n falls may end either way
      take_ps = edge_ps(a.take_edge);
      low = 1'b0;
      foreach (falls[j])
        if (take_ps >= falls[j] + 2 * clk_ps && take_ps < rises[j]) low = 1'b1;
      if (low) low_taken++;

      if (!a.core) begin
        if (!a.error)
          broke("address error completed", $sformatf("%s completed without apb_pslverr", a.name));
        else if (a.end_edge != a.take_edge + 1)
          broke("address error not at once", $sformatf("%s taken on %s ended on %s", a.name,
                                                       edge_name(a.take_edge), edge_name(a.end_edge)));
        continue;
      end

      if (low && !a.error)
        broke("access taken in reset completed",
              $sformatf("%s taken on %s, two clk cycles or more into a core reset, completed", a.name,
                        edge_name(a.take_edge)));
      if (a.take_edge >= reference + p.bound && a.error)
        broke("access on or after the bound ended with apb_pslverr",
              $sformatf("%s taken on edge %0d after the reference edge ended with apb_pslverr", a.name,
                        a.take_edge - reference));
      if (!a.error && !$isunknown(a.expected) && a.read_data !== a.expected)
        broke(i >= first_post ? "register not at its reset value" : "pending read completed with wrong data",
              $sformatf("%s taken on %s returned 0x%0h, not 0x%0h (%s)", a.name, edge_name(a.take_edge),
                        a.read_data, a.expected, a.expectation));
`ifdef SWEEP_RTL
      if (!a.error && (a.services != 1 || a.service_epoch != a.take_epoch))
        broke("completed access not serviced once", $sformatf("%s completed after %0d services", a.name,
                                                              a.services));
      if (a.error && a.services > 0 && a.service_epoch == a.end_epoch)
        broke("access ended with apb_pslverr was serviced",
              $sformatf("%s ended with apb_pslverr after a service that no core reset followed", a.name));
`endif

      if (a.error && a.end_edge - reference > latest_end[p.family])
        latest_end[p.family] = a.end_edge - reference;
      if (a.error && a.take_edge - reference > latest_take[p.family])
        latest_take[p.family] = a.take_edge - reference;
    end

    if (case_dump)
      foreach (trace[i]) $display("SWEEP TRACE %s", trace[i]);

    wait_until(edge_ps(edges_through(now_ps()) + 3) + 1000);
  endtask

  // ==========================================================================
  // Directed cases: one-edge APB resets, core resets shorter than a pclk
  // cycle, and reads set up just before a core reset
  // ==========================================================================
  // Each case starts from an APB reset of three edges, which leaves both
  // toggles at 0, and then sets the registers with completed accesses, so
  // that the toggles stand at 0/0 or 1/1 as the case asks. model_mode and
  // model_arbitration follow every write that completes normally.
  logic [3:0] model_mode;
  logic [1:0] model_arbitration;
  bit         model_reset_done = 1'b0;

  function automatic void directed_start(string family, string name);
    case_index++;
    origin_edge = 0;
    trace.delete();
    case_dump = 1'b0;
    case_shortest = 0;
    case_name = $sformatf("%s case %0d: %s", family, case_index, name);
    if (!cases.exists(family)) cases[family] = 0;
    cases[family]++;
    case_family = family;
    if (!family_breaks.exists(family)) family_breaks[family] = 0;
  endfunction

  function automatic void directed_end();
    if (case_dump)
      foreach (trace[i]) $display("SWEEP TRACE %s", trace[i]);
  endfunction

  // The service count of a completed access, inside the design only
  function automatic void serviced_once(Access a);
`ifdef SWEEP_RTL
    if (!a.error && !a.hung && !a.dropped && a.core && a.services != 1)
      broke("completed access not serviced once", $sformatf("%s completed after %0d services", a.name,
                                                            a.services));
    if (a.error && a.services > 0 && a.service_epoch == a.end_epoch)
      broke("access ended with apb_pslverr was serviced",
            $sformatf("%s ended with apb_pslverr after a service that no core reset followed", a.name));
`endif
  endfunction

  task automatic directed_prepare(bit toggles_one, ref Access log[$]);
    Access  a;
    longint k = edges_through(now_ps()) + 1;
    int     core_accesses = 0;

    wait_until(edge_ps(k) + 2000);
    presetn = 1'b0;
    wait_until(edge_ps(k + 3) + 2000);
    presetn = 1'b1;
    wait_until(edge_ps(k + 3 + 3) - 1000);
    model_mode = mode_value(case_index + 1);
    if (model_mode == 4'h6) model_mode = 4'h9;
    a = new($sformatf("MODE write 0x%0h", model_mode), MODE, 1'b1, 32'(model_mode));
    transfer(a, k + 3 + 3, log);
    core_accesses++;
    if (HAS_ARBITRATION) begin
      model_arbitration = 2'(case_index % 3);
      a = new($sformatf("ARBITRATION write 0x%0h", model_arbitration), ARBITRATION, 1'b1,
              32'(model_arbitration));
      transfer(a, 0, log);
      core_accesses++;
    end
    if (core_accesses % 2 != int'(toggles_one)) begin
      a = new("MODE read", MODE, 1'b0, 32'h0);
      a.expected = 32'(model_mode);
      a.expectation = "the value written";
      transfer(a, 0, log);
    end
    foreach (log[i])
      if (log[i].error || log[i].hung || (!$isunknown(log[i].expected) && log[i].read_data !== log[i].expected))
        broke("access before the case failed", $sformatf("%s did not complete as it should", log[i].name));
    log.delete();
  endtask

  // An access of the follow-up list: 0 MODE read, 1 MODE write, 2 ARBITRATION
  // read, 3 ARBITRATION write, 4 SNAPSHOT write
  function automatic Access follow_up(int kind, int n);
    Access a;
    logic [3:0] value = mode_value(case_index + 2 + n);
    case (kind)
      1: a = new($sformatf("MODE write 0x%0h", value), MODE, 1'b1, 32'(value));
      2: a = new("ARBITRATION read", ARBITRATION, 1'b0, 32'h0);
      3: a = new($sformatf("ARBITRATION write 0x%0h", 2'(n + case_index)), ARBITRATION, 1'b1,
                 32'(2'(n + case_index)));
      4: a = new("SNAPSHOT write", SNAPSHOT, 1'b1, 32'h0);
      default: a = new("MODE read", MODE, 1'b0, 32'h0);
    endcase
    return a;
  endfunction

  // Reads against the model; a write that completes normally updates it
  function automatic void model_access(Access a, bit after);
    if (a.error || a.hung || a.dropped) return;
    if (a.write) begin
      if (a.address == MODE) model_mode = a.data[3:0];
      if (a.address == ARBITRATION) model_arbitration = a.data[1:0];
    end else if (a.address == MODE && a.read_data !== 32'(model_mode)) begin
      broke(after ? "register not at its reset value or last write" : "pending read completed with wrong data",
            $sformatf("%s taken on %s returned 0x%0h, not 0x%0h", a.name, edge_name(a.take_edge),
                      a.read_data, model_mode));
    end else if (a.address == ARBITRATION && a.read_data !== 32'(model_arbitration)) begin
      broke(after ? "register not at its reset value or last write" : "pending read completed with wrong data",
            $sformatf("%s taken on %s returned 0x%0h, not 0x%0h", a.name, edge_name(a.take_edge),
                      a.read_data, model_arbitration));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Case 1: presetn seen low on one pclk edge, access on the first edge out
  // --------------------------------------------------------------------------
  // presetn falls fall_ns after edge P - 1 and rises rise_ns after edge P,
  // or after edge P + 1 for a reset of two edges. The APB side leaves its
  // reset on edge P + 3 (P + 4), where the first access is set up, and
  // five more follow back to back. No core reset: every access completes
  // normally, and the registers keep their values.
  task automatic apb_edge_case(bit toggles_one, real fall_ns, real rise_ns, int edges, int first_kind);
    Access  log[$];
    Access  a;
    longint p;
    longint reference;
    int     kinds [6] = '{0, 1, 0, 3, 2, 4};

    directed_start("apb_edge", $sformatf("toggles %0d/%0d, presetn falls %.1f ns after edge P - 1 and rises %.1f ns after edge P + %0d, first access of kind %0d",
                   toggles_one, toggles_one, fall_ns, rise_ns, edges - 1, first_kind));
    directed_prepare(toggles_one, log);
    p = edges_through(now_ps()) + 3;
    origin_edge = p;
    wait_until(edge_ps(p - 1) + longint'(fall_ns * 1000.0));
    presetn = 1'b0;
    note("presetn falls");
    wait_until(edge_ps(p + edges - 1) + longint'(rise_ns * 1000.0));
    presetn = 1'b1;
    note("presetn rises");
    reference = p + edges - 1 + 3;
    kinds[0] = first_kind;
    for (int n = 0; n < 6; n++) begin
      if (!HAS_ARBITRATION && (kinds[n] == 2 || kinds[n] == 3)) kinds[n] = n % 2;
      a = follow_up(kinds[n], n);
      transfer(a, n == 0 ? reference : 0, log);
      if (n == 0 && a.take_edge != reference)
        broke("first access not on the first edge out of reset", $sformatf("%s taken on %s", a.name,
                                                                          edge_name(a.take_edge)));
      if (a.error)
        broke("access after a one-edge APB reset ended with apb_pslverr",
              $sformatf("%s taken on %s, %0d edges after the APB side left its reset", a.name,
                        edge_name(a.take_edge), a.take_edge - reference));
      model_access(a, 1'b1);
      serviced_once(a);
    end
    directed_end();
  endtask

  // --------------------------------------------------------------------------
  // Case 2: a core reset shorter than one pclk cycle, accesses back to back
  // --------------------------------------------------------------------------
  // A write is taken on edge E, rst_n falls offset_ns after E for length clk
  // cycles, and six accesses follow back to back from the write's end. The
  // registers hold their reset values after the reset unless written after
  // it, no access hangs or is serviced twice, and an access taken on the
  // fifth edge after rst_n rises or later completes normally.
  task automatic short_reset_case(bit toggles_one, int write_kind, real offset_ns, int length);
    Access  log[$];
    Access  a;
    longint e;
    longint fall;
    longint rise;
    longint reference;
    int     kinds [6] = '{0, 1, 0, 3, 2, 0};

    directed_start("short", $sformatf("toggles %0d/%0d, %s taken on edge E, rst_n low %0d clk cycles from %.1f ns after E",
                   toggles_one, toggles_one, write_kind ? "ARBITRATION write" : "MODE write", length, offset_ns));
    directed_prepare(toggles_one, log);
    case_shortest = length;
    e = edges_through(now_ps()) + 2;
    fall = edge_ps(e) + longint'(offset_ns * 1000.0);
    rise = fall + length * clk_ps;
    origin_edge = edges_through(fall);
    reference = edges_through(rise);
    fork
      begin
        wait_until(fall);
        rst_n = 1'b0;
        note("rst_n falls");
        wait_until(rise);
        rst_n = 1'b1;
        note($sformatf("rst_n rises; the bound is %s", edge_name(reference + bound_alone)));
      end
      begin
        if (write_kind && HAS_ARBITRATION)
          a = new("ARBITRATION write 0x3", ARBITRATION, 1'b1, 32'h3);
        else
          a = new($sformatf("MODE write 0x%0h", mode_value(case_index + 7)), MODE, 1'b1,
                  32'(mode_value(case_index + 7)));
        transfer(a, e, log);
        for (int n = 0; n < 6; n++) begin
          if (!HAS_ARBITRATION && (kinds[n] == 2 || kinds[n] == 3)) kinds[n] = n % 2;
          a = follow_up(kinds[n], n);
          transfer(a, 0, log);
        end
        // One more read on the bound, when the bus reaches it first
        if (edges_through(now_ps() - 1001) + 2 <= reference + bound_alone) begin
          a = follow_up(0, 6);
          transfer(a, reference + bound_alone, log);
        end
      end
    join

    // The model: values before the reset for accesses taken before rst_n
    // falls or within two clk cycles of it, which complete only when
    // serviced before the synchronized reset; reset values from rst_n rising
    foreach (log[i]) begin
      longint take_ps = edge_ps(log[i].take_edge);
      a = log[i];
      if (take_ps >= fall + 2 * clk_ps && take_ps < rise && a.core && !a.error && !a.hung)
        broke("access taken in reset completed", $sformatf("%s taken on %s completed", a.name,
                                                           edge_name(a.take_edge)));
      if (take_ps >= rise && !model_reset_done) begin
        model_mode = 4'h6;
        model_arbitration = 2'h3;
        model_reset_done = 1'b1;
      end
      if (a.take_edge >= reference + bound_alone && a.error)
        broke("access on or after the bound ended with apb_pslverr",
              $sformatf("%s taken on edge %0d after rst_n rose ended with apb_pslverr", a.name,
                        a.take_edge - reference));
      if (take_ps < fall + 2 * clk_ps || take_ps >= rise) model_access(a, take_ps >= rise);
      serviced_once(a);
    end
    model_reset_done = 1'b0;
    directed_end();
  endtask

  // --------------------------------------------------------------------------
  // Case 3: a MODE read set up lead_ns before rst_n falls
  // --------------------------------------------------------------------------
  // The read ends with apb_pslverr, or completes normally with the value
  // written before the reset. MODE reads 0x6 on the bound after the reset.
  task automatic read_before_case(real lead_ns, int length);
    Access  log[$];
    Access  a;
    longint e;
    longint fall;
    longint rise;
    longint reference;

    directed_start("read_before", $sformatf("MODE read taken on edge E, rst_n falls %.2f ns after E for %0d clk cycles",
                   lead_ns, length));
    directed_prepare(case_index % 2, log);
    case_shortest = length;
    e = edges_through(now_ps()) + 2;
    fall = edge_ps(e) + longint'(lead_ns * 1000.0);
    rise = fall + length * clk_ps;
    origin_edge = edges_through(fall);
    reference = edges_through(rise);
    fork
      begin
        wait_until(fall);
        rst_n = 1'b0;
        note("rst_n falls");
        wait_until(rise);
        rst_n = 1'b1;
        note("rst_n rises");
      end
      begin
        a = new("MODE read", MODE, 1'b0, 32'h0);
        transfer(a, e, log);
        if (!a.error && !a.hung && a.read_data !== 32'(model_mode))
          broke("read set up before a core reset returned wrong data",
                $sformatf("%s taken on %s completed with 0x%0h, not 0x%0h", a.name, edge_name(a.take_edge),
                          a.read_data, model_mode));
        serviced_once(a);
        a = follow_up(0, 0);
        transfer(a, reference + bound_alone, log);
        if (a.error || a.hung || a.read_data !== 32'h6)
          broke("register not at its reset value", $sformatf("%s taken on %s: %s, data 0x%0h", a.name,
                edge_name(a.take_edge), a.error ? "apb_pslverr" : a.hung ? "hung" : "completed", a.read_data));
        serviced_once(a);
      end
    join
    directed_end();
  endtask

  // --------------------------------------------------------------------------
  // A short core reset inside an APB reset
  // --------------------------------------------------------------------------
  // presetn is low for apb_ns from 1 ns after an edge, and rst_n falls
  // offset_ns after presetn rises (negative: before) for length clk cycles.
  // A MODE write is set up on the first edge out of the APB reset and four
  // accesses follow back to back. A write that ends with apb_pslverr has no
  // effect, and one taken on the bound or later completes normally.
  task automatic inside_case(bit toggles_one, real apb_ns, real offset_ns, int length);
    Access  log[$];
    Access  a;
    longint k;
    longint apb_fall;
    longint apb_rise;
    longint fall;
    longint rise;
    longint reference;
    int     kinds [4] = '{0, 1, 0, 3};

    directed_start("inside", $sformatf("toggles %0d/%0d, presetn low %.1f ns, rst_n low %0d clk cycles from %.1f ns after presetn rises",
                   toggles_one, toggles_one, apb_ns, length, offset_ns));
    directed_prepare(toggles_one, log);
    case_shortest = length;
    k = edges_through(now_ps()) + 2;
    apb_fall = edge_ps(k) + 1000;
    apb_rise = apb_fall + longint'(apb_ns * 1000.0);
    fall = apb_rise + longint'(offset_ns * 1000.0);
    rise = fall + length * clk_ps;
    origin_edge = edges_through(apb_fall);
    reference = edges_through(apb_rise) + 3;
    if (edges_through(rise) > reference) reference = edges_through(rise);
    fork
      begin
        wait_until(apb_fall);
        presetn = 1'b0;
        note("presetn falls");
        wait_until(apb_rise);
        presetn = 1'b1;
        note("presetn rises");
      end
      begin
        wait_until(fall);
        rst_n = 1'b0;
        note("rst_n falls");
        wait_until(rise);
        rst_n = 1'b1;
        note($sformatf("rst_n rises; the bound is %s", edge_name(reference + bound_alone + apb_margin)));
      end
    join
    model_mode = 4'h6;
    model_arbitration = 2'h3;
    a = new($sformatf("MODE write 0x%0h", mode_value(case_index + 3)), MODE, 1'b1, 32'(mode_value(case_index + 3)));
    transfer(a, edges_through(apb_rise) + 3, log);
    for (int n = 0; n < 4; n++) begin
      if (!HAS_ARBITRATION && kinds[n] == 3) kinds[n] = 1;
      a = follow_up(kinds[n], n);
      transfer(a, 0, log);
    end
    a = follow_up(0, 4);
    transfer(a, reference + bound_alone + apb_margin, log);
    foreach (log[i]) begin
      a = log[i];
      if (a.take_edge >= reference + bound_alone + apb_margin && a.error)
        broke("access on or after the bound ended with apb_pslverr",
              $sformatf("%s taken on edge %0d after the later reset ended with apb_pslverr", a.name,
                        a.take_edge - reference));
      model_access(a, 1'b1);
      serviced_once(a);
    end
    directed_end();
  endtask

  // --------------------------------------------------------------------------
  // An APB reset that the master does not see
  // --------------------------------------------------------------------------
  // A write is taken on edge E and presetn is low from lead_ns before edge
  // E + pulse_edge to rise_ns after it, so that the design's synchronizer
  // sees it on one edge, while the master keeps the transfer going. The
  // transfer must end, with or without apb_pslverr, and be serviced at most
  // once. The accesses after it complete normally.
  task automatic blind_case(bit toggles_one, int pulse_edge, real lead_ns, real rise_ns, bit write);
    Access  log[$];
    Access  a;
    longint e;
    longint reference;

    directed_start("blind", $sformatf("toggles %0d/%0d, %s taken on edge E, presetn low from %.1f ns before edge E + %0d to %.1f ns after it, unseen by the master",
                   toggles_one, toggles_one, write ? "MODE write" : "MODE read", lead_ns, pulse_edge, rise_ns));
    directed_prepare(toggles_one, log);
    e = edges_through(now_ps()) + 2;
    origin_edge = e;
    reference = e + pulse_edge + 3;
    fork
      begin
        wait_until(edge_ps(e + pulse_edge) - longint'(lead_ns * 1000.0));
        presetn = 1'b0;
        note("presetn falls");
        wait_until(edge_ps(e + pulse_edge) + longint'(rise_ns * 1000.0));
        presetn = 1'b1;
        note("presetn rises");
      end
      begin
        if (write) a = new($sformatf("MODE write 0x%0h", mode_value(case_index + 4)), MODE, 1'b1,
                           32'(mode_value(case_index + 4)));
        else       a = new("MODE read", MODE, 1'b0, 32'h0);
        a.blind = 1'b1;
        transfer(a, e, log);
`ifdef SWEEP_RTL
        if (a.services > 1)
          broke("access serviced twice", $sformatf("%s serviced %0d times", a.name, a.services));
`endif
        if (!a.write && !a.error && !a.hung && a.read_data !== 32'(model_mode))
          broke("read across an unseen APB reset returned wrong data",
                $sformatf("%s returned 0x%0h, not 0x%0h", a.name, a.read_data, model_mode));
      end
    join
    a = new($sformatf("MODE write 0x%0h", mode_value(case_index + 6)), MODE, 1'b1, 32'(mode_value(case_index + 6)));
    transfer(a, reference, log);
    if (a.error || a.hung)
      broke("access after an unseen APB reset failed", $sformatf("%s taken on %s: %s", a.name,
            edge_name(a.take_edge), a.error ? "apb_pslverr" : "hung"));
    model_access(a, 1'b1);
    serviced_once(a);
    for (int n = 0; n < 3; n++) begin
      a = follow_up(n == 1 ? 1 : 0, n);
      transfer(a, 0, log);
      if (a.error || a.hung)
        broke("access after an unseen APB reset failed", $sformatf("%s taken on %s: %s", a.name,
              edge_name(a.take_edge), a.error ? "apb_pslverr" : "hung"));
      model_access(a, 1'b1);
      serviced_once(a);
    end
    directed_end();
  endtask

  task automatic directed();
    real fall_ns [4] = '{0.5, 2.0, 5.0, 9.5};
    real rise_ns [4] = '{0.5, 2.0, 5.0, 9.5};
    int  longest = int'((PCLK_PS - 1) / clk_ps);

    // Case 1: toggles 1/1 and 0/0, one edge and two, every first access kind
    for (int t = 1; t >= 0; t--)
      foreach (fall_ns[i])
        foreach (rise_ns[j])
          for (int edges = 1; edges <= 2; edges++)
            for (int kind = 0; kind < 5; kind++)
              apb_edge_case(t, fall_ns[i], rise_ns[j], edges, kind);

    // Case 2: every length below one pclk cycle, falls from 1 to 45 ns
    // after the write's take edge
    for (int length = 1; length <= longest; length++)
      for (real offset = 1.0; offset <= 45.0; offset += 1.7)
        for (int t = 0; t < 2; t++)
          short_reset_case(t, (length + int'(offset)) % 2, offset, length);

    // Case 3: falls from 5 to 25 ns after the read's take edge, resets of
    // three clk cycles, of about five pclk cycles and of fifty clk cycles
    for (real lead = 5.0; lead <= 25.0; lead += 0.25) begin
      read_before_case(lead, 3);
      read_before_case(lead, 50);
    end

    // Short core resets from 30 ns before presetn rises to 28 ns after it,
    // while the core side may still see the APB reset
    for (int t = 0; t < 2; t++)
      for (real offset = -30.0; offset <= 28.0; offset += 1.3)
        for (int length = 1; length <= 3; length++)
          inside_case(t, 25.0 + 12.3 * t, offset, length);

    // One-edge APB resets across each edge of a transfer, unseen by the master
    for (int t = 0; t < 2; t++)
      for (int edge_index = 0; edge_index <= 4; edge_index++)
        for (int w = 0; w < 2; w++) begin
          blind_case(t, edge_index, 2.0, 2.0, w);
          blind_case(t, edge_index, 8.5, 0.7, w);
        end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================
  task automatic isolated(int length, int phase, int kind, int lead, bit probe);
    Plan p = new();
    p.family = probe ? "probe" : "isolated";
    p.kind   = kind;
    p.lead   = lead;
    p.phase  = phase;
    p.lengths.push_back(length);
    p.probe  = probe;
    p.probe_start = 1 + (length + phase) % 4;
    p.bound  = bound_alone;
    run_case(p);
  endtask

  task automatic close_pair(int first, int gap, int second, int phase, bit probe);
    Plan p = new();
    p.family = "double";
    p.kind   = (first + gap + second + phase) % 4;
    p.lead   = phase % 2;
    p.phase  = phase;
    p.lengths.push_back(first);
    p.lengths.push_back(second);
    p.gaps.push_back(gap);
    p.probe  = probe;
    p.probe_start = 1 + (first + gap + second + phase) % 11;
    p.bound  = bound_close;
    run_case(p);
  endtask

  task automatic with_apb(int length, real offset_ns, real apb_length_ns, int phase);
    Plan p = new();
    p.family = "apb";
    p.kind   = 0;
    p.lead   = offset_ns < 0 ? 3 : 0;
    p.phase  = phase;
    p.lengths.push_back(length);
    p.probe  = phase >= 4;
    p.probe_start = 1 + (length + phase + int'(apb_length_ns)) % 5;
    p.bound  = bound_alone + apb_margin;
    p.apb    = 1'b1;
    p.apb_offset_ns = offset_ns;
    p.apb_length_ns = apb_length_ns;
    run_case(p);
  endtask

  task automatic sweep();
    int  lengths_first [5]  = '{1, 3, 8, 21, 34};
    int  gaps [3]           = '{1, 6, 24};
    int  lengths_second [3] = '{1, 5, 30};
    int  apb_lengths [4]    = '{1, 4, 17, 50};
    real apb_pulses [3]     = '{14.6, 37.3, 61.9};
    real offsets [6];

    // Single core resets of every length at every phase
    for (int length = 1; length <= LONGEST; length++)
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int kind = 0; kind < 4; kind++)
          for (int lead = 0; lead < 3; lead++)
            isolated(length, phase, kind, lead, 1'b0);
        isolated(length, phase, (length + phase) % 4, phase % 3, 1'b1);
      end

    // Two core resets within eight pclk cycles
    foreach (lengths_first[i])
      foreach (gaps[j])
        foreach (lengths_second[k])
          for (int phase = 0; phase < PHASES; phase++)
            close_pair(lengths_first[i], gaps[j], lengths_second[k], phase, phase >= 4);

    // APB reset meeting a core reset
    foreach (apb_lengths[i]) begin
      real core_ns = apb_lengths[i] * clk_ps / 1000.0;
      offsets = '{-21.7, -8.2, 0.9, core_ns / 2.0, core_ns + 3.1, core_ns + 24.9};
      foreach (offsets[j])
        foreach (apb_pulses[k])
          for (int phase = 0; phase < PHASES; phase += 3)
            with_apb(apb_lengths[i], offsets[j], apb_pulses[k], phase);
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
`ifdef SWEEP_RTL
    void'($value$plusargs("late_sync=%s", late_sync));
    if (late_sync != "") begin
      bound_alone++;
      bound_close++;
      apb_margin++;
    end
`endif
    clk_ps = 2 * longint'(period_ns * 500.0);
    $display("SWEEP clk period %.3f ns, pclk period 10 ns%s%s", clk_ps / 1000.0,
             HAS_ARBITRATION ? ", ARBITRATION checked" : "",
`ifdef SWEEP_RTL
             {", services counted inside the design",
              late_sync == "" ? "" : {", synchronizer ", late_sync, " resolving one clk cycle late"}}
`else
             ", port-level checks only"
`endif
             );

    // Bring-up, outside the sweep
    wait_until(edge_ps(6) + 4200);
    presetn = 1'b1;
    wait_until(next_negedge(edge_ps(8)));
    rst_n = 1'b1;
    wait_until(edge_ps(40) + 1000);

    sweep();
    directed();

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    foreach (cases[family])
      $display("SWEEP %s: %0d cases, %0d rule breaks", family, cases[family], family_breaks[family]);
    $display("SWEEP accesses: %0d taken, %0d ended with apb_pslverr, %0d dropped by presetn", taken_count,
             error_count, dropped_count);
    $display("SWEEP pending core accesses: %0d completed, %0d ended with apb_pslverr", pending_completed,
             pending_errors);
    $display("SWEEP accesses taken two clk cycles or more into a core reset: %0d", low_taken);
    $display("SWEEP first accesses taken after the bound because the bus was busy: %0d", bound_late);
`ifdef SWEEP_RTL
    $display("SWEEP services of the core side: %0d", service_count);
`endif
    foreach (latest_end[family])
      $display("FIGURE sweep.%s.latest_error_edge %0d", family, latest_end[family]);
    foreach (latest_take[family])
      $display("FIGURE sweep.%s.latest_error_take_edge %0d", family, latest_take[family]);
    foreach (rule_count[rule])
      $display("SWEEP rule \"%s\" broken in %0d cases, with core resets as long as %0d clk cycles, first %s",
               rule, rule_count[rule], rule_longest[rule], rule_case[rule]);
    if (rule_count.num() == 0) $display("SWEEP PASS");
    else                       $display("SWEEP FAILED %0d rules broken", rule_count.num());
    $finish;
  end

endmodule
