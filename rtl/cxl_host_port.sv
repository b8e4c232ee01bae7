// ============================================================================
// cxl_host_port.sv  --  AXI4 host port with clock-crossing FIFOs
// ============================================================================

// Each side's reset also enters a reset synchroniser of the other side
// verilator lint_off SYNCASYNCNET
module cxl_host_port (
    input  logic         clk_link,
    input  logic         rst_link_n,
    input  logic         clk_host,
    input  logic         rst_host_n,
    input  logic         test_mode,
    input  logic         scan_enable,

    output logic         link_ready,
    output logic         host_down,
    input  logic [63:0]  window_base,

    input  logic         rd_req_valid,
    output logic         rd_req_ready,
    input  logic [5:0]   rd_req_id,
    input  logic [33:0]  rd_req_line,
    input  logic         wr_req_valid,
    output logic         wr_req_ready,
    input  logic [5:0]   wr_req_id,
    input  logic [33:0]  wr_req_line,
    input  logic [511:0] wr_req_data,
    output logic         rd_rsp_valid,
    input  logic         rd_rsp_ready,
    output logic [5:0]   rd_rsp_id,
    output logic         rd_rsp_beat,
    output logic         rd_rsp_error,
    output logic [255:0] rd_rsp_data,
    output logic         wr_rsp_valid,
    input  logic         wr_rsp_ready,
    output logic [5:0]   wr_rsp_id,
    output logic         wr_rsp_error,

    output logic [5:0]   host_awid,
    output logic [63:0]  host_awaddr,
    output logic [7:0]   host_awlen,
    output logic         host_awvalid,
    input  logic         host_awready,
    output logic [255:0] host_wdata,
    output logic         host_wlast,
    output logic         host_wvalid,
    input  logic         host_wready,
    input  logic [5:0]   host_bid,
    // Bit 0 of a response only tells OKAY from EXOKAY and SLVERR from DECERR
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]   host_bresp,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         host_bvalid,
    output logic         host_bready,
    output logic [5:0]   host_arid,
    output logic [63:0]  host_araddr,
    output logic [7:0]   host_arlen,
    output logic         host_arvalid,
    input  logic         host_arready,
    input  logic [5:0]   host_rid,
    input  logic [255:0] host_rdata,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]   host_rresp,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         host_rlast,
    input  logic         host_rvalid,
    output logic         host_rready
);

    localparam int DEPTH = 8;

    // ------------------------------------------------------------------------
    // Reset coupling
    // ------------------------------------------------------------------------

    logic link_reset_host_n;
    logic link_up_host;
    logic draining;
    logic holding;
    logic drained;
    logic drain_idle;
    logic running;
    logic host_reset_link_n;
    logic host_up;
    logic drained_link;
    logic link_fifo_reset_n;
    logic host_fifo_reset_n;
    // verilator lint_on SYNCASYNCNET

    // The other side's reset is used only through a cxl_sync behind its
    // reset synchroniser. Each side clears its own FIFO ends one edge after
    // its reset asserts (holding, link_ready), so the other side has stopped
    // using the FIFOs before the cleared pointers can reach it.
    cxl_reset_sync u_link_reset_host (
        .clk       (clk_host),
        .rst_in_n  (rst_link_n),
        .test_mode (test_mode),
        .rst_out_n (link_reset_host_n)
    );

    cxl_sync u_link_up_sync (
        .clk   (clk_host),
        .rst_n (rst_host_n),
        .d     (link_reset_host_n),
        .q     (link_up_host)
    );

    // A link reset alone lets the issued bursts finish (draining), then holds
    // the host ends of the FIFOs in reset until the link side is released
    always_ff @(posedge clk_host) begin
        if (!rst_host_n) begin
            draining <= 1'b0;
            holding  <= 1'b1;
            drained  <= 1'b0;
        end
        else if (holding) begin
            holding  <= ~link_up_host;
            drained  <= link_up_host;
        end
        else if (draining) begin
            draining <= ~drain_idle;
            holding  <= drain_idle;
        end
        else if (!link_up_host) begin
            draining <= 1'b1;
            drained  <= 1'b0;
        end
    end

    // Loads stop in the cycle the link reset is seen, one before draining
    assign running           = ~draining & ~holding & link_up_host;
    assign host_fifo_reset_n = ~holding;

    cxl_reset_sync u_host_reset_link (
        .clk       (clk_link),
        .rst_in_n  (rst_host_n & ~holding),
        .test_mode (test_mode),
        .rst_out_n (host_reset_link_n)
    );

    cxl_sync u_host_up_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     (host_reset_link_n),
        .q     (host_up)
    );

    cxl_sync u_drained_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     (drained),
        .q     (drained_link)
    );

    // Stays set through a host reset alone, so only a link reset clears it
    always_ff @(posedge clk_link) begin
        if (!rst_link_n) begin
            link_ready <= 1'b0;
        end
        else if (drained_link & host_up) begin
            link_ready <= 1'b1;
        end
    end

    assign host_down         = ~host_up;
    assign link_fifo_reset_n = link_ready & host_up;

    // ------------------------------------------------------------------------
    // Link side requests
    // ------------------------------------------------------------------------

    logic [3:0]  ar_write_count;
    logic [3:0]  aw_write_count;
    logic [3:0]  w_write_count;
    logic        ar_stage_valid;
    logic [5:0]  ar_stage_id;
    logic [33:0] ar_stage_line;
    logic        aw_stage_valid;
    logic [5:0]  aw_stage_id;
    logic [33:0] aw_stage_line;
    logic        read_room;
    logic        write_room;
    logic        write_beat;
    logic        read_take;
    logic        write_take;
    logic        write_first;
    logic        w_write_valid;
    logic [63:0] read_address;
    logic [63:0] write_address;

    // Room is registered and counts the staged word and the word taken in
    // this cycle, so both readies leave a flop. The pair of W beats is
    // reserved when the first beat is written.
    assign rd_req_ready = read_room & link_fifo_reset_n;
    assign wr_req_ready = write_beat & link_fifo_reset_n;
    assign read_take    = rd_req_valid & rd_req_ready;
    assign write_take   = wr_req_valid & wr_req_ready;
    assign write_first  = wr_req_valid & ~write_beat & write_room & link_fifo_reset_n;
    assign w_write_valid = write_first | write_take;

    always_ff @(posedge clk_link) begin
        if (!link_fifo_reset_n) begin
            ar_stage_valid <= 1'b0;
            aw_stage_valid <= 1'b0;
            write_beat     <= 1'b0;
            read_room      <= 1'b0;
            write_room     <= 1'b0;
        end
        else begin
            ar_stage_valid <= read_take;
            aw_stage_valid <= write_take;
            write_beat     <= write_first | (write_beat & ~write_take);
            read_room      <= ar_write_count + {3'b0, ar_stage_valid} + {3'b0, read_take} < 4'(DEPTH);
            write_room     <= (aw_write_count + {3'b0, aw_stage_valid} + {3'b0, write_take} < 4'(DEPTH))
                            & (w_write_count + {3'b0, w_write_valid} <= 4'(DEPTH - 2));
        end
    end

    always_ff @(posedge clk_link) begin
        if (read_take) begin
            ar_stage_id   <= rd_req_id;
            ar_stage_line <= rd_req_line;
        end
        if (write_take) begin
            aw_stage_id   <= wr_req_id;
            aw_stage_line <= wr_req_line;
        end
    end

    assign read_address  = window_base + {24'b0, ar_stage_line, 6'b0};
    assign write_address = window_base + {24'b0, aw_stage_line, 6'b0};

    // ------------------------------------------------------------------------
    // Host side address and write channels
    // ------------------------------------------------------------------------

    // Each channel drives its pins from an output register with a skid word
    // behind it (cxl_axi_out_stage). A word leaves its FIFO whenever the skid
    // word is empty, so the ready input never reaches a FIFO's pop; it steers
    // only the output register's loads.

    logic             ar_fifo_valid;
    logic [69:0]      ar_fifo_data;
    logic             ar_load;
    logic             ar_space;
    logic             ar_busy;
    logic             ar_taken;
    logic             ar_counted;
    logic             arvalid_reg;

    logic             aw_fifo_valid;
    logic [69:0]      aw_fifo_data;
    logic             aw_load;
    logic             aw_space;
    logic             aw_busy;
    logic             aw_taken;
    logic             aw_counted;
    logic             awvalid_reg;

    logic [255:0]     w_fifo_data;
    logic [3:0]       w_fifo_count;
    logic [3:0]       w_owed;
    logic             w_load;
    logic             w_space;
    logic             w_busy;
    logic             w_second;
    logic             wvalid_reg;

    // AW waits until both of its beats are in the W FIFO, beyond those owed
    assign ar_load = running & ar_fifo_valid & ar_space;
    assign aw_load = running & aw_fifo_valid & aw_space
                   & (w_fifo_count >= w_owed + 4'd2);
    assign w_load  = (w_owed != 4'd0) & w_space;

    assign ar_taken = arvalid_reg & host_arready;
    assign aw_taken = awvalid_reg & host_awready;

    always_ff @(posedge clk_host) begin
        if (!rst_host_n) begin
            w_owed   <= 4'd0;
            w_second <= 1'b0;
        end
        else begin
            w_owed   <= w_owed + (aw_load ? 4'd2 : 4'd0) - {3'b0, w_load};
            w_second <= w_second ^ w_load;
        end
    end

    cxl_axi_out_stage #(
        .WIDTH      (70),
        .RESET_LSBS (0)
    ) u_ar_out (
        .clk       (clk_host),
        .rst_n     (rst_host_n),
        .load      (ar_load),
        .load_data (ar_fifo_data),
        .space     (ar_space),
        .out_valid (arvalid_reg),
        .out_data  ({host_arid, host_araddr}),
        .out_ready (host_arready),
        .busy      (ar_busy)
    );

    cxl_axi_out_stage #(
        .WIDTH      (70),
        .RESET_LSBS (0)
    ) u_aw_out (
        .clk       (clk_host),
        .rst_n     (rst_host_n),
        .load      (aw_load),
        .load_data (aw_fifo_data),
        .space     (aw_space),
        .out_valid (awvalid_reg),
        .out_data  ({host_awid, host_awaddr}),
        .out_ready (host_awready),
        .busy      (aw_busy)
    );

    // WLAST travels as the word's lowest bit, which is reset so that it is
    // known from reset on; the data bits are not reset
    cxl_axi_out_stage #(
        .WIDTH      (257),
        .RESET_LSBS (1)
    ) u_w_out (
        .clk       (clk_host),
        .rst_n     (rst_host_n),
        .load      (w_load),
        .load_data ({w_fifo_data, w_second}),
        .space     (w_space),
        .out_valid (wvalid_reg),
        .out_data  ({host_wdata, host_wlast}),
        .out_ready (host_wready),
        .busy      (w_busy)
    );

    assign host_arvalid = arvalid_reg & rst_host_n;
    assign host_awvalid = awvalid_reg & rst_host_n;
    assign host_wvalid  = wvalid_reg & rst_host_n;
    assign host_arlen   = 8'd1;
    assign host_awlen   = 8'd1;

    // ------------------------------------------------------------------------
    // Host side response channels
    // ------------------------------------------------------------------------

    logic         rready_reg;
    logic         r_valid;
    logic [5:0]   r_id;
    logic         r_last;
    logic         r_error;
    logic [255:0] r_data;
    logic [3:0]   r_fifo_count;
    logic         bready_reg;
    logic         b_valid;
    logic [5:0]   b_id;
    logic         b_error;
    logic [3:0]   b_fifo_count;
    logic [6:0]   reads_outstanding;
    logic [6:0]   writes_outstanding;

    // Ready is registered, so it reserves a word for the beat in the input
    // register and one for a beat taken in the current cycle. Address
    // handshakes are counted one cycle late to keep the ready inputs off
    // the counters.
    always_ff @(posedge clk_host) begin
        if (!rst_host_n) begin
            rready_reg         <= 1'b0;
            bready_reg         <= 1'b0;
            r_valid            <= 1'b0;
            b_valid            <= 1'b0;
            ar_counted         <= 1'b0;
            aw_counted         <= 1'b0;
            reads_outstanding  <= 7'd0;
            writes_outstanding <= 7'd0;
        end
        else begin
            rready_reg         <= draining
                                | (running & (r_fifo_count + {3'b0, r_valid} + {3'b0, rready_reg} < 4'(DEPTH)));
            bready_reg         <= draining
                                | (running & (b_fifo_count + {3'b0, b_valid} + {3'b0, bready_reg} < 4'(DEPTH)));
            r_valid            <= host_rvalid & rready_reg;
            b_valid            <= host_bvalid & bready_reg;
            ar_counted         <= ar_taken;
            aw_counted         <= aw_taken;
            reads_outstanding  <= reads_outstanding + {6'b0, ar_counted} - {6'b0, r_valid & r_last};
            writes_outstanding <= writes_outstanding + {6'b0, aw_counted} - {6'b0, b_valid};
        end
    end

    always_ff @(posedge clk_host) begin
        r_id    <= host_rid;
        r_last  <= host_rlast;
        r_error <= host_rresp[1];
        r_data  <= host_rdata;
        b_id    <= host_bid;
        b_error <= host_bresp[1];
    end

    assign host_rready = rready_reg & rst_host_n;
    assign host_bready = bready_reg & rst_host_n;

    assign drain_idle = ~ar_busy & ~aw_busy & ~w_busy
                      & (w_owed == 4'd0) & ~ar_counted & ~aw_counted
                      & (reads_outstanding == 7'd0) & (writes_outstanding == 7'd0);

    // ------------------------------------------------------------------------
    // FIFOs
    // ------------------------------------------------------------------------

    // Room is counted before each word is taken, so most status outputs stay unused
    // verilator lint_off PINCONNECTEMPTY

    cxl_async_fifo #(
        .WIDTH (70),
        .DEPTH (DEPTH)
    ) u_ar_fifo (
        .scan_enable (scan_enable),
        .clk_write   (clk_link),
        .rst_write_n (link_fifo_reset_n),
        .write_valid (ar_stage_valid),
        .write_ready (),
        .write_data  ({ar_stage_id, read_address}),
        .write_count (ar_write_count),
        .clk_read    (clk_host),
        .rst_read_n  (host_fifo_reset_n),
        .read_valid  (ar_fifo_valid),
        .read_pop    (ar_load),
        .read_data   (ar_fifo_data),
        .read_count  ()
    );

    cxl_async_fifo #(
        .WIDTH (70),
        .DEPTH (DEPTH)
    ) u_aw_fifo (
        .scan_enable (scan_enable),
        .clk_write   (clk_link),
        .rst_write_n (link_fifo_reset_n),
        .write_valid (aw_stage_valid),
        .write_ready (),
        .write_data  ({aw_stage_id, write_address}),
        .write_count (aw_write_count),
        .clk_read    (clk_host),
        .rst_read_n  (host_fifo_reset_n),
        .read_valid  (aw_fifo_valid),
        .read_pop    (aw_load),
        .read_data   (aw_fifo_data),
        .read_count  ()
    );

    cxl_async_fifo #(
        .WIDTH (256),
        .DEPTH (DEPTH)
    ) u_w_fifo (
        .scan_enable (scan_enable),
        .clk_write   (clk_link),
        .rst_write_n (link_fifo_reset_n),
        .write_valid (w_write_valid),
        .write_ready (),
        .write_data  (write_beat ? wr_req_data[511:256] : wr_req_data[255:0]),
        .write_count (w_write_count),
        .clk_read    (clk_host),
        .rst_read_n  (host_fifo_reset_n),
        .read_valid  (),
        .read_pop    (w_load),
        .read_data   (w_fifo_data),
        .read_count  (w_fifo_count)
    );

    cxl_async_fifo #(
        .WIDTH (264),
        .DEPTH (DEPTH)
    ) u_r_fifo (
        .scan_enable (scan_enable),
        .clk_write   (clk_host),
        .rst_write_n (host_fifo_reset_n),
        .write_valid (r_valid & running),
        .write_ready (),
        .write_data  ({r_id, r_last, r_error, r_data}),
        .write_count (r_fifo_count),
        .clk_read    (clk_link),
        .rst_read_n  (link_fifo_reset_n),
        .read_valid  (rd_rsp_valid),
        .read_pop    (rd_rsp_valid & rd_rsp_ready),
        .read_data   ({rd_rsp_id, rd_rsp_beat, rd_rsp_error, rd_rsp_data}),
        .read_count  ()
    );

    cxl_async_fifo #(
        .WIDTH (7),
        .DEPTH (DEPTH)
    ) u_b_fifo (
        .scan_enable (scan_enable),
        .clk_write   (clk_host),
        .rst_write_n (host_fifo_reset_n),
        .write_valid (b_valid & running),
        .write_ready (),
        .write_data  ({b_id, b_error}),
        .write_count (b_fifo_count),
        .clk_read    (clk_link),
        .rst_read_n  (link_fifo_reset_n),
        .read_valid  (wr_rsp_valid),
        .read_pop    (wr_rsp_valid & wr_rsp_ready),
        .read_data   ({wr_rsp_id, wr_rsp_error}),
        .read_count  ()
    );
    // verilator lint_on PINCONNECTEMPTY

endmodule
