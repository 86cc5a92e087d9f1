// Block-wide build settings
`ifndef BEAUNE_PTR_CONFIG_VH
`define BEAUNE_PTR_CONFIG_VH

// Binary-to-decimal converters in the renderer, 2 or 4
`define BEAUNE_CONVERTERS 4

// Scan chains, set after the first synthesis
`define BEAUNE_SCAN_CHAINS 20

`endif
