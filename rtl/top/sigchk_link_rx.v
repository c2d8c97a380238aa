// Record link receiver

module sigchk_link_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        rec_valid,
    // The predictor counts the words of a pair, so rec_last is not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        rec_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0] rec_data,
    output reg         rec_ready,

    output wire        word_valid,
    output wire [63:0] word_data,
    input  wire        word_take,
    input  wire        take_next
);

    reg [63:0] entry;
    reg        full;

    wire push = rec_valid & rec_ready;
    wire pop = word_take & full;
    wire full_next = push | (full & ~pop);

    // Gate the entry clock, so the link data reaches the entry flops with no logic ahead
    wire entry_clk;

    sigchk_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry <= rec_data;
    end

    // Keep ready high while the entry will be free, or while the predictor has promised to take
    // the word that the entry holds in the next cycle, so one entry keeps the link at full rate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 1'b0;
            rec_ready <= 1'b0;
        end else begin
            full <= full_next;
            rec_ready <= ~full_next | take_next;
        end
    end

    assign word_valid = full;
    assign word_data = entry;

endmodule
