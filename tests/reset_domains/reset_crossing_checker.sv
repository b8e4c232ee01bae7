// ============================================================================
// reset_crossing_checker.sv  --  level from another domain's reset, on its clock
// ============================================================================

// A change between two rising edges of clk is counted. It is an error when
// the next edge finds the using logic out of reset, because its registers
// then take the change as data at an arbitrary phase.
module reset_crossing_checker #(
    parameter string NAME = "level"
) (
    input  logic clk,
    input  logic reset_n,
    input  logic level
);

    realtime last_edge   = -1.0;
    realtime change_time = 0.0;
    logic    pending     = 1'b0;
    int      changes     = 0;
    int      used        = 0;

    always @(posedge clk) begin
        if (pending && reset_n) begin
            used = used + 1;
            if (used <= 5) begin
                $display("RESET CROSSING ERROR %t: %s changed at %t, between edges of its clock, and was taken by this edge",
                         $realtime, NAME, change_time);
            end
        end
        pending   = 1'b0;
        last_edge = $realtime;
    end

    always @(level) begin
        if ($realtime != last_edge) begin
            changes     = changes + 1;
            pending     = 1'b1;
            change_time = $realtime;
        end
    end

    final begin
        $display("RESET CROSSING %s: %0d changes between clock edges, %0d taken out of reset", NAME, changes, used);
    end

endmodule
