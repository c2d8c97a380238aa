// Record pairing and link

module sigchk_pairing #(
    parameter BINS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        desc_push,
    input  wire        desc_last_update,
    input  wire [7:0]  desc_raw_frame,
    input  wire [7:0]  desc_out_frame,
    input  wire [1:0]  desc_bayer,
    input  wire [4:0]  desc_row,
    input  wire [3:0]  desc_tiles,
    input  wire [6:0]  desc_lines,
    input  wire        desc_last_row,
    input  wire [2:0]  desc_out_seq,
    input  wire [2:0]  desc_raw_seq,
    input  wire        desc_bad,
    input  wire        desc_upper,
    input  wire        cancel_valid,
    input  wire [7:0]  cancel_frame,
    input  wire        out_final_valid,
    input  wire [2:0]  out_final_seq,
    input  wire [3:0]  out_final_tile,
    input  wire        raw_final_valid,
    input  wire [2:0]  raw_final_seq,
    input  wire [3:0]  raw_final_tile,
    input  wire        out_clobber_valid,
    input  wire [2:0]  out_clobber_seq,
    input  wire [3:0]  out_clobber_tile,
    input  wire        out_clobber_upper,
    input  wire        raw_clobber_valid,
    input  wire [2:0]  raw_clobber_seq,
    input  wire [3:0]  raw_clobber_tile,
    input  wire        raw0_busy,
    input  wire        raw1_busy,
    input  wire        out_busy,
    output wire        read_raw0,
    output wire        read_raw1,
    output wire        read_out,
    output wire [8:0]  read_address,
    input  wire [63:0] raw0_data,
    input  wire [63:0] raw1_data,
    input  wire [63:0] out_data,
    output reg         rec_valid,
    output reg         rec_last,
    output reg  [63:0] rec_data,
    input  wire        rec_ready,
    output reg         overrun_event
);

    localparam [31:0] WORDS = BINS / 4;
    localparam [31:0] RECORD_WORDS = 3 * WORDS + 4;
    localparam [8:0]  RECORD = RECORD_WORDS[8:0];
    localparam [31:0] SUM_WORD = 3 * WORDS;
    localparam [31:0] CRC_WORD = 3 * WORDS + 3;
    localparam [31:0] HALF_TILES = 256 / RECORD_WORDS;
    localparam        HALF_SPLIT = (256 % RECORD_WORDS) != 0;

    // Count the tiles of a raw row that later rows of its memory have passed
    function [4:0] raw_passed;
        input [4:0] current;
        input       event_valid;
        input [2:0] event_seq;
        input [3:0] event_tile;
        input [2:0] entry_seq;
        begin
            if (event_valid & (event_seq[0] == entry_seq[0]) & ({1'b0, event_tile} >= current)) begin
                raw_passed = {1'b0, event_tile} + 5'd1;
            end else begin
                raw_passed = current;
            end
        end
    endfunction

    // Find the held output records whose words a first-line update overlaps. Rows start at word 0
    // or 256 and wrap at 512, and 256 need not be a whole number of records, so an update of the
    // other half reaches the tiles 256 / RECORD and 256 / RECORD + 1 away on either side.
    wire [15:0] clobber_same;
    wire [15:0] clobber_other;

    assign clobber_same = 16'd1 << out_clobber_tile;
    assign clobber_other = (clobber_same << HALF_TILES) | (clobber_same >> HALF_TILES)
                         | (HALF_SPLIT ? (clobber_same << (HALF_TILES + 1)) | (clobber_same >> (HALF_TILES + 1)) : 16'd0);

    function [15:0] out_hits;
        input        held_upper;
        input        event_upper;
        input [15:0] same;
        input [15:0] other;
        begin
            if (held_upper == event_upper) begin
                out_hits = same;
            end else begin
                out_hits = other;
            end
        end
    endfunction

    // Track the rows finalized in each memory
    reg [2:0] out_final_seq_q;
    reg [4:0] out_final_count;
    reg [2:0] raw_final_seq_q;
    reg [4:0] raw_final_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_final_seq_q <= 3'd0;
            out_final_count <= 5'd0;
            raw_final_seq_q <= 3'd0;
            raw_final_count <= 5'd0;
        end else begin
            if (out_final_valid) begin
                out_final_seq_q <= out_final_seq;
                out_final_count <= {1'b0, out_final_tile} + 5'd1;
            end
            if (raw_final_valid) begin
                raw_final_seq_q <= raw_final_seq;
                raw_final_count <= {1'b0, raw_final_tile} + 5'd1;
            end
        end
    end

    // Keep the tiles passed by the last three raw rows of each memory, this cycle's event included,
    // for rows queued after them. A row that sent no event counts as passing no tile.
    wire [4:0] memory_gone [0:1];

    genvar memory;
    generate
        for (memory = 0; memory < 2; memory = memory + 1) begin : g_memory
            reg  [2:0] seq;
            reg  [4:0] latest;
            reg  [4:0] prior;
            reg  [4:0] oldest;
            reg        seen;
            wire       hit;
            wire [2:0] gap;
            wire       next_row;
            wire       second;
            wire       third;
            wire [2:0] seq_next;
            wire [4:0] latest_next;
            wire [4:0] prior_next;
            wire [4:0] oldest_next;
            wire       seen_next;
            wire [2:0] ahead;
            wire [4:0] with_prior;
            wire [4:0] with_oldest;

            assign hit = raw_clobber_valid & (raw_clobber_seq[0] == memory);
            assign gap = raw_clobber_seq - seq;
            assign next_row = hit & (gap != 3'd0);
            assign second = seen & (gap == 3'd2);
            assign third = seen & (gap == 3'd4);

            assign seq_next = hit ? raw_clobber_seq : seq;
            assign latest_next = hit ? {1'b0, raw_clobber_tile} + 5'd1 : latest;
            assign prior_next = ~next_row ? prior : second ? latest : 5'd0;
            assign oldest_next = ~next_row ? oldest : second ? prior : third ? latest : 5'd0;
            assign seen_next = seen | hit;

            // Take the largest count of the rows after the queued one
            assign ahead = seq_next - desc_raw_seq;
            assign with_prior = (prior_next > latest_next) ? prior_next : latest_next;
            assign with_oldest = (oldest_next > with_prior) ? oldest_next : with_prior;
            assign memory_gone[memory] = ~seen_next ? 5'd0
                                       : (ahead == 3'd2) ? latest_next
                                       : (ahead == 3'd4) ? with_prior
                                       : (ahead == 3'd6) ? with_oldest : 5'd0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    seq <= 3'd0;
                    latest <= 5'd0;
                    prior <= 5'd0;
                    oldest <= 5'd0;
                    seen <= 1'b0;
                end else begin
                    seq <= seq_next;
                    latest <= latest_next;
                    prior <= prior_next;
                    oldest <= oldest_next;
                    seen <= seen_next;
                end
            end
        end
    endgenerate

    wire [4:0] push_raw_gone = memory_gone[desc_raw_seq[0]];

    // Row queue: entry 0 is being paired, entry 1 waits
    reg        row_valid      [0:1];
    reg        row_cancel     [0:1];
    reg [7:0]  row_raw_frame  [0:1];
    reg [7:0]  row_out_frame  [0:1];
    reg [1:0]  row_bayer      [0:1];
    reg [4:0]  row_index      [0:1];
    reg [3:0]  row_tiles      [0:1];
    reg [6:0]  row_lines      [0:1];
    reg        row_last       [0:1];
    reg [2:0]  row_out_seq    [0:1];
    reg [2:0]  row_raw_seq    [0:1];
    reg        row_bad        [0:1];
    reg        row_upper      [0:1];
    reg [15:0] row_out_gone   [0:1];
    reg [4:0]  row_raw_gone   [0:1];
    reg [3:0] tile;

    // Judge the next pair of entry 0
    wire [2:0] out_ahead;
    wire [2:0] raw_ahead;
    wire       out_ready;
    wire       raw_complete;
    wire       pair_overrun;
    wire       pair_start;
    wire       row_done;
    wire       pop;
    reg        busy;

    assign out_ahead = out_final_seq_q - row_out_seq[0];
    assign raw_ahead = raw_final_seq_q - row_raw_seq[0];
    assign out_ready = (out_ahead == 3'd0) ? (out_final_count > {1'b0, tile})
                                          : (out_ahead <= 3'd3);
    assign raw_complete = (raw_ahead == 3'd0) ? (raw_final_count > {1'b0, tile})
                                             : (raw_ahead <= 3'd3);
    assign row_done = row_cancel[0] | (tile == row_tiles[0]);
    assign pair_start = ~busy & row_valid[0] & ~row_done & out_ready;
    assign pop = ~busy & row_valid[0] & row_done;

    // Apply overwrites, cancels and the last-row mark
    wire [15:0] out_gone_next [0:1];
    wire [4:0] raw_gone_next [0:1];
    wire       cancel_next   [0:1];
    wire       last_next     [0:1];

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            // Skip the row's own updates, since a one-line row is queued before its line passes its tiles
            assign out_gone_next[slot] = row_out_gone[slot]
                                       | ((out_clobber_valid & (out_clobber_seq != row_out_seq[slot]))
                                          ? out_hits(row_upper[slot], out_clobber_upper, clobber_same, clobber_other)
                                          : 16'd0);
            assign raw_gone_next[slot] = raw_passed(row_raw_gone[slot], raw_clobber_valid, raw_clobber_seq,
                                                    raw_clobber_tile, row_raw_seq[slot]);
            assign cancel_next[slot] = row_cancel[slot] | (cancel_valid & (row_out_frame[slot] == cancel_frame));
            assign last_next[slot] = row_last[slot] | (desc_last_update & (row_out_seq[slot] == desc_out_seq));
        end
    endgenerate

    // Judge the pair with this cycle's overwrites, which its live check does not see yet
    assign pair_overrun = row_bad[0] | ~raw_complete
                        | out_gone_next[0][tile]
                        | ({1'b0, tile} < raw_gone_next[0]);

    // Update the row queue
    wire queue_full;
    wire shift;
    wire push_first;
    wire push_second;

    assign queue_full = row_valid[0] & row_valid[1] & ~pop;
    assign shift = pop | (desc_push & queue_full);
    assign push_first = desc_push & (pop ? ~row_valid[1] : ~row_valid[0]);
    assign push_second = desc_push & ~push_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid[0] <= 1'b0;
            row_cancel[0] <= 1'b0;
            row_raw_frame[0] <= 8'd0;
            row_out_frame[0] <= 8'd0;
            row_bayer[0] <= 2'd0;
            row_index[0] <= 5'd0;
            row_tiles[0] <= 4'd0;
            row_lines[0] <= 7'd0;
            row_last[0] <= 1'b0;
            row_out_seq[0] <= 3'd0;
            row_raw_seq[0] <= 3'd0;
            row_bad[0] <= 1'b0;
            row_upper[0] <= 1'b0;
            row_out_gone[0] <= 16'd0;
            row_raw_gone[0] <= 5'd0;
            tile <= 4'd0;
        end else if (push_first) begin
            row_valid[0] <= 1'b1;
            row_cancel[0] <= 1'b0;
            row_raw_frame[0] <= desc_raw_frame;
            row_out_frame[0] <= desc_out_frame;
            row_bayer[0] <= desc_bayer;
            row_index[0] <= desc_row;
            row_tiles[0] <= desc_tiles;
            row_lines[0] <= desc_lines;
            row_last[0] <= desc_last_row;
            row_out_seq[0] <= desc_out_seq;
            row_raw_seq[0] <= desc_raw_seq;
            row_bad[0] <= desc_bad;
            row_upper[0] <= desc_upper;
            row_out_gone[0] <= 16'd0;
            row_raw_gone[0] <= push_raw_gone;
            tile <= 4'd0;
        end else if (shift) begin
            row_valid[0] <= row_valid[1];
            row_cancel[0] <= cancel_next[1];
            row_raw_frame[0] <= row_raw_frame[1];
            row_out_frame[0] <= row_out_frame[1];
            row_bayer[0] <= row_bayer[1];
            row_index[0] <= row_index[1];
            row_tiles[0] <= row_tiles[1];
            row_lines[0] <= row_lines[1];
            row_last[0] <= last_next[1];
            row_out_seq[0] <= row_out_seq[1];
            row_raw_seq[0] <= row_raw_seq[1];
            row_bad[0] <= row_bad[1];
            row_upper[0] <= row_upper[1];
            row_out_gone[0] <= out_gone_next[1];
            row_raw_gone[0] <= raw_gone_next[1];
            tile <= 4'd0;
        end else begin
            row_cancel[0] <= cancel_next[0];
            row_last[0] <= last_next[0];
            row_out_gone[0] <= out_gone_next[0];
            row_raw_gone[0] <= raw_gone_next[0];
            if (pair_start) begin
                tile <= tile + 4'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid[1] <= 1'b0;
            row_cancel[1] <= 1'b0;
            row_raw_frame[1] <= 8'd0;
            row_out_frame[1] <= 8'd0;
            row_bayer[1] <= 2'd0;
            row_index[1] <= 5'd0;
            row_tiles[1] <= 4'd0;
            row_lines[1] <= 7'd0;
            row_last[1] <= 1'b0;
            row_out_seq[1] <= 3'd0;
            row_raw_seq[1] <= 3'd0;
            row_bad[1] <= 1'b0;
            row_upper[1] <= 1'b0;
            row_out_gone[1] <= 16'd0;
            row_raw_gone[1] <= 5'd0;
        end else if (push_second) begin
            row_valid[1] <= 1'b1;
            row_cancel[1] <= 1'b0;
            row_raw_frame[1] <= desc_raw_frame;
            row_out_frame[1] <= desc_out_frame;
            row_bayer[1] <= desc_bayer;
            row_index[1] <= desc_row;
            row_tiles[1] <= desc_tiles;
            row_lines[1] <= desc_lines;
            row_last[1] <= desc_last_row;
            row_out_seq[1] <= desc_out_seq;
            row_raw_seq[1] <= desc_raw_seq;
            row_bad[1] <= desc_bad;
            row_upper[1] <= desc_upper;
            row_out_gone[1] <= 16'd0;
            row_raw_gone[1] <= push_raw_gone;
        end else if (shift) begin
            row_valid[1] <= 1'b0;
        end else begin
            row_cancel[1] <= cancel_next[1];
            row_last[1] <= last_next[1];
            row_out_gone[1] <= out_gone_next[1];
            row_raw_gone[1] <= raw_gone_next[1];
        end
    end

    // Sequence the words of one pair
    reg        header_phase;
    reg [2:0]  group;
    reg        side;
    reg [2:0]  index;
    reg        raw_memory;
    reg [8:0]  raw_base;
    reg [8:0]  out_base;
    reg        pair_upper;
    reg [3:0]  pair_tile;
    reg [63:0] header;

    wire [2:0] group_last_index;
    wire [4:0] group_base;
    wire [4:0] word;
    wire       word_last;
    wire       group_end;
    wire       memory_free;
    wire       credit;
    wire       issue;
    wire [8:0] start_out_base;

    assign group_last_index = (group < 3'd3) ? WORDS[2:0] - 3'd1 : (group == 3'd3) ? 3'd2 : 3'd0;
    assign word = (group < 3'd3) ? group_base + {2'd0, index}
                : (group == 3'd3) ? SUM_WORD[4:0] + {2'd0, index}
                : CRC_WORD[4:0];
    assign group_end = (index == group_last_index);
    assign group_base = (group == 3'd0) ? 5'd0 : (group == 3'd1) ? WORDS[4:0] : 2 * WORDS[4:0];
    assign word_last = (group == 3'd4) & side;
    assign memory_free = header_phase ? 1'b1
                       : side ? ~out_busy
                       : raw_memory ? ~raw1_busy
                       : ~raw0_busy;
    assign issue = busy & credit & memory_free;
    assign read_raw0 = issue & ~header_phase & ~side & ~raw_memory;
    assign read_raw1 = issue & ~header_phase & ~side & raw_memory;
    assign read_out = issue & ~header_phase & side;
    assign read_address = (side ? out_base : raw_base) + {4'd0, word};
    assign start_out_base = (row_upper[0] ? 9'd256 : 9'd0) + tile * RECORD;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            header_phase <= 1'b0;
            group <= 3'd0;
            side <= 1'b0;
            index <= 3'd0;
            raw_memory <= 1'b0;
            raw_base <= 9'd0;
            out_base <= 9'd0;
            pair_upper <= 1'b0;
            pair_tile <= 4'd0;
            header <= 64'd0;
        end else begin
            if (pair_start) begin
                busy <= 1'b1;
                header_phase <= 1'b1;
                group <= 3'd0;
                side <= 1'b0;
                index <= 3'd0;
                raw_memory <= row_raw_seq[0][0];
                raw_base <= tile * RECORD;
                out_base <= start_out_base;
                pair_upper <= row_upper[0];
                pair_tile <= tile;
                header <= {row_raw_frame[0], row_out_frame[0], row_index[0], tile, row_lines[0],
                           row_last[0] & (tile == row_tiles[0] - 4'd1),
                           (row_index[0] == 5'd0) & (tile == 4'd0),
                           pair_overrun, row_bayer[0], 27'd0};
            end else begin
                // Mark the header invalid while it has not reached the link register
                if (live_hit) begin
                    header[29] <= 1'b1;
                end
                if (issue) begin
                    if (header_phase) begin
                        header_phase <= 1'b0;
                    end else if (word_last) begin
                        busy <= 1'b0;
                    end else if (group_end) begin
                        index <= 3'd0;
                        side <= ~side;
                        if (side) begin
                            group <= group + 3'd1;
                        end
                    end else begin
                        index <= index + 3'd1;
                    end
                end
            end
        end
    end

    // Follow each read to the link buffer
    reg  [2:0] tag_valid;
    reg  [5:0] tag_source;
    reg  [2:0] tag_last;
    wire [1:0] source;
    wire       live_hit;

    assign source = header_phase ? 2'd0 : side ? 2'd3 : raw_memory ? 2'd2 : 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
            tag_source <= 6'd0;
            tag_last <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue};
            tag_source <= {tag_source[3:0], source};
            tag_last <= {tag_last[1:0], ~header_phase & word_last};
        end
    end

    // Buffer four words ahead of the link register
    reg  [65:0] buffer [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    wire [63:0] arriving;
    wire [63:0] header_word;
    wire        buffer_push;
    wire        buffer_pop;
    wire [2:0]  in_flight;

    assign arriving = (tag_source[5:4] == 2'd0) ? header_word
                    : (tag_source[5:4] == 2'd1) ? raw0_data
                    : (tag_source[5:4] == 2'd2) ? raw1_data
                    : out_data;
    assign header_word = {header[63:30], header[29] | live_hit, header[28:0]};
    assign buffer_push = tag_valid[2];
    assign buffer_pop = (count != 3'd0) & (~rec_valid | rec_ready);
    assign in_flight = {2'd0, tag_valid[0]} + {2'd0, tag_valid[1]} + {2'd0, tag_valid[2]};
    assign credit = (count + in_flight) < 3'd4;

    integer entry;

    // Mark each pair once: in its header until the header is presented, later in its last word.
    // The header's overrun bit is set at the pair's first mark, wherever that mark goes.
    reg  header_out;
    reg  pair_hit;
    wire pair_marked;
    wire header_at_read;
    wire header_leaving;
    wire late_hit;

    assign pair_marked = header[29];
    assign header_at_read = buffer[read_pointer][65];
    assign header_leaving = buffer_pop & header_at_read;
    assign late_hit = live_hit & ~pair_marked & (header_out | header_leaving);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_out <= 1'b0;
        end else if (pair_start) begin
            header_out <= 1'b0;
        end else if (header_leaving) begin
            header_out <= 1'b1;
        end
    end

    // Keep the late mark until the pair's last word is buffered, since the next pair may start before
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_hit <= 1'b0;
        end else if (late_hit) begin
            pair_hit <= 1'b1;
        end else if (buffer_push & tag_last[2]) begin
            pair_hit <= 1'b0;
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (live_hit & buffer[entry][65]) begin
                buffer[entry][29] <= 1'b1;
            end
        end
        if (buffer_push) begin
            buffer[write_pointer] <= {tag_source[5:4] == 2'd0, tag_last[2], arriving[63:17],
                                      tag_last[2] ? pair_hit : arriving[16], arriving[15:0]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            rec_valid <= 1'b0;
            rec_last <= 1'b0;
            rec_data <= 64'd0;
        end else begin
            if (buffer_push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (buffer_pop) begin
                read_pointer <= read_pointer + 2'd1;
                rec_valid <= 1'b1;
                rec_last <= buffer[read_pointer][64];
                rec_data <= buffer[read_pointer][63:0];
            end else if (rec_ready) begin
                rec_valid <= 1'b0;
            end
            count <= count + {2'd0, buffer_push} - {2'd0, buffer_pop};
        end
    end

    // Report overruns: a pair sent invalid, a record overwritten while read, a row dropped
    wire [15:0] pair_out_hits;

    assign pair_out_hits = out_hits(pair_upper, out_clobber_upper, clobber_same, clobber_other);
    assign live_hit = busy & ((out_clobber_valid & pair_out_hits[pair_tile])
                            | (raw_clobber_valid & (raw_clobber_seq[0] == raw_memory)
                               & (raw_clobber_tile == pair_tile)));

    // Pulse once for each marked pair and each dropped pair, one pulse a cycle. A new mark takes
    // the cycle's pulse, and the pulses still owed wait. The count of a dropped row is added a
    // cycle later.
    reg  [4:0] overrun_owed;
    reg  [3:0] dropped_pairs;
    wire       pair_marks;
    wire       row_dropped;
    wire [4:0] owed;

    assign pair_marks = (pair_start & pair_overrun) | (live_hit & ~pair_marked);
    assign row_dropped = desc_push & queue_full & ~row_cancel[0];
    assign owed = overrun_owed + {1'b0, dropped_pairs};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_event <= 1'b0;
            overrun_owed <= 5'd0;
            dropped_pairs <= 4'd0;
        end else begin
            overrun_event <= pair_marks | (owed != 5'd0);
            overrun_owed <= pair_marks ? owed : owed - {4'd0, owed != 5'd0};
            dropped_pairs <= row_dropped ? row_tiles[0] - tile - {3'd0, pair_start} : 4'd0;
        end
    end

endmodule
