package dpsd_pkg;

    // array size, four lanes in the 24-channel part, whose tops are dpsd_chip24 and dpsd_corr24
`ifdef DPSD_LANES
    localparam int LANES = `DPSD_LANES;
`else
    localparam int LANES = 3;
`endif
    localparam int CHANNELS = 6 * LANES;
    localparam int BLOCK_SAMPLES = 7 * LANES;
    localparam int SLOT_CYCLES = 7;
    localparam int CH_W = 5;

    // number formats
    localparam int SUM_W = 13;
    localparam int ACC_W = 20;
    localparam int PROMPT_W = 16;
    localparam int BLOCK_COUNT_W = 24;

    // pipeline alignment between units
    localparam int CORR_LATENCY = 12;
    localparam int STATE_READ_LATENCY = 2;
    localparam int HIST_READ_LATENCY = 2;

    // loop gains as powers of two, negative for a right shift
    localparam int CARR_KP = 1;
    localparam int CARR_KI = -2;
    localparam int CODE_KP = -4;
    localparam int CODE_KI = -9;
    localparam int XPOL_K = -14;

    // test engine and resets
    localparam int NOISE_SETTLE = 16;
    localparam int SOFT_RESET_CYCLES = 64;

endpackage
