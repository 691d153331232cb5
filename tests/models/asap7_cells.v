// ============================================================================
// asap7_cells.v  Behavioural models of the kit cells in the RTL
// ============================================================================

// For the project's own simulations; sign-off brings the kit's own views.

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_R (
    input  wire A,
    input  wire B,
    output wire Y
);

    assign Y = A & B;

endmodule
