// ============================================================================
// btr_config.vh  Build-wide sizing of the engine
// ============================================================================

`ifndef BTR_CONFIG_VH
`define BTR_CONFIG_VH

// Rows of a group compared in one pass (16, 24, 32 or 48)
`define BTR_ROWS_PER_PASS 48

`endif
