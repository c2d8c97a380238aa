// PLL behavioral model, for simulation only

`timescale 1ns/1ps

module pll130 (
    input  wire       REF,
    output wire       CLK,
    input  wire       EN,
    input  wire [5:0] NDIV,
    input  wire [2:0] MDIV,
    output wire       LOCK
);

    // Reference cycles from enable to lock
    localparam integer LOCK_CYCLES = 64;

    reg      clock_out = 1'b0;
    reg      lock_out;
    reg      running = 1'b0;
    realtime last_edge = 0.0;
    realtime ref_period = 0.0;
    integer  ref_count = 0;

    assign CLK = clock_out;
    assign LOCK = lock_out;

    // Start unlocked with a falling edge at time zero, so that logic set asynchronously by LOCK sees it
    initial begin
        lock_out = 1'b1;
        #0;
        lock_out = 1'b0;
    end

    // Measure the reference period on its rising edges and count towards lock
    always @(posedge REF) begin
        if (EN) begin
            if (ref_count > 0) begin
                ref_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (ref_count < LOCK_CYCLES) begin
                ref_count = ref_count + 1;
            end
            if ((ref_count >= 2) && (NDIV != 6'd0) && (MDIV != 3'd0)) begin
                running = 1'b1;
            end
            if ((ref_count >= LOCK_CYCLES) && running) begin
                lock_out = 1'b1;
            end
        end
    end

    // Stop at once when the enable falls
    always @(negedge EN) begin
        running = 1'b0;
        lock_out = 1'b0;
        clock_out = 1'b0;
        ref_count = 0;
        ref_period = 0.0;
    end

    // Generate CLK at REF * NDIV / MDIV; stop when REF has been quiet for more than two periods
    always begin
        if (running) begin
            #((ref_period * MDIV) / (2.0 * NDIV));
            if (!EN || (($realtime - last_edge) > (2.0 * ref_period))) begin
                running = 1'b0;
                lock_out = 1'b0;
                clock_out = 1'b0;
                ref_count = 0;
                ref_period = 0.0;
            end else begin
                clock_out = ~clock_out;
            end
        end else begin
            @(posedge REF or posedge EN);
            #0.001;
        end
    end

endmodule
