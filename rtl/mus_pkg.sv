package mus_pkg;

  // field widths
  localparam int LPN_W = 28;
  localparam int PPN_W = 32;
  localparam int SEQ_W = 16;
  localparam int TAG_W = 20;
  localparam int SET_W = 8;
  localparam int ENTRY_SEQ_W = 11;
  localparam int LKP_TAG_W = 6;

  // segment cache geometry
  localparam int NUM_SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int WORD_W = 7;
  localparam int CACHE_MACROS = 4;

  // queue depths
  localparam int HOST_QUEUE_DEPTH = 4;
  localparam int GC_QUEUE_DEPTH = 8;

  // opcodes
  localparam logic [3:0] OP_UPDATE = 4'h1;
  localparam logic [3:0] OP_RELOCATE = 4'h2;
  localparam logic [3:0] OP_CONFIG = 4'hC;

  // completion status
  localparam logic [1:0] DONE_COMMIT = 2'd0;
  localparam logic [1:0] DONE_STALE = 2'd1;
  localparam logic [1:0] DONE_MALFORMED = 2'd2;

  // lookup result
  localparam logic [1:0] LKP_MISS = 2'd0;
  localparam logic [1:0] LKP_LOG = 2'd1;
  localparam logic [1:0] LKP_CACHE = 2'd2;

  // configuration map
  localparam logic [7:0] CFG_DRAIN_WATERMARK = 8'h00;
  localparam logic [7:0] CFG_GC_PRIORITY_THRESHOLD = 8'h01;
  localparam logic [7:0] CFG_COUNTER_CLEAR = 8'h02;
  localparam logic [7:0] CFG_FLUSH = 8'h03;
  localparam logic [7:0] CFG_CLEAN = 8'h04;
  localparam logic [8:0] WATERMARK_RESET = 9'd256;

  // address hash
  function automatic logic [SET_W-1:0] tag_fold(input logic [TAG_W-1:0] tag);
    tag_fold = tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]};
  endfunction

  function automatic logic [SET_W-1:0] set_index(input logic [LPN_W-1:0] lpn);
    set_index = lpn[7:0] ^ tag_fold(lpn[27:8]);
  endfunction

  // The bank hash takes no bit combination that the set index also takes, so every bank uses all
  // of its sets; a hash of all seven nibbles equals set[1:0] ^ set[5:4] and left each bank 64 sets.
  function automatic logic [3:0] bank_hash(input logic [LPN_W-1:0] lpn);
    bank_hash = lpn[7:4] ^ lpn[11:8] ^ lpn[19:16] ^ lpn[27:24];
  endfunction

  function automatic logic [LPN_W-1:0] rebuild_lpn(input logic [TAG_W-1:0] tag, input logic [SET_W-1:0] set);
    rebuild_lpn = {tag, set ^ tag_fold(tag)};
  endfunction

  // log entry word, laid out to follow the macro's pins
  function automatic logic [63:0] pack_entry(input logic valid,
                                             input logic [TAG_W-1:0] tag,
                                             input logic [PPN_W-1:0] ppn,
                                             input logic [ENTRY_SEQ_W-1:0] seq);
    pack_entry = {ppn[31:22], seq, valid, tag, ppn[21:0]};
  endfunction

  function automatic logic entry_valid(input logic [63:0] word);
    entry_valid = word[42];
  endfunction

  function automatic logic [TAG_W-1:0] entry_tag(input logic [63:0] word);
    entry_tag = word[41:22];
  endfunction

  function automatic logic [PPN_W-1:0] entry_ppn(input logic [63:0] word);
    entry_ppn = {word[63:54], word[21:0]};
  endfunction

  function automatic logic [ENTRY_SEQ_W-1:0] entry_seq(input logic [63:0] word);
    entry_seq = word[53:43];
  endfunction

endpackage
