// Checker reference model

`timescale 1ns/1ps

package sigchk_model_pkg;

  // Bins per color of the partition under test; the partition's own default unless the build
  // sets another
`ifdef SIGCHK_BINS
  localparam int BINS = `SIGCHK_BINS;
`else
  localparam int BINS = 8;
`endif
  localparam int BIN_LOG2 = $clog2(BINS);
  localparam int HIST_WORDS = BINS / 4;
  localparam int RECORD_WORDS = 3 * HIST_WORDS + 4;
  localparam int MAX_TILES = 15;
  localparam int OUT_HALF = 256;
  localparam int CAMERAS = 4;
  localparam int LOG_ENTRIES = 256;

  // Raw beats after an event within which a new start of frame may already be in its entry
  localparam int EVENT_SLACK_BEATS = 8;

  // Time from a segment's last beat at the tap until its record is written: the segment's drain
  // and read-modify-write take at most about 150 checker cycles, so this leaves room
  localparam real OVERWRITE_NS = 2000.0;
  localparam real NEVER_NS = 1.0e30;

  // Form of a pair on a link held off past an overwrite
  localparam int MARK_UNCLEAR = -1;
  localparam int MARK_NONE = 0;
  localparam int MARK_HEADER = 1;
  localparam int MARK_LATE = 2;

  localparam int KIND_HIST = 0;
  localparam int KIND_SUM = 1;
  localparam int KIND_SQUARE = 2;
  localparam int KIND_FROZEN = 3;
  localparam int KIND_FORMAT = 4;
  localparam int KIND_OVERRUN = 5;
  localparam int KIND_CONFIG = 6;

  localparam int FLAG_HIST = 0;
  localparam int FLAG_SUM = 1;
  localparam int FLAG_FROZEN = 2;
  localparam int FLAG_FORMAT = 3;
  localparam int FLAG_OVERRUN = 4;
  localparam int FLAG_CONFIG = 5;

  localparam bit [31:0] CRC_POLY = 32'h04C11DB7;
  localparam bit [31:0] CRC_INIT = 32'hFFFFFFFF;

  typedef struct {
    int unsigned hist [3][BINS];
    longint unsigned sum [3];
    longint unsigned squares [3];
    bit [31:0] crc;
    int unsigned count;
  } tile_record_t;

  typedef struct {
    int camera;
    int kind;
    int frame;
    int tile;
    int color;
    int bin;
    longint unsigned diff;
  } log_entry_t;

  // Entry of an event outside the checks; -1 matches any value
  typedef struct {
    int kind;
    int frame;
    int alt_frame;
    int tile;
    int alt_tile;
    bit optional;
    int late_frame;
    longint beat;
  } loose_entry_t;

  typedef struct {
    int number;
    int width;
    int height;
    bit bad;
    bit enable;
    int bayer;
    int rows_paired;
    int lines_done;
  } frame_info_t;

  typedef struct {
    int raw_frame;
    int out_frame;
    int row;
    int tile;
    int lines;
    bit last;
    bit first;
    bit overrun;
  } pair_header_t;

  // A pair as the partition sends it, with the rows that hold its records
  typedef struct {
    pair_header_t header;
    int bayer;
    tile_record_t raw;
    tile_record_t out;
    int raw_row;
    int out_row;
  } link_pair_t;

  // Build the byte table of the CRC
  bit [31:0] crc_table [256];

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      value = 32'(i) << 24;
      for (int k = 0; k < 8; k++)
        value = value[31] ? ((value << 1) ^ CRC_POLY) : (value << 1);
      crc_table[i] = value;
    end
  endfunction

  // Fold bits most significant first, one at a time
  function automatic bit [31:0] crc_serial(bit [31:0] crc, bit [63:0] data, int count);
    for (int i = count - 1; i >= 0; i--) begin
      bit feedback;
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
    return {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ data];
  endfunction

  function automatic bit [31:0] crc_raw_beat(bit [31:0] crc, bit [23:0] data);
    crc = crc_byte(crc, data[23:16]);
    crc = crc_byte(crc, data[15:8]);
    return crc_byte(crc, data[7:0]);
  endfunction

  function automatic bit [31:0] crc_out_beat(bit [31:0] crc, bit [59:0] data);
    crc = crc_serial(crc, 64'(data[59:56]), 4);
    for (int i = 6; i >= 0; i--)
      crc = crc_byte(crc, data[8 * i +: 8]);
    return crc;
  endfunction

  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [31:0] data);
    for (int i = 3; i >= 0; i--)
      crc = crc_byte(crc, data[8 * i +: 8]);
    return crc;
  endfunction

  // Check the CRC definition and the table against the serial form
  function automatic int crc_self_test(output bit [31:0] check_value);
    string text;
    bit [31:0] crc;
    bit [31:0] serial;
    bit [59:0] beat;
    int errors;
    crc_init();
    text = "123456789";
    crc = CRC_INIT;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    check_value = crc;
    errors = (crc == 32'h0376E6E7) ? 0 : 1;
    crc = CRC_INIT;
    serial = CRC_INIT;
    for (int i = 0; i < 64; i++) begin
      beat = {30'(i * 32'h2545F491), 30'(i * 32'h9E3779B9 + 7)};
      crc = crc_out_beat(crc, beat);
      serial = crc_serial(serial, 64'(beat), 60);
      crc = crc_raw_beat(crc, beat[23:0]);
      serial = crc_serial(serial, 64'(beat[23:0]), 24);
    end
    if (crc != serial)
      errors++;
    return errors;
  endfunction

  function automatic longint unsigned absolute_difference(longint unsigned a, longint unsigned b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic longint unsigned saturate32(longint unsigned value);
    return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
  endfunction

  function automatic void clear_record(ref tile_record_t record);
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < BINS; b++)
        record.hist[c][b] = 0;
      record.sum[c] = 0;
      record.squares[c] = 0;
    end
    record.crc = CRC_INIT;
    record.count = 0;
  endfunction

  // Tolerance class of one tile
  typedef struct {
    longint unsigned bin;
    longint unsigned sum;
    longint unsigned square;
    bit [2:0] enables;
  } tolerance_t;

  // Prediction of one color and its three checks
  typedef struct {
    bit predicted;
    longint unsigned raw_count;
    longint unsigned out_count;
    longint unsigned predicted_hist [BINS];
    longint unsigned predicted_sum;
    longint unsigned predicted_square;
    longint unsigned hist_diff;
    int hist_bin;
    longint unsigned sum_diff;
    longint unsigned square_diff;
    bit hist_fail;
    bit sum_fail;
    bit square_fail;
  } color_result_t;

  function automatic color_result_t compare_color(tile_record_t raw, tile_record_t out, int color,
                                                  int gain, bit [15:0] curve [256], tolerance_t tolerance);
    color_result_t result;
    result.raw_count = 0;
    result.out_count = 0;
    result.predicted_sum = 0;
    result.predicted_square = 0;
    for (int b = 0; b < BINS; b++) begin
      result.raw_count += raw.hist[color][b];
      result.out_count += out.hist[color][b];
      result.predicted_hist[b] = 0;
    end
    result.predicted = (result.raw_count != 0);
    result.hist_diff = 0;
    result.hist_bin = 0;
    result.sum_diff = 0;
    result.square_diff = 0;
    result.hist_fail = 0;
    result.sum_fail = 0;
    result.square_fail = 0;
    if (!result.predicted)
      return result;

    // Pass every raw bin through gain and curve
    for (int b = 0; b < BINS; b++) begin
      longint unsigned centre;
      longint unsigned gained;
      longint unsigned tone;
      int out_bin;
      centre = longint'(b) * (4096 / BINS) + 2048 / BINS;
      gained = (centre * longint'(gain)) >> 8;
      if (gained > 4095)
        gained = 4095;
      tone = longint'(curve[gained >> 4] & 16'h03FF);
      out_bin = int'(tone >> (10 - BIN_LOG2));
      result.predicted_hist[out_bin] += raw.hist[color][b];
      result.predicted_sum += raw.hist[color][b] * tone;
      result.predicted_square += raw.hist[color][b] * tone * tone;
    end

    // Compare by cross-multiplication
    for (int o = 0; o < BINS; o++) begin
      longint unsigned diff;
      diff = absolute_difference(longint'(out.hist[color][o]) * result.raw_count,
                                 result.predicted_hist[o] * result.out_count);
      if (diff > result.hist_diff) begin
        result.hist_diff = diff;
        result.hist_bin = o;
      end
    end
    result.sum_diff = absolute_difference(out.sum[color] * result.raw_count,
                                          result.predicted_sum * result.out_count);
    result.square_diff = absolute_difference(out.squares[color] * result.raw_count,
                                             result.predicted_square * result.out_count);
    result.hist_fail = tolerance.enables[0] && (result.hist_diff > tolerance.bin * result.raw_count);
    result.sum_fail = tolerance.enables[1] && (result.sum_diff > tolerance.sum * result.raw_count);
    result.square_fail = tolerance.enables[2] &&
                         (result.square_diff > tolerance.square * 256 * result.raw_count);
    return result;
  endfunction

  typedef class checker_model;

  // One camera: trackers, pairing, top state
  class camera_model;
    int index;
    checker_model parent;

    // Configuration
    bit enable;
    int bayer;
    int frozen_limit;
    bit commit_pending;
    int active_bank;
    int shadow_gain [3];
    int active_gain [3];
    int mask;
    bit [15:0] lut [512];

    // Status
    int flags;
    bit frames_known;
    int unsigned pairs;
    bit pairs_known;
    int last_pair_frame;
    bit last_pair_valid;

    // Frozen-frame detector
    bit [31:0] raw_signature;
    bit [31:0] out_signature;
    bit signature_open;
    bit frame_judgeable;
    bit record_unknown;
    bit signature_unknown;
    bit [31:0] stored_raw_signature;
    bit [31:0] stored_out_signature;
    bit signatures_known;
    bit [31:0] previous_raw_signature;
    bit [31:0] previous_out_signature;
    bit previous_valid;
    int frozen_run;
    bit frozen_known;

    // Expected log entries of the checks, in order
    log_entry_t expected [$];
    loose_entry_t loose [$];
    int unsigned loose_logged;

    // Raw tracker
    longint raw_beats_taken;
    bit raw_in_frame;
    int raw_taken;
    int raw_number;
    int raw_uid;
    int raw_width;
    int raw_line;
    int raw_beat;
    int raw_row_global;
    tile_record_t raw_acc [MAX_TILES];

    // Output tracker
    bit out_armed;
    bit out_started;
    bit out_in_frame;
    int out_number;
    int out_uid;
    int out_width;
    int out_line;
    int out_beat;
    tile_record_t out_acc [MAX_TILES];
    int out_queue [$];

    // Frames and raw rows waiting for their pairs
    frame_info_t frames [int];
    tile_record_t raw_rows [longint];
    int row_global [longint];
    bit tile_overrun [longint];
    bit row_consumed [longint];
    longint pending_rows [$];
    int next_uid;

    // Statistics of the run
    int unsigned compared_pairs;
    int unsigned emitted_pairs;

    // Pairs kept for a testbench of the partition alone
    bit keep_pairs;
    link_pair_t sent [$];

    // Link timing, for a testbench that holds the link off: when the first line of each row
    // reached each tile (by row count and tile), how many pairs at the front of sent have started,
    // and whether the next one may have started unseen
    bit link_timing;
    real now;
    real raw_reach_begin [longint];
    real raw_reach_end [longint];
    real out_reach_begin [longint];
    real out_reach_end [longint];
    int out_row_global;
    int out_row_of [longint];
    int out_row_base [int];
    bit out_row_double [int];
    bit out_row_queued [int];
    int link_started;
    bit link_may_start;
    int overrun_pulses;
    int dropped_pairs;
    int header_marks;
    int late_marks;
    int drop_sizes [$];
    string link_unclear [$];

    function new(int index, checker_model parent);
      this.index = index;
      this.parent = parent;
      next_uid = 0;
      reset_checker();
      compared_pairs = 0;
      emitted_pairs = 0;
      loose_logged = 0;
      raw_beats_taken = 0;
      keep_pairs = 0;
      link_timing = 0;
      now = 0.0;
      overrun_pulses = 0;
      dropped_pairs = 0;
      header_marks = 0;
      late_marks = 0;
      for (int i = 0; i < 512; i++)
        lut[i] = 16'h0000;
    endfunction

    // rst_chk_n: configuration, flags and datapath
    function void reset_checker();
      enable = 0;
      bayer = 0;
      frozen_limit = 0;
      commit_pending = 0;
      active_bank = 0;
      for (int c = 0; c < 3; c++) begin
        shadow_gain[c] = 'h100;
        active_gain[c] = 'h100;
      end
      mask = 'h3F;
      flags = 0;
      pairs = 0;
      pairs_known = 1;
      stored_raw_signature = 0;
      stored_out_signature = 0;
      signatures_known = 1;
      frozen_run = 0;
      frozen_known = 1;
      previous_valid = 0;
      signature_open = 0;
      frame_judgeable = 0;
      last_pair_valid = 0;
      reset_datapath();
    endfunction

    // Lock loss: trackers, pairing and predictor only
    function void reset_datapath();
      raw_taken = 0;
      raw_number = 0;
      out_number = 0;
      raw_row_global = 0;
      out_row_global = 0;
      frames_known = 1;
      raw_reach_begin.delete();
      raw_reach_end.delete();
      out_reach_begin.delete();
      out_reach_end.delete();
      out_row_of.delete();
      out_row_base.delete();
      out_row_double.delete();
      out_row_queued.delete();
      link_started = 0;
      link_may_start = 1;
      reset_trackers();
    endfunction

    // Both trackers wait for the next raw start of frame
    function void reset_trackers();
      raw_in_frame = 0;
      out_armed = 0;
      out_started = 0;
      out_in_frame = 0;
      out_queue.delete();
      pending_rows.delete();
      raw_rows.delete();
      row_global.delete();
      tile_overrun.delete();
      row_consumed.delete();
      frames.delete();
    endfunction

    // Lock loss leaves the registers of the top in a state the specification does not give
    function void forget_top_status();
      pairs_known = 0;
      signatures_known = 0;
      frozen_known = 0;
      previous_valid = 0;
      signature_open = 0;
      last_pair_valid = 0;
    endfunction

    function void expect_loose(int kind, int frame, int alt_frame, int tile, int alt_tile, bit optional);
      loose_entry_t entry;
      entry.kind = kind;
      entry.frame = frame;
      entry.alt_frame = alt_frame;
      entry.tile = tile;
      entry.alt_tile = alt_tile;
      entry.optional = optional;
      entry.late_frame = -1;
      entry.beat = -1;
      loose.push_back(entry);
    endfunction

    // A stream broke a rule: one event per frame, perhaps a second from the other stream
    function void format_event(int uid);
      if (frames.exists(uid) && frames[uid].bad) begin
        expect_loose(KIND_FORMAT, -1, -1, 0, 0, 1);
        return;
      end
      if (frames.exists(uid))
        frames[uid].bad = 1;
      for (int i = pending_rows.size() - 1; i >= 0; i--)
        if (pending_rows[i] / 32 == uid)
          pending_rows.delete(i);
      parent.flag_event(index, FLAG_FORMAT);
      expect_loose(KIND_FORMAT, raw_number, (raw_number + 255) % 256, 0, 0, 0);
      loose[loose.size() - 1].beat = raw_beats_taken;
      expect_loose(KIND_FORMAT, -1, -1, 0, 0, 1);
      frame_judgeable = 0;
      previous_valid = 0;
    endfunction

    // The partition raises one event for each pair whose record is overwritten
    function void overrun_event(int tiles);
      parent.flag_event(index, FLAG_OVERRUN);
      overrun_pulses += tiles;
      for (int t = 0; t < tiles; t++)
        expect_loose(KIND_OVERRUN, -1, -1, 0, 0, 0);
    endfunction

    // Raw color of one pixel
    function int raw_color(int line, int column, int phase);
      int position;
      position = 2 * (line % 2) + (column % 2);
      if (position == phase)
        return 0;
      if (position == 3 - phase)
        return 2;
      return 1;
    endfunction

    function void raw_abort();
      if (raw_in_frame)
        format_event(raw_uid);
      raw_in_frame = 0;
    endfunction

    // Raw tap beat as taken by the partition
    function void raw_beat_taken(bit sof, bit eol, bit eof, bit [23:0] data);
      raw_beats_taken++;
      if (sof) begin
        frame_info_t info;
        int old_uid;
        bit incomplete;
        incomplete = raw_in_frame;
        old_uid = raw_uid;
        raw_uid = next_uid;
        next_uid++;
        raw_number = raw_taken % 256;
        raw_taken++;

        // Accept this number in the entries of format events raised just before. The partition
        // raises an event a few cycles after its beat, and sts_raw_frame may have moved on by then.
        foreach (loose[i])
          if (loose[i].beat >= 0 && raw_beats_taken - loose[i].beat <= EVENT_SLACK_BEATS) begin
            loose[i].late_frame = raw_number;
            loose[i].beat = -1;
          end

        // The start of frame counts before the event of the frame it cuts short is logged
        if (incomplete)
          format_event(old_uid);
        info.number = raw_number;
        info.width = 0;
        info.height = -1;
        info.bad = 0;
        info.enable = enable;
        info.bayer = bayer;
        info.rows_paired = 0;
        info.lines_done = 0;
        frames[raw_uid] = info;
        raw_in_frame = enable;
        raw_width = 0;
        raw_line = 0;
        raw_beat = 0;
        out_queue.push_back(raw_uid);
        out_armed = 1;
      end
      if (!raw_in_frame)
        return;

      // Check the line against the measured width
      if (raw_beat >= 960 || (raw_width != 0 && raw_beat >= raw_width)) begin
        raw_abort();
        return;
      end
      if (raw_line >= 1280) begin
        raw_abort();
        return;
      end

      // Start of a tile row
      if (raw_beat == 0 && raw_line % 64 == 0) begin
        longint key;
        for (int t = 0; t < MAX_TILES; t++)
          clear_record(raw_acc[t]);
        key = longint'(raw_uid) * 32 + raw_line / 64;
        row_global[key] = raw_row_global;
        raw_row_global++;
      end

      // Note when the row's first line reaches each tile, which overwrites that tile of the earlier
      // rows in the same memory
      if (raw_line % 64 == 0 && raw_beat % 64 == 0) begin
        raw_reach_begin[longint'(raw_row_global - 1) * 16 + raw_beat / 64] = now;
        overwrite_raw_tile(raw_beat / 64);
      end
      if (raw_line % 64 == 0 && raw_beat % 64 == 63)
        raw_reach_end[longint'(raw_row_global - 1) * 16 + raw_beat / 64] = now;

      // Fold both pixels into the tile
      begin
        int tile;
        int phase;
        tile = raw_beat / 64;
        phase = frames[raw_uid].bayer;
        for (int p = 0; p < 2; p++) begin
          int value;
          int color;
          value = (p == 0) ? int'(data[23:12]) : int'(data[11:0]);
          color = raw_color(raw_line, 2 * raw_beat + p, phase);
          raw_acc[tile].hist[color][value >> (12 - BIN_LOG2)]++;
          raw_acc[tile].sum[color] += value;
          raw_acc[tile].squares[color] += longint'(value) * value;
          raw_acc[tile].count++;
        end
        raw_acc[tile].crc = crc_raw_beat(raw_acc[tile].crc, data);
      end

      if (eof && !eol) begin
        raw_abort();
        return;
      end
      if (eol) begin
        int width;
        width = raw_beat + 1;
        if (raw_line == 0) begin
          if (width % 64 != 0) begin
            raw_abort();
            return;
          end
          raw_width = width;
          frames[raw_uid].width = width;
        end else if (width != raw_width) begin
          raw_abort();
          return;
        end
        frames[raw_uid].lines_done = raw_line + 1;
        if (raw_line % 64 == 63 || eof)
          store_raw_row(raw_line / 64);
        if (eof) begin
          frames[raw_uid].height = raw_line + 1;
          raw_in_frame = 0;
        end
        raw_line++;
        raw_beat = 0;
      end else begin
        raw_beat++;
      end
    endfunction

    function void store_raw_row(int row);
      longint key;
      key = longint'(raw_uid) * 32 + row;
      for (int t = 0; t < raw_width / 64; t++)
        raw_rows[key * 16 + t] = raw_acc[t];
      if (!row_consumed.exists(key) && !frames[raw_uid].bad)
        pending_rows.push_back(key);
    endfunction

    // Raw rows alternate between the two memories, so the first line of the current row
    // overwrites this tile of every earlier row of the same parity whose pairs are not queued yet
    function void overwrite_raw_tile(int tile);
      int current;
      current = raw_row_global - 1;
      foreach (pending_rows[i]) begin
        longint key;
        int distance;
        key = pending_rows[i];
        distance = current - row_global[key];
        if (distance > 0 && distance % 2 == 0 && tile < frames[int'(key / 32)].width / 64 &&
            !tile_overrun.exists(key * 16 + tile)) begin
          tile_overrun[key * 16 + tile] = 1;
          overrun_event(1);
        end
      end
    endfunction

    function void drop_pending(int uid);
      for (int i = pending_rows.size() - 1; i >= 0; i--)
        if (pending_rows[i] / 32 == uid)
          pending_rows.delete(i);
    endfunction

    function void out_abort();
      if (out_in_frame)
        format_event(out_uid);
      out_in_frame = 0;
    endfunction

    // Output tap beat as taken by the partition
    function void out_beat_taken(bit sof, bit eol, bit eof, bit [59:0] data);
      if (sof) begin
        if (out_in_frame)
          out_abort();
        if (!out_armed)
          return;

        // Take the raw frame in progress; a raw frame whose output never started is never paired
        while (out_queue.size() > 1)
          drop_pending(out_queue.pop_front());
        if (out_queue.size() != 0)
          out_uid = out_queue.pop_front();
        else
          out_uid = raw_uid;

        // The output tracker counts its own starts of frame once the first has taken the raw number
        out_number = out_started ? (out_number + 1) % 256 : frames[out_uid].number;
        out_started = 1;
        out_in_frame = frames[out_uid].enable;
        out_width = 0;
        out_line = 0;
        out_beat = 0;
        if (out_in_frame && !frames[out_uid].bad &&
            (frames[out_uid].lines_done < 1 || frames[out_uid].lines_done > 48)) begin
          out_abort();
          return;
        end
      end
      if (!out_in_frame)
        return;
      if (frames[out_uid].bad) begin
        out_in_frame = 0;
        return;
      end

      // Check against the raw frame's size
      if (out_beat >= 960 || (out_width != 0 && out_beat >= out_width) ||
          (frames[out_uid].width != 0 && out_beat >= frames[out_uid].width)) begin
        out_abort();
        return;
      end
      if (frames[out_uid].height >= 0 && out_line >= frames[out_uid].height) begin
        out_abort();
        return;
      end

      // Place the row in the output memory
      if (out_beat == 0 && out_line % 64 == 0) begin
        for (int t = 0; t < MAX_TILES; t++)
          clear_record(out_acc[t]);
        out_row_of[longint'(out_uid) * 32 + out_line / 64] = out_row_global;
        out_row_base[out_row_global] = next_out_base();
        out_row_double[out_row_global] = (frames[out_uid].width / 64) * RECORD_WORDS <= OUT_HALF;
        out_row_global++;
      end
      if (out_line % 64 == 0 && out_beat % 64 == 0)
        out_reach_begin[longint'(out_row_global - 1) * 16 + out_beat / 64] = now;
      if (out_line % 64 == 0 && out_beat % 64 == 63)
        out_reach_end[longint'(out_row_global - 1) * 16 + out_beat / 64] = now;

      // Queue a row at the start of its last line, a short last row once the raw frame has ended
      if (out_beat == 0 && (out_line % 64 == 63 || out_line + 1 == frames[out_uid].height))
        link_queue_row(out_row_of[longint'(out_uid) * 32 + out_line / 64]);

      begin
        int tile;
        tile = out_beat / 64;
        for (int p = 0; p < 2; p++) begin
          bit [29:0] pixel;
          pixel = (p == 0) ? data[59:30] : data[29:0];
          for (int c = 0; c < 3; c++) begin
            int value;
            value = int'(pixel[29 - 10 * c -: 10]);
            out_acc[tile].hist[c][value >> (10 - BIN_LOG2)]++;
            out_acc[tile].sum[c] += value;
            out_acc[tile].squares[c] += longint'(value) * value;
          end
          out_acc[tile].count++;
        end
        out_acc[tile].crc = crc_out_beat(out_acc[tile].crc, data);
      end

      if (eof && !eol) begin
        out_abort();
        return;
      end
      if (eol) begin
        int width;
        width = out_beat + 1;
        if (out_line == 0) begin
          if (width % 64 != 0 || (frames[out_uid].width != 0 && width != frames[out_uid].width)) begin
            out_abort();
            return;
          end
          out_width = width;
        end else if (width != out_width) begin
          out_abort();
          return;
        end
        if (eof && frames[out_uid].height != out_line + 1) begin
          out_abort();
          return;
        end
        if (out_line % 64 == 63 || eof)
          emit_row(out_line / 64, eof, out_line % 64 + 1);
        if (eof)
          out_in_frame = 0;
        out_line++;
        out_beat = 0;
      end else begin
        out_beat++;
      end
    endfunction

    // Base of the next output row: word 256 after a reset, then the other half after a row of
    // the two-row layout and the same base after a row of the one-row layout. A row of the
    // one-row layout at word 256 wraps past word 511 to word 0.
    function int next_out_base();
      int last;
      last = out_row_global - 1;
      if (!out_row_base.exists(last))
        return OUT_HALF;
      if (out_row_double[last])
        return OUT_HALF - out_row_base[last];
      return out_row_base[last];
    endfunction

    // Offset of a memory word within a tile's output record, or -1 where the record does not hold it
    function int out_offset(int row, int tile, int word);
      int offset;
      offset = (word - out_row_base[row] - tile * RECORD_WORDS + 2 * OUT_HALF) % (2 * OUT_HALF);
      return (offset < RECORD_WORDS) ? offset : -1;
    endfunction

    // Say whether two output records share a word
    function bit out_overlap(int row, int tile, int other_row, int other_tile);
      return out_offset(row, tile, out_row_base[other_row] + other_tile * RECORD_WORDS) >= 0 ||
             out_offset(other_row, other_tile, out_row_base[row] + tile * RECORD_WORDS) >= 0;
    endfunction

    // Send the pairs of one completed output row
    function void emit_row(int row, bit last_row, int lines);
      longint key;
      key = longint'(out_uid) * 32 + row;
      if (lines != 64)
        link_queue_row(out_row_of[key]);
      foreach (pending_rows[i])
        if (pending_rows[i] == key) begin
          pending_rows.delete(i);
          break;
        end
      if (!frames[out_uid].enable)
        return;
      for (int t = 0; t < out_width / 64; t++) begin
        pair_header_t header;
        tile_record_t raw;
        bit missing;

        // An output row that completes before its raw row is sent as a pair never completed
        missing = !raw_rows.exists(key * 16 + t);
        if (missing) begin
          clear_record(raw);
          row_consumed[key] = 1;
          overrun_event(1);
        end else begin
          raw = raw_rows[key * 16 + t];
        end
        header.raw_frame = frames[out_uid].number;
        header.out_frame = out_number;
        header.row = row;
        header.tile = t;
        header.lines = lines;
        header.last = last_row && (t == out_width / 64 - 1);
        header.first = (row == 0) && (t == 0);
        header.overrun = tile_overrun.exists(key * 16 + t) || missing;
        record_unknown = missing;
        emitted_pairs++;
        if (keep_pairs) begin
          link_pair_t pair;
          pair.header = header;
          pair.bayer = frames[out_uid].bayer;
          pair.raw = raw;
          pair.out = out_acc[t];
          pair.raw_row = missing ? -1 : row_global[key];
          pair.out_row = out_row_of[key];
          sent.push_back(pair);
        end
        process_pair(header, raw, out_acc[t]);
        raw_rows.delete(key * 16 + t);
      end
    endfunction

    // Drop the pairs of the oldest of three queued rows that have not started. The pair after
    // the last one seen starting may have started unseen once its predecessor's reads are done.
    function void link_queue_row(int out_row);
      int dropped;
      bit held;
      if (!link_timing || out_row_queued.exists(out_row))
        return;
      out_row_queued[out_row] = 1;
      dropped = 0;
      for (int i = sent.size() - 1; i >= link_started; i--) begin
        if (sent[i].out_row > out_row - 2)
          continue;
        if (i == link_started && link_may_start) begin
          link_unclear.push_back($sformatf("pair of row %0d tile %0d may have started when output row %0d was queued",
                                           sent[i].header.row, sent[i].header.tile, out_row));
          continue;
        end
        if (!sent[i].header.overrun)
          overrun_event(1);
        dropped_pairs++;
        dropped++;
        sent.delete(i);
      end

      // Note the pairs dropped each time a row is queued while the oldest row is still held
      held = 0;
      for (int i = 0; i < link_started && i < sent.size(); i++)
        if (sent[i].out_row <= out_row - 2)
          held = 1;
      if (dropped != 0 || held)
        drop_sizes.push_back(dropped);
    endfunction

    // Windows in which later rows overwrite a record: raw rows of the same memory at the record's
    // tile, and output rows at any tile whose words overlap the record's, which covers a change of
    // layout between frames. Each window runs from the tile's first beat of the row's first line
    // at the tap until OVERWRITE_NS after its last, and a row still in that line has no end yet.
    function void record_overwrites(bit raw, int row, int tile, ref real begins [$], ref real ends [$],
                                    ref bit crossed [$]);
      int rows;
      rows = raw ? raw_row_global : out_row_global;
      for (int later = row + 1; later < rows; later++) begin
        if (raw && (later - row) % 2 != 0)
          continue;
        for (int t = 0; t < MAX_TILES; t++) begin
          longint key;
          key = longint'(later) * 16 + t;
          if (raw) begin
            if (t != tile || !raw_reach_begin.exists(key))
              continue;
            begins.push_back(raw_reach_begin[key]);
            ends.push_back((raw_reach_end.exists(key) ? raw_reach_end[key] : now) + OVERWRITE_NS);
            crossed.push_back(1'b0);
          end else begin
            if (!out_reach_begin.exists(key) || !out_overlap(row, tile, later, t))
              continue;
            begins.push_back(out_reach_begin[key]);
            ends.push_back((out_reach_end.exists(key) ? out_reach_end[key] : now) + OVERWRITE_NS);
            crossed.push_back(out_row_double[later] != out_row_double[row]);
          end
        end
      end
    endfunction

    // Earliest begin and earliest end of the overwrites of a record, or never so far. A record
    // never completed counts as overwritten from the start.
    function void overwrite_window(bit raw, int row, int tile, output real begin_ns, output real end_ns);
      real begins [$];
      real ends [$];
      bit crossed [$];
      begin_ns = NEVER_NS;
      end_ns = NEVER_NS;
      if (row < 0) begin
        begin_ns = 0.0;
        end_ns = 0.0;
        return;
      end
      record_overwrites(raw, row, tile, begins, ends, crossed);
      foreach (begins[i]) begin
        if (begins[i] < begin_ns)
          begin_ns = begins[i];
        if (ends[i] < end_ns)
          end_ns = ends[i];
      end
    endfunction

    // Count the overwrites of a pair's records that began and ended between two times
    function int overwrites_between(link_pair_t pair, real from_ns, real to_ns);
      int count;
      count = 0;
      for (int k = 0; k < 2; k++) begin
        real begins [$];
        real ends [$];
        bit crossed [$];
        int row;
        row = (k == 0) ? pair.raw_row : pair.out_row;
        if (row < 0)
          continue;
        record_overwrites(k == 0, row, pair.header.tile, begins, ends, crossed);
        foreach (begins[i])
          if (begins[i] > from_ns && ends[i] < to_ns)
            count++;
      end
      return count;
    endfunction

    // Say whether a row of the other output layout began to overwrite a pair's output record
    // before a time
    function bit layout_overwrite(link_pair_t pair, real before_ns);
      real begins [$];
      real ends [$];
      bit crossed [$];
      if (pair.out_row < 0)
        return 0;
      record_overwrites(0, pair.out_row, pair.header.tile, begins, ends, crossed);
      foreach (begins[i])
        if (crossed[i] && begins[i] < before_ns)
          return 1;
      return 0;
    endfunction

    // Word of a later row's record that first lay on a pair's output CRC word before a time, or -1
    // if none did or only a CRC word did
    function int crc_overlay(link_pair_t pair, real before_ns);
      int word;
      real first_ns;
      int overlay;
      if (pair.out_row < 0)
        return -1;
      word = out_row_base[pair.out_row] + pair.header.tile * RECORD_WORDS + RECORD_WORDS - 1;
      first_ns = before_ns;
      overlay = -1;
      for (int later = pair.out_row + 1; later < out_row_global; later++)
        for (int t = 0; t < MAX_TILES; t++) begin
          longint key;
          int offset;
          key = longint'(later) * 16 + t;
          if (!out_reach_begin.exists(key) || out_reach_begin[key] >= first_ns)
            continue;
          offset = out_offset(later, t, word);
          if (offset < 0)
            continue;
          first_ns = out_reach_begin[key];
          overlay = (offset == RECORD_WORDS - 1) ? -1 : offset;
        end
      return overlay;
    endfunction

    // Form of a pair from when its header was presented, when the word after which its last word
    // may be read was taken, and when its last word was presented; a record is exact only if no
    // overwrite of it began before the last word was presented
    function int judge_pair(link_pair_t pair, real header_ns, real read_ns, real last_ns,
                            output bit raw_exact, output bit out_exact);
      real begin_ns [2];
      real end_ns [2];
      bit must_header;
      bit may_header;
      bit must_mark;
      bit may_mark;
      int mark;
      overwrite_window(1, pair.raw_row, pair.header.tile, begin_ns[0], end_ns[0]);
      overwrite_window(0, pair.out_row, pair.header.tile, begin_ns[1], end_ns[1]);
      raw_exact = begin_ns[0] > last_ns;
      out_exact = begin_ns[1] > last_ns;
      must_header = pair.header.overrun;
      may_header = pair.header.overrun;
      must_mark = 0;
      may_mark = 0;
      for (int k = 0; k < 2; k++) begin
        must_header |= end_ns[k] < header_ns;
        may_header |= begin_ns[k] < header_ns;
        must_mark |= end_ns[k] < read_ns;
        may_mark |= begin_ns[k] < last_ns;
      end
      if (must_header)
        mark = MARK_HEADER;
      else if (may_header)
        mark = MARK_UNCLEAR;
      else if (must_mark)
        mark = MARK_LATE;
      else if (may_mark)
        mark = MARK_UNCLEAR;
      else
        mark = MARK_NONE;

      // Count the pulse of a pair marked on the link; one marked before it was queued has its own
      if (mark == MARK_LATE || (mark == MARK_HEADER && !pair.header.overrun))
        overrun_event(1);
      if (mark == MARK_HEADER)
        header_marks++;
      if (mark == MARK_LATE)
        late_marks++;
      return mark;
    endfunction

    // Top: commit, prediction, comparison, signatures
    function void process_pair(pair_header_t header, tile_record_t raw, tile_record_t out);
      bit valid;
      int tile_index;
      tile_index = 15 * header.row + header.tile;

      // Fold the pairs of a camera disabled after its raw start of frame into the signatures only
      valid = enable;
      if (enable && header.overrun) begin
        parent.flag_event(index, FLAG_OVERRUN);
        expect_loose(KIND_OVERRUN, header.raw_frame, -1, tile_index, -1, 0);
        valid = 0;
      end else if (enable && header.raw_frame != header.out_frame) begin
        parent.flag_event(index, FLAG_FORMAT);
        expect_loose(KIND_FORMAT, header.raw_frame, -1, tile_index, -1, 0);
        valid = 0;
      end

      // Switch configuration at the first pair of a new frame
      if (commit_pending && (!last_pair_valid || header.raw_frame != last_pair_frame)) begin
        for (int c = 0; c < 3; c++)
          active_gain[c] = shadow_gain[c];
        active_bank = 1 - active_bank;
        commit_pending = 0;
      end
      last_pair_frame = header.raw_frame;
      last_pair_valid = 1;

      if (valid) begin
        tolerance_t tolerance;
        bit [15:0] curve [256];
        tolerance = parent.tolerance_of(index, tile_index);
        for (int i = 0; i < 256; i++)
          curve[i] = lut[256 * active_bank + i];
        for (int c = 0; c < 3; c++) begin
          color_result_t result;
          result = compare_color(raw, out, c, active_gain[c], curve, tolerance);
          if (result.hist_fail) begin
            parent.flag_event(index, FLAG_HIST);
            push_entry(KIND_HIST, header.raw_frame, tile_index, c, result.hist_bin, result.hist_diff);
          end
          if (result.sum_fail) begin
            parent.flag_event(index, FLAG_SUM);
            push_entry(KIND_SUM, header.raw_frame, tile_index, c, 0, result.sum_diff);
          end
          if (result.square_fail) begin
            parent.flag_event(index, FLAG_SUM);
            push_entry(KIND_SQUARE, header.raw_frame, tile_index, c, 0, result.square_diff);
          end
        end
        pairs++;
        compared_pairs++;
      end

      // Fold the tile CRCs into the frame signatures
      if (header.first) begin
        if (signature_open)
          previous_valid = 0;
        raw_signature = CRC_INIT;
        out_signature = CRC_INIT;
        signature_open = 1;
        frame_judgeable = 1;
        signature_unknown = 0;
      end

      // The CRC of a record never completed is whatever the memory held
      signature_unknown |= record_unknown;
      if (!valid)
        frame_judgeable = 0;
      raw_signature = crc_word(raw_signature, raw.crc);
      out_signature = crc_word(out_signature, out.crc);
      if (header.last) begin
        if (signature_open) begin
          stored_raw_signature = raw_signature;
          stored_out_signature = out_signature;
          signatures_known = !signature_unknown;
        end else begin
          signatures_known = 0;
        end
        if (signature_open && frame_judgeable) begin
          if (previous_valid && out_signature == previous_out_signature &&
              raw_signature != previous_raw_signature) begin
            if (frozen_run < 255)
              frozen_run++;
            if (frozen_limit != 0 && frozen_run == frozen_limit) begin
              parent.flag_event(index, FLAG_FROZEN);
              // Log the closing pair's own frame and tile, since the event belongs to that pair
              expect_loose(KIND_FROZEN, header.raw_frame, header.raw_frame, tile_index, tile_index, 0);
            end
          end else begin
            frozen_run = 0;
          end
          frozen_known = 1;
          previous_raw_signature = raw_signature;
          previous_out_signature = out_signature;
          previous_valid = 1;
        end else begin
          // A frame that is not judged ends a run of frozen frames
          frozen_run = 0;
          previous_valid = 0;
        end
        signature_open = 0;
      end
    endfunction

    function void push_entry(int kind, int frame, int tile, int color, int bin, longint unsigned diff);
      log_entry_t entry;
      entry.camera = index;
      entry.kind = kind;
      entry.frame = frame;
      entry.tile = tile;
      entry.color = color;
      entry.bin = bin;
      entry.diff = saturate32(diff);
      expected.push_back(entry);
      parent.entries_expected++;
    endfunction

    // Register views
    function bit [31:0] cam_ctrl();
      return {16'h0, 8'(frozen_limit), 3'b000, 1'(active_bank), commit_pending, 2'(bayer), enable};
    endfunction

    // Mark the frame counts unknown while the taps lose beats
    function void lose_beats();
      frames_known = 0;
    endfunction

    function bit [15:0] frames_register();
      return {8'(out_number), 8'(raw_number)};
    endfunction
  endclass

  // The top: shared memories, flags, log
  class checker_model;
    camera_model cameras [CAMERAS];
    bit [31:0] tol_mem [256];
    bit lock_lost;
    int log_rptr;
    int unsigned entries_expected;

    function new();
      crc_init();
      for (int n = 0; n < CAMERAS; n++)
        cameras[n] = new(n, this);
      for (int i = 0; i < 256; i++)
        tol_mem[i] = 0;
      lock_lost = 0;
      log_rptr = 0;
      entries_expected = 0;
    endfunction

    function void reset_checker();
      for (int n = 0; n < CAMERAS; n++)
        cameras[n].reset_checker();
      log_rptr = 0;
    endfunction

    function void flag_event(int camera, int flag);
      cameras[camera].flags |= (1 << flag);
    endfunction

    function tolerance_t tolerance_of(int camera, int tile_index);
      tolerance_t tolerance;
      bit [31:0] word;
      int class_index;
      word = tol_mem[38 * camera + tile_index / 8];
      class_index = int'((word >> (4 * (tile_index % 8))) & 32'hF);
      tolerance.bin = longint'(tol_mem[192 + 4 * class_index] & 32'hFFFF);
      tolerance.sum = longint'(tol_mem[193 + 4 * class_index]);
      tolerance.square = longint'(tol_mem[194 + 4 * class_index]);
      tolerance.enables = tol_mem[195 + 4 * class_index][2:0];
      return tolerance;
    endfunction

    function bit [3:0] fault_cam();
      bit [3:0] value;
      for (int n = 0; n < CAMERAS; n++)
        value[n] = ((cameras[n].flags & cameras[n].mask) != 0) || lock_lost;
      return value;
    endfunction

    // Decode a log entry
    function log_entry_t decode_entry(bit [31:0] word0, bit [31:0] word1);
      log_entry_t entry;
      entry.camera = int'(word0[31:30]);
      entry.kind = int'(word0[29:27]);
      entry.frame = int'(word0[26:19]);
      entry.tile = int'(word0[18:10]);
      entry.color = int'(word0[9:8]);
      entry.bin = int'(word0[7:0]);
      entry.diff = longint'(word1);
      return entry;
    endfunction

    // Match one entry read from the ring, and say what was wrong
    function string match_entry(log_entry_t entry);
      camera_model camera;
      log_entry_t want;
      camera = cameras[entry.camera];
      if (entry.kind <= KIND_SQUARE) begin
        if (camera.expected.size() == 0)
          return $sformatf("unexpected entry %s", entry_text(entry));
        want = camera.expected.pop_front();
        if (want.kind != entry.kind || want.frame != entry.frame || want.tile != entry.tile ||
            want.color != entry.color || want.bin != entry.bin || want.diff != entry.diff)
          return $sformatf("entry %s, expected %s", entry_text(entry), entry_text(want));
        return "";
      end
      if (entry.kind > KIND_CONFIG)
        return $sformatf("entry of unknown kind %s", entry_text(entry));
      // Try the entries owed for a known frame before those for any frame, since a pair's own
      // entry and an event of the partition may reach the log in either order
      for (int pass = 0; pass < 3; pass++)
        foreach (camera.loose[i]) begin
          loose_entry_t candidate;
          candidate = camera.loose[i];
          if (candidate.kind == entry.kind && candidate.optional == (pass == 2) &&
              (pass != 0 || candidate.frame >= 0) &&
              (candidate.frame < 0 || entry.frame == candidate.frame || entry.frame == candidate.alt_frame ||
               entry.frame == candidate.late_frame) &&
              (candidate.tile < 0 || entry.tile == candidate.tile || entry.tile == candidate.alt_tile)) begin
            camera.loose.delete(i);
            camera.loose_logged++;
            if (entry.color != 3 || entry.bin != 0 || entry.diff != 0)
              return $sformatf("entry %s should have color 3, bin 0 and no difference", entry_text(entry));
            return "";
          end
        end
      return $sformatf("unexpected entry %s", entry_text(entry));
    endfunction

    function string entry_text(log_entry_t entry);
      return $sformatf("(camera %0d kind %0d frame %0d tile %0d color %0d bin %0d D %0d)", entry.camera,
                       entry.kind, entry.frame, entry.tile, entry.color, entry.bin, entry.diff);
    endfunction

    // Entries the ring still owes
    function string missing_entries();
      string text;
      text = "";
      for (int n = 0; n < CAMERAS; n++) begin
        if (cameras[n].expected.size() != 0)
          text = {text, $sformatf(" camera %0d owes %0d entries, first %s;", n, cameras[n].expected.size(),
                                  entry_text(cameras[n].expected[0]))};
        foreach (cameras[n].loose[i])
          if (!cameras[n].loose[i].optional)
            text = {text, $sformatf(" camera %0d owes an entry of kind %0d (frame %0d, tile %0d);", n,
                                    cameras[n].loose[i].kind, cameras[n].loose[i].frame, cameras[n].loose[i].tile)};
      end
      return text;
    endfunction

    function int unsigned owed_entries();
      int unsigned count;
      count = 0;
      for (int n = 0; n < CAMERAS; n++)
        count += cameras[n].expected.size();
      return count;
    endfunction

    // Events outside the checks that a camera still owes an entry for
    function int unsigned owed_events(int camera, int kind);
      int unsigned count;
      count = 0;
      foreach (cameras[camera].loose[i])
        if (!cameras[camera].loose[i].optional && cameras[camera].loose[i].kind == kind)
          count++;
      return count;
    endfunction

    // Take the owed entries of events outside the checks as lost once the ring has been read. An
    // event that finds one of its kind and camera still pending is dropped ahead of the event
    // queue, so LOG_OVERFLOW must count exactly these.
    function int unsigned take_lost_events();
      int unsigned count;
      count = 0;
      for (int n = 0; n < CAMERAS; n++)
        for (int i = cameras[n].loose.size() - 1; i >= 0; i--)
          if (!cameras[n].loose[i].optional) begin
            cameras[n].loose.delete(i);
            count++;
          end
      return count;
    endfunction

    // Forget the optional entries once the ring has been read
    function void settle_entries();
      for (int n = 0; n < CAMERAS; n++)
        cameras[n].loose.delete();
    endfunction
  endclass

endpackage
