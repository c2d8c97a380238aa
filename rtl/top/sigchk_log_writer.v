// Failure log writer

module sigchk_log_writer (
    input  wire         clk,
    input  wire         rst_n,

    // Check results of the four predictors
    input  wire [3:0]   entry_valid,
    output wire [3:0]   entry_take,
    input  wire [11:0]  entry_kind,
    input  wire [7:0]   entry_color,
    input  wire [31:0]  entry_bin,
    input  wire [127:0] entry_diff,
    input  wire [31:0]  entry_frame,
    input  wire [35:0]  entry_tile,

    // Other fault events of the four cameras
    input  wire [3:0]   frozen_event,
    input  wire [3:0]   format_event,
    input  wire [3:0]   overrun_event,
    input  wire [3:0]   overflow_event,
    input  wire [3:0]   config_event,
    input  wire [31:0]  raw_frame,

    // Software pointers
    input  wire         read_pointer_write,
    input  wire [7:0]   read_pointer_data,
    input  wire         overflow_clear,
    output reg  [7:0]   write_pointer,
    output reg  [7:0]   read_pointer,
    output reg  [15:0]  overflow,

    // Register reads of the log
    input  wire         access_request,
    input  wire [8:0]   access_address,
    output wire         access_grant,
    output reg          access_read_valid,

    // Memory pins
    output wire         mem_enable,
    output wire         mem_write,
    output wire [8:0]   mem_address,
    output wire [31:0]  mem_write_data,
    input  wire [31:0]  mem_read_data,
    output reg  [31:0]  read_data
);

    localparam K_FROZEN = 3'd3;
    localparam K_FORMAT = 3'd4;
    localparam K_OVERRUN = 3'd5;
    localparam K_CONFIG = 3'd6;

    // Pending events, one of each kind per camera
    reg  [3:0]  frozen_pending;
    reg  [3:0]  format_pending;
    reg  [3:0]  overrun_pending;
    reg  [3:0]  overflow_pending;
    reg  [3:0]  config_pending;
    reg  [7:0]  frozen_frame [0:3];
    reg  [8:0]  frozen_tile [0:3];
    reg  [7:0]  format_frame [0:3];
    reg  [7:0]  overrun_frame [0:3];
    reg  [7:0]  overflow_frame [0:3];

    wire [3:0] camera_pending = entry_valid | frozen_pending | format_pending | overrun_pending | overflow_pending | config_pending;

    // Take the lowest camera first
    reg  [1:0] camera;

    always @(*) begin
        if (camera_pending[0]) begin
            camera = 2'd0;
        end else if (camera_pending[1]) begin
            camera = 2'd1;
        end else if (camera_pending[2]) begin
            camera = 2'd2;
        end else begin
            camera = 2'd3;
        end
    end

    wire [3:0] camera_select = 4'b0001 << camera;
    wire       any_pending = |camera_pending;

    // Within one camera take the check results, then frozen, format, overrun, overflow, configuration
    reg  [5:0]  source;
    reg  [2:0]  next_kind;
    reg  [1:0]  next_color;
    reg  [7:0]  next_bin;
    reg  [31:0] next_diff;
    reg  [7:0]  next_frame;
    reg  [8:0]  next_tile;

    always @(*) begin
        source = 6'd0;
        next_kind = K_CONFIG;
        next_color = 2'd3;
        next_bin = 8'd0;
        next_diff = 32'd0;
        next_frame = 8'd0;
        next_tile = 9'd0;
        if (entry_valid[camera]) begin
            source = 6'b000001;
            next_kind = entry_kind[3 * camera +: 3];
            next_color = entry_color[2 * camera +: 2];
            next_bin = entry_bin[8 * camera +: 8];
            next_diff = entry_diff[32 * camera +: 32];
            next_frame = entry_frame[8 * camera +: 8];
            next_tile = entry_tile[9 * camera +: 9];
        end else if (frozen_pending[camera]) begin
            source = 6'b000010;
            next_kind = K_FROZEN;
            next_frame = frozen_frame[camera];
            next_tile = frozen_tile[camera];
        end else if (format_pending[camera]) begin
            source = 6'b000100;
            next_kind = K_FORMAT;
            next_frame = format_frame[camera];
        end else if (overrun_pending[camera]) begin
            source = 6'b001000;
            next_kind = K_OVERRUN;
            next_frame = overrun_frame[camera];
        end else if (overflow_pending[camera]) begin
            source = 6'b010000;
            next_kind = K_OVERRUN;
            next_frame = overflow_frame[camera];
        end else if (config_pending[camera]) begin
            source = 6'b100000;
            next_frame = raw_frame[8 * camera +: 8];
        end
    end

    // Write word 0 and word 1 of an entry in two cycles, selecting the next in the second
    localparam S_IDLE = 2'd0;
    localparam S_WORD0 = 2'd1;
    localparam S_WORD1 = 2'd2;

    reg  [1:0]  state;
    reg  [31:0] word0;
    reg  [31:0] word1;

    wire select = any_pending & ((state == S_IDLE) | (state == S_WORD1));
    wire full = (write_pointer + 8'd1 == read_pointer);
    wire full_after = (state == S_WORD1) ? (write_pointer + 8'd2 == read_pointer) : full;
    wire consume = select;

    assign entry_take = (consume & source[0]) ? camera_select : 4'd0;

    wire [3:0] frozen_taken = (consume & source[1]) ? camera_select : 4'd0;
    wire [3:0] format_taken = (consume & source[2]) ? camera_select : 4'd0;
    wire [3:0] overrun_taken = (consume & source[3]) ? camera_select : 4'd0;
    wire [3:0] overflow_taken = (consume & source[4]) ? camera_select : 4'd0;
    wire [3:0] config_taken = (consume & source[5]) ? camera_select : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frozen_pending <= 4'd0;
            format_pending <= 4'd0;
            overrun_pending <= 4'd0;
            overflow_pending <= 4'd0;
            config_pending <= 4'd0;
        end else begin
            frozen_pending <= (frozen_pending & ~frozen_taken) | frozen_event;
            format_pending <= (format_pending & ~format_taken) | format_event;
            overrun_pending <= (overrun_pending & ~overrun_taken) | overrun_event;
            overflow_pending <= (overflow_pending & ~overflow_taken) | overflow_event;
            config_pending <= (config_pending & ~config_taken) | config_event;
        end
    end

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_event_fields
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    frozen_frame[n] <= 8'd0;
                    frozen_tile[n] <= 9'd0;
                    format_frame[n] <= 8'd0;
                    overrun_frame[n] <= 8'd0;
                    overflow_frame[n] <= 8'd0;
                end else begin
                    if (frozen_event[n]) begin
                        frozen_frame[n] <= entry_frame[8 * n +: 8];
                        frozen_tile[n] <= entry_tile[9 * n +: 9];
                    end
                    if (format_event[n]) begin
                        format_frame[n] <= raw_frame[8 * n +: 8];
                    end
                    if (overrun_event[n]) begin
                        overrun_frame[n] <= raw_frame[8 * n +: 8];
                    end
                    if (overflow_event[n]) begin
                        overflow_frame[n] <= raw_frame[8 * n +: 8];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            word0 <= 32'd0;
            word1 <= 32'd0;
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            overflow <= 16'd0;
        end else begin
            if (state == S_WORD1) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (select & ~full_after) begin
                state <= S_WORD0;
                word0 <= {camera, next_kind, next_frame, next_tile, next_color, next_bin};
                word1 <= next_diff;
            end else if (state == S_WORD0) begin
                state <= S_WORD1;
            end else begin
                state <= S_IDLE;
            end
            if (read_pointer_write) begin
                read_pointer <= read_pointer_data;
            end
            if (overflow_clear) begin
                overflow <= 16'd0;
            end else if (select & full_after & (overflow != 16'hFFFF)) begin
                overflow <= overflow + 16'd1;
            end
        end
    end

    // Give register reads the cycles that no entry word takes
    wire writing = (state == S_WORD0) | (state == S_WORD1);

    assign access_grant = access_request & ~writing;
    assign mem_enable = writing | access_request;
    assign mem_write = writing;
    assign mem_address = writing ? {write_pointer, (state == S_WORD1)} : access_address;
    assign mem_write_data = (state == S_WORD1) ? word1 : word0;

    always @(posedge clk) begin
        read_data <= mem_read_data;
    end

    reg access_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_delay <= 1'b0;
            access_read_valid <= 1'b0;
        end else begin
            access_delay <= access_grant;
            access_read_valid <= access_delay;
        end
    end

endmodule
