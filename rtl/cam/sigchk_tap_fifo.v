// Tap capture and clock-crossing FIFO

module sigchk_tap_fifo #(
    parameter WIDTH = 27
) (
    input  wire             clk_pix,
    input  wire             rst_pix_n,
    input  wire             tap_valid,
    input  wire [WIDTH-1:0] tap_data,
    input  wire             clk_chk,
    input  wire             rst_chk_n,
    input  wire             scan_en,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    output reg              overflow
);

    // Capture the tap pins in every cycle
    reg             capture_valid;
    reg [WIDTH-1:0] capture_data;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            capture_valid <= 1'b0;
            capture_data <= {WIDTH{1'b0}};
        end else begin
            capture_valid <= tap_valid;
            capture_data <= tap_data;
        end
    end

    // Write pointer
    reg  [3:0] write_binary;
    reg  [3:0] write_gray;
    reg        overflow_toggle;
    wire [3:0] read_gray_pix;
    wire       full;
    wire       write;
    wire [3:0] write_binary_next;

    assign full = (write_gray == {~read_gray_pix[3:2], read_gray_pix[1:0]});
    assign write = capture_valid & ~full;
    assign write_binary_next = write_binary + 4'd1;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
            overflow_toggle <= 1'b0;
        end else begin
            if (write) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
            end
            if (capture_valid & full) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // Storage, one clock gate per entry
    wire [8*WIDTH-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] value;

            sigchk_clock_gate u_gate (
                .clk         (clk_pix),
                .enable      (write & (write_binary[2:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_pix_n) begin
                if (!rst_pix_n) begin
                    value <= {WIDTH{1'b0}};
                end else begin
                    value <= capture_data;
                end
            end

            assign storage[entry*WIDTH +: WIDTH] = value;
        end
    endgenerate

    // Cross the pointers
    wire [3:0] write_gray_chk;
    reg  [3:0] read_gray;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_pointer_sync
            sigchk_sync u_read_to_pix (
                .clk   (clk_pix),
                .rst_n (rst_pix_n),
                .in    (read_gray[bit_index]),
                .out   (read_gray_pix[bit_index])
            );

            sigchk_sync u_write_to_chk (
                .clk   (clk_chk),
                .rst_n (rst_chk_n),
                .in    (write_gray[bit_index]),
                .out   (write_gray_chk[bit_index])
            );
        end
    endgenerate

    // Read one entry per cycle
    reg  [3:0] read_binary;
    wire [3:0] read_binary_next;
    wire       empty;

    assign empty = (read_gray == write_gray_chk);
    assign read_binary_next = read_binary + 4'd1;

    always @(posedge clk_chk or negedge rst_chk_n) begin
        if (!rst_chk_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            out_valid <= 1'b0;
            out_data <= {WIDTH{1'b0}};
        end else begin
            out_valid <= ~empty;
            if (!empty) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
                out_data <= storage[read_binary[2:0]*WIDTH +: WIDTH];
            end
        end
    end

    // Turn the overflow toggle into a pulse
    wire overflow_toggle_chk;
    reg  overflow_toggle_seen;

    sigchk_sync u_overflow_sync (
        .clk   (clk_chk),
        .rst_n (rst_chk_n),
        .in    (overflow_toggle),
        .out   (overflow_toggle_chk)
    );

    always @(posedge clk_chk or negedge rst_chk_n) begin
        if (!rst_chk_n) begin
            overflow_toggle_seen <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow_toggle_seen <= overflow_toggle_chk;
            overflow <= overflow_toggle_chk ^ overflow_toggle_seen;
        end
    end

endmodule
