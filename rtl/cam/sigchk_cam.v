// Camera partition

module sigchk_cam #(
    parameter BINS = 8
) (
    input  wire        raw_valid,
    input  wire        raw_sof,
    input  wire        raw_eol,
    input  wire        raw_eof,
    input  wire [23:0] raw_data,
    input  wire        out_valid,
    input  wire        out_sof,
    input  wire        out_eol,
    input  wire        out_eof,
    input  wire [59:0] out_data,
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        clk_chk,
    input  wire        rst_chk_n,
    output wire        rec_valid,
    input  wire        rec_ready,
    output wire        rec_last,
    output wire [63:0] rec_data,
    input  wire        cfg_enable,
    input  wire [1:0]  cfg_bayer,
    output reg         sts_overflow,
    output reg         sts_format,
    output wire        sts_overrun,
    output wire [7:0]  sts_raw_frame,
    output wire [7:0]  sts_out_frame,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [4:0]  scan_in,
    output wire [4:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = 5'd0;

    // Synchronize the resets; either one clears both sides of the tap FIFOs
    wire tap_reset_n;
    wire pix_rst_n;
    wire fifo_rst_n;
    wire chk_rst_n;
    wire fifo_up;

    assign tap_reset_n = rst_pix_n & rst_chk_n;

    sigchk_reset_sync u_pix_reset (
        .clk        (clk_pix),
        .rst_n      (tap_reset_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (pix_rst_n)
    );

    sigchk_reset_sync u_fifo_reset (
        .clk        (clk_chk),
        .rst_n      (tap_reset_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (fifo_rst_n)
    );

    sigchk_reset_sync u_chk_reset (
        .clk        (clk_chk),
        .rst_n      (rst_chk_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (chk_rst_n)
    );

    // Tell the trackers when the tap side has restarted
    sigchk_sync u_fifo_up_sync (
        .clk   (clk_chk),
        .rst_n (chk_rst_n),
        .in    (fifo_rst_n),
        .out   (fifo_up)
    );

    // Tap FIFOs
    wire        raw_fifo_valid;
    wire [26:0] raw_fifo_data;
    wire        raw_overflow;
    wire        out_fifo_valid;
    wire [62:0] out_fifo_data;
    wire        out_overflow;

    sigchk_tap_fifo #(
        .WIDTH (27)
    ) u_raw_fifo (
        .clk_pix   (clk_pix),
        .rst_pix_n (pix_rst_n),
        .tap_valid (raw_valid),
        .tap_data  ({raw_sof, raw_eol, raw_eof, raw_data}),
        .clk_chk   (clk_chk),
        .rst_chk_n (fifo_rst_n),
        .scan_en   (scan_en),
        .out_valid (raw_fifo_valid),
        .out_data  (raw_fifo_data),
        .overflow  (raw_overflow)
    );

    sigchk_tap_fifo #(
        .WIDTH (63)
    ) u_out_fifo (
        .clk_pix   (clk_pix),
        .rst_pix_n (pix_rst_n),
        .tap_valid (out_valid),
        .tap_data  ({out_sof, out_eol, out_eof, out_data}),
        .clk_chk   (clk_chk),
        .rst_chk_n (fifo_rst_n),
        .scan_en   (scan_en),
        .out_valid (out_fifo_valid),
        .out_data  (out_fifo_data),
        .overflow  (out_overflow)
    );

    // Raw stream tracker
    wire [7:0]  raw_frame;
    wire        raw_sof_taken;
    wire        raw_enabled;
    wire        raw_ok;
    wire        raw_ended;
    wire [9:0]  raw_width;
    wire [10:0] raw_lines;
    wire [4:0]  raw_row;
    wire [2:0]  raw_seq;
    wire [1:0]  raw_bayer;
    wire        raw_format;
    wire        raw_beat_valid;
    wire [23:0] raw_beat_data;
    wire        raw_beat_bank;
    wire        raw_beat_first;
    wire        raw_beat_last;
    wire        raw_beat_crc_ff;
    wire        raw_beat_same_tile;
    wire        raw_beat_line_odd;
    wire [3:0]  raw_beat_tile;
    wire [3:0]  raw_beat_next_tile;
    wire        raw_beat_first_line;
    wire        raw_beat_last_line;
    wire [2:0]  raw_beat_seq;

    sigchk_raw_tracker u_raw_tracker (
        .clk             (clk_chk),
        .rst_n           (chk_rst_n),
        .fifo_up         (fifo_up),
        .in_valid        (raw_fifo_valid),
        .in_sof          (raw_fifo_data[26]),
        .in_eol          (raw_fifo_data[25]),
        .in_eof          (raw_fifo_data[24]),
        .in_data         (raw_fifo_data[23:0]),
        .cfg_enable      (cfg_enable),
        .cfg_bayer       (cfg_bayer),
        .frame           (raw_frame),
        .sof_taken       (raw_sof_taken),
        .enabled         (raw_enabled),
        .ok              (raw_ok),
        .ended           (raw_ended),
        .width           (raw_width),
        .lines           (raw_lines),
        .row             (raw_row),
        .seq             (raw_seq),
        .bayer           (raw_bayer),
        .format_event    (raw_format),
        .beat_valid      (raw_beat_valid),
        .beat_data       (raw_beat_data),
        .beat_bank       (raw_beat_bank),
        .beat_first      (raw_beat_first),
        .beat_last       (raw_beat_last),
        .beat_crc_ff     (raw_beat_crc_ff),
        .beat_same_tile  (raw_beat_same_tile),
        .beat_line_odd   (raw_beat_line_odd),
        .beat_tile       (raw_beat_tile),
        .beat_next_tile  (raw_beat_next_tile),
        .beat_first_line (raw_beat_first_line),
        .beat_last_line  (raw_beat_last_line),
        .beat_seq        (raw_beat_seq)
    );

    // Output stream tracker
    wire [7:0]  out_frame;
    wire        out_format;
    wire        cancel_valid;
    wire [7:0]  cancel_frame;
    wire        desc_push;
    wire        desc_last_update;
    wire [7:0]  desc_raw_frame;
    wire [7:0]  desc_out_frame;
    wire [1:0]  desc_bayer;
    wire [4:0]  desc_row;
    wire [3:0]  desc_tiles;
    wire [6:0]  desc_lines;
    wire        desc_last_row;
    wire [2:0]  desc_out_seq;
    wire [2:0]  desc_raw_seq;
    wire        desc_bad;
    wire        desc_upper;
    wire        out_beat_valid;
    wire [59:0] out_beat_data;
    wire        out_beat_bank;
    wire        out_beat_first;
    wire        out_beat_last;
    wire        out_beat_crc_ff;
    wire        out_beat_same_tile;
    wire [3:0]  out_beat_tile;
    wire [3:0]  out_beat_next_tile;
    wire        out_beat_first_line;
    wire        out_beat_last_line;
    wire [2:0]  out_beat_seq;
    wire        out_beat_upper;

    sigchk_out_tracker #(
        .BINS (BINS)
    ) u_out_tracker (
        .clk              (clk_chk),
        .rst_n            (chk_rst_n),
        .fifo_up          (fifo_up),
        .in_valid         (out_fifo_valid),
        .in_sof           (out_fifo_data[62]),
        .in_eol           (out_fifo_data[61]),
        .in_eof           (out_fifo_data[60]),
        .in_data          (out_fifo_data[59:0]),
        .raw_frame        (raw_frame),
        .raw_sof_taken    (raw_sof_taken),
        .raw_enabled      (raw_enabled),
        .raw_ok           (raw_ok),
        .raw_ended        (raw_ended),
        .raw_width        (raw_width),
        .raw_lines        (raw_lines),
        .raw_row          (raw_row),
        .raw_seq          (raw_seq),
        .raw_bayer        (raw_bayer),
        .frame            (out_frame),
        .format_event     (out_format),
        .cancel_valid     (cancel_valid),
        .cancel_frame     (cancel_frame),
        .desc_push        (desc_push),
        .desc_last_update (desc_last_update),
        .desc_raw_frame   (desc_raw_frame),
        .desc_out_frame   (desc_out_frame),
        .desc_bayer       (desc_bayer),
        .desc_row         (desc_row),
        .desc_tiles       (desc_tiles),
        .desc_lines       (desc_lines),
        .desc_last_row    (desc_last_row),
        .desc_out_seq     (desc_out_seq),
        .desc_raw_seq     (desc_raw_seq),
        .desc_bad         (desc_bad),
        .desc_upper       (desc_upper),
        .beat_valid       (out_beat_valid),
        .beat_data        (out_beat_data),
        .beat_bank        (out_beat_bank),
        .beat_first       (out_beat_first),
        .beat_last        (out_beat_last),
        .beat_crc_ff      (out_beat_crc_ff),
        .beat_same_tile   (out_beat_same_tile),
        .beat_tile        (out_beat_tile),
        .beat_next_tile   (out_beat_next_tile),
        .beat_first_line  (out_beat_first_line),
        .beat_last_line   (out_beat_last_line),
        .beat_seq         (out_beat_seq),
        .beat_upper       (out_beat_upper)
    );

    // Raw statistics and record update
    wire [4:0]  raw_drain_index;
    wire        raw_drain_bank;
    wire [63:0] raw_drain_word;
    wire        raw_preload_valid;
    wire        raw_preload_bank;
    wire [31:0] raw_preload_crc;
    wire        raw_mem_request;
    wire        raw_mem_write;
    wire [8:0]  raw_mem_address;
    wire [63:0] raw_mem_write_data;
    wire        raw_mem_select;
    wire [63:0] raw_read_data;
    wire        raw_final_valid;
    wire [2:0]  raw_final_seq;
    wire [3:0]  raw_final_tile;
    wire        raw_clobber_valid;
    wire [2:0]  raw_clobber_seq;
    wire [3:0]  raw_clobber_tile;

    sigchk_stats #(
        .OUTPUT    (0),
        .BINS      (BINS),
        .DATA_BITS (24)
    ) u_raw_stats (
        .clk            (clk_chk),
        .rst_n          (chk_rst_n),
        .scan_en        (scan_en),
        .beat_valid     (raw_beat_valid),
        .beat_data      (raw_beat_data),
        .beat_bank      (raw_beat_bank),
        .beat_first     (raw_beat_first),
        .beat_crc_ff    (raw_beat_crc_ff),
        .beat_same_tile (raw_beat_same_tile),
        .beat_line_odd  (raw_beat_line_odd),
        .beat_bayer     (raw_bayer),
        .drain_index    (raw_drain_index),
        .drain_bank     (raw_drain_bank),
        .drain_word     (raw_drain_word),
        .preload_valid  (raw_preload_valid),
        .preload_bank   (raw_preload_bank),
        .preload_crc    (raw_preload_crc)
    );

    sigchk_record_rmw #(
        .BINS (BINS)
    ) u_raw_rmw (
        .clk              (clk_chk),
        .rst_n            (chk_rst_n),
        .close_valid      (raw_beat_valid & raw_beat_last),
        .close_bank       (raw_beat_bank),
        .close_tile       (raw_beat_tile),
        .close_next_tile  (raw_beat_next_tile),
        .close_first_line (raw_beat_first_line),
        .close_last_line  (raw_beat_last_line),
        .close_seq        (raw_beat_seq),
        .close_upper      (1'b0),
        .drain_index      (raw_drain_index),
        .drain_bank       (raw_drain_bank),
        .drain_word       (raw_drain_word),
        .mem_request      (raw_mem_request),
        .mem_write        (raw_mem_write),
        .mem_address      (raw_mem_address),
        .mem_write_data   (raw_mem_write_data),
        .mem_select       (raw_mem_select),
        .read_data        (raw_read_data),
        .preload_valid    (raw_preload_valid),
        .preload_bank     (raw_preload_bank),
        .preload_crc      (raw_preload_crc),
        .final_valid      (raw_final_valid),
        .final_seq        (raw_final_seq),
        .final_tile       (raw_final_tile),
        .clobber_valid    (raw_clobber_valid),
        .clobber_seq      (raw_clobber_seq),
        .clobber_tile     (raw_clobber_tile),
        .clobber_upper    ()
    );

    // Output statistics and record update
    wire [4:0]  out_drain_index;
    wire        out_drain_bank;
    wire [63:0] out_drain_word;
    wire        out_preload_valid;
    wire        out_preload_bank;
    wire [31:0] out_preload_crc;
    wire        out_mem_request;
    wire        out_mem_write;
    wire [8:0]  out_mem_address;
    wire [63:0] out_mem_write_data;
    wire        out_mem_select;
    wire        out_final_valid;
    wire [2:0]  out_final_seq;
    wire [3:0]  out_final_tile;
    wire        out_clobber_valid;
    wire [2:0]  out_clobber_seq;
    wire [3:0]  out_clobber_tile;
    wire        out_clobber_upper;
    reg  [63:0] out_mem_read_q;

    sigchk_stats #(
        .OUTPUT    (1),
        .BINS      (BINS),
        .DATA_BITS (60)
    ) u_out_stats (
        .clk            (clk_chk),
        .rst_n          (chk_rst_n),
        .scan_en        (scan_en),
        .beat_valid     (out_beat_valid),
        .beat_data      (out_beat_data),
        .beat_bank      (out_beat_bank),
        .beat_first     (out_beat_first),
        .beat_crc_ff    (out_beat_crc_ff),
        .beat_same_tile (out_beat_same_tile),
        .beat_line_odd  (1'b0),
        .beat_bayer     (2'd0),
        .drain_index    (out_drain_index),
        .drain_bank     (out_drain_bank),
        .drain_word     (out_drain_word),
        .preload_valid  (out_preload_valid),
        .preload_bank   (out_preload_bank),
        .preload_crc    (out_preload_crc)
    );

    sigchk_record_rmw #(
        .BINS (BINS)
    ) u_out_rmw (
        .clk              (clk_chk),
        .rst_n            (chk_rst_n),
        .close_valid      (out_beat_valid & out_beat_last),
        .close_bank       (out_beat_bank),
        .close_tile       (out_beat_tile),
        .close_next_tile  (out_beat_next_tile),
        .close_first_line (out_beat_first_line),
        .close_last_line  (out_beat_last_line),
        .close_seq        (out_beat_seq),
        .close_upper      (out_beat_upper),
        .drain_index      (out_drain_index),
        .drain_bank       (out_drain_bank),
        .drain_word       (out_drain_word),
        .mem_request      (out_mem_request),
        .mem_write        (out_mem_write),
        .mem_address      (out_mem_address),
        .mem_write_data   (out_mem_write_data),
        .mem_select       (out_mem_select),
        .read_data        (out_mem_read_q),
        .preload_valid    (out_preload_valid),
        .preload_bank     (out_preload_bank),
        .preload_crc      (out_preload_crc),
        .final_valid      (out_final_valid),
        .final_seq        (out_final_seq),
        .final_tile       (out_final_tile),
        .clobber_valid    (out_clobber_valid),
        .clobber_seq      (out_clobber_seq),
        .clobber_tile     (out_clobber_tile),
        .clobber_upper    (out_clobber_upper)
    );

    // Pairing and link
    wire        read_raw0;
    wire        read_raw1;
    wire        read_out;
    wire [8:0]  read_address;
    wire        raw0_rmw;
    wire        raw1_rmw;
    reg  [63:0] raw0_read_q;
    reg  [63:0] raw1_read_q;

    assign raw0_rmw = raw_mem_request & ~raw_mem_select;
    assign raw1_rmw = raw_mem_request & raw_mem_select;

    sigchk_pairing #(
        .BINS (BINS)
    ) u_pairing (
        .clk               (clk_chk),
        .rst_n             (chk_rst_n),
        .desc_push         (desc_push),
        .desc_last_update  (desc_last_update),
        .desc_raw_frame    (desc_raw_frame),
        .desc_out_frame    (desc_out_frame),
        .desc_bayer        (desc_bayer),
        .desc_row          (desc_row),
        .desc_tiles        (desc_tiles),
        .desc_lines        (desc_lines),
        .desc_last_row     (desc_last_row),
        .desc_out_seq      (desc_out_seq),
        .desc_raw_seq      (desc_raw_seq),
        .desc_bad          (desc_bad),
        .desc_upper        (desc_upper),
        .cancel_valid      (cancel_valid),
        .cancel_frame      (cancel_frame),
        .out_final_valid   (out_final_valid),
        .out_final_seq     (out_final_seq),
        .out_final_tile    (out_final_tile),
        .raw_final_valid   (raw_final_valid),
        .raw_final_seq     (raw_final_seq),
        .raw_final_tile    (raw_final_tile),
        .out_clobber_valid (out_clobber_valid),
        .out_clobber_seq   (out_clobber_seq),
        .out_clobber_tile  (out_clobber_tile),
        .out_clobber_upper (out_clobber_upper),
        .raw_clobber_valid (raw_clobber_valid),
        .raw_clobber_seq   (raw_clobber_seq),
        .raw_clobber_tile  (raw_clobber_tile),
        .raw0_busy         (raw0_rmw),
        .raw1_busy         (raw1_rmw),
        .out_busy          (out_mem_request),
        .read_raw0         (read_raw0),
        .read_raw1         (read_raw1),
        .read_out          (read_out),
        .read_address      (read_address),
        .raw0_data         (raw0_read_q),
        .raw1_data         (raw1_read_q),
        .out_data          (out_mem_read_q),
        .rec_valid         (rec_valid),
        .rec_last          (rec_last),
        .rec_data          (rec_data),
        .rec_ready         (rec_ready),
        .overrun_event     (sts_overrun)
    );

    // Register the memory pins; the update has priority over pairing reads
    reg        raw0_enable;
    reg        raw0_write;
    reg [8:0]  raw0_address;
    reg [63:0] raw0_write_data;
    reg        raw1_enable;
    reg        raw1_write;
    reg [8:0]  raw1_address;
    reg [63:0] raw1_write_data;
    reg        out_enable;
    reg        out_write;
    reg [8:0]  out_address;
    reg [63:0] out_write_data;

    always @(posedge clk_chk or negedge chk_rst_n) begin
        if (!chk_rst_n) begin
            raw0_enable <= 1'b0;
            raw0_write <= 1'b0;
            raw0_address <= 9'd0;
            raw0_write_data <= 64'd0;
            raw1_enable <= 1'b0;
            raw1_write <= 1'b0;
            raw1_address <= 9'd0;
            raw1_write_data <= 64'd0;
            out_enable <= 1'b0;
            out_write <= 1'b0;
            out_address <= 9'd0;
            out_write_data <= 64'd0;
        end else begin
            raw0_enable <= raw0_rmw | read_raw0;
            raw0_write <= raw0_rmw & raw_mem_write;
            raw0_address <= raw0_rmw ? raw_mem_address : read_address;
            raw0_write_data <= raw_mem_write_data;
            raw1_enable <= raw1_rmw | read_raw1;
            raw1_write <= raw1_rmw & raw_mem_write;
            raw1_address <= raw1_rmw ? raw_mem_address : read_address;
            raw1_write_data <= raw_mem_write_data;
            out_enable <= out_mem_request | read_out;
            out_write <= out_mem_request & out_mem_write;
            out_address <= out_mem_request ? out_mem_address : read_address;
            out_write_data <= out_mem_write_data;
        end
    end

    // Record memories
    wire [63:0] raw0_read_data;
    wire [63:0] raw1_read_data;
    wire [63:0] out_read_data;

    sigchk_sram_512x64 u_raw_mem0 (
        .clk        (clk_chk),
        .enable     (raw0_enable),
        .write      (raw0_write),
        .address    (raw0_address),
        .write_data (raw0_write_data),
        .read_data  (raw0_read_data)
    );

    sigchk_sram_512x64 u_raw_mem1 (
        .clk        (clk_chk),
        .enable     (raw1_enable),
        .write      (raw1_write),
        .address    (raw1_address),
        .write_data (raw1_write_data),
        .read_data  (raw1_read_data)
    );

    sigchk_sram_512x64 u_out_mem (
        .clk        (clk_chk),
        .enable     (out_enable),
        .write      (out_write),
        .address    (out_address),
        .write_data (out_write_data),
        .read_data  (out_read_data)
    );

    // Capture every read at the macro pins
    always @(posedge clk_chk or negedge chk_rst_n) begin
        if (!chk_rst_n) begin
            raw0_read_q <= 64'd0;
            raw1_read_q <= 64'd0;
            out_mem_read_q <= 64'd0;
        end else begin
            raw0_read_q <= raw0_read_data;
            raw1_read_q <= raw1_read_data;
            out_mem_read_q <= out_read_data;
        end
    end

    assign raw_read_data = raw_mem_select ? raw1_read_q : raw0_read_q;

    // Status
    assign sts_raw_frame = raw_frame;
    assign sts_out_frame = out_frame;

    always @(posedge clk_chk or negedge chk_rst_n) begin
        if (!chk_rst_n) begin
            sts_overflow <= 1'b0;
            sts_format <= 1'b0;
        end else begin
            sts_overflow <= raw_overflow | out_overflow;
            sts_format <= raw_format | out_format;
        end
    end

endmodule
