// AHB-Lite subordinate and bus-side registers

module sigchk_ahb (
    input  wire        hclk,
    input  wire        rst_port_n,
    input  wire        rst_n,
    input  wire        scan_mode,

    // Checker state seen from the bus
    input  wire        lock,
    input  wire        rst_chk_sync_n,

    // AHB-Lite
    input  wire        ahb_hsel,
    input  wire [13:0] ahb_haddr,
    // Sequential and nonsequential transfers are served alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    // PLL control
    output wire        pll_enable,
    output reg  [5:0]  pll_ndiv,
    output reg  [2:0]  pll_mdiv,
    output reg         lock_lost,

    // Request half of the bridge
    output reg         request_toggle,
    output reg  [11:0] request_address,
    output reg         request_write,
    output reg  [31:0] request_data,
    input  wire        acknowledge_toggle,
    input  wire        acknowledge_error,
    input  wire [31:0] acknowledge_data,
    output reg         bus_reset_request,
    input  wire        bus_reset_answer,
    input  wire        bridge_following
);

    localparam S_IDLE = 3'd0;
    localparam S_LOCAL = 3'd1;
    localparam S_ERROR = 3'd2;
    localparam S_START = 3'd3;
    localparam S_HOLD = 3'd4;
    localparam S_WAIT = 3'd5;

    reg  [2:0]  state;
    reg  [11:0] address;
    reg         writing;
    reg         enable;
    reg         lock_previous;

    wire acknowledge;
    wire following;
    wire answered;

    sigchk_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .in    (acknowledge_toggle),
        .out   (acknowledge)
    );

    sigchk_sync u_following_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .in    (bridge_following),
        .out   (following)
    );

    sigchk_sync u_answer_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .in    (bus_reset_answer),
        .out   (answered)
    );

    // Send a request only once the previous one has been answered and the checker half has left
    // reset and answered the last bus reset. The checker half keeps its state through hresetn,
    // which also stops its clock, and takes up the bus half's cleared toggle only when it sees
    // the reset request.
    wire checker_down = ~lock | ~rst_chk_sync_n;
    wire bridge_ready = rst_n & rst_chk_sync_n;
    wire handshake_idle = (acknowledge == request_toggle);
    wire bridge_free = handshake_idle & ~bus_reset_request & ~following;

    wire accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire size_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
    wire local_space = (ahb_haddr[13:8] == 6'd0);

    // Bus-side registers
    wire        local_write = (state == S_LOCAL) & writing & rst_n;
    wire [5:0]  local_register = address[5:0];
    wire        lock_fell = lock_previous & ~lock & enable;

    reg  [31:0] local_read;

    always @(*) begin
        case (local_register)
            6'd0: local_read = 32'h5347_4331;
            6'd1: local_read = {13'd0, pll_mdiv, 2'd0, pll_ndiv, 7'd0, pll_enable};
            6'd2: local_read = {30'd0, lock_lost, lock};
            6'd3: local_read = {30'd0, ~rst_chk_sync_n, checker_down};
            default: local_read = 32'd0;
        endcase
    end

    assign pll_enable = enable & ~scan_mode;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            pll_ndiv <= 6'd26;
            pll_mdiv <= 3'd5;
            lock_lost <= 1'b0;
            lock_previous <= 1'b0;
        end else begin
            lock_previous <= lock;
            // Take the dividers only while the PLL was off before the write
            if (local_write & (local_register == 6'd1)) begin
                enable <= ahb_hwdata[0];
                if (~enable) begin
                    pll_ndiv <= ahb_hwdata[13:8];
                    pll_mdiv <= ahb_hwdata[18:16];
                end
            end
            if (lock_fell) begin
                lock_lost <= 1'b1;
            end else if (local_write & (local_register == 6'd2) & ahb_hwdata[1]) begin
                lock_lost <= 1'b0;
            end
        end
    end

    // Release the transfer state with hresetn itself, so that an address phase in the first cycle
    // after reset is taken. Such a transfer waits until the registers are out of reset.

    always @(posedge hclk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            state <= S_IDLE;
            address <= 12'd0;
            writing <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
        end else begin
            case (state)
                S_LOCAL: begin
                    if (rst_n) begin
                        state <= S_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= writing ? 32'd0 : local_read;
                    end
                end
                S_ERROR: begin
                    state <= S_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
                S_START, S_HOLD: begin
                    if (checker_down) begin
                        state <= S_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (bridge_free & bridge_ready) begin
                        state <= S_WAIT;
                    end else begin
                        state <= S_HOLD;
                    end
                end
                S_WAIT: begin
                    if (checker_down) begin
                        state <= S_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (handshake_idle) begin
                        // Take the read data whatever the answer, so that the checker half's
                        // error bit reaches only the transfer state and the response
                        ahb_hrdata <= writing ? 32'd0 : acknowledge_data;
                        if (acknowledge_error) begin
                            state <= S_ERROR;
                            ahb_hresp <= 1'b1;
                        end else begin
                            state <= S_IDLE;
                            ahb_hreadyout <= 1'b1;
                        end
                    end
                end
                // Return to idle from idle and from any unused state code
                default: begin
                    state <= S_IDLE;
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                end
            endcase
            // A new address phase is taken whenever the bus is ready
            if (accept) begin
                address <= ahb_haddr[13:2];
                writing <= ahb_hwrite;
                ahb_hreadyout <= 1'b0;
                if (~size_ok) begin
                    state <= S_ERROR;
                    ahb_hresp <= 1'b1;
                end else if (local_space) begin
                    state <= S_LOCAL;
                    ahb_hresp <= 1'b0;
                end else if (checker_down) begin
                    state <= S_ERROR;
                    ahb_hresp <= 1'b1;
                end else begin
                    state <= S_START;
                    ahb_hresp <= 1'b0;
                end
            end
        end
    end

    wire send = ((state == S_START) | (state == S_HOLD)) & ~checker_down & bridge_free & bridge_ready;

    // Request the checker half to follow after each bus reset, until it has answered
    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            bus_reset_request <= 1'b1;
        end else begin
            if (send) begin
                request_toggle <= ~request_toggle;
            end
            // Take the answer only with the PLL locked, since the checker half's state is not
            // known before its clock has run
            if (answered & lock) begin
                bus_reset_request <= 1'b0;
            end
        end
    end

    // Hold the request words without a reset. The checker half may take them in the same cycle
    // as the bus reset falls, and a cleared word would then be half old and half zero.
    always @(posedge hclk) begin
        if (send) begin
            request_address <= address;
            request_write <= writing;
            request_data <= ahb_hwdata;
        end
    end

endmodule
