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

    // Other fault events wait in a pending bit of their kind and camera, holding the fields of
    // the first event, until one of them a cycle moves into a queue of sixteen events shared by
    // the cameras. An event is lost only if one of its kind and camera is still pending, that is
    // while the queue is full or other cameras are served; LOG_OVERFLOW counts it.
    localparam QUEUE_DEPTH = 16;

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
    reg  [7:0]  config_frame [0:3];

    wire [3:0] event_pending = frozen_pending | format_pending | overrun_pending | overflow_pending | config_pending;

    // Event queue of {camera, kind, frame, tile}
    reg  [21:0] queue [0:QUEUE_DEPTH - 1];
    reg  [3:0]  queue_head;
    reg  [3:0]  queue_tail;
    reg  [4:0]  queue_count;

    wire queue_full = (queue_count == QUEUE_DEPTH);
    wire queue_empty = (queue_count == 5'd0);

    // Move one pending event a cycle, the cameras taken in turn from move_first
    reg  [1:0]  move_first;
    reg  [1:0]  move_camera;
    reg         move_any;

    always @(*) begin : p_move_camera
        integer k;
        reg [1:0] c;
        move_any = 1'b0;
        move_camera = move_first;
        for (k = 3; k >= 0; k = k - 1) begin
            c = move_first + k[1:0];
            if (event_pending[c]) begin
                move_any = 1'b1;
                move_camera = c;
            end
        end
    end

    wire       move = move_any & ~queue_full;
    wire [3:0] move_select = move ? (4'b0001 << move_camera) : 4'd0;

    // Within one camera: frozen, format, overrun, overflow, configuration
    reg  [4:0]  move_source;
    reg  [2:0]  move_kind;
    reg  [7:0]  move_frame;
    reg  [8:0]  move_tile;

    always @(*) begin
        move_source = 5'd0;
        move_kind = K_CONFIG;
        move_frame = config_frame[move_camera];
        move_tile = 9'd0;
        if (frozen_pending[move_camera]) begin
            move_source = 5'b00001;
            move_kind = K_FROZEN;
            move_frame = frozen_frame[move_camera];
            move_tile = frozen_tile[move_camera];
        end else if (format_pending[move_camera]) begin
            move_source = 5'b00010;
            move_kind = K_FORMAT;
            move_frame = format_frame[move_camera];
        end else if (overrun_pending[move_camera]) begin
            move_source = 5'b00100;
            move_kind = K_OVERRUN;
            move_frame = overrun_frame[move_camera];
        end else if (overflow_pending[move_camera]) begin
            move_source = 5'b01000;
            move_kind = K_OVERRUN;
            move_frame = overflow_frame[move_camera];
        end else if (config_pending[move_camera]) begin
            move_source = 5'b10000;
        end
    end

    wire [3:0] frozen_taken = move_source[0] ? move_select : 4'd0;
    wire [3:0] format_taken = move_source[1] ? move_select : 4'd0;
    wire [3:0] overrun_taken = move_source[2] ? move_select : 4'd0;
    wire [3:0] overflow_taken = move_source[3] ? move_select : 4'd0;
    wire [3:0] config_taken = move_source[4] ? move_select : 4'd0;

    // Events that find their kind still pending and not moved this cycle are lost
    wire [19:0] lost = {frozen_event & frozen_pending & ~frozen_taken,
                        format_event & format_pending & ~format_taken,
                        overrun_event & overrun_pending & ~overrun_taken,
                        overflow_event & overflow_pending & ~overflow_taken,
                        config_event & config_pending & ~config_taken};

    reg  [4:0] lost_count;

    always @(*) begin : p_lost_count
        integer k;
        lost_count = 5'd0;
        for (k = 0; k < 20; k = k + 1) begin
            lost_count = lost_count + {4'd0, lost[k]};
        end
    end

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

    // An event's fields are taken unless one of its kind waits with fields of its own
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_event_fields
            wire frozen_open = ~frozen_pending[n] | frozen_taken[n];
            wire format_open = ~format_pending[n] | format_taken[n];
            wire overrun_open = ~overrun_pending[n] | overrun_taken[n];
            wire overflow_open = ~overflow_pending[n] | overflow_taken[n];
            wire config_open = ~config_pending[n] | config_taken[n];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    frozen_frame[n] <= 8'd0;
                    frozen_tile[n] <= 9'd0;
                    format_frame[n] <= 8'd0;
                    overrun_frame[n] <= 8'd0;
                    overflow_frame[n] <= 8'd0;
                    config_frame[n] <= 8'd0;
                end else begin
                    if (frozen_event[n] & frozen_open) begin
                        frozen_frame[n] <= entry_frame[8 * n +: 8];
                        frozen_tile[n] <= entry_tile[9 * n +: 9];
                    end
                    if (format_event[n] & format_open) begin
                        format_frame[n] <= raw_frame[8 * n +: 8];
                    end
                    if (overrun_event[n] & overrun_open) begin
                        overrun_frame[n] <= raw_frame[8 * n +: 8];
                    end
                    if (overflow_event[n] & overflow_open) begin
                        overflow_frame[n] <= raw_frame[8 * n +: 8];
                    end
                    if (config_event[n] & config_open) begin
                        config_frame[n] <= raw_frame[8 * n +: 8];
                    end
                end
            end
        end
    endgenerate

    // Check results wait at their predictor, the lowest camera first; the queue is written
    // between them
    reg  [1:0] camera;

    always @(*) begin
        if (entry_valid[0]) begin
            camera = 2'd0;
        end else if (entry_valid[1]) begin
            camera = 2'd1;
        end else if (entry_valid[2]) begin
            camera = 2'd2;
        end else begin
            camera = 2'd3;
        end
    end

    wire [3:0]  camera_select = 4'b0001 << camera;
    wire        any_entry = |entry_valid;
    wire [21:0] queue_out = queue[queue_head];
    wire        any_pending = any_entry | ~queue_empty;

    reg  [1:0]  next_camera;
    reg  [2:0]  next_kind;
    reg  [1:0]  next_color;
    reg  [7:0]  next_bin;
    reg  [31:0] next_diff;
    reg  [7:0]  next_frame;
    reg  [8:0]  next_tile;

    always @(*) begin
        if (any_entry) begin
            next_camera = camera;
            next_kind = entry_kind[3 * camera +: 3];
            next_color = entry_color[2 * camera +: 2];
            next_bin = entry_bin[8 * camera +: 8];
            next_diff = entry_diff[32 * camera +: 32];
            next_frame = entry_frame[8 * camera +: 8];
            next_tile = entry_tile[9 * camera +: 9];
        end else begin
            next_camera = queue_out[21:20];
            next_kind = queue_out[19:17];
            next_color = 2'd3;
            next_bin = 8'd0;
            next_diff = 32'd0;
            next_frame = queue_out[16:9];
            next_tile = queue_out[8:0];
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
    wire pop = consume & ~any_entry;

    assign entry_take = (consume & any_entry) ? camera_select : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
            move_first <= 2'd0;
        end else begin
            if (move) begin
                queue_tail <= queue_tail + 4'd1;
                move_first <= move_camera + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, move} - {4'd0, pop};
        end
    end

    always @(posedge clk) begin
        if (move) begin
            queue[queue_tail] <= {move_camera, move_kind, move_frame, move_tile};
        end
    end


    // Entries dropped at a full ring and events lost ahead of the queue, saturating
    wire [16:0] overflow_sum = {1'b0, overflow} + {12'd0, lost_count} + {16'd0, select & full_after};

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
                word0 <= {next_camera, next_kind, next_frame, next_tile, next_color, next_bin};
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
            end else begin
                overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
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
