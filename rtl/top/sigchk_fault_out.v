// Fault output flops

module sigchk_fault_out (
    input  wire        clk,
    input  wire        set_n,

    input  wire [23:0] flags,
    input  wire [23:0] mask,
    input  wire        lock_lost,

    output wire [3:0]  fault_cam,
    output wire        fault_any
);

    wire [23:0] enabled = flags & mask;
    wire [3:0]  camera_fault;

    assign camera_fault[0] = (|enabled[5:0]) | lock_lost;
    assign camera_fault[1] = (|enabled[11:6]) | lock_lost;
    assign camera_fault[2] = (|enabled[17:12]) | lock_lost;
    assign camera_fault[3] = (|enabled[23:18]) | lock_lost;

    // Hold the outputs inverted, so that the asynchronous clear while the PLL is out of lock or the
    // checker is in reset reads as a fault, also at power-up before any clock edge
    reg [3:0] camera_healthy;
    reg       all_healthy;

    always @(posedge clk or negedge set_n) begin
        if (!set_n) begin
            camera_healthy <= 4'h0;
            all_healthy <= 1'b0;
        end else begin
            camera_healthy <= ~camera_fault;
            all_healthy <= ~(|camera_fault);
        end
    end

    assign fault_cam = ~camera_healthy;
    assign fault_any = ~all_healthy;

endmodule
