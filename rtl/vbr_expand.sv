// ============================================================================
// vbr_expand.sv  Word assembly and pixel maps
// ============================================================================

module vbr_expand (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic         bist_active,

    // pairs from the dictionary
    input  logic         ordinal_pair_valid,
    input  logic         ordinal_last,
    input  logic         ordinal_slot,
    input  logic         lane0_valid,
    input  logic [7:0]   lane0_ordinal,
    input  logic [11:0]  lane0_length,
    input  logic         lane1_valid,
    input  logic [7:0]   lane1_ordinal,
    input  logic [11:0]  lane1_length,

    // map reads for the shade side
    input  logic         shade_map_read,
    input  logic [7:0]   shade_map_address,
    input  logic         shade_slot,
    output logic [63:0]  map_read_data,

    // status
    output logic         expand_pop,
    output logic         words_done,
    output logic         words_done_slot,
    output logic         expand_busy,

    // memory BIST
    input  logic         bist_read,
    input  logic         bist_write,
    input  logic [7:0]   bist_address,
    input  logic         bist_data,
    input  logic         bist_expect,
    output logic [1:0]   bist_mismatch
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    localparam int ENTRY_BITS = 42;

    logic                  gated_clk;
    logic                  wake;

    // input queue
    logic [ENTRY_BITS-1:0] queue [8];
    logic [ENTRY_BITS-1:0] queue_entry;
    logic [ENTRY_BITS-1:0] queue_head;
    logic [2:0]            queue_write;
    logic [2:0]            queue_read;
    logic [3:0]            queue_count;
    logic                  load;

    // pair in progress
    logic                  work_valid;
    logic                  work_slot;
    logic                  work_last;
    logic [7:0]            work_ordinal0;
    logic [11:0]           work_remain0;
    logic [7:0]            work_ordinal1;
    logic [11:0]           work_remain1;

    // word in progress
    logic [2:0]            position;
    logic [63:0]           word_bytes;
    logic [7:0]            word_index;

    // window of the current and the next word
    logic                  long0;
    logic                  long01;
    logic [4:0]            reach0;
    logic [5:0]            reach01;
    logic [3:0]            end0;
    logic [3:0]            end01;
    logic [14:0]           below_start;
    logic [14:0]           below_end0;
    logic [14:0]           below_end01;
    logic [119:0]          window;
    logic                  finish;
    logic                  complete;
    logic [3:0]            taken0;
    logic [3:0]            taken1;

    // map access
    logic                  map0_write;
    logic                  map1_write;
    logic                  map0_enable;
    logic                  map1_enable;
    logic [7:0]            map0_address;
    logic [7:0]            map1_address;
    logic [63:0]           map0_read_data;
    logic [63:0]           map1_read_data;
    logic                  read_select;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    assign wake = ordinal_pair_valid | (queue_count != 4'd0) | work_valid | shade_map_read;

    vbr_clock_gate u_gate (
        .clk         (clk),
        .enable      (wake | bist_active | rst),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------

    // Entries hold {slot, last, ordinal1, length1, ordinal0, length0}. The
    // ingest credits keep the queue from overflowing.
    assign queue_entry = {ordinal_slot, ordinal_last,
                          lane1_ordinal, lane1_valid ? lane1_length : 12'd0,
                          lane0_ordinal, lane0_valid ? lane0_length : 12'd0};
    assign queue_head  = queue[queue_read];
    assign load        = (queue_count != 4'd0) & (!work_valid | finish);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
        end else begin
            if (ordinal_pair_valid) begin
                queue[queue_write] <= queue_entry;
                queue_write        <= queue_write + 3'd1;
            end
            if (load) begin
                queue_read <= queue_read + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 4'd0;
            expand_pop  <= 1'b0;
        end else begin
            queue_count <= queue_count + {3'd0, ordinal_pair_valid} - {3'd0, load};
            expand_pop  <= load;
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    // The window is the current word (bytes 0-7) and the next one cut to
    // bytes 8-14, so that at most one word completes in a cycle.
    assign long0   = work_remain0[11:4] != 8'd0;
    assign long01  = long0 | (work_remain1[11:4] != 8'd0);
    assign reach0  = {2'd0, position} + {1'b0, work_remain0[3:0]};
    assign reach01 = {3'd0, position} + {2'd0, work_remain0[3:0]} + {2'd0, work_remain1[3:0]};
    assign end0    = (long0 | (reach0 > 5'd15)) ? 4'd15 : reach0[3:0];
    assign end01   = (long01 | (reach01 > 6'd15)) ? 4'd15 : reach01[3:0];

    assign finish   = !long01 & (reach01 <= 6'd15);
    assign complete = end01[3];
    assign taken0   = end0 - {1'b0, position};
    assign taken1   = end01 - end0;

    always_comb begin
        for (int b = 0; b < 15; b++) begin
            below_start[b] = b < {1'b0, position};
            below_end0[b]  = b < end0;
            below_end01[b] = b < end01;
        end
    end

    always_comb begin
        for (int b = 0; b < 15; b++) begin
            if (below_end0[b] & !below_start[b]) begin
                window[8*b +: 8] = work_ordinal0;
            end else if (below_end01[b] & !below_end0[b]) begin
                window[8*b +: 8] = work_ordinal1;
            end else if (b < 8) begin
                window[8*b +: 8] = word_bytes[8*(b%8) +: 8];
            end else begin
                window[8*b +: 8] = 8'd0;
            end
        end
    end

    // pair in progress
    always_ff @(posedge clk) begin
        if (rst) begin
            work_valid <= 1'b0;
        end else begin
            work_valid <= load | (work_valid & !finish);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            work_slot     <= 1'b0;
            work_last     <= 1'b0;
            work_ordinal0 <= 8'd0;
            work_remain0  <= 12'd0;
            work_ordinal1 <= 8'd0;
            work_remain1  <= 12'd0;
        end else if (load) begin
            work_slot     <= queue_head[41];
            work_last     <= queue_head[40];
            work_ordinal1 <= queue_head[39:32];
            work_remain1  <= queue_head[31:20];
            work_ordinal0 <= queue_head[19:12];
            work_remain0  <= queue_head[11:0];
        end else if (work_valid) begin
            work_remain0  <= work_remain0 - {8'd0, taken0};
            work_remain1  <= work_remain1 - {8'd0, taken1};
        end
    end

    // word in progress
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            position   <= 3'd0;
            word_bytes <= 64'd0;
            word_index <= 8'd0;
        end else if (work_valid) begin
            position <= end01[2:0];
            if (complete) begin
                word_bytes <= {8'd0, window[119:64]};
                word_index <= word_index + 8'd1;
            end else begin
                word_bytes <= window[63:0];
            end
        end
    end

    // tile end
    always_ff @(posedge clk) begin
        if (rst) begin
            words_done      <= 1'b0;
            words_done_slot <= 1'b0;
        end else begin
            words_done      <= work_valid & complete & (word_index == 8'd255);
            words_done_slot <= work_slot;
        end
    end

    // A terminal pair always leaves the tile on a word boundary.
    always_ff @(posedge clk) begin
        if (!rst && work_valid && finish && work_last) begin
            assert (end01 == 4'd8 || (end01 == 4'd0 && position == 3'd0));
        end
    end

    // ------------------------------------------------------------------------
    // Pixel maps
    // ------------------------------------------------------------------------

    // Slot states keep the building map and the shading map apart.
    assign map0_write   = work_valid & complete & !work_slot;
    assign map1_write   = work_valid & complete & work_slot;
    assign map0_enable  = map0_write | (shade_map_read & !shade_slot);
    assign map1_enable  = map1_write | (shade_map_read & shade_slot);
    assign map0_address = map0_write ? word_index : shade_map_address;
    assign map1_address = map1_write ? word_index : shade_map_address;

    vbr_sram_256x64 u_map0 (
        .clk           (gated_clk),
        .enable        (map0_enable),
        .write         (map0_write),
        .address       (map0_address),
        .write_data    (window[63:0]),
        .read_data     (map0_read_data),
        .bist_active   (bist_active),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[0])
    );

    vbr_sram_256x64 u_map1 (
        .clk           (gated_clk),
        .enable        (map1_enable),
        .write         (map1_write),
        .address       (map1_address),
        .write_data    (window[63:0]),
        .read_data     (map1_read_data),
        .bist_active   (bist_active),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[1])
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            read_select <= 1'b0;
        end else if (shade_map_read) begin
            read_select <= shade_slot;
        end
    end

    assign map_read_data = read_select ? map1_read_data : map0_read_data;

    always_ff @(posedge clk) begin
        if (!rst && shade_map_read) begin
            assert (!(work_valid && complete && work_slot == shade_slot));
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            expand_busy <= 1'b0;
        end else begin
            expand_busy <= (queue_count != 4'd0) | work_valid | (position != 3'd0);
        end
    end

endmodule
