// Output stream tracker

module sigchk_out_tracker #(
    parameter BINS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fifo_up,
    input  wire        in_valid,
    input  wire        in_sof,
    input  wire        in_eol,
    input  wire        in_eof,
    input  wire [59:0] in_data,
    input  wire [7:0]  raw_frame,
    input  wire        raw_sof_taken,
    input  wire        raw_enabled,
    input  wire        raw_ok,
    input  wire        raw_ended,
    input  wire [9:0]  raw_width,
    input  wire [10:0] raw_lines,
    input  wire [4:0]  raw_row,
    input  wire [2:0]  raw_seq,
    input  wire [1:0]  raw_bayer,
    output reg  [7:0]  frame,
    output reg         format_event,
    output reg         cancel_valid,
    output reg  [7:0]  cancel_frame,
    output reg         desc_push,
    output reg         desc_last_update,
    output reg  [7:0]  desc_raw_frame,
    output reg  [7:0]  desc_out_frame,
    output reg  [1:0]  desc_bayer,
    output reg  [4:0]  desc_row,
    output reg  [3:0]  desc_tiles,
    output reg  [6:0]  desc_lines,
    output reg         desc_last_row,
    output reg  [2:0]  desc_out_seq,
    output reg  [2:0]  desc_raw_seq,
    output reg         desc_bad,
    output reg         desc_upper,
    output reg         beat_valid,
    output reg  [59:0] beat_data,
    output reg         beat_bank,
    output reg         beat_first,
    output reg         beat_last,
    output reg         beat_crc_ff,
    output reg         beat_same_tile,
    output reg  [3:0]  beat_tile,
    output reg  [3:0]  beat_next_tile,
    output reg         beat_first_line,
    output reg         beat_last_line,
    output reg  [2:0]  beat_seq,
    output reg         beat_upper
);

    localparam RECORD = 3 * (BINS / 4) + 4;

    reg        armed;
    reg        started;
    reg        in_frame;
    reg        follow;
    reg [9:0]  column;
    reg [10:0] lines;
    reg        bank;
    reg [2:0]  seq;
    reg [7:0]  ref_frame;
    reg [1:0]  ref_bayer;
    reg [9:0]  ref_width;
    reg        ref_ok;
    reg        ref_ended;
    reg [10:0] ref_height;
    reg        double;
    reg        upper;
    reg [2:0]  row_raw_seq;
    reg        row_bad;
    reg [2:0]  ref_seq;
    reg        final_line;

    // Place the beat in the frame
    wire        take;
    wire        start;
    wire [9:0]  position;
    wire [10:0] line;
    wire [10:0] line_next;
    wire [9:0]  width;
    wire        eligible;
    wire        lag_ok;
    wire        active;

    assign take = in_valid & fifo_up;
    assign start = take & in_sof & armed;
    assign position = start ? 10'd0 : column;
    assign line = start ? 11'd0 : lines;
    assign line_next = line + 11'd1;
    assign width = start ? raw_width : ref_width;
    assign eligible = raw_enabled & raw_ok;
    assign lag_ok = (raw_lines != 11'd0) & (raw_lines <= 11'd48);
    assign active = start ? (eligible & lag_ok) : in_frame;

    // Check the format against the raw frame
    wire too_long;
    wire wrong_end;
    wire eof_alone;
    wire too_many_lines;
    wire too_high;
    wire wrong_height;
    wire lag_fault;
    wire fault;
    wire accept;
    wire cut_short;
    wire raw_lost;

    assign too_long = (position >= width);
    assign wrong_end = in_eol & (position != width - 10'd1);
    assign eof_alone = in_eof & ~in_eol;
    assign too_many_lines = in_eol & ~in_eof & (line == 11'd1279);
    assign too_high = in_eol & ref_ended & (line_next > ref_height);
    assign wrong_height = in_eof & (~ref_ended | (line_next != ref_height));
    assign lag_fault = start & eligible & ~lag_ok;
    assign fault = (take & active & (too_long | wrong_end | eof_alone | too_many_lines | too_high | wrong_height))
                 | lag_fault;
    assign accept = take & active & ~fault;
    assign cut_short = start & in_frame;
    assign raw_lost = in_frame & ~ref_ok;

    // Mark rows and the last line of each row
    wire        line_start;
    wire        height_known;
    wire [10:0] height;
    wire        final_start;
    wire        final_now;
    wire        row_start;
    wire        push_line;
    wire        push_short;
    wire        last_update;

    assign line_start = accept & (position == 10'd0);
    assign height_known = start ? raw_ended : ref_ended;
    assign height = start ? raw_lines : ref_height;
    assign final_start = height_known & (line_next == height);
    assign final_now = (position == 10'd0) ? final_start : final_line;
    assign row_start = line_start & (line[5:0] == 6'd0);
    assign push_line = line_start & (line[5:0] == 6'd63);
    assign last_update = accept & in_eof & (line[5:0] == 6'd63);

    // Queue a short last row as its last line begins, or at the eof while the raw height is unknown
    assign push_short = accept & (line[5:0] != 6'd63)
                      & ((position == 10'd0) ? final_start : in_eof & ~final_line);

    // Take the frame and row values of this beat, since a one-line row is queued as it starts
    wire [7:0] frame_now;
    wire [2:0] seq_now;
    wire [2:0] row_raw_seq_now;
    wire       row_bad_now;
    wire       double_now;
    wire       upper_now;

    assign frame_now = ~start ? frame : started ? frame + 8'd1 : raw_frame;
    assign seq_now = row_start ? seq + 3'd1 : seq;
    assign row_raw_seq_now = ~row_start ? row_raw_seq : start ? raw_seq : ref_seq + line[8:6];
    assign row_bad_now = row_start ? start & (raw_row != 5'd0) : row_bad;
    assign double_now = start ? (raw_width[9:6] * RECORD <= 256) : double;

    // Take the other half after a row of the two-row layout and the same half after a row of the
    // one-row layout, so that a change of layout never overwrites a held record sooner than a row
    // of the held row's own layout would
    assign upper_now = (row_start & double) ? ~upper : upper;

    // Find the tile of the segment after next
    wire       segment_last;
    wire [4:0] following;
    wire [4:0] after;
    wire [3:0] next_tile;

    assign segment_last = (position[5:0] == 6'd63);
    assign following = in_eol ? 5'd0 : {1'b0, position[9:6]} + 5'd1;
    assign after = following + 5'd1;
    assign next_tile = (after == {1'b0, width[9:6]}) ? 4'd0 : after[3:0];

    // Update the frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            started <= 1'b0;
            in_frame <= 1'b0;
            follow <= 1'b0;
            column <= 10'd0;
            lines <= 11'd0;
            bank <= 1'b0;
            seq <= 3'd0;
            frame <= 8'd0;
            ref_frame <= 8'd0;
            ref_bayer <= 2'd0;
            ref_width <= 10'd0;
            ref_ok <= 1'b0;
            ref_ended <= 1'b0;
            ref_height <= 11'd0;
            double <= 1'b0;
            upper <= 1'b1;
            final_line <= 1'b0;
            row_raw_seq <= 3'd0;
            row_bad <= 1'b0;
            format_event <= 1'b0;
            cancel_valid <= 1'b0;
            cancel_frame <= 8'd0;
        end else begin
            format_event <= fault | cut_short;
            cancel_valid <= in_frame & (fault | cut_short | raw_lost | ~fifo_up);
            cancel_frame <= frame;

            // Arm on the raw start of frame
            if (raw_sof_taken) begin
                armed <= 1'b1;
                follow <= 1'b0;
            end
            // Stop at the raw start of frame, whose pulse comes after the raw state has moved on
            if (follow & ~raw_sof_taken) begin
                ref_ok <= raw_ok;
                ref_ended <= raw_ended;
                ref_height <= raw_lines;
            end

            if (start) begin
                frame <= frame_now;
                started <= 1'b1;
                in_frame <= eligible & lag_ok;
                follow <= 1'b1;
                ref_frame <= raw_frame;
                ref_seq <= raw_seq;
                ref_bayer <= raw_bayer;
                ref_width <= raw_width;
                ref_ok <= raw_ok;
                ref_ended <= raw_ended;
                ref_height <= raw_lines;
                double <= double_now;
                column <= 10'd0;
                lines <= 11'd0;
            end
            if (fault | raw_lost) begin
                in_frame <= 1'b0;
            end else if (accept) begin
                column <= in_eol ? 10'd0 : position + 10'd1;
                if (in_eol) begin
                    lines <= line_next;
                end
                if (in_eof) begin
                    in_frame <= 1'b0;
                end
            end

            if (line_start) begin
                final_line <= final_start;
            end

            // Pair each output row with the raw row held at its start
            if (row_start) begin
                seq <= seq_now;
                upper <= upper_now;
                row_raw_seq <= row_raw_seq_now;
                row_bad <= row_bad_now;
            end
            if (accept & segment_last) begin
                bank <= ~bank;
            end

            if (!fifo_up) begin
                armed <= 1'b0;
                started <= 1'b0;
                in_frame <= 1'b0;
            end
        end
    end

    // Describe the row whose last line has begun
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_push <= 1'b0;
            desc_last_update <= 1'b0;
            desc_raw_frame <= 8'd0;
            desc_out_frame <= 8'd0;
            desc_bayer <= 2'd0;
            desc_row <= 5'd0;
            desc_tiles <= 4'd0;
            desc_lines <= 7'd0;
            desc_last_row <= 1'b0;
            desc_out_seq <= 3'd0;
            desc_raw_seq <= 3'd0;
            desc_bad <= 1'b0;
            desc_upper <= 1'b0;
        end else begin
            desc_push <= push_line | push_short;
            desc_last_update <= last_update;
            desc_raw_frame <= start ? raw_frame : ref_frame;
            desc_out_frame <= frame_now;
            desc_bayer <= start ? raw_bayer : ref_bayer;
            desc_row <= line[10:6];
            desc_tiles <= width[9:6];
            desc_lines <= push_short ? {1'b0, line[5:0]} + 7'd1 : 7'd64;
            desc_last_row <= push_short;
            desc_out_seq <= seq_now;
            desc_raw_seq <= row_raw_seq_now;
            desc_bad <= row_bad_now;
            desc_upper <= upper_now;
        end
    end

    // Annotate the beat for the statistics engine
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_data <= 60'd0;
            beat_bank <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_crc_ff <= 1'b0;
            beat_same_tile <= 1'b0;
            beat_tile <= 4'd0;
            beat_next_tile <= 4'd0;
            beat_first_line <= 1'b0;
            beat_last_line <= 1'b0;
            beat_seq <= 3'd0;
            beat_upper <= 1'b0;
        end else begin
            beat_valid <= accept;
            beat_data <= in_data;
            beat_bank <= bank;
            beat_first <= (position[5:0] == 6'd0);
            beat_last <= segment_last;
            beat_crc_ff <= (line[5:0] == 6'd0);
            beat_same_tile <= (width == 10'd64);
            beat_tile <= position[9:6];
            beat_next_tile <= next_tile;
            beat_first_line <= (line[5:0] == 6'd0);
            beat_last_line <= (line[5:0] == 6'd63) | final_now | in_eof;
            beat_seq <= seq_now;
            beat_upper <= upper_now;
        end
    end

endmodule
