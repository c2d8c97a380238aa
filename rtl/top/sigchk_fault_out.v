// Fault output flops

module sigchk_fault_out (
    input  wire        clk,
    input  wire        set_n,

    input  wire [23:0] flags,
    input  wire [23:0] mask,
    input  wire        lock_lost,

    output reg  [3:0]  fault_cam,
    output reg         fault_any
);

    wire [23:0] enabled = flags & mask;
    wire [3:0]  camera_fault;

    assign camera_fault[0] = (|enabled[5:0]) | lock_lost;
    assign camera_fault[1] = (|enabled[11:6]) | lock_lost;
    assign camera_fault[2] = (|enabled[17:12]) | lock_lost;
    assign camera_fault[3] = (|enabled[23:18]) | lock_lost;

    // Set asynchronously while the PLL is out of lock, so the outputs hold with clk_chk stopped
    always @(posedge clk or negedge set_n) begin
        if (!set_n) begin
            fault_cam <= 4'hF;
            fault_any <= 1'b1;
        end else begin
            fault_cam <= camera_fault;
            fault_any <= |camera_fault;
        end
    end

endmodule
