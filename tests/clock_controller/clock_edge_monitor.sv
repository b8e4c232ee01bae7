// ============================================================================
// clock_edge_monitor.sv  --  classifies rising edges of a clock root
// ============================================================================

`timescale 1ns/1ps

module clock_edge_monitor #(
    parameter realtime MIN_PHASE = 0.45,
    parameter realtime TOLERANCE = 0.0005
) (
    input logic clk_fast,
    input logic clk_test,
    input logic clk_out,
    input logic fast_side,
    input logic test_side,
    input logic clear
);

    realtime fast_rise;
    realtime test_rise;
    realtime last_change;
    realtime fast_delay;
    realtime test_delay;
    logic    learn_fast;
    logic    learn_test;
    realtime fast_time [0:3];
    integer  fast_clocks;
    integer  fast_edges;
    integer  test_edges;
    integer  stray_edges;
    integer  short_phases;

    initial begin
        fast_rise   = -1.0;
        test_rise   = -1.0;
        last_change = 0.0;
        fast_delay  = -1.0;
        test_delay  = -1.0;
        learn_fast  = 1'b0;
        learn_test  = 1'b0;
    end

    always @(posedge clk_fast) begin
        fast_rise   = $realtime;
        fast_clocks = fast_clocks + 1;
    end

    always @(posedge clk_test) begin
        test_rise = $realtime;
    end

    always @(posedge clear) begin
        fast_clocks  = 0;
        fast_edges   = 0;
        test_edges   = 0;
        stray_edges  = 0;
        short_phases = 0;
    end

    // Each edge of the root is traced through the side of the root gate that
    // is high, and must follow an edge of that side's source by its path
    // delay. The delays are learnt while one source runs alone: 0 on the
    // RTL, the annotated delays on the netlist.
    always @(posedge clk_out) begin
        if (learn_fast && fast_delay < 0.0 && fast_rise >= 0.0 && fast_side === 1'b1) begin
            fast_delay = $realtime - fast_rise;
        end
        if (learn_test && test_delay < 0.0 && test_rise >= 0.0 && test_side === 1'b1) begin
            test_delay = $realtime - test_rise;
        end
        if (fast_side === 1'b1 && test_side === 1'b0 && fast_delay >= 0.0
                && abs_time($realtime - fast_rise - fast_delay) <= TOLERANCE) begin
            if (fast_edges < 4) begin
                fast_time[fast_edges] = $realtime;
            end
            fast_edges = fast_edges + 1;
        end
        else if (test_side === 1'b1 && fast_side === 1'b0 && test_delay >= 0.0
                && abs_time($realtime - test_rise - test_delay) <= TOLERANCE) begin
            test_edges = test_edges + 1;
        end
        else begin
            stray_edges = stray_edges + 1;
        end
    end

    function automatic realtime abs_time(input realtime value);
        return value < 0.0 ? -value : value;
    endfunction

    always @(clk_out) begin
        if ($realtime - last_change < MIN_PHASE) begin
            short_phases = short_phases + 1;
        end
        last_change = $realtime;
    end

endmodule
