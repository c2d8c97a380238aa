// Frozen-frame detector of one camera

module sigchk_frozen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_config_n,
    input  wire        scan_en,

    input  wire        crc_raw_valid,
    input  wire        crc_out_valid,
    input  wire        crc_second,
    input  wire [31:0] crc_value,
    input  wire        pair_first,
    input  wire        pair_last,
    input  wire        pair_judged,
    input  wire        format_fault,
    input  wire [7:0]  frozen_limit,

    output reg  [31:0] raw_signature,
    output reg  [31:0] out_signature,
    output reg  [7:0]  frozen_run,
    output reg         frozen_event
);

    // Fold 16 bits into a CRC-32, most significant bit first
    function [31:0] crc_fold;
        input [31:0] crc;
        input [15:0] value;
        integer i;
        reg [31:0] state;
        begin
            state = crc;
            for (i = 15; i >= 0; i = i - 1) begin
                state = {state[30:0], 1'b0} ^ ((state[31] ^ value[i]) ? 32'h04C1_1DB7 : 32'd0);
            end
            crc_fold = state;
        end
    endfunction

    reg  [31:0] raw_running;
    reg  [31:0] out_running;
    reg         open;
    reg         bad;
    reg         previous_valid;

    // The raw and the output CRC words come in different cycles, so one fold serves both. Each
    // word stays two cycles, upper half first.
    wire [31:0] fold_state = (pair_first & ~crc_second) ? 32'hFFFF_FFFF : (crc_raw_valid ? raw_running : out_running);
    wire [15:0] fold_half = crc_second ? crc_value[15:0] : crc_value[31:16];
    wire [31:0] folded = crc_fold(fold_state, fold_half);
    wire [31:0] raw_next = folded;
    wire [31:0] out_next = folded;
    wire        out_done = crc_out_valid & crc_second;

    // A frame is judged only if it began with its first tile and every pair was valid
    wire frame_bad = pair_first ? ~pair_judged : (bad | ~pair_judged | ~open);
    wire closing = out_done & pair_last;
    wire lost_frame = pair_first & open;
    wire compared = closing & ~frame_bad & previous_valid & ~lost_frame;
    wire frozen = compared & (out_next == out_signature) & (raw_running != raw_signature);
    wire [7:0] run_next = frozen ? ((frozen_run == 8'hFF) ? 8'hFF : frozen_run + 8'd1) : 8'd0;

    wire frozen_reached = closing & frozen & (frozen_limit != 8'd0) & (run_next >= frozen_limit);

    // Open the gates during reset, so these registers also take their reset values in simulations
    // that start with the reset already low
    wire raw_gate;
    wire out_gate;
    wire signature_gate;

    sigchk_clock_gate u_raw_gate (
        .clk         (clk),
        .enable      (crc_raw_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (raw_gate)
    );

    sigchk_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (crc_out_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_gate)
    );

    sigchk_clock_gate u_signature_gate (
        .clk         (clk),
        .enable      (closing | ~rst_config_n),
        .test_enable (scan_en),
        .gated_clk   (signature_gate)
    );

    always @(posedge raw_gate or negedge rst_n) begin
        if (!rst_n) begin
            raw_running <= 32'hFFFF_FFFF;
        end else begin
            raw_running <= raw_next;
        end
    end

    always @(posedge out_gate or negedge rst_n) begin
        if (!rst_n) begin
            out_running <= 32'hFFFF_FFFF;
        end else begin
            out_running <= out_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            bad <= 1'b0;
            previous_valid <= 1'b0;
            frozen_run <= 8'd0;
            frozen_event <= 1'b0;
        end else begin
            frozen_event <= frozen_reached;
            if (out_done) begin
                open <= ~pair_last;
                bad <= frame_bad | format_fault;
            end else if (format_fault) begin
                bad <= 1'b1;
            end
            if (closing) begin
                frozen_run <= run_next;
                previous_valid <= ~frame_bad & ~format_fault;
            end else if (format_fault | (out_done & lost_frame)) begin
                previous_valid <= 1'b0;
            end
        end
    end

    // Keep the last closed frame's signatures through a loss of lock
    always @(posedge signature_gate or negedge rst_config_n) begin
        if (!rst_config_n) begin
            raw_signature <= 32'd0;
            out_signature <= 32'd0;
        end else begin
            raw_signature <= raw_running;
            out_signature <= out_next;
        end
    end

endmodule
