// ============================================================================
// btr_clamp.v  Output clamps for one powered-down tile
// ============================================================================

module btr_clamp #(
    parameter WIDTH = 1
) (
    input  wire             open,
    input  wire [WIDTH-1:0] from_tile,
    output wire [WIDTH-1:0] to_top
);

    // One kit AND per tile output, so the tile net has this gate as its only load
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_gate
            AND2x2_ASAP7_75t_R u_and (
                .A (from_tile[bit_index]),
                .B (open),
                .Y (to_top[bit_index])
            );
        end
    endgenerate

endmodule
