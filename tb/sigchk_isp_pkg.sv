// ISP stimulus for the checker testbench

`timescale 1ns/1ps

package sigchk_isp_pkg;

  import sigchk_model_pkg::BINS;

  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_HIST = 1;
  localparam int CORRUPT_SUM = 2;

  typedef struct {
    int width;
    int height;
    int hblank;
    int vblank;
    int lag;
    int lag_cycles;
    int seed;
    int salt;
    int source_seed;
    int source_salt;
    bit exact;
    int dither;
    int gain [3];
    int curve;
    int bayer;
    int corrupt_kind;
    bit [299:0] corrupt_tiles;
    bit drop_raw_eof;
    int raw_width;
    int out_width;
    int out_height;
    int raw_stall_line;
    int raw_stall;
    int out_stall_line;
    int out_stall;
  } frame_t;

  // Tone curves, 256 entries of 10 bits
  localparam int CURVES = 4;
  bit [9:0] curve_table [CURVES][256];

  function automatic int integer_sqrt(int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic void curves_init();
    for (int i = 0; i < 256; i++) begin
      int s_curve;
      curve_table[0][i] = 10'(integer_sqrt(i * 4100) > 1023 ? 1023 : integer_sqrt(i * 4100));
      curve_table[1][i] = 10'((i * 4 + 3) > 1023 ? 1023 : i * 4 + 3);
      s_curve = (i - 128) * 6 + 512;
      curve_table[2][i] = 10'(s_curve < 0 ? 0 : (s_curve > 1023 ? 1023 : s_curve));
      curve_table[3][i] = 10'((i * i) >> 6);
    end
  endfunction

  function automatic bit [31:0] hash(int seed, int x, int y);
    bit [31:0] value;
    value = 32'(x) * 32'h9E3779B1 ^ 32'(y) * 32'h85EBCA77 ^ 32'(seed) * 32'hC2B2AE3D;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    return value ^ (value >> 15);
  endfunction

  // Raw sensor sample: a smooth ramp with noise
  function automatic int raw_value(int seed, int salt, int x, int y);
    int value;
    value = 500 + (x * 3 + y * 5 + seed * 211) % 3000 + int'(hash(seed, x, y) & 32'hFF) - 128;
    if (salt != 0)
      value = value ^ int'(hash(salt, x, y) >> 31);
    return value < 0 ? 0 : (value > 4095 ? 4095 : value);
  endfunction

  // Bayer position of a color in the row of a quad
  function automatic int color_position(int color, int row, int bayer);
    if (color == 0)
      return bayer;
    if (color == 2)
      return 3 - bayer;
    return (2 * row == bayer || 2 * row == 3 - bayer) ? 2 * row + 1 : 2 * row;
  endfunction

  // Processed pixel: nearest sample of each color in the quad, gained and tone-mapped
  function automatic bit [29:0] isp_pixel(frame_t frame, int x, int y);
    bit [29:0] pixel;
    for (int c = 0; c < 3; c++) begin
      int position;
      int source_x;
      int source_y;
      int value;
      int gained;
      int tone;
      position = color_position(c, y % 2, frame.bayer);
      source_x = (x & ~1) + position % 2;
      source_y = (y & ~1) + position / 2;
      if (source_y >= frame.height)
        source_y -= 2;
      if (source_y < 0)
        value = 2048;
      else
        value = raw_value(frame.source_seed, frame.source_salt, source_x, source_y);
      if (frame.exact)
        value = (value / (4096 / BINS)) * (4096 / BINS) + 2048 / BINS;
      gained = (value * frame.gain[c]) >> 8;
      if (gained > 4095)
        gained = 4095;
      tone = int'(curve_table[frame.curve][gained >> 4]);

      // Spread each sample by up to dither codes when asked. The pixels of a quad share their
      // samples, so without it every count of a tile is even.
      if (frame.dither != 0) begin
        tone += int'(hash(frame.seed + 7 * c + 1, x, y) % 32'(2 * frame.dither + 1)) - frame.dither;
        tone = tone < 0 ? 0 : (tone > 1023 ? 1023 : tone);
      end
      if (c == 0 && frame.corrupt_kind != CORRUPT_NONE && frame.corrupt_tiles[15 * (y / 64) + x / 128]) begin
        if (frame.corrupt_kind == CORRUPT_HIST)
          tone = tone ^ 'h200;
        else
          tone = (tone & 'h3C0) | 'h3F;
      end
      pixel[29 - 10 * c -: 10] = 10'(tone);
    end
    return pixel;
  endfunction

  function automatic frame_t default_frame(int width, int height, int seed);
    frame_t frame;
    frame.width = width;
    frame.height = height;
    frame.hblank = 0;
    frame.vblank = 0;
    frame.lag = 8;
    frame.lag_cycles = 0;
    frame.seed = seed;
    frame.salt = 0;
    frame.source_seed = seed;
    frame.source_salt = 0;
    frame.exact = 1;
    frame.dither = 0;
    frame.gain[0] = 'h100;
    frame.gain[1] = 'h100;
    frame.gain[2] = 'h100;
    frame.curve = 0;
    frame.bayer = 0;
    frame.corrupt_kind = CORRUPT_NONE;
    frame.corrupt_tiles = '0;
    frame.drop_raw_eof = 0;
    frame.raw_width = width;
    frame.out_width = width;
    frame.out_height = height;
    frame.raw_stall_line = 0;
    frame.raw_stall = 0;
    frame.out_stall_line = 0;
    frame.out_stall = 0;
    return frame;
  endfunction

  typedef struct {
    bit valid;
    bit sof;
    bit eol;
    bit eof;
    bit [59:0] data;
  } beat_t;

  // Raw and output streams of one camera, one beat per clk_pix cycle
  class stream_engine;
    frame_t frames [$];
    longint raw_start [$];
    longint cycle;
    bit hold;

    int raw_frame;
    bit raw_active;
    longint raw_free_at;
    int out_frame;
    bit out_active;
    longint out_begin;
    longint out_free_at;

    longint raw_beats;
    longint out_beats;
    longint raw_first;
    longint raw_last;
    longint out_first;
    longint out_last;

    function new();
      cycle = 0;
      hold = 0;
      raw_frame = 0;
      raw_active = 0;
      raw_free_at = 0;
      out_frame = 0;
      out_active = 0;
      out_free_at = 0;
      raw_beats = 0;
      out_beats = 0;
      raw_first = -1;
      out_first = -1;
    endfunction

    function void add(frame_t frame);
      frames.push_back(frame);
      raw_start.push_back(-1);
    endfunction

    function int line_period(int index);
      return frames[index].width / 2 + frames[index].hblank;
    endfunction

    // Offset into the frame's lines once a pause of the stream is taken out, or -1 during the pause
    function longint unpaused(longint offset, int period, int stall_line, int stall);
      longint pause_start;
      pause_start = longint'(stall_line) * period;
      if (stall == 0 || offset < pause_start)
        return offset;
      if (offset < pause_start + stall)
        return -1;
      return offset - stall;
    endfunction

    // Frames not yet started, or still sending
    function bit busy();
      return raw_active || out_active || raw_frame < frames.size() || out_frame < frames.size();
    endfunction

    function int frames_done();
      return out_frame;
    endfunction

    // Line of the raw frame being sent, or -1 between frames
    function int raw_line_now();
      if (!raw_active)
        return -1;
      return int'((cycle - raw_start[raw_frame]) / line_period(raw_frame));
    endfunction

    // Line of the output frame being sent, or -1 between frames. A pause counts as the end of
    // the line before it.
    function int out_line_now();
      longint offset;
      int period;
      if (!out_active)
        return -1;
      period = line_period(out_frame);
      offset = unpaused(cycle - out_begin, period, frames[out_frame].out_stall_line, frames[out_frame].out_stall);
      if (offset < 0)
        return frames[out_frame].out_stall_line - 1;
      return int'(offset / period);
    endfunction

    // Stop both streams at once, as an ISP would after a restart
    function void cut();
      if (raw_active)
        raw_frame++;
      raw_active = 0;
      out_active = 0;
      out_frame = raw_frame;
      raw_free_at = cycle;
      out_free_at = cycle;
    endfunction

    // Line and beat of the raw stream at this cycle
    function beat_t raw_step();
      beat_t beat;
      beat.valid = 0;
      beat.sof = 0;
      beat.eol = 0;
      beat.eof = 0;
      beat.data = '0;
      if (!raw_active && !hold && raw_frame < frames.size() && cycle >= raw_free_at) begin
        raw_active = 1;
        raw_start[raw_frame] = cycle;
      end
      if (raw_active) begin
        frame_t frame;
        longint offset;
        int period;
        int line;
        int beat_index;
        frame = frames[raw_frame];
        period = line_period(raw_frame);
        offset = unpaused(cycle - raw_start[raw_frame], period, frame.raw_stall_line, frame.raw_stall);
        line = int'(offset / period);
        beat_index = int'(offset % period);
        if (offset >= 0 && line < frame.height && beat_index < frame.raw_width / 2) begin
          int x;
          x = 2 * beat_index;
          beat.valid = 1;
          beat.sof = (line == 0 && beat_index == 0);
          beat.eol = (beat_index == frame.raw_width / 2 - 1);
          beat.eof = beat.eol && line == frame.height - 1 && !frame.drop_raw_eof;
          beat.data[23:12] = 12'(raw_value(frame.seed, frame.salt, x, line));
          beat.data[11:0] = 12'(raw_value(frame.seed, frame.salt, x + 1, line));
        end
        if (offset >= 0 && offset + 1 >= longint'(frame.height) * period) begin
          raw_active = 0;
          raw_free_at = raw_start[raw_frame] + longint'(frame.height + frame.vblank) * period + frame.raw_stall;
          raw_frame++;
        end
      end
      return beat;
    endfunction

    function beat_t out_step();
      beat_t beat;
      beat.valid = 0;
      beat.sof = 0;
      beat.eol = 0;
      beat.eof = 0;
      beat.data = '0;
      if (!out_active && out_frame < frames.size() && raw_start[out_frame] >= 0) begin
        longint planned;
        planned = raw_start[out_frame] + longint'(frames[out_frame].lag) * line_period(out_frame) +
                  frames[out_frame].lag_cycles;
        if (planned < out_free_at)
          planned = out_free_at;
        if (cycle >= planned) begin
          out_active = 1;
          out_begin = cycle;
        end
      end
      if (out_active) begin
        frame_t frame;
        longint offset;
        int period;
        int line;
        int beat_index;
        frame = frames[out_frame];
        period = line_period(out_frame);
        offset = unpaused(cycle - out_begin, period, frame.out_stall_line, frame.out_stall);
        line = int'(offset / period);
        beat_index = int'(offset % period);
        if (offset >= 0 && line < frame.out_height && beat_index < frame.out_width / 2) begin
          int x;
          x = 2 * beat_index;
          beat.valid = 1;
          beat.sof = (line == 0 && beat_index == 0);
          beat.eol = (beat_index == frame.out_width / 2 - 1);
          beat.eof = beat.eol && line == frame.out_height - 1;
          beat.data[59:30] = isp_pixel(frame, x, line);
          beat.data[29:0] = isp_pixel(frame, x + 1, line);
        end
        if (offset >= 0 && offset + 1 >= longint'(frame.out_height) * period) begin
          out_active = 0;
          out_free_at = cycle + 1;
          out_frame++;
        end
      end
      return beat;
    endfunction

    // Advance one clk_pix cycle
    function void step(output beat_t raw, output beat_t out);
      raw = raw_step();
      out = out_step();
      if (raw.valid) begin
        raw_beats++;
        if (raw_first < 0)
          raw_first = cycle;
        raw_last = cycle;
      end
      if (out.valid) begin
        out_beats++;
        if (out_first < 0)
          out_first = cycle;
        out_last = cycle;
      end
      cycle++;
    endfunction
  endclass

endpackage
