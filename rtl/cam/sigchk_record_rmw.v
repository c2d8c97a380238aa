// Record read-modify-write

module sigchk_record_rmw #(
    parameter BINS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        close_valid,
    input  wire        close_bank,
    input  wire [3:0]  close_tile,
    input  wire [3:0]  close_next_tile,
    input  wire        close_first_line,
    input  wire        close_last_line,
    input  wire [2:0]  close_seq,
    input  wire        close_upper,
    output wire [4:0]  drain_index,
    output wire        drain_bank,
    input  wire [63:0] drain_word,
    output wire        mem_request,
    output wire        mem_write,
    output wire [8:0]  mem_address,
    output wire [63:0] mem_write_data,
    output wire        mem_select,
    input  wire [63:0] read_data,
    output wire        preload_valid,
    output wire        preload_bank,
    output wire [31:0] preload_crc,
    output reg         final_valid,
    output reg  [2:0]  final_seq,
    output reg  [3:0]  final_tile,
    output reg         clobber_valid,
    output reg  [2:0]  clobber_seq,
    output reg  [3:0]  clobber_tile,
    output reg         clobber_upper
);

    localparam [31:0] WORDS = BINS / 4;
    localparam [31:0] RECORD_WORDS = 3 * WORDS + 4;
    localparam [8:0]  RECORD = RECORD_WORDS[8:0];
    localparam [4:0]  SUM_WORD = 3 * WORDS[4:0];
    localparam [4:0]  CRC_WORD = RECORD_WORDS[4:0] - 5'd1;
    localparam [6:0]  READ_END = 2 * RECORD_WORDS[6:0];
    localparam [6:0]  LAST_WRITE = READ_END + 7'd1;
    localparam [6:0]  PREFETCH = READ_END + 7'd2;
    localparam [6:0]  DONE = READ_END + 7'd5;

    // Latch the closed segment
    reg       running;
    reg [6:0] step;
    reg       bank;
    reg       first_line;
    reg       last_line;
    reg [2:0] seq;
    reg [3:0] tile;
    reg [8:0] base;
    reg [8:0] prefetch_address;
    reg [4:0] word;

    wire [8:0] half_base;
    wire       done;

    assign half_base = close_upper ? 9'd256 : 9'd0;
    assign done = running & (step == DONE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 7'd0;
            bank <= 1'b0;
            first_line <= 1'b0;
            last_line <= 1'b0;
            seq <= 3'd0;
            tile <= 4'd0;
            base <= 9'd0;
            prefetch_address <= 9'd0;
            word <= 5'd0;
        end else begin
            if (close_valid) begin
                running <= 1'b1;
                step <= 7'd0;
                bank <= close_bank;
                first_line <= close_first_line;
                last_line <= close_last_line;
                seq <= close_seq;
                tile <= close_tile;
                base <= half_base + close_tile * RECORD;
                prefetch_address <= half_base + close_next_tile * RECORD + {4'd0, CRC_WORD};
            end else if (running) begin
                step <= step + 7'd1;
                if (done) begin
                    running <= 1'b0;
                end
            end

            // Step the drained word after each even step
            if (close_valid) begin
                word <= 5'd0;
            end else if (running & step[0] & (step >= 7'd3) & (step < LAST_WRITE)) begin
                word <= word + 5'd1;
            end
        end
    end

    // Schedule reads on even steps and writes on odd steps
    wire       read_step;
    wire       write_step;
    wire       prefetch_step;
    wire [4:0] read_word;

    assign read_step = running & ~first_line & ~step[0] & (step < READ_END);
    assign write_step = running & step[0] & (step >= 7'd3) & (step <= LAST_WRITE);
    assign prefetch_step = running & (step == PREFETCH);
    assign read_word = step[5:1];

    assign mem_request = read_step | write_step | prefetch_step;
    assign mem_write = write_step;
    assign mem_address = prefetch_step ? prefetch_address
                       : write_step ? base + {4'd0, word}
                       : base + {4'd0, read_word};
    assign mem_select = seq[0];
    assign drain_index = word;
    assign drain_bank = bank;

    // Add the bank into the record, lane by lane
    wire        kind_histogram;
    wire        kind_sum;
    wire        kind_crc;
    wire [63:0] old_word;
    wire [16:0] sum0;
    wire [10:0] sum1_low;
    wire [10:0] sum1_high;
    wire [6:0]  sum2_low;
    wire [6:0]  sum2_high;
    wire [16:0] sum3_low;
    wire [16:0] sum3_high;
    wire [15:0] sum4_low;
    wire [15:0] sum4_high;
    wire        carry16;
    wire        carry26;
    wire        carry32;
    wire        carry48;
    wire [9:0]  field1;
    wire [5:0]  field2;
    wire [15:0] field3;
    wire [15:0] field4;

    assign kind_histogram = (word < SUM_WORD);
    assign kind_crc = (word == CRC_WORD);
    assign kind_sum = ~kind_histogram & ~kind_crc;
    assign old_word = first_line ? 64'd0
                    : kind_crc ? {48'd0, read_data[15:0]}
                    : read_data;

    // Select each lane's carry late so that no carry ripples across lanes
    assign sum0 = {1'b0, old_word[15:0]} + {1'b0, drain_word[15:0]};
    assign sum1_low = {1'b0, old_word[25:16]} + {1'b0, drain_word[25:16]};
    assign sum1_high = {1'b0, old_word[25:16]} + {1'b0, drain_word[25:16]} + 11'd1;
    assign sum2_low = {1'b0, old_word[31:26]} + {1'b0, drain_word[31:26]};
    assign sum2_high = {1'b0, old_word[31:26]} + {1'b0, drain_word[31:26]} + 7'd1;
    assign sum3_low = {1'b0, old_word[47:32]} + {1'b0, drain_word[47:32]};
    assign sum3_high = {1'b0, old_word[47:32]} + {1'b0, drain_word[47:32]} + 17'd1;
    assign sum4_low = old_word[63:48] + drain_word[63:48];
    assign sum4_high = old_word[63:48] + drain_word[63:48] + 16'd1;

    assign carry16 = sum0[16] & kind_sum;
    assign field1 = carry16 ? sum1_high[9:0] : sum1_low[9:0];
    assign carry26 = (carry16 ? sum1_high[10] : sum1_low[10]) & kind_histogram;
    assign field2 = carry26 ? sum2_high[5:0] : sum2_low[5:0];
    assign carry32 = (carry26 ? sum2_high[6] : sum2_low[6]) & kind_sum;
    assign field3 = carry32 ? sum3_high[15:0] : sum3_low[15:0];
    assign carry48 = (carry32 ? sum3_high[16] : sum3_low[16]) & kind_sum;
    assign field4 = carry48 ? sum4_high : sum4_low;

    assign mem_write_data = {field4, field3, field2, field1, sum0[15:0]};

    // Preload the bank's CRC for its next segment
    assign preload_valid = done;
    assign preload_bank = bank;
    assign preload_crc = read_data[63:32];

    // Report record events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid <= 1'b0;
            final_seq <= 3'd0;
            final_tile <= 4'd0;
            clobber_valid <= 1'b0;
            clobber_seq <= 3'd0;
            clobber_tile <= 4'd0;
            clobber_upper <= 1'b0;
        end else begin
            final_valid <= done & last_line;
            final_seq <= seq;
            final_tile <= tile;
            clobber_valid <= close_valid & close_first_line;
            clobber_seq <= close_seq;
            clobber_tile <= close_tile;
            clobber_upper <= half_base[8];
        end
    end

endmodule
