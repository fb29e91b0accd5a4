// ============================================================================
// vbr_shade.sv  Pixel stream, attribute reads and release
// ============================================================================

module vbr_shade (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic         bist_active,

    // slot states
    input  logic [1:0]   slot_ready,
    output logic         shade_take,
    output logic         shade_done,
    output logic         shade_slot,

    // map reads
    output logic         shade_map_read,
    output logic [7:0]   shade_map_address,
    input  logic [63:0]  map_read_data,

    // bank reads
    output logic         shade_attr_read,
    output logic [7:0]   shade_attr_address,
    input  logic [255:0] attr_word,

    // pixel port
    output logic         pix_valid,
    input  logic         pix_ready,
    output logic [63:0]  pix_data,
    output logic         pix_last,

    // attribute port
    input  logic         attr_valid,
    input  logic [7:0]   attr_addr,
    output logic [255:0] attr_data,
    input  logic         attr_release
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    logic        gated_clk;
    logic        wake;

    // tile control
    logic        shading;
    logic        next_slot;
    logic        start;
    logic        release_q;
    logic        release_seen;
    logic        release_counts;
    logic        offer_q;
    logic        first_taken;
    logic        streamed;
    logic        last_seen;
    logic        last_taken;
    logic        finish;

    // map reads
    logic        reading;
    logic        read_issue;
    logic        land_valid;
    logic        land_last;
    logic [2:0]  pending;

    // word queue
    logic [64:0] queue [3];
    logic [64:0] queue_head;
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [1:0]  queue_count;
    logic        pop;

    // pixel port
    logic        out_free;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        ready_q;
    logic        offer_last_q;

    // attribute pipeline
    logic        attr_valid_q;
    logic        attr_stage2;
    logic        attr_stage3;
    logic        attr_zero2;
    logic        attr_zero3;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    assign wake = shading | slot_ready[next_slot] | attr_valid_q | attr_stage2 | attr_stage3;

    vbr_clock_gate u_gate (
        .clk         (clk),
        .enable      (wake | bist_active | rst),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Tile control
    // ------------------------------------------------------------------------

    // A tile is being shaded from its first pixel word transfer: a release
    // pulse counts from the cycle of that transfer on, each seen a cycle
    // later, and a pulse before it is ignored.
    assign start          = !shading & slot_ready[next_slot];
    assign last_taken     = offer_last_q & ready_q;
    assign first_taken    = offer_q & ready_q;
    assign release_counts = release_q & (streamed | first_taken);
    assign finish         = shading & (last_seen | last_taken) & (release_seen | release_counts);

    always_ff @(posedge clk) begin
        if (rst) begin
            shading      <= 1'b0;
            next_slot    <= 1'b0;
            shade_slot   <= 1'b0;
            shade_take   <= 1'b0;
            shade_done   <= 1'b0;
            release_q    <= 1'b0;
            release_seen <= 1'b0;
            streamed     <= 1'b0;
            last_seen    <= 1'b0;
        end else begin
            shade_take <= start;
            shade_done <= finish;
            release_q  <= attr_release;
            if (start) begin
                shading      <= 1'b1;
                next_slot    <= !next_slot;
                shade_slot   <= next_slot;
                release_seen <= 1'b0;
                streamed     <= 1'b0;
                last_seen    <= 1'b0;
            end else if (finish) begin
                shading      <= 1'b0;
            end else if (shading) begin
                release_seen <= release_seen | release_counts;
                streamed     <= streamed | first_taken;
                last_seen    <= last_seen | last_taken;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Map reads
    // ------------------------------------------------------------------------

    // A read is issued only when the queue can hold it together with every
    // read still in flight, counting the word that leaves this cycle.
    assign pending    = {1'b0, queue_count} + {2'd0, shade_map_read} + {2'd0, land_valid} - {2'd0, pop};
    assign read_issue = reading & (pending < 3'd3);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            reading           <= 1'b0;
            shade_map_read    <= 1'b0;
            shade_map_address <= 8'hFF;
            land_valid        <= 1'b0;
            land_last         <= 1'b0;
        end else begin
            shade_map_read <= read_issue;
            land_valid     <= shade_map_read;
            land_last      <= shade_map_address == 8'hFF;
            if (start) begin
                reading           <= 1'b1;
                shade_map_address <= 8'hFF;
            end else if (read_issue) begin
                reading           <= shade_map_address != 8'hFE;
                shade_map_address <= shade_map_address + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word queue
    // ------------------------------------------------------------------------

    assign queue_head = queue[queue_read];
    assign pop        = (queue_count != 2'd0) & !(pix_valid & skid_valid);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (land_valid) begin
                queue[queue_write] <= {land_last, map_read_data};
                queue_write        <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
            end
            queue_count <= queue_count + {1'b0, land_valid} - {1'b0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Pixel port
    // ------------------------------------------------------------------------

    // Only the output and skid registers see the pix_ready pin. The skid
    // register is valid only while the output register is.
    assign out_free = !pix_valid | pix_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            pix_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            pix_valid  <= skid_valid | pop;
            skid_valid <= 1'b0;
        end else if (pop) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pix_data  <= 64'd0;
            pix_last  <= 1'b0;
            skid_data <= 64'd0;
            skid_last <= 1'b0;
        end else if (out_free) begin
            if (skid_valid) begin
                pix_data <= skid_data;
                pix_last <= skid_last;
            end else if (pop) begin
                pix_data <= queue_head[63:0];
                pix_last <= queue_head[64];
            end
        end else if (pop) begin
            skid_data <= queue_head[63:0];
            skid_last <= queue_head[64];
        end
    end

    // a word and the last word taken, seen a cycle later
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q      <= 1'b0;
            offer_q      <= 1'b0;
            offer_last_q <= 1'b0;
        end else begin
            ready_q      <= pix_ready;
            offer_q      <= pix_valid;
            offer_last_q <= pix_valid & pix_last;
        end
    end

    // ------------------------------------------------------------------------
    // Attribute pipeline
    // ------------------------------------------------------------------------

    // Stage 1 is the port register, stage 2 the bank read and stage 3 the
    // bank data register. A read outside a tile enables no bank and returns
    // zero.
    assign shade_attr_read = attr_valid_q & shading;

    always_ff @(posedge clk) begin
        if (rst) begin
            attr_valid_q       <= 1'b0;
            shade_attr_address <= 8'd0;
        end else begin
            attr_valid_q <= attr_valid;
            if (attr_valid) begin
                shade_attr_address <= attr_addr;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            attr_stage2 <= 1'b0;
            attr_stage3 <= 1'b0;
            attr_zero2  <= 1'b0;
            attr_zero3  <= 1'b0;
        end else begin
            attr_stage2 <= attr_valid_q;
            attr_stage3 <= attr_stage2;
            attr_zero2  <= !shading;
            attr_zero3  <= attr_zero2;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            attr_data <= 256'd0;
        end else if (attr_stage3) begin
            attr_data <= attr_zero3 ? 256'd0 : attr_word;
        end
    end

endmodule
