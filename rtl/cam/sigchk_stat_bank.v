// Statistics bank

module sigchk_stat_bank #(
    parameter BINS = 16,
    parameter SAMPLE_BITS = 12,
    parameter CONTRIBUTIONS = 1,
    parameter SQUARE_IN = 36,
    parameter SUM_BITS = 18,
    parameter SQUARE_BITS = 30
) (
    input  wire                                    clk,
    input  wire                                    rst_n,
    input  wire                                    scan_en,
    input  wire                                    count,
    input  wire                                    first,
    input  wire [3*CONTRIBUTIONS-1:0]              enable,
    input  wire [3*CONTRIBUTIONS*SAMPLE_BITS-1:0]  value,
    input  wire [3*CONTRIBUTIONS*SQUARE_IN-1:0]    square,
    output wire [3*BINS*8-1:0]                     counts,
    output wire [3*SUM_BITS-1:0]                   sums,
    output wire [3*SQUARE_BITS-1:0]                square_sums
);

    localparam BIN_BITS = (BINS == 8) ? 3 : (BINS == 16) ? 4 : 5;
    localparam HALF = SAMPLE_BITS / 2;

    // Clock the bank only while its segment counts
    wire bank_clk;

    sigchk_clock_gate u_gate (
        .clk         (clk),
        .enable      (count),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    genvar color;
    genvar bin;
    generate
        for (color = 0; color < 3; color = color + 1) begin : g_color
            wire [BIN_BITS-1:0]    bin0;
            wire [SAMPLE_BITS-1:0] value0;
            wire [SQUARE_IN-1:0]   square0;
            wire                   enable0;
            wire [SUM_BITS-1:0]    sum_add;
            wire [SQUARE_BITS-1:0] square_add;
            reg  [SUM_BITS-1:0]    sum;
            reg  [SQUARE_BITS-1:0] square_sum;

            assign enable0 = enable[color*CONTRIBUTIONS];
            assign value0 = value[color*CONTRIBUTIONS*SAMPLE_BITS +: SAMPLE_BITS];
            assign square0 = square[color*CONTRIBUTIONS*SQUARE_IN +: SQUARE_IN];
            assign bin0 = value0[SAMPLE_BITS-1 -: BIN_BITS];

            if (CONTRIBUTIONS == 2) begin : g_two
                wire [BIN_BITS-1:0]    bin1;
                wire [SAMPLE_BITS-1:0] value1;
                wire [SQUARE_IN-1:0]   square1;
                wire                   enable1;

                assign enable1 = enable[color*CONTRIBUTIONS+1];
                assign value1 = value[(color*CONTRIBUTIONS+1)*SAMPLE_BITS +: SAMPLE_BITS];
                assign square1 = square[(color*CONTRIBUTIONS+1)*SQUARE_IN +: SQUARE_IN];
                assign bin1 = value1[SAMPLE_BITS-1 -: BIN_BITS];

                // Every output pixel has all three colors
                assign sum_add = {{SUM_BITS-SAMPLE_BITS{1'b0}}, value0} + {{SUM_BITS-SAMPLE_BITS{1'b0}}, value1};
                assign square_add = {{SQUARE_BITS-SQUARE_IN{1'b0}}, square0} + {{SQUARE_BITS-SQUARE_IN{1'b0}}, square1};

                for (bin = 0; bin < BINS; bin = bin + 1) begin : g_bin
                    wire       match0;
                    wire       match1;
                    reg  [7:0] counter;

                    assign match0 = enable0 & (bin0 == bin);
                    assign match1 = enable1 & (bin1 == bin);

                    always @(posedge bank_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            counter <= 8'd0;
                        end else begin
                            counter <= (first ? 8'd0 : counter) + {6'd0, match0 & match1, match0 ^ match1};
                        end
                    end

                    assign counts[(color*BINS+bin)*8 +: 8] = counter;
                end
            end else begin : g_one
                wire [SAMPLE_BITS-1:0] high_square;
                wire [SAMPLE_BITS-1:0] mixed_product;
                wire [SAMPLE_BITS-1:0] low_square;

                // An absent raw color arrives as zero; finish its square from the partial products
                assign high_square = square0[3*SAMPLE_BITS-1 -: SAMPLE_BITS];
                assign mixed_product = square0[2*SAMPLE_BITS-1 -: SAMPLE_BITS];
                assign low_square = square0[SAMPLE_BITS-1:0];
                assign sum_add = {{SUM_BITS-SAMPLE_BITS{1'b0}}, value0};
                assign square_add = {{SQUARE_BITS-2*HALF-SAMPLE_BITS{1'b0}}, high_square, {2*HALF{1'b0}}}
                                  + {{SQUARE_BITS-HALF-1-SAMPLE_BITS{1'b0}}, mixed_product, {HALF+1{1'b0}}}
                                  + {{SQUARE_BITS-SAMPLE_BITS{1'b0}}, low_square};

                for (bin = 0; bin < BINS; bin = bin + 1) begin : g_bin
                    wire       match0;
                    reg  [7:0] counter;

                    assign match0 = enable0 & (bin0 == bin);

                    always @(posedge bank_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            counter <= 8'd0;
                        end else begin
                            counter <= (first ? 8'd0 : counter) + {7'd0, match0};
                        end
                    end

                    assign counts[(color*BINS+bin)*8 +: 8] = counter;
                end
            end

            // Accumulate sum and sum of squares
            always @(posedge bank_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum <= {SUM_BITS{1'b0}};
                    square_sum <= {SQUARE_BITS{1'b0}};
                end else begin
                    sum <= (first ? {SUM_BITS{1'b0}} : sum) + sum_add;
                    square_sum <= (first ? {SQUARE_BITS{1'b0}} : square_sum) + square_add;
                end
            end

            assign sums[color*SUM_BITS +: SUM_BITS] = sum;
            assign square_sums[color*SQUARE_BITS +: SQUARE_BITS] = square_sum;
        end
    endgenerate

endmodule
