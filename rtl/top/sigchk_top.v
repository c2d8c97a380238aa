// Output signature checker top

module sigchk_top #(
    parameter BINS = 8
) (
    input  wire        cam0_raw_valid,
    input  wire        cam0_raw_sof,
    input  wire        cam0_raw_eol,
    input  wire        cam0_raw_eof,
    input  wire [23:0] cam0_raw_data,
    input  wire        cam0_out_valid,
    input  wire        cam0_out_sof,
    input  wire        cam0_out_eol,
    input  wire        cam0_out_eof,
    input  wire [59:0] cam0_out_data,
    input  wire        cam1_raw_valid,
    input  wire        cam1_raw_sof,
    input  wire        cam1_raw_eol,
    input  wire        cam1_raw_eof,
    input  wire [23:0] cam1_raw_data,
    input  wire        cam1_out_valid,
    input  wire        cam1_out_sof,
    input  wire        cam1_out_eol,
    input  wire        cam1_out_eof,
    input  wire [59:0] cam1_out_data,
    input  wire        cam2_raw_valid,
    input  wire        cam2_raw_sof,
    input  wire        cam2_raw_eol,
    input  wire        cam2_raw_eof,
    input  wire [23:0] cam2_raw_data,
    input  wire        cam2_out_valid,
    input  wire        cam2_out_sof,
    input  wire        cam2_out_eol,
    input  wire        cam2_out_eof,
    input  wire [59:0] cam2_out_data,
    input  wire        cam3_raw_valid,
    input  wire        cam3_raw_sof,
    input  wire        cam3_raw_eol,
    input  wire        cam3_raw_eof,
    input  wire [23:0] cam3_raw_data,
    input  wire        cam3_out_valid,
    input  wire        cam3_out_sof,
    input  wire        cam3_out_eol,
    input  wire        cam3_out_eof,
    input  wire [59:0] cam3_out_data,
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        clk_ref,
    input  wire        rst_chk_n,

    input  wire        hclk,
    input  wire        hresetn,
    input  wire        ahb_hsel,
    input  wire [13:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    output wire [3:0]  fault_cam,
    output wire        fault_any,

    input  wire        clk_test,
    input  wire        scan_mode,
    input  wire        scan_en,
    // The top's own chains 20 to 28 are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [28:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [28:0] scan_out
);

    // ------------------------------------------------------------------
    // Clocks and resets

    wire        pll_clk;
    wire        pll_lock;
    wire        pll_enable;
    wire [5:0]  pll_ndiv;
    wire [2:0]  pll_mdiv;
    wire        clk_chk;
    wire        pixel_clk;
    wire        bus_clk;
    wire        partition_rst_n;
    wire        rst_config_n;
    wire        rst_datapath_n;
    wire        bridge_run_chk;
    wire        fault_set_n;
    wire        rst_bus_port_n;
    wire        rst_bus_n;
    wire        rst_chk_bus_n;
    wire        lock_bus;

    pll130 u_pll (
        .REF  (clk_ref),
        .CLK  (pll_clk),
        .EN   (pll_enable),
        .NDIV (pll_ndiv),
        .MDIV (pll_mdiv),
        .LOCK (pll_lock)
    );

    sigchk_clock_reset u_clock_reset (
        .pll_clk          (pll_clk),
        .pll_lock         (pll_lock),
        .clk_pix          (clk_pix),
        .hclk             (hclk),
        .clk_test         (clk_test),
        .scan_mode        (scan_mode),
        .rst_chk_n        (rst_chk_n),
        .hresetn          (hresetn),
        .clk_chk          (clk_chk),
        .pixel_clk        (pixel_clk),
        .bus_clk          (bus_clk),
        .partition_rst_n  (partition_rst_n),
        .rst_config_n     (rst_config_n),
        .rst_datapath_n   (rst_datapath_n),
        .bridge_run_chk   (bridge_run_chk),
        .fault_set_n      (fault_set_n),
        .rst_bus_port_n   (rst_bus_port_n),
        .rst_bus_n        (rst_bus_n),
        .rst_chk_bus_n    (rst_chk_bus_n),
        .lock_bus         (lock_bus)
    );

    // ------------------------------------------------------------------
    // Camera partitions, built at their own default BINS, which this BINS must equal

    wire [3:0]   rec_valid;
    wire [3:0]   rec_last;
    wire [255:0] rec_data;
    wire [3:0]   rec_ready;
    wire [3:0]   enable;
    wire [7:0]   bayer;
    wire [3:0]   sts_overflow;
    wire [3:0]   sts_format;
    wire [3:0]   sts_overrun;
    wire [31:0]  sts_raw_frame;
    wire [31:0]  sts_out_frame;

    sigchk_cam u_cam0 (
        .raw_valid     (cam0_raw_valid),
        .raw_sof       (cam0_raw_sof),
        .raw_eol       (cam0_raw_eol),
        .raw_eof       (cam0_raw_eof),
        .raw_data      (cam0_raw_data),
        .out_valid     (cam0_out_valid),
        .out_sof       (cam0_out_sof),
        .out_eol       (cam0_out_eol),
        .out_eof       (cam0_out_eof),
        .out_data      (cam0_out_data),
        .clk_pix       (pixel_clk),
        .rst_pix_n     (rst_pix_n),
        .clk_chk       (clk_chk),
        .rst_chk_n     (partition_rst_n),
        .rec_valid     (rec_valid[0]),
        .rec_last      (rec_last[0]),
        .rec_data      (rec_data[63:0]),
        .rec_ready     (rec_ready[0]),
        .cfg_enable    (enable[0]),
        .cfg_bayer     (bayer[1:0]),
        .sts_overflow  (sts_overflow[0]),
        .sts_format    (sts_format[0]),
        .sts_overrun   (sts_overrun[0]),
        .sts_raw_frame (sts_raw_frame[7:0]),
        .sts_out_frame (sts_out_frame[7:0]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4:0]),
        .scan_out      (scan_out[4:0])
    );

    sigchk_cam u_cam1 (
        .raw_valid     (cam1_raw_valid),
        .raw_sof       (cam1_raw_sof),
        .raw_eol       (cam1_raw_eol),
        .raw_eof       (cam1_raw_eof),
        .raw_data      (cam1_raw_data),
        .out_valid     (cam1_out_valid),
        .out_sof       (cam1_out_sof),
        .out_eol       (cam1_out_eol),
        .out_eof       (cam1_out_eof),
        .out_data      (cam1_out_data),
        .clk_pix       (pixel_clk),
        .rst_pix_n     (rst_pix_n),
        .clk_chk       (clk_chk),
        .rst_chk_n     (partition_rst_n),
        .rec_valid     (rec_valid[1]),
        .rec_last      (rec_last[1]),
        .rec_data      (rec_data[127:64]),
        .rec_ready     (rec_ready[1]),
        .cfg_enable    (enable[1]),
        .cfg_bayer     (bayer[3:2]),
        .sts_overflow  (sts_overflow[1]),
        .sts_format    (sts_format[1]),
        .sts_overrun   (sts_overrun[1]),
        .sts_raw_frame (sts_raw_frame[15:8]),
        .sts_out_frame (sts_out_frame[15:8]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9:5]),
        .scan_out      (scan_out[9:5])
    );

    sigchk_cam u_cam2 (
        .raw_valid     (cam2_raw_valid),
        .raw_sof       (cam2_raw_sof),
        .raw_eol       (cam2_raw_eol),
        .raw_eof       (cam2_raw_eof),
        .raw_data      (cam2_raw_data),
        .out_valid     (cam2_out_valid),
        .out_sof       (cam2_out_sof),
        .out_eol       (cam2_out_eol),
        .out_eof       (cam2_out_eof),
        .out_data      (cam2_out_data),
        .clk_pix       (pixel_clk),
        .rst_pix_n     (rst_pix_n),
        .clk_chk       (clk_chk),
        .rst_chk_n     (partition_rst_n),
        .rec_valid     (rec_valid[2]),
        .rec_last      (rec_last[2]),
        .rec_data      (rec_data[191:128]),
        .rec_ready     (rec_ready[2]),
        .cfg_enable    (enable[2]),
        .cfg_bayer     (bayer[5:4]),
        .sts_overflow  (sts_overflow[2]),
        .sts_format    (sts_format[2]),
        .sts_overrun   (sts_overrun[2]),
        .sts_raw_frame (sts_raw_frame[23:16]),
        .sts_out_frame (sts_out_frame[23:16]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[14:10]),
        .scan_out      (scan_out[14:10])
    );

    sigchk_cam u_cam3 (
        .raw_valid     (cam3_raw_valid),
        .raw_sof       (cam3_raw_sof),
        .raw_eol       (cam3_raw_eol),
        .raw_eof       (cam3_raw_eof),
        .raw_data      (cam3_raw_data),
        .out_valid     (cam3_out_valid),
        .out_sof       (cam3_out_sof),
        .out_eol       (cam3_out_eol),
        .out_eof       (cam3_out_eof),
        .out_data      (cam3_out_data),
        .clk_pix       (pixel_clk),
        .rst_pix_n     (rst_pix_n),
        .clk_chk       (clk_chk),
        .rst_chk_n     (partition_rst_n),
        .rec_valid     (rec_valid[3]),
        .rec_last      (rec_last[3]),
        .rec_data      (rec_data[255:192]),
        .rec_ready     (rec_ready[3]),
        .cfg_enable    (enable[3]),
        .cfg_bayer     (bayer[7:6]),
        .sts_overflow  (sts_overflow[3]),
        .sts_format    (sts_format[3]),
        .sts_overrun   (sts_overrun[3]),
        .sts_raw_frame (sts_raw_frame[31:24]),
        .sts_out_frame (sts_out_frame[31:24]),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:15]),
        .scan_out      (scan_out[19:15])
    );

    // The flow stitches the top's own chains after placement
    assign scan_out[28:20] = 9'd0;

    // ------------------------------------------------------------------
    // Memories

    wire [3:0]   lut_enable;
    wire [3:0]   lut_write;
    wire [35:0]  lut_address;
    wire [63:0]  lut_write_data;
    wire [63:0]  lut_read_data;
    wire         tol_enable;
    wire         tol_write;
    wire [7:0]   tol_address;
    wire [31:0]  tol_write_data;
    wire [31:0]  tol_read_data;
    wire         log_enable;
    wire         log_write;
    wire [8:0]   log_address;
    wire [31:0]  log_write_data;
    wire [31:0]  log_read_data;

    sigchk_sram_512x16 u_lut_mem0 (
        .clk        (clk_chk),
        .enable     (lut_enable[0]),
        .write      (lut_write[0]),
        .address    (lut_address[8:0]),
        .write_data (lut_write_data[15:0]),
        .read_data  (lut_read_data[15:0])
    );

    sigchk_sram_512x16 u_lut_mem1 (
        .clk        (clk_chk),
        .enable     (lut_enable[1]),
        .write      (lut_write[1]),
        .address    (lut_address[17:9]),
        .write_data (lut_write_data[31:16]),
        .read_data  (lut_read_data[31:16])
    );

    sigchk_sram_512x16 u_lut_mem2 (
        .clk        (clk_chk),
        .enable     (lut_enable[2]),
        .write      (lut_write[2]),
        .address    (lut_address[26:18]),
        .write_data (lut_write_data[47:32]),
        .read_data  (lut_read_data[47:32])
    );

    sigchk_sram_512x16 u_lut_mem3 (
        .clk        (clk_chk),
        .enable     (lut_enable[3]),
        .write      (lut_write[3]),
        .address    (lut_address[35:27]),
        .write_data (lut_write_data[63:48]),
        .read_data  (lut_read_data[63:48])
    );

    sigchk_sram_256x32 u_tol_mem (
        .clk        (clk_chk),
        .enable     (tol_enable),
        .write      (tol_write),
        .address    (tol_address),
        .write_data (tol_write_data),
        .read_data  (tol_read_data)
    );

    sigchk_sram_512x32 u_log_mem (
        .clk        (clk_chk),
        .enable     (log_enable),
        .write      (log_write),
        .address    (log_address),
        .write_data (log_write_data),
        .read_data  (log_read_data)
    );

    // ------------------------------------------------------------------
    // Per-camera units

    wire [3:0]   commit;
    wire [3:0]   bank;
    wire [31:0]  frozen_limit;
    wire [143:0] gain;
    wire [143:0] active_gain;
    wire [23:0]  mask;
    wire [127:0] pairs;
    wire [23:0]  flags;
    wire [127:0] raw_signature;
    wire [127:0] out_signature;
    wire [31:0]  frozen_run;
    wire [63:0]  frames;
    wire [3:0]   frozen_event;
    wire [3:0]   config_event;
    wire [3:0]   pair_format;
    wire [3:0]   pair_overrun;
    wire [3:0]   entry_valid;
    wire [3:0]   entry_take;
    wire [11:0]  entry_kind;
    wire [7:0]   entry_color;
    wire [31:0]  entry_bin;
    wire [127:0] entry_diff;
    wire [31:0]  entry_frame;
    wire [35:0]  entry_tile;
    wire [3:0]   tol_lookup_request;
    wire [3:0]   tol_lookup_soon;
    wire [31:0]  tol_lookup_address;
    wire [3:0]   tol_lookup_grant;
    wire [3:0]   tol_lookup_valid;
    wire [31:0]  tol_data;
    wire [3:0]   camera_write;
    wire [3:0]   write_register;
    wire [15:0]  write_data;
    wire [3:0]   lut_access_request;
    wire         lut_access_write;
    wire [8:0]   lut_access_address;
    wire [15:0]  lut_access_data;
    wire [3:0]   lut_access_grant;
    wire [3:0]   lut_access_valid;
    wire [63:0]  lut_access_read;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_camera
            wire        word_valid;
            wire [63:0] word_data;
            wire        word_take;
            wire        take_next;
            wire        frame_start;
            wire        busy;
            wire        hist_event;
            wire        sum_event;
            wire        compared;
            wire        crc_raw_valid;
            wire        crc_out_valid;
            wire        crc_second;
            wire [31:0] crc_value;
            wire        pair_first;
            wire        pair_last;
            wire        pair_judged;

            sigchk_link_rx u_link_rx (
                .clk        (clk_chk),
                .rst_n      (rst_datapath_n),
                .scan_en    (scan_en),
                .rec_valid  (rec_valid[n]),
                .rec_last   (rec_last[n]),
                .rec_data   (rec_data[64 * n +: 64]),
                .rec_ready  (rec_ready[n]),
                .word_valid (word_valid),
                .word_data  (word_data),
                .word_take  (word_take),
                .take_next  (take_next)
            );

            sigchk_predictor #(
                .BINS   (BINS),
                .CAMERA (n)
            ) u_predictor (
                .clk               (clk_chk),
                .rst_n             (rst_datapath_n),
                .rst_access_n      (rst_config_n),
                .scan_en           (scan_en),
                .word_valid        (word_valid),
                .word_data         (word_data),
                .word_take         (word_take),
                .take_next         (take_next),
                .enable            (enable[n]),
                .bank              (bank[n]),
                .gain_red          (active_gain[36 * n +: 12]),
                .gain_green        (active_gain[36 * n + 12 +: 12]),
                .gain_blue         (active_gain[36 * n + 24 +: 12]),
                .frame_start       (frame_start),
                .busy              (busy),
                .tol_request       (tol_lookup_request[n]),
                .tol_soon          (tol_lookup_soon[n]),
                .tol_address       (tol_lookup_address[8 * n +: 8]),
                .tol_grant         (tol_lookup_grant[n]),
                .tol_valid         (tol_lookup_valid[n]),
                .tol_data          (tol_data),
                .lut_enable        (lut_enable[n]),
                .lut_write         (lut_write[n]),
                .lut_address       (lut_address[9 * n +: 9]),
                .lut_write_data    (lut_write_data[16 * n +: 16]),
                .lut_read_data     (lut_read_data[16 * n +: 16]),
                .access_request    (lut_access_request[n]),
                .access_write      (lut_access_write),
                .access_address    (lut_access_address),
                .access_data       (lut_access_data),
                .access_grant      (lut_access_grant[n]),
                .access_read_valid (lut_access_valid[n]),
                .access_read_data  (lut_access_read[16 * n +: 16]),
                .hist_event        (hist_event),
                .sum_event         (sum_event),
                .format_event      (pair_format[n]),
                .overrun_event     (pair_overrun[n]),
                .compared_event    (compared),
                .entry_valid       (entry_valid[n]),
                .entry_take        (entry_take[n]),
                .entry_kind        (entry_kind[3 * n +: 3]),
                .entry_color       (entry_color[2 * n +: 2]),
                .entry_bin         (entry_bin[8 * n +: 8]),
                .entry_diff        (entry_diff[32 * n +: 32]),
                .crc_raw_valid     (crc_raw_valid),
                .crc_out_valid     (crc_out_valid),
                .crc_second        (crc_second),
                .crc_value         (crc_value),
                .pair_first        (pair_first),
                .pair_last         (pair_last),
                .pair_judged       (pair_judged),
                .pair_frame        (entry_frame[8 * n +: 8]),
                .pair_tile         (entry_tile[9 * n +: 9])
            );

            sigchk_cam_ctrl u_cam_ctrl (
                .clk            (clk_chk),
                .rst_n          (rst_config_n),
                .scan_en        (scan_en),
                .write          (camera_write[n]),
                .write_register (write_register),
                .write_data     (write_data),
                .frame_start    (frame_start),
                .predictor_busy (busy),
                .compared       (compared),
                .enable         (enable[n]),
                .bayer          (bayer[2 * n +: 2]),
                .commit         (commit[n]),
                .bank           (bank[n]),
                .frozen_limit   (frozen_limit[8 * n +: 8]),
                .gain_red       (gain[36 * n +: 12]),
                .gain_green     (gain[36 * n + 12 +: 12]),
                .gain_blue      (gain[36 * n + 24 +: 12]),
                .active_red     (active_gain[36 * n +: 12]),
                .active_green   (active_gain[36 * n + 12 +: 12]),
                .active_blue    (active_gain[36 * n + 24 +: 12]),
                .mask           (mask[6 * n +: 6]),
                .pairs          (pairs[32 * n +: 32])
            );

            sigchk_frozen u_frozen (
                .clk           (clk_chk),
                .rst_n         (rst_datapath_n),
                .rst_config_n  (rst_config_n),
                .scan_en       (scan_en),
                .crc_raw_valid (crc_raw_valid),
                .crc_out_valid (crc_out_valid),
                .crc_second    (crc_second),
                .crc_value     (crc_value),
                .pair_first    (pair_first),
                .pair_last     (pair_last),
                .pair_judged   (pair_judged),
                .format_fault  (sts_format[n]),
                .frozen_limit  (frozen_limit[8 * n +: 8]),
                .raw_signature (raw_signature[32 * n +: 32]),
                .out_signature (out_signature[32 * n +: 32]),
                .frozen_run    (frozen_run[8 * n +: 8]),
                .frozen_event  (frozen_event[n])
            );

            // Map the events onto the histogram, sum, frozen, format, overrun and configuration flags
            wire [5:0] flag_set = {config_event[n],
                                   pair_overrun[n] | sts_overrun[n] | sts_overflow[n],
                                   pair_format[n] | sts_format[n],
                                   frozen_event[n],
                                   sum_event,
                                   hist_event};

            sigchk_fault_flags u_flags (
                .clk        (clk_chk),
                .rst_n      (rst_config_n),
                .set        (flag_set),
                .clear      (camera_write[n] & (write_register == 4'd4)),
                .clear_mask (write_data[5:0]),
                .flags      (flags[6 * n +: 6])
            );
        end
    endgenerate

    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : g_frames
            assign frames[16 * f +: 16] = {sts_out_frame[8 * f +: 8], sts_raw_frame[8 * f +: 8]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Shared units

    wire        tol_access_request;
    wire        tol_access_write;
    wire [7:0]  tol_access_address;
    wire [31:0] tol_access_data;
    wire        tol_access_grant;
    wire        tol_access_valid;

    // The arbiter stays up through a loss of lock, so a bridged read always ends
    sigchk_tol_arbiter u_tol_arbiter (
        .clk               (clk_chk),
        .rst_n             (rst_config_n),
        .lookup_request    (tol_lookup_request),
        .lookup_soon       (tol_lookup_soon),
        .lookup_address    (tol_lookup_address),
        .lookup_grant      (tol_lookup_grant),
        .lookup_valid      (tol_lookup_valid),
        .access_request    (tol_access_request),
        .access_write      (tol_access_write),
        .access_address    (tol_access_address),
        .access_data       (tol_access_data),
        .access_grant      (tol_access_grant),
        .access_read_valid (tol_access_valid),
        .mem_enable        (tol_enable),
        .mem_write         (tol_write),
        .mem_address       (tol_address),
        .mem_write_data    (tol_write_data),
        .mem_read_data     (tol_read_data),
        .read_data         (tol_data)
    );

    wire [7:0]  log_write_pointer;
    wire [7:0]  log_read_pointer;
    wire [15:0] log_overflow;
    wire        log_read_pointer_write;
    wire        log_overflow_clear;
    wire        log_access_request;
    wire [8:0]  log_access_address;
    wire        log_access_grant;
    wire        log_access_valid;
    wire [31:0] log_data;

    sigchk_log_writer u_log_writer (
        .clk                (clk_chk),
        .rst_n              (rst_config_n),
        .entry_valid        (entry_valid),
        .entry_take         (entry_take),
        .entry_kind         (entry_kind),
        .entry_color        (entry_color),
        .entry_bin          (entry_bin),
        .entry_diff         (entry_diff),
        .entry_frame        (entry_frame),
        .entry_tile         (entry_tile),
        .frozen_event       (frozen_event),
        .format_event       (sts_format),
        .overrun_event      (sts_overrun),
        .overflow_event     (sts_overflow),
        .config_event       (config_event),
        .raw_frame          (sts_raw_frame),
        .read_pointer_write (log_read_pointer_write),
        .read_pointer_data  (write_data[7:0]),
        .overflow_clear     (log_overflow_clear),
        .write_pointer      (log_write_pointer),
        .read_pointer       (log_read_pointer),
        .overflow           (log_overflow),
        .access_request     (log_access_request),
        .access_address     (log_access_address),
        .access_grant       (log_access_grant),
        .access_read_valid  (log_access_valid),
        .mem_enable         (log_enable),
        .mem_write          (log_write),
        .mem_address        (log_address),
        .mem_write_data     (log_write_data),
        .mem_read_data      (log_read_data),
        .read_data          (log_data)
    );

    // ------------------------------------------------------------------
    // Fault outputs

    wire lock_lost_bus;
    wire lock_lost;

    sigchk_sync u_lock_lost_sync (
        .clk   (clk_chk),
        .rst_n (rst_config_n),
        .in    (lock_lost_bus),
        .out   (lock_lost)
    );

    sigchk_fault_out u_fault_out (
        .clk       (clk_chk),
        .set_n     (fault_set_n),
        .flags     (flags),
        .mask      (mask),
        .lock_lost (lock_lost),
        .fault_cam (fault_cam),
        .fault_any (fault_any)
    );

    // ------------------------------------------------------------------
    // Register access

    wire        request_toggle;
    wire [11:0] request_address;
    wire        request_write;
    wire [31:0] request_data;
    wire        acknowledge_toggle;
    wire        acknowledge_error;
    wire [31:0] acknowledge_data;
    wire        bus_reset_request;
    wire        bus_reset_answer;
    wire        bridge_following;

    sigchk_ahb u_ahb (
        .hclk               (bus_clk),
        .rst_port_n         (rst_bus_port_n),
        .rst_n              (rst_bus_n),
        .scan_mode          (scan_mode),
        .lock               (lock_bus),
        .rst_chk_sync_n     (rst_chk_bus_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .pll_enable         (pll_enable),
        .pll_ndiv           (pll_ndiv),
        .pll_mdiv           (pll_mdiv),
        .lock_lost          (lock_lost_bus),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_error  (acknowledge_error),
        .acknowledge_data   (acknowledge_data),
        .bus_reset_request  (bus_reset_request),
        .bus_reset_answer   (bus_reset_answer),
        .bridge_following   (bridge_following)
    );

    sigchk_regfile u_regfile (
        .clk                    (clk_chk),
        .run                    (bridge_run_chk),
        .bus_reset_request      (bus_reset_request),
        .bus_reset_answer       (bus_reset_answer),
        .following              (bridge_following),
        .request_toggle         (request_toggle),
        .request_address        (request_address),
        .request_write          (request_write),
        .request_data           (request_data),
        .acknowledge_toggle     (acknowledge_toggle),
        .acknowledge_error      (acknowledge_error),
        .acknowledge_data       (acknowledge_data),
        .camera_write           (camera_write),
        .write_register         (write_register),
        .write_data             (write_data),
        .config_event           (config_event),
        .enable                 (enable),
        .bayer                  (bayer),
        .commit                 (commit),
        .bank                   (bank),
        .frozen_limit           (frozen_limit),
        .gain                   (gain),
        .active_gain            (active_gain),
        .flags                  (flags),
        .mask                   (mask),
        .frames                 (frames),
        .pairs                  (pairs),
        .raw_signature          (raw_signature),
        .out_signature          (out_signature),
        .frozen_run             (frozen_run),
        .log_write_pointer      (log_write_pointer),
        .log_read_pointer       (log_read_pointer),
        .log_overflow           (log_overflow),
        .log_read_pointer_write (log_read_pointer_write),
        .log_overflow_clear     (log_overflow_clear),
        .fault_summary          ({fault_any, fault_cam}),
        .lut_request            (lut_access_request),
        .lut_write              (lut_access_write),
        .lut_address            (lut_access_address),
        .lut_data               (lut_access_data),
        .lut_grant              (lut_access_grant),
        .lut_read_valid         (lut_access_valid),
        .lut_read_data          (lut_access_read),
        .tol_request            (tol_access_request),
        .tol_write              (tol_access_write),
        .tol_address            (tol_access_address),
        .tol_data               (tol_access_data),
        .tol_grant              (tol_access_grant),
        .tol_read_valid         (tol_access_valid),
        .tol_read_data          (tol_data),
        .log_request            (log_access_request),
        .log_address            (log_access_address),
        .log_grant              (log_access_grant),
        .log_read_valid         (log_access_valid),
        .log_read_data          (log_data)
    );

endmodule
