// ============================================================================
// ifu_ref_model.sv : reference model of the fetch unit
// ============================================================================

package ifu_ref_model;

  // ==========================================================================
  // Sizes and rules
  // ==========================================================================
  localparam int SETS               = 256;
  localparam int WAYS               = 4;
  localparam int ORDER_GROUPS       = 8;
  localparam int TAG_INIT_CYCLES    = 256;
  localparam int SYNC_STAGES        = 2;
  localparam int LATENCY_FIRST_PAIR = 7;
  localparam int LATENCY_LATER_PAIR = 8;
  localparam int DEFAULT_DEPTH      = 4;
  localparam int MIN_DEPTH          = 3;
  localparam int MAX_DEPTH          = 6;
  localparam int KILL_SHOWN         = 2;
  localparam int IGNORE_CYCLES      = 3;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] REG_MODE          = 12'h000;
  localparam bit [11:0] REG_SNAPSHOT      = 12'h004;
  localparam bit [11:0] REG_CONFLICT_P0   = 12'h008;
  localparam bit [11:0] REG_CONFLICT_P1   = 12'h00C;
  localparam bit [11:0] REG_FILL_WAIT     = 12'h010;
  localparam bit [11:0] REG_PARITY_ERRORS = 12'h014;
  localparam bit [11:0] REG_STATUS        = 12'h018;

  localparam bit [3:0] MODE_RESET         = 4'h6;
  localparam int       MODE_SINGLE_ISSUE  = 0;
  localparam int       MODE_PARITY_CHECK  = 1;
  localparam int       MODE_COUNT_ENABLE  = 2;
  localparam int       MODE_PARITY_INJECT = 3;

  typedef enum int {
    REGISTER_UNMAPPED,
    REGISTER_CORE_RW,
    REGISTER_CORE_WO,
    REGISTER_CORE_RO,
    REGISTER_APB_RO
  } register_kind_t;

  function automatic register_kind_t register_kind(bit [11:0] address);
    case ({address[11:2], 2'b00})
      REG_MODE:          return REGISTER_CORE_RW;
      REG_SNAPSHOT:      return REGISTER_CORE_WO;
      REG_CONFLICT_P0,
      REG_CONFLICT_P1,
      REG_FILL_WAIT,
      REG_PARITY_ERRORS: return REGISTER_CORE_RO;
      REG_STATUS:        return REGISTER_APB_RO;
      default:           return REGISTER_UNMAPPED;
    endcase
  endfunction

  // Unmapped addresses and writes to read-only registers end at once with
  // an error. Core registers also do so while the core is in reset.
  function automatic bit access_is_error(bit [11:0] address, bit write, bit core_in_reset);
    register_kind_t kind = register_kind(address);
    if (kind == REGISTER_UNMAPPED)
      return 1;
    if (write && (kind == REGISTER_CORE_RO || kind == REGISTER_APB_RO))
      return 1;
    if (kind != REGISTER_APB_RO && core_in_reset)
      return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Windows and blocks
  // ==========================================================================
  typedef struct {
    bit [47:0] start;
    bit [1:0]  taken;
    bit [5:0]  end0;
    bit [5:0]  end1;
    bit [5:0]  target0;
    bit [33:0] frame;
  } window_t;

  typedef struct {
    bit       half;
    bit [4:0] first;
    bit [4:0] last;
  } span_t;

  // Cut one segment of a line at the 32-byte boundary
  function automatic void add_segment(bit [5:0] from, bit [5:0] upto, ref span_t spans[$]);
    span_t span;
    if (from[5] == upto[5]) begin
      span.half  = from[5];
      span.first = from[4:0];
      span.last  = upto[4:0];
      spans.push_back(span);
    end else begin
      span.half  = 1'b0;
      span.first = from[4:0];
      span.last  = 5'd31;
      spans.push_back(span);
      span.half  = 1'b1;
      span.first = 5'd0;
      span.last  = upto[4:0];
      spans.push_back(span);
    end
  endfunction

  function automatic void split_window(window_t window, ref span_t spans[$]);
    bit [5:0] start = window.start[5:0];
    spans.delete();
    if (!window.taken[0]) begin
      add_segment(start, 6'd63, spans);
    end else begin
      add_segment(start, window.end0, spans);
      if (window.taken[1])
        add_segment(window.target0, window.end1, spans);
    end
  endfunction

  // Physical line, bits 45:6
  function automatic bit [39:0] window_line(window_t window);
    return {window.frame, window.start[11:6]};
  endfunction

  function automatic bit [7:0] line_set(bit [39:0] line);
    return line[7:0];
  endfunction

  function automatic bit [31:0] line_tag(bit [39:0] line);
    return line[39:8];
  endfunction

  // Line and start offset back to a window with unused upper bits
  function automatic window_t make_window(bit [39:0] line, bit [5:0] start, bit [35:0] upper);
    window_t window;
    window.start   = {upper, line[5:0], start};
    window.frame   = line[39:6];
    window.taken   = 2'b00;
    window.end0    = 6'd0;
    window.end1    = 6'd0;
    window.target0 = 6'd0;
    return window;
  endfunction

  // ==========================================================================
  // Backing memory
  // ==========================================================================
  function automatic bit [63:0] mix64(bit [63:0] value);
    value ^= value >> 33;
    value *= 64'hff51_afd7_ed55_8ccd;
    value ^= value >> 33;
    value *= 64'hc4ce_b9fe_1a85_ec53;
    value ^= value >> 33;
    return value;
  endfunction

  // Every 32-byte half holds a hash of its physical address
  function automatic bit [255:0] half_data(bit [39:0] line, bit half);
    bit [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64({20'h5bac4, line, half, word[2:0]});
    return data;
  endfunction

  // ==========================================================================
  // Sequence numbers
  // ==========================================================================
  function automatic bit [5:0] seq_of(longint position);
    return position[5:0];
  endfunction

  // Issued blocks of one pipeline: issue buffer, tag and arbitrate stages,
  // and the delivery credit from the data stage to the packet register
  function automatic int pipeline_blocks(int depth);
    return depth + 5;
  endfunction

  // Blocks a cluster may hold that allocation has not taken
  function automatic int holding_limit(int depth);
    return 32 - pipeline_blocks(depth);
  endfunction

  // ==========================================================================
  // Tags, victim choice and parity
  // ==========================================================================
  class cache_model;
    bit        valid[SETS][WAYS];
    bit [31:0] tag[SETS][WAYS];
    bit        bad_parity[SETS][WAYS];
    bit [1:0]  round_robin;

    function new();
      reset();
    endfunction

    // Tag initialization writes invalid words with good parity
    function void reset();
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++) begin
          valid[set][way]      = 0;
          tag[set][way]        = '0;
          bad_parity[set][way] = 0;
        end
      round_robin = 0;
    endfunction

    function int find(bit [39:0] line, bit parity_check);
      int set = line_set(line);
      for (int way = 0; way < WAYS; way++)
        if (valid[set][way] && tag[set][way] == line_tag(line) &&
            !(parity_check && bad_parity[set][way]))
          return way;
      return -1;
    endfunction

    function bit present(bit [39:0] line, bit parity_check);
      return find(line, parity_check) >= 0;
    endfunction

    // A way failing parity is taken first, then the lowest invalid way, then
    // the round-robin way
    function int choose_victim(bit [39:0] line, bit parity_check);
      int set = line_set(line);
      if (parity_check)
        for (int way = 0; way < WAYS; way++)
          if (bad_parity[set][way])
            return way;
      for (int way = 0; way < WAYS; way++)
        if (!valid[set][way])
          return way;
      return round_robin;
    endfunction

    function int allocate(bit [39:0] line, bit parity_check, bit parity_inject);
      int set = line_set(line);
      int way = choose_victim(line, parity_check);
      valid[set][way]      = 0;
      bad_parity[set][way] = parity_inject;
      round_robin++;
      return way;
    endfunction

    function void install(bit [39:0] line, int way, bit parity_inject);
      int set = line_set(line);
      valid[set][way]      = 1;
      tag[set][way]        = line_tag(line);
      bad_parity[set][way] = parity_inject;
    endfunction

    function bit [39:0] line_in(int set, int way);
      return {tag[set][way], set[7:0]};
    endfunction
  endclass

  // ==========================================================================
  // Redirect resolution
  // ==========================================================================
  // One redirect request at the pins. The bench names blocks by unbounded
  // position. A cluster names only blocks it holds, which stay within 63 of
  // the youngest, so the modulo-64 age rule and a plain comparison agree.
  typedef struct {
    bit     valid;
    longint position;
  } redirect_t;

  typedef struct {
    longint pins_cycle;
    longint position;
    bit     back_end;
  } kill_record_t;

  class redirect_model;
    kill_record_t recent[$];
    bit           winner_back_end;

    function void reset();
      recent.delete();
      winner_back_end = 0;
    endfunction

    // A cluster resteer in the three cycles after a kill is ignored when it
    // names a block younger than that kill's block, and always after a
    // back-end kill. The age is the one from before the kill, which the
    // positions give directly.
    function bit stale(longint cycle, longint position);
      foreach (recent[index])
        if (cycle - recent[index].pins_cycle >= 1 &&
            cycle - recent[index].pins_cycle <= IGNORE_CYCLES &&
            (recent[index].back_end || position > recent[index].position))
          return 1;
      return 0;
    endfunction

    // Returns the position named by the winning redirect, or -1 for none
    function longint resolve(longint cycle, redirect_t back_end, redirect_t cluster[2]);
      longint winner = -1;
      winner_back_end = 0;
      if (back_end.valid) begin
        winner          = back_end.position;
        winner_back_end = 1;
      end else begin
        for (int index = 0; index < 2; index++)
          if (cluster[index].valid && !stale(cycle, cluster[index].position))
            if (winner < 0 || cluster[index].position < winner)
              winner = cluster[index].position;
      end
      while (recent.size() > 0 && cycle - recent[0].pins_cycle > IGNORE_CYCLES)
        void'(recent.pop_front());
      if (winner >= 0)
        recent.push_back('{cycle, winner, winner_back_end});
      return winner;
    endfunction
  endclass

  // ==========================================================================
  // Predictor restart
  // ==========================================================================
  // From the cycle in which a kill is applied, accepted windows are dropped
  // until one carries bp_restart. The window of the application cycle is
  // dropped even with bp_restart, because the kill that starts the new
  // discarding is applied after it.
  class restart_model;
    bit pending;

    function void reset();
      pending = 0;
    endfunction

    function void kill_applied();
      pending = 1;
    endfunction

    // Whether an accepted window is taken
    function bit take(bit restart, bit kill_this_cycle);
      if (kill_this_cycle)
        return 0;
      if (!pending)
        return 1;
      if (restart) begin
        pending = 0;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
