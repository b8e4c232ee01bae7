// ============================================================================
// clock_leaf_monitor.sv  --  rising edges at one register of a tree
// ============================================================================

`timescale 1ns/1ps

module clock_leaf_monitor #(
    parameter realtime MIN_PHASE = 0.45
) (
    input logic clk_leaf,
    input logic clear
);

    realtime last_change;
    realtime edge_time [0:3];
    integer  edges;
    integer  short_phases;

    initial begin
        last_change = 0.0;
    end

    always @(posedge clear) begin
        edges        = 0;
        short_phases = 0;
    end

    always @(posedge clk_leaf) begin
        if (edges < 4) begin
            edge_time[edges] = $realtime;
        end
        edges = edges + 1;
    end

    always @(clk_leaf) begin
        if ($realtime - last_change < MIN_PHASE) begin
            short_phases = short_phases + 1;
        end
        last_change = $realtime;
    end

endmodule
