// Engine configuration

// Lane dot depth in tokens per group; the top accepts 2 alone
`define WGE_DEPTH 2
