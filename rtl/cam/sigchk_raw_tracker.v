// Raw stream tracker

module sigchk_raw_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fifo_up,
    input  wire        in_valid,
    input  wire        in_sof,
    input  wire        in_eol,
    input  wire        in_eof,
    input  wire [23:0] in_data,
    input  wire        cfg_enable,
    input  wire [1:0]  cfg_bayer,
    output reg  [7:0]  frame,
    output reg         sof_taken,
    output reg         enabled,
    output reg         ok,
    output reg         ended,
    output reg  [9:0]  width,
    output reg  [10:0] lines,
    output reg  [4:0]  row,
    output reg  [2:0]  seq,
    output reg  [1:0]  bayer,
    output reg         format_event,
    output reg         beat_valid,
    output reg  [23:0] beat_data,
    output reg         beat_bank,
    output reg         beat_first,
    output reg         beat_last,
    output reg         beat_crc_ff,
    output reg         beat_same_tile,
    output reg         beat_line_odd,
    output reg  [3:0]  beat_tile,
    output reg  [3:0]  beat_next_tile,
    output reg         beat_first_line,
    output reg         beat_last_line,
    output reg  [2:0]  beat_seq
);

    reg       started;
    reg       width_known;
    reg       in_frame;
    reg [9:0] column;
    reg       bank;

    // Place the beat in the frame
    wire        take;
    wire        start;
    wire [9:0]  position;
    wire [10:0] line;
    wire        active;
    wire        measured;

    assign take = in_valid & fifo_up;
    assign start = take & in_sof;
    assign position = start ? 10'd0 : column;
    assign line = start ? 11'd0 : lines;
    assign active = start ? cfg_enable : in_frame;
    assign measured = ~start & width_known;

    // Check the frame format
    wire too_long;
    wire wrong_end;
    wire eof_alone;
    wire too_many_lines;
    wire fault;
    wire accept;
    wire cut_short;

    assign too_long = measured ? (position >= width) : (position >= 10'd960);
    assign wrong_end = in_eol & (measured ? (position != width - 10'd1) : (position[5:0] != 6'd63));
    assign eof_alone = in_eof & ~in_eol;
    assign too_many_lines = in_eol & ~in_eof & (line == 11'd1279);
    assign fault = take & active & (too_long | wrong_end | eof_alone | too_many_lines);
    assign accept = take & active & ~fault;
    assign cut_short = start & in_frame;

    // Find the tile of the segment after next, for the CRC prefetch
    wire       row_start;
    wire       segment_last;
    wire [3:0] tiles_now;
    wire [4:0] following;
    wire [4:0] after;
    wire [3:0] next_tile;

    assign row_start = accept & (position == 10'd0) & (line[5:0] == 6'd0);
    assign segment_last = (position[5:0] == 6'd63);
    assign tiles_now = measured ? width[9:6] : position[9:6] + 4'd1;
    assign following = in_eol ? 5'd0 : {1'b0, position[9:6]} + 5'd1;
    assign after = following + 5'd1;
    assign next_tile = (~measured & ~in_eol) ? 4'd0
                     : (after == {1'b0, tiles_now}) ? 4'd0
                     : after[3:0];

    // Update the frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            in_frame <= 1'b0;
            column <= 10'd0;
            bank <= 1'b0;
            frame <= 8'd0;
            sof_taken <= 1'b0;
            enabled <= 1'b0;
            ok <= 1'b0;
            ended <= 1'b0;
            width <= 10'd0;
            width_known <= 1'b0;
            lines <= 11'd0;
            row <= 5'd0;
            seq <= 3'd0;
            bayer <= 2'd0;
            format_event <= 1'b0;
        end else begin
            sof_taken <= start;
            format_event <= fault | cut_short;
            if (start) begin
                frame <= started ? frame + 8'd1 : 8'd0;
                started <= 1'b1;
                enabled <= cfg_enable;
                bayer <= cfg_bayer;
                ok <= cfg_enable;
                in_frame <= cfg_enable;
                ended <= 1'b0;
                width_known <= 1'b0;
                lines <= 11'd0;
                column <= 10'd0;
            end
            if (fault) begin
                in_frame <= 1'b0;
                ok <= 1'b0;
            end else if (accept) begin
                column <= in_eol ? 10'd0 : position + 10'd1;
                row <= line[10:6];
                if (in_eol) begin
                    lines <= line + 11'd1;
                end
                if (in_eol & ~measured) begin
                    width <= position + 10'd1;
                    width_known <= 1'b1;
                end
                if (in_eof) begin
                    in_frame <= 1'b0;
                    ended <= 1'b1;
                end
            end
            if (row_start) begin
                seq <= seq + 3'd1;
            end
            if (accept & segment_last) begin
                bank <= ~bank;
            end

            // Drop the frame when the tap side restarts
            if (!fifo_up) begin
                in_frame <= 1'b0;
                ok <= 1'b0;
            end
        end
    end

    // Annotate the beat for the statistics engine
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_data <= 24'd0;
            beat_bank <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_crc_ff <= 1'b0;
            beat_same_tile <= 1'b0;
            beat_line_odd <= 1'b0;
            beat_tile <= 4'd0;
            beat_next_tile <= 4'd0;
            beat_first_line <= 1'b0;
            beat_last_line <= 1'b0;
            beat_seq <= 3'd0;
        end else begin
            beat_valid <= accept;
            beat_data <= in_data;
            beat_bank <= bank;
            beat_first <= (position[5:0] == 6'd0);
            beat_last <= segment_last;
            beat_crc_ff <= (line[5:0] == 6'd0);
            beat_same_tile <= measured & (width == 10'd64);
            beat_line_odd <= line[0];
            beat_tile <= position[9:6];
            beat_next_tile <= next_tile;
            beat_first_line <= (line[5:0] == 6'd0);
            beat_last_line <= (line[5:0] == 6'd63) | in_eof;
            beat_seq <= row_start ? seq + 3'd1 : seq;
        end
    end

endmodule
