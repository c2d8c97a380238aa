// Tolerance memory arbiter

module sigchk_tol_arbiter (
    input  wire        clk,
    input  wire        rst_n,

    // Predictor lookups, one slot each in turn
    input  wire [3:0]  lookup_request,
    input  wire [3:0]  lookup_soon,
    input  wire [31:0] lookup_address,
    output wire [3:0]  lookup_grant,
    output reg  [3:0]  lookup_valid,

    // Register access in the slots that no lookup takes
    input  wire        access_request,
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [31:0] access_data,
    output wire        access_grant,
    output reg         access_read_valid,

    // Memory pins
    output wire        mem_enable,
    output wire        mem_write,
    output wire [7:0]  mem_address,
    output wire [31:0] mem_write_data,
    input  wire [31:0] mem_read_data,
    output reg  [31:0] read_data
);

    reg  [1:0] slot;
    reg  [3:0] grant_delay;
    reg        access_delay;

    wire [3:0] slot_select = 4'b0001 << slot;
    wire       lookup_here = |(lookup_request & slot_select);
    reg  [7:0] slot_address;

    always @(*) begin
        case (slot)
            2'd0: slot_address = lookup_address[7:0];
            2'd1: slot_address = lookup_address[15:8];
            2'd2: slot_address = lookup_address[23:16];
            default: slot_address = lookup_address[31:24];
        endcase
    end

    // Grant a register access for the next slot, from a flop without a reset, if that slot's
    // predictor cannot be requesting then. The slot and the requests are cleared at once by
    // rst_chk_n or a loss of lock, so a grant taken from them could turn the pins from a lookup's
    // read to a write inside the cycle.
    reg        access_go;

    wire [1:0] slot_next = slot + 2'd1;
    wire       lookup_next = |(lookup_soon & (4'b0001 << slot_next));

    always @(posedge clk) begin
        access_go <= access_request & ~access_go & ~lookup_next;
    end

    assign lookup_grant = lookup_request & slot_select;
    assign access_grant = access_go;
    assign mem_enable = lookup_here | access_go;
    assign mem_write = access_go & access_write;
    assign mem_address = access_go ? access_address : slot_address;
    assign mem_write_data = access_data;

    // Capture every read at the macro pins
    always @(posedge clk) begin
        read_data <= mem_read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 2'd0;
            grant_delay <= 4'd0;
            lookup_valid <= 4'd0;
            access_delay <= 1'b0;
            access_read_valid <= 1'b0;
        end else begin
            slot <= slot + 2'd1;
            grant_delay <= lookup_grant;
            lookup_valid <= grant_delay;
            access_delay <= access_grant & ~access_write;
            access_read_valid <= access_delay;
        end
    end

endmodule
