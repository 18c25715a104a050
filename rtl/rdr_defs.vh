// ============================================================================
// rdr_defs.vh  Beat, header and tag field positions
// ============================================================================

// beat
`define RDR_BEAT_W        320
`define RDR_DATA_W        256
`define RDR_CHECK_LO      264:256
`define RDR_CHECK_HI      273:265
`define RDR_CHECK         273:256
`define RDR_HDR_LSB       274

// header fields, as beat bits
`define RDR_VALID         274
`define RDR_KIND          276:275
`define RDR_DEST_STOP     280:277
`define RDR_DEST_PORT     282:281
`define RDR_LINE          288:283
`define RDR_GEN           292:289
`define RDR_BEAT          293
`define RDR_SRC_STOP      297:294
`define RDR_SRC_PORT      299:298
`define RDR_POISON        300
`define RDR_RES_FLAG      301
`define RDR_RES_STOP      305:302
`define RDR_CFG_ADDR      313:306
`define RDR_CFG_SEQ       317:314
`define RDR_RESERVED      319:318

// A slice names the next beat of its queue and that beat's direction on
// tx_beat, in two bits of cfg_addr that a data beat does not use
`define RDR_TX_NEXT_READY 306
`define RDR_TX_NEXT_DIR   307

// kinds
`define RDR_KIND_DATA     2'd0
`define RDR_KIND_CFG_WR   2'd1
`define RDR_KIND_CFG_RD   2'd2
`define RDR_KIND_CFG_RSP  2'd3

// tag
`define RDR_TAG_LINE      5:0
`define RDR_TAG_PORT      7:6
`define RDR_TAG_STOP      11:8
`define RDR_TAG_GEN       15:12

// response codes
`define RDR_CODE_RETRY        2'd0
`define RDR_CODE_RETRY_DATA   2'd1
`define RDR_CODE_CLEAN_MEM    2'd2
`define RDR_CODE_CLEAN_CACHE  2'd3

// ring
`define RDR_STOPS         12
