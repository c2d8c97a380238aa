// Sticky fault flags of one camera

module sigchk_fault_flags (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [5:0] set,
    input  wire       clear,
    input  wire [5:0] clear_mask,

    output reg  [5:0] flags
);

    // Let an event of the same cycle win over the clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 6'd0;
        end else begin
            flags <= (flags & ~(clear ? clear_mask : 6'd0)) | set;
        end
    end

endmodule
