// Statistics engine

module sigchk_stats #(
    parameter OUTPUT = 0,
    parameter BINS = 16,
    parameter DATA_BITS = 24
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 beat_valid,
    input  wire [DATA_BITS-1:0] beat_data,
    input  wire                 beat_bank,
    input  wire                 beat_first,
    input  wire                 beat_crc_ff,
    input  wire                 beat_same_tile,
    input  wire                 beat_line_odd,
    input  wire [1:0]           beat_bayer,
    input  wire [4:0]           drain_index,
    input  wire                 drain_bank,
    output reg  [63:0]          drain_word,
    input  wire                 preload_valid,
    input  wire                 preload_bank,
    input  wire [31:0]          preload_crc
);

    localparam SAMPLE_BITS = (OUTPUT != 0) ? 10 : 12;
    localparam SQUARE_IN = (OUTPUT != 0) ? 2 * SAMPLE_BITS : 3 * SAMPLE_BITS;
    localparam HALF = SAMPLE_BITS / 2;
    localparam SAMPLES = (OUTPUT != 0) ? 6 : 2;
    localparam CONTRIBUTIONS = (OUTPUT != 0) ? 2 : 1;
    localparam SUM_BITS = (OUTPUT != 0) ? 17 : 18;
    localparam SQUARE_BITS = (OUTPUT != 0) ? 27 : 30;
    localparam WORDS = BINS / 4;
    localparam RECORD = 3 * WORDS + 4;
    localparam INDEX_BITS = (RECORD > 16) ? 5 : 4;
    localparam SLOTS = 1 << INDEX_BITS;
    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    // Fold one beat into the CRC, first data bit first
    function [31:0] crc_step;
        input [31:0]          state;
        input [DATA_BITS-1:0] data;
        integer               index;
        reg   [31:0]          value;
        reg                   feedback;
        begin
            value = state;
            for (index = DATA_BITS - 1; index >= 0; index = index - 1) begin
                feedback = value[31] ^ data[index];
                value = {value[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
            end
            crc_step = value;
        end
    endfunction

    // Find the state bits that reach one CRC bit
    function [31:0] state_mask;
        input [4:0]   target;
        integer       source;
        reg   [31:0]  unit;
        reg   [31:0]  image;
        begin
            for (source = 0; source < 32; source = source + 1) begin
                unit = 32'd1 << source;
                image = crc_step(unit, {DATA_BITS{1'b0}});
                state_mask[source] = image[target];
            end
        end
    endfunction

    // Find the data bits that reach one CRC bit
    function [DATA_BITS-1:0] data_mask;
        input [4:0]         target;
        integer             source;
        reg [DATA_BITS-1:0] unit;
        reg [31:0]          image;
        begin
            for (source = 0; source < DATA_BITS; source = source + 1) begin
                unit = {{DATA_BITS-1{1'b0}}, 1'b1} << source;
                image = crc_step(32'd0, unit);
                data_mask[source] = image[target];
            end
        end
    endfunction

    // Split the CRC into its data and state terms, one stage apart
    wire [31:0] data_term;
    wire [31:0] state_term;
    wire [31:0] crc_start;

    genvar crc_bit;
    generate
        for (crc_bit = 0; crc_bit < 32; crc_bit = crc_bit + 1) begin : g_crc_bit
            localparam [31:0]          STATE_MASK = state_mask(crc_bit);
            localparam [DATA_BITS-1:0] DATA_MASK = data_mask(crc_bit);

            assign data_term[crc_bit] = ^(beat_data & DATA_MASK);
            assign state_term[crc_bit] = ^(crc_start & STATE_MASK);
        end
    endgenerate

    // Split the beat into samples and start their squares
    wire [SAMPLES*SAMPLE_BITS-1:0] sample;
    wire [SAMPLES*SQUARE_IN-1:0]   sample_square;

    genvar index;
    generate
        for (index = 0; index < SAMPLES; index = index + 1) begin : g_sample
            wire [SAMPLE_BITS-1:0] value;

            if (OUTPUT != 0) begin : g_output
                // Sample of color index / 2 in pixel index % 2
                assign value = beat_data[DATA_BITS - 1 - 30 * (index % 2) - 10 * (index / 2) -: SAMPLE_BITS];
                assign sample_square[index*SQUARE_IN +: SQUARE_IN] = value * value;
            end else begin : g_raw
                wire [HALF-1:0]        high;
                wire [HALF-1:0]        low;
                wire [SAMPLE_BITS-1:0] high_square;
                wire [SAMPLE_BITS-1:0] mixed_product;
                wire [SAMPLE_BITS-1:0] low_square;

                // Keep the three partial products and add them in the next stage
                assign value = beat_data[DATA_BITS - 1 - 12 * index -: SAMPLE_BITS];
                assign high = value[SAMPLE_BITS-1:HALF];
                assign low = value[HALF-1:0];
                assign high_square = high * high;
                assign mixed_product = high * low;
                assign low_square = low * low;
                assign sample_square[index*SQUARE_IN +: SQUARE_IN] = {high_square, mixed_product, low_square};
            end
            assign sample[index*SAMPLE_BITS +: SAMPLE_BITS] = value;
        end
    endgenerate

    // Route the samples to the colors
    wire [3*CONTRIBUTIONS*SAMPLE_BITS-1:0] route_value;
    wire [3*CONTRIBUTIONS*SQUARE_IN-1:0]   route_square;
    wire [3*CONTRIBUTIONS-1:0]             color_enable;
    reg  [3*CONTRIBUTIONS*SAMPLE_BITS-1:0] color_value;
    reg  [3*CONTRIBUTIONS*SQUARE_IN-1:0]   color_square;

    genvar color;
    generate
        if (OUTPUT != 0) begin : g_output_route
            // Output samples already come color by color, and every pixel has all three
            assign route_value = sample;
            assign route_square = sample_square;
            assign color_enable = {3*CONTRIBUTIONS{1'b1}};
        end else begin : g_bayer
            wire [1:0] phase0;
            wire [1:0] phase1;
            wire [2:0] pixel0_color;
            wire [2:0] pixel1_color;
            reg  [2:0] enable;

            assign phase0 = {beat_line_odd, 1'b0};
            assign phase1 = {beat_line_odd, 1'b1};
            assign pixel0_color[0] = (phase0 == beat_bayer);
            assign pixel0_color[2] = (phase0 == ~beat_bayer);
            assign pixel0_color[1] = ~pixel0_color[0] & ~pixel0_color[2];
            assign pixel1_color[0] = (phase1 == beat_bayer);
            assign pixel1_color[2] = (phase1 == ~beat_bayer);
            assign pixel1_color[1] = ~pixel1_color[0] & ~pixel1_color[2];

            // Adjacent Bayer pixels never share a color, and an absent color adds zero
            for (color = 0; color < 3; color = color + 1) begin : g_color
                assign route_value[color*SAMPLE_BITS +: SAMPLE_BITS] =
                    pixel0_color[color] ? sample[0 +: SAMPLE_BITS]
                    : pixel1_color[color] ? sample[SAMPLE_BITS +: SAMPLE_BITS]
                    : {SAMPLE_BITS{1'b0}};
                assign route_square[color*SQUARE_IN +: SQUARE_IN] =
                    pixel0_color[color] ? sample_square[0 +: SQUARE_IN]
                    : pixel1_color[color] ? sample_square[SQUARE_IN +: SQUARE_IN]
                    : {SQUARE_IN{1'b0}};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 3'd0;
                end else begin
                    enable <= pixel0_color | pixel1_color;
                end
            end

            assign color_enable = enable;
        end
    endgenerate

    // Register the first stage
    reg        stage_valid;
    reg        stage_bank;
    reg        stage_first;
    reg        stage_crc_ff;
    reg        stage_same_tile;
    reg [31:0] stage_data_term;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_bank <= 1'b0;
            stage_first <= 1'b0;
            stage_crc_ff <= 1'b0;
            stage_same_tile <= 1'b0;
            stage_data_term <= 32'd0;
            color_value <= {3*CONTRIBUTIONS*SAMPLE_BITS{1'b0}};
            color_square <= {3*CONTRIBUTIONS*SQUARE_IN{1'b0}};
        end else begin
            stage_valid <= beat_valid;
            stage_bank <= beat_bank;
            stage_first <= beat_first;
            stage_crc_ff <= beat_crc_ff;
            stage_same_tile <= beat_same_tile;
            stage_data_term <= data_term;
            color_value <= route_value;
            color_square <= route_square;
        end
    end

    // Count into the two banks
    wire [3*BINS*8-1:0]      counts0;
    wire [3*BINS*8-1:0]      counts1;
    wire [3*SUM_BITS-1:0]    sums0;
    wire [3*SUM_BITS-1:0]    sums1;
    wire [3*SQUARE_BITS-1:0] square_sums0;
    wire [3*SQUARE_BITS-1:0] square_sums1;

    sigchk_stat_bank #(
        .BINS          (BINS),
        .SAMPLE_BITS   (SAMPLE_BITS),
        .CONTRIBUTIONS (CONTRIBUTIONS),
        .SQUARE_IN     (SQUARE_IN),
        .SUM_BITS      (SUM_BITS),
        .SQUARE_BITS   (SQUARE_BITS)
    ) u_bank0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .count       (stage_valid & ~stage_bank),
        .first       (stage_first),
        .enable      (color_enable),
        .value       (color_value),
        .square      (color_square),
        .counts      (counts0),
        .sums        (sums0),
        .square_sums (square_sums0)
    );

    sigchk_stat_bank #(
        .BINS          (BINS),
        .SAMPLE_BITS   (SAMPLE_BITS),
        .CONTRIBUTIONS (CONTRIBUTIONS),
        .SQUARE_IN     (SQUARE_IN),
        .SUM_BITS      (SUM_BITS),
        .SQUARE_BITS   (SQUARE_BITS)
    ) u_bank1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .count       (stage_valid & stage_bank),
        .first       (stage_first),
        .enable      (color_enable),
        .value       (color_value),
        .square      (color_square),
        .counts      (counts1),
        .sums        (sums1),
        .square_sums (square_sums1)
    );

    // Run the tile CRC of each bank
    reg  [31:0] crc0;
    reg  [31:0] crc1;
    wire [31:0] crc_current;
    wire [31:0] crc_other;
    wire [31:0] crc_next;
    wire        crc0_beat;
    wire        crc1_beat;
    wire        crc0_clk;
    wire        crc1_clk;

    assign crc_current = stage_bank ? crc1 : crc0;
    assign crc_other = stage_bank ? crc0 : crc1;

    // Start a tile's first line from all ones, and a one-tile row from the closing bank
    assign crc_start = ~stage_first ? crc_current
                     : stage_crc_ff ? 32'hFFFFFFFF
                     : stage_same_tile ? crc_other
                     : crc_current;
    assign crc_next = state_term ^ stage_data_term;
    assign crc0_beat = stage_valid & ~stage_bank;
    assign crc1_beat = stage_valid & stage_bank;

    sigchk_clock_gate u_crc0_gate (
        .clk         (clk),
        .enable      (crc0_beat | (preload_valid & ~preload_bank)),
        .test_enable (scan_en),
        .gated_clk   (crc0_clk)
    );

    sigchk_clock_gate u_crc1_gate (
        .clk         (clk),
        .enable      (crc1_beat | (preload_valid & preload_bank)),
        .test_enable (scan_en),
        .gated_clk   (crc1_clk)
    );

    always @(posedge crc0_clk or negedge rst_n) begin
        if (!rst_n) begin
            crc0 <= 32'd0;
        end else begin
            crc0 <= crc0_beat ? crc_next : preload_crc;
        end
    end

    always @(posedge crc1_clk or negedge rst_n) begin
        if (!rst_n) begin
            crc1 <= 32'd0;
        end else begin
            crc1 <= crc1_beat ? crc_next : preload_crc;
        end
    end

    // Lay out each bank as record words
    wire [64*SLOTS-1:0] words0;
    wire [64*SLOTS-1:0] words1;

    genvar word;
    generate
        for (word = 0; word < 3 * WORDS; word = word + 1) begin : g_histogram_word
            genvar lane;
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                assign words0[word*64 + lane*16 +: 16] = {8'd0, counts0[(word*4+lane)*8 +: 8]};
                assign words1[word*64 + lane*16 +: 16] = {8'd0, counts1[(word*4+lane)*8 +: 8]};
            end
        end
        for (color = 0; color < 3; color = color + 1) begin : g_sum_word
            assign words0[(3*WORDS+color)*64 +: 64] = {
                {38-SQUARE_BITS{1'b0}}, square_sums0[color*SQUARE_BITS +: SQUARE_BITS],
                {26-SUM_BITS{1'b0}}, sums0[color*SUM_BITS +: SUM_BITS]};
            assign words1[(3*WORDS+color)*64 +: 64] = {
                {38-SQUARE_BITS{1'b0}}, square_sums1[color*SQUARE_BITS +: SQUARE_BITS],
                {26-SUM_BITS{1'b0}}, sums1[color*SUM_BITS +: SUM_BITS]};
        end
    endgenerate

    // A segment always holds 128 pixels
    assign words0[(RECORD-1)*64 +: 64] = {crc0, 16'd0, 16'd128};
    assign words1[(RECORD-1)*64 +: 64] = {crc1, 16'd0, 16'd128};

    // Fill the index range beyond the record with zeros
    generate
        if (SLOTS > RECORD) begin : g_pad
            assign words0[64*SLOTS-1:64*RECORD] = {64*(SLOTS-RECORD){1'b0}};
            assign words1[64*SLOTS-1:64*RECORD] = {64*(SLOTS-RECORD){1'b0}};
        end
    endgenerate

    // Drain one word per cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_word <= 64'd0;
        end else if (drain_bank) begin
            drain_word <= words1[drain_index[INDEX_BITS-1:0]*64 +: 64];
        end else begin
            drain_word <= words0[drain_index[INDEX_BITS-1:0]*64 +: 64];
        end
    end

endmodule
