// Tile predictor and comparator

module sigchk_predictor #(
    parameter BINS = 16,
    parameter CAMERA = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_access_n,
    input  wire        scan_en,

    // Record pair words
    input  wire        word_valid,
    input  wire [63:0] word_data,
    output wire        word_take,
    output reg         take_next,

    // Camera configuration
    input  wire        enable,
    input  wire        bank,
    input  wire [11:0] gain_red,
    input  wire [11:0] gain_green,
    input  wire [11:0] gain_blue,
    output wire        frame_start,
    output wire        busy,

    // Tolerance lookup
    output reg         tol_request,
    output wire        tol_soon,
    output reg  [7:0]  tol_address,
    input  wire        tol_grant,
    input  wire        tol_valid,
    input  wire [31:0] tol_data,

    // Tone-curve memory pins
    output wire        lut_enable,
    output wire        lut_write,
    output wire [8:0]  lut_address,
    output wire [15:0] lut_write_data,
    input  wire [15:0] lut_read_data,

    // Register access to the tone-curve memory
    input  wire        access_request,
    input  wire        access_write,
    input  wire [8:0]  access_address,
    input  wire [15:0] access_data,
    output wire        access_grant,
    output wire        access_read_valid,
    output wire [15:0] access_read_data,

    // Flag events
    output wire        hist_event,
    output wire        sum_event,
    output wire        format_event,
    output wire        overrun_event,
    output wire        compared_event,

    // Log entries
    output wire        entry_valid,
    input  wire        entry_take,
    output wire [2:0]  entry_kind,
    output wire [1:0]  entry_color,
    output wire [7:0]  entry_bin,
    output wire [31:0] entry_diff,

    // Pair fields for the log and the frame signatures
    output wire        crc_raw_valid,
    output wire        crc_out_valid,
    output wire        crc_second,
    output wire [31:0] crc_value,
    output wire        pair_first,
    output wire        pair_last,
    output wire        pair_judged,
    output wire [7:0]  pair_frame,
    output wire [8:0]  pair_tile
);

    // Sizes
    localparam L = (BINS == 32) ? 5 : ((BINS == 16) ? 4 : 3);
    localparam W = BINS / 4;
    localparam RECORD = 3 * W + 4;
    localparam [7:0] TOL_BASE = 38 * CAMERA;
    localparam [L-1:0] LAST_BIN = BINS[L-1:0] - 1'b1;
    localparam [3:0] LAST_WORD = W[3:0] - 4'd1;
    localparam PAIR_WORDS = 2 * RECORD;
    localparam [5:0] OUT_CRC_WORD = PAIR_WORDS[5:0];
    localparam [5:0] RAW_CRC_WORD = OUT_CRC_WORD - 6'd1;

    // Widths from the bounds of a 128 x 64 tile: a raw color holds at most 4096 samples, an
    // output color 8192, and a curve value is at most 1023
    localparam RW = 13;
    localparam OW = 14;
    localparam SW = 22;
    localparam QW = 32;
    localparam HW = 27;

    // Multiplier operands and the signed accumulator of the checks
    localparam XW = 20;
    localparam YW = 14;
    localparam AW = XW + YW;
    localparam CW = 54;

    // Operation kinds in the multiplier pipeline
    localparam K_PRED = 3'd0;
    localparam K_HIST = 3'd1;
    localparam K_HIGH = 3'd2;
    localparam K_SUM = 3'd3;
    localparam K_SQUARE = 3'd4;
    localparam K_LIMIT_HIST = 3'd5;
    localparam K_LIMIT_SUM = 3'd6;
    localparam K_LIMIT_SQUARE = 3'd7;

    // Word positions of a pair
    localparam F_HEAD = 4'd0;
    localparam F_RAW = 4'd1;
    localparam F_OUT = 4'd2;
    localparam F_RSUM = 4'd3;
    localparam F_OSUM = 4'd4;
    localparam F_RCRC = 4'd5;
    localparam F_OCRC = 4'd6;
    localparam F_DONE = 4'd7;
    localparam F_DRAIN = 4'd8;

    // Check sequence
    localparam Q_IDLE = 2'd0;
    localparam Q_HIST = 2'd1;
    localparam Q_TAIL = 2'd2;

    // ------------------------------------------------------------------
    // Header and pair state

    reg  [3:0]  front;
    reg  [1:0]  front_color;
    reg  [3:0]  front_word;
    reg  [5:0]  drain_count;
    reg  [7:0]  frame;
    reg  [8:0]  tile;
    reg         first_tile;
    reg         last_tile;
    reg         judged;
    reg         previous_valid;
    reg         pending_format;
    reg         pending_overrun;
    reg         late_watch;

    wire [7:0] header_raw_frame = word_data[63:56];
    wire [7:0] header_out_frame = word_data[55:48];
    wire [4:0] header_row = word_data[47:43];
    wire [3:0] header_column = word_data[42:39];
    wire       header_last = word_data[31];
    wire       header_first = word_data[30];
    wire       header_overrun = word_data[29];
    wire       header_mismatch = (header_raw_frame != header_out_frame);
    wire [8:0] header_tile = {header_row, 4'd0} - {4'd0, header_row} + {5'd0, header_column};
    wire       header_check = enable & ~header_overrun & ~header_mismatch;

    wire header_take = (front == F_HEAD) & word_valid;
    wire header_gate;

    // Open the gate during reset, so these registers also take their reset values in simulations
    // that start with the reset already low
    sigchk_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (header_gate)
    );

    always @(posedge header_gate or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 8'd0;
            tile <= 9'd0;
            first_tile <= 1'b0;
            last_tile <= 1'b0;
        end else begin
            frame <= header_raw_frame;
            tile <= header_tile;
            first_tile <= header_first;
            last_tile <= header_last;
        end
    end

    assign frame_start = header_take & ((header_raw_frame != frame) | ~previous_valid);
    assign format_event = header_take & enable & header_mismatch;
    assign busy = (front != F_HEAD);

    // ------------------------------------------------------------------
    // Tone-curve reads, one raw bin per cycle straight from the link word

    reg  [L-1:0] lut_bin;
    reg  [1:0]   hist_done;
    reg  [2:0]   p_ready;
    reg  [2:0]   m_ready;
    reg  [11:0]  lut_gain;
    reg          pred_allowed;

    reg  [1:0]   seq_state;
    reg  [1:0]   seq_color;
    reg  [L-1:0] seq_bin;
    reg  [2:0]   seq_step;

    wire hist_go;
    wire hist_finishing = hist_go & (seq_bin == LAST_BIN);

    // A color's bins may start in the cycle after the previous color's check has read its last
    // predicted bin, which leaves the multiplier free for that color's limit pass
    always @(*) begin
        case (front_color)
            2'd0: pred_allowed = 1'b1;
            2'd1: pred_allowed = hist_done[0];
            default: pred_allowed = hist_done[1];
        endcase
    end

    always @(*) begin
        case (front_color)
            2'd0: lut_gain = gain_red;
            2'd1: lut_gain = gain_green;
            default: lut_gain = gain_blue;
        endcase
    end

    wire          lut_issue = (front == F_RAW) & word_valid & pred_allowed;
    wire          lut_first = (lut_bin == {L{1'b0}});
    wire [15:0]   raw_field = word_data[{lut_bin[1:0], 4'd0} +: 16];
    wire [RW-1:0] raw_count = (raw_field[15:RW] != {(16 - RW){1'b0}}) ? {RW{1'b1}} : raw_field[RW-1:0];
    wire          raw_take = lut_issue & (lut_bin[1:0] == 2'd3);

    // Gain the bin centre v = (2b + 1) << (11 - L) and read the curve at min(4095, v * gain >> 8) >> 4
    wire [L+12:0] gained = {{(L + 1){1'b0}}, lut_gain} * {12'd0, lut_bin, 1'b1};
    wire [L+12:0] gained_index = gained >> (L + 1);
    wire [7:0]    curve_index = (gained_index > {{(L + 5){1'b0}}, 8'hFF}) ? 8'hFF : gained_index[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lut_bin <= {L{1'b0}};
        end else begin
            if (header_take) begin
                lut_bin <= {L{1'b0}};
            end else if (lut_issue) begin
                lut_bin <= lut_bin + {{(L - 1){1'b0}}, 1'b1};
            end
        end
    end


    // ------------------------------------------------------------------
    // Raw and output totals per color

    wire [3*RW-1:0] raw_totals;
    wire [3*OW-1:0] out_totals;

    wire [RW-1:0] raw_total_current = (front_color == 2'd0) ? raw_totals[RW-1:0] : ((front_color == 2'd1) ? raw_totals[2*RW-1:RW] : raw_totals[3*RW-1:2*RW]);
    wire [OW-1:0] out_total_current = (front_color == 2'd0) ? out_totals[OW-1:0] : ((front_color == 2'd1) ? out_totals[2*OW-1:OW] : out_totals[3*OW-1:2*OW]);

    // Saturate counts and totals, because a count field above what a 128 x 64 tile can hold must
    // not wrap to a small, plausible value
    wire [OW-1:0] out_counts [0:3];

    genvar field_index;
    generate
        for (field_index = 0; field_index < 4; field_index = field_index + 1) begin : g_out_counts
            wire [15:0] field = word_data[16 * field_index +: 16];

            assign out_counts[field_index] = (field[15:OW] != {(16 - OW){1'b0}}) ? {OW{1'b1}} : field[OW-1:0];
        end
    endgenerate

    wire [RW:0]   raw_total_sum = {1'b0, (lut_first ? {RW{1'b0}} : raw_total_current)} + {1'b0, raw_count};
    wire [RW-1:0] raw_total_next = raw_total_sum[RW] ? {RW{1'b1}} : raw_total_sum[RW-1:0];
    wire          out_take = (front == F_OUT) & word_valid;
    wire [OW+2:0] out_total_sum = {3'd0, ((front_word == 4'd0) ? {OW{1'b0}} : out_total_current)}
                                + {3'd0, out_counts[0]} + {3'd0, out_counts[1]} + {3'd0, out_counts[2]} + {3'd0, out_counts[3]};
    wire [OW-1:0] out_total_next = (out_total_sum[OW+2:OW] != 3'd0) ? {OW{1'b1}} : out_total_sum[OW-1:0];

    genvar color_index;
    generate
        for (color_index = 0; color_index < 3; color_index = color_index + 1) begin : g_totals
            wire raw_gate;
            wire out_gate;
            reg  [RW-1:0] raw_total;
            reg  [OW-1:0] out_total;

            sigchk_clock_gate u_raw_gate (
                .clk         (clk),
                .enable      (lut_issue & (front_color == color_index)),
                .test_enable (scan_en),
                .gated_clk   (raw_gate)
            );

            sigchk_clock_gate u_out_gate (
                .clk         (clk),
                .enable      (out_take & (front_color == color_index)),
                .test_enable (scan_en),
                .gated_clk   (out_gate)
            );

            always @(posedge raw_gate) begin
                raw_total <= raw_total_next;
            end

            always @(posedge out_gate) begin
                out_total <= out_total_next;
            end

            assign raw_totals[RW * color_index +: RW] = raw_total;
            assign out_totals[OW * color_index +: OW] = out_total;
        end
    endgenerate

    // Output histogram of the current color
    wire [OW*BINS-1:0] measured;

    genvar word_index;
    generate
        for (word_index = 0; word_index < W; word_index = word_index + 1) begin : g_measured
            wire measured_gate;
            reg  [4*OW-1:0] measured_word;

            sigchk_clock_gate u_gate (
                .clk         (clk),
                .enable      (out_take & (front_word == word_index)),
                .test_enable (scan_en),
                .gated_clk   (measured_gate)
            );

            always @(posedge measured_gate) begin
                measured_word <= {out_counts[3], out_counts[2], out_counts[1], out_counts[0]};
            end

            assign measured[4 * OW * word_index +: 4 * OW] = measured_word;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Tone-curve memory port

    reg  lut_q_valid1;
    reg  lut_q_valid2;
    reg  [15:0] lut_q;

    // Grant a register access one cycle ahead, from a flop without a reset. The lookup terms come
    // from flops that rst_chk_n and a loss of lock clear at once, so a grant taken from them could
    // turn the pins from a lookup's read to a write inside the cycle. The cycle after the grant
    // can hold no lookup, since the front only enters F_RAW from F_HEAD or F_OUT with a word.
    reg  access_go;

    wire lookup_next = (front == F_RAW) | (word_valid & ((front == F_HEAD) | (front == F_OUT)));
    wire busy_next = (front != F_HEAD) | word_valid;

    // Hold a write into the active bank until the pair in progress is done
    wire access_conflict = access_write & (access_address[8] == bank) & busy_next;

    always @(posedge clk) begin
        access_go <= access_request & ~access_go & ~lookup_next & ~access_conflict;
    end

    assign access_grant = access_go;
    assign lut_enable = lut_issue | access_go;
    assign lut_write = access_go & access_write;
    assign lut_address = access_go ? access_address : {bank, curve_index};
    assign lut_write_data = access_data;

    // Capture every read at the macro pins
    always @(posedge clk) begin
        lut_q <= lut_read_data;
    end

    // Keep register reads alive through a loss of lock, so a bridged read always ends
    always @(posedge clk or negedge rst_access_n) begin
        if (!rst_access_n) begin
            lut_q_valid1 <= 1'b0;
            lut_q_valid2 <= 1'b0;
        end else begin
            lut_q_valid1 <= access_grant & ~access_write;
            lut_q_valid2 <= lut_q_valid1;
        end
    end

    assign access_read_valid = lut_q_valid2;
    assign access_read_data = lut_q;

    // ------------------------------------------------------------------
    // Predicted histogram

    reg           fetch_valid;
    reg           fetch_first;
    reg           fetch_last;
    reg  [1:0]    fetch_color;
    reg  [RW-1:0] fetch_count;
    reg           curve_valid;
    reg           curve_first;
    reg           curve_last;
    reg  [1:0]    curve_color;
    reg  [RW-1:0] curve_count;

    wire [9:0]   curve_value = lut_q[9:0];
    wire [L-1:0] predicted_bin = curve_value[9:10-L];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            curve_valid <= 1'b0;
        end else begin
            fetch_valid <= lut_issue;
            curve_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        fetch_first <= lut_first;
        fetch_last <= (lut_bin == LAST_BIN);
        fetch_color <= front_color;
        fetch_count <= raw_count;
        curve_first <= fetch_first;
        curve_last <= fetch_last;
        curve_color <= fetch_color;
        curve_count <= fetch_count;
    end

    wire [19:0] curve_square = {10'd0, curve_value} * {10'd0, curve_value};

    wire [RW*BINS-1:0] predicted;

    // Clear the bins at the header and after the check has read the last one
    wire predicted_clear = header_take | hist_finishing;
    wire [RW-1:0] predicted_new = predicted[RW * predicted_bin +: RW] + curve_count;

    genvar bin_index;
    generate
        for (bin_index = 0; bin_index < BINS; bin_index = bin_index + 1) begin : g_predicted
            wire predicted_gate;
            reg  [RW-1:0] predicted_count;

            sigchk_clock_gate u_gate (
                .clk         (clk),
                .enable      (predicted_clear | (curve_valid & (predicted_bin == bin_index))),
                .test_enable (scan_en),
                .gated_clk   (predicted_gate)
            );

            always @(posedge predicted_gate) begin
                predicted_count <= predicted_clear ? {RW{1'b0}} : predicted_new;
            end

            assign predicted[RW * bin_index +: RW] = predicted_count;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Tolerance class

    localparam T_IDLE = 2'd0;
    localparam T_REQUEST = 2'd1;
    localparam T_WAIT = 2'd2;

    reg  [1:0]  tol_state;
    reg  [2:0]  tol_count;
    reg  [3:0]  tol_class;
    reg  [2:0]  tol_enables;
    reg  [15:0] tol_bin;
    reg  [31:0] tol_sum;
    reg  [31:0] tol_square;

    wire [3:0]  class_word = tol_data[{tile[2:0], 2'b00} +: 4];
    wire        tol_arrives = (tol_state == T_WAIT) & tol_valid;

    reg  [1:0]  tol_offset;

    always @(*) begin
        case (tol_count)
            3'd1: tol_offset = 2'd3;
            3'd2: tol_offset = 2'd1;
            default: tol_offset = 2'd2;
        endcase
    end

    // Tell the arbiter which lookups can be requested in the next cycle
    assign tol_soon = tol_request | header_take | tol_valid;

    // Read the class word, then the bin tolerance, enables, sum and square tolerances
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tol_state <= T_IDLE;
            tol_count <= 3'd0;
            tol_request <= 1'b0;
            tol_address <= 8'd0;
            tol_class <= 4'd0;
            tol_enables <= 3'd0;
        end else begin
            case (tol_state)
                T_IDLE: begin
                    if (header_take & header_check) begin
                        tol_state <= T_REQUEST;
                        tol_count <= 3'd0;
                        tol_request <= 1'b1;
                        tol_address <= TOL_BASE + {2'd0, header_tile[8:3]};
                    end
                end
                T_REQUEST: begin
                    if (tol_grant) begin
                        tol_state <= T_WAIT;
                        tol_request <= 1'b0;
                    end
                end
                default: begin
                    if (tol_valid) begin
                        tol_count <= tol_count + 3'd1;
                        if (tol_count == 3'd4) begin
                            tol_state <= T_IDLE;
                        end else begin
                            tol_state <= T_REQUEST;
                            tol_request <= 1'b1;
                        end
                    end
                end
            endcase
            if (tol_arrives & (tol_count == 3'd0)) begin
                tol_class <= class_word;
                tol_address <= {2'b11, class_word, 2'b00};
            end else if (tol_arrives) begin
                tol_address <= {2'b11, tol_class, tol_offset};
            end
            if (tol_arrives & (tol_count == 3'd2)) begin
                tol_enables <= tol_data[2:0];
            end
        end
    end

    wire tol_bin_gate;
    wire tol_sum_gate;
    wire tol_square_gate;

    sigchk_clock_gate u_tol_bin_gate (
        .clk         (clk),
        .enable      (tol_arrives & (tol_count == 3'd1)),
        .test_enable (scan_en),
        .gated_clk   (tol_bin_gate)
    );

    sigchk_clock_gate u_tol_sum_gate (
        .clk         (clk),
        .enable      (tol_arrives & (tol_count == 3'd3)),
        .test_enable (scan_en),
        .gated_clk   (tol_sum_gate)
    );

    sigchk_clock_gate u_tol_square_gate (
        .clk         (clk),
        .enable      (tol_arrives & (tol_count == 3'd4)),
        .test_enable (scan_en),
        .gated_clk   (tol_square_gate)
    );

    always @(posedge tol_bin_gate) begin
        tol_bin <= tol_data[15:0];
    end

    always @(posedge tol_sum_gate) begin
        tol_sum <= tol_data;
    end

    always @(posedge tol_square_gate) begin
        tol_square <= tol_data;
    end

    wire tol_bin_ready = (tol_count >= 3'd3);
    wire tol_all_ready = (tol_count == 3'd5);

    // ------------------------------------------------------------------
    // Check sequence

    // Steps of a color's histogram check and of its sum and square checks
    localparam H_BINS = 3'd0;
    localparam H_WAIT = 3'd1;
    localparam H_LIMIT = 3'd2;
    localparam S_HIGH = 3'd0;
    localparam S_LOW = 3'd1;
    localparam S_LIMIT = 3'd2;
    localparam Q_HIGH_STEP = 3'd3;
    localparam Q_LOW_STEP = 3'd4;
    localparam Q_LIMIT_STEP = 3'd5;

    wire [25:0] measured_sum = word_data[25:0];
    wire [37:0] measured_square = word_data[63:26];

    wire [3*SW-1:0] predicted_sums;
    wire [3*QW-1:0] predicted_squares;

    wire [RW-1:0] raw_selected = (seq_color == 2'd0) ? raw_totals[RW-1:0] : ((seq_color == 2'd1) ? raw_totals[2*RW-1:RW] : raw_totals[3*RW-1:2*RW]);
    wire [OW-1:0] out_selected = (seq_color == 2'd0) ? out_totals[OW-1:0] : ((seq_color == 2'd1) ? out_totals[2*OW-1:OW] : out_totals[3*OW-1:2*OW]);
    wire [SW-1:0] sum_selected = (seq_color == 2'd0) ? predicted_sums[SW-1:0] : ((seq_color == 2'd1) ? predicted_sums[2*SW-1:SW] : predicted_sums[3*SW-1:2*SW]);
    wire [QW-1:0] square_selected = (seq_color == 2'd0) ? predicted_squares[QW-1:0] : ((seq_color == 2'd1) ? predicted_squares[2*QW-1:QW] : predicted_squares[3*QW-1:2*QW]);
    wire [OW-1:0] measured_selected = measured[OW * seq_bin +: OW];
    wire [RW-1:0] predicted_selected = predicted[RW * seq_bin +: RW];

    // Hold a check that writes a result register while the previous pair's entry from that
    // register is still waiting for the log
    reg  [8:0] emitting;
    reg        slot_busy;

    always @(*) begin
        case (seq_color)
            2'd0: slot_busy = (seq_state == Q_HIST) ? emitting[0] : ((seq_step == S_LOW) ? emitting[1] : emitting[2]);
            2'd1: slot_busy = (seq_state == Q_HIST) ? emitting[3] : ((seq_step == S_LOW) ? emitting[4] : emitting[5]);
            default: slot_busy = (seq_state == Q_HIST) ? emitting[6] : ((seq_step == S_LOW) ? emitting[7] : emitting[8]);
        endcase
    end

    // The tone-curve pipeline owns the multiplier in the cycles when it feeds it
    assign hist_go = (seq_state == Q_HIST) & (seq_step == H_BINS) & p_ready[seq_color] & m_ready[seq_color] & ~curve_valid;
    wire hist_wait = (seq_state == Q_HIST) & (seq_step == H_WAIT);
    wire tail_writes = (seq_step == S_LOW) | (seq_step == Q_LOW_STEP);
    wire limit_go = (seq_state == Q_HIST) & (seq_step == H_LIMIT) & tol_bin_ready & ~slot_busy & ~curve_valid;
    wire tail_go = (seq_state == Q_TAIL) & (front == F_OSUM) & word_valid & (front_word[1:0] == seq_color) & tol_all_ready & ~(tail_writes & slot_busy) & ~curve_valid;
    wire check_issue = hist_go | limit_go | tail_go;

    // Operands of the next multiplier pass
    reg  [2:0]    issue_kind;
    reg  [XW-1:0] issue_x_a;
    reg  [YW-1:0] issue_y_a;
    reg  [XW-1:0] issue_x_b;
    reg  [YW-1:0] issue_y_b;

    wire [YW-1:0] raw_wide = {{(YW - RW){1'b0}}, raw_selected};

    always @(*) begin
        issue_kind = K_HIST;
        issue_x_a = {{(XW - OW){1'b0}}, measured_selected};
        issue_y_a = raw_wide;
        issue_x_b = {{(XW - RW){1'b0}}, predicted_selected};
        issue_y_b = out_selected;
        if (curve_valid) begin
            issue_kind = K_PRED;
            issue_x_a = {{(XW - 10){1'b0}}, curve_value};
            issue_y_a = {{(YW - RW){1'b0}}, curve_count};
            issue_x_b = curve_square;
            issue_y_b = {{(YW - RW){1'b0}}, curve_count};
        end else if (seq_state == Q_HIST) begin
            if (seq_step == H_LIMIT) begin
                issue_kind = K_LIMIT_HIST;
                issue_x_a = {XW{1'b0}};
                issue_x_b = {{(XW - 16){1'b0}}, tol_bin};
                issue_y_b = raw_wide;
            end
        end else begin
            case (seq_step)
                S_HIGH: begin
                    issue_kind = K_HIGH;
                    issue_x_a = {14'd0, measured_sum[25:20]};
                    issue_x_b = {{(XW - SW + 20){1'b0}}, sum_selected[SW-1:20]};
                end
                S_LOW: begin
                    issue_kind = K_SUM;
                    issue_x_a = measured_sum[19:0];
                    issue_x_b = sum_selected[19:0];
                end
                S_LIMIT: begin
                    issue_kind = K_LIMIT_SUM;
                    issue_x_a = {8'd0, tol_sum[31:20]};
                    issue_x_b = tol_sum[19:0];
                    issue_y_b = raw_wide;
                end
                Q_HIGH_STEP: begin
                    issue_kind = K_HIGH;
                    issue_x_a = {2'd0, measured_square[37:20]};
                    issue_x_b = {{(XW - QW + 20){1'b0}}, square_selected[QW-1:20]};
                end
                Q_LOW_STEP: begin
                    issue_kind = K_SQUARE;
                    issue_x_a = measured_square[19:0];
                    issue_x_b = square_selected[19:0];
                end
                default: begin
                    // The square tolerance enters as Tsq * 256
                    issue_kind = K_LIMIT_SQUARE;
                    issue_x_a = tol_square[31:12];
                    issue_x_b = {tol_square[11:0], 8'd0};
                    issue_y_b = raw_wide;
                end
            endcase
        end
    end

    // Step through the bins of a color and its bin limit, then the sums and squares
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state <= Q_IDLE;
            seq_color <= 2'd0;
            seq_bin <= {L{1'b0}};
            seq_step <= 3'd0;
            hist_done <= 2'd0;
        end else begin
            if (header_take) begin
                seq_color <= 2'd0;
                seq_bin <= {L{1'b0}};
                seq_step <= H_BINS;
                hist_done <= 2'd0;
                if (header_check) begin
                    seq_state <= Q_HIST;
                end
            end
            if (hist_go) begin
                seq_bin <= seq_bin + {{(L - 1){1'b0}}, 1'b1};
                if (seq_bin == LAST_BIN) begin
                    seq_step <= H_WAIT;
                    if (seq_color != 2'd2) begin
                        hist_done[seq_color[0]] <= 1'b1;
                    end
                end
            end
            // Wait one cycle, so the limit pass meets the largest difference of the last bin
            if (hist_wait) begin
                seq_step <= H_LIMIT;
            end
            if (limit_go) begin
                seq_step <= H_BINS;
                if (seq_color == 2'd2) begin
                    seq_state <= Q_TAIL;
                    seq_color <= 2'd0;
                    seq_step <= S_HIGH;
                end else begin
                    seq_color <= seq_color + 2'd1;
                end
            end
            if (tail_go) begin
                if (seq_step == Q_LIMIT_STEP) begin
                    seq_step <= S_HIGH;
                    if (seq_color == 2'd2) begin
                        seq_state <= Q_IDLE;
                        seq_color <= 2'd0;
                    end else begin
                        seq_color <= seq_color + 2'd1;
                    end
                end else begin
                    seq_step <= seq_step + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Multiplier: registered operands, one product per stage

    reg            op_valid;
    reg  [2:0]     op_kind;
    reg  [1:0]     op_color;
    reg  [L-1:0]   op_bin;
    reg            op_first;
    reg  [XW-1:0]  op_x_a;
    reg  [YW-1:0]  op_y_a;
    reg  [XW-1:0]  op_x_b;
    reg  [YW-1:0]  op_y_b;
    reg            mul_valid;
    reg  [2:0]     mul_kind;
    reg            mul_low;
    reg            mul_limit;
    reg            mul_limit_hist;
    reg  [1:0]     mul_color;
    reg  [L-1:0]   mul_bin;
    reg            mul_first;
    reg  [AW-1:0]  product_a;
    reg  [AW-1:0]  product_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            mul_valid <= 1'b0;
        end else begin
            op_valid <= curve_valid | check_issue;
            mul_valid <= op_valid;
        end
    end

    always @(posedge clk) begin
        op_kind <= issue_kind;
        op_color <= curve_valid ? curve_color : seq_color;
        op_bin <= seq_bin;
        op_first <= curve_first;
        op_x_a <= issue_x_a;
        op_y_a <= issue_y_a;
        op_x_b <= issue_x_b;
        op_y_b <= issue_y_b;
        mul_kind <= op_kind;
        mul_low <= (op_kind == K_SUM) | (op_kind == K_SQUARE);
        mul_limit <= (op_kind == K_LIMIT_HIST) | (op_kind == K_LIMIT_SUM) | (op_kind == K_LIMIT_SQUARE);
        mul_limit_hist <= (op_kind == K_LIMIT_HIST);
        mul_color <= op_color;
        mul_bin <= op_bin;
        mul_first <= op_first;
        product_a <= {{YW{1'b0}}, op_x_a} * {{XW{1'b0}}, op_y_a};
        product_b <= {{YW{1'b0}}, op_x_b} * {{XW{1'b0}}, op_y_b};
    end

    // Accumulate the predicted sum and sum of squares of each color
    wire [SW-1:0] sum_current = (mul_color == 2'd0) ? predicted_sums[SW-1:0] : ((mul_color == 2'd1) ? predicted_sums[2*SW-1:SW] : predicted_sums[3*SW-1:2*SW]);
    wire [QW-1:0] square_current = (mul_color == 2'd0) ? predicted_squares[QW-1:0] : ((mul_color == 2'd1) ? predicted_squares[2*QW-1:QW] : predicted_squares[3*QW-1:2*QW]);
    wire [SW-1:0] sum_next = (mul_first ? {SW{1'b0}} : sum_current) + product_a[SW-1:0];
    wire [QW-1:0] square_next = (mul_first ? {QW{1'b0}} : square_current) + product_b[QW-1:0];

    generate
        for (color_index = 0; color_index < 3; color_index = color_index + 1) begin : g_sums
            wire sum_gate;
            reg  [SW-1:0] sum_value;
            reg  [QW-1:0] square_value;

            sigchk_clock_gate u_gate (
                .clk         (clk),
                .enable      (mul_valid & (mul_kind == K_PRED) & (mul_color == color_index)),
                .test_enable (scan_en),
                .gated_clk   (sum_gate)
            );

            always @(posedge sum_gate) begin
                sum_value <= sum_next;
                square_value <= square_next;
            end

            assign predicted_sums[SW * color_index +: SW] = sum_value;
            assign predicted_squares[QW * color_index +: QW] = square_value;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Accumulator of the checks

    // A difference pass gives a - b, and its low half adds the high half shifted by 20. A limit
    // pass gives (a << 20) + b - D, with D the magnitude of the difference before it or the
    // largest bin difference, so a negative result is a failed check.
    reg            acc_valid;
    reg  [2:0]     acc_kind;
    reg  [1:0]     acc_color;
    reg  [L-1:0]   acc_bin;
    reg  [CW-1:0]  accumulator;
    reg  [HW-1:0]  hist_largest;

    wire          acc_sign = accumulator[CW-1];
    wire [CW-1:0] product_a_wide = {{(CW - AW){1'b0}}, product_a};
    wire [CW-1:0] product_b_wide = {{(CW - AW){1'b0}}, product_b};
    wire [CW-1:0] largest_wide = {{(CW - HW){1'b0}}, hist_largest};
    reg  [CW-1:0] acc_base;
    reg           acc_carry;

    always @(*) begin
        acc_base = {CW{1'b0}};
        acc_carry = 1'b1;
        if (mul_low) begin
            acc_base = {accumulator[CW-21:0], 20'd0};
        end else if (mul_limit_hist) begin
            acc_base = ~largest_wide;
        end else if (mul_limit) begin
            acc_base = acc_sign ? accumulator : ~accumulator;
            acc_carry = ~acc_sign;
        end
    end

    wire [CW-1:0] acc_a = mul_limit ? {product_a_wide[CW-21:0], 20'd0} : product_a_wide;
    wire [CW-1:0] acc_b = mul_limit ? product_b_wide : ~product_b_wide;
    wire          acc_enable = mul_valid & (mul_kind != K_PRED);
    wire          acc_gate;

    sigchk_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_gate)
    );

    always @(posedge acc_gate) begin
        accumulator <= acc_base + acc_a + acc_b + {{(CW - 1){1'b0}}, acc_carry};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= acc_enable;
        end
    end

    always @(posedge clk) begin
        acc_kind <= mul_kind;
        acc_color <= mul_color;
        acc_bin <= mul_bin;
    end

    // ------------------------------------------------------------------
    // Results

    // Take the magnitude as (acc ^ sign) + sign, and compare it with the largest bin difference
    // as (acc ^ sign) + sign > largest, so the increment is not on the compare path
    wire [CW-2:0] folded = accumulator[CW-2:0] ^ {(CW - 1){acc_sign}};
    wire [32:0]   magnitude_low = {1'b0, folded[31:0]} + {32'd0, acc_sign};
    wire [31:0]   magnitude_saturated = ((folded[CW-2:32] != {(CW - 33){1'b0}}) | magnitude_low[32]) ? 32'hFFFF_FFFF : magnitude_low[31:0];
    wire [HW:0]   largest_test = {1'b0, folded[HW-1:0]} + {1'b1, ~hist_largest} + {{HW{1'b0}}, acc_sign};
    wire          larger = ~largest_test[HW];

    reg  [L-1:0]   hist_largest_bin;
    reg  [8:0]     failed;
    reg  [7:0]     emit_frame;
    reg  [8:0]     emit_tile;

    wire result_hist = acc_valid & (acc_kind == K_HIST);
    wire result_sum = acc_valid & (acc_kind == K_SUM);
    wire result_square = acc_valid & (acc_kind == K_SQUARE);
    wire limit_hist = acc_valid & (acc_kind == K_LIMIT_HIST);
    wire limit_sum = acc_valid & (acc_kind == K_LIMIT_SUM);
    wire limit_square = acc_valid & (acc_kind == K_LIMIT_SQUARE);

    // Keep the first of equal differences, so the lowest bin wins a tie
    wire hist_take = result_hist & ((acc_bin == {L{1'b0}}) | larger);

    wire largest_gate;

    sigchk_clock_gate u_largest_gate (
        .clk         (clk),
        .enable      (hist_take),
        .test_enable (scan_en),
        .gated_clk   (largest_gate)
    );

    always @(posedge largest_gate) begin
        hist_largest <= magnitude_low[HW-1:0];
        hist_largest_bin <= acc_bin;
    end

    // Hold every difference of a pair until its entry has been logged, which starts only after
    // the pair's last word
    wire [HW*3-1:0] hist_differences;
    wire [L*3-1:0]  hist_bins;
    wire [32*3-1:0] sum_differences;
    wire [32*3-1:0] square_differences;

    generate
        for (color_index = 0; color_index < 3; color_index = color_index + 1) begin : g_hist_results
            wire result_gate;
            reg  [HW-1:0] difference;
            reg  [L-1:0]  bin;

            sigchk_clock_gate u_gate (
                .clk         (clk),
                .enable      (limit_hist & (acc_color == color_index)),
                .test_enable (scan_en),
                .gated_clk   (result_gate)
            );

            always @(posedge result_gate) begin
                difference <= hist_largest;
                bin <= hist_largest_bin;
            end

            assign hist_differences[HW * color_index +: HW] = difference;
            assign hist_bins[L * color_index +: L] = bin;
        end

        for (color_index = 0; color_index < 3; color_index = color_index + 1) begin : g_tail_results
            wire sum_gate;
            wire square_gate;
            reg  [31:0] sum_difference;
            reg  [31:0] square_difference;

            sigchk_clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (result_sum & (acc_color == color_index)),
                .test_enable (scan_en),
                .gated_clk   (sum_gate)
            );

            sigchk_clock_gate u_square_gate (
                .clk         (clk),
                .enable      (result_square & (acc_color == color_index)),
                .test_enable (scan_en),
                .gated_clk   (square_gate)
            );

            always @(posedge sum_gate) begin
                sum_difference <= magnitude_saturated;
            end

            always @(posedge square_gate) begin
                square_difference <= magnitude_saturated;
            end

            assign sum_differences[32 * color_index +: 32] = sum_difference;
            assign square_differences[32 * color_index +: 32] = square_difference;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Verdicts and log entries

    // Collect failed checks as bit 3c + k of color c, in the log order histogram, sum, square
    wire       hist_failed = limit_hist & tol_enables[0] & acc_sign;
    wire       sum_failed = limit_sum & tol_enables[1] & acc_sign;
    wire       square_failed = limit_square & tol_enables[2] & acc_sign;
    wire [2:0] failed_kinds = {square_failed, sum_failed, hist_failed};
    wire [8:0] failed_new = {failed_kinds & {3{acc_color == 2'd2}}, failed_kinds & {3{acc_color == 2'd1}}, failed_kinds & {3{acc_color == 2'd0}}};

    // Release the verdicts once every check has ended, the last word carried no mark and the
    // previous pair's entries are logged. The next pair can start while these entries are logged.
    wire pipeline_empty = ~fetch_valid & ~curve_valid & ~op_valid & ~mul_valid & ~acc_valid;
    wire checks_idle = (seq_state == Q_IDLE) & pipeline_empty;
    wire verdict_now = (front == F_DONE) & judged & checks_idle & (emitting == 9'd0);

    assign hist_event = verdict_now & (failed[0] | failed[3] | failed[6]);
    assign sum_event = verdict_now & (failed[1] | failed[2] | failed[4] | failed[5] | failed[7] | failed[8]);

    // Offer the lowest failed check until the log writer takes it
    wire [8:0] entry_first = emitting & (~emitting + 9'd1);
    wire [1:0] emit_color = (entry_first[8:6] != 3'd0) ? 2'd2 : ((entry_first[5:3] != 3'd0) ? 2'd1 : 2'd0);
    wire [1:0] emit_step = (entry_first[1] | entry_first[4] | entry_first[7]) ? 2'd1 : ((entry_first[2] | entry_first[5] | entry_first[8]) ? 2'd2 : 2'd0);
    wire       emit_entry = (emitting != 9'd0);
    wire       emit_taken = emit_entry & entry_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failed <= 9'd0;
            emitting <= 9'd0;
        end else begin
            if (header_take) begin
                failed <= 9'd0;
            end else begin
                failed <= failed | failed_new;
            end
            if (verdict_now) begin
                emitting <= failed;
            end else if (emit_taken) begin
                emitting <= emitting & ~entry_first;
            end
        end
    end

    wire emit_gate;

    sigchk_clock_gate u_emit_gate (
        .clk         (clk),
        .enable      (verdict_now),
        .test_enable (scan_en),
        .gated_clk   (emit_gate)
    );

    always @(posedge emit_gate) begin
        emit_frame <= frame;
        emit_tile <= tile;
    end

    wire [HW-1:0] emit_hist_difference = (emit_color == 2'd0) ? hist_differences[HW-1:0] : ((emit_color == 2'd1) ? hist_differences[2*HW-1:HW] : hist_differences[3*HW-1:2*HW]);
    wire [L-1:0]  emit_hist_bin = (emit_color == 2'd0) ? hist_bins[L-1:0] : ((emit_color == 2'd1) ? hist_bins[2*L-1:L] : hist_bins[3*L-1:2*L]);
    wire [31:0]   emit_sum_difference = (emit_color == 2'd0) ? sum_differences[31:0] : ((emit_color == 2'd1) ? sum_differences[63:32] : sum_differences[95:64]);
    wire [31:0]   emit_square_difference = (emit_color == 2'd0) ? square_differences[31:0] : ((emit_color == 2'd1) ? square_differences[63:32] : square_differences[95:64]);
    reg  [31:0]   emit_difference;

    always @(*) begin
        case (emit_step)
            2'd0: emit_difference = {{(32 - HW){1'b0}}, emit_hist_difference};
            2'd1: emit_difference = emit_sum_difference;
            default: emit_difference = emit_square_difference;
        endcase
    end

    wire status_entry = ~emit_entry & (pending_format | pending_overrun);

    assign entry_valid = emit_entry | status_entry;
    assign entry_kind = emit_entry ? {1'b0, emit_step} : (pending_format ? 3'd4 : 3'd5);
    assign entry_color = emit_entry ? emit_color : 2'd3;
    assign entry_bin = (emit_entry & (emit_step == 2'd0)) ? {{(8 - L){1'b0}}, emit_hist_bin} : 8'd0;
    assign entry_diff = emit_entry ? emit_difference : 32'd0;

    wire status_taken = status_entry & entry_take;

    // ------------------------------------------------------------------
    // Word positions

    wire pair_finished = checks_idle & ~(judged & emit_entry) & ~pending_format & ~pending_overrun;

    wire tail_take = tail_go & (seq_step == Q_LIMIT_STEP);

    wire drain_raw_crc = (front == F_DRAIN) & (drain_count == RAW_CRC_WORD);
    wire drain_out_crc = (front == F_DRAIN) & (drain_count == OUT_CRC_WORD);

    // Hold the output CRC word until the previous pair's entries are logged, so the log fields
    // belong to this pair again when its frame closes
    wire out_crc_open = (front == F_OCRC) & ~emit_entry;
    wire out_crc_word = word_valid & (out_crc_open | drain_out_crc);

    // Hold each CRC word for two cycles, so the frame signatures fold 16 bits at a time
    reg  crc_half;

    wire crc_word = (front == F_RCRC) | out_crc_open | drain_raw_crc | drain_out_crc;
    wire pass_take = word_valid & ((front == F_RSUM) | ((front == F_DRAIN) & ~crc_word) | (crc_word & crc_half));

    assign word_take = header_take | raw_take | out_take | tail_take | pass_take;

    // Treat a pair whose last word carries the late overwrite mark as one with the overrun bit in
    // its header. Its checks still run to the end, but their verdicts are dropped.
    wire late_mark = out_crc_word & word_data[16];
    wire late_overrun = late_mark & pass_take & late_watch;
    wire header_overrun_event = header_take & enable & header_overrun;

    assign overrun_event = header_overrun_event | late_overrun;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_half <= 1'b0;
        end else if (word_valid & crc_word) begin
            crc_half <= ~crc_half;
        end
    end

    // Promise the link receiver to take, in the next cycle, whatever word it will then hold
    always @(*) begin
        case (front)
            F_HEAD: take_next = ~word_valid | ~header_check;
            F_RAW: take_next = lut_issue & ((lut_bin[1:0] == 2'd2) | (lut_bin == LAST_BIN));
            F_OUT: take_next = ~(out_take & (front_word == LAST_WORD) & (front_color != 2'd2));
            F_RSUM: take_next = ~(word_valid & (front_word == 4'd2));
            F_OSUM: take_next = tail_go & (seq_step == Q_LOW_STEP);
            F_RCRC: take_next = word_valid & ~crc_half;
            F_OCRC: take_next = word_valid & ~crc_half & ~emit_entry;
            F_DRAIN: begin
                if (pass_take) begin
                    take_next = (drain_count != RAW_CRC_WORD - 6'd1) & (drain_count != RAW_CRC_WORD) & (drain_count != OUT_CRC_WORD);
                end else begin
                    take_next = word_valid | ~crc_word;
                end
            end
            default: take_next = pair_finished;
        endcase
    end

    assign crc_raw_valid = word_valid & ((front == F_RCRC) | drain_raw_crc);
    assign crc_out_valid = out_crc_word;
    assign crc_second = crc_half;
    assign crc_value = word_data[63:32];
    assign pair_first = first_tile;
    assign pair_last = last_tile;
    assign pair_judged = judged & ~late_mark;
    assign pair_frame = emit_entry ? emit_frame : frame;
    assign pair_tile = emit_entry ? emit_tile : tile;
    assign compared_event = (front == F_DONE) & judged & pair_finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= F_HEAD;
            front_color <= 2'd0;
            front_word <= 4'd0;
            drain_count <= 6'd0;
            judged <= 1'b0;
            previous_valid <= 1'b0;
            pending_format <= 1'b0;
            pending_overrun <= 1'b0;
            late_watch <= 1'b0;
            p_ready <= 3'd0;
            m_ready <= 3'd0;
        end else begin
            if (status_taken) begin
                if (pending_format) begin
                    pending_format <= 1'b0;
                end else begin
                    pending_overrun <= 1'b0;
                end
            end
            if (curve_valid & curve_last) begin
                p_ready[curve_color] <= 1'b1;
            end
            case (front)
                F_HEAD: begin
                    if (word_valid) begin
                        judged <= header_check;
                        previous_valid <= 1'b1;
                        pending_format <= format_event;
                        pending_overrun <= header_overrun_event;
                        late_watch <= enable & ~header_overrun;
                        p_ready <= 3'd0;
                        m_ready <= 3'd0;
                        front_color <= 2'd0;
                        front_word <= 4'd0;
                        drain_count <= 6'd1;
                        if (header_check) begin
                            front <= F_RAW;
                        end else begin
                            front <= F_DRAIN;
                        end
                    end
                end
                F_RAW: begin
                    if (raw_take & (lut_bin == LAST_BIN)) begin
                        front <= F_OUT;
                    end
                end
                F_OUT: begin
                    if (out_take) begin
                        if (front_word == LAST_WORD) begin
                            m_ready[front_color] <= 1'b1;
                            front_word <= 4'd0;
                            if (front_color == 2'd2) begin
                                front <= F_RSUM;
                            end else begin
                                front_color <= front_color + 2'd1;
                                front <= F_RAW;
                            end
                        end else begin
                            front_word <= front_word + 4'd1;
                        end
                    end
                end
                F_RSUM: begin
                    if (word_valid) begin
                        if (front_word == 4'd2) begin
                            front_word <= 4'd0;
                            front <= F_OSUM;
                        end else begin
                            front_word <= front_word + 4'd1;
                        end
                    end
                end
                F_OSUM: begin
                    if (tail_take) begin
                        if (front_word == 4'd2) begin
                            front_word <= 4'd0;
                            front <= F_RCRC;
                        end else begin
                            front_word <= front_word + 4'd1;
                        end
                    end
                end
                F_RCRC: begin
                    if (pass_take) begin
                        front <= F_OCRC;
                    end
                end
                F_OCRC: begin
                    if (pass_take) begin
                        front <= F_DONE;
                    end
                end
                F_DRAIN: begin
                    if (pass_take) begin
                        drain_count <= drain_count + 6'd1;
                        if (drain_count == OUT_CRC_WORD) begin
                            front <= F_DONE;
                        end
                    end
                end
                default: begin
                    if (pair_finished) begin
                        front <= F_HEAD;
                    end
                end
            endcase

            // Drop the pair's verdicts and log its overrun at a marked last word
            if (late_mark & pass_take) begin
                judged <= 1'b0;
            end
            if (late_overrun) begin
                pending_overrun <= 1'b1;
            end
        end
    end

endmodule
