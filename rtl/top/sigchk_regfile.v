// Checker registers and the acknowledge half of the bridge

module sigchk_regfile (
    input  wire         clk,
    input  wire         run,

    // Bridge
    input  wire         bus_reset_request,
    output reg          bus_reset_answer,
    output reg          following,
    input  wire         request_toggle,
    input  wire [11:0]  request_address,
    input  wire         request_write,
    input  wire [31:0]  request_data,
    output reg          acknowledge_toggle,
    output reg          acknowledge_error,
    output reg  [31:0]  acknowledge_data,

    // Camera register writes
    output wire [3:0]   camera_write,
    output wire [3:0]   write_register,
    output wire [15:0]  write_data,
    output wire [3:0]   config_event,

    // Camera register contents
    input  wire [3:0]   enable,
    input  wire [7:0]   bayer,
    input  wire [3:0]   commit,
    input  wire [3:0]   bank,
    input  wire [31:0]  frozen_limit,
    input  wire [143:0] gain,
    input  wire [143:0] active_gain,
    input  wire [23:0]  flags,
    input  wire [23:0]  mask,
    input  wire [63:0]  frames,
    input  wire [127:0] pairs,
    input  wire [127:0] raw_signature,
    input  wire [127:0] out_signature,
    input  wire [31:0]  frozen_run,

    // Log pointers and fault summary
    input  wire [7:0]   log_write_pointer,
    input  wire [7:0]   log_read_pointer,
    input  wire [15:0]  log_overflow,
    output wire         log_read_pointer_write,
    output wire         log_overflow_clear,
    input  wire [4:0]   fault_summary,

    // Tone-curve memories
    output wire [3:0]   lut_request,
    output wire         lut_write,
    output wire [8:0]   lut_address,
    output wire [15:0]  lut_data,
    input  wire [3:0]   lut_grant,
    input  wire [3:0]   lut_read_valid,
    input  wire [63:0]  lut_read_data,

    // Tolerance memory
    output wire         tol_request,
    output wire         tol_write,
    output wire [7:0]   tol_address,
    output wire [31:0]  tol_data,
    input  wire         tol_grant,
    input  wire         tol_read_valid,
    input  wire [31:0]  tol_read_data,

    // Log memory
    output wire         log_request,
    output wire [8:0]   log_address,
    input  wire         log_grant,
    input  wire         log_read_valid,
    input  wire [31:0]  log_read_data
);

    localparam S_IDLE = 3'd0;
    localparam S_DECODE = 3'd1;
    localparam S_REGISTER = 3'd2;
    localparam S_MEMORY = 3'd3;
    localparam S_READ = 3'd4;
    localparam S_DONE = 3'd5;

    reg  [2:0]  state;
    reg         seen;
    reg  [11:0] address;
    reg         writing;
    reg  [31:0] data;
    reg  [31:0] read_value;

    wire request;
    wire bus_reset;

    // Synchronize without a reset, since this half enters reset only on its own clock edges
    sigchk_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .in    (request_toggle),
        .out   (request)
    );

    sigchk_sync u_bus_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .in    (bus_reset_request),
        .out   (bus_reset)
    );

    // Address decode on word addresses
    wire global_space = (address[11:2] == 10'h010);
    wire camera_space = (address[11:6] == 6'b000010);
    wire tol_space = (address[11:8] == 4'b0100);
    wire log_space = (address[11:9] == 3'b011);
    wire lut_space = address[11];

    wire [1:0] camera = camera_space ? address[5:4] : address[10:9];
    wire [3:0] camera_select = 4'b0001 << camera;

    // Refuse a write into the active curve of an enabled camera
    wire lut_refused = lut_space & writing & enable[camera] & (address[8] == bank[camera]);

    wire memory_access = tol_space | (log_space & ~writing) | (lut_space & ~lut_refused);
    wire memory_grant = (tol_space & tol_grant) | (log_space & log_grant) | (lut_space & |(lut_grant & camera_select));
    wire memory_valid = (tol_space & tol_read_valid) | (log_space & log_read_valid) | (lut_space & |(lut_read_valid & camera_select));

    wire register_write = (state == S_REGISTER) & writing;

    assign camera_write = (register_write & camera_space) ? camera_select : 4'd0;
    assign write_register = address[3:0];
    assign write_data = data[15:0];
    assign config_event = ((state == S_REGISTER) & lut_refused) ? camera_select : 4'd0;
    assign log_read_pointer_write = register_write & global_space & (address[1:0] == 2'd1);
    assign log_overflow_clear = register_write & global_space & (address[1:0] == 2'd2);

    wire in_memory = (state == S_MEMORY);

    assign lut_request = (in_memory & lut_space) ? camera_select : 4'd0;
    assign lut_write = writing;
    assign lut_address = address[8:0];
    assign lut_data = data[15:0];
    assign tol_request = in_memory & tol_space;
    assign tol_write = writing;
    assign tol_address = address[7:0];
    assign tol_data = data;
    assign log_request = in_memory & log_space;
    assign log_address = address[8:0];

    // Register read multiplexer
    reg  [31:0] camera_read;
    reg  [31:0] global_read;

    always @(*) begin
        case (address[3:0])
            4'd0: camera_read = {16'd0, frozen_limit[8 * camera +: 8], 3'd0, bank[camera], commit[camera], bayer[2 * camera +: 2], enable[camera]};
            4'd1: camera_read = {20'd0, gain[36 * camera +: 12]};
            4'd2: camera_read = {20'd0, gain[36 * camera + 12 +: 12]};
            4'd3: camera_read = {20'd0, gain[36 * camera + 24 +: 12]};
            4'd4: camera_read = {26'd0, flags[6 * camera +: 6]};
            4'd5: camera_read = {26'd0, mask[6 * camera +: 6]};
            4'd6: camera_read = {16'd0, frames[16 * camera +: 16]};
            4'd7: camera_read = pairs[32 * camera +: 32];
            4'd8: camera_read = {20'd0, active_gain[36 * camera +: 12]};
            4'd9: camera_read = {20'd0, active_gain[36 * camera + 12 +: 12]};
            4'd10: camera_read = {20'd0, active_gain[36 * camera + 24 +: 12]};
            4'd11: camera_read = raw_signature[32 * camera +: 32];
            4'd12: camera_read = out_signature[32 * camera +: 32];
            4'd13: camera_read = {24'd0, frozen_run[8 * camera +: 8]};
            default: camera_read = 32'd0;
        endcase
    end

    always @(*) begin
        case (address[1:0])
            2'd0: global_read = {24'd0, log_write_pointer};
            2'd1: global_read = {24'd0, log_read_pointer};
            2'd2: global_read = {16'd0, log_overflow};
            default: global_read = {27'd0, fault_summary};
        endcase
    end

    always @(*) begin
        if (camera_space) begin
            read_value = camera_read;
        end else if (global_space) begin
            read_value = global_read;
        end else begin
            read_value = 32'd0;
        end
    end

    reg [31:0] memory_read;

    always @(*) begin
        if (tol_space) begin
            memory_read = tol_read_data;
        end else if (log_space) begin
            memory_read = log_read_data;
        end else begin
            memory_read = {16'd0, lut_read_data[16 * camera +: 16]};
        end
    end

    // Hold the answer without a reset. The bus half may take it in the same cycle as rst_chk_n
    // falls, and a cleared word would then complete the read with a wrong value.
    always @(posedge clk) begin
        if (state == S_REGISTER) begin
            acknowledge_data <= writing ? 32'd0 : read_value;
        end else if (in_memory & memory_grant & writing) begin
            acknowledge_data <= 32'd0;
        end else if ((state == S_READ) & memory_valid) begin
            acknowledge_data <= memory_read;
        end
    end

    // Take the request words whenever a new toggle has arrived, which they are held from before.
    // Outside the idle state the toggle has already been seen, so the words stay put.
    always @(posedge clk) begin
        if (request != seen) begin
            address <= request_address;
            writing <= request_write;
            data <= request_data;
        end
    end

    // Follow the bus half's toggle while in reset or asked to after a bus reset, answering each
    // request with an error and without performing it. Entering reset only on a clock edge lets a
    // memory write in its grant cycle complete, and the error keeps an unserved access from
    // completing with the previous answer.
    wire follow = ~run | bus_reset;

    always @(posedge clk) begin
        following <= follow;
        bus_reset_answer <= bus_reset;
        if (follow) begin
            state <= S_IDLE;
            seen <= request;
            acknowledge_toggle <= request;
            if (acknowledge_toggle != request) begin
                acknowledge_error <= 1'b1;
            end
        end else begin
            case (state)
                S_IDLE: begin
                    if (request != seen) begin
                        state <= S_DECODE;
                        seen <= request;
                    end
                end
                S_DECODE: begin
                    if (memory_access) begin
                        state <= S_MEMORY;
                    end else begin
                        state <= S_REGISTER;
                    end
                end
                S_REGISTER: begin
                    state <= S_DONE;
                end
                S_MEMORY: begin
                    if (memory_grant) begin
                        if (writing) begin
                            state <= S_DONE;
                        end else begin
                            state <= S_READ;
                        end
                    end
                end
                S_READ: begin
                    if (memory_valid) begin
                        state <= S_DONE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                    acknowledge_toggle <= seen;
                    acknowledge_error <= 1'b0;
                end
            endcase
        end
    end

endmodule
