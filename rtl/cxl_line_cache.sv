// ============================================================================
// cxl_line_cache.sv  --  two-way line cache with its macros
// ============================================================================

module cxl_line_cache (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         probe_valid,
    input  logic [33:0]  probe_line,
    output logic         probe_hit,
    output logic         probe_way,

    input  logic         read_valid,
    input  logic [7:0]   read_set,
    input  logic [1:0]   read_ways,
    input  logic         read_by_probe,
    input  logic         read_way,
    output logic [511:0] read_data,

    input  logic         update_valid,
    input  logic         update_fill,
    input  logic [33:0]  update_line,
    input  logic         update_way,
    input  logic [1:0]   update_held,
    input  logic [511:0] update_data,

    input  logic         invalidate_valid,
    input  logic [7:0]   invalidate_set,
    input  logic         invalidate_way,

    input  logic         flush
);

    // ------------------------------------------------------------------------
    // Valid and LRU state
    // ------------------------------------------------------------------------

    logic [255:0] valid_way0_q;
    logic [255:0] valid_way1_q;
    logic [255:0] lru_q;

    // Pending updates, written into the arrays one cycle later
    logic         touch_valid_q;
    logic [7:0]   touch_set_q;
    logic         touch_lru_q;
    logic         mark_valid_q;
    logic [7:0]   mark_set_q;
    logic         mark_way_q;
    logic         clear_valid_q;
    logic [7:0]   clear_set_q;
    logic         clear_way_q;

    // ------------------------------------------------------------------------
    // Probe stage
    // ------------------------------------------------------------------------

    logic         probe_pending_q;
    logic [7:0]   probe_set_q;
    logic [25:0]  probe_tag_q;
    logic [1:0]   probe_valid_bits_q;
    logic         probe_lru_q;
    // Bits 63:58 and 31:26 of a tag row are padding and are never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]  tag_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [51:0]  tag_row_q;
    logic [1:0]   tag_match;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            probe_pending_q <= 1'b0;
        end else begin
            probe_pending_q <= probe_valid;
        end
    end

    // Valid and LRU are sampled with the tag read. Nothing that changes them
    // between here and the compare can touch the probed line. The updates of
    // the last cycle are still in their registers, so they are bypassed here.
    logic [1:0]   probe_valid_bits;
    logic         probe_lru;

    always_comb begin
        probe_valid_bits[0] = valid_way0_q[probe_line[7:0]];
        probe_valid_bits[1] = valid_way1_q[probe_line[7:0]];
        probe_lru           = lru_q[probe_line[7:0]];
        if (touch_valid_q && (touch_set_q == probe_line[7:0])) begin
            probe_lru = touch_lru_q;
        end
        if (mark_valid_q && (mark_set_q == probe_line[7:0])) begin
            probe_lru                     = ~mark_way_q;
            probe_valid_bits[mark_way_q]  = 1'b1;
        end
        if (clear_valid_q && (clear_set_q == probe_line[7:0])) begin
            probe_valid_bits[clear_way_q] = 1'b0;
        end
        if (flush) begin
            probe_valid_bits = 2'b00;
            probe_lru        = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (probe_valid) begin
            probe_set_q        <= probe_line[7:0];
            probe_tag_q        <= probe_line[33:8];
            probe_valid_bits_q <= probe_valid_bits;
            probe_lru_q        <= probe_lru;
        end
    end

    assign tag_match[0] = probe_valid_bits_q[0] & (tag_rdata[25:0] == probe_tag_q);
    assign tag_match[1] = probe_valid_bits_q[1] & (tag_rdata[57:32] == probe_tag_q);
    assign probe_hit    = probe_pending_q & (tag_match[0] | tag_match[1]);
    assign probe_way    = tag_match[1];

    // Tag row kept for the read-modify-write of a fill
    always_ff @(posedge clk) begin
        if (probe_pending_q) begin
            tag_row_q <= {tag_rdata[57:32], tag_rdata[25:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Fill victim
    // ------------------------------------------------------------------------

    logic [1:0]   fill_free;
    logic         fill_skip;
    logic         fill_way;
    logic         update_target;
    logic [63:0]  tag_wdata;
    logic         tag_write;

    assign fill_free = ~update_held;
    assign fill_skip = (fill_free == 2'b00);

    always_comb begin
        if (fill_free == 2'b11) begin
            if (!probe_valid_bits_q[0]) begin
                fill_way = 1'b0;
            end else if (!probe_valid_bits_q[1]) begin
                fill_way = 1'b1;
            end else begin
                fill_way = probe_lru_q;
            end
        end else begin
            fill_way = fill_free[1];
        end
    end

    assign update_target = update_fill ? fill_way : update_way;
    assign tag_write     = update_valid & update_fill & ~fill_skip;

    assign tag_wdata = fill_way ? {6'b0, update_line[33:8], 6'b0, tag_row_q[25:0]}
                                : {6'b0, tag_row_q[51:26], 6'b0, update_line[33:8]};

    // ------------------------------------------------------------------------
    // Tag macro
    // ------------------------------------------------------------------------

    logic         tag_ce;
    logic [7:0]   tag_addr;

    assign tag_ce   = probe_valid | tag_write;
    assign tag_addr = tag_write ? update_line[7:0] : probe_line[7:0];

    cxl_sram_256x64 u_tag (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_write),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    // ------------------------------------------------------------------------
    // Valid and LRU update
    // ------------------------------------------------------------------------

    // The hit, fill and invalidate decisions arrive late in the cycle, so
    // each is registered first and written into the arrays in the next one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            touch_valid_q <= 1'b0;
            mark_valid_q  <= 1'b0;
            clear_valid_q <= 1'b0;
        end else begin
            touch_valid_q <= probe_hit;
            mark_valid_q  <= tag_write;
            clear_valid_q <= invalidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        touch_set_q <= probe_set_q;
        touch_lru_q <= ~probe_way;
        mark_set_q  <= update_line[7:0];
        mark_way_q  <= fill_way;
        clear_set_q <= invalidate_set;
        clear_way_q <= invalidate_way;
    end

    // A flush empties the cache at once, ahead of any update due in its cycle
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            valid_way0_q <= '0;
            valid_way1_q <= '0;
            lru_q        <= '0;
        end else begin
            if (touch_valid_q) begin
                lru_q[touch_set_q] <= touch_lru_q;
            end
            if (mark_valid_q) begin
                lru_q[mark_set_q] <= ~mark_way_q;
                if (mark_way_q) begin
                    valid_way1_q[mark_set_q] <= 1'b1;
                end else begin
                    valid_way0_q[mark_set_q] <= 1'b1;
                end
            end
            if (clear_valid_q) begin
                if (clear_way_q) begin
                    valid_way1_q[clear_set_q] <= 1'b0;
                end else begin
                    valid_way0_q[clear_set_q] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Data macros and way mux registers
    // ------------------------------------------------------------------------

    logic         data_write;
    logic [1:0]   data_ce;
    logic [1:0]   data_we;
    logic [7:0]   data_addr;
    logic         read_by_probe_q;
    logic         read_way_q;
    logic         mux_select;
    logic [127:0] data_rdata [2][4];
    logic [127:0] slice_q [4];

    assign data_write = update_valid & ~(update_fill & fill_skip);
    assign data_addr  = data_write ? update_line[7:0] : read_set;

    always_comb begin
        for (int w = 0; w < 2; w++) begin
            data_we[w] = data_write & (update_target == w[0]);
            data_ce[w] = (data_write & (update_target == w[0])) | (read_valid & read_ways[w]);
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_by_probe_q <= read_by_probe;
            read_way_q      <= read_way;
        end
    end

    assign mux_select = read_by_probe_q ? tag_match[1] : read_way_q;

    for (genvar w = 0; w < 2; w++) begin : g_way
        for (genvar s = 0; s < 4; s++) begin : g_slice
            cxl_sram_256x128 u_data (
                .clk   (clk),
                .ce    (data_ce[w]),
                .we    (data_we[w]),
                .addr  (data_addr),
                .wdata (update_data[128*s +: 128]),
                .rdata (data_rdata[w][s])
            );
        end
    end

    // Loaded every cycle: the register is read only in the cycle after a
    // macro read, so it needs no enable.
    for (genvar s = 0; s < 4; s++) begin : g_mux
        always_ff @(posedge clk) begin
            slice_q[s] <= mux_select ? data_rdata[1][s] : data_rdata[0][s];
        end

        assign read_data[128*s +: 128] = slice_q[s];
    end

endmodule
