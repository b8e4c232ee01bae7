// ============================================================================
// reset_assertion_monitor.sv  --  resets asserted alone, away from clock edges
// ============================================================================

// A run that resets one domain alone must count at least one such
// assertion, or the crossing checks had nothing to see
module reset_assertion_monitor (
    input  logic clk_link,
    input  logic clk_host,
    input  logic rst_link_n,
    input  logic rst_host_n
);

    realtime link_edge   = -1.0;
    realtime host_edge   = -1.0;
    realtime host_fall   = 0.0;
    realtime link_fall   = 0.0;
    logic    host_wait   = 1'b0;
    logic    link_wait   = 1'b0;
    int      host_alone  = 0;
    int      link_alone  = 0;

    always @(posedge clk_link) begin
        if (host_wait && $realtime != host_fall) begin
            host_alone = host_alone + 1;
        end
        host_wait = 1'b0;
        link_edge = $realtime;
    end

    always @(posedge clk_host) begin
        if (link_wait && $realtime != link_fall) begin
            link_alone = link_alone + 1;
        end
        link_wait = 1'b0;
        host_edge = $realtime;
    end

    always @(negedge rst_host_n) begin
        if (rst_link_n && $realtime != link_edge) begin
            host_wait = 1'b1;
            host_fall = $realtime;
        end
    end

    always @(negedge rst_link_n) begin
        if (rst_host_n && $realtime != host_edge) begin
            link_wait = 1'b1;
            link_fall = $realtime;
        end
    end

    final begin
        $display("RESET ASSERTIONS: rst_host_n alone off clk_link edges %0d, rst_link_n alone off clk_host edges %0d",
                 host_alone, link_alone);
    end

endmodule
