// Clock multiplexers and reset synchronizers

module sigchk_clock_reset (
    input  wire pll_clk,
    input  wire pll_lock,
    input  wire clk_pix,
    input  wire hclk,
    input  wire clk_test,
    input  wire scan_mode,
    input  wire rst_chk_n,
    input  wire hresetn,

    output wire clk_chk,
    output wire pixel_clk,
    output wire bus_clk,

    output wire partition_rst_n,
    output wire rst_config_n,
    output wire rst_datapath_n,
    output wire bridge_run_chk,
    output wire fault_set_n,

    output wire rst_bus_port_n,
    output wire rst_bus_n,
    output wire rst_chk_bus_n,
    output wire lock_bus
);

    // Select the test clock in scan mode
    sigchk_clock_mux u_chk_mux (
        .functional_clk (pll_clk),
        .test_clk       (clk_test),
        .select_test    (scan_mode),
        .clk            (clk_chk)
    );

    sigchk_clock_mux u_pix_mux (
        .functional_clk (clk_pix),
        .test_clk       (clk_test),
        .select_test    (scan_mode),
        .clk            (pixel_clk)
    );

    sigchk_clock_mux u_bus_mux (
        .functional_clk (hclk),
        .test_clk       (clk_test),
        .select_test    (scan_mode),
        .clk            (bus_clk)
    );

    // Drop the datapath asynchronously when the PLL loses lock, except in scan mode
    wire locked = pll_lock | scan_mode;

    assign partition_rst_n = rst_chk_n & locked;

    sigchk_reset_sync u_config_reset (
        .clk        (clk_chk),
        .rst_n      (rst_chk_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_config_n)
    );

    sigchk_reset_sync u_datapath_reset (
        .clk        (clk_chk),
        .rst_n      (partition_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_datapath_n)
    );

    // Take rst_chk_n as data into the checker half of the bridge. Its decodes drive writes into
    // the tolerance and tone-curve memories, which rst_chk_n keeps, so it must enter reset on a
    // checker clock edge and never in the middle of a write. It therefore has no reset of its own.
    sigchk_sync u_bridge_chk_reset (
        .clk   (clk_chk),
        .rst_n (1'b1),
        .in    (rst_chk_n),
        .out   (bridge_run_chk)
    );

    // Set the fault outputs while the checker is unlocked or in reset, so that a checker that is
    // not checking never reads as healthy
    sigchk_reset_sync u_fault_set (
        .clk        (clk_chk),
        .rst_n      (partition_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (fault_set_n)
    );

    // Pass hresetn straight to the AHB transfer state, because the bus may start a transfer in the
    // first cycle after hresetn rises
    assign rst_bus_port_n = hresetn;

    sigchk_reset_sync u_bus_reset (
        .clk        (bus_clk),
        .rst_n      (hresetn),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_bus_n)
    );

    // Take rst_chk_n as data into the bus clock. The AHB transfer state, which only hresetn
    // resets, decides on it, so both its assertion and its release must arrive on a bus clock
    // edge.
    wire chk_running_bus;

    sigchk_sync u_chk_bus_reset (
        .clk   (bus_clk),
        .rst_n (hresetn),
        .in    (rst_chk_n),
        .out   (chk_running_bus)
    );

    // Bypass it in scan mode, as every reset synchronizer is
    assign rst_chk_bus_n = scan_mode ? rst_chk_n : chk_running_bus;

    sigchk_sync u_lock_bus (
        .clk   (bus_clk),
        .rst_n (rst_bus_n),
        .in    (pll_lock),
        .out   (lock_bus)
    );

endmodule
