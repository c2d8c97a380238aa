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
    output reg         entry_valid,
    input  wire        entry_take,
    output reg  [2:0]  entry_kind,
    output reg  [1:0]  entry_color,
    output reg  [7:0]  entry_bin,
    output reg  [31:0] entry_diff,

    // Pair fields for the log and the frame signatures
    output wire        crc_raw_valid,
    output wire        crc_out_valid,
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
    localparam NW = 16 + L;
    localparam CW = (37 + L) / 2;
    localparam NMW = (NW > 20) ? NW : 20;
    localparam PAW = CW + NW;
    localparam PBW = CW + NMW;
    localparam FW = 2 * CW + NMW + 1;
    localparam MW = FW - 1;
    localparam TW = 32 + NW;
    localparam PSW = 26 + L;
    localparam PQW = 36 + L;
    localparam [7:0] TOL_BASE = 38 * CAMERA;
    localparam [L-1:0] LAST_BIN = BINS[L-1:0] - 1'b1;
    localparam [3:0] LAST_WORD = W[3:0] - 4'd1;
    localparam PAIR_WORDS = 2 * RECORD;
    localparam [5:0] OUT_CRC_WORD = PAIR_WORDS[5:0];
    localparam [5:0] RAW_CRC_WORD = OUT_CRC_WORD - 6'd1;

    // Operation kinds in the arithmetic pipeline
    localparam K_LUT = 4'd0;
    localparam K_HIST = 4'd1;
    localparam K_TBIN = 4'd2;
    localparam K_TSUM = 4'd3;
    localparam K_SUM_HI = 4'd4;
    localparam K_SUM_LO = 4'd5;
    localparam K_TSQ = 4'd6;
    localparam K_SQ_HI = 4'd7;
    localparam K_SQ_LO = 4'd8;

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
    localparam Q_TBIN = 2'd2;
    localparam Q_TAIL = 2'd3;

    // ------------------------------------------------------------------
    // Header and pair state

    reg  [3:0]  front;
    reg  [1:0]  front_color;
    reg  [3:0]  front_word;
    reg  [5:0]  drain_count;
    reg         compare;
    reg  [7:0]  frame;
    reg  [8:0]  tile;
    reg         first_tile;
    reg         last_tile;
    reg         judged;
    reg  [7:0]  previous_frame;
    reg         previous_valid;
    reg         pending_format;
    reg         pending_overrun;

    wire [7:0] header_raw_frame = word_data[63:56];
    wire [7:0] header_out_frame = word_data[55:48];
    wire [4:0] header_row = word_data[47:43];
    wire [3:0] header_column = word_data[42:39];
    wire       header_last = word_data[31];
    wire       header_first = word_data[30];
    wire       header_overrun = word_data[29];
    wire       header_mismatch = (header_raw_frame != header_out_frame);
    wire [8:0] header_tile = {header_row, 4'd0} - {4'd0, header_row} + {5'd0, header_column};

    wire header_take = (front == F_HEAD) & word_valid;

    assign frame_start = header_take & ((header_raw_frame != previous_frame) | ~previous_valid);
    assign format_event = header_take & enable & header_mismatch;
    assign overrun_event = header_take & enable & header_overrun;
    assign busy = (front != F_HEAD);

    // ------------------------------------------------------------------
    // Tone-curve front end

    reg  [63:0] shift_data;
    reg  [2:0]  shift_count;
    reg  [L-1:0] lut_bin;
    reg  [1:0]  lut_color;
    reg  [23:0] gain_accumulator;
    reg  [3:0]  hist_done;
    reg  [3:0]  p_ready;
    reg  [3:0]  m_ready;

    wire lut_allowed = (front_word != 4'd0) | (front_color == 2'd0) | hist_done[front_color - 2'd1];
    wire shift_load = (front == F_RAW) & word_valid & (shift_count[2:1] == 2'd0) & lut_allowed;
    wire lut_issue = (shift_count != 3'd0);
    wire [15:0] lut_count = shift_data[15:0];

    reg  [11:0] lut_gain;

    always @(*) begin
        case (lut_color)
            2'd0: lut_gain = gain_red;
            2'd1: lut_gain = gain_green;
            default: lut_gain = gain_blue;
        endcase
    end

    // Step the gained bin centre, v * gain, one bin per read
    wire [23:0] gain_start = {{(L + 1){1'b0}}, lut_gain, {(11 - L){1'b0}}};
    wire [23:0] gain_step = {{L{1'b0}}, lut_gain, {(12 - L){1'b0}}};
    wire [23:0] gained = (lut_bin == {L{1'b0}}) ? gain_start : gain_accumulator;
    wire [7:0]  curve_index = (gained[23:20] != 4'd0) ? 8'hFF : gained[19:12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_data <= 64'd0;
            shift_count <= 3'd0;
            lut_bin <= {L{1'b0}};
            lut_color <= 2'd0;
            gain_accumulator <= 24'd0;
        end else begin
            if (shift_load) begin
                shift_data <= word_data;
                shift_count <= 3'd4;
            end else if (lut_issue) begin
                shift_data <= {16'd0, shift_data[63:16]};
                shift_count <= shift_count - 3'd1;
            end
            if (shift_load & (front_word == 4'd0)) begin
                lut_color <= front_color;
            end
            if (shift_load & (front_word == 4'd0)) begin
                lut_bin <= {L{1'b0}};
            end else if (lut_issue) begin
                lut_bin <= lut_bin + {{(L - 1){1'b0}}, 1'b1};
            end
            if (lut_issue) begin
                gain_accumulator <= gained + gain_step;
            end
        end
    end

    // Raw and output sample counts per color
    wire [3*NW-1:0] raw_totals;
    wire [3*NW-1:0] out_totals;

    // One adder per total, written into the register of the current color
    wire [NW-1:0] raw_total_current = (lut_color == 2'd0) ? raw_totals[NW-1:0] : ((lut_color == 2'd1) ? raw_totals[2*NW-1:NW] : raw_totals[3*NW-1:2*NW]);
    wire [NW-1:0] out_total_current = (front_color == 2'd0) ? out_totals[NW-1:0] : ((front_color == 2'd1) ? out_totals[2*NW-1:NW] : out_totals[3*NW-1:2*NW]);
    wire [NW-1:0] raw_total_next = ((lut_bin == {L{1'b0}}) ? {NW{1'b0}} : raw_total_current) + {{(NW - 16){1'b0}}, lut_count};
    wire [17:0] out_word_total = {2'd0, word_data[15:0]} + {2'd0, word_data[31:16]} + {2'd0, word_data[47:32]} + {2'd0, word_data[63:48]};
    wire        out_take = (front == F_OUT) & word_valid;
    wire [NW-1:0] out_total_next = ((front_word == 4'd0) ? {NW{1'b0}} : out_total_current) + {{(NW - 18){1'b0}}, out_word_total};

    genvar color_index;
    generate
        for (color_index = 0; color_index < 3; color_index = color_index + 1) begin : g_totals
            wire raw_gate;
            wire out_gate;
            reg  [NW-1:0] raw_total;
            reg  [NW-1:0] out_total;

            sigchk_clock_gate u_raw_gate (
                .clk         (clk),
                .enable      (lut_issue & (lut_color == color_index)),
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

            assign raw_totals[NW * color_index +: NW] = raw_total;
            assign out_totals[NW * color_index +: NW] = out_total;
        end
    endgenerate

    // Output histogram of the current color
    wire [16*BINS-1:0] measured;

    genvar word_index;
    generate
        for (word_index = 0; word_index < W; word_index = word_index + 1) begin : g_measured
            wire measured_gate;
            reg  [63:0] measured_word;

            sigchk_clock_gate u_gate (
                .clk         (clk),
                .enable      (out_take & (front_word == word_index)),
                .test_enable (scan_en),
                .gated_clk   (measured_gate)
            );

            always @(posedge measured_gate) begin
                measured_word <= word_data;
            end

            assign measured[64 * word_index +: 64] = measured_word;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Tone-curve memory port

    reg  lut_q_valid1;
    reg  lut_q_valid2;
    reg  [15:0] lut_q;

    // Hold a write into the active bank until the pair in progress is done
    wire access_conflict = access_write & (access_address[8] == bank) & busy;

    assign access_grant = access_request & ~lut_issue & ~access_conflict;
    assign lut_enable = lut_issue | access_grant;
    assign lut_write = access_grant & access_write;
    assign lut_address = lut_issue ? {bank, curve_index} : access_address;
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

    reg  [1:0]  seq_state;
    reg  [1:0]  seq_color;
    reg  [L-1:0] seq_bin;
    reg  [2:0]  seq_step;

    reg         s1_valid;
    reg         s1_first;
    reg         s1_last;
    reg  [1:0]  s1_color;
    reg  [15:0] s1_count;
    reg         s2_valid;
    reg         s2_first;
    reg         s2_last;
    reg  [1:0]  s2_color;
    reg  [15:0] s2_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_last <= 1'b0;
            s1_color <= 2'd0;
            s1_count <= 16'd0;
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_last <= 1'b0;
            s2_color <= 2'd0;
            s2_count <= 16'd0;
        end else begin
            s1_valid <= lut_issue;
            s1_first <= (lut_bin == {L{1'b0}});
            s1_last <= (lut_bin == LAST_BIN);
            s1_color <= lut_color;
            s1_count <= lut_count;
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_last <= s1_last;
            s2_color <= s1_color;
            s2_count <= s1_count;
        end
    end

    wire [9:0]  curve_value = lut_q[9:0];
    wire [L-1:0] predicted_bin = curve_value[9:10-L];
    wire [19:0] curve_square = curve_value * curve_value;

    wire [NW*BINS-1:0] predicted;
    reg  [BINS-1:0] predicted_valid;

    // One read port serves the update and the check, which never meet
    wire [L-1:0]  predicted_index = s2_valid ? predicted_bin : seq_bin;
    wire [NW-1:0] predicted_read = predicted_valid[predicted_index] ? predicted[NW * predicted_index +: NW] : {NW{1'b0}};
    wire [NW-1:0] predicted_old = predicted_read;
    wire [NW-1:0] predicted_new = predicted_old + {{(NW - 16){1'b0}}, s2_count};

    genvar bin_index;
    generate
        for (bin_index = 0; bin_index < BINS; bin_index = bin_index + 1) begin : g_predicted
            wire predicted_gate;
            reg  [NW-1:0] predicted_count;

            sigchk_clock_gate u_gate (
                .clk         (clk),
                .enable      (s2_valid & (predicted_bin == bin_index)),
                .test_enable (scan_en),
                .gated_clk   (predicted_gate)
            );

            always @(posedge predicted_gate) begin
                predicted_count <= predicted_new;
            end

            assign predicted[NW * bin_index +: NW] = predicted_count;
        end
    endgenerate

    // Clear the bins when the first read of a color is in flight, after the last check read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predicted_valid <= {BINS{1'b0}};
        end else begin
            if (s1_valid & s1_first) begin
                predicted_valid <= {BINS{1'b0}};
            end else if (s2_valid) begin
                predicted_valid[predicted_bin] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Tolerance class

    localparam T_IDLE = 2'd0;
    localparam T_REQUEST = 2'd1;
    localparam T_WAIT = 2'd2;

    reg  [1:0]  tol_state;
    reg  [2:0]  tol_count;
    reg  [3:0]  tol_class;
    reg  [15:0] tol_bin;
    reg  [2:0]  tol_enables;
    reg  [31:0] tol_sum;
    reg  [31:0] tol_square;

    wire [3:0]  class_word = tol_data[{tile[2:0], 2'b00} +: 4];

    reg  [1:0]  tol_offset;

    always @(*) begin
        case (tol_count)
            3'd1: tol_offset = 2'd3;
            3'd2: tol_offset = 2'd1;
            default: tol_offset = 2'd2;
        endcase
    end

    // Read the class word, then the bin tolerance, enables, sum and square tolerances
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tol_state <= T_IDLE;
            tol_count <= 3'd0;
            tol_request <= 1'b0;
            tol_address <= 8'd0;
            tol_class <= 4'd0;
            tol_bin <= 16'd0;
            tol_enables <= 3'd0;
            tol_sum <= 32'd0;
            tol_square <= 32'd0;
        end else begin
            case (tol_state)
                T_IDLE: begin
                    if (header_take & enable & ~header_overrun & ~header_mismatch) begin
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
                        case (tol_count)
                            3'd0: tol_class <= class_word;
                            3'd1: tol_bin <= tol_data[15:0];
                            3'd2: tol_enables <= tol_data[2:0];
                            3'd3: tol_sum <= tol_data;
                            default: tol_square <= tol_data;
                        endcase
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
            if ((tol_state == T_WAIT) & tol_valid & (tol_count == 3'd0)) begin
                tol_address <= {2'b11, class_word, 2'b00};
            end else if ((tol_state == T_WAIT) & tol_valid) begin
                tol_address <= {2'b11, tol_class, tol_offset};
            end
        end
    end

    wire tol_bin_ready = (tol_count >= 3'd3);
    wire tol_all_ready = (tol_count == 3'd5);

    // ------------------------------------------------------------------
    // Check sequence

    reg  [1:0]  emit_color;
    reg  [1:0]  emit_step;

    wire [25:0] measured_sum = word_data[25:0];
    wire [37:0] measured_square = word_data[63:26];

    wire [3*PSW-1:0] predicted_sum;
    wire [3*PQW-1:0] predicted_square;

    wire [PSW-1:0] sum_selected = (seq_color == 2'd0) ? predicted_sum[PSW-1:0] : ((seq_color == 2'd1) ? predicted_sum[2*PSW-1:PSW] : predicted_sum[3*PSW-1:2*PSW]);
    wire [PQW-1:0] square_selected = (seq_color == 2'd0) ? predicted_square[PQW-1:0] : ((seq_color == 2'd1) ? predicted_square[2*PQW-1:PQW] : predicted_square[3*PQW-1:2*PQW]);

    wire emitted_sum_before = (seq_color == 2'd0) | (emit_color > seq_color - 2'd1) | ((emit_color == seq_color - 2'd1) & (emit_step > 2'd1));
    wire emitted_square_before = (seq_color == 2'd0) | (emit_color > seq_color - 2'd1);

    reg tail_ready;

    always @(*) begin
        case (seq_step)
            3'd2: tail_ready = emitted_sum_before;
            3'd5: tail_ready = emitted_square_before;
            default: tail_ready = 1'b1;
        endcase
    end

    wire hist_go = (seq_state == Q_HIST) & p_ready[seq_color] & m_ready[seq_color] & ~s2_valid;
    wire tbin_go = (seq_state == Q_TBIN) & tol_bin_ready & ~s2_valid;
    wire tail_go = (seq_state == Q_TAIL) & (front == F_OSUM) & word_valid & (front_word[1:0] == seq_color) & tol_all_ready & tail_ready & ~s2_valid;
    wire check_issue = hist_go | tbin_go | tail_go;

    // Operands of the next check pass
    reg  [3:0]    issue_kind;
    reg  [CW-1:0] issue_a;
    reg  [CW-1:0] issue_b;
    reg           issue_b_raw;

    wire [15:0]   measured_selected = measured[16 * seq_bin +: 16];
    wire [NW-1:0] predicted_selected = predicted_read;

    // Widen through one spare bit, because some of these differences are zero at some BINS
    wire [CW:0]    predicted_wide = {{(CW - NW + 1){1'b0}}, predicted_selected};
    wire [2*CW:0]  square_wide = {{(2 * CW - PQW + 1){1'b0}}, square_selected};

    always @(*) begin
        issue_kind = K_HIST;
        issue_a = {{(CW - 16){1'b0}}, measured_selected};
        issue_b = predicted_wide[CW-1:0];
        issue_b_raw = 1'b0;
        if (seq_state == Q_TBIN) begin
            issue_kind = K_TBIN;
            issue_a = {{(CW - 16){1'b0}}, tol_bin};
            issue_b = {CW{1'b0}};
        end else if (seq_state == Q_TAIL) begin
            case (seq_step)
                3'd0: begin
                    issue_kind = K_TSUM;
                    issue_a = {{(2 * CW - 32){1'b0}}, tol_sum[31:CW]};
                    issue_b = tol_sum[CW-1:0];
                    issue_b_raw = 1'b1;
                end
                3'd1: begin
                    issue_kind = K_SUM_HI;
                    issue_a = {{(2 * CW - 26){1'b0}}, measured_sum[25:CW]};
                    issue_b = {{(2 * CW - PSW){1'b0}}, sum_selected[PSW-1:CW]};
                end
                3'd2: begin
                    issue_kind = K_SUM_LO;
                    issue_a = measured_sum[CW-1:0];
                    issue_b = sum_selected[CW-1:0];
                end
                3'd3: begin
                    issue_kind = K_TSQ;
                    issue_a = {{(2 * CW - 32){1'b0}}, tol_square[31:CW]};
                    issue_b = tol_square[CW-1:0];
                    issue_b_raw = 1'b1;
                end
                3'd4: begin
                    issue_kind = K_SQ_HI;
                    issue_a = {{(2 * CW - 38){1'b0}}, measured_square[37:CW]};
                    issue_b = square_wide[2*CW-1:CW];
                end
                default: begin
                    issue_kind = K_SQ_LO;
                    issue_a = measured_square[CW-1:0];
                    issue_b = square_selected[CW-1:0];
                end
            endcase
        end
    end

    // Step through the histogram, then the tolerances, sums and squares
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state <= Q_IDLE;
            seq_color <= 2'd0;
            seq_bin <= {L{1'b0}};
            seq_step <= 3'd0;
            hist_done <= 4'd0;
        end else begin
            if (header_take) begin
                seq_color <= 2'd0;
                seq_bin <= {L{1'b0}};
                seq_step <= 3'd0;
                hist_done <= 4'd0;
                if (enable & ~header_overrun & ~header_mismatch) begin
                    seq_state <= Q_HIST;
                end
            end
            if (hist_go) begin
                seq_bin <= seq_bin + {{(L - 1){1'b0}}, 1'b1};
                if (seq_bin == LAST_BIN) begin
                    seq_state <= Q_TBIN;
                    hist_done[seq_color] <= 1'b1;
                end
            end
            if (tbin_go) begin
                if (seq_color == 2'd2) begin
                    seq_state <= Q_TAIL;
                    seq_color <= 2'd0;
                end else begin
                    seq_state <= Q_HIST;
                    seq_color <= seq_color + 2'd1;
                end
            end
            if (tail_go) begin
                if (seq_step == 3'd5) begin
                    seq_step <= 3'd0;
                    seq_color <= seq_color + 2'd1;
                    if (seq_color == 2'd2) begin
                        seq_state <= Q_IDLE;
                    end
                end else begin
                    seq_step <= seq_step + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Arithmetic pipeline

    reg            op_valid;
    reg  [3:0]     op_kind;
    reg  [1:0]     op_color;
    reg  [L-1:0]   op_bin;
    reg            op_first;
    reg  [CW-1:0]  op_a;
    reg  [NW-1:0]  op_a_scale;
    reg  [CW-1:0]  op_b;
    reg  [NMW-1:0] op_b_scale;

    wire [NW-1:0]  raw_selected = (seq_color == 2'd0) ? raw_totals[NW-1:0] : ((seq_color == 2'd1) ? raw_totals[2*NW-1:NW] : raw_totals[3*NW-1:2*NW]);
    wire [NW-1:0]  out_selected = (seq_color == 2'd0) ? out_totals[NW-1:0] : ((seq_color == 2'd1) ? out_totals[2*NW-1:NW] : out_totals[3*NW-1:2*NW]);
    wire [NMW:0]   raw_scale = {{(NMW - NW + 1){1'b0}}, raw_selected};
    wire [NMW:0]   out_scale = {{(NMW - NW + 1){1'b0}}, out_selected};
    wire [NMW:0]   square_scale = {{(NMW - 20 + 1){1'b0}}, curve_square};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_kind <= K_LUT;
            op_color <= 2'd0;
            op_bin <= {L{1'b0}};
            op_first <= 1'b0;
            op_a <= {CW{1'b0}};
            op_a_scale <= {NW{1'b0}};
            op_b <= {CW{1'b0}};
            op_b_scale <= {NMW{1'b0}};
        end else begin
            op_valid <= s2_valid | check_issue;
            if (s2_valid) begin
                op_kind <= K_LUT;
                op_color <= s2_color;
                op_first <= s2_first;
                op_a <= {{(CW - 16){1'b0}}, s2_count};
                op_a_scale <= {{(NW - 10){1'b0}}, curve_value};
                op_b <= {{(CW - 16){1'b0}}, s2_count};
                op_b_scale <= square_scale[NMW-1:0];
            end else if (check_issue) begin
                op_kind <= issue_kind;
                op_color <= seq_color;
                op_bin <= seq_bin;
                op_a <= issue_a;
                op_a_scale <= raw_selected;
                op_b <= issue_b;
                op_b_scale <= issue_b_raw ? raw_scale[NMW-1:0] : out_scale[NMW-1:0];
            end
        end
    end

    reg            mul_valid;
    reg  [3:0]     mul_kind;
    reg  [1:0]     mul_color;
    reg  [L-1:0]   mul_bin;
    reg            mul_first;
    reg  [PAW-1:0] product_a;
    reg  [PBW-1:0] product_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_valid <= 1'b0;
            mul_kind <= K_LUT;
            mul_color <= 2'd0;
            mul_bin <= {L{1'b0}};
            mul_first <= 1'b0;
            product_a <= {PAW{1'b0}};
            product_b <= {PBW{1'b0}};
        end else begin
            mul_valid <= op_valid;
            mul_kind <= op_kind;
            mul_color <= op_color;
            mul_bin <= op_bin;
            mul_first <= op_first;
            product_a <= op_a * op_a_scale;
            product_b <= op_b * op_b_scale;
        end
    end

    // Accumulate the predicted sum and sum of squares, one adder each for the three colors
    wire [PSW-1:0] sum_current = (mul_color == 2'd0) ? predicted_sum[PSW-1:0] : ((mul_color == 2'd1) ? predicted_sum[2*PSW-1:PSW] : predicted_sum[3*PSW-1:2*PSW]);
    wire [PQW-1:0] square_current = (mul_color == 2'd0) ? predicted_square[PQW-1:0] : ((mul_color == 2'd1) ? predicted_square[2*PQW-1:PQW] : predicted_square[3*PQW-1:2*PQW]);
    wire [PSW-1:0] sum_next = (mul_first ? {PSW{1'b0}} : sum_current) + {{(PSW - 26){1'b0}}, product_a[25:0]};
    wire [PQW-1:0] square_next = (mul_first ? {PQW{1'b0}} : square_current) + {{(PQW - 36){1'b0}}, product_b[35:0]};

    generate
        for (color_index = 0; color_index < 3; color_index = color_index + 1) begin : g_sums
            wire sum_gate;
            reg  [PSW-1:0] sum_value;
            reg  [PQW-1:0] square_value;

            sigchk_clock_gate u_gate (
                .clk         (clk),
                .enable      (mul_valid & (mul_kind == K_LUT) & (mul_color == color_index)),
                .test_enable (scan_en),
                .gated_clk   (sum_gate)
            );

            always @(posedge sum_gate) begin
                sum_value <= sum_next;
                square_value <= square_next;
            end

            assign predicted_sum[PSW * color_index +: PSW] = sum_value;
            assign predicted_square[PQW * color_index +: PQW] = square_value;
        end
    endgenerate

    reg            comb_valid;
    reg  [3:0]     comb_kind;
    reg  [1:0]     comb_color;
    reg  [L-1:0]   comb_bin;
    reg  [FW-1:0]  combined;

    wire mul_pair = (mul_kind == K_TSUM) | (mul_kind == K_TSQ);
    wire mul_low = (mul_kind == K_SUM_LO) | (mul_kind == K_SQ_LO);
    wire [FW-1:0] product_a_wide = {{(FW - PAW){1'b0}}, product_a};
    wire [FW-1:0] product_b_wide = {{(FW - PBW){1'b0}}, product_b};
    wire [FW-1:0] combine_base = mul_low ? (combined << CW) : {FW{1'b0}};
    wire [FW-1:0] combine_a = mul_pair ? (product_a_wide << CW) : product_a_wide;
    wire [FW-1:0] combine_b = mul_pair ? product_b_wide : (~product_b_wide + {{(FW - 1){1'b0}}, 1'b1});

    // Join high and low parts as (high << CW) + low, the difference of the two products
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_valid <= 1'b0;
            comb_kind <= K_LUT;
            comb_color <= 2'd0;
            comb_bin <= {L{1'b0}};
            combined <= {FW{1'b0}};
        end else begin
            comb_valid <= mul_valid & (mul_kind != K_LUT);
            comb_kind <= mul_kind;
            comb_color <= mul_color;
            comb_bin <= mul_bin;
            if (mul_valid & (mul_kind != K_LUT)) begin
                combined <= combine_base + combine_a + combine_b;
            end
        end
    end

    // ------------------------------------------------------------------
    // Results

    wire [MW-1:0] magnitude = combined[FW-1] ? (~combined[MW-1:0] + {{(MW - 1){1'b0}}, 1'b1}) : combined[MW-1:0];
    wire          magnitude_large = (magnitude[MW-1:32] != {(MW - 32){1'b0}});
    wire [31:0]   magnitude_saturated = magnitude_large ? 32'hFFFF_FFFF : magnitude[31:0];

    reg  [PBW-1:0] hist_largest;
    reg  [L-1:0]   hist_largest_bin;
    reg  [TW-1:0]  tolerance;
    reg  [3:0]     hist_fail;
    reg  [31:0]    hist_difference [0:2];
    reg  [L-1:0]   hist_bin [0:2];
    reg  [3:0]     hist_known;
    reg            sum_fail;
    reg  [31:0]    sum_difference;
    reg  [3:0]     sum_known;
    reg            square_fail;
    reg  [31:0]    square_difference;
    reg  [3:0]     square_known;

    wire result_hist = comb_valid & (comb_kind == K_HIST);
    wire result_tbin = comb_valid & (comb_kind == K_TBIN);
    wire result_sum = comb_valid & (comb_kind == K_SUM_LO);
    wire result_square = comb_valid & (comb_kind == K_SQ_LO);
    wire result_tolerance = comb_valid & ((comb_kind == K_TSUM) | (comb_kind == K_TSQ));

    wire hist_larger = (comb_bin == {L{1'b0}}) | ({{(MW - PBW){1'b0}}, hist_largest} < magnitude);
    wire hist_over = tol_enables[0] & ({{(MW - PBW){1'b0}}, hist_largest} > magnitude);
    wire sum_over = tol_enables[1] & (magnitude > {{(MW - TW){1'b0}}, tolerance});
    wire [MW:0] square_limit = {{(MW - TW - 8 + 1){1'b0}}, tolerance, 8'd0};
    wire square_over = tol_enables[2] & (magnitude > square_limit[MW-1:0]);
    wire hist_largest_big = (hist_largest[PBW-1:32] != {(PBW - 32){1'b0}});

    assign hist_event = result_tbin & hist_over;
    assign sum_event = (result_sum & sum_over) | (result_square & square_over);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_largest <= {PBW{1'b0}};
            hist_largest_bin <= {L{1'b0}};
            tolerance <= {TW{1'b0}};
            hist_fail <= 4'd0;
            hist_difference[0] <= 32'd0;
            hist_difference[1] <= 32'd0;
            hist_difference[2] <= 32'd0;
            hist_bin[0] <= {L{1'b0}};
            hist_bin[1] <= {L{1'b0}};
            hist_bin[2] <= {L{1'b0}};
            hist_known <= 4'd0;
            sum_fail <= 1'b0;
            sum_difference <= 32'd0;
            sum_known <= 4'd0;
            square_fail <= 1'b0;
            square_difference <= 32'd0;
            square_known <= 4'd0;
        end else begin
            if (header_take) begin
                hist_known <= 4'd0;
                sum_known <= 4'd0;
                square_known <= 4'd0;
            end
            // Keep the first of equal differences, so the lowest bin wins a tie
            if (result_hist & hist_larger) begin
                hist_largest <= magnitude[PBW-1:0];
                hist_largest_bin <= comb_bin;
            end
            if (result_tbin) begin
                hist_fail[comb_color] <= hist_over;
                hist_difference[comb_color] <= hist_largest_big ? 32'hFFFF_FFFF : hist_largest[31:0];
                hist_bin[comb_color] <= hist_largest_bin;
                hist_known[comb_color] <= 1'b1;
            end
            if (result_tolerance) begin
                tolerance <= magnitude[TW-1:0];
            end
            if (result_sum) begin
                sum_fail <= sum_over;
                sum_difference <= magnitude_saturated;
                sum_known[comb_color] <= 1'b1;
            end
            if (result_square) begin
                square_fail <= square_over;
                square_difference <= magnitude_saturated;
                square_known[comb_color] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Log entries in the order histogram, sum, square per color

    reg  emit_active;

    wire entry_free = ~entry_valid | entry_take;

    reg  emit_known;
    reg  emit_fail;

    always @(*) begin
        case (emit_step)
            2'd0: begin
                emit_known = hist_known[emit_color];
                emit_fail = hist_fail[emit_color];
            end
            2'd1: begin
                emit_known = sum_known[emit_color];
                emit_fail = sum_fail;
            end
            default: begin
                emit_known = square_known[emit_color];
                emit_fail = square_fail;
            end
        endcase
    end

    wire [L-1:0] emit_hist_bin = (emit_color == 2'd0) ? hist_bin[0] : ((emit_color == 2'd1) ? hist_bin[1] : hist_bin[2]);
    wire [31:0]  emit_hist_difference = (emit_color == 2'd0) ? hist_difference[0] : ((emit_color == 2'd1) ? hist_difference[1] : hist_difference[2]);

    wire emit_go = emit_active & emit_known & (~emit_fail | entry_free);
    wire emit_load = emit_go & emit_fail;
    wire header_load = ~emit_active & (pending_format | pending_overrun) & entry_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_active <= 1'b0;
            emit_color <= 2'd0;
            emit_step <= 2'd0;
            entry_valid <= 1'b0;
            entry_kind <= 3'd0;
            entry_color <= 2'd0;
            entry_bin <= 8'd0;
            entry_diff <= 32'd0;
        end else begin
            if (header_take) begin
                emit_active <= enable & ~header_overrun & ~header_mismatch;
                emit_color <= 2'd0;
                emit_step <= 2'd0;
            end else if (emit_go) begin
                if (emit_step == 2'd2) begin
                    emit_step <= 2'd0;
                    emit_color <= emit_color + 2'd1;
                    if (emit_color == 2'd2) begin
                        emit_active <= 1'b0;
                    end
                end else begin
                    emit_step <= emit_step + 2'd1;
                end
            end
            if (entry_take) begin
                entry_valid <= 1'b0;
            end
            if (emit_load) begin
                entry_valid <= 1'b1;
                entry_color <= emit_color;
                case (emit_step)
                    2'd0: begin
                        entry_kind <= 3'd0;
                        entry_bin <= {{(8 - L){1'b0}}, emit_hist_bin};
                        entry_diff <= emit_hist_difference;
                    end
                    2'd1: begin
                        entry_kind <= 3'd1;
                        entry_bin <= 8'd0;
                        entry_diff <= sum_difference;
                    end
                    default: begin
                        entry_kind <= 3'd2;
                        entry_bin <= 8'd0;
                        entry_diff <= square_difference;
                    end
                endcase
            end else if (header_load) begin
                entry_valid <= 1'b1;
                entry_kind <= pending_format ? 3'd4 : 3'd5;
                entry_color <= 2'd3;
                entry_bin <= 8'd0;
                entry_diff <= 32'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Word positions

    wire pipeline_empty = ~s1_valid & ~s2_valid & ~op_valid & ~mul_valid & ~comb_valid;
    wire pair_finished = (seq_state == Q_IDLE) & pipeline_empty & ~emit_active & ~pending_format & ~pending_overrun & ~entry_valid;

    wire raw_take = shift_load;
    wire tail_take = tail_go & (seq_step == 3'd5);
    wire pass_take = word_valid & ((front == F_RSUM) | (front == F_RCRC) | (front == F_OCRC) | (front == F_DRAIN));

    assign word_take = header_take | raw_take | out_take | tail_take | pass_take;

    wire drain_raw_crc = (front == F_DRAIN) & (drain_count == RAW_CRC_WORD);
    wire drain_out_crc = (front == F_DRAIN) & (drain_count == OUT_CRC_WORD);

    assign crc_raw_valid = word_valid & ((front == F_RCRC) | drain_raw_crc);
    assign crc_out_valid = word_valid & ((front == F_OCRC) | drain_out_crc);
    assign crc_value = word_data[63:32];
    assign pair_first = first_tile;
    assign pair_last = last_tile;
    assign pair_judged = judged;
    assign pair_frame = frame;
    assign pair_tile = tile;
    assign compared_event = (front == F_DONE) & compare & pair_finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= F_HEAD;
            front_color <= 2'd0;
            front_word <= 4'd0;
            drain_count <= 6'd0;
            compare <= 1'b0;
            frame <= 8'd0;
            tile <= 9'd0;
            first_tile <= 1'b0;
            last_tile <= 1'b0;
            judged <= 1'b0;
            previous_frame <= 8'd0;
            previous_valid <= 1'b0;
            pending_format <= 1'b0;
            pending_overrun <= 1'b0;
            p_ready <= 4'd0;
            m_ready <= 4'd0;
        end else begin
            if (header_load) begin
                if (pending_format) begin
                    pending_format <= 1'b0;
                end else begin
                    pending_overrun <= 1'b0;
                end
            end
            if (s2_valid & s2_last) begin
                p_ready[s2_color] <= 1'b1;
            end
            case (front)
                F_HEAD: begin
                    if (word_valid) begin
                        frame <= header_raw_frame;
                        tile <= header_tile;
                        first_tile <= header_first;
                        last_tile <= header_last;
                        judged <= enable & ~header_overrun & ~header_mismatch;
                        compare <= enable & ~header_overrun & ~header_mismatch;
                        previous_frame <= header_raw_frame;
                        previous_valid <= 1'b1;
                        pending_format <= format_event;
                        pending_overrun <= overrun_event;
                        p_ready <= 4'd0;
                        m_ready <= 4'd0;
                        front_color <= 2'd0;
                        front_word <= 4'd0;
                        drain_count <= 6'd1;
                        if (enable & ~header_overrun & ~header_mismatch) begin
                            front <= F_RAW;
                        end else begin
                            front <= F_DRAIN;
                        end
                    end
                end
                F_RAW: begin
                    if (raw_take) begin
                        if (front_word == LAST_WORD) begin
                            front_word <= 4'd0;
                            front <= F_OUT;
                        end else begin
                            front_word <= front_word + 4'd1;
                        end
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
                    if (word_valid) begin
                        front <= F_OCRC;
                    end
                end
                F_OCRC: begin
                    if (word_valid) begin
                        front <= F_DONE;
                    end
                end
                F_DRAIN: begin
                    if (word_valid) begin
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
        end
    end

endmodule
