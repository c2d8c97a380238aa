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
    input  wire        word_take
);

    reg [63:0] entry0;
    reg [63:0] entry1;
    reg        write_pointer;
    reg        read_pointer;
    reg [1:0]  count;

    wire push = rec_valid & rec_ready;
    wire pop = word_take & (count != 2'd0);

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    wire entry0_clk;
    wire entry1_clk;

    // Gate the entry clocks, so the link data reaches the entry flops with no logic ahead
    sigchk_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    sigchk_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= rec_data;
    end

    always @(posedge entry1_clk) begin
        entry1 <= rec_data;
    end

    // Keep ready high only while a word sent in this cycle still fits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            rec_ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            count <= count_next;
            rec_ready <= (count_next != 2'd2);
        end
    end

    assign word_valid = (count != 2'd0);
    assign word_data = read_pointer ? entry1 : entry0;

endmodule
