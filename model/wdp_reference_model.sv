// ===========================================================================
// wdp_reference_model.sv          Reference model of lugger_wdp
// ===========================================================================

`timescale 1ns / 1ps

package wdp_reference_model_pkg;

  // =========================================================================
  // Register map and coding constants
  // =========================================================================

  localparam logic [7:0]  REG_CONTROL      = 8'h00;
  localparam logic [7:0]  REG_TIMING       = 8'h04;
  localparam logic [7:0]  REG_STATUS       = 8'h08;
  localparam logic [7:0]  REG_TAG_MISMATCH = 8'h0C;
  localparam logic [7:0]  REG_POISON       = 8'h10;
  localparam logic [7:0]  REG_REFUSED      = 8'h14;
  localparam logic [7:0]  REG_LOST         = 8'h18;

  localparam logic [31:0] TIMING_DEFAULT   = 32'h0000_0203;
  localparam logic [1:0]  OPCODE_WRITE     = 2'b10;
  localparam logic [1:0]  OPCODE_SHARED    = 2'b11;
  localparam real         UNKNOWN_TIME     = 1.0e9;
  localparam logic [9:0]  CHECK_INVERT     = 10'h003;

  localparam int          COUNTERS         = 4;
  localparam int          COUNT_MISMATCH   = 0;
  localparam int          COUNT_POISON     = 1;
  localparam int          COUNT_REFUSED    = 2;
  localparam int          COUNT_LOST       = 3;
  localparam int          COUNT_LIMIT      = 16'hFFFF;

  typedef enum int {
    FATE_SEND,
    FATE_REFUSED,
    FATE_LOST,
    FATE_EITHER,
    FATE_OLD,
    FATE_WINDOW
  } fate_t;

  // =========================================================================
  // SEC-DED code and burst layout
  // =========================================================================

  function automatic logic [9:0] secded_check(input logic [277:0] data);
    logic [9:0] check;
    int         index;
    check = '0;
    index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int column = 0; column < 1024; column++) begin
        if (index < 278 && $countones(column) == weight) begin
          if (data[index])
            check ^= column[9:0];
          index++;
        end
      end
    end
    return check;
  endfunction

  function automatic logic [287:0] make_burst(input logic [255:0] sector,
                                              input logic [21:0]  metadata,
                                              input bit           uncorrectable);
    logic [9:0] check;
    check = secded_check({metadata, sector});
    if (uncorrectable)
      check ^= CHECK_INVERT;
    return {check, metadata, sector};
  endfunction

  function automatic logic [6:0] command_phase0(input logic [1:0] opcode,
                                                input logic       auto_precharge,
                                                input logic [3:0] bank);
    return {opcode, auto_precharge, bank};
  endfunction

  // =========================================================================
  // One command half
  // =========================================================================

  class wdp_half;
    int           id;
    int           position;
    int           epoch;
    int           window;
    bit           subchannel;
    bit           pair;
    bit           shared;
    bit           either_mode;
    fate_t        fate;
    logic [6:0]   slot;
    logic [5:0]   tag;
    logic [3:0]   bank;
    logic [5:0]   column;
    logic         auto_precharge;
    logic [5:0]   gap;
    int           wrlat;
    int           spacing;
    bit           mismatch;
    bit           poison;
    logic [287:0] burst;
    realtime      accept_time;
    realtime      ready_time;
    bit           alone;
  endclass

  // Sector accepted for a slot that still holds an unread one
  typedef struct {
    logic [7:0]   index;
    logic [255:0] data;
  } held_sector_t;

  typedef wdp_half     half_queue_t[$];
  typedef logic [29:0] meta_queue_t[$];
  typedef realtime     time_queue_t[$];

  // =========================================================================
  // Model
  // =========================================================================

  class wdp_reference_model;

    // Failures and deliberate corruption of one expectation
    int            errors;
    string         inject;
    int            inject_at;

    // Register file in the cfg domain
    bit            cfg_efficiency;
    int            cfg_spacing;
    int            cfg_wrlat;

    // Copy applied in the core, used for every accepted command
    bit            core_efficiency;
    int            core_spacing;
    int            core_wrlat;

    // Mode change with commands flowing
    bit            window_open;
    int            window_number;
    bit            window_old_efficiency;
    int            window_min_spacing;
    bit            window_switched[int];

    // Core state seen through the streams
    int            epoch;
    int            next_position[2];
    half_queue_t   pending[2];
    meta_queue_t   meta_queue[2];
    time_queue_t   meta_time[2];
    bit            slot_valid[2][128];
    logic [255:0]  slot_data[2][128];
    realtime       slot_time[2][128];
    held_sector_t  held_sectors[$];
    realtime       last_accept[2];
    bit            dfi_down;

    // Write latency, command accepted to command on the pins
    real           core_period_ns;
    real           dfi_period_ns;
    int            crossing_cycles;
    real           latency_max;
    int            latency_checks;

    // Halves waiting for the DFI, and retired halves whose slot is not yet free
    half_queue_t   expected[2];
    half_queue_t   retired[2];
    int            position_seen[2];

    // Slots the testbench may reuse, as {sub-channel, slot}
    logic [7:0]    released[$];

    // Status counters as ranges of the unbounded sum of their steps. The
    // block never steps a count down, so a count that stops at COUNT_LIMIT
    // reads as that sum clamped to the limit.
    int            count_low[COUNTERS];
    int            count_high[COUNTERS];
    int            ambiguous;

    // DFI monitor
    logic [95:0]   data_due[2][longint];
    int            data_id[2][longint];
    longint        cutoff;
    bit            dfi_in_reset;
    longint        last_issue[2];
    realtime       last_issue_time[2];
    wdp_half       last_half[2];
    half_queue_t   in_flight[2];
    longint        flight_end[2][$];
    int            last_discarded;
    int            last_cut;
    longint        burst_cycle[$];
    int            burst_channel[$];
    int            burst_number;
    realtime       issue_time[int];

    function new();
      errors = 0;
      inject = "";
      inject_at = 0;
      epoch = 0;
      window_number = 0;
      core_period_ns = 1.0;
      dfi_period_ns = 0.9375;
      crossing_cycles = 7;
      latency_max = 0.0;
      latency_checks = 0;
      burst_number = 0;
      cfg_reset();
      core_efficiency = 0;
      core_spacing = cfg_spacing;
      core_wrlat = cfg_wrlat;
      core_reset();
      dfi_in_reset = 0;
      cutoff = 0;
      last_discarded = 0;
      last_cut = 0;
      for (int sc = 0; sc < 2; sc++)
        last_issue[sc] = -1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 25)
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

    // =======================================================================
    // Registers
    // =======================================================================

    function void cfg_reset();
      cfg_efficiency = 0;
      cfg_spacing = TIMING_DEFAULT[4:0];
      cfg_wrlat = TIMING_DEFAULT[10:8];
    endfunction

    function void reg_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL: cfg_efficiency = data[0];
        REG_TIMING: begin
          cfg_spacing = data[4:0] < 3 ? 3 : int'(data[4:0]);
          cfg_wrlat = data[10:8] == 0 ? 1 : (data[10:8] > 4 ? 4 : int'(data[10:8]));
        end
        default: ;
      endcase
      if (window_open && cfg_spacing < window_min_spacing)
        window_min_spacing = cfg_spacing;
    endfunction

    function logic [31:0] timing_word(int spacing, int wrlat);
      logic [31:0] word;
      word = '0;
      word[4:0] = spacing[4:0];
      word[10:8] = wrlat[2:0];
      return word;
    endfunction

    // Value every register must read once the block is quiet
    function logic [31:0] register_value(logic [7:0] address);
      logic [31:0] value;
      value = '0;
      case (address)
        REG_CONTROL:      value[0] = cfg_efficiency;
        REG_TIMING:       value = timing_word(cfg_spacing, cfg_wrlat);
        REG_STATUS:       value[2:0] = {1'b1, core_efficiency, 1'b0};
        REG_TAG_MISMATCH: value[15:0] = 16'(count_read(count_low[COUNT_MISMATCH]));
        REG_POISON:       value[15:0] = 16'(count_read(count_low[COUNT_POISON]));
        REG_REFUSED:      value[15:0] = 16'(count_read(count_low[COUNT_REFUSED]));
        REG_LOST:         value[15:0] = 16'(count_read(count_low[COUNT_LOST]));
        default: ;
      endcase
      if (inject == "register" && address == REG_TIMING)
        value[0] = ~value[0];
      return value;
    endfunction

    // A count takes each step up to its limit and then holds there until a
    // core reset
    function int count_read(int sum);
      return sum > COUNT_LIMIT ? COUNT_LIMIT : sum;
    endfunction

    function int counter_of(logic [7:0] address);
      case (address)
        REG_TAG_MISMATCH: return COUNT_MISMATCH;
        REG_POISON:       return COUNT_POISON;
        REG_REFUSED:      return COUNT_REFUSED;
        REG_LOST:         return COUNT_LOST;
        default:          return -1;
      endcase
    endfunction

    function void check_read(logic [7:0] address, logic [31:0] data, string context_name);
      int counter;
      counter = counter_of(address);
      if ($isunknown(data)) begin
        fail($sformatf("%s: read of 0x%02h returned %h", context_name, address, data));
        return;
      end
      if (counter >= 0) begin
        int low;
        int high;
        low = count_read(count_low[counter]);
        high = count_read(count_high[counter]);
        if (inject == "counter") begin
          low++;
          high++;
        end
        if (data[31:16] != 0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
          fail($sformatf("%s: register 0x%02h read %0d, expected %0d to %0d",
                         context_name, address, data, low, high));
      end else if (data !== register_value(address)) begin
        fail($sformatf("%s: register 0x%02h read %h, expected %h",
                       context_name, address, data, register_value(address)));
      end
    endfunction

    // A STATUS read at any time, with the core running only in its applied mode
    function void check_running_mode(logic [31:0] data, string context_name);
      if ($isunknown(data[2:1]))
        fail($sformatf("%s: STATUS read %h", context_name, data));
      else if (data[2] && data[1] != core_efficiency)
        fail($sformatf("%s: STATUS %h shows the core running with efficiency %b, applied %b",
                       context_name, data, data[1], core_efficiency));
    endfunction

    // Refused and lost halves are counted exactly once between them. A count
    // read at its limit only bounds its sum from below.
    function void check_refused_lost(logic [31:0] refused, logic [31:0] lost, string context_name);
      int sum;
      int low;
      int high;
      sum = int'(refused[15:0]) + int'(lost[15:0]);
      low = count_low[COUNT_REFUSED] + count_low[COUNT_LOST] + ambiguous;
      high = count_high[COUNT_REFUSED] + count_high[COUNT_LOST];
      if (refused[15:0] == COUNT_LIMIT || lost[15:0] == COUNT_LIMIT)
        low = sum;
      if (sum < low || sum > high)
        fail($sformatf("%s: refused + lost = %0d, expected %0d to %0d", context_name, sum, low, high));
    endfunction

    function void count(int counter, int low, int high);
      count_low[counter] += low;
      count_high[counter] += high;
    endfunction

    // =======================================================================
    // Configuration changes
    // =======================================================================

    function void apply_core_config();
      core_efficiency = cfg_efficiency;
      core_spacing = cfg_spacing;
      core_wrlat = cfg_wrlat;
    endfunction

    // Commands accepted while a mode bit change is on its way may be treated
    // in either mode, and take the smaller spacing.
    function void open_window();
      window_open = 1;
      window_number++;
      window_old_efficiency = core_efficiency;
      window_min_spacing = core_spacing < cfg_spacing ? core_spacing : cfg_spacing;
      window_switched[window_number] = 0;
    endfunction

    function void close_window();
      window_open = 0;
      if (cfg_wrlat != core_wrlat)
        fail("testbench: tphy_wrlat changed inside a mode change window");
      apply_core_config();
    endfunction

    // =======================================================================
    // Streams
    // =======================================================================

    function void sector_accepted(logic [7:0] index, logic [255:0] data);
      int sc;
      sc = index[7];
      if (slot_valid[sc][index[6:0]]) begin
        held_sectors.push_back('{index, data});
        return;
      end
      slot_valid[sc][index[6:0]] = 1;
      slot_data[sc][index[6:0]] = data;
      slot_time[sc][index[6:0]] = $realtime;

      // A sector behind a held one enters staging only after that one does,
      // at a time the streams do not show, so its half is left out of the
      // latency check.
      if (held_sectors.size() > 0)
        slot_time[sc][index[6:0]] = $realtime + UNKNOWN_TIME;
      resolve(sc);
    endfunction

    function void meta_accepted(logic [29:0] word);
      int sc;
      sc = word[28];
      meta_queue[sc].push_back(word);

      // Metadata behind a push to a full queue waits for a pop
      if (meta_queue[0].size() > 128 || meta_queue[1].size() > 128)
        meta_time[sc].push_back($realtime + UNKNOWN_TIME);
      else
        meta_time[sc].push_back($realtime);
      resolve(sc);
    endfunction

    function void command_accepted(logic [31:0] word, int id, realtime now);
      bit pair;
      pair = word[31];
      for (int sc = 0; sc < 2; sc++) begin
        if (pair || word[30] == sc) begin
          wdp_half half;
          half = new();
          half.id = id;
          half.position = next_position[sc]++;
          half.epoch = epoch;
          half.window = 0;
          half.subchannel = sc;
          half.pair = pair;
          half.slot = word[29:23];
          half.tag = word[22:17];
          half.bank = word[16:13];
          half.column = word[12:7];
          half.auto_precharge = word[6];
          half.gap = word[5:0];
          half.wrlat = core_wrlat;
          half.spacing = core_spacing;
          half.shared = pair && core_efficiency;
          half.either_mode = 0;
          half.fate = (!pair && core_efficiency) ? FATE_REFUSED : FATE_SEND;
          half.accept_time = now;
          half.alone = pending[sc].size() == 0 && expected[sc].size() == 0 && retired[sc].size() == 0
                    && now - last_accept[sc] >= 10 * core_period_ns;
          last_accept[sc] = now;
          if (window_open) begin
            half.window = window_number;
            half.spacing = window_min_spacing;
            if (cfg_efficiency != window_old_efficiency) begin
              if (!pair)
                fail("testbench: single command inside a mode change window");
              half.either_mode = 1;
            end
          end
          if (dfi_down)
            half.fate = half.fate == FATE_REFUSED ? FATE_EITHER : FATE_WINDOW;
          pending[sc].push_back(half);
        end
      end
      resolve(0);
      resolve(1);
    endfunction

    // A half leaves the head of its queue once its sector and metadata are in
    function void resolve(int sc);
      while (pending[sc].size() > 0) begin
        wdp_half     half;
        logic [29:0] meta;
        half = pending[sc][0];
        if (meta_queue[sc].size() == 0 || !slot_valid[sc][half.slot])
          break;
        void'(pending[sc].pop_front());
        meta = meta_queue[sc].pop_front();
        half.ready_time = meta_time[sc].pop_front();
        if (slot_time[sc][half.slot] > half.ready_time)
          half.ready_time = slot_time[sc][half.slot];
        half.poison = meta[29];
        half.mismatch = meta[27:22] != half.tag;
        half.burst = make_burst(slot_data[sc][half.slot], meta[21:0], half.poison || half.mismatch);
        slot_valid[sc][half.slot] = 0;
        promote_held({sc[0], half.slot});
        case (half.fate)
          FATE_SEND: begin
            count(COUNT_MISMATCH, half.mismatch, half.mismatch);
            count(COUNT_POISON, half.poison, half.poison);
            expected[sc].push_back(half);
          end
          FATE_WINDOW: begin
            count(COUNT_MISMATCH, 0, half.mismatch);
            count(COUNT_POISON, 0, half.poison);
            count(COUNT_LOST, 0, 1);
            expected[sc].push_back(half);
          end
          FATE_REFUSED: begin
            count(COUNT_REFUSED, 1, 1);
            retired[sc].push_back(half);
          end
          FATE_EITHER: begin
            count(COUNT_REFUSED, 0, 1);
            count(COUNT_LOST, 0, 1);
            ambiguous++;
            retired[sc].push_back(half);
          end
          FATE_LOST: begin
            count(COUNT_LOST, 1, 1);
            retired[sc].push_back(half);
          end
          default: fail("model: unexpected fate at resolution");
        endcase
      end
      release_retired(sc);
    endfunction

    // The oldest sector held for a slot takes the slot once it is read
    function void promote_held(logic [7:0] index);
      foreach (held_sectors[i]) begin
        if (held_sectors[i].index == index) begin
          slot_valid[index[7]][index[6:0]] = 1;
          slot_data[index[7]][index[6:0]] = held_sectors[i].data;
          slot_time[index[7]][index[6:0]] = $realtime;
          held_sectors.delete(i);
          return;
        end
      end
    endfunction

    // A retired slot is free in the block once a later half of its queue was issued
    function void release_retired(int sc);
      while (retired[sc].size() > 0 && retired[sc][0].position < position_seen[sc]) begin
        wdp_half half;
        half = retired[sc].pop_front();
        if (half.epoch == epoch)
          released.push_back({sc[0], half.slot});
      end
    endfunction

    function void release_all_retired();
      for (int sc = 0; sc < 2; sc++) begin
        while (retired[sc].size() > 0) begin
          wdp_half half;
          half = retired[sc].pop_front();
          if (half.epoch == epoch)
            released.push_back({sc[0], half.slot});
        end
      end
    endfunction

    function bit quiet();
      for (int sc = 0; sc < 2; sc++) begin
        if (pending[sc].size() != 0 || data_due[sc].num() != 0)
          return 0;
        for (int i = 0; i < expected[sc].size(); i++)
          if (expected[sc][i].fate != FATE_WINDOW && expected[sc][i].fate != FATE_OLD)
            return 0;
      end
      return 1;
    endfunction

    // Data cycles of issued bursts not yet seen on the DFI
    function int data_pending();
      return data_due[0].num() + data_due[1].num();
    endfunction

    // Counters once read stand as exact values, and one read at its limit
    // stays there
    function void adopt_counts(logic [31:0] mismatch, logic [31:0] poison,
                               logic [31:0] refused, logic [31:0] lost);
      int value[COUNTERS];
      value = '{int'(mismatch[15:0]), int'(poison[15:0]), int'(refused[15:0]), int'(lost[15:0])};
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count_low[counter] = value[counter];
        count_high[counter] = value[counter];
      end
      ambiguous = 0;
    endfunction

    function void adopt_count(int counter, logic [31:0] value);
      count_low[counter] = int'(value[15:0]);
      count_high[counter] = int'(value[15:0]);
    endfunction

    function int outstanding();
      return pending[0].size() + pending[1].size() + expected[0].size() + expected[1].size();
    endfunction

    // =======================================================================
    // Resets
    // =======================================================================

    // Everything the core holds is cleared. Halves already packed may still
    // leave the FIFO, in order, until the restart.
    function void core_reset();
      epoch++;
      held_sectors.delete();
      for (int sc = 0; sc < 2; sc++) begin
        pending[sc].delete();
        meta_queue[sc].delete();
        meta_time[sc].delete();
        retired[sc].delete();
        for (int slot = 0; slot < 128; slot++)
          slot_valid[sc][slot] = 0;
        for (int i = 0; i < expected[sc].size(); i++)
          expected[sc][i].fate = FATE_OLD;
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count_low[counter] = 0;
        count_high[counter] = 0;
      end
      ambiguous = 0;
      core_efficiency = cfg_efficiency;
      core_spacing = cfg_spacing;
      core_wrlat = cfg_wrlat;
      window_open = 0;
      released.delete();
    endfunction

    function void core_restarted();
      for (int sc = 0; sc < 2; sc++) begin
        while (expected[sc].size() > 0 && expected[sc][0].fate == FATE_OLD)
          void'(expected[sc].pop_front());
        for (int i = 0; i < expected[sc].size(); i++)
          if (expected[sc][i].fate == FATE_OLD)
            fail("model: packed half behind a new one after a core reset");
      end
    endfunction

    // Called for the first dfi_clk edge after dfi_rst_n falls, once the
    // monitor has judged that edge. The reset is asserted asynchronously and
    // the logic resets at that edge, so nothing that is not on the pins by
    // then will be sent.
    function void dfi_reset_acted(longint cycle);
      cutoff = cycle;
      dfi_in_reset = 1;
      last_discarded = 0;
      last_cut = 0;
      for (int sc = 0; sc < 2; sc++) begin
        longint      due[$];
        logic [95:0] beats[longint];
        // Burst cut off. The data cycle sampled at this edge was still on the
        // pins when dfi_rst_n fell, and the PHY ignores it. A half accepted
        // before the last core reset may or may not be counted.
        while (in_flight[sc].size() > 0) begin
          wdp_half half;
          longint  last_cycle;
          half = in_flight[sc].pop_front();
          last_cycle = flight_end[sc].pop_front();
          if (last_cycle < cycle)
            continue;
          last_discarded++;
          last_cut++;
          if (half.epoch == epoch)
            count(COUNT_LOST, 1, 1);
          else
            count(COUNT_LOST, 0, 1);
        end

        beats = data_due[sc];
        foreach (beats[c])
          if (c > cutoff)
            due.push_back(c);
        foreach (due[i]) begin
          data_due[sc].delete(due[i]);
          data_id[sc].delete(due[i]);
        end
        while (expected[sc].size() > 0) begin
          wdp_half half;
          half = expected[sc].pop_front();
          last_discarded++;
          case (half.fate)
            FATE_SEND: begin
              count(COUNT_MISMATCH, -int'(half.mismatch), 0);
              count(COUNT_POISON, -int'(half.poison), 0);
              count(COUNT_LOST, 1, 1);
            end
            FATE_WINDOW: count(COUNT_LOST, 1, 0);
            default: ;
          endcase
          half.fate = FATE_LOST;
          retired[sc].push_back(half);
        end
        for (int i = 0; i < pending[sc].size(); i++) begin
          case (pending[sc][i].fate)
            FATE_SEND, FATE_WINDOW, FATE_REFUSED: pending[sc][i].fate = FATE_LOST;
            default: ;
          endcase
        end
        // A refused half is known to be counted once a later half went out
        for (int i = 0; i < retired[sc].size(); i++) begin
          if (retired[sc][i].fate == FATE_REFUSED && retired[sc][i].position >= position_seen[sc]) begin
            retired[sc][i].fate = FATE_EITHER;
            count(COUNT_REFUSED, -1, 0);
            count(COUNT_LOST, 0, 1);
            ambiguous++;
          end
        end
        last_issue[sc] = -1;
        last_half[sc] = null;
      end
    endfunction

    function void dfi_reset_released();
      dfi_in_reset = 0;
    endfunction

    function void set_dfi_down(bit down);
      dfi_down = down;
    endfunction

    // Window halves that never left are lost
    function void settle();
      for (int sc = 0; sc < 2; sc++) begin
        if (pending[sc].size() > 0)
          fail($sformatf("SC%0d: %0d command halves never got their sector or metadata",
                         sc, pending[sc].size()));
        while (expected[sc].size() > 0) begin
          wdp_half half;
          half = expected[sc].pop_front();
          if (half.fate == FATE_WINDOW)
            count(COUNT_LOST, 1, 0);
          else if (half.fate != FATE_OLD)
            fail($sformatf("SC%0d: command %0d (slot %0d) never appeared on the DFI",
                           sc, half.id, half.slot));
        end
      end
      release_all_retired();
    endfunction

    // =======================================================================
    // DFI monitor, one call per dfi_clk edge
    // =======================================================================

    function bit fields_match(wdp_half half, logic [55:0] address, bit shared);
      return address[6:0] == command_phase0(shared ? OPCODE_SHARED : OPCODE_WRITE,
                                            half.auto_precharge, half.bank)
          && address[13:7] == {1'b0, half.column};
    endfunction

    // Next half of a sub-channel for an observed command, skipping halves
    // that are allowed to be missing
    function wdp_half take(int sc, logic [55:0] address, bit shared, longint cycle);
      while (expected[sc].size() > 0) begin
        wdp_half head;
        head = expected[sc][0];
        if (head.fate == FATE_OLD && !fields_match(head, address, shared)) begin
          while (expected[sc].size() > 0 && expected[sc][0].fate == FATE_OLD)
            void'(expected[sc].pop_front());
          continue;
        end
        if (head.fate == FATE_WINDOW && !fields_match(head, address, shared)) begin
          void'(expected[sc].pop_front());
          count(COUNT_LOST, 1, 0);
          retired[sc].push_back(head);
          continue;
        end
        break;
      end
      if (expected[sc].size() == 0) begin
        fail($sformatf("dfi%0d cycle %0d: command %h with no write pending", sc, cycle, address[13:0]));
        return null;
      end
      return expected[sc].pop_front();
    endfunction

    function void check_half(wdp_half half, int sc, logic [55:0] address, bit shared, longint cycle);
      bit form_ok;
      if (half.either_mode) begin
        bit new_form;
        new_form = shared != half.shared;
        if (!new_form && window_switched[half.window])
          fail($sformatf("dfi%0d cycle %0d: command %0d in the old mode after the new one", sc, cycle, half.id));
        if (new_form)
          window_switched[half.window] = 1;
        form_ok = 1;
      end else begin
        form_ok = shared == half.shared;
      end
      if (!form_ok)
        fail($sformatf("dfi%0d cycle %0d: command %0d sent %s, expected %s", sc, cycle, half.id,
                       shared ? "shared" : "alone", half.shared ? "shared" : "alone"));
      if (!fields_match(half, address, shared) || (inject == "phase" && half.id == inject_at))
        fail($sformatf("dfi%0d cycle %0d: command %0d address %h, expected bank %0d column %0d ap %0d opcode %b",
                       sc, cycle, half.id, address[13:0], half.bank, half.column, half.auto_precharge,
                       shared ? OPCODE_SHARED : OPCODE_WRITE));
    endfunction

    function int least_interval(int sc, wdp_half half);
      int minimum;
      minimum = half.spacing < last_half[sc].spacing ? half.spacing : last_half[sc].spacing;
      if (last_half[sc].gap > minimum)
        minimum = last_half[sc].gap;
      return minimum;
    endfunction

    // Earliest time the spacing counter of a sub-channel lets a half go
    function realtime counter_free(int sc, wdp_half half);
      if (last_issue[sc] < 0 || last_half[sc] == null)
        return 0.0;
      return last_issue_time[sc] + least_interval(sc, half) * dfi_period_ns + 0.01;
    endfunction

    // A half that finds its sector and metadata present and its queue,
    // packer and FIFO empty reaches the FIFO within 8 core cycles, whatever
    // the order of the sectors, and the crossing adds at most
    // crossing_cycles DFI cycles. A sector taken 3 cycles before the command
    // is in its macro or write buffer by then, even if ingress waited.
    function void check_latency(wdp_half first, wdp_half second, realtime now, realtime counters);
      realtime latest_accept;
      realtime allowed;
      bit      eligible;
      latest_accept = first.accept_time;
      eligible = first.alone && first.ready_time <= first.accept_time - 3 * core_period_ns;
      if (second != null) begin
        if (second.accept_time > latest_accept)
          latest_accept = second.accept_time;
        eligible = eligible && second.alone && second.ready_time <= second.accept_time - 3 * core_period_ns;
      end
      if (now - latest_accept > latency_max)
        latency_max = now - latest_accept;
      if (!eligible)
        return;
      latency_checks++;
      allowed = latest_accept + 8 * core_period_ns + crossing_cycles * dfi_period_ns;
      if (counters > allowed)
        allowed = counters;
      if (now > allowed + 0.01)
        fail($sformatf("command %0d on the DFI %0.3f ns after it was accepted, bound %0.3f ns",
                       first.id, now - latest_accept, allowed - latest_accept));
    endfunction

    function void issue(wdp_half half, int sc, longint cycle, realtime now);
      int wrlat;
      int interval;
      int minimum;
      wrlat = half.wrlat;
      if (inject == "latency" && half.id == inject_at)
        wrlat++;

      // Interval after the previous command of this sub-channel: the spacing
      // (the smaller one across a configuration change) or the earlier
      // command's issue gap
      if (last_issue[sc] >= 0 && last_half[sc] != null) begin
        interval = int'(cycle - last_issue[sc]);
        minimum = least_interval(sc, half);
        if (inject == "spacing")
          minimum++;
        if (interval < minimum)
          fail($sformatf("dfi%0d cycle %0d: command %0d only %0d cycles after command %0d, minimum %0d",
                         sc, cycle, half.id, interval, last_half[sc].id, minimum));
      end
      last_issue[sc] = cycle;
      last_issue_time[sc] = now;
      last_half[sc] = half;

      // Bursts whose data may still be on the pins
      while (flight_end[sc].size() > 0 && flight_end[sc][0] < cycle) begin
        void'(in_flight[sc].pop_front());
        void'(flight_end[sc].pop_front());
      end
      in_flight[sc].push_back(half);
      flight_end[sc].push_back(cycle + wrlat + 2);

      // Data cycles
      for (int k = 0; k < 3; k++) begin
        longint      due;
        logic [95:0] data;
        due = cycle + wrlat + k;
        data = half.burst[96 * k +: 96];
        if (inject == "data" && half.id == inject_at && k == 1)
          data[37] = ~data[37];
        if (data_due[sc].exists(due))
          fail($sformatf("dfi%0d cycle %0d: burst of command %0d reloads a burst register before beat 23 of command %0d",
                         sc, cycle, half.id, data_id[sc][due]));
        if (!(dfi_in_reset && due > cutoff)) begin
          data_due[sc][due] = data;
          data_id[sc][due] = half.id;
        end
      end

      issue_time[half.id] = now;
      burst_cycle.push_back(cycle);
      burst_channel.push_back(sc);
      burst_number++;
      if (half.fate == FATE_WINDOW) begin
        count(COUNT_MISMATCH, half.mismatch, 0);
        count(COUNT_POISON, half.poison, 0);
        count(COUNT_LOST, 0, -1);
      end
      if (half.position >= position_seen[sc])
        position_seen[sc] = half.position + 1;
      if (half.epoch == epoch && half.fate != FATE_OLD)
        released.push_back({sc[0], half.slot});
      release_retired(sc);
    endfunction

    function void dfi_sample(longint cycle, realtime now,
                             logic [55:0] address0, logic [7:0] cs0, logic [95:0] wrdata0, logic [7:0] enable0,
                             logic [55:0] address1, logic [7:0] cs1, logic [95:0] wrdata1, logic [7:0] enable1);
      logic [55:0] address[2];
      logic [7:0]  cs[2];
      logic [95:0] wrdata[2];
      logic [7:0]  enable[2];
      bit          command[2];
      realtime     counters;
      address = '{address0, address1};
      cs = '{cs0, cs1};
      wrdata = '{wrdata0, wrdata1};
      enable = '{enable0, enable1};

      // Data beats
      for (int sc = 0; sc < 2; sc++) begin
        if (data_due[sc].exists(cycle)) begin
          if (enable[sc] !== 8'hFF || wrdata[sc] !== data_due[sc][cycle])
            fail($sformatf("dfi%0d cycle %0d: burst of command %0d en %h data %h, expected en ff data %h",
                           sc, cycle, data_id[sc][cycle], enable[sc], wrdata[sc], data_due[sc][cycle]));
          data_due[sc].delete(cycle);
          data_id[sc].delete(cycle);
        end else if (enable[sc] !== 8'h00 || wrdata[sc] !== '0) begin
          fail($sformatf("dfi%0d cycle %0d: wrdata_en %h wrdata %h outside a burst", sc, cycle, enable[sc], wrdata[sc]));
        end
      end

      // Command phases
      for (int sc = 0; sc < 2; sc++) begin
        command[sc] = 0;
        if ($isunknown(cs[sc]) || $isunknown(address[sc])) begin
          fail($sformatf("dfi%0d cycle %0d: unknown command phases cs %b address %h", sc, cycle, cs[sc], address[sc]));
        end else if (cs[sc] != 0 || address[sc] != 0) begin
          command[sc] = 1;
          if (cs[sc] != 8'b0000_0011 || address[sc][55:14] != 0 || address[sc][13] != 0) begin
            fail($sformatf("dfi%0d cycle %0d: malformed command cs %b address %h", sc, cycle, cs[sc], address[sc]));
            command[sc] = 0;
          end
        end
      end

      if (command[0] && address[0][6:5] == OPCODE_SHARED) begin
        wdp_half first;
        wdp_half second;
        if (command[1])
          fail($sformatf("dfi1 cycle %0d: command phases beside a shared command", cycle));
        first = take(0, address[0], 1, cycle);
        second = take(1, address[0], 1, cycle);
        if (first != null && second != null) begin
          if (!first.pair || !second.pair || first.id != second.id)
            fail($sformatf("dfi0 cycle %0d: shared command joins SC0 command %0d with SC1 command %0d",
                           cycle, first.id, second.id));
          check_half(first, 0, address[0], 1, cycle);
          counters = counter_free(0, first);
          if (counter_free(1, second) > counters)
            counters = counter_free(1, second);
          check_latency(first, second, now, counters);
          issue(first, 0, cycle, now);
          issue(second, 1, cycle, now);
        end
      end else begin
        for (int sc = 0; sc < 2; sc++) begin
          if (command[sc]) begin
            if (address[sc][6:5] != OPCODE_WRITE) begin
              fail($sformatf("dfi%0d cycle %0d: opcode %b", sc, cycle, address[sc][6:5]));
            end else begin
              wdp_half half;
              half = take(sc, address[sc], 0, cycle);
              if (half != null) begin
                check_half(half, sc, address[sc], 0, cycle);
                check_latency(half, null, now, counter_free(sc, half));
                issue(half, sc, cycle, now);
              end
            end
          end
        end
      end
    endfunction

  endclass

endpackage
