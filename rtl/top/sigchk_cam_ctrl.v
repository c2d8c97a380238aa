// Camera configuration registers

module sigchk_cam_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write,
    input  wire [3:0]  write_register,
    input  wire [15:0] write_data,

    input  wire        frame_start,
    input  wire        predictor_busy,
    input  wire        compared,

    output reg         enable,
    output reg  [1:0]  bayer,
    output reg         commit,
    output reg         bank,
    output reg  [7:0]  frozen_limit,
    output reg  [11:0] gain_red,
    output reg  [11:0] gain_green,
    output reg  [11:0] gain_blue,
    output reg  [11:0] active_red,
    output reg  [11:0] active_green,
    output reg  [11:0] active_blue,
    output reg  [5:0]  mask,
    output reg  [31:0] pairs
);

    localparam R_CTRL = 4'd0;
    localparam R_GAIN_RED = 4'd1;
    localparam R_GAIN_GREEN = 4'd2;
    localparam R_GAIN_BLUE = 4'd3;
    localparam R_MASK = 4'd5;

    wire control_write = write & (write_register == R_CTRL);
    wire commit_write = control_write & write_data[3];

    // Switch at once while the camera is off and idle, else at the first pair of a new frame
    wire switch_now = (commit_write & ~enable & ~predictor_busy) | (commit & frame_start) | (commit & ~enable & ~predictor_busy);

    // Open the gates during reset, so these registers also take their reset values in simulations
    // that start with the reset already low
    wire control_gate;
    wire gain_red_gate;
    wire gain_green_gate;
    wire gain_blue_gate;
    wire active_gate;
    wire mask_gate;
    wire pairs_gate;

    sigchk_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_gate)
    );

    sigchk_clock_gate u_gain_red_gate (
        .clk         (clk),
        .enable      ((write & (write_register == R_GAIN_RED)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gain_red_gate)
    );

    sigchk_clock_gate u_gain_green_gate (
        .clk         (clk),
        .enable      ((write & (write_register == R_GAIN_GREEN)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gain_green_gate)
    );

    sigchk_clock_gate u_gain_blue_gate (
        .clk         (clk),
        .enable      ((write & (write_register == R_GAIN_BLUE)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gain_blue_gate)
    );

    sigchk_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (switch_now | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (active_gate)
    );

    sigchk_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      ((write & (write_register == R_MASK)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mask_gate)
    );

    sigchk_clock_gate u_pairs_gate (
        .clk         (clk),
        .enable      (compared | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pairs_gate)
    );

    always @(posedge control_gate or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            bayer <= 2'd0;
            frozen_limit <= 8'd0;
        end else begin
            enable <= write_data[0];
            bayer <= write_data[2:1];
            frozen_limit <= write_data[15:8];
        end
    end

    always @(posedge gain_red_gate or negedge rst_n) begin
        if (!rst_n) begin
            gain_red <= 12'h100;
        end else begin
            gain_red <= write_data[11:0];
        end
    end

    always @(posedge gain_green_gate or negedge rst_n) begin
        if (!rst_n) begin
            gain_green <= 12'h100;
        end else begin
            gain_green <= write_data[11:0];
        end
    end

    always @(posedge gain_blue_gate or negedge rst_n) begin
        if (!rst_n) begin
            gain_blue <= 12'h100;
        end else begin
            gain_blue <= write_data[11:0];
        end
    end

    always @(posedge active_gate or negedge rst_n) begin
        if (!rst_n) begin
            bank <= 1'b0;
            active_red <= 12'h100;
            active_green <= 12'h100;
            active_blue <= 12'h100;
        end else begin
            bank <= ~bank;
            active_red <= gain_red;
            active_green <= gain_green;
            active_blue <= gain_blue;
        end
    end

    always @(posedge mask_gate or negedge rst_n) begin
        if (!rst_n) begin
            mask <= 6'h3F;
        end else begin
            mask <= write_data[5:0];
        end
    end

    always @(posedge pairs_gate or negedge rst_n) begin
        if (!rst_n) begin
            pairs <= 32'd0;
        end else begin
            pairs <= pairs + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
        end else begin
            if (switch_now) begin
                commit <= 1'b0;
            end else if (commit_write) begin
                commit <= 1'b1;
            end
        end
    end

endmodule
