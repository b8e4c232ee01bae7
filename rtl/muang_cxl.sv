// ============================================================================
// muang_cxl.sv  --  CXL.mem type-3 target port, top level
// ============================================================================

module muang_cxl #(
    parameter int TRACKER_ENTRIES = 24
) (
    input  logic         clk_link,
    input  logic         clk_host,
    input  logic         clk_ring,
    input  logic         clk_test,
    input  logic         rst_link_n,
    input  logic         rst_host_n,
    input  logic         rst_ring_n,

    input  logic [543:0] rx_flit,
    input  logic         rx_valid,
    output logic         rx_credit,

    output logic [543:0] tx_flit,
    output logic         tx_valid,
    input  logic         tx_credit,

    input  logic [511:0] trace_in_data,
    input  logic         trace_in_valid,
    output logic [511:0] trace_out_data,
    output logic         trace_out_valid,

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
    input  logic [1:0]   host_bresp,
    input  logic         host_bvalid,
    output logic         host_bready,
    output logic [5:0]   host_arid,
    output logic [63:0]  host_araddr,
    output logic [7:0]   host_arlen,
    output logic         host_arvalid,
    input  logic         host_arready,
    input  logic [5:0]   host_rid,
    input  logic [255:0] host_rdata,
    input  logic [1:0]   host_rresp,
    input  logic         host_rlast,
    input  logic         host_rvalid,
    output logic         host_rready,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,

    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    input  logic         scan_enable,
    input  logic         test_mode,
    input  logic         test_capture_host
);

    // ------------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------------

    logic link_clock;
    logic host_clock;
    logic ring_clock;
    logic capture_link;

    assign capture_link = ~test_capture_host;

    cxl_clock_controller u_link_clock (
        .clk_fast       (clk_link),
        .clk_test       (clk_test),
        .test_mode      (test_mode),
        .scan_enable    (scan_enable),
        .capture_enable (capture_link),
        .clk_out        (link_clock)
    );

    cxl_clock_controller u_host_clock (
        .clk_fast       (clk_host),
        .clk_test       (clk_test),
        .test_mode      (test_mode),
        .scan_enable    (scan_enable),
        .capture_enable (test_capture_host),
        .clk_out        (host_clock)
    );

    cxl_clock_mux u_ring_clock (
        .clk0    (clk_ring),
        .clk1    (clk_test),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    // ------------------------------------------------------------------------
    // Reset synchronisers
    // ------------------------------------------------------------------------

    logic link_reset_n;
    logic host_reset_n;
    logic ring_reset_n;
    logic link_ready;
    logic link_logic_reset_n;

    cxl_reset_sync u_link_reset (
        .clk       (link_clock),
        .rst_in_n  (rst_link_n),
        .test_mode (test_mode),
        .rst_out_n (link_reset_n)
    );

    cxl_reset_sync u_host_reset (
        .clk       (host_clock),
        .rst_in_n  (rst_host_n),
        .test_mode (test_mode),
        .rst_out_n (host_reset_n)
    );

    cxl_reset_sync u_ring_reset (
        .clk       (ring_clock),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    // A copy of the link reset for the handshake outputs alone, so that their
    // gating sees the reset without the delay of the large reset tree
    logic link_port_reset_n;

    cxl_reset_sync u_link_port_reset (
        .clk       (link_clock),
        .rst_in_n  (rst_link_n),
        .test_mode (test_mode),
        .rst_out_n (link_port_reset_n)
    );

    // Link logic stays in reset until the host side has drained
    assign link_logic_reset_n = link_reset_n & link_ready;

    // ------------------------------------------------------------------------
    // Link-domain connections
    // ------------------------------------------------------------------------

    logic         req_valid;
    logic         req_ready;
    logic         req_write;
    logic [33:0]  req_line;
    logic [511:0] req_data;

    logic         rsp_valid;
    logic [1:0]   rsp_kind;
    logic [511:0] rsp_data;
    logic         rsp_hold;

    logic [5:0]   rx_ack_seq;
    logic         rx_retry_send;
    logic         peer_ack_valid;
    logic [5:0]   peer_ack_seq;
    logic         peer_retry_valid;
    logic         crc_error_pulse;
    logic         replay_pulse;

    logic         rd_req_valid;
    logic         rd_req_ready;
    logic [5:0]   rd_req_id;
    logic [33:0]  rd_req_line;
    logic         wr_req_valid;
    logic         wr_req_ready;
    logic [5:0]   wr_req_id;
    logic [33:0]  wr_req_line;
    logic [511:0] wr_req_data;
    logic         rd_rsp_valid;
    logic         rd_rsp_ready;
    logic [5:0]   rd_rsp_id;
    logic         rd_rsp_beat;
    logic         rd_rsp_error;
    logic [255:0] rd_rsp_data;
    logic         wr_rsp_valid;
    logic         wr_rsp_ready;
    logic [5:0]   wr_rsp_id;
    logic         wr_rsp_error;
    logic         host_down;
    logic [63:0]  window_base;
    logic         window_load;

    // ------------------------------------------------------------------------
    // Flit receive
    // ------------------------------------------------------------------------

    cxl_flit_rx u_flit_rx (
        .clk              (link_clock),
        .rst_n            (link_logic_reset_n),
        .port_reset_n     (link_port_reset_n),
        .scan_enable      (scan_enable),
        .rx_flit          (rx_flit),
        .rx_valid         (rx_valid),
        .rx_credit        (rx_credit),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_write        (req_write),
        .req_line         (req_line),
        .req_data         (req_data),
        .rx_ack_seq       (rx_ack_seq),
        .rx_retry_send    (rx_retry_send),
        .peer_ack_valid   (peer_ack_valid),
        .peer_ack_seq     (peer_ack_seq),
        .peer_retry_valid (peer_retry_valid),
        .crc_error_pulse  (crc_error_pulse)
    );

    // ------------------------------------------------------------------------
    // Request tracker, line cache and completion store
    // ------------------------------------------------------------------------

    cxl_tracker #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk          (link_clock),
        .rst_n        (link_logic_reset_n),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_write    (req_write),
        .req_line     (req_line),
        .req_data     (req_data),
        .rsp_valid    (rsp_valid),
        .rsp_kind     (rsp_kind),
        .rsp_data     (rsp_data),
        .rsp_hold     (rsp_hold),
        .rd_req_valid (rd_req_valid),
        .rd_req_ready (rd_req_ready),
        .rd_req_id    (rd_req_id),
        .rd_req_line  (rd_req_line),
        .wr_req_valid (wr_req_valid),
        .wr_req_ready (wr_req_ready),
        .wr_req_id    (wr_req_id),
        .wr_req_line  (wr_req_line),
        .wr_req_data  (wr_req_data),
        .rd_rsp_valid (rd_rsp_valid),
        .rd_rsp_ready (rd_rsp_ready),
        .rd_rsp_id    (rd_rsp_id),
        .rd_rsp_beat  (rd_rsp_beat),
        .rd_rsp_error (rd_rsp_error),
        .rd_rsp_data  (rd_rsp_data),
        .wr_rsp_valid (wr_rsp_valid),
        .wr_rsp_ready (wr_rsp_ready),
        .wr_rsp_id    (wr_rsp_id),
        .wr_rsp_error (wr_rsp_error),
        .host_down    (host_down),
        .cache_flush  (window_load)
    );

    // ------------------------------------------------------------------------
    // Flit transmit
    // ------------------------------------------------------------------------

    cxl_flit_tx u_flit_tx (
        .clk              (link_clock),
        .rst_n            (link_logic_reset_n),
        .port_reset_n     (link_port_reset_n),
        .scan_enable      (scan_enable),
        .tx_flit          (tx_flit),
        .tx_valid         (tx_valid),
        .tx_credit        (tx_credit),
        .rsp_valid        (rsp_valid),
        .rsp_kind         (rsp_kind),
        .rsp_data         (rsp_data),
        .rsp_hold         (rsp_hold),
        .rx_ack_seq       (rx_ack_seq),
        .rx_retry_send    (rx_retry_send),
        .peer_ack_valid   (peer_ack_valid),
        .peer_ack_seq     (peer_ack_seq),
        .peer_retry_valid (peer_retry_valid),
        .replay_pulse     (replay_pulse)
    );

    // ------------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------------

    cxl_host_port u_host_port (
        .clk_link     (link_clock),
        .rst_link_n   (link_reset_n),
        .clk_host     (host_clock),
        .rst_host_n   (host_reset_n),
        .test_mode    (test_mode),
        .scan_enable  (scan_enable),
        .link_ready   (link_ready),
        .host_down    (host_down),
        .window_base  (window_base),
        .rd_req_valid (rd_req_valid),
        .rd_req_ready (rd_req_ready),
        .rd_req_id    (rd_req_id),
        .rd_req_line  (rd_req_line),
        .wr_req_valid (wr_req_valid),
        .wr_req_ready (wr_req_ready),
        .wr_req_id    (wr_req_id),
        .wr_req_line  (wr_req_line),
        .wr_req_data  (wr_req_data),
        .rd_rsp_valid (rd_rsp_valid),
        .rd_rsp_ready (rd_rsp_ready),
        .rd_rsp_id    (rd_rsp_id),
        .rd_rsp_beat  (rd_rsp_beat),
        .rd_rsp_error (rd_rsp_error),
        .rd_rsp_data  (rd_rsp_data),
        .wr_rsp_valid (wr_rsp_valid),
        .wr_rsp_ready (wr_rsp_ready),
        .wr_rsp_id    (wr_rsp_id),
        .wr_rsp_error (wr_rsp_error),
        .host_awid    (host_awid),
        .host_awaddr  (host_awaddr),
        .host_awlen   (host_awlen),
        .host_awvalid (host_awvalid),
        .host_awready (host_awready),
        .host_wdata   (host_wdata),
        .host_wlast   (host_wlast),
        .host_wvalid  (host_wvalid),
        .host_wready  (host_wready),
        .host_bid     (host_bid),
        .host_bresp   (host_bresp),
        .host_bvalid  (host_bvalid),
        .host_bready  (host_bready),
        .host_arid    (host_arid),
        .host_araddr  (host_araddr),
        .host_arlen   (host_arlen),
        .host_arvalid (host_arvalid),
        .host_arready (host_arready),
        .host_rid     (host_rid),
        .host_rdata   (host_rdata),
        .host_rresp   (host_rresp),
        .host_rlast   (host_rlast),
        .host_rvalid  (host_rvalid),
        .host_rready  (host_rready)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    cxl_config_ring u_config_ring (
        .clk_ring        (ring_clock),
        .rst_ring_n      (ring_reset_n),
        .clk_link        (link_clock),
        .rst_link_n      (link_reset_n),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .window_base     (window_base),
        .window_load     (window_load),
        .crc_error_pulse (crc_error_pulse),
        .replay_pulse    (replay_pulse)
    );

    // ------------------------------------------------------------------------
    // Trace pipe
    // ------------------------------------------------------------------------

    cxl_trace_pipe u_trace_pipe (
        .clk       (link_clock),
        .rst_n     (link_port_reset_n),
        .in_data   (trace_in_data),
        .in_valid  (trace_in_valid),
        .out_data  (trace_out_data),
        .out_valid (trace_out_valid)
    );

    // Chains are stitched in the layout; the scan inputs stay unread here
    assign scan_out = '0;

endmodule
