`timescale 1ns/1ps

package tsc_model_pkg;

  // SIZES
  localparam int TAPS = 3;
  localparam int CHANNELS = 8;
  localparam int BLOCK_FRAMES = 4096;
  localparam int TABLE_WORDS = 2048;
  localparam int HISTORY_WORDS = 512;
  localparam int HISTORY_BASE = TABLE_WORDS;
  localparam int MEMORY_WORDS = TABLE_WORDS + HISTORY_WORDS;
  localparam int MAX_VALUES = 16;
  localparam logic [31:0] ID_VALUE = 32'h5453_4301;

  // COMMANDS AND STATUS
  localparam logic [7:0] CMD_REG_WRITE = 8'h01;
  localparam logic [7:0] CMD_REG_READ = 8'h02;
  localparam logic [7:0] CMD_TABLE_WRITE = 8'h03;
  localparam logic [7:0] CMD_TABLE_READ = 8'h04;
  localparam logic [7:0] CMD_HISTORY_READ = 8'h05;
  localparam logic [7:0] STATUS_REG_WRITE = 8'h81;
  localparam logic [7:0] STATUS_REG_READ = 8'h82;
  localparam logic [7:0] STATUS_TABLE_WRITE = 8'h83;
  localparam logic [7:0] STATUS_TABLE_READ = 8'h84;
  localparam logic [7:0] STATUS_HISTORY_READ = 8'h85;
  localparam logic [7:0] STATUS_UNKNOWN = 8'hE0;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'hE1;
  localparam logic [7:0] STATUS_ABORT = 8'hEA;

  // REGISTER ADDRESSES
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_MU_SKEW = 8'h02;
  localparam int REG_MU_BW = 8'h03;
  localparam int REG_E_MIN = 8'h04;
  localparam int REG_FETCH = 8'h05;
  localparam int REG_STATUS = 8'h06;
  localparam int REG_SKEW_EST = 8'h10;
  localparam int REG_BW_EST = 8'h18;
  localparam int REG_C_SNAP = 8'h20;
  localparam int REG_E_SNAP = 8'h28;
  localparam int REG_T_SNAP = 8'h30;

  // MEMORY WORD
  typedef struct {
    logic [31:0] value;
    bit          known;
    logic [31:0] other;      // second allowed value after a cut write
    bit          has_other;
  } word_t;

  // CONFIGURATION ACCESS
  typedef enum int {
    ACCESS_REG_WRITE,
    ACCESS_TABLE_WRITE,
    ACCESS_FETCH,
    ACCESS_REG_READ,
    ACCESS_TABLE_READ,
    ACCESS_HISTORY_READ
  } access_kind_t;

  typedef struct {
    int           id;
    access_kind_t kind;
    int           addr;
    logic [31:0]  data;
    longint       start;
    longint       applied;
    logic [31:0]  old_value;   // register or word before the write
    word_t        old_word;
    int           count;       // reads: distinct values seen
    logic [31:0]  values [MAX_VALUES];
    bit           any;         // reads: an unknown word or too many values
  } access_t;

  // WRITES LANDING AT THE END OF THIS CYCLE
  typedef struct {
    access_kind_t kind;
    int           addr;
    logic [31:0]  data;
  } write_t;

  // SHARED MEMORY CONTENTS
  class tsc_memory;
    word_t words [MEMORY_WORDS];

    function new();
      foreach (words[i]) begin
        words[i].value = '0;
        words[i].known = 0;
        words[i].other = '0;
        words[i].has_other = 0;
      end
    endfunction

    function tsc_memory copy();
      tsc_memory result;
      result = new this;
      return result;
    endfunction
  endclass

  function automatic longint unsigned word_hash(int addr, word_t entry);
    longint unsigned h;
    h = longint'(addr) * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (longint'(entry.value) * 64'hC2B2_AE3D_27D4_EB4F);
    h = h ^ (longint'(entry.known) << 61);
    if (entry.has_other) begin
      h = h ^ (longint'(entry.other) * 64'h1656_67B1_9E37_79F9) ^ 64'h2545_F491_4F6C_DD1D;
    end
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    return h;
  endfunction

  function automatic logic signed [11:0] channel_of(logic [95:0] frame, int k);
    return frame[12*k +: 12];
  endfunction

  function automatic logic [31:0] tap_word(int t0, int t1, int t2);
    logic [9:0] tap0;
    logic [9:0] tap1;
    logic [9:0] tap2;
    tap0 = t0[9:0];
    tap1 = t1[9:0];
    tap2 = t2[9:0];
    return {2'b00, tap2, tap1, tap0};
  endfunction

  function automatic bit reg_exists(int addr);
    return addr <= REG_STATUS || (addr >= REG_SKEW_EST && addr <= REG_T_SNAP);
  endfunction

  function automatic bit reg_writable(int addr);
    return (addr >= REG_CONTROL && addr <= REG_FETCH) || (addr >= REG_SKEW_EST && addr < REG_C_SNAP);
  endfunction

  // ONE CANDIDATE STATE OF THE BLOCK
  class tsc_model;
    // RESET SYNCHRONIZER
    bit          sync_first;
    bit          sync_second;
    bit          reset_seen;
    bit          in_reset;
    longint      cycle;

    // INPUT AND LOOKAHEAD
    bit          in_valid;
    logic [95:0] in_data;
    bit          la_valid;
    logic [95:0] la_data;
    bit          la_prev_valid;
    logic [11:0] la_prev7;

    // MULTIPLY STAGES AND OUTPUT
    bit          m_valid [3];
    logic [95:0] m_data [3];
    logic [95:0] m_block [3];
    bit          m_epoch [3];
    bit          out_valid;
    logic [95:0] out_data;
    logic [95:0] out_block;

    // TAPS AND FETCH
    logic signed [9:0] taps [CHANNELS][TAPS];
    logic signed [9:0] block_taps [CHANNELS][TAPS];   // taps at the last loop block end
    bit          epoch;
    bit          fetch_busy;
    longint      fetch_start;
    bit          fetch_held;
    bit          loop_request;
    bit          command_fetch;
    logic [31:0] fetch_words [CHANNELS];
    bit          fetch_unknown;
    bit          taps_unknown;

    // CORRELATOR
    bit          x_valid [2];
    bit          x_epoch [2];
    logic signed [7:0] x_a [2][CHANNELS];
    bit          prev_valid;
    bit          prev_epoch;
    logic signed [7:0] prev_a [CHANNELS];
    longint      sum_c [CHANNELS];
    longint      sum_e [CHANNELS];
    longint      sum_t;
    longint      sum_p;
    int          count;
    bit          waiting;

    // SNAPSHOT AND ESTIMATES
    longint      snap_c [CHANNELS];
    longint      snap_e [CHANNELS];
    longint      snap_t;
    longint      snap_p;
    bit          snap_fine;
    bit          update_due;       // block end with the loop enabled, one cycle ago
    bit          update_now;       // two cycles ago: the estimates load at the end of this cycle
    logic [15:0] skew_est [CHANNELS];
    logic [15:0] bw_est [CHANNELS];
    logic [15:0] block_count;

    // REGISTERS
    bit          loop_enable;
    logic [15:0] mu_skew;
    logic [15:0] mu_bw;
    logic [31:0] e_min;

    // MEMORIES
    tsc_memory   memory;
    word_t       overlay [int];
    longint unsigned memory_signature;
    longint      burst_end;
    int          burst_slot;
    word_t       burst_old [16];

    // CONFIGURATION
    access_t     accesses [$];
    write_t      writes_now [$];
    write_t      writes_later [$];  // land one cycle after this one
    int          applied [$];

    // OBSERVATIONS
    bit          track_block_taps;
    bit          block_end_now;
    longint      last_loop_block_end;
    int          blocks_seen;
    int          saturated_high;
    int          saturated_low;
    int          estimate_high;
    int          estimate_low;
    int          held_by_e_min;
    int          held_by_zero;

    function new();
      memory = new();
      memory_signature = 0;
      cycle = 0;
      sync_first = 1;
      sync_second = 1;
      reset_seen = 0;
      burst_end = -1;
      last_loop_block_end = -1;
      blocks_seen = 0;
      saturated_high = 0;
      saturated_low = 0;
      estimate_high = 0;
      estimate_low = 0;
      held_by_e_min = 0;
      held_by_zero = 0;
      track_block_taps = 0;
      reset_state();
    endfunction

    function tsc_model copy();
      tsc_model result;
      result = new this;
      return result;
    endfunction

    // MEMORY ACCESS
    function word_t get_word(int addr);
      if (overlay.exists(addr)) begin
        return overlay[addr];
      end
      return memory.words[addr];
    endfunction

    function void set_word(int addr, word_t entry);
      word_t previous;
      previous = get_word(addr);
      memory_signature = memory_signature ^ word_hash(addr, previous) ^ word_hash(addr, entry);
      overlay[addr] = entry;
    endfunction

    function void write_word(int addr, logic [31:0] value);
      word_t entry;
      entry.value = value;
      entry.known = 1;
      entry.other = '0;
      entry.has_other = 0;
      set_word(addr, entry);
    endfunction

    // Only the last candidate may fold its changes into the shared contents.
    function void fold();
      foreach (overlay[addr]) begin
        memory.words[addr] = overlay[addr];
      end
      overlay.delete();
    endfunction

    // RESET VALUES
    function void reset_state();
      in_valid = 0;
      in_data = '0;
      la_valid = 0;
      la_data = '0;
      la_prev_valid = 0;
      la_prev7 = '0;
      for (int i = 0; i < 3; i++) begin
        m_valid[i] = 0;
        m_data[i] = '0;
        m_block[i] = '0;
        m_epoch[i] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        x_valid[i] = 0;
        x_epoch[i] = 0;
        for (int k = 0; k < CHANNELS; k++) begin
          x_a[i][k] = '0;
        end
      end
      out_valid = 0;
      out_data = '0;
      out_block = '0;
      for (int k = 0; k < CHANNELS; k++) begin
        for (int i = 0; i < TAPS; i++) begin
          taps[k][i] = (i == 1) ? 10'sd256 : 10'sd0;
          block_taps[k][i] = taps[k][i];
        end
        prev_a[k] = '0;
        sum_c[k] = 0;
        sum_e[k] = 0;
        snap_c[k] = 0;
        snap_e[k] = 0;
        skew_est[k] = 16'h8000;
        bw_est[k] = 16'h8000;
        fetch_words[k] = '0;
      end
      epoch = 0;
      fetch_busy = 0;
      fetch_start = -10;
      fetch_held = 0;
      loop_request = 0;
      command_fetch = 0;
      fetch_unknown = 0;
      taps_unknown = 0;
      prev_valid = 0;
      prev_epoch = 0;
      sum_t = 0;
      sum_p = 0;
      count = 0;
      waiting = 0;
      snap_t = 0;
      snap_p = 0;
      snap_fine = 0;
      update_due = 0;
      update_now = 0;
      block_count = '0;
      loop_enable = 0;
      mu_skew = '0;
      mu_bw = '0;
      e_min = '0;
    endfunction

    // REGISTER AND MEMORY READS
    function logic [31:0] reg_value(int addr);
      if (addr == REG_ID) begin
        return ID_VALUE;
      end
      if (addr == REG_CONTROL) begin
        return {31'b0, loop_enable};
      end
      if (addr == REG_MU_SKEW) begin
        return {16'b0, mu_skew};
      end
      if (addr == REG_MU_BW) begin
        return {16'b0, mu_bw};
      end
      if (addr == REG_E_MIN) begin
        return e_min;
      end
      if (addr == REG_STATUS) begin
        return {16'b0, block_count};
      end
      if (addr >= REG_SKEW_EST && addr < REG_BW_EST) begin
        return {16'b0, skew_est[addr - REG_SKEW_EST]};
      end
      if (addr >= REG_BW_EST && addr < REG_C_SNAP) begin
        return {16'b0, bw_est[addr - REG_BW_EST]};
      end
      if (addr >= REG_C_SNAP && addr < REG_E_SNAP) begin
        return snap_c[addr - REG_C_SNAP][31:0];
      end
      if (addr >= REG_E_SNAP && addr < REG_T_SNAP) begin
        return snap_e[addr - REG_E_SNAP][31:0];
      end
      if (addr == REG_T_SNAP) begin
        return snap_t[32:1];
      end
      return '0;
    endfunction

    // RECORD WHAT AN OPEN READ COULD RETURN IN THIS CYCLE
    function void add_value(int index, logic [31:0] value);
      for (int i = 0; i < accesses[index].count; i++) begin
        if (accesses[index].values[i] == value) begin
          return;
        end
      end
      if (accesses[index].count == MAX_VALUES) begin
        accesses[index].any = 1;
        return;
      end
      accesses[index].values[accesses[index].count] = value;
      accesses[index].count++;
    endfunction

    function void record_reads();
      word_t entry;
      foreach (accesses[i]) begin
        if (accesses[i].start > cycle) begin
          continue;
        end
        case (accesses[i].kind)
          ACCESS_REG_READ: add_value(i, reg_value(accesses[i].addr));
          ACCESS_TABLE_READ, ACCESS_HISTORY_READ: begin
            entry = get_word(accesses[i].addr);
            if (!entry.known) begin
              accesses[i].any = 1;
            end
            else begin
              add_value(i, entry.value);
            end
            if (entry.has_other) begin
              add_value(i, entry.other);
            end
          end
          default: ;
        endcase
      end
    endfunction

    // FIR OF ONE FRAME IN LA
    function logic [95:0] correct(logic signed [9:0] use_taps [CHANNELS][TAPS], bit count_saturation);
      logic [95:0] result;
      logic signed [11:0] x_prev;
      logic signed [11:0] x_own;
      logic signed [11:0] x_next;
      logic signed [23:0] total;
      logic signed [23:0] shifted;
      logic signed [11:0] y;
      for (int k = 0; k < CHANNELS; k++) begin
        x_own = channel_of(la_data, k);
        if (k == 0) begin
          x_prev = la_prev_valid ? $signed(la_prev7) : x_own;
        end
        else begin
          x_prev = channel_of(la_data, k - 1);
        end
        if (k == CHANNELS - 1) begin
          x_next = in_valid ? channel_of(in_data, 0) : x_own;
        end
        else begin
          x_next = channel_of(la_data, k + 1);
        end
        total = use_taps[k][0] * x_prev + use_taps[k][1] * x_own + use_taps[k][2] * x_next;
        shifted = (total + 24'sd128) >>> 8;
        if (shifted > 24'sd2047) begin
          y = 12'sd2047;
          if (count_saturation && la_valid) begin
            saturated_high++;
          end
        end
        else if (shifted < -24'sd2048) begin
          y = -12'sd2048;
          if (count_saturation && la_valid) begin
            saturated_low++;
          end
        end
        else begin
          y = shifted[11:0];
        end
        result[12*k +: 12] = y;
      end
      return result;
    endfunction

    function void taps_from_words();
      for (int k = 0; k < CHANNELS; k++) begin
        for (int i = 0; i < TAPS; i++) begin
          taps[k][i] = $signed(fetch_words[k][10*i +: 10]);
        end
      end
    endfunction

    function int fetch_addr(int k);
      return k * 256 + {skew_est[k][15:11], bw_est[k][15:13]};
    endfunction

    function logic [15:0] step_estimate(logic [15:0] value, logic [15:0] mu, longint error);
      int next;
      if (error > 0) begin
        next = int'(value) + int'(mu);
        if (next > 16'hFFFF) begin
          estimate_high++;
          next = 16'hFFFF;
        end
        return next[15:0];
      end
      if (error < 0) begin
        next = int'(value) - int'(mu);
        if (next < 0) begin
          estimate_low++;
          next = 0;
        end
        return next[15:0];
      end
      return value;
    endfunction

    // BAND OF THE INPUT
    function int band_sign();
      if (!snap_fine) begin
        return 0;
      end
      if (512 * snap_p > snap_t) begin
        return 1;
      end
      if (512 * snap_p + snap_t < 0) begin
        return -1;
      end
      return 0;
    endfunction

    function longint weighted_energy(int j, int sign);
      return 4 * snap_e[j] + sign * (snap_e[(j + CHANNELS - 1) % CHANNELS] + snap_e[(j + 1) % CHANNELS]);
    endfunction

    // SENSITIVE POINTS OF THIS CYCLE
    function bit in_reset_next();
      return !sync_second;
    endfunction

    function bit block_end_pending();
      return sync_second && count == BLOCK_FRAMES;
    endfunction

    function bit update_pending();
      return sync_second && update_now;
    endfunction

    function bit fetch_start_pending();
      return sync_second && !fetch_busy && (loop_request || fetch_held || command_fetch);
    endfunction

    // ONE RISING EDGE OF CLK
    function void step(bit rst_n, bit valid, logic [95:0] data);
      bit rst;
      logic [95:0] corrected;
      logic [95:0] corrected_block;
      bit la_epoch;
      logic signed [7:0] a [CHANNELS];
      logic signed [7:0] a_prev [CHANNELS];
      longint term_c [CHANNELS];
      longint term_e [CHANNELS];
      longint term_t;
      longint term_p;
      longint difference;
      longint slope_difference [2];
      bit counted;
      bit epoch_change;
      bit block_end;
      bit fetch_request;
      bit fetch_now;
      bit hold_all;
      bit hold_zero;
      longint error;
      int band;
      longint weighted_total;
      int slot;
      word_t entry;

      rst = !sync_second;
      sync_second = sync_first;
      sync_first = rst_n;
      block_end_now = 0;
      in_reset = rst;

      if (rst) begin
        if (burst_end >= 0 && cycle <= burst_end) begin
          for (int r = 0; r < 16; r++) begin
            entry = get_word(HISTORY_BASE + burst_slot * 16 + r);
            if (burst_old[r].known && entry.known && burst_old[r].value != entry.value) begin
              entry.other = burst_old[r].value;
              entry.has_other = 1;
            end
            else if (!burst_old[r].known) begin
              entry.known = 0;
            end
            set_word(HISTORY_BASE + burst_slot * 16 + r, entry);
          end
        end
        burst_end = -1;
        writes_now.delete();
        writes_later.delete();
        for (int i = accesses.size() - 1; i >= 0; i--) begin
          if (accesses[i].kind == ACCESS_FETCH) begin
            accesses.delete(i);
          end
        end
        reset_state();
        reset_seen = 1;
        cycle++;
        return;
      end

      record_reads();

      // CORRECTION OF THE FRAME IN LA
      corrected = correct(taps, 1);
      corrected_block = track_block_taps ? correct(block_taps, 0) : corrected;
      la_epoch = epoch;

      // CORRELATOR ADD STAGE
      for (int k = 0; k < CHANNELS; k++) begin
        a[k] = x_a[1][k];
        a_prev[k] = prev_a[k];
      end
      term_t = 0;
      for (int k = 0; k < CHANNELS - 1; k++) begin
        term_c[k] = longint'(a[k]) * longint'(a[k + 1]);
      end
      term_c[7] = longint'(a_prev[7]) * longint'(a[0]);
      for (int k = 0; k < CHANNELS - 1; k++) begin
        if (k == 0) begin
          difference = 2 * longint'(a[0]) - longint'(a_prev[7]) - longint'(a[1]);
        end
        else begin
          difference = 2 * longint'(a[k]) - longint'(a[k - 1]) - longint'(a[k + 1]);
        end
        term_e[k] = difference * difference;
        if (k < 2) begin
          slope_difference[k] = difference;
        end
      end
      difference = 2 * longint'(a_prev[7]) - longint'(a_prev[6]) - longint'(a[0]);
      term_e[7] = difference * difference;
      for (int k = 0; k < CHANNELS; k++) begin
        term_t += term_e[k];
      end

      // Bits [9:2] of a slope difference are the difference divided by 4, rounded down.
      term_p = (slope_difference[0] >>> 2) * (slope_difference[1] >>> 2);
      counted = x_valid[1] && prev_valid && (x_epoch[1] == prev_epoch) && !waiting;
      epoch_change = x_epoch[1] != prev_epoch;
      block_end = count == BLOCK_FRAMES;

      // FETCH SEQUENCE
      fetch_request = loop_request || command_fetch;
      fetch_now = 0;
      if (fetch_busy) begin
        if (fetch_request) begin
          fetch_held = 1;
        end
      end
      else if (fetch_request || fetch_held) begin
        fetch_now = 1;
      end
      loop_request = 0;
      command_fetch = 0;
      if (fetch_busy && cycle == fetch_start + 3) begin
        taps_from_words();
        taps_unknown = fetch_unknown;
        epoch = !epoch;
        fetch_busy = 0;
      end
      if (fetch_now) begin
        fetch_unknown = 0;
        for (int k = 0; k < CHANNELS; k++) begin
          entry = get_word(fetch_addr(k));
          fetch_words[k] = entry.value;
          if (!entry.known || entry.has_other) begin
            fetch_unknown = 1;
          end
        end
        fetch_busy = 1;
        fetch_start = cycle;
        fetch_held = 0;
      end

      // UPDATE, TWO CYCLES AFTER A LOOP BLOCK END
      // It reads the snapshot, which loaded at that block end and holds until the next one.
      if (update_now) begin
        hold_all = snap_t[32:1] < e_min;
        hold_zero = 1;
        if (hold_all) begin
          held_by_e_min++;
        end
        else begin
          band = band_sign();
          weighted_total = 0;
          for (int j = 0; j < CHANNELS; j++) begin
            weighted_total += weighted_energy(j, band);
          end
          for (int k = 1; k < CHANNELS; k++) begin
            error = snap_c[k] - snap_c[k - 1];
            if (error != 0) begin
              hold_zero = 0;
            end
            skew_est[k] = step_estimate(skew_est[k], mu_skew, error);
            error = 16 * weighted_energy(k, band) - weighted_total - 8 * weighted_energy(0, band);
            if (error != 0) begin
              hold_zero = 0;
            end
            bw_est[k] = step_estimate(bw_est[k], mu_bw, error);
          end
          if (hold_zero) begin
            held_by_zero++;
          end
        end
        loop_request = 1;
      end
      update_now = update_due;
      update_due = block_end && loop_enable;

      // BLOCK END
      if (block_end) begin
        block_end_now = 1;
        blocks_seen++;
        slot = block_count[4:0];
        for (int r = 0; r < 16; r++) begin
          burst_old[r] = get_word(HISTORY_BASE + slot * 16 + r);
          if (r < 8) begin
            write_word(HISTORY_BASE + slot * 16 + r, sum_c[r][31:0]);
          end
          else begin
            write_word(HISTORY_BASE + slot * 16 + r, sum_e[r - 8][31:0]);
          end
        end
        burst_slot = slot;
        burst_end = cycle + 16;
        snap_c = sum_c;
        snap_e = sum_e;
        snap_t = sum_t;
        snap_p = sum_p;
        snap_fine = mu_bw < 16'h800;
        block_count = block_count + 16'd1;
        if (loop_enable) begin
          last_loop_block_end = cycle;
          block_taps = taps;
        end
      end

      // BLOCK SUMS
      if (epoch_change) begin
        for (int k = 0; k < CHANNELS; k++) begin
          sum_c[k] = 0;
          sum_e[k] = 0;
        end
        sum_t = 0;
        sum_p = 0;
        count = 0;
        waiting = 0;
      end
      else if (block_end) begin
        for (int k = 0; k < CHANNELS; k++) begin
          sum_c[k] = counted ? term_c[k] : 0;
          sum_e[k] = counted ? term_e[k] : 0;
        end
        sum_t = counted ? term_t : 0;
        sum_p = counted ? term_p : 0;
        count = counted ? 1 : 0;
      end
      else if (counted) begin
        for (int k = 0; k < CHANNELS; k++) begin
          sum_c[k] += term_c[k];
          sum_e[k] += term_e[k];
        end
        sum_t += term_t;
        sum_p += term_p;
        count++;
      end
      if (block_end && loop_enable) begin
        waiting = 1;
      end

      // CORRELATOR PIPELINE
      prev_valid = x_valid[1];
      prev_epoch = x_epoch[1];
      prev_a = x_a[1];
      x_valid[1] = x_valid[0];
      x_epoch[1] = x_epoch[0];
      x_a[1] = x_a[0];
      x_valid[0] = m_valid[2];
      x_epoch[0] = m_epoch[2];
      for (int k = 0; k < CHANNELS; k++) begin
        x_a[0][k] = m_data[2][12*k + 4 +: 8];
      end

      // CORRECTION PIPELINE
      out_valid = m_valid[2];
      out_data = m_valid[2] ? m_data[2] : '0;
      out_block = m_valid[2] ? m_block[2] : '0;
      for (int i = 2; i > 0; i--) begin
        m_valid[i] = m_valid[i - 1];
        m_data[i] = m_data[i - 1];
        m_block[i] = m_block[i - 1];
        m_epoch[i] = m_epoch[i - 1];
      end
      m_valid[0] = la_valid;
      m_data[0] = corrected;
      m_block[0] = corrected_block;
      m_epoch[0] = la_epoch;
      la_prev_valid = la_valid;
      la_prev7 = la_data[95:84];
      la_valid = in_valid;
      la_data = in_data;
      in_valid = valid;
      in_data = data;

      // CONFIGURATION WRITES OF THIS CYCLE
      foreach (writes_now[i]) begin
        apply_write(writes_now[i]);
      end
      writes_now = writes_later;
      writes_later.delete();

      cycle++;
    endfunction

    function void apply_write(write_t landing);
      int addr;
      addr = landing.addr;
      if (landing.kind == ACCESS_TABLE_WRITE) begin
        write_word(addr, landing.data);
        return;
      end
      if (addr == REG_CONTROL) begin
        loop_enable = landing.data[0];
      end
      else if (addr == REG_MU_SKEW) begin
        mu_skew = landing.data[15:0];
      end
      else if (addr == REG_MU_BW) begin
        mu_bw = landing.data[15:0];
      end
      else if (addr == REG_E_MIN) begin
        e_min = landing.data;
      end
      else if (addr >= REG_SKEW_EST && addr < REG_BW_EST) begin
        skew_est[addr - REG_SKEW_EST] = landing.data[15:0];
      end
      else if (addr >= REG_BW_EST && addr < REG_C_SNAP) begin
        bw_est[addr - REG_BW_EST] = landing.data[15:0];
      end
    endfunction

    // EXPECTED PORTS IN THE CYCLE AFTER THE LAST STEP
    function bit expected_valid();
      return out_valid;
    endfunction

    function logic [95:0] expected_data();
      return out_valid ? out_data : '0;
    endfunction

    // ACCESS BOOKKEEPING
    function int find_access(int id);
      foreach (accesses[i]) begin
        if (accesses[i].id == id) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit was_applied(int id);
      foreach (applied[i]) begin
        if (applied[i] == id) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A write lands at the end of this cycle and keeps what it replaced.
    function void apply_now(ref access_t access);
      write_t landing;
      access.applied = cycle;
      if (access.kind == ACCESS_TABLE_WRITE) begin
        access.old_word = get_word(access.addr);
      end
      else begin
        access.old_value = reg_value(access.addr);
      end
      landing.kind = access.kind;
      landing.addr = access.addr;
      landing.data = access.data;
      writes_now.push_back(landing);
      mark_applied(access.id);
    endfunction

    function void mark_applied(int id);
      applied.push_back(id);
      if (applied.size() > 64) begin
        void'(applied.pop_front());
      end
    endfunction

    // Take back a write that has landed: restore the old contents.
    function void undo_write(access_t access);
      write_t landing;
      for (int i = writes_now.size() - 1; i >= 0; i--) begin
        if (writes_now[i].kind == access.kind && writes_now[i].addr == access.addr && writes_now[i].data == access.data) begin
          writes_now.delete(i);
        end
      end
      for (int i = writes_later.size() - 1; i >= 0; i--) begin
        if (writes_later[i].kind == access.kind && writes_later[i].addr == access.addr && writes_later[i].data == access.data) begin
          writes_later.delete(i);
        end
      end
      if (access.kind == ACCESS_TABLE_WRITE) begin
        set_word(access.addr, access.old_word);
      end
      else begin
        landing.kind = ACCESS_REG_WRITE;
        landing.addr = access.addr;
        landing.data = access.old_value;
        apply_write(landing);
      end
      foreach (applied[i]) begin
        if (applied[i] == access.id) begin
          applied.delete(i);
          break;
        end
      end
    endfunction

    function bit is_estimate(int addr);
      return addr >= REG_SKEW_EST && addr < REG_C_SNAP;
    endfunction

    // Does this cycle's block end, update or fetch start see whether the write has landed?
    function bit sensitive(access_t access);
      bit block_end;
      bit update;
      bit starting;
      block_end = block_end_pending();
      update = update_pending();
      starting = fetch_start_pending();
      if (access.kind == ACCESS_TABLE_WRITE) begin
        if (!starting) begin
          return 0;
        end
        return fetch_addr(access.addr / 256) == access.addr;
      end
      if (access.kind != ACCESS_REG_WRITE) begin
        return 0;
      end
      if (is_estimate(access.addr)) begin
        return update || starting;
      end
      if (access.addr == REG_CONTROL) begin
        return block_end;
      end
      if (access.addr >= REG_MU_SKEW && access.addr <= REG_E_MIN) begin
        return update;
      end
      return 0;
    endfunction

    // EQUALITY FOR MERGING CANDIDATES
    function bit same(tsc_model other);
      if (memory_signature != other.memory_signature) return 0;
      if (in_reset != other.in_reset || sync_first != other.sync_first || sync_second != other.sync_second) return 0;
      if (in_valid != other.in_valid || in_data != other.in_data) return 0;
      if (la_valid != other.la_valid || la_data != other.la_data) return 0;
      if (la_prev_valid != other.la_prev_valid || la_prev7 != other.la_prev7) return 0;
      if (m_valid != other.m_valid || m_data != other.m_data) return 0;
      if (out_valid != other.out_valid || out_data != other.out_data) return 0;
      if (taps != other.taps) return 0;
      if (fetch_busy != other.fetch_busy || fetch_held != other.fetch_held || loop_request != other.loop_request) return 0;
      if (fetch_busy && (fetch_start != other.fetch_start || fetch_words != other.fetch_words)) return 0;
      if (command_fetch != other.command_fetch || taps_unknown != other.taps_unknown) return 0;
      if (x_valid != other.x_valid || x_a != other.x_a) return 0;
      if (prev_valid != other.prev_valid || prev_a != other.prev_a) return 0;
      // Only changes of the epoch are seen, so two candidates may differ in all epoch bits at once.
      for (int i = 0; i < 3; i++) begin
        if ((m_epoch[i] ^ epoch) != (other.m_epoch[i] ^ other.epoch)) return 0;
      end
      for (int i = 0; i < 2; i++) begin
        if ((x_epoch[i] ^ epoch) != (other.x_epoch[i] ^ other.epoch)) return 0;
      end
      if ((prev_epoch ^ epoch) != (other.prev_epoch ^ other.epoch)) return 0;
      if (sum_c != other.sum_c || sum_e != other.sum_e || sum_t != other.sum_t || sum_p != other.sum_p) return 0;
      if (count != other.count || waiting != other.waiting) return 0;
      if (snap_c != other.snap_c || snap_e != other.snap_e || snap_t != other.snap_t || snap_p != other.snap_p || snap_fine != other.snap_fine) return 0;
      if (update_due != other.update_due || update_now != other.update_now) return 0;
      if (skew_est != other.skew_est || bw_est != other.bw_est || block_count != other.block_count) return 0;
      if (loop_enable != other.loop_enable || mu_skew != other.mu_skew || mu_bw != other.mu_bw || e_min != other.e_min) return 0;
      if (burst_end != other.burst_end) return 0;
      if (writes_now.size() != 0 || other.writes_now.size() != 0) return 0;
      if (writes_later.size() != 0 || other.writes_later.size() != 0) return 0;
      if (accesses.size() != other.accesses.size()) return 0;
      foreach (accesses[i]) begin
        if (accesses[i].id != other.accesses[i].id) return 0;
      end
      return 1;
    endfunction

    // Join what another equal candidate allows its open reads to return, and keep only the writes both have run.
    function void merge_reads(tsc_model other);
      int both [$];
      foreach (applied[i]) begin
        foreach (other.applied[j]) begin
          if (applied[i] == other.applied[j]) begin
            both.push_back(applied[i]);
            break;
          end
        end
      end
      applied = both;
      foreach (accesses[i]) begin
        if (other.accesses[i].any) begin
          accesses[i].any = 1;
        end
        for (int v = 0; v < other.accesses[i].count; v++) begin
          add_value(i, other.accesses[i].values[v]);
        end
      end
    endfunction
  endclass

  // THE SET OF CANDIDATES THAT STILL MATCH THE PORTS
  class tsc_reference;
    tsc_model    candidates [$];
    string       message;
    int          max_seen;
    int          limit;
    longint      steps;
    longint      candidate_steps;
    int          split_table;
    int          split_estimate;
    int          split_register;
    int          fetch_meetings;

    function new();
      tsc_model first;
      first = new();
      candidates.push_back(first);
      max_seen = 1;
      limit = 96;
      steps = 0;
      candidate_steps = 0;
      split_table = 0;
      split_estimate = 0;
      split_register = 0;
      fetch_meetings = 0;
    endfunction

    function tsc_model lead();
      return candidates[0];
    endfunction

    function tsc_model fork_of(tsc_model candidate);
      tsc_model result;
      result = candidate.copy();
      return result;
    endfunction

    // NEW ACCESS FROM THE LINK
    function void accepted(int id, access_kind_t kind, int addr, logic [31:0] data, longint now);
      access_t access;
      access.id = id;
      access.kind = kind;
      access.addr = addr;
      access.data = data;
      access.start = now;
      access.applied = -1;
      access.count = 0;
      access.any = 0;
      access.old_value = '0;
      access.old_word.value = '0;
      access.old_word.known = 0;
      access.old_word.other = '0;
      access.old_word.has_other = 0;
      foreach (access.values[i]) begin
        access.values[i] = '0;
      end
      foreach (candidates[i]) begin
        if (kind == ACCESS_REG_WRITE || kind == ACCESS_TABLE_WRITE) begin
          candidates[i].apply_now(access);
          candidates[i].accesses.push_back(access);
          access.applied = -1;
        end
        else begin
          candidates[i].accesses.push_back(access);
        end
      end
    endfunction

    // The response shows that the access has been executed.
    function void settled(int id);
      int index;
      foreach (candidates[i]) begin
        index = candidates[i].find_access(id);
        if (index >= 0 && candidates[i].accesses[index].kind != ACCESS_FETCH) begin
          if (candidates[i].accesses[index].kind == ACCESS_REG_WRITE || candidates[i].accesses[index].kind == ACCESS_TABLE_WRITE) begin
            candidates[i].accesses.delete(index);
          end
        end
      end
    endfunction

    // A fetch command must have started before its response; drop candidates that did not.
    function bit fetch_settled(int id);
      tsc_model keep [$];
      int index;
      foreach (candidates[i]) begin
        index = candidates[i].find_access(id);
        if (index < 0) begin
          keep.push_back(candidates[i]);
        end
      end
      if (keep.size() == 0) begin
        message = $sformatf("no candidate has started the fetch of request %0d", id);
        return 0;
      end
      candidates = keep;
      return 1;
    endfunction

    // A read response must be a value the word or register held while the request was open.
    function bit read_done(int id, logic [31:0] data);
      tsc_model keep [$];
      int index;
      bit ok;
      string seen;
      word_t entry;
      seen = "";
      foreach (candidates[i]) begin
        index = candidates[i].find_access(id);
        if (index < 0) begin
          continue;
        end
        ok = candidates[i].accesses[index].any;
        for (int v = 0; v < candidates[i].accesses[index].count; v++) begin
          if (candidates[i].accesses[index].values[v] == data) begin
            ok = 1;
          end
          if (seen.len() < 200) begin
            seen = {seen, $sformatf(" %08h", candidates[i].accesses[index].values[v])};
          end
        end
        if (ok) begin
          if (candidates[i].accesses[index].kind != ACCESS_REG_READ) begin
            entry = candidates[i].get_word(candidates[i].accesses[index].addr);
            if (!entry.known || entry.has_other) begin
              candidates[i].write_word(candidates[i].accesses[index].addr, data);
            end
          end
          candidates[i].accesses.delete(index);
          keep.push_back(candidates[i]);
        end
      end
      if (keep.size() == 0) begin
        message = $sformatf("read %0d returned %08h, allowed:%s", id, data, seen);
        return 0;
      end
      candidates = keep;
      return 1;
    endfunction

    // A request that the link aborted or lost: it may or may not have run, and if it did not, no later one did.
    function void forget(int id);
      tsc_model extra [$];
      tsc_model variant;
      int index;
      foreach (candidates[i]) begin
        index = candidates[i].find_access(id);
        if (index < 0) begin
          continue;
        end
        variant = fork_of(candidates[i]);
        for (int j = variant.accesses.size() - 1; j >= index; j--) begin
          if (variant.accesses[j].kind == ACCESS_TABLE_WRITE || variant.accesses[j].kind == ACCESS_REG_WRITE) begin
            variant.undo_write(variant.accesses[j]);
          end
          variant.accesses.delete(j);
        end
        extra.push_back(variant);
        candidates[i].accesses.delete(index);
      end
      foreach (extra[i]) begin
        candidates.push_back(extra[i]);
      end
      merge();
    endfunction

    // A request that must not have run.
    function bit forbid(int id);
      tsc_model keep [$];
      int index;
      foreach (candidates[i]) begin
        index = candidates[i].find_access(id);
        if (index >= 0) begin
          if (candidates[i].accesses[index].kind == ACCESS_TABLE_WRITE || candidates[i].accesses[index].kind == ACCESS_REG_WRITE) begin
            candidates[i].undo_write(candidates[i].accesses[index]);
          end
          candidates[i].accesses.delete(index);
          keep.push_back(candidates[i]);
        end
        else if (!candidates[i].was_applied(id)) begin
          keep.push_back(candidates[i]);
        end
      end
      if (keep.size() == 0) begin
        message = $sformatf("request %0d must not have run", id);
        return 0;
      end
      candidates = keep;
      merge();
      return 1;
    endfunction

    // Split a candidate where a write still in flight meets a block end, an update or a fetch start.
    function void split_write(tsc_model candidate, int j, ref tsc_model next [$]);
      tsc_model at_cycle;
      tsc_model after_cycle;
      access_t access;
      write_t landing;
      access = candidate.accesses[j];
      if (access.kind == ACCESS_TABLE_WRITE) begin
        split_table++;
      end
      else if (candidate.is_estimate(access.addr)) begin
        split_estimate++;
      end
      else begin
        split_register++;
      end
      at_cycle = fork_of(candidate);
      at_cycle.undo_write(access);
      at_cycle.apply_now(access);
      at_cycle.accesses[j] = access;
      if (candidate.is_estimate(access.addr) && candidate.update_pending()) begin
        // The update changes the estimate, so a later write is a third outcome.
        after_cycle = fork_of(candidate);
        after_cycle.undo_write(access);
        landing.kind = access.kind;
        landing.addr = access.addr;
        landing.data = access.data;
        after_cycle.writes_later.push_back(landing);
        after_cycle.mark_applied(access.id);
        after_cycle.accesses.delete(j);
        at_cycle.accesses.delete(j);
        next.push_back(after_cycle);
      end
      next.push_back(at_cycle);
      candidate.accesses.delete(j);
    endfunction

    // ONE RISING EDGE OF CLK FOR EVERY CANDIDATE
    function bit step(bit rst_n, bit valid, logic [95:0] data, bit track_block_taps);
      tsc_model next [$];
      tsc_model candidate;
      tsc_model variant;
      next.delete();
      foreach (candidates[i]) begin
        candidate = candidates[i];
        if (!candidate.in_reset_next()) begin
          foreach (candidate.accesses[j]) begin
            if (candidate.accesses[j].kind == ACCESS_FETCH) begin
              // A fetch command may be issued in any cycle of its window.
              if (candidate.accesses[j].start <= candidate.cycle) begin
                if (candidate.fetch_busy) begin
                  fetch_meetings++;
                end
                variant = fork_of(candidate);
                variant.command_fetch = 1;
                variant.mark_applied(variant.accesses[j].id);
                variant.accesses.delete(j);
                next.push_back(variant);
              end
              break;
            end
            if ((candidate.accesses[j].kind == ACCESS_REG_WRITE || candidate.accesses[j].kind == ACCESS_TABLE_WRITE) && candidate.accesses[j].applied >= 0 && candidate.accesses[j].applied < candidate.cycle) begin
              if (candidate.sensitive(candidate.accesses[j])) begin
                split_write(candidate, j, next);
                break;
              end
            end
          end
        end
        next.push_back(candidate);
      end
      foreach (next[i]) begin
        next[i].track_block_taps = track_block_taps;
        next[i].step(rst_n, valid, data);
      end
      candidates = next;
      merge();
      steps++;
      candidate_steps += candidates.size();
      if (candidates.size() > max_seen) begin
        max_seen = candidates.size();
      end
      if (candidates.size() > limit) begin
        message = $sformatf("%0d open outcomes: the test leaves too much undecided", candidates.size());
        return 0;
      end
      foreach (candidates[i]) begin
        if (candidates[i].taps_unknown) begin
          message = "a fetch read a table word that the test has not loaded";
          return 0;
        end
      end
      if (candidates.size() == 1) begin
        candidates[0].fold();
      end
      return 1;
    endfunction

    function void merge();
      tsc_model kept [$];
      bit found;
      foreach (candidates[i]) begin
        found = 0;
        foreach (kept[j]) begin
          if (kept[j].same(candidates[i])) begin
            kept[j].merge_reads(candidates[i]);
            found = 1;
            break;
          end
        end
        if (!found) begin
          kept.push_back(candidates[i]);
        end
      end
      candidates = kept;
    endfunction

    // OUTPUTS OF THE CYCLE
    function bit check_output(bit valid, logic [95:0] data);
      tsc_model keep [$];
      foreach (candidates[i]) begin
        if (!candidates[i].reset_seen) begin
          keep.push_back(candidates[i]);
        end
        else if (candidates[i].expected_valid() == valid && candidates[i].expected_data() == data) begin
          keep.push_back(candidates[i]);
        end
      end
      if (keep.size() == 0) begin
        message = $sformatf("cor_out valid %0b data %024h, expected valid %0b data %024h", valid, data, candidates[0].expected_valid(), candidates[0].expected_data());
        return 0;
      end
      candidates = keep;
      return 1;
    endfunction

    function bit decided();
      return candidates.size() == 1;
    endfunction
  endclass


  // CHIP CONTROLLER SIDE OF THE LINK
  typedef struct {
    int           id;
    logic [7:0]   bytes [7];
    int           length;
    logic [7:0]   expect_status;
    bit           has_access;
    access_kind_t kind;
    int           addr;
    logic [31:0]  data;
    bit           sent;
    bit           done;
    bit           dropped;
    bit           abort_allowed;
    bit           abort_required;
    bit           before_reset;
    bit           must_finish;
    logic [7:0]   got_status;
    logic [31:0]  got;
  } request_t;


  class tsc_host;
    tsc_reference reference;
    request_t     requests [int];
    int           next_id;
    int           send_queue [$];
    int           outstanding [$];
    int           forbidden [$];
    int           episode;            // after rst_n: 1 until ready is low at a boundary, 2 until it is high again once the link has seen the clk flag
    int           episode_cycles;
    bit           episode_abort_seen;
    int           responses_seen;
    int           aborts_seen;
    int           unresolved [$];     // writes that may or may not have run

    function new(tsc_reference shared);
      reference = shared;
      next_id = 1;
      episode = 0;
      episode_cycles = 0;
      episode_abort_seen = 0;
      responses_seen = 0;
      aborts_seen = 0;
    endfunction

    function int make_request(logic [7:0] command, int addr, logic [31:0] data);
      request_t request;
      request.id = next_id;
      next_id++;
      request.length = 1;
      request.bytes[0] = command;
      for (int i = 1; i < 7; i++) begin
        request.bytes[i] = '0;
      end
      request.has_access = 0;
      request.kind = ACCESS_REG_READ;
      request.addr = addr;
      request.data = data;
      request.sent = 0;
      request.done = 0;
      request.dropped = 0;
      request.abort_allowed = 0;
      request.abort_required = 0;
      request.before_reset = 0;
      request.must_finish = 0;
      request.got_status = '0;
      request.got = '0;
      case (command)
        CMD_REG_WRITE: begin
          request.length = 6;
          request.bytes[1] = addr[7:0];
          {request.bytes[2], request.bytes[3], request.bytes[4], request.bytes[5]} = data;
          request.expect_status = reg_writable(addr[7:0]) ? STATUS_REG_WRITE : STATUS_BAD_ADDRESS;
          if (reg_writable(addr[7:0])) begin
            request.has_access = addr[7:0] != REG_FETCH || data[0];
            request.kind = addr[7:0] == REG_FETCH ? ACCESS_FETCH : ACCESS_REG_WRITE;
          end
        end
        CMD_REG_READ: begin
          request.length = 2;
          request.bytes[1] = addr[7:0];
          request.expect_status = reg_exists(addr[7:0]) ? STATUS_REG_READ : STATUS_BAD_ADDRESS;
          request.has_access = reg_exists(addr[7:0]);
          request.kind = ACCESS_REG_READ;
        end
        CMD_TABLE_WRITE: begin
          request.length = 7;
          {request.bytes[1], request.bytes[2]} = addr[15:0];
          {request.bytes[3], request.bytes[4], request.bytes[5], request.bytes[6]} = data;
          request.expect_status = addr[15:0] <= 16'h07FF ? STATUS_TABLE_WRITE : STATUS_BAD_ADDRESS;
          request.has_access = addr[15:0] <= 16'h07FF;
          request.kind = ACCESS_TABLE_WRITE;
        end
        CMD_TABLE_READ: begin
          request.length = 3;
          {request.bytes[1], request.bytes[2]} = addr[15:0];
          request.expect_status = addr[15:0] <= 16'h07FF ? STATUS_TABLE_READ : STATUS_BAD_ADDRESS;
          request.has_access = addr[15:0] <= 16'h07FF;
          request.kind = ACCESS_TABLE_READ;
        end
        CMD_HISTORY_READ: begin
          request.length = 3;
          {request.bytes[1], request.bytes[2]} = addr[15:0];
          request.expect_status = addr[15:0] <= 16'h01FF ? STATUS_HISTORY_READ : STATUS_BAD_ADDRESS;
          request.has_access = addr[15:0] <= 16'h01FF;
          request.kind = ACCESS_HISTORY_READ;
          request.addr = HISTORY_BASE + addr[15:0];
        end
        default: request.expect_status = STATUS_UNKNOWN;
      endcase
      requests[request.id] = request;
      send_queue.push_back(request.id);
      return request.id;
    endfunction

    // The last byte of a request is taken.
    function void request_sent(int id, longint now);
      requests[id].sent = 1;
      if (episode != 0) begin
        requests[id].abort_required = 1;
      end
      else if (requests[id].has_access) begin
        reference.accepted(id, requests[id].kind, requests[id].addr, requests[id].data, now);
      end
      outstanding.push_back(id);
    endfunction

    // A whole response has arrived.
    function string response_done(logic [7:0] status, logic [31:0] data);
      int id;
      string problem;
      problem = "";
      if (outstanding.size() == 0) begin
        return $sformatf("response %02h without a request", status);
      end
      id = outstanding.pop_front();
      responses_seen++;
      if (status == STATUS_ABORT) begin
        aborts_seen++;
        if (!(requests[id].abort_allowed || requests[id].abort_required) || requests[id].must_finish) begin
          problem = $sformatf("request %0d (command %02h) aborted without a reset", id, requests[id].bytes[0]);
        end
        if (requests[id].before_reset) begin
          episode_abort_seen = 1;
        end
        if (requests[id].has_access && !requests[id].abort_required) begin
          reference.forget(id);
          if (requests[id].kind == ACCESS_TABLE_WRITE || requests[id].kind == ACCESS_REG_WRITE) begin
            unresolved.push_back(id);
          end
        end
      end
      else begin
        if (requests[id].abort_required) begin
          problem = $sformatf("request %0d (command %02h) sent across rst_n got %02h, expected the abort", id, requests[id].bytes[0], status);
        end
        else if (requests[id].before_reset && episode_abort_seen) begin
          problem = $sformatf("request %0d answered %02h after an earlier abort", id, status);
        end
        else if (status != requests[id].expect_status) begin
          problem = $sformatf("request %0d (command %02h address %0h) got status %02h, expected %02h", id, requests[id].bytes[0], requests[id].addr, status, requests[id].expect_status);
        end
        else if (requests[id].has_access) begin
          case (requests[id].kind)
            ACCESS_REG_READ, ACCESS_TABLE_READ, ACCESS_HISTORY_READ: begin
              if (!reference.read_done(id, data)) begin
                problem = $sformatf("request %0d (command %02h address %0h): %s", id, requests[id].bytes[0], requests[id].addr, reference.message);
              end
            end
            ACCESS_FETCH: begin
              if (!reference.fetch_settled(id)) begin
                problem = reference.message;
              end
            end
            default: reference.settled(id);
          endcase
        end
      end
      requests[id].got_status = status;
      requests[id].got = data;
      requests[id].done = 1;
      return problem;
    endfunction

    // rst_n falls: requests without a response may be aborted, and what the link still receives must be.
    function void clk_reset_fall(bit response_busy);
      episode = 1;
      episode_cycles = 0;
      episode_abort_seen = 0;
      foreach (outstanding[i]) begin
        requests[outstanding[i]].before_reset = 1;
        requests[outstanding[i]].abort_allowed = 1;
      end
      if (outstanding.size() > 0 && response_busy) begin
        requests[outstanding[0]].must_finish = 1;
        requests[outstanding[0]].abort_allowed = 0;
      end
    endfunction

    function bit is_forbidden(int id);
      foreach (forbidden[i]) begin
        if (forbidden[i] == id) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // cfg_rst_n falls: nothing queued comes back, and what had not run may never run.
    function string cfg_reset_fall();
      string problem;
      problem = "";
      foreach (send_queue[i]) begin
        requests[send_queue[i]].dropped = 1;
        requests[send_queue[i]].done = 1;
      end
      send_queue.delete();
      foreach (outstanding[i]) begin
        if (requests[outstanding[i]].has_access) begin
          if (is_forbidden(outstanding[i])) begin
            if (!reference.forbid(outstanding[i])) begin
              problem = reference.message;
            end
          end
          else begin
            reference.forget(outstanding[i]);
            if (requests[outstanding[i]].kind == ACCESS_TABLE_WRITE || requests[outstanding[i]].kind == ACCESS_REG_WRITE) begin
              unresolved.push_back(outstanding[i]);
            end
          end
        end
        requests[outstanding[i]].dropped = 1;
        requests[outstanding[i]].done = 1;
      end
      forbidden.delete();
      outstanding.delete();
      episode = 0;
      return problem;
    endfunction
  endclass

endpackage
