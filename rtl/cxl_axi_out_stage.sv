// ============================================================================
// cxl_axi_out_stage.sv  --  registered AXI output channel with a skid word
// ============================================================================

// The channel's pins are driven straight from the output register, so no
// logic stands between a flop and the pins. A second register, the skid word,
// takes a word that arrives while the output register is held by a low
// ready. A word may be loaded whenever the skid word is empty, which keeps
// the ready input off the FIFO's pop. While the skid word is empty it follows
// the FIFO's head, so the only loads that ready steers are the output
// register's.
//
// The lowest RESET_LSBS bits of the word are reset to zero, for control bits
// such as WLAST that must be known from reset on; the rest are not.

module cxl_axi_out_stage #(
    parameter int WIDTH      = 70,
    parameter int RESET_LSBS = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             load,
    input  logic [WIDTH-1:0] load_data,
    output logic             space,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready,
    output logic             busy
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             out_free;
    logic [WIDTH-1:0] out_next;

    assign space    = ~skid_valid;
    assign out_free = ~out_valid | out_ready;
    assign busy     = out_valid | skid_valid;
    assign out_next = skid_valid ? skid_data : load_data;

    // A load while the output register is held goes to the skid word, which
    // empties into the output register at the next free cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end
        else begin
            out_valid  <= ~out_free | skid_valid | load;
            skid_valid <= ~out_free & (skid_valid | load);
        end
    end

    generate
        if (RESET_LSBS > 0) begin : g_reset_bits
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    skid_data[RESET_LSBS-1:0] <= '0;
                    out_data[RESET_LSBS-1:0]  <= '0;
                end
                else begin
                    if (!skid_valid) begin
                        skid_data[RESET_LSBS-1:0] <= load_data[RESET_LSBS-1:0];
                    end
                    if (out_free) begin
                        out_data[RESET_LSBS-1:0] <= out_next[RESET_LSBS-1:0];
                    end
                end
            end
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_data[WIDTH-1:RESET_LSBS] <= load_data[WIDTH-1:RESET_LSBS];
        end
        if (out_free) begin
            out_data[WIDTH-1:RESET_LSBS] <= out_next[WIDTH-1:RESET_LSBS];
        end
    end

endmodule
