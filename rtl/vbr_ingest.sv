// ============================================================================
// vbr_ingest.sv  Beat port, run buffers and run pair issue
// ============================================================================

module vbr_ingest (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic         bist_active,
    input  logic         bist_busy,

    // beat port
    input  logic         run_valid,
    input  logic [255:0] run_data,
    input  logic         run_last,
    output logic         run_ready,
    output logic         held_valid,

    // control and credits
    input  logic         config_enable,
    input  logic [1:0]   slot_free,
    input  logic         expand_pop,
    input  logic [1:0]   ordinal_refund,
    input  logic         record_done,

    // pair issue
    output logic         pair_valid,
    output logic         pair_first,
    output logic         pair_last,
    output logic         pair_slot,
    output logic [11:0]  run0_length,
    output logic [19:0]  run0_number,
    output logic [11:0]  run1_length,
    output logic [19:0]  run1_number,

    // status
    output logic         ingest_busy,
    output logic         error_long,
    output logic         error_short,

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

    localparam logic [11:0] TILE_PIXELS = 12'd2048;
    localparam logic [19:0] BACKGROUND  = 20'hFFFFF;

    logic         gated_clk;
    logic         wake;

    // beat port
    logic         accept;
    logic         in_tile;
    logic         in_tile_next;
    logic [255:0] held_data;
    logic         held_last;
    logic [7:0]   occupancy;
    logic         room;
    logic         ready_hold;
    logic         ready_taken;

    // run buffers
    logic [7:0]   stored;
    logic [6:0]   write_pointer;
    logic [6:0]   read_pointer;
    logic [127:0] last_flags;
    logic         read_conflict;
    logic         read_issue;
    logic         read_pending;
    logic         read_buffer;
    logic         read_last;
    logic         buf0_enable;
    logic         buf1_enable;
    logic         buf0_write;
    logic         buf1_write;
    logic [5:0]   buf0_address;
    logic [5:0]   buf1_address;
    logic [255:0] buf0_read_data;
    logic [255:0] buf1_read_data;

    // beat staging
    logic         next_valid;
    logic [255:0] next_data;
    logic         next_last;
    logic         current_valid;
    logic [255:0] current_data;
    logic [7:0]   current_live;
    logic [7:0]   current_background;
    logic         current_last;
    logic [1:0]   pair_index;
    logic         beat_done;
    logic         move;
    logic [7:0]   next_live;
    logic [7:0]   next_background;
    logic [12:0]  next_total;
    logic [12:0]  shift_total;
    logic [12:0]  current_total;

    // tile state
    logic         tile_open;
    logic         tile_slot;
    logic         term_pending;
    logic [11:0]  space;

    // length cut
    logic [11:0]  length0;
    logic [11:0]  length1;
    logic [12:0]  after0;
    logic [12:0]  after1;
    logic         cut0;
    logic         cut1;
    logic [11:0]  cut_length0;
    logic [11:0]  cut_length1;
    logic [11:0]  space_after;

    // credits and issue
    logic [3:0]   expand_credit;
    logic [4:0]   record_credit;
    logic         charge0;
    logic         charge1;
    logic         claim0;
    logic         claim1;
    logic         give_back;
    logic [3:0]   expand_kept;
    logic [3:0]   expand_used;
    logic [4:0]   record_kept;
    logic [4:0]   record_after0;
    logic [4:0]   record_after01;
    logic         expand_ok;
    logic         record_ok;
    logic         slot_ok;
    logic         issue_beat;
    logic         issue_term;
    logic         issue;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    assign wake = held_valid | (stored != 8'd0) | read_pending | next_valid | current_valid | term_pending;

    vbr_clock_gate u_gate (
        .clk         (clk),
        .enable      (wake | bist_active | rst),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Beat port
    // ------------------------------------------------------------------------

    // The last-beat term uses the pin so that a disabled reader drops
    // run_ready right after a tile's last beat and never inside a tile.
    assign accept       = run_valid & run_ready;
    assign in_tile_next = accept ? !run_last : in_tile;
    assign occupancy    = stored + {7'd0, held_valid};
    assign room         = !bist_busy & (occupancy < 8'd127);
    assign ready_hold   = room & (config_enable | in_tile);
    assign ready_taken  = room & (config_enable | !run_last);

    always_ff @(posedge clk) begin
        if (rst) begin
            run_ready  <= 1'b0;
            in_tile    <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            run_ready  <= accept ? ready_taken : ready_hold;
            in_tile    <= in_tile_next;
            held_valid <= accept;
        end
    end

    // Wide data registers carry no reset because a valid flag guards each.
    // The held beat loads on run_valid alone to keep run_ready off its 257
    // enables. It is read only while held_valid is set, in the cycle after a
    // transfer, when it is written to a buffer, so a later load is harmless.
    always_ff @(posedge clk) begin
        if (run_valid) begin
            held_data <= run_data;
            held_last <= run_last;
        end
    end

    // ------------------------------------------------------------------------
    // Run buffers
    // ------------------------------------------------------------------------

    // Beat k is word k/2 of buffer k%2. The held beat is written at once and
    // a read waits one cycle when it falls on the buffer being written.
    assign read_conflict = held_valid & (write_pointer[0] == read_pointer[0]);
    assign read_issue    = (stored != 8'd0) & !next_valid & !read_pending & !read_conflict;

    assign buf0_write   = held_valid & !write_pointer[0];
    assign buf1_write   = held_valid & write_pointer[0];
    assign buf0_enable  = buf0_write | (read_issue & !read_pointer[0]);
    assign buf1_enable  = buf1_write | (read_issue & read_pointer[0]);
    assign buf0_address = buf0_write ? write_pointer[6:1] : read_pointer[6:1];
    assign buf1_address = buf1_write ? write_pointer[6:1] : read_pointer[6:1];

    vbr_sram_64x256 u_buf0 (
        .clk           (gated_clk),
        .enable        (buf0_enable),
        .write         (buf0_write),
        .address       (buf0_address),
        .write_data    (held_data),
        .read_data     (buf0_read_data),
        .bist_active   (bist_active),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[0])
    );

    vbr_sram_64x256 u_buf1 (
        .clk           (gated_clk),
        .enable        (buf1_enable),
        .write         (buf1_write),
        .address       (buf1_address),
        .write_data    (held_data),
        .read_data     (buf1_read_data),
        .bist_active   (bist_active),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[1])
    );

    // occupancy
    always_ff @(posedge clk) begin
        if (rst) begin
            stored <= 8'd0;
        end else begin
            stored <= stored + {7'd0, held_valid} - {7'd0, read_issue};
        end
    end

    // pointers and last flags
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            write_pointer <= 7'd0;
            read_pointer  <= 7'd0;
            last_flags    <= '0;
            read_buffer   <= 1'b0;
            read_last     <= 1'b0;
        end else begin
            if (held_valid) begin
                write_pointer             <= write_pointer + 7'd1;
                last_flags[write_pointer] <= held_last;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 7'd1;
                read_buffer  <= read_pointer[0];
                read_last    <= last_flags[read_pointer];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat staging
    // ------------------------------------------------------------------------

    // run flags
    always_comb begin
        for (int run = 0; run < 8; run++) begin
            next_live[run]       = next_data[32*run+20 +: 12] != 12'd0;
            next_background[run] = next_data[32*run +: 20] == BACKGROUND;
        end
    end

    // length sums of the pair that comes to the front, by load or by shift
    assign next_total  = {1'b0, next_data[31:20]} + {1'b0, next_data[63:52]};
    assign shift_total = {1'b0, current_data[95:84]} + {1'b0, current_data[127:116]};

    assign beat_done = issue_beat & (pair_index == 2'd3);
    assign move      = next_valid & (!current_valid | beat_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending  <= 1'b0;
            next_valid    <= 1'b0;
            current_valid <= 1'b0;
        end else begin
            read_pending  <= read_issue;
            next_valid    <= read_pending | (next_valid & !move);
            current_valid <= move | (current_valid & !beat_done);
        end
    end

    // prefetched beat
    always_ff @(posedge gated_clk) begin
        if (read_pending) begin
            next_data <= read_buffer ? buf1_read_data : buf0_read_data;
            next_last <= read_last;
        end
    end

    // issuing beat, shifted one pair per issue
    always_ff @(posedge gated_clk) begin
        if (move) begin
            current_data       <= next_data;
            current_live       <= next_live;
            current_background <= next_background;
            current_last       <= next_last;
            current_total      <= next_total;
            pair_index         <= 2'd0;
        end else if (issue_beat) begin
            current_data       <= {64'd0, current_data[255:64]};
            current_total      <= shift_total;
            current_live       <= {2'd0, current_live[7:2]};
            current_background <= {2'd0, current_background[7:2]};
            pair_index         <= pair_index + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Length cut
    // ------------------------------------------------------------------------

    // space counts the pixels still missing from the tile. after1 is exact
    // whenever run 0 is not cut, the only case in which it is used.
    assign length0 = current_data[31:20];
    assign length1 = current_data[63:52];
    assign after0  = {1'b0, space} - {1'b0, length0};
    assign after1  = {1'b0, space} - current_total;
    assign cut0    = after0[12];
    assign cut1    = cut0 | after1[12];

    assign cut_length0 = cut0 ? space : length0;
    assign cut_length1 = cut0 ? 12'd0 : (cut1 ? after0[11:0] : length1);
    assign space_after = cut1 ? 12'd0 : after1[11:0];

    // ------------------------------------------------------------------------
    // Credits and issue
    // ------------------------------------------------------------------------

    // A run is charged when it survives the cut and is not background.
    assign charge0 = current_live[0] & !current_background[0] & (space != 12'd0);
    assign charge1 = current_live[1] & !current_background[1] & (length0 < space);

    // The credit check ignores the cut of run 1 to keep the length compare
    // off the issue path. Only the pair that crosses pixel 2048 can wait on
    // a credit that it does not use.
    assign claim0 = charge0;
    assign claim1 = current_live[1] & !current_background[1];

    assign expand_ok  = expand_credit != 4'd0;
    assign record_ok  = (record_credit >= 5'd2) | ((record_credit == 5'd1) & !(claim0 & claim1)) | (!claim0 & !claim1);
    assign slot_ok    = tile_open | slot_free[tile_slot];
    assign issue_beat = current_valid & !term_pending & expand_ok & record_ok & slot_ok;
    assign issue_term = term_pending & expand_ok;
    assign issue      = issue_beat | issue_term;

    // Both counters are computed for either outcome and issue selects late.
    // A cut run 1 keeps the credit that the claim would have taken.
    assign expand_kept    = expand_credit + {3'd0, expand_pop};
    assign expand_used    = expand_kept - 4'd1;
    assign record_kept    = record_credit + {3'd0, ordinal_refund} + {4'd0, record_done};
    assign record_after0  = record_kept - {4'd0, claim0};
    assign record_after01 = record_after0 - {4'd0, claim1};
    assign give_back      = claim1 & !charge1;

    always_ff @(posedge clk) begin
        if (rst) begin
            expand_credit <= 4'd8;
            record_credit <= 5'd16;
        end else begin
            expand_credit <= issue ? expand_used : expand_kept;
            if (!issue_beat) begin
                record_credit <= record_kept;
            end else if (give_back) begin
                record_credit <= record_after0;
            end else begin
                record_credit <= record_after01;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tile state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            term_pending <= 1'b0;
        end else if (issue_term) begin
            term_pending <= 1'b0;
        end else if (beat_done & current_last) begin
            term_pending <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            tile_open <= 1'b0;
            tile_slot <= 1'b0;
            space     <= TILE_PIXELS;
        end else if (issue_term) begin
            tile_open <= 1'b0;
            tile_slot <= !tile_slot;
            space     <= TILE_PIXELS;
        end else if (issue_beat) begin
            tile_open <= 1'b1;
            space     <= space_after;
        end
    end

    // ------------------------------------------------------------------------
    // Pair issue register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid  <= 1'b0;
            error_long  <= 1'b0;
            error_short <= 1'b0;
        end else begin
            pair_valid  <= issue;
            error_long  <= issue_beat & cut1;
            error_short <= issue_term & (space != 12'd0);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            pair_first  <= 1'b0;
            pair_last   <= 1'b0;
            pair_slot   <= 1'b0;
            run0_length <= 12'd0;
            run0_number <= 20'd0;
            run1_length <= 12'd0;
            run1_number <= 20'd0;
        end else if (issue_term) begin
            pair_first  <= 1'b0;
            pair_last   <= 1'b1;
            pair_slot   <= tile_slot;
            run0_length <= space;
            run0_number <= BACKGROUND;
            run1_length <= 12'd0;
            run1_number <= BACKGROUND;
        end else if (issue_beat) begin
            pair_first  <= !tile_open;
            pair_last   <= 1'b0;
            pair_slot   <= tile_slot;
            run0_length <= cut_length0;
            run0_number <= current_data[19:0];
            run1_length <= cut_length1;
            run1_number <= current_data[51:32];
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            ingest_busy <= 1'b0;
        end else begin
            ingest_busy <= wake | in_tile | tile_open | pair_valid;
        end
    end

endmodule
